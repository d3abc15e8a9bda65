#!/usr/bin/env python3
"""Times rbu through its Liberty models and through its own netlist and extraction, port by port."""
import argparse
import csv
import math
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

GROUPS = [
    ("load", r"ld_"),
    ("kill", r"byp_kill"),
    ("verdict", r"vd_"),
    ("writeback", r"wb_"),
    ("fill in", r"fill_req_ready|fill_rsp_"),
    ("fill out", r"fill_req_valid|fill_req_addr"),
    ("axi", r"s_axi_"),
    ("scan", r"scan_in|scan_out"),
    ("reset", r"rst_n|axi_rst_n"),
]
CLOCKS = {"clk", "axi_clk"}
# scan_en is held at 0 in the functional mode, so neither side times it.
UNTIMED = {"scan_en"}


def group_of(port):
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return None


def unread_inputs(config):
    """Inputs that the sign-off configuration allows to stay unread; they drive nothing in the netlist."""
    with open(config, "rb") as handle:
        allowed = tomllib.load(handle).get("allow", [])
    return {name for entry in allowed if entry.get("what") == "unread_input" for name in entry.get("names", [])}


def write_wrapper(netlist, path):
    declarations, ports = [], []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", line)
            if match:
                declarations.append(line.strip())
                ports.append(match.group(3))
            elif declarations and re.match(r"\s*wire\b", line):
                break
    if not ports:
        sys.exit(f"FAIL views_check: no port declarations in {netlist}")
    with open(path, "w") as handle:
        handle.write(f"module rbu_top ({', '.join(ports)});\n")
        for declaration in declarations:
            handle.write(f"  {declaration}\n")
        connections = ", ".join(f".{port}({port})" for port in ports)
        handle.write(f"  rbu u_rbu ({connections});\nendmodule\n")


def run_side(args, side, corner, out):
    suffix = "_early" if side == "early" else ""
    env = dict(os.environ, CHECK_SIDE="flat" if side == "flat" else "model", CHECK_CORNER=corner, CHECK_OUT=str(out),
               CHECK_LIB=str(Path(args.views) / f"rbu_{corner.lower()}{suffix}.lib"),
               CHECK_NETLIST=str(Path(args.views) / "rbu.v"), CHECK_SPEF=args.spef,
               CHECK_WRAPPER=str(Path(args.out) / "wrapper.v"), CHECK_DERATE=args.derate)
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", "scripts/views_check.tcl"],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"{side} {corner} timed out after {args.timeout} s, log {log}"
    if result.returncode != 0:
        return f"{side} {corner} exited with {result.returncode}, log {log}"
    if not out.exists():
        return f"{side} {corner} wrote no {out}, log {log}"
    return None


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for row in csv.reader(handle):
            if len(row) != 6:
                raise ValueError(f"{path}: unparsed line {row}")
            slacks[row[0]] = [row[1]] + [parse_slack(text) for text in row[2:]]
    return slacks


def read_latency(path):
    """{clock: (min, max)} of the rising edge at the registers, from report_clock_latency."""
    found = {}
    clock = None
    edge = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"Clock (\S+)", line)
            if match:
                clock, edge = match.group(1), None
                continue
            match = re.match(r"(rise|fall) -> (rise|fall)", line)
            if match:
                edge = match.group(0)
                continue
            match = re.match(r"\s*([-\d.]+)\s+([-\d.]+) latency$", line)
            if match and clock and edge == "rise -> rise":
                found[clock] = (float(match.group(1)), float(match.group(2)))
    return found


def parse_slack(text):
    if text in ("INF", "-INF"):
        return math.inf
    return float(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with rbu_CORNER.lib, rbu_CORNER_early.lib and rbu.v")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--derate", default="0", help="1 applies the 5% OCV and the macros' 10% on both sides")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--config", default="signoff/rbu.toml", help="sign-off configuration with the unread inputs")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for needed in [Path(args.spef), Path(args.views) / "rbu.v"] + [Path(args.views) / f"rbu_{c.lower()}{s}.lib" for c in args.corners for s in ("", "_early")]:
        if not needed.is_file():
            sys.exit(f"FAIL views_check: missing {needed}")
    write_wrapper(Path(args.views) / "rbu.v", out / "wrapper.v")
    unread = unread_inputs(args.config)

    runs = [(side, corner, out / f"{corner.lower()}_{side}.csv") for corner in args.corners for side in ("late", "early", "flat")]
    for _, _, path in runs:
        path.unlink(missing_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        errors = [error for error in pool.map(lambda run: run_side(args, *run), runs) if error]
    if errors:
        sys.exit("FAIL views_check: " + "; ".join(errors))

    findings, skipped, untimed = [], set(), set()
    summary = {}

    # one figure of the model against the netlist; a positive difference is the model's optimism
    def compare(group, check, corner, name, label, model_value, flat_value):
        difference = model_value - flat_value
        count, model_worst, flat_worst, largest = summary.get((group, check, corner), (0, math.inf, math.inf, 0.0))
        summary[(group, check, corner)] = (count + 1, min(model_worst, model_value), min(flat_worst, flat_value),
                                           max(largest, difference, key=abs))
        if abs(difference) > args.tolerance:
            findings.append((corner, name, label, f"{difference:+.1f} ps", model_value, flat_value))

    for corner in args.corners:
        # Setup is read through the late model and hold through the early one.
        try:
            late = read_slacks(out / f"{corner.lower()}_late.csv")
            early = read_slacks(out / f"{corner.lower()}_early.csv")
            flat = read_slacks(out / f"{corner.lower()}_flat.csv")
            model_latency = read_latency(out / f"{corner.lower()}_late.csv.latency")
            flat_latency = read_latency(out / f"{corner.lower()}_flat.csv.latency")
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL views_check: {error}")
        if set(late) != set(flat) or set(early) != set(flat):
            odd = sorted((set(late) | set(early)) ^ set(flat))[:5]
            findings.append((corner, "ports", "-", f"model and netlist ports differ: {odd}", 0, 0))
        model = {port: [flat[port][0]] + late[port][1:3] + early[port][3:5] for port in set(late) & set(early) & set(flat)}

        # insertion delay to the earliest and the latest register
        for clock in sorted(CLOCKS):
            if clock not in model_latency or clock not in flat_latency:
                findings.append((corner, clock, "insertion", "no latency report", 0, 0))
                continue
            for index, side in ((0, "min"), (1, "max")):
                compare("clock", f"insertion {side}", corner, clock, f"insertion {side}",
                        model_latency[clock][index], flat_latency[clock][index])

        for port in sorted(model):
            if port in CLOCKS or port in UNTIMED or port in unread:
                skipped.add(port)
                continue
            group = group_of(port)
            if group is None:
                findings.append((corner, port, "-", "port in no group", 0, 0))
                continue
            for index, check, edge in ((1, "setup", "rise"), (2, "setup", "fall"), (3, "hold", "rise"), (4, "hold", "fall")):
                model_slack, flat_slack = model[port][index], flat[port][index]
                if math.isinf(model_slack) and math.isinf(flat_slack):
                    untimed.add((port, check, edge))
                elif math.isinf(model_slack) or math.isinf(flat_slack):
                    findings.append((corner, port, f"{check} {edge}", "timed on one side only", model_slack, flat_slack))
                else:
                    compare(group, check, corner, port, f"{check} {edge}", model_slack, flat_slack)
    compared = sum(entry[0] for entry in summary.values())

    lines = [f"views_check: {len(flat)} port bits, {compared} figures compared at {' '.join(args.corners)}, "
             f"derate {'on' if args.derate == '1' else 'off'}, tolerance {args.tolerance} ps",
             f"not compared: {len(skipped)} ports (clocks, scan_en, unread inputs), {len(untimed)} port edges that "
             f"neither side times (constant outputs, hold from the resets)",
             "", f"{'group':<10} {'check':<13} {'corner':<6} {'count':>5} {'model':>9} {'netlist':>9} {'largest':>8}"]
    for (group, check, corner), (count, model_worst, flat_worst, largest) in sorted(summary.items()):
        lines.append(f"{group:<10} {check:<13} {corner:<6} {count:>5} {model_worst:>9.1f} {flat_worst:>9.1f} {largest:>+8.1f}")
    lines.append("")
    for corner, port, check, what, model_slack, flat_slack in findings:
        lines.append(f"finding {corner} {port} {check}: {what} (model {model_slack:.1f}, netlist {flat_slack:.1f})")
    report = out / "views_check.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(summary) + 4]))
    for line in lines[len(summary) + 4:][:40]:
        print(line)
    if compared == 0:
        sys.exit("FAIL views_check: nothing to compare")
    if findings:
        sys.exit(f"FAIL views_check: {len(findings)} findings, all in {report}")
    print(f"PASS views_check: every figure within {args.tolerance} ps")


if __name__ == "__main__":
    main()
