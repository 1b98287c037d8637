"""Write the top's bump sources into its sign-off settings, or check them."""
import argparse
import sys

MARK = "[power]\n"

parser = argparse.ArgumentParser()
parser.add_argument("--bumps", required=True)
parser.add_argument("--settings", required=True)
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

with open(args.settings) as file:
    settings = file.read()
with open(args.bumps) as file:
    bumps = file.read()
if settings.count(MARK) != 1:
    sys.exit(f"power sources: {args.settings} needs exactly one {MARK.strip()} table, at its end")
if not bumps.startswith("sources.") or "\n[" in bumps:
    sys.exit(f"power sources: {args.bumps} holds more than the sources")

head = settings[:settings.index(MARK) + len(MARK)]
wanted = head + bumps
if args.check:
    if wanted != settings:
        sys.exit(f"power sources: {args.settings} differs from the floorplan's {args.bumps}; run make power-sources")
    print(f"power sources: {args.settings} matches {args.bumps}")
else:
    with open(args.settings, "w") as file:
        file.write(wanted)
    print(f"power sources: {args.settings} written from {args.bumps}")
