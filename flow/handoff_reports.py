#!/usr/bin/env python3

import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = ("ss", "ff", "tt")
SUMMARY = re.compile(
    r"^summary: setup (?P<setup>\S+) ps, hold (?P<hold>\S+) ps, (?P<failing>\d+) of setup and hold failing, "
    r"(?P<transition>\d+) transition, (?P<capacitance>\d+) capacitance, (?P<fanout>\d+) fanout violations, "
    r"worst clock slew (?P<clock_slew>\S+) ps$",
    re.M,
)


def section(text, title):
    """The table under a title line, up to the first blank line after it."""
    match = re.search(r"^%s\n\n(.*?)(?:\n\n|\nStartpoint|\Z)" % re.escape(title), text, re.S | re.M)
    return match.group(1) if match else ""


def timing(arguments):
    folder = pathlib.Path(arguments.reports)
    rows = []
    failures = {"setup": 0, "hold": 0, "transition": 0, "capacitance": 0, "fanout": 0, "missing": 0}
    bodies = []
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"timing_{mode}_{corner}.txt"
            text = path.read_text() if path.exists() else ""
            found = SUMMARY.search(text)
            if not found:
                failures["missing"] += 1
                rows.append((mode, corner, "--", "--", "--", "--", "--", "--", "no summary, the session failed"))
                continue
            figures = found.groupdict()
            judged = []
            if corner == "ss" and float(figures["setup"]) < 0:
                failures["setup"] += 1
                judged.append("setup")
            if corner in ("ff", "tt") and float(figures["hold"]) < 0:
                failures["hold"] += 1
                judged.append("hold")
            for check in ("transition", "capacitance", "fanout"):
                if int(figures[check]) > 0:
                    failures[check] += int(figures[check])
                    judged.append(check)
            rows.append((mode, corner, figures["setup"], figures["hold"], figures["transition"],
                         figures["capacitance"], figures["fanout"], figures["clock_slew"],
                         "fails " + ", ".join(judged) if judged else "pass"))
            bodies.append((mode, corner, text))

    lines = [
        f"Acceptance timing of {arguments.block}",
        "",
        f"layout build/{arguments.block}/final/final.def, parasitics build/{arguments.block}/final/final.spef",
        f"constraints constraints/{arguments.block}.func.sdc and .shift.sdc, with the kit's derates and transition limits",
        "setup is judged at SS, hold at FF and TT, transitions (120 ps, 60 ps on clock paths),",
        "capacitance and fanout at every corner; neither the libraries nor the constraints limit fanout",
        "",
        "sessions",
        "",
        "%-6s %-6s %9s %9s %10s %11s %6s %11s  %s" % ("Mode", "Corner", "Setup", "Hold", "Transition",
                                                    "Capacitance", "Fanout", "Clock slew", "Verdict"),
    ]
    lines += ["%-6s %-6s %9s %9s %10s %11s %6s %11s  %s" % row for row in rows]
    for mode, corner, text in bodies:
        judged = "setup" if corner == "ss" else "hold"
        lines += ["", f"worst paths by clock group, {mode} at {corner.upper()} (judged for {judged})", "",
                  section(text, "worst paths by clock group")]
        lines += ["", f"worst paths by interface, {mode} at {corner.upper()}", "",
                  section(text, "worst paths by interface")]
    for mode, corner, text in bodies:
        lines += ["", "=" * 78, f"session {mode} {corner}", "=" * 78, text.rstrip()]

    failed = sum(failures.values())
    verdict = "FAIL" if failed else "PASS"
    lines += ["", "%s %d sessions, %d setup at SS, %d hold at FF and TT, %d transition, %d capacitance, "
              "%d fanout violations, %d sessions without a report"
              % (verdict, len(rows), failures["setup"], failures["hold"], failures["transition"],
                 failures["capacitance"], failures["fanout"], failures["missing"])]
    pathlib.Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"{arguments.block}: {lines[-1]}")
    return 0


def clock_layers(arguments):
    report = pathlib.Path(arguments.report)
    text = report.read_text() if report.exists() else ""
    layers = re.search(r"^allowed layers (\S+) to (\S+);", text, re.M)
    counted = re.search(r"^(\d+) nets above the leaf buffers of (\d+) clock nets, (\d+) failed$", text, re.M)
    if arguments.status == 0 and layers and counted and int(counted.group(3)) == 0 and int(counted.group(1)) > 0:
        line = f"PASS {counted.group(1)} clock nets above the leaf buffers, all on {layers.group(1)} and {layers.group(2)}"
    elif counted and layers:
        line = (f"FAIL {counted.group(3)} of {counted.group(1)} clock nets above the leaf buffers "
                f"leave {layers.group(1)} and {layers.group(2)} or are not routed")
    else:
        line = "FAIL the clock-layer listing did not finish"
    with report.open("a") as out:
        out.write("\n" + line + "\n")
    print(f"{arguments.block}: {line}")
    return 0


def excerpt(arguments):
    handoff = pathlib.Path(arguments.handoff)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for block in arguments.blocks:
        text = (handoff / block / "timing.txt").read_text()
        head = text.split("\n=====", 1)[0].rstrip("\n")
        blocks = head.split("\n\nworst paths by ")
        keep = [blocks[0]]
        for part in blocks[1:]:
            title, _, table = part.partition("\n\n")
            if re.match(r"clock group, \w+ at (SS|FF) ", title):
                keep.append("worst paths by " + title + "\n\n" + table)
        verdict = text.rstrip("\n").split("\n")[-1]
        (out / f"{block}_timing.txt").write_text("\n\n".join(keep) + "\n\n" + verdict + "\n")

        listing = (handoff / block / "clock_layers.txt").read_text().rstrip("\n").split("\n")
        nets = [line for line in listing[5:] if line.strip() and not line.startswith("    ")]
        failed = [line for line in nets if " FAIL" in line]
        table = listing[:5] + (failed or nets[:12]) + ["...", ""] + listing[-3:]
        (out / f"{block}_clock_layers.txt").write_text("\n".join(table) + "\n")

        for check in sorted((handoff / block / "checks").glob("*.txt")):
            lines = check.read_text().rstrip("\n").split("\n")
            (out / f"{block}_{check.name}").write_text("\n".join(lines[:6] + ["..."] + lines[-3:]) + "\n")
    print(f"excerpts in {out}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("timing")
    command.add_argument("--block", required=True)
    command.add_argument("--reports", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=timing)
    command = commands.add_parser("clock-layers")
    command.add_argument("--block", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--status", type=int, required=True)
    command.set_defaults(run=clock_layers)
    command = commands.add_parser("excerpt")
    command.add_argument("--handoff", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("blocks", nargs="+")
    command.set_defaults(run=excerpt)
    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())
