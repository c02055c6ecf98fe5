#!/usr/bin/env python3
# =============================================================================
# handoff.py - hand-off folder of one level with its manifest
# =============================================================================

import argparse
import hashlib
import os
import shutil
import sys

# Usage: handoff.py FOLDER FILE...

MANIFEST = "manifest.txt"


class HandoffError(Exception):
    pass


def digest(path):
    sha1 = hashlib.sha1()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha1.update(block)
    return sha1.hexdigest()


def same_content(first, second):
    if not os.path.isfile(second) or os.path.getsize(first) != os.path.getsize(second):
        return False
    return digest(first) == digest(second)


def fill(folder, sources):
    """Copy each source whose content differs, drop every other file, return the manifest rows."""
    names = [os.path.basename(source) for source in sources]
    if len(set(names)) != len(names) or MANIFEST in names:
        raise HandoffError("two files with one name, or a file named " + MANIFEST)
    for source in sources:
        if not os.path.isfile(source):
            raise HandoffError(f"missing {source}")
        if os.path.getsize(source) == 0:
            raise HandoffError(f"empty {source}")

    # Stale files are removed below, so only a hand-off folder is taken
    if os.path.isdir(folder) and os.listdir(folder) and not os.path.isfile(os.path.join(folder, MANIFEST)):
        raise HandoffError(f"{folder} holds files but no {MANIFEST}")
    os.makedirs(folder, exist_ok=True)
    for source, name in zip(sources, names):
        target = os.path.join(folder, name)
        if same_content(source, target):
            continue
        partial = target + ".partial"
        shutil.copyfile(source, partial)
        os.replace(partial, target)

    # Files of an earlier list would pass for part of this hand-off
    for name in os.listdir(folder):
        if name not in names and name != MANIFEST:
            path = os.path.join(folder, name)
            if os.path.isdir(path):
                raise HandoffError(f"folder {path} in a hand-off folder")
            os.remove(path)

    return [(name, os.path.getsize(os.path.join(folder, name)), digest(os.path.join(folder, name)))
            for name in sorted(names)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()
    try:
        rows = fill(args.folder, args.files)
    except (HandoffError, OSError) as error:
        print(f"handoff: {error}: FAIL")
        return 1

    width = max(len(name) for name, _, _ in rows)
    text = "".join(f"{name:<{width}}  {size:>12}  {sha1}\n" for name, size, sha1 in rows)
    with open(os.path.join(args.folder, MANIFEST), "w") as handle:
        handle.write(text)
    print(f"handoff: {len(rows)} files in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
