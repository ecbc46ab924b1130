import argparse
import json
import os
import pathlib
import subprocess
import sys

# Units that Icarus reads as the project wrote them: the wrappers around kit cells and macros, and the macro models.
# The rest of the RTL goes through Yosys to plain Verilog first, with no initial values, so that X stays X.
KEPT_MODULES = {
    "clock_gate": "rtl/common/clock_gate.sv",
    "clock_mux": "rtl/common/clock_mux.sv",
    "reset_sync": "rtl/common/reset_sync.sv",
    "sync_bit": "rtl/common/sync_bit.sv",
    "rx_fifo_ram": "rtl/common/rx_fifo_ram.sv",
    "fakeregfile_64x64": "rtl/macros/fakeregfile_64x64.v",
    "fakeregfile_128x64": "rtl/macros/fakeregfile_128x64.v",
    "fakeram_256x64": "rtl/macros/fakeram_256x64.v",
    "fakeram_256x128": "rtl/macros/fakeram_256x128.v",
    "rx_phy": "rtl/phy/rx_phy.sv",
}
BENCH = "scripts/reset_unknowns"


def run(command, log, work):
    with open(work / log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print((work / log).read_text()[-3000:])
        sys.exit(f"{command[0]} failed, see {work / log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--design", default="designs/fuling_tcc.json")
    parser.add_argument("--replace", action="append", default=[],
                        help="a copy of one RTL file that stands in for the file of the same name")
    args = parser.parse_args()

    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    design = json.load(open(args.design))
    files = list(design["files"])
    for copy in args.replace:
        matches = [index for index, name in enumerate(files) if pathlib.Path(name).name == pathlib.Path(copy).name]
        if len(matches) != 1:
            sys.exit(f"{copy} replaces no RTL file")
        files[matches[0]] = copy
        print(f"{design['files'][matches[0]]} replaced by {copy}")
    for module, path in KEPT_MODULES.items():
        if path not in files and module != "rx_phy":
            files.append(path)

    # kit cells in the wrappers are only declared here
    kit_libs = [lib for lib in os.environ["LIBS_SLOW"].split() if "asap7sc7p5t_" in lib]
    blackboxes = " ".join(f"--blackboxed-module {module}" for module in KEPT_MODULES)
    netlist = work / "rtl_netlist.v"
    script = (f"read_liberty -lib {' '.join(kit_libs)}; "
              f"read_slang --keep-hierarchy --top {design['top']} {blackboxes} {' '.join(files)}; "
              f"hierarchy -top {design['top']}; proc; pmuxtree; simplemap t:$bwmux; memory_collect; opt_clean; "
              f"write_verilog -noattr {netlist}")
    run(["yosys", "-q", "-p", script], "yosys.log", work)

    # the PHY stub is replaced by an idle PHY whose clock runs
    sources = [f"{BENCH}/reset_unknowns_tb.sv", str(netlist)]
    sources += [path for module, path in KEPT_MODULES.items() if module != "rx_phy"]
    sources += [f"{BENCH}/rx_phy_idle.sv", f"{BENCH}/cells.v", "scripts/scan_shift/cells.v"]
    run(["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "reset_unknowns_tb"] + sources, "iverilog.log", work)

    with open(work / "sim.log", "w") as output:
        result = subprocess.run(["vvp", "-n", str(work / "sim.vvp")], stdout=output, stderr=subprocess.STDOUT,
                                timeout=600)
    log = (work / "sim.log").read_text()
    print(log, end="")
    if result.returncode != 0 or "RESET UNKNOWNS PASS" not in log:
        sys.exit(1)


if __name__ == "__main__":
    main()
