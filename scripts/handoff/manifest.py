#!/usr/bin/env python3
"""Writes the hand-off's manifest and README: every file with its size, checksum,
and the commit and build that made it, and the result of each read-back check."""

import argparse
import csv
import hashlib
import os
import sys

SKIPPED_DIRS = {".made", ".inputs"}
OWN_FILES = {"manifest.csv", "README.rst"}
CHECKS = [("lef", "the LEF's pins against the netlist, the floorplan and the host bridge's order"),
          ("liberty", "each timing model's pins against the netlist"),
          ("model", "the slow model's port timing against the layout's"),
          ("gds", "the merged GDS: top cell, partition instances and outline"),
          ("sdc", "each written SDC read back against the level's own")]


def digest(path):
    hash_ = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hash_.update(block)
    return hash_.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff")
    parser.add_argument("--notes", required=True, help="the README's fixed part")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()
    root = arguments.handoff
    made_dir = os.path.join(root, ".made")

    files = []
    for folder, folders, names in os.walk(root):
        folders[:] = sorted(name for name in folders if name not in SKIPPED_DIRS)
        for name in sorted(names):
            relative = os.path.relpath(os.path.join(folder, name), root)
            if relative in OWN_FILES or name.endswith(".part"):
                continue
            files.append(relative)

    # Each file must carry the record that its rule left, and must not have
    # changed since.
    rows, problems, seen = [], [], {}
    for relative in files:
        path = os.path.join(root, relative)
        name = os.path.basename(relative)
        if name in seen:
            problems.append(f"{relative} and {seen[name]} share one record")
        seen[name] = relative
        record = os.path.join(made_dir, name)
        if not os.path.exists(record):
            problems.append(f"{relative} has no record of the commit that made it")
            continue
        if os.stat(path).st_mtime > os.stat(record).st_mtime + 1:
            problems.append(f"{relative} changed after its record was written")
            continue
        with open(record) as handle:
            commit, build = handle.read().split()
        rows.append([relative, os.path.getsize(path), digest(path), commit, build])
    if problems:
        for problem in problems:
            print(f"manifest.py: {problem}")
        return 1

    with open(os.path.join(root, "manifest.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "bytes", "sha256", "commit", "build"])
        writer.writerows(rows)

    # README: the fixed notes, then what this hand-off holds
    with open(arguments.notes) as handle:
        text = handle.read().rstrip("\n") + "\n"
    text += "\nChecks\n------\n\n.. list-table::\n   :header-rows: 1\n\n   * - Check\n     - Reads\n     - Result\n"
    for check, subject in CHECKS:
        log = os.path.join(root, "checks", f"{check}.log")
        if not os.path.exists(log):
            print(f"manifest.py: no log of the {check} check")
            return 1
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        text += f"   * - {check}\n     - {subject}\n     - {lines[-1] if lines else 'empty log'}\n"
    with open(os.path.join(made_dir, "layouts")) as handle:
        layouts = handle.read().strip()
    text += (f"\nProvenance\n----------\n\nThe views were made from the build in ``{arguments.build}``. "
             f"When this README was written the checkout stood at ``{arguments.commit}``, and the manifest "
             "gives the commit at which each file was made. ")
    if layouts == "current":
        text += "The build's layouts were up to date with the checkout's sources.\n"
    else:
        text += ("The build's layouts were not up to date with the checkout's sources, which had changed "
                 "since the layouts were made, so they may differ from what those sources would give.\n")
    with open(os.path.join(made_dir, "constraints")) as handle:
        constraints = [line.split(None, 2) for line in handle.read().splitlines() if line.strip()]
    text += "\nThe functional SDC of each level is the copy that the flow took when it laid the level out."
    moved = [level for level, mode, state in constraints if mode == "func" and state != "same"]
    if moved:
        text += (f" The checkout's functional SDC of {moved[0]} has changed since." if len(moved) == 1 else
                 f" The checkout's functional SDCs of {' and '.join(moved)} have changed since.")
    shift = [f"``{state}`` for {level}" for level, mode, state in constraints if mode == "shift"]
    text += f" The shift SDCs were read from {' and '.join(shift)}.\n"
    text += "\nFiles\n-----\n\n.. list-table::\n   :header-rows: 1\n\n   * - File\n     - Bytes\n"
    for relative, size, *_ in rows:
        text += f"   * - ``{relative}``\n     - {size:,}\n"
    with open(os.path.join(root, "README.rst"), "w") as handle:
        handle.write(text)
    print(f"manifest.csv: {len(rows)} files, {sum(row[1] for row in rows):,} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
