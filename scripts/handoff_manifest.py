#!/usr/bin/env python3
"""Write or verify the manifest of the hand-off folder: every file with its size in bytes and its SHA-256."""

import argparse
import hashlib
import os
import sys

MANIFEST = "manifest.tsv"
HEADER = "file\tbytes\tsha256"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def listing(folder):
    names = sorted(name for name in os.listdir(folder) if name != MANIFEST)
    return {name: (os.path.getsize(os.path.join(folder, name)), digest(os.path.join(folder, name))) for name in names
            if os.path.isfile(os.path.join(folder, name))}


def write(folder):
    files = listing(folder)
    if not files:
        print(f"FAIL manifest: no file in {folder}")
        return 1
    with open(os.path.join(folder, MANIFEST), "w") as handle:
        handle.write(HEADER + "\n")
        for name, (size, sha) in files.items():
            handle.write(f"{name}\t{size}\t{sha}\n")
    print(f"manifest: {len(files)} files in {os.path.join(folder, MANIFEST)}")
    return 0


def verify(folder):
    failures = []
    path = os.path.join(folder, MANIFEST)
    listed = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        failures.append(f"{path}: header is not '{HEADER}'")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != 64:
            failures.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        listed[fields[0]] = (int(fields[1]), fields[2])
    present = listing(folder)
    for name in sorted(set(listed) | set(present)):
        if name not in present:
            failures.append(f"{name}: listed, not in the folder")
        elif name not in listed:
            failures.append(f"{name}: in the folder, not listed")
        elif listed[name][0] != present[name][0]:
            failures.append(f"{name}: {present[name][0]} bytes, listed {listed[name][0]}")
        elif listed[name][1] != present[name][1]:
            failures.append(f"{name}: SHA-256 differs from the listed one")
    if not listed:
        failures.append(f"{path}: lists no file")
    for message in failures:
        print(f"FAIL manifest: {message}")
    if failures:
        return 1
    print(f"PASS manifest: {len(listed)} files, sizes and SHA-256 as listed")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["write", "verify"])
    parser.add_argument("folder")
    args = parser.parse_args()
    try:
        return write(args.folder) if args.action == "write" else verify(args.folder)
    except OSError as error:
        print(f"FAIL manifest: check could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
