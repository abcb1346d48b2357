#!/usr/bin/env python3
"""Print one SHA-256 line for each input file or folder of a build stage.

A stage compares these lines with the ones that it recorded when it last ran,
so that it runs again when the content of an input changes, whatever the
files' dates. Paths under --root are printed relative to it, so that a
checkout in another folder gives the same lines.
"""

import argparse
import hashlib
import os
import sys


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# a folder's digest covers each file's relative name and content, in name order
def folder_digest(path):
    digest = hashlib.sha256()
    for folder, subfolders, files in os.walk(path):
        subfolders.sort()
        for name in sorted(files):
            member = os.path.join(folder, name)
            if name.endswith((".pyc", ".pyo")) or "__pycache__" in member:
                continue
            digest.update(os.path.relpath(member, path).encode() + b"\0")
            digest.update(file_digest(member).encode() + b"\n")
    return digest.hexdigest()


def label(path, root):
    full = os.path.abspath(path)
    if root and (full + os.sep).startswith(root + os.sep):
        return os.path.relpath(full, root)
    return full


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", help="print paths under this folder relative to it")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()
    root = os.path.abspath(args.root) if args.root else None

    missing = 0
    for path in args.paths:
        if os.path.isdir(path):
            print(f"{folder_digest(path)}  {label(path, root)}/")
        elif os.path.isfile(path):
            print(f"{file_digest(path)}  {label(path, root)}")
        else:
            print(f"missing input: {path}", file=sys.stderr)
            missing += 1
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
