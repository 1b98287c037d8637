#!/usr/bin/env python3
"""Routed length of nets in a DEF, by layer, from their wire segments."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("nets", nargs="+")
args = parser.parse_args()

text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
section = text[text.index("\nNETS "):text.index("\nEND NETS")]
wanted = set(args.nets)
found = {}
for match in re.finditer(r"^\s*- (\S+) (.*?);\s*$", section, re.M | re.S):
    name = match.group(1).replace("\\", "")
    if name not in wanted:
        continue
    lengths = {}
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", match.group(2))[1:]:
        layer = statement.split()[0]
        points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement)
        previous = None
        for x, y in points:
            if previous is not None:
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                lengths[layer] = lengths.get(layer, 0) + abs(x - previous[0]) + abs(y - previous[1])
            else:
                x, y = int(x), int(y)
            previous = (x, y)
    found[name] = lengths

missing = wanted - set(found)
if missing:
    raise SystemExit("wire lengths: not in the DEF: " + " ".join(sorted(missing)))
for name in args.nets:
    lengths = found[name]
    total = sum(lengths.values()) / units
    layers = ", ".join(f"{layer} {length / units:.1f}" for layer, length in sorted(lengths.items()))
    print(f"{name}\t{total:.1f}\t{layers}")
