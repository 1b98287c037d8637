#!/usr/bin/env python3
import argparse
import re
import sys


def die_polygon(def_path):
    with open(def_path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                return points
    raise SystemExit(f"no DIEAREA in {def_path}")


def rectangles(points):
    """Horizontal slabs of a rectilinear polygon."""
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    verticals = [(a[0], min(a[1], b[1]), max(a[1], b[1])) for a, b in edges if a[0] == b[0]]
    ys = sorted({y for _, y in points})
    found = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        xs = sorted(x for x, y0, y1 in verticals if y0 < middle < y1)
        found += [(xs[i], low, xs[i + 1], high) for i in range(0, len(xs) - 1, 2)]
    return found


def main():
    parser = argparse.ArgumentParser(description="limit an abstract's obstructions to the die polygon of its layout")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pieces = rectangles(die_polygon(arguments.layout))
    text = open(arguments.lef).read()
    head, separator, obstructions = text.partition("\n  OBS\n")
    if not separator:
        raise SystemExit(f"no OBS in {arguments.lef}")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", head)
    whole = re.compile(r"^(\s*)RECT\s+0 0 %s %s ;$" % (re.escape(size.group(1)), re.escape(size.group(2))), re.M)
    replaced = whole.sub(lambda match: "\n".join("%sRECT  %.3f %.3f %.3f %.3f ;" % ((match.group(1),) + piece)
                                                 for piece in pieces), obstructions)
    with open(arguments.out, "w") as out:
        out.write(head + separator + replaced)
    print(f"{arguments.out}: obstructions over {len(pieces)} rectangles of the die")
    return 0


if __name__ == "__main__":
    sys.exit(main())
