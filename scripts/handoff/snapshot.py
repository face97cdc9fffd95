#!/usr/bin/env python3
"""Copies the build's layout results into the hand-off, or stamps their dates.

usage: snapshot.py MADE_DIR COMMIT BUILD [copy|stamp SOURCE TARGET]...

A copy keeps its source's date, so that the views made from it are made again
only when the layout changes. A stamp is an empty file with the source's date,
for an input that the hand-off reads in place. Each file copied is recorded in
MADE_DIR with the commit and build that made it.
"""

import os
import shutil
import sys


def current(kind, source, target):
    if not os.path.exists(target):
        return False
    have, want = os.stat(target), os.stat(source)
    if have.st_mtime_ns != want.st_mtime_ns:
        return False
    return kind == "stamp" or have.st_size == want.st_size


def main(argv):
    if len(argv) < 4 or (len(argv) - 4) % 3:
        sys.stderr.write(__doc__)
        return 2
    made_dir, commit, build = argv[1:4]
    os.makedirs(made_dir, exist_ok=True)
    entries = argv[4:]
    for index in range(0, len(entries), 3):
        kind, source, target = entries[index:index + 3]
        if kind not in ("copy", "stamp"):
            sys.stderr.write(f"snapshot.py: unknown kind {kind}\n")
            return 2
        if not os.path.isfile(source):
            sys.stderr.write(f"snapshot.py: {source} is missing\n")
            return 1
        if current(kind, source, target):
            continue
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if kind == "copy":
            temporary = target + ".part"
            shutil.copy2(source, temporary)
            os.replace(temporary, target)
            with open(os.path.join(made_dir, os.path.basename(target)), "w") as handle:
                handle.write(f"{commit} {build}\n")
        else:
            open(target, "w").close()
            times = os.stat(source)
            os.utime(target, ns=(times.st_atime_ns, times.st_mtime_ns))
        print(f"{kind} {source} -> {target}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
