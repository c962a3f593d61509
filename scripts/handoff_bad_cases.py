#!/usr/bin/env python3
"""Write the bad inputs of the hand-off read-back, each a copy of a good column view with one planted fault."""

import argparse
import os
import re
import shutil
import sys

LEVEL = "bpr_acc_col"


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)


def planted(text, pattern, replacement, count=1, flags=0):
    new, made = re.subn(pattern, replacement, text, count=count, flags=flags)
    if made == 0:
        raise ValueError(f"the fault's pattern {pattern!r} matches nothing")
    return new


def lower_values(text, amount):
    """The numbers of the last values() table in text, each made smaller by amount."""
    head, table = text.rsplit("values(", 1)
    return head + "values(" + re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group()) - amount:.5f}", table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True, help="the good hand-off folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    good = lambda name: os.path.join(args.handoff, name)
    out = lambda case, name: os.path.join(args.out, case, name)
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)

    # constraints: a missing port, the shift budgets read on an ideal tree (no reference pin), an output left open
    func = read(good(f"{LEVEL}_func.sdc"))
    write(out("sdc_missing_port", f"{LEVEL}_func.sdc"),
          func + "set_input_delay 1.0 -clock [get_clocks {sclk}] [get_ports {no_such_port}]\n")
    write(out("sdc_ideal_tree", f"{LEVEL}_shift.sdc"),
          planted(read(good(f"{LEVEL}_shift.sdc")), r" -reference_pin \[get_pins \{[^}]+\}\]", "", count=0))
    write(out("sdc_open_output", f"{LEVEL}_func.sdc"),
          planted(func, r"^set_output_delay [^\n]*\[get_ports \{sum_valid\}\]\n", "", count=0, flags=re.MULTILINE))

    # Liberty without the pin rd_en
    write(out("lib_missing_pin", f"{LEVEL}_slow.lib"),
          planted(read(good(f"{LEVEL}_slow.lib")), r'\n    pin\("rd_en"\) \{.*?\n    \}\n', "\n", flags=re.DOTALL))

    # Liberty whose fast hold requirement at rd_en is 0.05 ns smaller, beside the good slow one
    write(out("lib_hold_lowered", f"{LEVEL}_fast.lib"),
          planted(read(good(f"{LEVEL}_fast.lib")), r'(\n    pin\("rd_en"\) \{.*?timing_type : hold_rising;.*?\n        \}\n        fall_constraint)',
                  lambda match: lower_values(match.group(1), 0.05), flags=re.DOTALL))
    shutil.copy(good(f"{LEVEL}_slow.lib"), out("lib_hold_lowered", f"{LEVEL}_slow.lib"))

    # abstracts: a pin on the west edge, a supply pin on Metal5, Metal3 left open over most of the block
    lef = read(good(f"{LEVEL}.lef"))
    write(out("lef_wrong_side", f"{LEVEL}.lef"),
          planted(lef, r"(PIN acc_first\n.*?RECT )\s*[\d.]+ ([\d.]+) [\d.]+ ([\d.]+) ;", r"\g<1> 0 \2 0.72 \3 ;", flags=re.DOTALL))
    write(out("lef_supply_metal5", f"{LEVEL}.lef"),
          planted(lef, r"(PIN VDD\n(?:(?!END VDD).)*?LAYER )TopMetal1", r"\g<1>Metal5", flags=re.DOTALL))
    write(out("lef_open_metal3", f"{LEVEL}.lef"),
          planted(lef, r"(OBS\n(?:(?!END\n).)*?LAYER Metal3 ;\n\s*RECT )\s*\S+ \S+ (\S+) (\S+) ;",
                  r"\g<1> 0 0 \2 100 ;", flags=re.DOTALL))

    # GDS whose top cell has another name
    import klayout.db as db
    layout = db.Layout()
    layout.read(good(f"{LEVEL}.gds"))
    layout.cell(LEVEL).name = f"{LEVEL}_renamed"
    os.makedirs(os.path.join(args.out, "gds_renamed_top"), exist_ok=True)
    layout.write(out("gds_renamed_top", f"{LEVEL}.gds"))

    # a folder whose netlist changed after its manifest was written
    folder = os.path.join(args.out, "manifest_changed")
    os.makedirs(folder)
    for name in (f"{LEVEL}.v", f"{LEVEL}.lef"):
        shutil.copy(good(name), folder)
    return folder


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"handoff_bad_cases: {error}")
        sys.exit(1)
