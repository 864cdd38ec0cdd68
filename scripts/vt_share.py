#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

# the specification's limit on SLVT cells, as a share of the placed standard cells
SLVT_LIMIT_PCT = 32.0

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}

DUMP = """
import sys
import odb
database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
print("BLOCK", block.getName())
for instance in block.getInsts():
    master = instance.getMaster()
    print("INSTANCE", master.getName(), master.getType(), int(instance.isPlaced()))
print("DUMP_DONE")
"""


class CannotRun(Exception):
    pass


def from_odb(path, folder):
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "vt_dump.py"
    script.write_text(DUMP)
    command = ["openroad", "-python", "-no_splash", "-exit", "-threads", "4", str(script), str(path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    (folder / "vt_dump.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "DUMP_DONE" not in result.stdout:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        raise CannotRun(f"openroad could not read {path}: {' | '.join(lines[-2:]) or 'no message'}")
    design = re.search(r"^BLOCK (\S+)$", result.stdout, re.M).group(1)
    return design, [(master, kind, placed == "1") for master, kind, placed in re.findall(r"^INSTANCE (\S+) (\S+) (\d)$", result.stdout, re.M)]


def from_def(path):
    text = path.read_text(errors="replace")
    design = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CannotRun(f"{path} has no COMPONENTS section")
    found = []
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+\S+\s+(\S+)(.*)", statement, re.S)
        if match:
            placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\b", match.group(2)) is not None
            # a DEF carries no LEF class, so the kind is taken from the master's name
            found.append((match.group(1), "CORE", placed))
    return design.group(1) if design else path.name, found


def kind_of(master, lef_class):
    if re.match(r"TAPCELL", master) or lef_class == "CORE_WELLTAP":
        return "tap"
    if re.match(r"DECAP", master):
        return "decap"
    if re.match(r"FILLER", master) or lef_class == "CORE_SPACER":
        return "fill"
    if lef_class.startswith("BLOCK") or not master.endswith(tuple(f"_ASAP7_75t_{suffix}" for suffix in FLAVOURS)):
        return "macro"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells in a placed ASAP7 layout")
    parser.add_argument("layout", type=Path, help="an OpenROAD database (.odb) or a DEF")
    parser.add_argument("--build", type=Path, default=Path("build/checks/vt_share"))
    arguments = parser.parse_args()
    name = arguments.layout.name
    try:
        if not arguments.layout.is_file():
            raise CannotRun(f"{arguments.layout} does not exist")
        if arguments.layout.suffix == ".odb":
            name, instances = from_odb(arguments.layout, arguments.build)
        else:
            name, instances = from_def(arguments.layout)
    except (CannotRun, OSError, subprocess.TimeoutExpired) as error:
        print(f"vt_share {name}: FAIL, cannot run: {error}")
        return 1

    flavours = Counter()
    excluded = Counter()
    unplaced = 0
    for master, lef_class, placed in instances:
        kind = kind_of(master, lef_class)
        if kind != "cell":
            excluded[kind] += 1
        elif not placed:
            unplaced += 1
        else:
            flavours[FLAVOURS[master.rsplit("_", 1)[1]]] += 1
    cells = sum(flavours.values())

    print(f"  layout         {arguments.layout}")
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        share = 100.0 * flavours[flavour] / cells if cells else 0.0
        print(f"  {flavour:<14} {flavours[flavour]:>8} cells  {share:6.2f} %")
    print(f"  counted        {cells:>8} placed standard cells")
    for kind in ("fill", "tap", "decap", "macro"):
        print(f"  excluded {kind:<5} {excluded[kind]:>8}")
    if unplaced:
        print(f"  unplaced       {unplaced:>8} standard cells, not counted")

    if not cells:
        print(f"vt_share {name}: FAIL, no placed standard cell was found")
        return 1
    share = 100.0 * flavours["SLVT"] / cells
    if unplaced:
        print(f"vt_share {name}: FAIL, {unplaced} standard cells are not placed")
        return 1
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"vt_share {name}: {verdict}, SLVT is {share:.2f} % of {cells} cells (at most {SLVT_LIMIT_PCT:g} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
