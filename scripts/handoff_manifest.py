#!/usr/bin/env python3
# Checks the hand-off views of each level and writes their manifest

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")
MODES = ("func", "scan_shift")


def expected_views(level):
    views = [
        (f"{level}.gds", "gds", "-", "merged layout"),
        (f"{level}.lef", "lef", "-", "abstract"),
        (f"{level}.v", "netlist", "-", "without supply pins"),
        (f"{level}_pg.v", "netlist", "-", "with supply pins"),
    ]
    for corner in CORNERS:
        views.append((f"{level}_{corner}.lib", "liberty", corner, "one corner a session, without input drivers"))
    for corner in CORNERS:
        views.append((f"{level}_{corner}.spef", "spef", corner, "the one extraction of the level, equal at every corner"))
    for mode in MODES:
        views.append((f"{level}_{mode}.sdc", "sdc", mode, "sources /opt/signoff/sdc.tcl for its port budgets"))
    return views


# A view that is present but holds no design counts as empty
def content_miss(path, kind, level):
    with open(path, "rb") as handle:
        head = handle.read(1 << 16)
    if kind == "gds":
        return None if head[:4] == b"\x00\x06\x00\x02" else "no GDS header"
    if kind == "spef":
        return None if f'*DESIGN "{level}"'.encode() in head else f"no *DESIGN {level}"
    text = path.read_text(errors="replace")
    patterns = {
        "lef": rf"^MACRO {level}\s*$",
        "liberty": rf'^\s*cell\s*\(\s*"?{level}"?\s*\)',
        "netlist": rf"^module {level}\b",
        "sdc": r"^create_clock ",
    }
    if not re.search(patterns[kind], text, re.MULTILINE):
        return f"no match for {patterns[kind]}"
    if kind == "liberty" and "timing()" not in text:
        return "no timing arcs"
    return None


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("levels", nargs="+")
    parser.add_argument("--manifest", type=Path)
    options = parser.parse_args()

    rows = []
    misses = []
    for level in options.levels:
        for name, kind, condition, note in expected_views(level):
            path = options.folder / level / name
            if not path.is_file():
                misses.append(f"{level}/{name}: missing")
                continue
            if path.stat().st_size == 0:
                misses.append(f"{level}/{name}: empty")
                continue
            miss = content_miss(path, kind, level)
            if miss:
                misses.append(f"{level}/{name}: {miss}")
                continue
            rows.append((level, path, kind, condition, note))

    for miss in misses:
        print(f"handoff: FAIL {miss}")
    if misses:
        sys.exit(1)

    if not options.manifest:
        print(f"handoff: {len(rows)} views of {' '.join(options.levels)} present")
        return

    # The SPEF files of a level must be equal, since there is one extraction
    hashes = {path: sha256(path) for _, path, _, _, _ in rows}
    for level in options.levels:
        spef = {hashes[path] for row_level, path, kind, _, _ in rows if row_level == level and kind == "spef"}
        if len(spef) != 1:
            print(f"handoff: FAIL {level}: the SPEF files of the corners differ")
            sys.exit(1)

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    tree = "clean" if not changes else "modified: " + ", ".join(line.strip() for line in changes)

    lines = [
        "# quail-djt hand-off views",
        f"# commit\t{commit}",
        f"# tree\t{tree}",
        "# ASAP7 has one set of extraction rules, so the SS, TT and FF SPEF files of a level are",
        "# copies of one extraction and carry the same checksum.",
        "level\tfile\tview\tcorner_or_mode\tbytes\tsha256\tnote",
    ]
    for level, path, kind, condition, note in rows:
        relative = path.relative_to(options.folder)
        lines.append(f"{level}\t{relative}\t{kind}\t{condition}\t{path.stat().st_size}\t{hashes[path]}\t{note}")
    options.manifest.write_text("\n".join(lines) + "\n")

    total = sum(path.stat().st_size for _, path, _, _, _ in rows)
    print(f"handoff: {len(rows)} views, {total} bytes, commit {commit[:12]} ({'clean' if not changes else 'modified'}),"
          f" in {options.manifest}")


if __name__ == "__main__":
    main()
