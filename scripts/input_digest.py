#!/usr/bin/env python3
"""Print one SHA-256 line for each input file or folder of a build stage.

A stage compares these lines with the ones that it recorded when it last ran,
so that it runs again when the content of an input changes, whatever the
files' dates. Paths under --root are printed relative to it, so that a
checkout in another folder gives the same lines.
"""

import argparse
import hashlib
import json
import os
import sys
import tomllib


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


# A configuration read by a stage counts only with the keys that the stage reads:
# the other top-level keys are left out of its digest.
def config_digest(path, skipped):
    if path.endswith(".toml"):
        with open(path, "rb") as stream:
            content = tomllib.load(stream)
    else:
        with open(path) as stream:
            content = json.load(stream)
    kept = {key: value for key, value in content.items() if key not in skipped}
    text = json.dumps(kept, sort_keys=True, default=str)
    return hashlib.sha256(text.encode()).hexdigest()


def label(path, root):
    full = os.path.abspath(path)
    if root and (full + os.sep).startswith(root + os.sep):
        return os.path.relpath(full, root)
    return full


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--root", help="print paths under this folder relative to it")
    parser.add_argument("--skip-keys", default="",
                        help="comma-separated top-level keys left out of .toml and .json inputs")
    parser.add_argument("paths", nargs="+")
    args = parser.parse_args()
    skipped = {key for key in args.skip_keys.split(",") if key}
    root = os.path.abspath(args.root) if args.root else None

    missing = 0
    for path in args.paths:
        if os.path.isdir(path):
            print(f"{folder_digest(path)}  {label(path, root)}/")
        elif os.path.isfile(path) and skipped and path.endswith((".toml", ".json")):
            print(f"{config_digest(path, skipped)}  {label(path, root)} without {','.join(sorted(skipped))}")
        elif os.path.isfile(path):
            print(f"{file_digest(path)}  {label(path, root)}")
        else:
            print(f"missing input: {path}", file=sys.stderr)
            missing += 1
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
