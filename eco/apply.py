#!/usr/bin/env python3
"""Copy the frozen sources, apply functional patches in the order given and
point the copy's design description at the patched files."""
import argparse
import json
import pathlib
import shutil
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--patch", required=True, action="append")
parser.add_argument("--out", required=True)
parser.add_argument("--design", default="mte_top")
args = parser.parse_args()

out = pathlib.Path(args.out)
if out.exists():
    shutil.rmtree(out)
out.mkdir(parents=True)
for folder in ("rtl", "tb", "model", "tests", "designs"):
    shutil.copytree(folder, out / folder)

# each patch must apply exactly: no offset, fuzz or rejected hunk
for patch in args.patch:
    result = subprocess.run(["patch", "-p1", "-d", str(out), "-F", "0", "-N", "-i", str(pathlib.Path(patch).resolve())],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
        raise SystemExit(f"apply: {patch} does not apply cleanly\n{result.stderr}")
    for rejected in out.rglob("*.rej"):
        raise SystemExit(f"apply: rejected hunks in {rejected}")


def moved(path):
    return str(out / path) if (out / path).exists() else path


description = out / "designs" / f"{args.design}.json"
design = json.loads(description.read_text())
design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["model"] = moved(design["model"])
description.write_text(json.dumps(design, indent=2) + "\n")
print(f"apply: {' '.join(args.patch)} applied in {out}")
