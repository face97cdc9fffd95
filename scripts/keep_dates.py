#!/usr/bin/env python3
"""Keeps the date of each source file whose content has not changed.

make redoes a stage when an input is newer than its result. A fresh checkout
gives every file a new date, so every stage would be redone although nothing in
it changed. This script remembers, in a manifest kept in the build folder, the
content hash and the date of each source file. A file whose content equals the
remembered one gets its remembered date back; a new or changed file keeps its
own date and is remembered with it. Stages then follow content, not dates.

usage: keep_dates.py MANIFEST PATH...   (folders are walked; hidden entries skipped)
"""

import hashlib
import json
import os
import sys


def files_under(paths):
    for path in paths:
        if os.path.isfile(path):
            yield path
        elif os.path.isdir(path):
            for root, dirs, names in os.walk(path):
                dirs[:] = sorted(d for d in dirs if not d.startswith('.'))
                for name in sorted(names):
                    if not name.startswith('.'):
                        yield os.path.join(root, name)


def digest(path):
    h = hashlib.sha256()
    with open(path, 'rb') as handle:
        for block in iter(lambda: handle.read(1 << 20), b''):
            h.update(block)
    return h.hexdigest()


def main(argv):
    if len(argv) < 3:
        sys.stderr.write(__doc__)
        return 2
    manifest_path, paths = argv[1], argv[2:]
    try:
        with open(manifest_path) as handle:
            manifest = json.load(handle)
    except (OSError, ValueError):
        manifest = {}
    kept = changed = 0
    for path in files_under(paths):
        if os.path.islink(path):
            continue
        key = os.path.normpath(path)
        sha = digest(path)
        entry = manifest.get(key)
        if entry and entry['sha256'] == sha:
            if os.stat(path).st_mtime_ns != entry['mtime_ns']:
                os.utime(path, ns=(entry['mtime_ns'], entry['mtime_ns']))
            kept += 1
        else:
            manifest[key] = {'sha256': sha, 'mtime_ns': os.stat(path).st_mtime_ns}
            changed += 1
    os.makedirs(os.path.dirname(manifest_path) or '.', exist_ok=True)
    temporary = manifest_path + '.new'
    with open(temporary, 'w') as handle:
        json.dump(manifest, handle, indent=0, sort_keys=True)
    os.replace(temporary, manifest_path)
    print(f'source dates: {kept} kept, {changed} new or changed')
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
