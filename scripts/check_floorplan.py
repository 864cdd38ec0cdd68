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

# the specification's floorplan targets for the top
TOP_TARGETS = {
    "aspect": (0.95, 1.05),
    "lane_master": "bipred_lane",
    "lane_columns": 4,
    "orient": {"north": "R0", "south": "MX"},
    "lane_pin_layer": "M5",
    "channel_um": 12.0,
    "spine_um": 40.0,
    "spine_tolerance_um": 2.0,
    "pin_sides": {"west": ["desc_*", "ref_*"], "east": ["out_*"], "south": ["ring_in*", "ring_out*", "clk", "ring_clk"]},
    "clock_ports": ["clk", "ring_clk"],
    "top_routing_layer": "M7",
    "supply_only_layers": ["M8", "M9"],
    "strap_layers": ["M7", "M8", "M9"],
    "supply_pin_layer": "M9",
    "reserved_m6_share": 1 / 3,
}

EDGES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")
M6_HALF_WIDTH = 0.016
ROUNDING = 1e-6
EXACT = 0.001

DUMP = r"""
read_db $::env(CHECK_ODB)
set out [open $::env(CHECK_FACTS) w]
set block [ord::get_db_block]
proc um {value} { return [ord::dbu_to_microns $value] }
proc box {b} { return "[um [$b xMin]] [um [$b yMin]] [um [$b xMax]] [um [$b yMax]]" }
puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach row [$block getRows] {
  puts $out "row [box [$row getBBox]]"
}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]"
    if {[lsearch -exact $masters [$master getName]] < 0} {
      lappend masters [$master getName]
    }
  } else {
    puts $out "cell [$master getType] [$master getName] [box [$inst getBBox]]"
  }
}

# pins and obstructions of each block master, in its own coordinates
foreach name $masters {
  set master [[ord::get_db] findMaster $name]
  puts $out "master $name [um [$master getWidth]] [um [$master getHeight]]"
  foreach term [$master getMTerms] {
    foreach pin [$term getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape isVia]} continue
        puts $out "masterpin $name [$term getName] [$term getSigType] [[$shape getTechLayer] getName] [box $shape]"
      }
    }
  }
  foreach shape [$master getObstructions] {
    if {[$shape isVia]} continue
    puts $out "masterobs $name [[$shape getTechLayer] getName] [box $shape]"
  }
}

foreach term [$block getBTerms] {
  set shapes 0
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      puts $out "pin [$term getName] [$term getSigType] [[$shape getTechLayer] getName] [box $shape]"
      incr shapes
    }
  }
  if {!$shapes} {
    puts $out "pin [$term getName] [$term getSigType] NONE 0 0 0 0"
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


class CannotRun(Exception):
    pass


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match[1]] = match[2]
    return settings


def numbers(words):
    return [float(value) for value in words]


def read_database(odb):
    if not Path(odb).is_file():
        raise CannotRun(f"{odb} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        script, dump = Path(folder) / "dump.tcl", Path(folder) / "facts.txt"
        script.write_text(DUMP)
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True,
                              env={**os.environ, "CHECK_ODB": str(odb), "CHECK_FACTS": str(dump)}, timeout=1800)
        if done.returncode or not dump.exists():
            lines = [line for line in (done.stdout + done.stderr).splitlines() if line.strip()]
            errors = [line for line in lines if "ERROR" in line or line.startswith("Error")]
            raise CannotRun(f"openroad could not read {odb}: {' | '.join(errors[:2] or lines[-3:]) or 'no message'}")
        lines = dump.read_text().splitlines()
    facts = {"macros": [], "cells": [], "rows": [], "pins": [], "obstructions": [], "straps": [], "flops": [], "m6tracks": [],
             "masters": {}}
    for line in lines:
        words = line.split()
        if not words:
            continue
        kind, rest = words[0], words[1:]
        if kind in ("die", "core"):
            facts[kind] = numbers(rest)
        elif kind == "row":
            facts["rows"].append(numbers(rest))
        elif kind == "macro":
            facts["macros"].append({"name": rest[0], "master": rest[1], "orient": rest[2], "status": rest[3], "box": numbers(rest[4:8])})
        elif kind == "cell":
            facts["cells"].append({"type": rest[0], "master": rest[1], "box": numbers(rest[2:6])})
        elif kind == "master":
            facts["masters"][rest[0]] = {"size": numbers(rest[1:3]), "pins": [], "obstructions": []}
        elif kind == "masterpin":
            facts["masters"][rest[0]]["pins"].append({"name": rest[1], "type": rest[2], "layer": rest[3], "box": numbers(rest[4:8])})
        elif kind == "masterobs":
            facts["masters"][rest[0]]["obstructions"].append({"layer": rest[1], "box": numbers(rest[2:6])})
        elif kind == "pin":
            facts["pins"].append({"name": rest[0], "type": rest[1], "layer": rest[2], "box": numbers(rest[3:7])})
        elif kind == "obstruction":
            facts["obstructions"].append({"layer": rest[0], "box": numbers(rest[1:5])})
        elif kind == "strap":
            facts["straps"].append({"net": rest[0], "layer": rest[1], "box": numbers(rest[2:6])})
        elif kind == "m6tracks":
            facts["m6tracks"] = numbers(rest)
        elif kind == "flop":
            facts["flops"].append({"master": rest[0], "enable": rest[1] == "1", "looped": rest[2] == "1"})
    if "die" not in facts:
        raise CannotRun(f"no database facts from {odb}")
    return facts


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlaps(one, two):
    return one[0] < two[2] and two[0] < one[2] and one[1] < two[3] and two[1] < one[3]


def grown(box, margin):
    return [box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin]


def same(one, two):
    return len(one) == len(two) and all(abs(a - b) < EXACT for a, b in zip(one, two))


def placed_box(box, instance, orient):
    x0, y0, x1, y1 = box
    left, bottom, right, top = instance
    shapes = {
        "R0": [left + x0, bottom + y0, left + x1, bottom + y1],
        "MX": [left + x0, top - y1, left + x1, top - y0],
        "MY": [right - x1, bottom + y0, right - x0, bottom + y1],
        "R180": [right - x1, top - y1, right - x0, top - y0],
    }
    return shapes.get(orient)


def port_pattern(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")


def matches(name, patterns):
    return any(port_pattern(pattern).match(name) for pattern in patterns)


def edge_of(box, die):
    for edge, touches in (("west", abs(box[0] - die[0]) < EXACT), ("east", abs(box[2] - die[2]) < EXACT),
                          ("south", abs(box[1] - die[1]) < EXACT), ("north", abs(box[3] - die[3]) < EXACT)):
        if touches:
            return edge
    return None


def is_physical(cell):
    return cell["master"].startswith(PHYSICAL) or cell["type"].startswith(PHYSICAL_TYPES)


def listed(names, limit=5):
    names = list(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


class Report:
    def __init__(self):
        self.failed = []
        self.count = 0

    def check(self, name, passed, detail):
        print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
        self.count += 1
        if not passed:
            self.failed.append(name)

    def note(self, name, detail):
        print(f"note {name}: {detail}")


def lane_checks(plan, config, facts, stage, report):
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
    if stage == "routed":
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
            # The plan stacks the two macros to 84 um; the floorplan leaves a gap of two M4 tracks between them, since
            # the upper macro's lowest M4 pin lies 0.048 um above its edge and broke the wide-metal spacing when abutted.
            gap = plan.get("window_gap", 0.0)
            report.check(f"macros/window/{'west' if side else 'east'}", abs(stacked - gap) < 0.001
                         and abs(span - TARGETS["window_height_um"] - gap) < 0.001
                         and abs(column[0]["box"][0] - column[1]["box"][0]) < 0.01,
                         f"two macros stacked to {span:g} um, {stacked:g} um apart: the plan's {TARGETS['window_height_um']:g} um"
                         f" and the floorplan's gap of {gap:g} um")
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
    wire, rounding = M6_HALF_WIDTH, ROUNDING
    free = [y for y in tracks if any(band[1] - rounding <= y - wire and y + wire <= band[3] + rounding and band[0] <= die[0] and band[2] >= die[2]
                                     for band in bands)
            and not any(strap[1] < y + wire - rounding and y - wire + rounding < strap[3] for strap in straps)]
    share = len(free) / len(tracks) if tracks else 0.0
    report.check("m6/reserved", share >= TARGETS["reserved_m6_share"], f"{len(free)} of {len(tracks)} M6 tracks ({100 * share:.1f}%) kept free across the lane")
    spread = len(bands) >= TARGETS["band_count_at_least"] and max(band[3] for band in bands) - min(band[1] for band in bands) >= height / 2 if bands else False
    report.check("m6/bands", spread, f"{len(bands)} bands over {(max(band[3] for band in bands) - min(band[1] for band in bands)) if bands else 0:.1f} um of the height")
    planned = sum(band["tracks"][1] - band["tracks"][0] + 1 for band in plan["bands"])
    report.check("m6/settings", planned >= plan["m6_tracks"] * TARGETS["reserved_m6_share"], f"plan reserves {planned} of {plan['m6_tracks']} tracks")


def top_checks(plan, config, facts, report):
    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]
    middle = (die[1] + die[3]) / 2

    # outline
    low, high = TOP_TARGETS["aspect"]
    report.check("outline", low <= height / width <= high,
                 f"{width:g} x {height:g} um, height {height / width:.3f} times the width, nearly square ({low:g} to {high:g}) wanted")
    report.check("outline/settings", same(plan["die"], die) and same(plan["core"], core), "the database has the plan's die and core")

    # lanes in two rows of four
    master = TOP_TARGETS["lane_master"]
    columns = TOP_TARGETS["lane_columns"]
    lanes = [macro for macro in facts["macros"] if macro["master"] == master]
    report.check("lanes/count", len(lanes) == 2 * columns and len(lanes) == len(facts["macros"]),
                 f"{len(lanes)} of {len(facts['macros'])} blocks are {master}, {2 * columns} wanted")
    loose = [f"{lane['name']} ({lane['status']})" for lane in lanes if lane["status"] not in ("FIRM", "LOCKED")]
    report.check("lanes/fixed", lanes and not loose, f"{len(lanes) - len(loose)} of {len(lanes)} lanes fixed" + (f", not {listed(loose)}" if loose else ""))
    size = facts["masters"].get(master, {}).get("size", [0.0, 0.0])
    report.check("lanes/outline", size[0] > 0 and TARGETS["aspect"][0] <= size[1] / size[0] <= TARGETS["aspect"][1],
                 f"{size[0]:g} x {size[1]:g} um, height {size[1] / size[0] if size[0] else 0:.2f} times the width")
    north = sorted((lane for lane in lanes if (lane["box"][1] + lane["box"][3]) / 2 > middle), key=lambda lane: lane["box"][0])
    south = sorted((lane for lane in lanes if (lane["box"][1] + lane["box"][3]) / 2 <= middle), key=lambda lane: lane["box"][0])
    aligned = all(abs(lane["box"][1] - row[0]["box"][1]) < EXACT for row in (north, south) for lane in row)
    report.check("lanes/rows", len(north) == columns and len(south) == columns and aligned,
                 f"{len(north)} lanes north and {len(south)} south of the die's middle, {columns} a row on one line wanted"
                 + ("" if aligned else ", a row is not on one line"))
    for row, members in (("north", north), ("south", south)):
        wanted = TOP_TARGETS["orient"][row]
        for lane in members:
            report.check(f"lanes/orientation/{lane['name']}", lane["orient"] == wanted, f"{lane['orient']} in the {row} row, {wanted} wanted")
    plan_middle = (plan["die"][1] + plan["die"][3]) / 2
    for entry in plan["macros"]:
        placed = [lane for lane in lanes if port_pattern(entry["pattern"]).match(lane["name"])]
        row = "north" if (entry["box"][1] + entry["box"][3]) / 2 > plan_middle else "south"
        if len(placed) == 1:
            lane = placed[0]
            report.check(f"lanes/place/{entry['pattern']}", same(lane["box"], entry["box"]) and lane["orient"] == entry["orient"]
                         and entry["orient"] == TOP_TARGETS["orient"][row],
                         f"{lane['orient']} at ({lane['box'][0]:g}, {lane['box'][1]:g}), the plan's {entry['orient']} at ({entry['box'][0]:g}, {entry['box'][1]:g})")
        else:
            report.check(f"lanes/place/{entry['pattern']}", False, f"{len(placed)} lanes match, the plan places one")

    # each lane's pins on its short edge that faces the spine, and its M6 bands open over it
    shapes = facts["masters"].get(master, {"pins": [], "obstructions": []})
    tracks = facts["m6tracks"]
    for lane in lanes:
        facing = "south" if lane in north else "north"
        pins = [placed_box(pin["box"], lane["box"], lane["orient"]) for pin in shapes["pins"] if pin["type"] not in ("POWER", "GROUND")]
        layers = {pin["layer"] for pin in shapes["pins"] if pin["type"] not in ("POWER", "GROUND")}
        edge = lane["box"][1] if facing == "south" else lane["box"][3]
        off = [pin for pin in pins if pin is None or abs((pin[1] if facing == "south" else pin[3]) - edge) > EXACT]
        report.check(f"lanes/pins/{lane['name']}", pins and not off and layers == {TOP_TARGETS["lane_pin_layer"]},
                     f"{len(pins) - len(off)} of {len(pins)} signal pins on the lane's {facing} edge, which faces the spine, on {' '.join(sorted(layers))}")
        blocked = [placed_box(shape["box"], lane["box"], lane["orient"]) for shape in shapes["obstructions"] if shape["layer"] == "M6"]
        over = [y for y in tracks if lane["box"][1] + M6_HALF_WIDTH <= y <= lane["box"][3] - M6_HALF_WIDTH]
        open_tracks = [y for y in over if not any(box is None or (box[1] < y + M6_HALF_WIDTH - ROUNDING and y - M6_HALF_WIDTH + ROUNDING < box[3])
                                                  for box in blocked)]
        share = len(open_tracks) / len(over) if over else 0.0
        report.check(f"lanes/m6/{lane['name']}", share >= TOP_TARGETS["reserved_m6_share"],
                     f"{len(open_tracks)} of the top's {len(over)} M6 tracks over the lane ({100 * share:.1f}%) open in its abstract")

    # spine between the rows, holding the top's cells
    if north and south:
        spine = [max(lane["box"][3] for lane in south), min(lane["box"][1] for lane in north)]
    else:
        spine = [middle, middle]
    spine_height = spine[1] - spine[0]
    offset = (spine[0] + spine[1]) / 2 - middle
    tolerance = TOP_TARGETS["spine_tolerance_um"]
    report.check("spine/outline", abs(spine_height - TOP_TARGETS["spine_um"]) <= tolerance and abs(offset) <= tolerance,
                 f"{spine_height:.3f} um high, about {TOP_TARGETS['spine_um']:g} um wanted, its centre {offset:+.3f} um from the die's middle")
    report.check("spine/settings", same(plan["spine"], spine), f"the plan's spine from y {plan['spine'][0]:g} to {plan['spine'][1]:g} um")
    rows = facts["rows"]
    outside_rows = [row for row in rows if row[1] < spine[0] - EXACT or row[3] > spine[1] + EXACT]
    reach = [min(row[0] for row in rows), max(row[2] for row in rows)] if rows else [0.0, 0.0]
    across = reach[0] <= core[0] + 1.0 and reach[1] >= core[2] - 1.0
    report.check("spine/rows", rows and not outside_rows and across,
                 f"{len(rows) - len(outside_rows)} of {len(rows)} rows in the spine, from x {reach[0]:g} to {reach[1]:g} um")
    cells = facts["cells"]
    outside = [cell for cell in cells if cell["box"][1] < spine[0] - EXACT or cell["box"][3] > spine[1] + EXACT]
    report.check("spine/cells", cells and not outside, f"{len(cells) - len(outside)} of {len(cells)} standard cells in the spine"
                 + (f", outside: {listed(sorted({cell['master'] for cell in outside}))}" if outside else ""))
    rows_area = sum(area(row) for row in rows)
    used = sum(area(cell["box"]) for cell in cells if not cell["master"].startswith(("FILLER", "DECAP")))
    report.note("utilisation", f"cells and taps fill {100 * used / rows_area if rows_area else 0:.1f}% of the spine's rows; the specification sets no target at the top")

    # keep-out around each lane
    halo = float(plan["halo"])
    settings = [config.get(key, "") for key in ("MACRO_PLACE_HALO", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y")]
    report.check("halo/settings", all(value and min(float(part) for part in value.split()) >= halo for value in settings),
                 f"plan {halo:g} um, flow places {settings[0] or 'none'} um and cuts rows {settings[1] or 'none'} x {settings[2] or 'none'} um")
    near = [cell for cell in cells if any(overlaps(cell["box"], grown(lane["box"], halo)) for lane in lanes)]
    report.check("halo/cells", not near, f"{len(near)} cells within {halo:g} um of a lane")

    # plain channels between the lanes of a row
    for members in (north, south):
        for left, right in zip(members, members[1:]):
            name = f"{left['name']}-{right['name']}"
            gap = right["box"][0] - left["box"][2]
            region = [left["box"][2], max(left["box"][1], right["box"][1]), right["box"][0], min(left["box"][3], right["box"][3])]
            report.check(f"channels/{name}/width", 0 <= gap <= TOP_TARGETS["channel_um"],
                         f"{gap:.3f} um between the lanes, at most {TOP_TARGETS['channel_um']:g} um")
            held = [cell for cell in cells if overlaps(cell["box"], region)]
            physical = [cell for cell in held if is_physical(cell)]
            report.check(f"channels/{name}/cells", not held,
                         f"{len(held) - len(physical)} logic and {len(physical)} tap, fill or decap cells in the channel"
                         + (f" ({listed(sorted({cell['master'] for cell in held}))})" if held else ""))

    # top pins on the specification's edges
    ports = {}
    for pin in facts["pins"]:
        if pin["type"] not in ("POWER", "GROUND"):
            ports.setdefault(pin["name"], []).append(pin)
    planned = {}
    for group in plan["pin_edges"]:
        for item in group["groups"]:
            for pattern in item["ports"]:
                planned[pattern] = (EDGES[group["edge"]], group["layer"])

    def spec_edge(port):
        return next((edge for edge, patterns in TOP_TARGETS["pin_sides"].items() if matches(port, patterns)), None)

    def plan_edge(port):
        return next((value for pattern, value in planned.items() if port_pattern(pattern).match(port)), (None, None))

    wrong = []
    for port, pins in sorted(ports.items()):
        wanted = spec_edge(port) or plan_edge(port)[0]
        layer = plan_edge(port)[1]
        if {edge_of(pin["box"], die) for pin in pins} != {wanted} or any(pin["layer"] != layer for pin in pins):
            wrong.append(f"{port} on {'/'.join(sorted({str(edge_of(pin['box'], die)) for pin in pins}))} {'/'.join(sorted({pin['layer'] for pin in pins}))}")
    report.check("pins/side", ports and not wrong, f"{len(ports) - len(wrong)} of {len(ports)} ports on their edge on the plan's layer"
                 + (f", not {listed(wrong)}" if wrong else ""))
    unplanned = [port for port in ports if plan_edge(port)[0] is None or (spec_edge(port) and spec_edge(port) != plan_edge(port)[0])]
    report.check("pins/settings", ports and not unplanned, "the plan puts every port on an edge, the specification's where it gives one"
                 + (f", not {listed(sorted(unplanned))}" if unplanned else ""))
    centre = [south[1]["box"][2], south[2]["box"][0]] if len(south) == columns else [0.0, 0.0]
    outside_channel = [port for port in TOP_TARGETS["clock_ports"]
                       if not ports.get(port) or any(edge_of(pin["box"], die) != "south" or pin["box"][0] < centre[0] or pin["box"][2] > centre[1] for pin in ports[port])]
    report.check("pins/clocks", not outside_channel, f"{' and '.join(TOP_TARGETS['clock_ports'])} on the south edge in the channel from x {centre[0]:g} to {centre[1]:g} um"
                 + (f", not {', '.join(outside_channel)}" if outside_channel else ""))
    sides = [pin for pins in ports.values() for pin in pins if edge_of(pin["box"], die) in ("west", "east")]
    beside = sorted({pin["name"] for pin in sides if pin["box"][1] < spine[0] - EXACT or pin["box"][3] > spine[1] + EXACT})
    report.check("pins/spine", sides and not beside, f"{len(sides)} west and east pins, {len(beside)} of them beside a lane instead of the spine"
                 + (f" ({listed(beside)})" if beside else ""))
    supplies = [pin for pin in facts["pins"] if pin["type"] in ("POWER", "GROUND")]
    report.check("pins/supply", supplies and all(pin["layer"] == TOP_TARGETS["supply_pin_layer"] for pin in supplies),
                 f"{len(supplies)} supply pin shapes, on {' '.join(sorted({pin['layer'] for pin in supplies}))}, {TOP_TARGETS['supply_pin_layer']} wanted")

    # routing layers and the supply layers over the whole die
    report.check("routing/settings", config.get("MAX_ROUTING_LAYER") == TOP_TARGETS["top_routing_layer"] and plan["routing"][1] == TOP_TARGETS["top_routing_layer"]
                 and plan["supply_layers"] == TOP_TARGETS["supply_only_layers"],
                 f"flow routes up to {config.get('MAX_ROUTING_LAYER')}, plan {plan['routing'][1]} with {' '.join(plan['supply_layers'])} for supply")
    short = []
    for net in sorted({strap["net"] for strap in facts["straps"]}) or ["none"]:
        for layer in TOP_TARGETS["strap_layers"]:
            boxes = [strap["box"] for strap in facts["straps"] if strap["net"] == net and strap["layer"] == layer]
            pitch = max((plan.get(f"m{layer[1:]}_strap") or {}).get("pitch", 0.0), 1.0)
            if not boxes or min(box[0] for box in boxes) > core[0] + pitch or max(box[2] for box in boxes) < core[2] - pitch \
                    or min(box[1] for box in boxes) > core[1] + pitch or max(box[3] for box in boxes) < core[3] - pitch:
                short.append(f"{net} {layer}")
    report.check("routing/supply", not short, f"{' '.join(TOP_TARGETS['strap_layers'])} straps of every supply net over the whole core"
                 + (f", not {listed(short)}" if short else ""))


def scan_checks(config, facts, report):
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


def main():
    parser = argparse.ArgumentParser(description="Hold a placed or routed level and its flow settings to the floorplan and scan targets.")
    parser.add_argument("--level", choices=["lane", "top"], default="lane")
    parser.add_argument("--plan", required=True, help="plan.json written by flow/floorplan.py for the level")
    parser.add_argument("--config", required=True, help="the level's flow configuration")
    parser.add_argument("--odb", required=True, help="the placed or routed database")
    parser.add_argument("--stage", choices=["placed", "routed"], default="placed")
    args = parser.parse_args()

    report = Report()
    try:
        for path in (args.plan, args.config):
            if not Path(path).is_file():
                raise CannotRun(f"{path} does not exist")
        plan = json.loads(Path(args.plan).read_text())
        if plan.get("level") != args.level:
            raise CannotRun(f"{args.plan} is the plan of the {plan.get('level')} level")
        config = read_config(args.config)
        facts = read_database(args.odb)
    except (CannotRun, subprocess.TimeoutExpired, json.JSONDecodeError) as error:
        print(f"check_floorplan {args.level}: FAIL, cannot run: {error}")
        return 1

    if args.level == "lane":
        lane_checks(plan, config, facts, args.stage, report)
    else:
        top_checks(plan, config, facts, report)
    scan_checks(config, facts, report)

    if report.failed:
        print(f"check_floorplan {args.level}: FAIL, {len(report.failed)} of {report.count} checks failed: {listed(report.failed, 8)}")
        return 1
    print(f"check_floorplan {args.level}: PASS, {report.count} checks at the {args.stage} stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
