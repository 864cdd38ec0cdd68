#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cell_models

BENCH = Path(__file__).resolve().parent.parent / "tests/scan/scan_shift_tb.sv"
CHAINS = 8
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_\w+$")

# the pattern must cover a chain's length and then this many more bits
OVERLAP = 256


class CannotRun(Exception):
    pass


def scan_flops(files, top):
    """Scan flip-flops under the top, counting every copy of a module."""
    cells = {}
    children = {}
    for path in files:
        text = path.read_text(errors="replace")
        for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;#].*?^\s*endmodule", text, re.M | re.S):
            name = match.group(1)
            body = match.group(0)
            masters = re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:#\s*\(.*?\)\s*)?(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", body, re.M)
            cells[name] = sum(1 for master in masters if SCAN_FLOP.match(master))
            children[name] = [master for master in masters if master != "module"]

    def count(name, depth=0):
        if depth > 32 or name not in cells:
            return 0
        return cells[name] + sum(count(child, depth + 1) for child in children[name] if child in cells)

    if top not in cells:
        raise CannotRun(f"no file defines the module {top}")
    return count(top)


def chain_length(inputs, outputs):
    """The delay and polarity at which the output repeats the input, or None."""
    total = len(inputs)
    inverted = inputs.translate(str.maketrans("01", "10"))
    for delay in range(0, total - OVERLAP + 1):
        tail = outputs[delay:]
        if tail == inputs[:total - delay]:
            return delay, False
        if tail == inverted[:total - delay]:
            return delay, True
    return None


def run(top, files, folder, cycles, jobs):
    for path in files:
        if not path.is_file():
            raise CannotRun(f"{path} does not exist")
    if not BENCH.is_file():
        raise CannotRun(f"the bench {BENCH} is missing")
    flops = scan_flops(files, top)
    cycles = cycles or flops + OVERLAP
    folder.mkdir(parents=True, exist_ok=True)
    models = cell_models.write_models(folder / "asap7_cells.v")
    window = cell_models.window_model(folder / "fakeram_256x64.v")

    binary = folder / "obj" / "Vscan_shift_tb"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "--top-module", "scan_shift_tb", f"+define+SCAN_TOP={top}",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH", "-Wno-COMBDLY",
               "--x-assign", "unique", "--x-initial", "unique", "-O1", "--Mdir", str(folder / "obj"),
               "-v", str(models), "-v", str(window), str(BENCH)] + [str(path) for path in files]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    built = subprocess.run(command, capture_output=True, text=True, timeout=7200)
    (folder / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0 or not binary.exists():
        errors = [line for line in (built.stdout + built.stderr).splitlines() if "%Error" in line] or (built.stdout + built.stderr).splitlines()
        raise CannotRun(f"verilator stopped: {' | '.join(errors[:2]) or 'no message'}")

    # initial contents are random, so a chain that is cut cannot pass the pattern by chance
    simulated = subprocess.run([str(binary), f"+cycles={cycles}", "+verilator+rand+reset+2", "+verilator+seed+7"],
                               capture_output=True, text=True, timeout=7200)
    (folder / "simulation.log").write_text(simulated.stdout + simulated.stderr)
    if "SCAN_DONE" not in simulated.stdout:
        lines = [line for line in (simulated.stdout + simulated.stderr).splitlines() if line.strip()]
        raise CannotRun(f"the simulation did not finish: {' | '.join(lines[-2:]) or 'no message'}")

    samples = re.findall(r"^SHIFT (\d+) ([0-9a-fA-F]{2}) ([0-9a-fA-F]{2})$", simulated.stdout, re.M)
    if len(samples) != cycles:
        raise CannotRun(f"the simulation gave {len(samples)} samples, not {cycles}")
    results = []
    for chain in range(CHAINS):
        inputs = "".join(str((int(sample[1], 16) >> chain) & 1) for sample in samples)
        outputs = "".join(str((int(sample[2], 16) >> chain) & 1) for sample in samples)
        results.append(chain_length(inputs, outputs))
    return flops, cycles, results


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a stitched netlist")
    parser.add_argument("--top", required=True, help="bipred or bipred_lane")
    parser.add_argument("--build", type=Path, help="work folder (default build/checks/scan_shift/TOP)")
    parser.add_argument("--cycles", type=int, help="shift cycles (default: the scan flip-flops plus 256)")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("files", nargs="+", type=Path, help="the netlist files, the top's and each hardened block's")
    arguments = parser.parse_args()
    folder = arguments.build or Path("build/checks/scan_shift") / arguments.top
    try:
        flops, cycles, results = run(arguments.top, arguments.files, folder, arguments.cycles, arguments.jobs)
    except (CannotRun, cell_models.ModelError, OSError, subprocess.TimeoutExpired) as error:
        print(f"scan_shift {arguments.top}: FAIL, cannot run: {error}")
        return 1

    failed = []
    broken = []
    stitched = 0
    for chain, result in enumerate(results):
        if result is None:
            broken.append(str(chain))
            print(f"  chain {chain}  passes no pattern in {cycles} shift cycles")
        else:
            length, inverted = result
            stitched += length
            print(f"  chain {chain}  {length:>6} flip-flop{'' if length == 1 else 's'}{', inverting' if inverted else ''}")
    print(f"  {stitched} flip-flops on the chains, {flops} scan flip-flops in the netlist")
    if broken:
        failed.append(f"chain{'s' if len(broken) > 1 else ''} {' '.join(broken)} pass{'' if len(broken) > 1 else 'es'} no pattern")
    if not failed and stitched != flops:
        failed.append(f"the chains hold {stitched} of the {flops} scan flip-flops")
    if failed:
        print(f"scan_shift {arguments.top}: FAIL, {'; '.join(failed)}")
        return 1
    lengths = " ".join(str(result[0]) for result in results)
    print(f"scan_shift {arguments.top}: PASS, every chain passes the pattern, lengths {lengths}, {stitched} scan flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
