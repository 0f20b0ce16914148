#!/usr/bin/env python3
# ============================================================================
# regmap_trace.py
# Latency of each swept register access of the bench's regmap run, from a
# VCD of the run
# ============================================================================

"""For each beat that the regmap run's sweeps release (a rise of out_ready),
take the register request before it (a rise of reg_req) and give:

* the clk falling edges from the request to the beat, which the bench
  counts as the beat's offset;
* the clk rising edges from the request to the core's synchronized
  request (u_reg_port.request_seen), the access's latency;
* how far the request's rise lies after the clk falling edge before it and
  before the one after it, in ps.

The run passes if every access has one latency; it fails, naming the
latencies found, if they differ, and if the VCD lacks a signal."""

import argparse
import bisect
import sys

SIGNALS = {
    ("mdet_tb", "clk"): "clk",
    ("mdet_tb", "reg_req"): "reg_req",
    ("mdet_tb", "out_ready"): "out_ready",
    ("mdet_tb.dut.u_reg_port", "request_seen"): "request_seen",
}


def read_rises_and_falls(path):
    codes = {}
    scope = []
    edges = {name: ([], []) for name in SIGNALS.values()}
    time = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("$scope"):
                scope.append(line.split()[2])
            elif line.startswith("$upscope"):
                scope.pop()
            elif line.startswith("$var"):
                fields = line.split()
                key = (".".join(scope), fields[4])
                if key in SIGNALS:
                    codes[fields[3]] = SIGNALS[key]
            elif line.startswith("$enddefinitions"):
                break
        missing = set(SIGNALS.values()) - set(codes.values())
        if missing:
            sys.exit(f"regmap_trace: {path} lacks {', '.join(sorted(missing))}")
        for line in stream:
            if line.startswith("#"):
                time = int(line[1:])
            elif line[:1] in "01":
                name = codes.get(line[1:].strip())
                if name:
                    edges[name][0 if line[0] == "1" else 1].append(time)
    return edges


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("vcd", help="VCD of the regmap run, with the dut to depth 3, in ps")
    parser.add_argument("--drop-seen", type=int, metavar="K",
                        help="a bad input for the script's own check: drop the K-th rise of "
                             "request_seen, which must make the run fail")
    arguments = parser.parse_args()

    edges = read_rises_and_falls(arguments.vcd)
    if arguments.drop_seen is not None:
        del edges["request_seen"][0][arguments.drop_seen]
    clk_rises, clk_falls = edges["clk"]
    requests = edges["reg_req"][0]
    seen = edges["request_seen"][0]
    latencies = set()
    print("request ps   beat ps      falls  rises  after fall  before fall")
    for beat in edges["out_ready"][0]:
        index = bisect.bisect_right(requests, beat) - 1
        if index < 0:
            continue
        request = requests[index]
        after = bisect.bisect_left(seen, request)
        if after == len(seen):
            continue
        falls = bisect.bisect_right(clk_falls, beat) - bisect.bisect_right(clk_falls, request)
        rises = bisect.bisect_right(clk_rises, seen[after]) - bisect.bisect_right(clk_rises, request)
        fall = bisect.bisect_left(clk_falls, request)
        before = clk_falls[fall] - request if fall < len(clk_falls) else -1
        since = request - clk_falls[fall - 1] if fall > 0 else -1
        latencies.add(rises)
        print(f"{request:11d}  {beat:11d}  {falls:5d}  {rises:5d}  {since:10d}  {before:11d}")
    if not latencies:
        sys.exit("regmap_trace: no swept access found")
    if len(latencies) > 1:
        print(f"REGMAP TRACE FAIL: access latencies of {sorted(latencies)} clk rising edges")
        sys.exit(1)
    print(f"REGMAP TRACE PASS: every access {latencies.pop()} clk rising edges from reg_req to request_seen")


if __name__ == "__main__":
    main()
