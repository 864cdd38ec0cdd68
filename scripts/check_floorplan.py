#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# the specification's floorplan targets for the lane
TARGETS = {
    "utilisation_pct": 52.0,
    "aspect": (1.9, 2.1),
    "halo_um": 2.0,
    "macro_master": "fakeram_256x64",
    "macro_count": 4,
    "window_height_um": 84.0,
    "pin_edge": "bottom",
    "pin_layer": "M5",
    "supply_pin_layer": "M6",
    "top_routing_layer": "M6",
    "reserved_m6_share": 1 / 3,
    "band_count_at_least": 3,
}

DUMP = r"""
read_db $::env(CHECK_ODB)
set out [open $::env(CHECK_FACTS) w]
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
  } else {
    puts $out "cell [$master getType] [$master getName] [box [$inst getBBox]]"
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "pin [$term getName] [$term getSigType] [[$shape getTechLayer] getName] [box $shape]"
    }
  }
}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  puts $out "obstruction [[$shape getTechLayer] getName] [box $shape]"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        puts $out "strap [$net getName] [[$shape getTechLayer] getName] [box $shape]"
      }
    }
  }
}
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
if {$grid ne "NULL"} {
  puts $out "m6tracks [lmap y [$grid getGridY] {um $y}]"
}

# whether a net comes from the port through buffers alone
proc from_port {net port} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port} { return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return 0 }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return 0 }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 0
}
set enables [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set enable [$inst findITerm SE]
  set input [$inst findITerm SI]
  set output [$inst findITerm QN]
  set from_scan_en 0
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set net [$enable getNet]
    if {![dict exists $enables [$net getName]]} {
      dict set enables [$net getName] [from_port $net scan_en]
    }
    set from_scan_en [dict get $enables [$net getName]]
  }
  set looped [expr {$input ne "NULL" && $output ne "NULL" && [$input getNet] ne "NULL" && [$input getNet] eq [$output getNet]}]
  puts $out "flop [$master getName] $from_scan_en $looped"
}
close $out
"""


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def read_database(odb):
    with tempfile.TemporaryDirectory() as folder:
        script, dump = Path(folder) / "dump.tcl", Path(folder) / "facts.txt"
        script.write_text(DUMP)
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                              env={**os.environ, "CHECK_ODB": str(odb), "CHECK_FACTS": str(dump)})
        if done.returncode or not dump.exists():
            sys.exit(f"check_floorplan: openroad could not read {odb}:\n{done.stdout[-2000:]}{done.stderr[-2000:]}")
        lines = dump.read_text().splitlines()
    facts = {"macros": [], "cells": [], "pins": [], "obstructions": [], "straps": [], "flops": [], "m6tracks": []}
    for line in lines:
        words = line.split()
        if not words:
            continue
        kind, rest = words[0], words[1:]
        if kind in ("die", "core"):
            facts[kind] = [float(value) for value in rest]
        elif kind == "macro":
            facts["macros"].append({"name": rest[0], "master": rest[1], "orient": rest[2], "status": rest[3],
                                    "box": [float(value) for value in rest[4:8]]})
        elif kind == "cell":
            facts["cells"].append({"type": rest[0], "master": rest[1], "box": [float(value) for value in rest[2:6]]})
        elif kind == "pin":
            facts["pins"].append({"name": rest[0], "type": rest[1], "layer": rest[2], "box": [float(value) for value in rest[3:7]]})
        elif kind == "obstruction":
            facts["obstructions"].append({"layer": rest[0], "box": [float(value) for value in rest[1:5]]})
        elif kind == "strap":
            facts["straps"].append({"net": rest[0], "layer": rest[1], "box": [float(value) for value in rest[2:6]]})
        elif kind == "m6tracks":
            facts["m6tracks"] = [float(value) for value in rest]
        elif kind == "flop":
            facts["flops"].append({"master": rest[0], "enable": rest[1] == "1", "looped": rest[2] == "1"})
    if "die" not in facts:
        sys.exit(f"check_floorplan: no database facts from {odb}")
    return facts


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
        self.failed += not passed

    def note(self, name, detail):
        print(f"note {name}: {detail}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed lane and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--plan", required=True, help="plan.json written by flow/floorplan.py")
    parser.add_argument("--config", required=True, help="the lane's flow configuration")
    parser.add_argument("--odb", required=True, help="the placed or routed lane database")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    config = read_config(args.config)
    facts = read_database(args.odb)
    report = Report()
    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]

    # outline
    report.check("outline", TARGETS["aspect"][0] <= height / width <= TARGETS["aspect"][1],
                 f"{width:g} x {height:g} um, height {height / width:.2f} times the width")
    report.check("outline/settings", plan["die"] == die and plan["core"] == core, "the database has the plan's die and core")

    # utilisation
    cells = sum(area(cell["box"]) for cell in facts["cells"] if not cell["master"].startswith(("FILLER", "DECAP")))
    macros = sum(area(macro["box"]) for macro in facts["macros"])
    utilisation = 100 * (cells + macros) / area(core)
    detail = f"{utilisation:.1f}% of the core (cells, taps and macros), target {TARGETS['utilisation_pct']:g}%"
    if args.stage == "routed":
        report.check("utilisation", utilisation <= TARGETS["utilisation_pct"], detail)
    else:
        report.note("utilisation", detail + ", held at the routed stage")

    # macros
    found = [macro for macro in facts["macros"] if macro["master"] == TARGETS["macro_master"]]
    report.check("macros/count", len(found) == TARGETS["macro_count"] and len(found) == len(facts["macros"]),
                 f"{len(found)} of {len(facts['macros'])} macros are {TARGETS['macro_master']}, {TARGETS['macro_count']} wanted")
    report.check("macros/fixed", all(macro["status"] in ("FIRM", "LOCKED") for macro in facts["macros"]), "every macro is fixed")
    centre = (die[0] + die[2]) / 2
    for macro in found:
        west = (macro["box"][0] + macro["box"][2]) / 2 < centre
        wanted = "MY" if west else "R0"
        report.check(f"macros/orientation/{macro['name']}", macro["orient"] == wanted,
                     f"{macro['orient']} on the {'west' if west else 'east'} edge, {wanted} wanted so that its pins face the centre")
        edge = abs(macro["box"][0] - core[0]) if west else abs(core[2] - macro["box"][2])
        report.check(f"macros/edge/{macro['name']}", edge <= 1.0, f"{edge:.3f} um from the long edge")
        report.check(f"macros/far_end/{macro['name']}", macro["box"][1] >= die[1] + height / 2, "in the half away from the pins")
    for side in (True, False):
        column = sorted((macro for macro in found if ((macro["box"][0] + macro["box"][2]) / 2 < centre) == side), key=lambda one: one["box"][1])
        if len(column) == 2:
            stacked = column[1]["box"][1] - column[0]["box"][3]
            span = column[1]["box"][3] - column[0]["box"][1]
            report.check(f"macros/window/{'west' if side else 'east'}", abs(stacked) < 0.01 and abs(span - TARGETS["window_height_um"]) < 0.01
                         and abs(column[0]["box"][0] - column[1]["box"][0]) < 0.01, f"two macros stacked to {span:g} um")
        else:
            report.check(f"macros/window/{'west' if side else 'east'}", False, f"{len(column)} macros on that side, 2 wanted")
    for entry in plan["macros"]:
        placed = [macro for macro in found if abs(macro["box"][0] - entry["box"][0]) < 0.001 and abs(macro["box"][1] - entry["box"][1]) < 0.001]
        report.check(f"macros/settings/{entry['pattern']}", len(placed) == 1 and placed[0]["orient"] == entry["orient"]
                     and entry["orient"] == ("MY" if entry["box"][0] < centre else "R0"), f"the plan's {entry['orient']} at ({entry['x']:g}, {entry['y']:g})")

    # keep-outs
    halo = TARGETS["halo_um"]
    report.check("halo/settings", float(plan["halo"]) >= halo and all(float(config.get(key, 0)) >= halo for key in ("MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")),
                 f"plan {plan['halo']} um, rows cut {config.get('MACRO_ROWS_HALO_X')} x {config.get('MACRO_ROWS_HALO_Y')} um")
    inside = [cell for cell in facts["cells"] for macro in facts["macros"] if overlaps(cell["box"], grown(macro["box"], halo))]
    report.check("halo/cells", not inside, f"{len(inside)} cells within {halo:g} um of a macro")

    # pins
    signals = [pin for pin in facts["pins"] if pin["type"] not in ("POWER", "GROUND")]
    supplies = [pin for pin in facts["pins"] if pin["type"] in ("POWER", "GROUND")]
    off_edge = [pin["name"] for pin in signals if abs(pin["box"][1] - die[1]) > 0.001 or pin["layer"] != TARGETS["pin_layer"]]
    report.check("pins/side", signals and not off_edge, f"{len(signals) - len(off_edge)} of {len(signals)} signal pins on the {TARGETS['pin_edge']} edge on "
                 f"{TARGETS['pin_layer']}" + (f", not {', '.join(off_edge[:5])}" if off_edge else ""))
    report.check("pins/settings", plan["edge"] == TARGETS["pin_edge"] and plan["pin_layer"] == TARGETS["pin_layer"], f"plan: {plan['edge']} edge on {plan['pin_layer']}")
    report.check("pins/supply", supplies and all(pin["layer"] == TARGETS["supply_pin_layer"] for pin in supplies),
                 f"{len(supplies)} supply pin shapes on {TARGETS['supply_pin_layer']}")

    # routing layers
    report.check("routing/settings", config.get("MAX_ROUTING_LAYER") == TARGETS["top_routing_layer"] and plan["routing"][1] == TARGETS["top_routing_layer"],
                 f"flow routes up to {config.get('MAX_ROUTING_LAYER')}, plan {plan['routing'][1]}")
    high = [strap for strap in facts["straps"] if int(strap["layer"][1:]) > int(TARGETS["top_routing_layer"][1:])]
    report.check("routing/supply", not high, f"{len(high)} supply shapes above {TARGETS['top_routing_layer']}")

    # M6 reservation
    bands = [obstruction["box"] for obstruction in facts["obstructions"] if obstruction["layer"] == "M6"]
    straps = [strap["box"] for strap in facts["straps"] if strap["layer"] == "M6"]
    tracks = facts["m6tracks"]
    wire, rounding = 0.016, 1e-6
    free = [y for y in tracks if any(band[1] - rounding <= y - wire and y + wire <= band[3] + rounding and band[0] <= die[0] and band[2] >= die[2]
                                     for band in bands)
            and not any(strap[1] < y + wire - rounding and y - wire + rounding < strap[3] for strap in straps)]
    share = len(free) / len(tracks) if tracks else 0.0
    report.check("m6/reserved", share >= TARGETS["reserved_m6_share"], f"{len(free)} of {len(tracks)} M6 tracks ({100 * share:.1f}%) kept free across the lane")
    spread = len(bands) >= TARGETS["band_count_at_least"] and max(band[3] for band in bands) - min(band[1] for band in bands) >= height / 2 if bands else False
    report.check("m6/bands", spread, f"{len(bands)} bands over {(max(band[3] for band in bands) - min(band[1] for band in bands)) if bands else 0:.1f} um of the height")
    planned = sum(band["tracks"][1] - band["tracks"][0] + 1 for band in plan["bands"])
    report.check("m6/settings", planned >= plan["m6_tracks"] * TARGETS["reserved_m6_share"], f"plan reserves {planned} of {plan['m6_tracks']} tracks")

    # scan
    flops = facts["flops"]
    plain = [flop["master"] for flop in flops if not flop["master"].startswith("SDFH") and not flop["master"].startswith("DFFASRHQN")]
    report.check("scan/flops", not plain, f"{sum(flop['master'].startswith('SDFH') for flop in flops)} scan flops, "
                 f"{sum(flop['master'].startswith('DFFASRHQN') for flop in flops)} reset synchroniser flops without a scan twin"
                 + (f", {len(plain)} plain flops ({', '.join(sorted(set(plain)))})" if plain else ""))
    report.check("scan/enable", all(flop["enable"] for flop in flops if flop["master"].startswith("SDFH")), "every scan flop's SE is on scan_en")
    looped = sum(flop["looped"] for flop in flops if flop["master"].startswith("SDFH"))
    if config.get("SCAN_STITCH_TCL"):
        report.check("scan/chains", looped == 0, f"{looped} scan flops still take their own output")
    else:
        report.note("scan/chains", f"not stitched yet: the flow has no stitching script, and {looped} scan flops take their own output")

    print(f"check_floorplan: {report.failed} failed")
    sys.exit(1 if report.failed else 0)


if __name__ == "__main__":
    main()
