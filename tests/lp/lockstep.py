#!/usr/bin/env python3
"""Source copies for the lockstep bench: release 1.1's top under module names ending in _ref, and the gated top
as bpr_top_gated, so that tests/lp/lockstep_top.sv can stand as bpr_top in the locked bench."""
import argparse
import re
import shutil
import sys
from pathlib import Path

MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist u_macro ("
# the reference banks take the kit's core alone, so the bench's bank checks watch the gated top's banks only
CORE = "SRAM_1P_behavioral_bm_bist #(.P_DATA_WIDTH(64), .P_ADDR_WIDTH(8)) u_macro ("


def modules(folder):
    names = []
    for path in sorted(folder.glob("*.sv")):
        names += re.findall(r"^module\s+(\w+)", path.read_text(), re.M)
    return names


def reference(source, out):
    names = modules(source)
    if "bpr_top" not in names or "bpr_sram_256x64" not in names:
        sys.exit(f"LOCKSTEP ERROR: {source} holds no bpr_top or bpr_sram_256x64")
    alternatives = "|".join(map(re.escape, names))
    declaration = re.compile(r"^(module\s+)(" + alternatives + r")\b", re.M)
    instance = re.compile(r"^(\s+)(" + alternatives + r")\b(?=\s*(#|\w+\s*\())", re.M)
    out.mkdir(parents=True)
    for path in sorted(source.glob("*.sv")):
        # the package is shared
        if not re.search(r"^module\s", path.read_text(), re.M):
            continue
        text = declaration.sub(lambda m: m.group(1) + m.group(2) + "_ref", path.read_text())
        text = instance.sub(lambda m: m.group(1) + m.group(2) + "_ref", text)
        if path.name == "bpr_sram_256x64.sv":
            if MACRO not in text:
                sys.exit(f"LOCKSTEP ERROR: {path} no longer holds {MACRO!r}")
            text = text.replace(MACRO, CORE)
        (out / path.name.replace(".sv", "_ref.sv")).write_text(text)
    return len(names)


def gated(source, out):
    out.mkdir(parents=True)
    found = 0
    for path in sorted(source.glob("*.sv")):
        text, n = re.subn(r"^module bpr_top\b", "module bpr_top_gated", path.read_text(), flags=re.M)
        found += n
        (out / path.name).write_text(text)
    if found != 1:
        sys.exit(f"LOCKSTEP ERROR: {found} modules bpr_top in {source}, expected 1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True, type=Path, help="release 1.1's RTL with the column renamed")
    parser.add_argument("--gated", required=True, type=Path, help="the gated RTL")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    if args.out.exists():
        shutil.rmtree(args.out)
    count = reference(args.reference, args.out / "ref")
    gated(args.gated, args.out / "gated")
    print(f"lockstep sources: {count} reference modules in {args.out / 'ref'}, the gated top in {args.out / 'gated'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
