#!/usr/bin/env python3
import argparse
import json
import math
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
M6_PITCH = 0.064
M6_OFFSET = 0.016
SITE_GRID = 0.432

MACRO = "fakeram_256x64"
MACRO_WIDTH = 16.72
MACRO_HEIGHT = 42.0
HALO = 2.0
# a gap of two M4 tracks between each window's two macros: the kit macro's lowest M4 pin (rd_out[0]) lies 0.048 um
# above its edge, and the wide-metal spacing of 0.072 um to the abutting macro's obstruction broke at that pin in both
# routed lanes that had the macros abutting
WINDOW_GAP = 2 * M4_PITCH

# lane outline for 52% utilisation of the routed lane: cell area after the scan swap, and the growth measured on the first routed lane
SCAN_CELL_AREA = 7760.0
ROUTED_GROWTH = 1.11
TAP_AREA = 84.0
TARGET_UTILISATION = 0.52
LANE_MARGIN = 1.08
BAND_COUNT = 6
RESERVED_SHARE = 1 / 3

M5_STRAP = {"width": 0.12, "spacing": 0.072, "pitch": 5.4}
# The lane's M5 straps stand at half the top's pitch. At 5.4 um the routed lane dropped 0.536% on VDD and 0.556% on
# VSS (at most 0.5%), worst beside the window halos, where the M1 and M2 rails end and the next strap pair could lie
# up to 5.4 um away, and along the pin edge's row of input and hold buffers.
LANE_M5_STRAP = {"width": 0.12, "spacing": 0.072, "pitch": 2.7}
MACRO_PIN_SPAN = (0.048, 16.672)
M6_STRAP = {"width": 0.288, "spacing": 0.096, "pitch": 5.4}
PIN_SLOT_TRACKS = 4
PIN_DEPTH = 0.24

TOP_EDGE = 6.0
TOP_MARGIN = 1.08
CHANNEL = 10.0
SPINE = 40.0
LANE_COLUMNS = 4
LANE = "bipred_lane"
# M7 to M9 carry the lanes' current from the bumps. With M7 every 10.8 um and M8 and M9 at 1.6 um every 25 um, the
# routed top dropped 3.84% on VDD with the lanes' 336 mW (top sign-off run 6). The deck allows M7 0.544 um wide at
# most, and M8 and M9 2 um, with 1 um of spacing beside a long edge.
M7_STRAP = {"width": 0.544, "spacing": 0.128, "pitch": 5.4}
M8_STRAP = {"width": 1.92, "spacing": 1.0, "pitch": 12.5}
M9_STRAP = {"width": 1.92, "spacing": 1.0, "pitch": 12.5}


def snap_down(value, grid, origin=0.0):
    return round(origin + math.floor((value - origin) / grid + 1e-9) * grid, 4)


def snap_up(value, grid, origin=0.0):
    return round(origin + math.ceil((value - origin) / grid - 1e-9) * grid, 4)


def tcl_list(values):
    return "{" + " ".join(f"{value:g}" if isinstance(value, float) else str(value) for value in values) + "}"


def strap_columns(core_left, core_right, offset, strap=LANE_M5_STRAP):
    pair = strap["width"] * 2 + strap["spacing"]
    columns = []
    x = core_left + offset
    while x + pair <= core_right:
        columns.append((round(x, 4), round(x + pair, 4)))
        x += strap["pitch"]
    return columns


def pin_slots(left, right, blocked, clearance):
    slots = []
    x = snap_up(left, M5_PITCH, M5_OFFSET)
    while x <= right:
        if all(x < low - clearance or x > high + clearance for low, high in blocked):
            slots.append(round(x, 4))
        x = round(x + M5_PITCH, 4)
    return slots[::PIN_SLOT_TRACKS]


def lane_outline():
    core_area = (SCAN_CELL_AREA * ROUTED_GROWTH + TAP_AREA + 4 * MACRO_WIDTH * MACRO_HEIGHT) / TARGET_UTILISATION
    width = snap_up(math.sqrt(core_area / 2) + 2 * LANE_MARGIN, SITE_GRID)
    height = snap_up(core_area / (width - 2 * LANE_MARGIN) + 2 * LANE_MARGIN, 2 * ROW_HEIGHT)
    return width, height


def lane_plan():
    lane_width, lane_height = lane_outline()
    die = (0.0, 0.0, lane_width, lane_height)
    core = (LANE_MARGIN, LANE_MARGIN, round(lane_width - LANE_MARGIN, 4), round(lane_height - LANE_MARGIN, 4))

    # windows at the far end from the pins, one on each long edge
    west_x = core[0]
    east_x = snap_down(core[2] - MACRO_WIDTH, SITE_WIDTH, core[0])
    high_y = snap_down(core[3] - MACRO_HEIGHT, M4_PITCH)
    low_y = round(high_y - MACRO_HEIGHT - WINDOW_GAP, 4)
    macros = []
    for window, x, orient in (("u_window0", west_x, "MY"), ("u_window1", east_x, "R0")):
        for half, y in (("u_ram_lo", low_y), ("u_ram_hi", high_y)):
            macros.append({"pattern": f"*{window}*{half}", "master": MACRO, "x": x, "y": y, "orient": orient,
                           "box": [x, y, round(x + MACRO_WIDTH, 4), round(y + MACRO_HEIGHT, 4)]})

    # reserved M6 bands
    tracks = math.floor((die[3] - M6_OFFSET) / M6_PITCH) + 1
    band_tracks = math.ceil(tracks * RESERVED_SHARE / BAND_COUNT)
    period_tracks = round(die[3] / BAND_COUNT / M6_PITCH)
    first_track = round((period_tracks * M6_PITCH / 2 - M6_OFFSET) / M6_PITCH - (band_tracks - 1) / 2)
    bands = []
    for band in range(BAND_COUNT):
        low_track = first_track + band * period_tracks
        high_track = low_track + band_tracks - 1
        bands.append({"tracks": [low_track, high_track],
                      "box": [die[0], round(M6_OFFSET + low_track * M6_PITCH - M6_PITCH / 4, 4),
                              die[2], round(M6_OFFSET + high_track * M6_PITCH + M6_PITCH / 4, 4)]})

    # M6 straps centred in the gaps between bands
    period = round(period_tracks * M6_PITCH, 4)
    pair = M6_STRAP["width"] * 2 + M6_STRAP["spacing"]
    gap_low = bands[0]["box"][3]
    gap_high = bands[1]["box"][1]
    pairs = math.floor((gap_high - gap_low - pair) / M6_STRAP["pitch"]) + 1
    start = gap_low + (gap_high - gap_low - (pairs - 1) * M6_STRAP["pitch"] - pair) / 2
    m6_offsets = sorted(round((start + index * M6_STRAP["pitch"] - core[1]) % period, 3) for index in range(pairs))

    # M5 straps clear of the ends of the macros' M4 supply pins, where no via fits
    pin_ends = []
    for macro in macros:
        low, high = MACRO_PIN_SPAN if macro["orient"] == "R0" else (MACRO_WIDTH - MACRO_PIN_SPAN[1], MACRO_WIDTH - MACRO_PIN_SPAN[0])
        pin_ends += [macro["x"] + low, macro["x"] + high]
    m5_offset = next(offset for offset in (round(0.3 + step * M5_PITCH, 4) for step in range(int(LANE_M5_STRAP["pitch"] / M5_PITCH)))
                     if all(high < end - 0.1 or low > end + 0.1 for low, high in strap_columns(core[0], core[2], offset) for end in pin_ends))

    # pins on the short edge that faces the spine
    columns = strap_columns(core[0], core[2], m5_offset)
    slots = pin_slots(core[0] + 1.0, core[2] - 1.0, columns, 0.1)
    groups = [
        {"name": "ring", "ports": ["ring_in[*]", "ring_out[*]", "ring_clk", "ring_rst_n"]},
        {"name": "test", "ports": ["scan_in[*]", "scan_out[*]", "scan_en", "test_mode"]},
        {"name": "bus control", "ports": ["bus_valid", "bus_cmd[*]", "bus_addr[*]"]},
        {"name": "bus data", "ports": ["bus_data[*]"], "split": "core clock"},
        {"name": "core clock", "ports": ["clk", "rst_n"]},
        {"name": "credits", "ports": ["bus_credit[*]", "slot_free"]},
        {"name": "samples", "ports": ["smp_*"]},
    ]

    return {"level": "lane", "die": die, "core": core, "macros": macros, "halo": HALO, "window_gap": WINDOW_GAP, "edge": "bottom",
            "pin_layer": "M5", "pin_slots": slots, "pin_groups": groups, "group_gap": 4,
            "m6_tracks": tracks, "bands": bands, "band_period": period, "m6_offsets": m6_offsets,
            "m5_strap": LANE_M5_STRAP | {"offset": m5_offset}, "m6_strap": M6_STRAP, "routing": ["M1", "M6"], "supply_pins": "M6"}


def lane_footprint(plan):
    lines = []
    lines.append("set block [ord::get_db_block]")
    lines.append("set tech [ord::get_db_tech]")
    lines.append("")
    lines.append("# window macros, found by master and instance name")
    lines.append("proc place_window_macro {pattern master x y orient} {")
    lines.append("  set found {}")
    lines.append("  foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {")
    lines.append("      lappend found [$inst getName]")
    lines.append("    }")
    lines.append("  }")
    lines.append("  if {[llength $found] != 1} {")
    lines.append('    error "floorplan: $pattern matches [llength $found] instances of $master"')
    lines.append("  }")
    lines.append("  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact")
    lines.append("}")
    lines.append("")
    for macro in plan["macros"]:
        lines.append(f"place_window_macro {{{macro['pattern']}}} {macro['master']} {macro['x']:g} {macro['y']:g} {macro['orient']}")
    lines.append("")
    lines.append("set macro_count 0")
    lines.append("foreach inst [$block getInsts] {")
    lines.append("  if {[[$inst getMaster] isBlock]} { incr macro_count }")
    lines.append("}")
    lines.append(f"if {{$macro_count != {len(plan['macros'])}}} {{")
    lines.append(f'  error "floorplan: the lane holds $macro_count macros, the plan places {len(plan["macros"])}"')
    lines.append("}")
    lines.append("")
    lines.extend(pin_procs())
    lines.append("# pin groups in order along the edge, the bus data halved around the core clock")
    lines.append("set groups {}")
    for group in plan["pin_groups"]:
        if "split" in group:
            lines.append(f"set held [ports_in_order {tcl_list(group['ports'])}]")
            lines.append("set half [expr {[llength $held] / 2}]")
            lines.append("lappend groups [lrange $held 0 [expr {$half - 1}]]")
            continue
        lines.append(f"lappend groups [ports_in_order {tcl_list(group['ports'])}]")
        if any(other.get("split") == group["name"] for other in plan["pin_groups"]):
            lines.append("lappend groups [lrange $held $half end]")
    lines.append("")
    lines.append("# the whole row of pins centred on the edge")
    lines.append(f"set slots {tcl_list(plan['pin_slots'])}")
    lines.append(f"set gap {plan['group_gap']}")
    lines.append("set needed [expr {[llength [concat {*}$groups]] + ([llength $groups] - 1) * $gap}]")
    lines.append("set next [expr {max(0, ([llength $slots] - $needed) / 2)}]")
    lines.append("foreach group $groups {")
    lines.append(f"  set next [expr {{[place_on_slots $group $slots $next {plan['pin_layer']}] + $gap}}]")
    lines.append("}")
    lines.append("check_all_pins_placed")
    lines.append("")
    lines.append("# reserved M6 bands for the top's buses")
    lines.append("set m6 [$tech findLayer M6]")
    for band in plan["bands"]:
        corners = " ".join(f"[ord::microns_to_dbu {value:g}]" for value in band["box"])
        lines.append(f"odb::dbObstruction_create $block $m6 {corners}")
    return "\n".join(lines) + "\n"


def pin_procs():
    return [
        "# ports of a group in bit order",
        "proc ports_in_order {patterns} {",
        "  set names {}",
        "  foreach pattern $patterns {",
        "    foreach port [get_ports $pattern] {",
        "      lappend names [get_name $port]",
        "    }",
        "  }",
        "  if {![llength $names]} {",
        '    error "floorplan: no port matches $patterns"',
        "  }",
        "  return [lsort -dictionary -unique $names]",
        "}",
        "",
        "# pins on successive free slots of the pin edge",
        "proc place_on_slots {names slots next layer {edge bottom}} {",
        "  foreach name $names {",
        "    if {$next >= [llength $slots]} {",
        '      error "floorplan: the pin edge has no slot left for $name"',
        "    }",
        "    set die [ord::get_die_area]",
        "    set slot [lindex $slots $next]",
        "    switch $edge {",
        f"      bottom {{ set location [list $slot [lindex $die 1]]; set size {{0.024 {PIN_DEPTH:g}}} }}",
        f"      left {{ set location [list [lindex $die 0] $slot]; set size {{{PIN_DEPTH:g} 0.024}} }}",
        f"      right {{ set location [list [lindex $die 2] $slot]; set size {{{PIN_DEPTH:g} 0.024}} }}",
        "    }",
        "    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary",
        "    incr next",
        "  }",
        "  return $next",
        "}",
        "",
        "proc check_all_pins_placed {} {",
        "  foreach term [[ord::get_db_block] getBTerms] {",
        "    if {[$term getSigType] ni {POWER GROUND} && [$term getFirstPinPlacementStatus] eq \"NONE\"} {",
        '      error "floorplan: pin [$term getName] has no place"',
        "    }",
        "  }",
        "}",
        "",
    ]


def lane_pdn(plan):
    core = plan["core"]
    lines = [
        "# supply nets",
        "add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# rails, M5 straps, and M6 straps that carry the lane's supply pins",
        f"define_pdn_grid -name lane -voltage_domains CORE -pins {plan['supply_pins']}",
        "add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        f"add_pdn_stripe -grid lane -layer M5 -width {plan['m5_strap']['width']:g} -spacing {plan['m5_strap']['spacing']:g} -pitch {plan['m5_strap']['pitch']:g} -offset {plan['m5_strap']['offset']:g}",
        "",
        "# M6 straps only between the reserved bands, one stripe set a strap pair",
    ]
    for offset in plan["m6_offsets"]:
        lines.append(f"add_pdn_stripe -grid lane -layer M6 -width {M6_STRAP['width']:g} -spacing {M6_STRAP['spacing']:g} "
                     f"-pitch {plan['band_period']:g} -offset {offset:g}")
    lines += [
        "add_pdn_connect -grid lane -layers {M1 M2}",
        "add_pdn_connect -grid lane -layers {M2 M5}",
        "add_pdn_connect -grid lane -layers {M5 M6}",
        "",
        "# window macros, joined from their M4 pins to the M5 straps",
        f"define_pdn_grid -name windows -voltage_domains CORE -macro -cells {MACRO} -halo {{{HALO:g} {HALO:g} {HALO:g} {HALO:g}}}",
        "add_pdn_connect -grid windows -layers {M4 M5}",
    ]
    return "\n".join(lines) + "\n"


def top_plan():
    lane_width, lane_height = lane_outline()

    # two rows of four lanes with 10 um channels, lane origins on the M5 pitch, and a spine between the rows
    pitch = snap_up(lane_width + CHANNEL, M5_PITCH)
    row_width = (LANE_COLUMNS - 1) * pitch + lane_width
    top_width = snap_up(row_width + 2 * TOP_EDGE, SITE_GRID)
    top_height = snap_up(2 * lane_height + SPINE + 2 * TOP_EDGE, ROW_HEIGHT)
    die = (0.0, 0.0, top_width, top_height)
    core = (TOP_MARGIN, TOP_MARGIN, top_width - TOP_MARGIN, top_height - TOP_MARGIN)
    west = snap_down((top_width - row_width) / 2, M5_PITCH)

    # south lanes are mirrored, so their M6 tracks land on the top's only from this offset
    south_y = snap_up((top_height - 2 * lane_height - SPINE) / 2, M6_PITCH, (M6_OFFSET * 2 - lane_height) % M6_PITCH)
    spine = (round(south_y + lane_height, 4), snap_up(south_y + lane_height + SPINE, M6_PITCH))
    north_y = spine[1]
    lanes = []
    for column in range(LANE_COLUMNS):
        x = round(west + column * pitch, 4)
        lanes.append({"pattern": f"u_lane{column}", "master": LANE, "x": x, "y": north_y, "orient": "R0",
                      "box": [x, north_y, round(x + lane_width, 4), round(north_y + lane_height, 4)]})
    for column in reversed(range(LANE_COLUMNS)):
        x = round(west + column * pitch, 4)
        lanes.append({"pattern": f"u_lane{2 * LANE_COLUMNS - 1 - column}", "master": LANE, "x": x, "y": south_y, "orient": "MX",
                      "box": [x, south_y, round(x + lane_width, 4), round(south_y + lane_height, 4)]})
    channels = [[round(west + column * pitch + lane_width, 4), round(west + (column + 1) * pitch, 4)] for column in range(LANE_COLUMNS - 1)]

    # west and east pins along the spine, south pins in the centre channel
    west_slots = edge_slots(spine[0] + 1.0, spine[1] - 1.0, M4_PITCH, M4_OFFSET, 2)
    centre = channels[len(channels) // 2]
    south_slots = edge_slots(centre[0] + 0.5, centre[1] - 0.5, M5_PITCH, M5_OFFSET, 4)
    edges = [
        {"edge": "left", "layer": "M4", "slots": west_slots, "groups": [
            {"name": "descriptors", "ports": ["desc_valid", "desc_ready", "desc_data[*]"]},
            {"name": "reference bursts", "ports": ["ref_valid", "ref_ready", "ref_sel", "ref_last", "ref_data[*]"]}]},
        {"edge": "right", "layer": "M4", "slots": west_slots, "groups": [
            {"name": "blended rows", "ports": ["out_valid", "out_ready", "out_tag[*]", "out_data[*]"]}]},
        {"edge": "bottom", "layer": "M5", "slots": south_slots, "groups": [
            {"name": "ring", "ports": ["ring_in[*]", "ring_out[*]"]},
            {"name": "clocks and resets", "ports": ["clk", "rst_n", "ring_clk", "ring_rst_n"]},
            {"name": "test", "ports": ["scan_en", "test_mode", "scan_in[*]", "scan_out[*]"]}]},
    ]

    # supply straps: M5 and M6 serve the spine's rows, M7 joins the lanes' M6 pins, M8 and M9 spread the bumps' supply
    m6_offset = round(spine[0] + 2.0 - core[1], 3)
    m6_count = math.floor((spine[1] - spine[0] - 4.0 - M6_STRAP["width"] * 2 - M6_STRAP["spacing"]) / M6_STRAP["pitch"]) + 1
    m8_layout = m8_strap_layout(core)
    return {"level": "top", "die": die, "core": core, "macros": lanes, "halo": HALO, "spine": spine, "channels": channels,
            "group_gap": 4, "pin_edges": edges, "m6_offset": m6_offset, "m6_count": m6_count,
            "m5_strap": M5_STRAP | {"offset": 0.3}, "m6_strap": M6_STRAP, "m7_strap": M7_STRAP, "m8_strap": M8_STRAP | m8_layout,
            "m9_strap": M9_STRAP, "routing": ["M1", "M7"], "supply_layers": ["M8", "M9"]}


def m8_strap_layout(core):
    """Pitch and offset of the M8 straps, VDD first, so that each net's M7 straps, which pdngen ends at that net's
    outermost M8 crossings, reach within an M7 pitch of the core's lower and upper edges. Pitches fall from the plan's
    in 0.1 um steps, offsets (a strap's centre above the core's lower edge) rise in 0.02 um steps; the first pitch with
    a fit is taken, with the offset that leaves the largest gap smallest."""
    width, spacing = M8_STRAP["width"], M8_STRAP["spacing"]
    height = core[3] - core[1]
    reach = M7_STRAP["pitch"]
    for pitch_step in range(30):
        pitch = round(M8_STRAP["pitch"] - pitch_step * 0.1, 3)
        best = None
        for step in range(round(reach / 0.02)):
            vdd = width / 2 + step * 0.02
            gaps = []
            for centre in (vdd, vdd + width + spacing):
                count = math.floor((height - width / 2 - centre) / pitch) + 1
                if count < 1:
                    break
                last = centre + (count - 1) * pitch
                gaps += [centre - width / 2, height - (last + width / 2)]
            if len(gaps) == 4 and (best is None or max(gaps) < best[0] - 1e-9):
                best = (max(gaps), vdd)
        if best is not None and best[0] <= reach:
            return {"pitch": pitch, "offset": round(best[1], 3), "gap": round(best[0], 3)}
    raise SystemExit("floorplan: no M8 pitch and offset bring each net's M7 straps within an M7 pitch of the core's edges")


def edge_slots(low, high, pitch, offset, step):
    slots = []
    value = snap_up(low, pitch, offset)
    while value <= high:
        slots.append(round(value, 4))
        value = round(value + pitch, 4)
    return slots[::step]


def top_footprint(plan):
    lines = ["set block [ord::get_db_block]", ""]
    lines.append("# lanes, found by master and instance name")
    lines.append("proc place_lane {pattern master x y orient} {")
    lines.append("  set found {}")
    lines.append("  foreach inst [[ord::get_db_block] getInsts] {")
    lines.append("    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {")
    lines.append("      lappend found [$inst getName]")
    lines.append("    }")
    lines.append("  }")
    lines.append("  if {[llength $found] != 1} {")
    lines.append('    error "floorplan: $pattern matches [llength $found] instances of $master"')
    lines.append("  }")
    lines.append("  place_macro -macro_name [lindex $found 0] -location [list $x $y] -orientation $orient -exact")
    lines.append("}")
    lines.append("")
    for lane in plan["macros"]:
        lines.append(f"place_lane {lane['pattern']} {lane['master']} {lane['x']:g} {lane['y']:g} {lane['orient']}")
    lines.append("")
    lines.append("# rows only in the spine, so that no cell stands in a channel")
    lines.append(f"set spine_low [ord::microns_to_dbu {plan['spine'][0]:g}]")
    lines.append(f"set spine_high [ord::microns_to_dbu {plan['spine'][1]:g}]")
    lines.append("foreach row [$block getRows] {")
    lines.append("  set box [$row getBBox]")
    lines.append("  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high} {")
    lines.append("    odb::dbRow_destroy $row")
    lines.append("  }")
    lines.append("}")
    lines.append("")
    lines.extend(pin_procs())
    for edge in plan["pin_edges"]:
        lines.append(f"# {edge['edge']} edge")
        lines.append(f"set slots {tcl_list(edge['slots'])}")
        lines.append("set next 0")
        for group in edge["groups"]:
            lines.append(f"set next [place_on_slots [ports_in_order {tcl_list(group['ports'])}] $slots $next {edge['layer']} {edge['edge']}]")
            lines.append(f"set next [expr {{$next + {plan['group_gap']}}}]")
        lines.append("")
    lines.append("check_all_pins_placed")
    return "\n".join(lines) + "\n"


def top_pdn(plan):
    core = plan["core"]
    m5, m6, m7, m8, m9 = (plan[f"m{layer}_strap"] for layer in range(5, 10))
    lines = [
        "# supply nets",
        "add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power",
        "add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground",
        "global_connect",
        "set_voltage_domain -name CORE -power VDD -ground VSS",
        "",
        "# rails and straps of the spine, and M7 to M9 over the whole die",
        "# pdngen ends each net's M7 straps at that net's outermost M8 crossings. With M8 at a 12.5 um pitch and a 5 um",
        "# offset, the M7 straps of VDD started 6.96 um above the core's lower edge and those of VSS ended 5.93 um below its",
        "# upper edge (top-route-7), more than an M7 pitch. Run to the die's edges instead (-extend_to_boundary,",
        "# top-route-9), they became 424 supply pin shapes on M7, where the unit's supply pins are on M9 alone. So the plan",
        f"# picks the M8 pitch and offset, VDD first, that bring both nets' M7 straps within {m8['gap']:g} um of the core's",
        "# lower and upper edges.",
        "define_pdn_grid -name top -voltage_domains CORE -pins M9",
        "add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        "add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins",
        f"add_pdn_stripe -grid top -layer M5 -width {m5['width']:g} -spacing {m5['spacing']:g} -pitch {m5['pitch']:g} -offset {m5['offset']:g}",
        f"add_pdn_stripe -grid top -layer M6 -width {m6['width']:g} -spacing {m6['spacing']:g} -pitch {m6['pitch']:g} "
        f"-offset {plan['m6_offset']:g} -number_of_straps {plan['m6_count']}",
        f"add_pdn_stripe -grid top -layer M7 -width {m7['width']:g} -spacing {m7['spacing']:g} -pitch {m7['pitch']:g} -offset 2",
        f"add_pdn_stripe -grid top -layer M8 -width {m8['width']:g} -spacing {m8['spacing']:g} -pitch {m8['pitch']:g} "
        f"-offset {m8['offset']:g} -starts_with POWER",
        f"add_pdn_stripe -grid top -layer M9 -width {m9['width']:g} -spacing {m9['spacing']:g} -pitch {m9['pitch']:g} -offset 5",
        "add_pdn_connect -grid top -layers {M1 M2}",
        "add_pdn_connect -grid top -layers {M2 M5}",
        "add_pdn_connect -grid top -layers {M5 M6}",
        "# the kit's deck wants more room between V6 cuts, and between V8 cuts, than pdngen's default arrays leave",
        "add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078",
        "add_pdn_connect -grid top -layers {M7 M8}",
        "add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114",
        "",
        "# lanes, joined from their M6 supply pins to the M7 straps",
        f"define_pdn_grid -name lanes -voltage_domains CORE -macro -cells {LANE}",
        "add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch 0.078",
    ]
    return "\n".join(lines) + "\n"


def outline_make(plan):
    die = " ".join(f"{value:g}" for value in plan["die"])
    core = " ".join(f"{value:g}" for value in plan["core"])
    return f"export DIE_AREA = {die}\nexport CORE_AREA = {core}\n"


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the floorplan, pin, band and supply grid scripts of one level.")
    parser.add_argument("level", choices=["lane", "top"])
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    # files that did not change keep their dates, so the flow does not run again
    args.out.mkdir(parents=True, exist_ok=True)
    stamp = f"# generated by flow/floorplan.py {args.level}\n"
    if args.level == "lane":
        plan = lane_plan()
        write_if_changed(args.out / "footprint.tcl", stamp + lane_footprint(plan))
        write_if_changed(args.out / "pdn.tcl", stamp + lane_pdn(plan))
    else:
        plan = top_plan()
        write_if_changed(args.out / "footprint.tcl", stamp + top_footprint(plan))
        write_if_changed(args.out / "pdn.tcl", stamp + top_pdn(plan))
    write_if_changed(args.out / "outline.mk", stamp + outline_make(plan))
    write_if_changed(args.out / "plan.json", json.dumps(plan, indent=1) + "\n")


if __name__ == "__main__":
    main()
