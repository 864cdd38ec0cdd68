#!/usr/bin/env python3
import argparse
import gzip
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = ["fakeram_256x128"]
TEXT_SUFFIXES = {".mk", ".tcl", ".cfg", ".json", ".py", ".sh", ".lyt", ".lydrc", ".lyp", ".sdc", ".rules", ".map", ".txt", ".md", ""}


def names_withdrawn(data):
    return any(name.encode() in data for name in WITHDRAWN)


def read_any(path):
    data = path.read_bytes()
    if data[:2] == b"\x1f\x8b":
        data = gzip.decompress(data)
    return data


def ignore_withdrawn(folder, names):
    return [name for name in names if any(name.startswith(macro + ".") or name.startswith(macro + "_") for macro in WITHDRAWN)]


def drop_config_lines(path):
    lines = path.read_text(errors="replace").splitlines(keepends=True)
    kept = [line for line in lines if not any(macro in line for macro in WITHDRAWN)]
    if len(kept) == len(lines):
        return 0
    path.write_text("".join(kept))
    return len(lines) - len(kept)


def main():
    parser = argparse.ArgumentParser(description="Build the run-time ASAP7 platform without the withdrawn window macro.")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--dest", default="build/platform/asap7")
    args = parser.parse_args()

    source, dest = Path(args.source), Path(args.dest)
    if not (source / "config.mk").is_file():
        sys.exit(f"kit_setup: no platform at {source}")

    # fresh copy without the withdrawn views
    if dest.exists():
        shutil.rmtree(dest)
    dest.parent.mkdir(parents=True, exist_ok=True)
    removed = [str(path.relative_to(source)) for path in sorted(source.rglob("*")) if ignore_withdrawn(path.parent, [path.name])]
    shutil.copytree(source, dest, ignore=ignore_withdrawn, symlinks=False)
    for path in dest.rglob("*"):
        path.chmod(path.stat().st_mode | 0o200)

    # configuration lines that name it
    edited = []
    for path in sorted(dest.rglob("*")):
        if path.is_file() and path.suffix in TEXT_SUFFIXES and names_withdrawn(path.read_bytes()):
            edited.append(f"{path.relative_to(dest)} ({drop_config_lines(path)} lines)")

    # every remaining view, compressed or not, must be clean
    left = [str(path.relative_to(dest)) for path in sorted(dest.rglob("*")) if path.is_file() and names_withdrawn(read_any(path))]
    if left:
        sys.exit("kit_setup: the copy still names " + ", ".join(WITHDRAWN) + " in " + ", ".join(left))

    for name in removed:
        print(f"kit_setup: removed {name}")
    for name in edited:
        print(f"kit_setup: edited {name}")
    print(f"kit_setup: {dest} holds no view of {', '.join(WITHDRAWN)}")


if __name__ == "__main__":
    main()
