#!/usr/bin/env python3
import argparse
import glob
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models

# port widths and idle input values of each level
LEVELS = {
    "bipred": {
        "inputs": {
            "desc_valid": (1, 0),
            "desc_data": (128, 0),
            "ref_valid": (1, 0),
            "ref_data": (256, 0),
            "ref_sel": (1, 0),
            "ref_last": (1, 0),
            "out_ready": (1, 1),
            "ring_in": (8, 0),
            "scan_en": (1, 0),
            "test_mode": (1, 0),
            "scan_in": (8, 0),
        },
        "outputs": {
            "desc_ready": 1,
            "ref_ready": 1,
            "out_valid": 1,
            "out_data": 80,
            "out_tag": 16,
            "ring_out": 8,
            "scan_out": 8,
        },
        "control": {
            "clk": ["desc_ready", "ref_ready", "out_valid", "scan_out"],
            "ring_clk": ["ring_out"],
        },
    },
    "bipred_lane": {
        "inputs": {
            "bus_valid": (1, 0),
            "bus_cmd": (2, 0),
            "bus_addr": (7, 0),
            "bus_data": (256, 0),
            "smp_credit": (1, 0),
            "ring_in": (8, 0),
            "scan_en": (1, 0),
            "test_mode": (1, 0),
            "scan_in": (8, 0),
        },
        "outputs": {
            "bus_credit": 2,
            "slot_free": 1,
            "smp_valid": 1,
            "smp_data": 10,
            "ring_out": 8,
            "scan_out": 8,
        },
        "control": {
            "clk": ["bus_credit", "slot_free", "smp_valid"],
            "ring_clk": ["ring_out"],
        },
    },
}

# periods and offsets in ns, the ring clock offset so that its edges never meet the core's
CLOCKS = {"clk": (1.0, 0.0), "ring_clk": (10.0, 0.3)}
RESETS = {"clk": "rst_n", "ring_clk": "ring_rst_n"}
RESET_CYCLES = {"clk": 8, "ring_clk": 4}

# A reset clears registers at the end of its third cycle, so outputs are judged from the fourth.
FIRST_CHECKED_CYCLE = 3

BENCH = """`timescale 1ns/1ps
module four_state_tb;

{declarations}

  {top} dut (.*);

{clocks}

  // both resets from the start, where the change from unknown to 0 clears the asynchronous stages at once
  initial begin
    #0.1;
{assert_resets}
  end

{releases}

{checks}

  initial begin
    repeat ({cycles}) @(posedge clk);
    #0.25;
{summary}
    $display("FOUR_STATE_DONE");
    $finish;
  end

endmodule
"""


def vector(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def bench_text(top, cycles):
    level = LEVELS[top]
    declarations = []
    for clock in CLOCKS:
        declarations.append(f"  logic {clock} = 1'b0;")
        declarations.append(f"  logic {RESETS[clock]};")
        declarations.append(f"  int {clock}_cycle = 0;")
    for name, (width, idle) in level["inputs"].items():
        declarations.append(f"  logic {vector(width)}{name} = {width}'d{idle};")
    for name, width in level["outputs"].items():
        declarations.append(f"  logic {vector(width)}{name};")
    for names in level["control"].values():
        for name in names:
            declarations.append(f"  int {name}_unknown = 0;")
            declarations.append(f"  int {name}_first = -1;")
            declarations.append(f"  int {name}_settled = 0;")

    clocks = []
    for clock, (period, offset) in CLOCKS.items():
        clocks.append("  initial begin")
        if offset:
            clocks.append(f"    #{offset};")
        clocks.append(f"    forever #{period / 2} {clock} = !{clock};")
        clocks.append("  end")
        clocks.append("")
        clocks.append(f"  always @(posedge {clock}) {clock}_cycle = {clock}_cycle + 1;")
        clocks.append("")

    assert_resets = [f"    {reset} = 1'b0;" for reset in RESETS.values()]

    releases = []
    for clock, reset in RESETS.items():
        releases.append("  initial begin")
        releases.append(f"    repeat ({RESET_CYCLES[clock]}) @(posedge {clock});")
        releases.append("    #0.1;")
        releases.append(f"    {reset} = 1'b1;")
        releases.append("  end")
        releases.append("")

    checks = []
    summary = []
    for clock, names in level["control"].items():
        checks.append(f"  always @(negedge {clock}) begin")
        for name in names:
            checks.append(f"    if ((^{name}) === 1'bx) {name}_settled = {clock}_cycle + 1;")
            checks.append(f"    if ({clock}_cycle >= {FIRST_CHECKED_CYCLE} && (^{name}) === 1'bx) begin")
            checks.append(f"      if ({name}_unknown == 0) {name}_first = {clock}_cycle;")
            checks.append(f"      {name}_unknown = {name}_unknown + 1;")
            checks.append("    end")
        checks.append("  end")
        checks.append("")
        for name in names:
            summary.append(f'    $display("OUTPUT {name} {clock} %0d %0d %0d %0d %b", {clock}_cycle, {name}_unknown, {name}_first, {name}_settled, {name});')

    return BENCH.format(top=top, cycles=cycles, declarations="\n".join(declarations), clocks="\n".join(clocks).rstrip(),
                        assert_resets="\n".join(assert_resets), releases="\n".join(releases).rstrip(),
                        checks="\n".join(checks).rstrip(), summary="\n".join(summary))


def source_files(patterns):
    found = []
    for pattern in patterns:
        matches = [Path(name) for name in sorted(glob.glob(pattern))] if any(mark in pattern for mark in "*?[") else [Path(pattern)]
        if not matches:
            raise FileNotFoundError(f"no file matches {pattern}")
        for path in matches:
            if not path.is_file():
                raise FileNotFoundError(f"{path} does not exist")
            if path.resolve() not in [known.resolve() for known in found]:
                found.append(path)
    return found


def last_lines(text, count=3):
    lines = [line for line in text.splitlines() if line.strip()]
    return " | ".join(lines[-count:]) or "no message"


def run(top, patterns, folder, cycles):
    files = source_files(patterns)
    folder.mkdir(parents=True, exist_ok=True)
    models = cell_models.write_models(folder / "asap7_cells.v")
    window = cell_models.window_model(folder / "fakeram_256x64.v")
    bench = folder / "four_state_tb.sv"
    bench.write_text(bench_text(top, cycles))
    image = folder / "four_state.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-o", str(image), "-s", "four_state_tb", "-l", str(models), "-l", str(window),
               str(bench)] + [str(path) for path in files]
    (folder / "compile.cmd").write_text(" ".join(command) + "\n")
    compiled = subprocess.run(command, capture_output=True, text=True, timeout=3600)
    (folder / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0 or not image.exists():
        return False, f"iverilog stopped: {last_lines(compiled.stdout + compiled.stderr)}"
    # Icarus only widens the sensitivity of such processes, which adds evaluations and changes no result.
    unsupported = [line for line in (compiled.stdout + compiled.stderr).splitlines()
                   if ("sorry:" in line and "constant selects in always_* processes" not in line) or "dangling input" in line]
    if unsupported:
        return False, f"iverilog cannot simulate the design as written: {unsupported[0]}"
    simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=3600)
    (folder / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    if "FOUR_STATE_DONE" not in simulated.stdout:
        return False, f"the simulation did not finish: {last_lines(simulated.stdout + simulated.stderr)}"

    unknown = []
    judged = []
    pattern = r"^OUTPUT (\S+) (\S+) (\d+) (\d+) (-?\d+) (\d+) (\S+)$"
    for name, clock, cycle, count, first, settled, value in re.findall(pattern, simulated.stdout, re.M):
        judged.append(name)
        print(f"  {name:<11} {clock:<9} known from cycle {settled:>3}, unknown in {count:>3} of cycles {FIRST_CHECKED_CYCLE} to {cycle}, last {value}")
        if int(count):
            unknown.append(f"{name} unknown in {count} cycles from {clock} cycle {first}")
    expected = [name for names in LEVELS[top]["control"].values() for name in names]
    if sorted(judged) != sorted(expected):
        return False, f"the bench judged {', '.join(judged) or 'nothing'}, not {', '.join(expected)}"
    if unknown:
        return False, "; ".join(unknown)
    return True, f"{', '.join(expected)} known in every cycle from cycle {FIRST_CHECKED_CYCLE} of each clock, over {cycles} core cycles"


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of one level in Icarus Verilog")
    parser.add_argument("--top", required=True, choices=sorted(LEVELS))
    parser.add_argument("--build", type=Path, help="work folder (default build/checks/four_state/TOP)")
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("files", nargs="+", help="RTL (package first) or netlist files; globs are expanded")
    arguments = parser.parse_args()
    folder = arguments.build or Path("build/checks/four_state") / arguments.top
    try:
        passed, text = run(arguments.top, arguments.files, folder, arguments.cycles)
    except (OSError, cell_models.ModelError, subprocess.TimeoutExpired) as error:
        passed, text = False, f"cannot run: {error}"
    print(f"four_state {arguments.top}: {'PASS' if passed else 'FAIL'}, {text}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
