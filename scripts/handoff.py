#!/usr/bin/env python3
"""Collect one level's hand-off views into a folder with a manifest.

Usage: handoff.py LEVEL VIEWS_DIR SIGNOFF_DIR OUT_DIR [BUILD]

Takes the views that `make LEVEL-views` wrote (GDS, LEF, Liberty per corner,
netlist), the parasitics that the sign-off command extracted for each corner,
and the constraints of each mode, and writes OUT_DIR/manifest.txt naming each
file, its kind, its corner or mode, its SHA-256 and the commit. A missing
file stops the script with an error: no view is left out silently. BUILD,
if given, names the build in the manifest (an ECO, say).
"""
import hashlib
import pathlib
import shutil
import subprocess
import sys

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                           capture_output=True, text=True, check=True).stdout.strip()
    return head + (" (with uncommitted changes)" if dirty else "")


def main():
    if len(sys.argv) not in (5, 6):
        sys.exit(__doc__)
    level, views, signoff, out = sys.argv[1], *map(pathlib.Path, sys.argv[2:5])
    build = sys.argv[5] if len(sys.argv) == 6 else None
    wanted = [
        (views / f"{level}.gds", f"{level}.gds", "GDS", "-"),
        (views / f"{level}.lef", f"{level}.lef", "LEF", "-"),
        (views / f"{level}.v", f"{level}.v", "netlist", "-"),
    ]
    wanted += [(views / f"{level}_{c}.lib", f"{level}_{c}.lib", "Liberty", c) for c in CORNERS]
    wanted += [(signoff / "parasitics" / f"{c}.spef", f"{level}_{c}.spef", "SPEF", c) for c in CORNERS]
    wanted += [(pathlib.Path("constraints") / f"{level}.{m}.sdc", f"{level}.{m}.sdc", "SDC", m) for m in MODES]
    missing = [str(source) for source, *_ in wanted if not source.is_file()]
    if missing:
        sys.exit(f"handoff: {level}: missing " + ", ".join(missing))
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    lines = [f"# hand-off views of {level}, written by scripts/handoff.py",
             f"# commit {commit()}"]
    if build:
        lines.append(f"# build {build}")
    lines.append("# file  kind  corner-or-mode  sha256  source")
    for source, name, kind, corner in wanted:
        shutil.copyfile(source, out / name)
        lines.append(f"{name}  {kind}  {corner}  {sha256(out / name)}  {source}")
    (out / "manifest.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff: {level}: {len(wanted)} files in {out}")


if __name__ == "__main__":
    main()
