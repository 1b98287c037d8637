"""Run-time copy of the ASAP7 platform, with the technology change applied."""

import argparse
import hashlib
import os
import shutil
import sys

VOLTAGE_THRESHOLDS = ["L", "SL"]
CORNERS = {"ss": "SS", "ff": "FF", "tt": "TT"}
CELL_GROUPS = [
    "AO_{vt}VT_{corner}_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_{corner}_nldm_220122.lib.gz",
    "OA_{vt}VT_{corner}_nldm_211120.lib.gz",
    "SEQ_{vt}VT_{corner}_nldm_220123.lib",
    "SIMPLE_{vt}VT_{corner}_nldm_211120.lib.gz",
]
MACROS = ["fakeram_256x128", "fakeregfile_64x64"]
CELL_MODELS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
TECH_LEF = "asap7_tech_1x_201209.lef"

# variation on cells and nets, ten-year aging on late cell delays at every
# corner; a cell with a typical view alone takes twice the variation
VARIATION = 0.05
AGING = 0.05
TYPICAL_ONLY_VARIATION = 0.10

MAX_TRANSITION_DATA_PS = 120
MAX_TRANSITION_CLOCK_PS = 60

# routing layers per level; clock nets above the leaf buffers keep to the clock range
LEVELS = {
    "partition": {"signal": ("M2", "M6"), "clock": ("M5", "M6")},
    "top": {"signal": ("M2", "M7"), "clock": ("M6", "M7")},
}


def copy(source, target):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    shutil.copyfile(source, target)


def write(target, lines):
    os.makedirs(os.path.dirname(target), exist_ok=True)
    with open(target, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def timing_sdc():
    late_cell = 1 + VARIATION + AGING
    early_cell = 1 - VARIATION
    late_net = 1 + VARIATION
    early_net = 1 - VARIATION
    macro_late = 1 + TYPICAL_ONLY_VARIATION + AGING
    macro_early = 1 - TYPICAL_ONLY_VARIATION
    lines = [
        "# derates",
        f"set_timing_derate -late -cell_delay {late_cell:.2f}",
        f"set_timing_derate -early -cell_delay {early_cell:.2f}",
        f"set_timing_derate -late -net_delay {late_net:.2f}",
        f"set_timing_derate -early -net_delay {early_net:.2f}",
        "",
        "# the memories have a typical view alone, so they take a wider margin",
    ]
    for macro in MACROS:
        lines.append(f"set_timing_derate -late -cell_delay {macro_late:.2f} [get_lib_cells */{macro}]")
        lines.append(f"set_timing_derate -early -cell_delay {macro_early:.2f} [get_lib_cells */{macro}]")
    lines += [
        "",
        "# transition limits",
        f"set_max_transition {MAX_TRANSITION_DATA_PS} [current_design]",
        f"set_max_transition {MAX_TRANSITION_CLOCK_PS} -clock_path [all_clocks]",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7"))
    parser.add_argument("--out", default="build/kit")
    arguments = parser.parse_args()
    platform = arguments.platform
    out = arguments.out

    if os.path.isdir(out):
        shutil.rmtree(out)

    # lef
    copy(os.path.join(platform, "lef", TECH_LEF), os.path.join(out, "lef", TECH_LEF))
    for vt in VOLTAGE_THRESHOLDS:
        name = f"asap7sc7p5t_28_{vt}_1x_220121a.lef"
        copy(os.path.join(platform, "lef", name), os.path.join(out, "lef", name))
    for macro in MACROS:
        copy(os.path.join(platform, "lef", macro + ".lef"), os.path.join(out, "lef", macro + ".lef"))

    # liberty by corner
    for corner, tag in CORNERS.items():
        for vt in VOLTAGE_THRESHOLDS:
            for group in CELL_GROUPS:
                name = "asap7sc7p5t_" + group.format(vt=vt, corner=tag)
                copy(os.path.join(platform, "lib", "NLDM", name), os.path.join(out, "lib", corner, name))
    for macro in MACROS:
        copy(os.path.join(platform, "lib", "NLDM", macro + ".lib"), os.path.join(out, "lib", "typical", macro + ".lib"))

    # simulation models; the platform has them for RVT alone, and the other
    # flavours differ only in the suffix
    models = os.path.join(platform, "verilog", "stdcell")
    for group in CELL_MODELS:
        name = [entry for entry in sorted(os.listdir(models)) if entry.startswith(f"asap7sc7p5t_{group}_RVT_")][0]
        with open(os.path.join(models, name)) as handle:
            text = handle.read()
        for vt in VOLTAGE_THRESHOLDS:
            target = os.path.join(out, "verilog", f"asap7sc7p5t_{group}_{vt}VT.v")
            write(target, [text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{vt}").rstrip("\n")])

    # parasitics and tracks
    rc_lines = []
    with open(os.path.join(platform, "setRC.tcl")) as handle:
        for line in handle:
            if line.startswith("set_wire_rc -clock"):
                continue
            rc_lines.append(line.rstrip("\n"))
    rc_lines += [
        "",
        "# the platform gives the supply layers no resistance, which stops drop analysis",
        "set_layer_rc -layer M8 -resistance 8.4E-03",
        "set_layer_rc -layer M9 -resistance 8.9E-03",
    ]
    write(os.path.join(out, "rc", "layers.tcl"), rc_lines)
    copy(os.path.join(platform, "rcx_patterns.rules"), os.path.join(out, "rc", "rcx_patterns.rules"))
    copy(os.path.join(platform, "openRoad", "make_tracks.tcl"), os.path.join(out, "tracks.tcl"))

    # technology change
    write(os.path.join(out, "sdc", "technology.sdc"), timing_sdc())
    layers = ["M%d" % number for number in range(1, 10)]
    for level in LEVELS:
        clock = LEVELS[level]["clock"]
        names = layers[layers.index(clock[0]):layers.index(clock[1]) + 1]
        signal = LEVELS[level]["signal"]
        write(
            os.path.join(out, "routing", level + ".tcl"),
            [
                "set_routing_layers -signal %s-%s -clock %s-%s" % (signal + clock),
                "set_wire_rc -clock -layers {%s}" % " ".join(names),
            ],
        )

    # content record
    digest = hashlib.sha256()
    for folder, _, files in sorted(os.walk(out)):
        for name in sorted(files):
            path = os.path.join(folder, name)
            digest.update(os.path.relpath(path, out).encode())
            with open(path, "rb") as handle:
                digest.update(handle.read())
    with open(os.path.join(out, "kit.sha256"), "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
