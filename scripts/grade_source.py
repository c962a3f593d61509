#!/usr/bin/env python3
"""Copy release 1.1's patched sources for a speed grade, with the column module under the grade's cell name."""
import argparse
import re
import shutil
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--column", required=True)
    parser.add_argument("--grade-column", required=True)
    parser.add_argument("--instances", required=True, type=int, help="column instances expected in the top")
    args = parser.parse_args()

    if args.out.exists():
        shutil.rmtree(args.out)
    shutil.copytree(args.source, args.out)

    declaration = re.compile(rf"^module {re.escape(args.column)}\b", re.M)
    instance = re.compile(rf"^(\s*){re.escape(args.column)}(\s+\w+\s*\()", re.M)
    declarations = 0
    top_instances = 0
    for path in sorted(args.out.rglob("*.sv")):
        text = path.read_text()
        text, found = declaration.subn(f"module {args.grade_column}", text)
        declarations += found
        text, used = instance.subn(rf"\g<1>{args.grade_column}\g<2>", text)
        if path.parent.name == "rtl":
            top_instances += used
        path.write_text(text)
        if found:
            path.rename(path.with_name(f"{args.grade_column}.sv"))
        print(f"grade source: {path.relative_to(args.out)}: {found} declarations, {used} instances renamed")

    if declarations != 1 or top_instances != args.instances:
        print(f"FAIL grade source: {declarations} declarations of {args.column} and {top_instances} instances in rtl/,"
              f" expected 1 and {args.instances}", file=sys.stderr)
        return 1
    print(f"grade source: {args.column} is {args.grade_column} in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
