#!/usr/bin/env python3
# ============================================================================
# variant_design.py
# Design file of a variant built in a source copy
# ============================================================================

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(
        description="Write the design file of a variant whose RTL, bench, cases and "
                    "model lie in a copy of the source tree.")
    parser.add_argument("design", help="design file of the base")
    parser.add_argument("source", help="folder of the copy, from the repository root")
    parser.add_argument("--run", action="append", default=[],
                        help="plusargs of a bench run that the variant adds")
    parser.add_argument("--period", action="append", default=[], metavar="PORT=NS",
                        help="a clock's period in ns, for a grade of the design at "
                             "another frequency")
    parser.add_argument("--flow-config", help="the flow settings of a grade, in place of the base's")
    parser.add_argument("--sdc", action="append", default=[],
                        help="the functional SDC of a grade, in place of the base's")
    arguments = parser.parse_args()

    with open(arguments.design) as stream:
        design = json.load(stream)
    prefix = arguments.source.rstrip("/") + "/"

    # Everything that the copy holds moves with it
    design["files"] = [prefix + path for path in design["files"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["data"] = [prefix + path for path in bench["data"]]
    bench["plusargs"] = bench["plusargs"] + arguments.run

    # A grade at another frequency gives its clocks' periods and targets
    for entry in arguments.period:
        port, _, value = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not value:
            parser.error(f"--period {entry}: no single clock on port {port!r}, or no period")
        clocks[0]["period_ns"] = float(value)
        clocks[0]["target_ns"] = float(value)
    if arguments.flow_config:
        design["flow"]["config"] = arguments.flow_config
    if arguments.sdc:
        design["flow"]["sdc"] = arguments.sdc

    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
