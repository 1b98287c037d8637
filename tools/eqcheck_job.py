"""Inputs of an eqcheck job: the netlist without its scan outputs, and the job file."""

import argparse
import re
import sys


def drop_ports(text, ports):
    for port in ports:
        header = re.compile(r"(module\s+\w+\s*\()([^;]*)(\);)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match.group(2).split(",")]
        kept = ", ".join(name for name in names if name != port)
        text = text[: match.start(2)] + kept + text[match.end(2):]
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % re.escape(port), re.M)
        text, count = declaration.subn(r"\1wire\2", text, count=1)
        if count != 1:
            sys.exit("eqcheck_job: no output %s in the netlist" % port)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--threads", default="4")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        netlist = drop_ports(handle.read(), arguments.remove_port)
    with open(arguments.out + "/in/net.v", "w") as handle:
        handle.write(netlist)

    with open(arguments.template) as handle:
        job = handle.read()
    libraries = "[" + ", ".join("'%s'" % path for path in arguments.liberty) + "]"
    job = job.replace("@LIBERTY@", libraries).replace("@THREADS@", arguments.threads)
    with open(arguments.out + "/job.yaml", "w") as handle:
        handle.write(job)
    return 0


if __name__ == "__main__":
    sys.exit(main())
