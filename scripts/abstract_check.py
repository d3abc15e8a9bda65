#!/usr/bin/env python3
"""Routes a one-instance top around the block's abstract and judges the result."""
import argparse
import os
import re
import subprocess
import sys
import time

# keys of the summary that abstract_top.tcl writes, with the number of leading integers
COUNTS = {
    "expected_pins": 1, "abstract_pins": 1, "missing_pins": 1, "pins_connected": 1,
    "pins_under_obstruction": 1, "pins_broken": 1, "unrouted": 1, "violations": 1, "blocked_shapes": 1,
    "bands": 1, "band_tracks": 1, "bands_crossed": 1, "supply_pins": 1, "supply_joined": 1,
    "supply_cuts": 1, "supply_cuts_in_bands": 1, "other_obstruction_layers": 1,
}
REPEATED = {"blocked", "band", "supply", "grid"}

# messages of the router that mean a net is open or the run is broken
LOG_FAILURES = [
    re.compile(r"\[ERROR [A-Z]+-\d+\]"),
    re.compile(r"pin not visited"),
    re.compile(r"^Error:"),
]


def read_summary(path):
    summary = {key: [] for key in REPEATED}
    problems = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            key, _, rest = line.partition(" ")
            if key == "end":
                ended = True
            elif key == "lef":
                summary["lef"] = rest
            elif key in COUNTS:
                match = re.match(r"(\d+)(?: (.*))?$", rest)
                if not match:
                    problems.append(f"summary line {number} not parsed: {line}")
                    continue
                summary[key] = (int(match.group(1)), match.group(2) or "")
            elif key in REPEATED:
                summary[key].append(rest)
            else:
                problems.append(f"summary line {number} not parsed: {line}")
    if not ended:
        problems.append("summary has no end line")
    for key in COUNTS:
        if key not in summary:
            problems.append(f"summary has no {key}")
    return summary, problems


def judge(summary):
    failures = []
    count = lambda key: summary[key][0]  # noqa: E731
    names = lambda key: summary[key][1]  # noqa: E731

    if count("expected_pins") == 0:
        failures.append("the timing model lists no signal pin")
    if count("missing_pins"):
        failures.append(f"{count('missing_pins')} pins of the timing model are not in the abstract: "
                        f"{names('missing_pins')}")
    if count("pins_connected") != count("expected_pins"):
        failures.append(f"{count('pins_connected')} of {count('expected_pins')} pins connected")
    if count("pins_broken"):
        failures.append(f"{count('pins_broken')} nets do not reach their pin: {names('pins_broken')}")
    if count("pins_under_obstruction"):
        failures.append(f"{count('pins_under_obstruction')} signal pins lie under an obstruction of their layer: "
                        f"{names('pins_under_obstruction')}")
    if count("unrouted"):
        failures.append(f"{count('unrouted')} nets unrouted: {names('unrouted')}")
    if count("violations"):
        failures.append(f"{count('violations')} router violations")
    if count("blocked_shapes"):
        failures.append(f"{count('blocked_shapes')} routed shapes over an obstruction, first "
                        f"{summary['blocked'][0] if summary['blocked'] else 'not listed'}")

    bands = count("bands")
    tracks = count("band_tracks")
    if bands == 0 or len(summary["band"]) != bands:
        failures.append(f"{len(summary['band'])} band lines for {bands} bands")
    for line in summary["band"]:
        match = re.match(r"(\d+) (\d+)$", line)
        if not match:
            failures.append(f"band line not parsed: {line}")
        elif int(match.group(2)) != tracks:
            failures.append(f"band {match.group(1)}: {match.group(2)} of {tracks} bus nets cross the block on M7")

    if count("supply_pins") == 0:
        failures.append("the abstract has no supply pin")
    if count("supply_joined") != count("supply_pins"):
        failures.append(f"{count('supply_joined')} of {count('supply_pins')} supply pins joined to the top grid")
    if count("supply_cuts_in_bands"):
        failures.append(f"{count('supply_cuts_in_bands')} supply vias in a band")
    grids = {}
    for line in summary["grid"]:
        match = re.match(r"(\S+) ([01])$", line)
        if not match:
            failures.append(f"grid line not parsed: {line}")
        else:
            grids[match.group(1)] = match.group(2) == "1"
    for net in ("VDD", "VSS"):
        if not grids.get(net):
            failures.append(f"{net} grid not connected (check_power_grid)")
    if count("other_obstruction_layers"):
        failures.append(f"obstructions on layers that carry no routing: {names('other_obstruction_layers')}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, help="timing model of the same revision, for the list of pins")
    parser.add_argument("--out", required=True)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    log_path = os.path.join(args.out, "abstract.log")
    summary_path = os.path.join(args.out, "summary.txt")
    if os.path.exists(summary_path):
        os.remove(summary_path)
    scripts = os.path.dirname(os.path.abspath(__file__))
    env = dict(os.environ, ABSTRACT_LEF=args.lef, ABSTRACT_LIB=args.lib, ABSTRACT_DIR=args.out,
               FLOW_SCRIPTS=os.path.join(os.path.dirname(scripts), "flow", "scripts"))
    command = [args.openroad, "-exit", "-no_init", "-threads", str(args.threads),
               os.path.join(scripts, "abstract_top.tcl")]
    start = time.time()
    failures = []
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env,
                                    timeout=args.timeout).returncode
            if status != 0:
                failures.append(f"openroad exited with status {status}")
        except subprocess.TimeoutExpired:
            failures.append(f"openroad ran past {args.timeout} s")
    seconds = time.time() - start

    with open(log_path, errors="replace") as log:
        for line in log:
            if any(pattern.search(line) for pattern in LOG_FAILURES):
                failures.append(f"log: {line.strip()}")
                break

    counts = ""
    if not os.path.exists(summary_path):
        failures.append(f"no summary in {summary_path}")
    else:
        summary, problems = read_summary(summary_path)
        failures += problems
        if not problems:
            failures += judge(summary)
            crossed = summary["bands_crossed"][0]
            counts = (f"{summary['pins_connected'][0]} of {summary['expected_pins'][0]} pins connected, "
                      f"{crossed} of {summary['bands'][0]} bands crossed "
                      f"({summary['band_tracks'][0]} bus nets each), {summary['violations'][0]} violations, "
                      f"{summary['blocked_shapes'][0]} shapes over an obstruction, "
                      f"{summary['supply_joined'][0]} of {summary['supply_pins'][0]} supply pins joined")

    for failure in failures:
        print(f"  {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} abstract {args.lef}: {counts or 'no counts'} ({seconds:.0f} s, {args.out})")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
