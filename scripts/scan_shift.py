import argparse
import os
import pathlib
import re
import subprocess
import sys

BENCH = pathlib.Path("scripts/scan_shift")
WINDOW = 512
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def read_modules(path):
    # module name -> list of (cell, instance, {pin: net})
    modules = {}
    text = pathlib.Path(path).read_text()
    for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)^endmodule", text, re.S | re.M):
        instances = []
        for cell, name, body in INSTANCE.findall(match.group(2)):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            instances.append((cell, name, dict(PIN.findall(body))))
        modules[match.group(1)] = instances
    return modules


def split(total, chains):
    return [(k + 1) * total // chains - k * total // chains for k in range(chains)]


def run(command, log, timeout=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", type=int, default=int(os.environ.get("SCAN_CHAINS", "4")))
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    root = pathlib.Path.cwd()
    failures = []

    # scan flops and partitions of each module
    modules = {}
    for netlist in args.netlist:
        if not pathlib.Path(netlist).is_file():
            sys.exit(f"SCAN SHIFT FAIL: no netlist {netlist}")
        modules.update(read_modules(netlist))
    if args.top not in modules:
        sys.exit(f"SCAN SHIFT FAIL: {args.top} is in no netlist")

    def scan_flops(module):
        return [entry for entry in modules[module] if entry[0].startswith("SDF")]

    for module in modules:
        for cell, name, pins in scan_flops(module):
            if not pins.get("SI"):
                failures.append(f"{module} {name}: SI open")

    own = scan_flops(args.top)
    partitions = [(cell, name) for cell, name, _ in modules[args.top] if cell in modules]
    expected = split(len(own), args.chains)
    for cell, name in partitions:
        part_split = split(len(scan_flops(cell)), args.chains)
        expected = [a + b for a, b in zip(expected, part_split)]
    print(f"{args.top}: {len(own)} scan flops, {len(partitions)} partitions; expected chain lengths {expected}")

    # functional models of the kit cells from Liberty, the clock gate hand-written
    kit_libs = [lib for lib in os.environ["LIBS_SLOW"].split() if "asap7sc7p5t_" in lib]
    cells = work / "kit_cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {lib};" for lib in kit_libs)
    if run(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], work / "kit_cells.log") != 0:
        sys.exit("SCAN SHIFT FAIL: yosys could not read the kit's Liberty")

    # cells without pins (fillers, taps) have no function and are left out of the copies that Verilator reads
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text() + (BENCH / "cells.v").read_text(), re.M))
    defined |= set(modules)
    defined |= {"fakeregfile_64x64", "fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128", "rx_phy"}
    for module in modules.values():
        for cell, name, pins in module:
            if cell not in defined and pins:
                failures.append(f"no model for {cell} ({name})")
    if failures:
        print("\n".join(failures))
        sys.exit("SCAN SHIFT FAIL")
    netlists = []
    for index, netlist in enumerate(args.netlist):
        copy = work / f"netlist_{index}.v"
        text = pathlib.Path(netlist).read_text()
        copy.write_text(re.sub(r"^[ \t]*[A-Za-z_]\w*[ \t]+\S+[ \t]*\(\);[ \t]*\n", "", text, flags=re.M))
        netlists.append(copy)

    cycles = max(expected) + WINDOW
    sources = [root / BENCH / "scan_shift_tb.sv"] + [copy.resolve() for copy in netlists]
    sources += [cells.resolve(), root / BENCH / "cells.v", root / "rtl/phy/rx_phy.sv"]
    sources += sorted((root / "rtl/macros").glob("*.v"))
    build = ["verilator", "--binary", "--timing", "-j", str(min(args.threads, 4)), "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "-CFLAGS", "-O0", "--top-module", "scan_shift_tb", f"-DSCAN_CYCLES={cycles}",
             f"-DSCAN_TOP={args.top}", "--Mdir", str(work / "obj")] + [str(s) for s in sources]
    if run(build, work / "build.log", timeout=1200) != 0:
        print((work / "build.log").read_text()[-3000:])
        sys.exit("SCAN SHIFT FAIL: the bench did not build")

    # two runs from different random start states with different patterns
    measured = {}
    for seed in (1, 2):
        log = work / f"run_{seed}.log"
        command = [str(work / "obj/Vscan_shift_tb"), f"+verilator+seed+{seed}", "+verilator+rand+reset+2",
                   f"+pattern={seed}"]
        if run(command, log, timeout=600) != 0:
            print(log.read_text()[-2000:])
            sys.exit("SCAN SHIFT FAIL: the run stopped")
        found = {}
        for line in log.read_text().splitlines():
            match = re.match(r"chain (\d+) delay (\d+) polarity (\d+)", line)
            if match:
                found.setdefault(int(match.group(1)), []).append((int(match.group(2)), int(match.group(3))))
        for chain in range(args.chains):
            matches = found.get(chain, [])
            want = (expected[chain], expected[chain] % 2)
            if matches != [want]:
                failures.append(f"run {seed} chain {chain}: found {matches or 'nothing'} (delay, polarity), "
                                f"expected {[want]}")
            measured.setdefault(chain, set()).update(delay for delay, _ in matches)

    for chain in range(args.chains):
        lengths = sorted(measured.get(chain, set()))
        print(f"FIGURE scan_chain_{chain}_length {lengths[0] if len(lengths) == 1 else 'none'}")
    if failures:
        print("\n".join(failures))
        sys.exit("SCAN SHIFT FAIL")
    print("SCAN SHIFT PASS")


if __name__ == "__main__":
    main()
