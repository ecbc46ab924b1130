import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent / "idle_power"
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
WINDOW_FIGURES = ("busy_from_ns", "busy_to_ns", "idle_from_ns", "idle_to_ns")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as file:
        result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, env=environment)
    if result.returncode != 0:
        fail(f"{' '.join(map(str, command[:3]))} ... ended with {result.returncode} (log {log})")
    return Path(log).read_text()


def tcl_list(text):
    items = []
    depth = 0
    word = None
    for char in text:
        if char == "{":
            if depth:
                word += char
            else:
                word = ""
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
        elif char.isspace() and depth == 0:
            if word is not None:
                items.append(word)
            word = None
        else:
            word = (word or "") + char
    if word is not None:
        items.append(word)
    return items


# simulation

def build_bench(arguments, work):
    design = json.loads(Path(arguments.design).read_text())
    rtl = [name for name in design["files"] if Path(name).read_text().find("module rx_phy") < 0]
    bench = design["bench"]["files"]
    models = sorted(str(path) for path in Path("rtl/macros").glob("*.v"))
    sources = rtl + models + [str(HERE / "cells.sv"), "tb/rx_phy_model.sv"] + bench + [str(HERE / "probe.sv")]
    for source in sources:
        if not Path(source).is_file():
            fail(f"{source} is missing")
    # Verilator leaves arrays above 32 entries and vectors above 256 bits out of the dump unless told otherwise.
    command = ["verilator", "--binary", "--timing", "--trace-saif", "--trace-max-array", "65536",
               "--trace-max-width", "65536", "-j", str(arguments.threads), "-Wno-fatal",
               "--timescale", design["bench"].get("timescale", "1ns/1ps"), "--top-module", design["bench"]["top"],
               "-Mdir", str(work / "obj")] + sources
    run(command, work / "build.log")
    return work / "obj" / f"V{design['bench']['top']}"


def bench_plusargs(arguments):
    design = json.loads(Path(arguments.design).read_text())
    runs = [entry for entry in design["bench"]["plusargs"] if "test=workload" in entry]
    if not runs:
        fail("the design has no workload run")
    period = design["clocks"][0]["period_ns"]
    return runs[0].split() + [f"+period_ns={period}"]


def find_windows(binary, plusargs, work):
    output = run([str(binary)] + plusargs, work / "workload.log")
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", output, re.M))
    if "BENCH PASS" not in output:
        fail(f"the workload run did not pass (log {work / 'workload.log'})")
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        fail(f"the workload run printed no {' '.join(missing)}")
    return {
        "busy": (float(figures["busy_from_ns"]), float(figures["busy_to_ns"])),
        "idle": (float(figures["idle_from_ns"]), float(figures["idle_to_ns"])),
    }


def record_window(binary, plusargs, window, saif, log):
    start, end = window
    run([str(binary)] + plusargs + [f"+power_from_ns={start}", f"+power_to_ns={end}", f"+power_saif={saif}"], log)
    if not Path(saif).is_file():
        fail(f"{saif} was not written")
    return saif


def read_saif(path, scope):
    toggles = {}
    stack = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1].replace("\\", ""))
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif text.startswith("(") and "(TC " in text and stack and stack[-1] is None:
                name = text[1:text.index(" (T0")].replace("\\", "")
                high = int(re.search(r"\(T1 (\d+)\)", text).group(1))
                count = int(re.search(r"\(TC (\d+)\)", text).group(1))
                path_names = [item for item in stack if item is not None]
                if path_names[:len(scope)] == scope:
                    toggles[".".join(path_names[len(scope):] + [name])] = (count, high)
    return toggles


# mapping

def read_instances(database, work, label, environment):
    listing = work / f"{label}.instances"
    run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "instances.tcl")],
        work / f"{label}.instances.log", dict(environment, POWER_DB=str(database), POWER_LIST=str(listing)))
    instances, ports = [], []
    for line in listing.read_text().splitlines():
        item = tcl_list(line)
        if item[0] == "instance":
            instances.append((item[1], item[2], item[3], tcl_list(item[4])))
        else:
            ports.append((item[1], item[2]))
    return instances, ports


def rtl_name(instance):
    return instance.replace("\\", "").split("$")[0]


class Activity:
    def __init__(self, toggles, window, prefix):
        self.toggles = toggles
        self.length_ns = window[1] - window[0]
        self.prefix = prefix

    def find(self, name, invert=False):
        entry = self.toggles.get(self.prefix + name)
        if entry is None:
            return None
        count, high = entry
        duty = min(max(high / (self.length_ns * 1000.0), 0.0), 1.0)

        # The dump counts a signal that is high at its start as one toggle, so a constant signal has none.
        if count == 1 and duty in (0.0, 1.0):
            count = 0
        return count / self.length_ns, 1.0 - duty if invert else duty


def activity_lines(instances, ports, activity, clock_port=None):
    lines = []
    flops = mapped = 0
    missing = []
    for name, master, kind, outputs in instances:
        if FLOP.match(master):
            flops += 1
            found = False
            for pin in outputs:
                value = activity.find(rtl_name(name), invert=pin == "QN")
                if value:
                    lines.append((name, pin) + value)
                    found = True
            if found:
                mapped += 1
            else:
                missing.append(rtl_name(name))
        elif CLOCK_GATE.match(master) or kind == "BLOCK":
            for pin in outputs:
                value = activity.find(f"{rtl_name(name)}.{pin}")
                if value:
                    lines.append((name, pin) + value)
                else:
                    missing.append(f"{rtl_name(name)}/{pin}")
    for name, direction in ports:
        if direction != "INPUT" or name == clock_port:
            continue
        value = activity.find(name)
        if value:
            lines.append(("-", name) + value)
        else:
            missing.append(name)
    return lines, flops, mapped, missing


def write_activity(path, lines, clock_period_ps=None):
    with open(path, "w") as file:
        if clock_period_ps is not None:
            file.write(f"clock {clock_period_ps:.3f} 0 0\n")
        for inst, pin, density, duty in lines:
            file.write(f"{{{inst}}} {{{pin}}} {density:.6g} {duty:.6g}\n")


def power_session(database, sdc, libs, runs, log, threads, environment):
    output = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), str(HERE / "power.tcl")],
                 log, dict(environment, POWER_DB=str(database), POWER_SDC=sdc, POWER_LIBS=" ".join(libs),
                           POWER_RUNS=" ".join(f"{name}={path}" for name, path in runs), THREADS=str(threads)))
    results = {}
    for line in re.findall(r"^POWER .*", output, re.M):
        fields = line.split()
        values = dict(zip(fields[2::2], fields[3::2]))
        results[fields[1]] = float(values["total_w"]) - float(values["macro_w"])
        print(f"{fields[1]}: " + ", ".join(f"{key[:-2]} {float(value) * 1e3:.3f} mW"
                                           for key, value in values.items() if key.endswith("_w")))
    missing = [name for name, _ in runs if name not in results]
    if missing:
        fail(f"no power for {' '.join(missing)} (log {log})")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/fuling_tcc.json")
    parser.add_argument("--top-db", type=Path, required=True)
    parser.add_argument("--part-db", type=Path, required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--part-sdc", required=True)
    parser.add_argument("--top-libs", required=True)
    parser.add_argument("--part-libs", required=True)
    parser.add_argument("--parts", default="u_part0 u_part1 u_part2 u_part3")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=float, default=15.0)
    parser.add_argument("--min-mapped", type=float, default=90.0)
    parser.add_argument("--windows", help="busy_from busy_to idle_from idle_to in ns, in place of the bench's")
    arguments = parser.parse_args()

    for path in (arguments.top_db, arguments.part_db, Path(arguments.top_sdc), Path(arguments.part_sdc)):
        if not path.is_file():
            fail(f"{path} is missing")
    for lib in (arguments.top_libs + " " + arguments.part_libs).split():
        if not Path(lib).is_file():
            fail(f"{lib} is missing")
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    parts = arguments.parts.split()

    # RTL workload: the windows first, then the activity of each window
    binary = build_bench(arguments, work)
    plusargs = bench_plusargs(arguments)
    if arguments.windows:
        times = [float(value) for value in arguments.windows.split()]
        windows = {"busy": (times[0], times[1]), "idle": (times[2], times[3])}
    else:
        windows = find_windows(binary, plusargs, work)
    for name, (start, end) in windows.items():
        print(f"window {name}: {start:.0f} to {end:.0f} ns")
        if end <= start:
            fail(f"the {name} window is empty")
    with ThreadPoolExecutor(max_workers=2) as pool:
        saifs = {name: pool.submit(record_window, binary, plusargs, window, work / f"{name}.saif",
                                   work / f"{name}.log")
                 for name, window in windows.items()}
        top_list = pool.submit(read_instances, arguments.top_db, work, "top", environment)
        part_list = pool.submit(read_instances, arguments.part_db, work, "part", environment)
        saifs = {name: future.result() for name, future in saifs.items()}
        top_instances, top_ports = top_list.result()
        part_instances, part_ports = part_list.result()
    design = json.loads(Path(arguments.design).read_text())
    scope = [design["bench"]["top"], "dut"]
    toggles = {name: read_saif(path, scope) for name, path in saifs.items()}

    # activity files: the top, and each partition copy with its gated clock
    top_runs, part_runs = [], []
    flops = mapped = 0
    report = []
    for window in windows:
        activity = Activity(toggles[window], windows[window], "")
        lines, count, found, missing = activity_lines(top_instances, top_ports, activity)
        path = work / f"top_{window}.act"
        write_activity(path, lines)
        top_runs.append((f"top_{window}", path))
        flops += count
        mapped += found
        report.append(f"top {window}: {found} of {count} flops mapped, {len(missing)} names missing")
        (work / f"top_{window}.missing").write_text("\n".join(missing) + "\n")
        for part in parts:
            activity = Activity(toggles[window], windows[window], part + ".")
            clock = activity.find("clk")
            if clock is None:
                fail(f"no activity for {part}.clk")
            # The gated clock becomes an ungated one with the same edges a window, and a stopped one a clock
            # too slow to count.
            length_ns = windows[window][1] - windows[window][0]
            edges = clock[0] * length_ns
            period = 2000.0 * length_ns / edges if edges else 1e9
            lines, count, found, missing = activity_lines(part_instances, part_ports, activity, clock_port="clk")
            path = work / f"{part}_{window}.act"
            write_activity(path, lines, period)
            part_runs.append((f"{part}_{window}", path))
            flops += count
            mapped += found
            report.append(f"{part} {window}: {found} of {count} flops mapped, {len(missing)} names missing, "
                          f"clock period {period:.1f} ps")
            (work / f"{part}_{window}.missing").write_text("\n".join(missing) + "\n")
    for line in report:
        print(line)
    share = 100.0 * mapped / flops if flops else 0.0
    print(f"flops mapped: {mapped} of {flops} ({share:.1f}%)")
    print(f"FIGURE power_flops_mapped_pct {share:.1f}")
    if share < arguments.min_mapped:
        fail(f"only {share:.1f}% of flops have activity (at least {arguments.min_mapped:g}%)")

    # standard-cell power of each window from placement parasitics
    threads = max(1, arguments.threads // 2)
    with ThreadPoolExecutor(max_workers=2) as pool:
        top_power = pool.submit(power_session, arguments.top_db, arguments.top_sdc, arguments.top_libs.split(),
                                top_runs, work / "power_top.log", threads, environment)
        part_power = pool.submit(power_session, arguments.part_db, arguments.part_sdc, arguments.part_libs.split(),
                                 part_runs, work / "power_part.log", threads, environment)
        powers = dict(top_power.result())
        powers.update(part_power.result())

    totals = {}
    for window in windows:
        top = powers[f"top_{window}"]
        copies = [powers[f"{part}_{window}"] for part in parts]
        totals[window] = top + sum(copies)
        print(f"{window}: top {top * 1e3:.3f} mW, partitions " + " ".join(f"{value * 1e3:.3f}" for value in copies)
              + f" mW, standard cells {totals[window] * 1e3:.3f} mW")
    if totals["busy"] <= 0.0:
        fail("no power at full load")
    ratio = 100.0 * totals["idle"] / totals["busy"]
    print(f"FIGURE idle_power_pct {ratio:.2f}")
    print(f"FIGURE idle_power_mw {totals['idle'] * 1e3:.3f}")
    print(f"FIGURE busy_power_mw {totals['busy'] * 1e3:.3f}")
    if ratio > arguments.limit:
        print(f"FAIL idle power is {ratio:.2f}% of full load (at most {arguments.limit:g}%)")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
