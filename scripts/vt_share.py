import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CELL = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R))\s+\S+\s*\(", re.M)
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")


def masters_from_database(path):
    with tempfile.TemporaryDirectory() as folder:
        listing = Path(folder) / "masters.txt"
        script = Path(folder) / "masters.tcl"
        script.write_text(
            f"read_db {path}\n"
            f"set file [open {listing} w]\n"
            "foreach inst [[ord::get_db_block] getInsts] { puts $file [[$inst getMaster] getName] }\n"
            "close $file\n")
        subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                       check=True, stdout=subprocess.DEVNULL)
        return listing.read_text().split()


def masters(path):
    if path.suffix == ".odb":
        return masters_from_database(path)
    return [match.group(1) for match in CELL.finditer(path.read_text())]


def count(path):
    names = [name for name in masters(path) if re.search(r"_ASAP7_75t_(SL|L|R)$", name)]
    logic = [name for name in names if not name.startswith(PHYSICAL_ONLY)]
    slvt = [name for name in logic if name.endswith("_ASAP7_75t_SL")]
    return len(logic), len(slvt)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True)
    parser.add_argument("--part", type=Path, required=True)
    parser.add_argument("--part-module", default="tcc_part")
    parser.add_argument("--copies", type=int, default=4)
    parser.add_argument("--limit", type=float, default=35.0)
    arguments = parser.parse_args()

    for path in (arguments.top, arguments.part):
        if not path.is_file():
            print(f"FAIL {path} is missing")
            return 1

    # the copies are counted from the top's netlist where it is Verilog, so that a netlist with another count shows
    copies = arguments.copies
    if arguments.top.suffix == ".v":
        instances = re.findall(rf"^\s*{arguments.part_module}\s+\S+\s*\(", arguments.top.read_text(), re.M)
        if len(instances) != arguments.copies:
            print(f"FAIL {arguments.top} has {len(instances)} instances of {arguments.part_module}, "
                  f"not {arguments.copies}")
            return 1

    top_cells, top_slvt = count(arguments.top)
    part_cells, part_slvt = count(arguments.part)
    if top_cells == 0 or part_cells == 0:
        print("FAIL a netlist has no standard cell")
        return 1

    cells = top_cells + copies * part_cells
    slvt = top_slvt + copies * part_slvt
    share = 100.0 * slvt / cells
    print(f"top {arguments.top}: {top_slvt} SLVT of {top_cells} cells ({100.0 * top_slvt / top_cells:.1f}%)")
    print(f"partition {arguments.part}: {part_slvt} SLVT of {part_cells} cells "
          f"({100.0 * part_slvt / part_cells:.1f}%), counted {copies} times")
    print(f"all: {slvt} SLVT of {cells} cells")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > arguments.limit:
        print(f"FAIL SLVT share {share:.2f}% is above {arguments.limit:g}%")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
