#!/usr/bin/env python3
"""Write a SPEF file with a fixed *DATE line, or verify that SPEF files carry it.

The extraction writes the time of its run into the *DATE line, so two hand-offs of one layout differ there alone.
write copies the SPEF with that line set to the given value and every other byte kept; verify fails on a file whose
header lacks the line, holds it twice or holds another date.
"""

import argparse
import os
import sys

# the header ends where the name map, the ports or the first net begins
HEADER_END = (b"*NAME_MAP", b"*POWER_NETS", b"*GROUND_NETS", b"*PORTS", b"*PHYSICAL_PORTS", b"*DEFINE", b"*PDEFINE",
              b"*D_NET", b"*R_NET")


def date_line(date):
    if '"' in date or "\n" in date:
        raise ValueError(f"date {date!r}: no quote or line break allowed")
    return f'*DATE "{date}"\n'.encode()


def header_dates(path):
    """(line number, line) of every *DATE line in the header, and the header's length in lines."""
    dates = []
    with open(path, "rb") as handle:
        for number, line in enumerate(handle, start=1):
            if line.startswith(HEADER_END):
                return dates, number - 1
            if line.startswith(b"*DATE"):
                dates.append((number, line))
    raise ValueError(f"{path}: no name map, port or net after the header")


def write(source, target, date):
    if os.path.abspath(source) == os.path.abspath(target):
        raise ValueError(f"{source}: the copy would overwrite its source")
    dates, _ = header_dates(source)
    if len(dates) != 1:
        raise ValueError(f"{source}: {len(dates)} *DATE lines in the header, expected 1")
    number = dates[0][0]
    with open(source, "rb") as handle, open(target, "wb") as out:
        for index, line in enumerate(handle, start=1):
            out.write(date_line(date) if index == number else line)
    print(f"spef date: {target} from {source}, line {number} "
          f"{dates[0][1].decode(errors='replace').strip()} written as {date_line(date).decode().strip()}")
    return 0


def verify(paths, date):
    expected = date_line(date)
    failures = []
    for path in paths:
        dates, _ = header_dates(path)
        if len(dates) != 1:
            failures.append(f"{path}: {len(dates)} *DATE lines in the header, expected 1")
        elif dates[0][1] != expected:
            failures.append(f"{path}:{dates[0][0]}: {dates[0][1].decode(errors='replace').strip()}, "
                            f"expected {expected.decode().strip()}")
    for message in failures:
        print(f"FAIL spef date: {message}")
    if failures:
        return 1
    print(f"PASS spef date: {len(paths)} files dated \"{date}\"")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("action", choices=["write", "verify"])
    parser.add_argument("--date", required=True, help="the *DATE line's value, without quotes")
    parser.add_argument("files", nargs="+", help="write: SOURCE TARGET; verify: the SPEF files")
    args = parser.parse_args()
    if args.action == "write":
        if len(args.files) != 2:
            raise ValueError("write takes SOURCE TARGET")
        return write(args.files[0], args.files[1], args.date)
    return verify(args.files, args.date)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"FAIL spef date: could not run: {error}")
        sys.exit(1)
