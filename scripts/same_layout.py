#!/usr/bin/env python3
"""Whether two DEF files hold the same layout: equal line for line, but for the order of each group's members.

Sign-off writes the DEF that it checks from the routed database, and lists the members of a group (a placement
region's cells) in another order than the flow's DEF. Every other line must be equal.
"""
import argparse
import sys


def fail(message):
    print(f"FAIL same layout: {message}", file=sys.stderr)
    sys.exit(1)


def normalized(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    out, in_groups, entry = [], False, None
    for line in lines:
        words = line.split()
        if words[:1] == ["GROUPS"]:
            in_groups = True
            out.append(line)
            continue
        if in_groups and words[:2] == ["END", "GROUPS"]:
            if entry is not None:
                fail(f"{path}: a group entry does not end before END GROUPS")
            in_groups = False
            out.append(line)
            continue
        if in_groups:
            if words[:1] == ["-"]:
                if entry is not None:
                    fail(f"{path}: a group entry does not end before the next one")
                entry = words[1:]
            elif entry is None:
                fail(f"{path}: unparsed line in GROUPS: {line.strip()}")
            else:
                entry += words
            if entry is not None and entry and entry[-1] == ";":
                name = entry[0]
                if "+" in entry:
                    at = entry.index("+")
                    members, rest = entry[1:at], entry[at:]
                else:
                    members, rest = entry[1:-1], [";"]
                out.append(" ".join(["-", name] + sorted(members) + rest))
                entry = None
            continue
        out.append(line)
    if in_groups:
        fail(f"{path}: no END GROUPS")
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, second = normalized(args.first), normalized(args.second)
    if len(first) != len(second):
        fail(f"{args.first} has {len(first)} lines and {args.second} {len(second)}, group members joined")
    for number, (a, b) in enumerate(zip(first, second), 1):
        if a != b:
            fail(f"{args.first} and {args.second} differ at line {number} (group members joined): {a.strip()[:100]} | {b.strip()[:100]}")
    print(f"same layout: {args.first} and {args.second}")


if __name__ == "__main__":
    main()
