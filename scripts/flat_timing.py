#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"
WINDOW_LIBERTY = Path("build/platform/asap7/lib/NLDM/fakeram_256x64.lib")
FLAVOURS = ("RVT", "LVT", "SLVT")
GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")

# setup at the slow corner, hold at the fast one, each in a session of its own
SESSIONS = (("SS", "setup"), ("FF", "hold"))


def liberty(corner, folder):
    found = []
    for flavour in FLAVOURS:
        for group in GROUPS:
            matches = sorted(CELL_LIBERTY.glob(f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_*.lib*"))
            if not matches:
                raise FileNotFoundError(f"no {group} {flavour} {corner} Liberty file in {CELL_LIBERTY}")
            path = matches[-1]
            if group == "SEQ":
                path = open_clock_gates(path, folder)
            found.append(path)
    if not WINDOW_LIBERTY.is_file():
        raise FileNotFoundError(f"{WINDOW_LIBERTY} is missing (make kit)")
    found.append(WINDOW_LIBERTY)
    return found


def open_clock_gates(path, folder):
    # OpenSTA disables the clock gate's falling arc by its condition when the enable or the test enable is held at 1,
    # so the registers behind it would go untimed in shift. The copy drops that condition, as sign-off's timer does.
    text = path.read_text(errors="replace")
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        raise ValueError(f"{path} holds no clock gate arc of the expected form")
    copy = folder / "liberty" / path.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


def session(mode, corner, check, signoff_dir, libraries, folder, threads):
    log = folder / f"{mode}_{corner}_{check}.log"
    environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_CHECK=check, FLAT_SIGNOFF=str(signoff_dir),
                       FLAT_LIBERTY=" ".join(str(path) for path in libraries))
    command = ["sta", "-no_splash", "-threads", str(threads), "-exit", "scripts/flat_timing.tcl"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=5400, env=environment)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as error:
        return False, f"{mode} {corner} {check}: sta ran past {error.timeout} s"
    log.write_text(text)
    verdict = re.findall(r"^flat_timing \S+ \S+ \S+: (PASS|FAIL), (.*)$", text, re.M)
    if not verdict:
        lines = [line for line in text.splitlines() if line.strip()]
        return False, f"{mode} {corner} {check}: sta stopped ({' | '.join(lines[-2:]) or 'no message'}), see {log}"
    passed = verdict[-1][0] == "PASS" and result.returncode == 0
    return passed, f"{mode} {check} at {corner}: {verdict[-1][1]}"


def main():
    parser = argparse.ArgumentParser(description="flat timing of the top with its lanes")
    parser.add_argument("--mode", action="append", choices=["func", "shift"], help="default: both")
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"), help="the folder that holds each level's signoff output")
    parser.add_argument("--build", type=Path, default=Path("build/checks/flat_timing"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    arguments.build.mkdir(parents=True, exist_ok=True)
    results = []
    for mode in arguments.mode or ["func", "shift"]:
        for corner, check in SESSIONS:
            try:
                libraries = liberty(corner, arguments.build)
                results.append(session(mode, corner, check, arguments.signoff, libraries, arguments.build, arguments.threads))
            except (OSError, ValueError) as error:
                results.append((False, f"{mode} {check} at {corner}: cannot run: {error}"))
            print(f"  {'PASS' if results[-1][0] else 'FAIL'}  {results[-1][1]}")
    failed = [text for passed, text in results if not passed]
    if failed:
        print(f"flat_timing: FAIL, {len(failed)} of {len(results)} sessions failed, first {failed[0]}")
        return 1
    print(f"flat_timing: PASS, {'; '.join(text for _, text in results)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
