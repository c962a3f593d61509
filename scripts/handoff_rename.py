#!/usr/bin/env python3
"""Copy hand-off views from one folder to another with cells renamed.

Each --rename OLD=NEW gives a cell a new name in every view: the file names that begin with OLD, the GDS cell, the
LEF macro and its FOREIGN line, the Liberty library (OLD or OLD_suffix) and cell, the Verilog module and every
instance of it, the SPEF design and the cell type of its pins, and the SDC's current_design. The source files are
only read. Any whole-word OLD that is left in a text view after the rename fails the step, so no view keeps the old
name where a tool would read it.
"""

import argparse
import os
import re
import shutil
import sys

SKIPPED = {"manifest.tsv"}


def word(name):
    return r"(?<![\w$\\])" + re.escape(name) + r"(?![\w$])"


# per view: (label, pattern with the name in group 2, whether the file that carries the name must hold it)
RULES = {
    ".v": [("module", r"^(\s*module\s+)({old})(?=\s*[(;#])", True),
           ("instance", r"^(\s*)({old})(?=\s+\\?\S+\s*\()", False)],
    ".lef": [("MACRO", r"^(\s*MACRO\s+)({old})(?=\s*$)", True),
             ("FOREIGN", r"^(\s*FOREIGN\s+)({old})(?=\s)", False),
             ("END", r"^(\s*END\s+)({old})(?=\s*$)", True)],
    ".lib": [("library", r"^(\s*library\s*\(\s*\"?)({old})(?=(?:_\w+)?\"?\s*\))", True),
             ("cell", r"^(\s*cell\s*\(\s*\"?)({old})(?=\"?\s*\))", True)],
    ".spef": [("DESIGN", r"^(\*DESIGN\s+\")({old})(?=\")", True),
              ("pin cell", r"^(\*I\s.*\*D\s+)({old})(?=\s*$)", False)],
    ".sdc": [("current_design", r"^(\s*current_design\s+)({old})(?=\s*$)", True)],
}


def renamed_file(name, renames):
    """The file's new name, by the longest old cell name that begins it."""
    for old, new in sorted(renames, key=lambda pair: -len(pair[0])):
        if name.startswith(old) and name[len(old):len(old) + 1] in (".", "_"):
            return new + name[len(old):], old
    return name, None


def rename_text(path, out_path, renames, owner):
    extension = os.path.splitext(path)[1]
    rules = RULES.get(extension)
    if rules is None:
        raise ValueError(f"{path}: no rename rules for {extension} files")
    compiled = [(old, new, label, re.compile(pattern.format(old=re.escape(old))), required)
                for old, new in renames for label, pattern, required in rules]
    leftovers = [(old, re.compile(word(old))) for old, _ in renames]
    counts = {}
    failures = []
    with open(path, errors="surrogateescape") as source, open(out_path, "w", errors="surrogateescape") as target:
        for number, line in enumerate(source, start=1):
            for old, new, label, pattern, _ in compiled:
                if old not in line:
                    continue
                line, made = pattern.subn(lambda match: match.group(1) + new, line)
                if made:
                    counts[(old, label)] = counts.get((old, label), 0) + made
            for old, pattern in leftovers:
                if old in line and pattern.search(line):
                    failures.append(f"{path}:{number}: {old} left in '{line.strip()[:120]}'")
            target.write(line)
    for old, new, label, _, required in compiled:
        if required and old == owner and not counts.get((old, label)):
            failures.append(f"{path}: no {label} {old}")
    if extension in (".lef", ".v", ".sdc", ".spef") and owner is not None:
        for label in {".lef": ["MACRO", "END"], ".v": ["module"], ".sdc": ["current_design"], ".spef": ["DESIGN"]}[extension]:
            if counts.get((owner, label), 0) > 1:
                failures.append(f"{path}: {counts[(owner, label)]} of {label} {owner}, expected 1")
    return counts, failures


def rename_gds(path, out_path, renames, owner):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    counts = {}
    failures = []
    for old, new in renames:
        cell = layout.cell(old)
        if cell is None:
            if old == owner:
                failures.append(f"{path}: no cell {old}")
            continue
        if layout.cell(new) is not None:
            failures.append(f"{path}: a cell {new} is already there")
            continue
        cell.name = new
        counts[(old, "cell")] = 1
    for old, _ in renames:
        if layout.cell(old) is not None:
            failures.append(f"{path}: cell {old} left")
    if not failures:
        # no write time in the library header, so that two hand-offs of one layout are equal byte for byte
        options = db.SaveLayoutOptions()
        options.gds2_write_timestamps = False
        layout.write(out_path, options)
    return counts, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", required=True, help="folder of the views as written")
    parser.add_argument("--out", required=True, help="folder for the renamed copies")
    parser.add_argument("--rename", action="append", default=[], metavar="OLD=NEW",
                        help="none copies the views as they are")
    args = parser.parse_args()
    renames = []
    for item in args.rename:
        old, _, new = item.partition("=")
        if not old or not new or old == new or not re.fullmatch(r"\w+", old + new):
            raise ValueError(f"--rename {item}: expected OLD=NEW, two different cell names")
        renames.append((old, new))
    os.makedirs(args.out, exist_ok=True)
    names = sorted(name for name in os.listdir(args.views)
                   if os.path.isfile(os.path.join(args.views, name)) and name not in SKIPPED)
    if not names:
        raise ValueError(f"no view in {args.views}")
    failures = []
    written = []
    for name in names:
        new_name, owner = renamed_file(name, renames)
        source = os.path.join(args.views, name)
        target = os.path.join(args.out, new_name)
        if os.path.abspath(source) == os.path.abspath(target):
            raise ValueError(f"{source}: the copy would overwrite its source")
        written.append(target)
        if os.path.splitext(name)[1] not in RULES and not name.endswith(".gds"):
            raise ValueError(f"{source}: not a view that the rename knows")
        if not renames:
            shutil.copyfile(source, target)
            counts, found = {}, []
        elif name.endswith(".gds"):
            counts, found = rename_gds(source, target, renames, owner)
        else:
            counts, found = rename_text(source, target, renames, owner)
        failures += found
        made = ", ".join(f"{label} {old} {count}" for (old, label), count in sorted(counts.items())) or ("copied" if not renames else "no name")
        print(f"rename: {name} -> {new_name}: {made}")
    for message in failures:
        print(f"FAIL rename: {message}")
    if failures:
        # no copy stands in the hand-off folder after a failed rename
        for target in written:
            if os.path.exists(target):
                os.remove(target)
        return 1
    if not renames:
        print(f"PASS rename: {len(names)} views copied to {args.out} under their own names")
        return 0
    print(f"PASS rename: {len(names)} views in {args.out}, "
          + ", ".join(f"{old} named {new}" for old, new in renames) + "; no view keeps an old name")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, RuntimeError) as error:
        print(f"FAIL rename: could not run: {error}")
        sys.exit(1)
