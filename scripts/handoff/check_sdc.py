#!/usr/bin/env python3
"""Holds the timing of each level under its written SDC against the timing under
its own SDC: worst and total slack, and the worst end of each path group."""

import argparse
import sys


def rows_of(path):
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if len(lines) < 2 or lines[0] != "check,group,endpoint,ps":
        raise ValueError(f"{path}: not a slack summary")
    return lines[1:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("pairs", nargs="+", help="summary under the level's SDC, then under the written one")
    arguments = parser.parse_args()
    if len(arguments.pairs) % 2:
        print("FAIL check_sdc: the summaries do not come in pairs")
        return 1
    failures = 0
    for given, readback in zip(arguments.pairs[::2], arguments.pairs[1::2]):
        try:
            want, have = rows_of(given), rows_of(readback)
        except (OSError, ValueError) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        lost = [row for row in want if row not in have]
        gained = [row for row in have if row not in want]
        name = given.rsplit("/", 1)[-1].removesuffix(".given.csv")
        worst = {row.split(",")[0]: row.split(",")[3] for row in want if ",worst,," in row}
        if lost or gained:
            failures += 1
            print(f"FAIL {name}: {len(lost)} rows differ, such as {lost[:1]} against {gained[:1]}")
        else:
            print(f"PASS {name}: {len(want)} rows alike, setup {worst.get('setup')} ps, hold {worst.get('hold')} ps")
    print(f"check_sdc: {'all passed' if not failures else f'{failures} failed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
