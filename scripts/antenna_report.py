#!/usr/bin/env python3
"""Prints the findings of an antenna report database and fails on any, or on a report it can't read."""
import sys
import xml.etree.ElementTree as ElementTree

if len(sys.argv) != 3:
    sys.exit("usage: antenna_report.py LEVEL REPORT.lyrdb")
level, path = sys.argv[1], sys.argv[2]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"FAIL antenna {level}: report unreadable: {error}")
if root.tag != "report-database" or root.find("categories") is None:
    sys.exit(f"FAIL antenna {level}: {path} is no report database")

rules = [category.findtext("name") for category in root.find("categories").iter("category")]
if not rules:
    sys.exit(f"FAIL antenna {level}: the report lists no rule, so the deck did not run")

counts = {}
for item in root.iter("item"):
    rule = item.findtext("category", "").strip("'")
    counts[rule] = counts.get(rule, 0) + 1

for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
if counts:
    sys.exit(f"FAIL antenna {level}: {sum(counts.values())} findings over {len(rules)} rules")
print(f"PASS antenna {level}: no finding over {len(rules)} rules")
