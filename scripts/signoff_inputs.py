#!/usr/bin/env python3
"""Whether a sign-off run read the given files: each --read NAME=PATH holds where the run's report lists NAME among
its inputs with the SHA-256 of PATH.

A report names each input as its configuration gives it, relative to the folder where the run ran, so a file of
another build or a hand-off copy is compared by content. A report without inputs, or without NAME, fails.
"""

import argparse
import hashlib
import json
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--report", required=True, help="a sign-off run's report.json")
    parser.add_argument("--read", action="append", required=True, metavar="NAME=PATH",
                        help="an input as the report names it, and a file that must have its content")
    args = parser.parse_args()
    failures = []
    try:
        with open(args.report) as handle:
            inputs = json.load(handle).get("inputs") or {}
        if not inputs:
            raise ValueError(f"{args.report} lists no input")
        for item in args.read:
            name, _, path = item.partition("=")
            if not name or not path:
                raise ValueError(f"--read {item}: expected NAME=PATH")
            if name not in inputs:
                failures.append(f"{name} is not among the inputs of {args.report}")
                continue
            found = digest(path)
            if inputs[name] != found:
                failures.append(f"{name}: sign-off read SHA-256 {inputs[name][:16]}, {path} has {found[:16]}")
    except (OSError, ValueError) as error:
        failures.append(f"could not run: {error}")
    for message in failures:
        print(f"FAIL signoff inputs: {message}")
    if failures:
        return 1
    print(f"PASS signoff inputs: {args.report} read {len(args.read)} files with the given content")
    return 0


if __name__ == "__main__":
    sys.exit(main())
