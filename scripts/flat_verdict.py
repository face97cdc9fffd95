#!/usr/bin/env python3
"""Verdict of the flat timing reports, one a corner: every scene present, setup and hold met."""

import re
import sys

SCENES = ("slow", "fast", "shift_slow", "shift_fast")
LINE = re.compile(r"^\s+(\S+)\s+setup\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s+hold\s+(-?[\d.]+)\s+tns\s+(-?[\d.]+)\s*$")


def main(paths):
    found = {}
    problems = []
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            print(f"flat timing: FAIL, {error}")
            return 1
        for line in text.splitlines():
            match = LINE.match(line)
            if match and match.group(1) in SCENES:
                if match.group(1) in found:
                    problems.append(f"scene {match.group(1)} given twice")
                found[match.group(1)] = (float(match.group(2)), float(match.group(4)))
    problems += [f"scene {scene} missing" for scene in SCENES if scene not in found]
    for scene, (setup, hold) in found.items():
        if setup < 0:
            problems.append(f"{scene} setup {setup:+.1f} ps")
        if hold < 0:
            problems.append(f"{scene} hold {hold:+.1f} ps")
    if problems:
        print("flat timing: FAIL, " + ", ".join(problems))
        return 1
    worst_setup = min(setup for setup, _ in found.values())
    worst_hold = min(hold for _, hold in found.values())
    print(f"flat timing: PASS, worst setup {worst_setup:+.1f} ps, worst hold {worst_hold:+.1f} ps")
    return 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: flat_verdict.py FLAT_TIMING_REPORT...")
    sys.exit(main(sys.argv[1:]))
