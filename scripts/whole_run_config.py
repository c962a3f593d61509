#!/usr/bin/env python3
"""Write a measurement configuration that runs sign-off's power check over the whole workload run.

The limits of release 1.3's levels fix the power check to the acquisition window, and a configuration can't override
an included table. This script writes, under --out, a copy of the level's configuration that includes a copy of its
limits without the [power] table and without the power_mw goal, and gives its own [power] table: the same mode and
corner, no window; --macro-report points a macro at its own whole-run report, and --macro-mw gives a macro's figure. The copies are build outputs,
written by this script; nothing here is a limit of the specification.
"""
import argparse
import re
import sys
import tomllib
from pathlib import Path


def fail(message):
    print(f"FAIL whole-run config: {message}", file=sys.stderr)
    sys.exit(1)


def split_tables(text):
    """Blocks of lines, each starting at a table header; the first block holds what comes before any header."""
    blocks = [[]]
    for line in text.splitlines(keepends=True):
        if re.match(r"^\s*\[", line):
            blocks.append([])
        blocks[-1].append(line)
    return ["".join(block) for block in blocks]


def header(block):
    first = block.lstrip().splitlines()[0] if block.strip() else ""
    return first.strip() if first.startswith("[") else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's configuration, such as signoff/bpr_top_lp.toml")
    parser.add_argument("--out", required=True, help="folder for the two copies")
    parser.add_argument("--macro-mw", nargs=2, action="append", default=[], metavar=("MACRO", "MW"),
                        help="a macro's power over the whole run, from its own whole-run measurement")
    parser.add_argument("--macro-report", nargs=2, action="append", default=[], metavar=("MACRO", "REPORT"),
                        help="a macro's sign-off report from its own whole-run measurement, in place of its sign-off's")
    args = parser.parse_args()

    config_path = Path(args.config)
    config_text = config_path.read_text()
    include = re.search(r'^include\s*=\s*"([^"]+)"\s*$', config_text, re.M)
    if not include:
        fail(f"{config_path}: no include line")
    limits_path = Path(include.group(1))
    limits_text = limits_path.read_text()
    limits = tomllib.loads(limits_text)
    power = limits.get("power")
    if power is None:
        fail(f"{limits_path}: no [power] table")
    for key in ("mode", "corner", "from_ns", "to_ns"):
        if key not in power:
            fail(f"{limits_path}: [power] has no {key}")

    kept = []
    dropped_power = dropped_goal = 0
    for block in split_tables(limits_text):
        name = header(block)
        if name == "[power]":
            dropped_power += 1
            continue
        if name == "[[goal]]" and tomllib.loads(block.replace("[[goal]]", "", 1)).get("figure") == "power_mw":
            dropped_goal += 1
            continue
        kept.append(block)
    if dropped_power != 1 or dropped_goal != 1:
        fail(f"{limits_path}: {dropped_power} [power] tables and {dropped_goal} power_mw goals, expected one of each")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    limits_copy = out / limits_path.name
    note = (f"# Written by scripts/whole_run_config.py from {limits_path}: the [power] table and the power_mw goal "
            "are left out, for a measurement over the whole workload run.\n")
    limits_copy.write_text(note + "".join(kept))

    power_lines = ["", "# the whole workload run: no window", "[power]",
                   f'mode = "{power["mode"]}"', f'corner = "{power["corner"]}"']
    for macro, value in args.macro_mw:
        power_lines.append(f"macro_mw.{macro} = {float(value):.4f}")
    config_copy = out / config_path.name
    new_text = config_text.replace(include.group(0), f'include = "{limits_copy}"', 1)
    blocks = split_tables(new_text)
    for macro, report in args.macro_report:
        if not Path(report).is_file():
            fail(f"{report}: no such report")
        found = 0
        for index, block in enumerate(blocks):
            if header(block) == "[[macro]]" and re.search(rf'^name\s*=\s*"{re.escape(macro)}"\s*$', block, re.M):
                block, count = re.subn(r'^report\s*=\s*"[^"]*"\s*$', f'report = "{report}"', block, flags=re.M)
                if count != 1:
                    fail(f"{config_path}: macro {macro} has {count} report lines, expected 1")
                blocks[index] = block
                found += 1
        if found != 1:
            fail(f"{config_path}: {found} macros named {macro}, expected 1")
    new_text = "".join(blocks)
    config_copy.write_text(f"# Written by scripts/whole_run_config.py from {config_path}; a measurement configuration.\n"
                           + new_text + "\n".join(power_lines) + "\n")
    tomllib.loads(config_copy.read_text())
    print(f"whole-run config: {config_copy} with {limits_copy}")


if __name__ == "__main__":
    main()
