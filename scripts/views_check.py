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
    ("scan en", r"scan_en"),
    ("reset", r"rst_n|axi_rst_n"),
]
CLOCKS = {"clk", "axi_clk"}
# scan_en is held at 0 in the functional mode, so neither side times it there.
UNTIMED = {"func": {"scan_en"}, "shift": set()}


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


def model_name(mode, corner):
    return f"rbu_{corner.lower()}" if mode == "func" else f"rbu_{mode}_{corner.lower()}"


def run_side(args, case, side, corner, out):
    driver, load = case
    suffix = "_early" if side == "early" else ""
    env = dict(os.environ, CHECK_SIDE="flat" if side == "flat" else "model", CHECK_CORNER=corner, CHECK_OUT=str(out),
               CHECK_LIB=str(Path(args.views) / f"{model_name(args.mode, corner)}{suffix}.lib"),
               CHECK_NETLIST=str(Path(args.views) / "rbu.v"), CHECK_SPEF=args.spef,
               CHECK_WRAPPER=str(Path(args.out) / "wrapper.v"), CHECK_DERATE=args.derate, CHECK_MODE=args.mode,
               CHECK_DRIVER=driver, CHECK_LOAD_FF=str(load))
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        try:
            result = subprocess.run([args.sta, "-no_init", "-no_splash", "-exit", "scripts/views_check.tcl"],
                                    env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            return f"{side} {corner} {driver} {load} fF timed out after {args.timeout} s, log {log}"
    if result.returncode != 0:
        return f"{side} {corner} {driver} {load} fF exited with {result.returncode}, log {log}"
    if not out.exists():
        return f"{side} {corner} {driver} {load} fF wrote no {out}, log {log}"
    return None


def read_pin_slew(log):
    with open(log) as handle:
        for line in handle:
            match = re.match(r"views_check: slew at \S+ (\S+) (\S+)", line)
            if match:
                return max(float(match.group(1)), float(match.group(2)))
    raise ValueError(f"{log}: no slew line")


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


def parse_case(text):
    driver, _, load = text.partition(":")
    if not driver or not load:
        raise argparse.ArgumentTypeError(f"case {text} is not DRIVER:LOAD_FF")
    return driver, float(load)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder with the models and rbu.v")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--mode", default="func", choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--derate", default="1", help="1 applies the 5%% OCV and the macros' 10%% on both sides")
    parser.add_argument("--case", type=parse_case, default=("BUFx4_ASAP7_75t_L", 10.0), help="judged DRIVER:LOAD_FF")
    parser.add_argument("--variants", type=parse_case, nargs="*", default=[], help="DRIVER:LOAD_FF cases reported only")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--config", default="signoff/rbu.toml", help="sign-off configuration with the unread inputs")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    libs = [Path(args.views) / f"{model_name(args.mode, c)}{s}.lib" for c in args.corners for s in ("", "_early")]
    for needed in [Path(args.spef), Path(args.views) / "rbu.v"] + libs:
        if not needed.is_file():
            sys.exit(f"FAIL views_check: missing {needed}")
    write_wrapper(Path(args.views) / "rbu.v", out / "wrapper.v")
    unread = unread_inputs(args.config)

    cases = [args.case] + [case for case in args.variants if case != args.case]
    def folder(case):
        return out / f"{case[0].split('_')[0].replace('=', '')}_{case[1]:g}fF"
    runs = []
    for case in cases:
        folder(case).mkdir(exist_ok=True)
        for corner in args.corners:
            for side in ("late", "early", "flat"):
                path = folder(case) / f"{corner.lower()}_{side}.csv"
                path.unlink(missing_ok=True)
                runs.append((case, side, corner, path))
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        errors = [error for error in pool.map(lambda run: run_side(args, *run), runs) if error]
    if errors:
        sys.exit("FAIL views_check: " + "; ".join(errors))

    results = {}
    for case in cases:
        try:
            results[case] = compare_case(args, folder(case), unread)
        except (OSError, ValueError) as error:
            sys.exit(f"FAIL views_check: {error}")

    summary, findings, ports, skipped, untimed = results[args.case]
    compared = sum(entry[0] for entry in summary.values())
    lines = [f"views_check: mode {args.mode}, {ports} port bits, {compared} figures compared at {' '.join(args.corners)}, "
             f"derate {'on' if args.derate == '1' else 'off'}, driver {args.case[0]}, load {args.case[1]:g} fF, "
             f"tolerance {args.tolerance} ps",
             f"not compared: {len(skipped)} ports (clocks, unread inputs{', scan_en' if args.mode == 'func' else ''}), "
             f"{len(untimed)} port edges that neither side times (constant outputs, hold from the resets)",
             "", "model minus netlist slack in ps: a positive figure is the model's optimism",
             f"{'group':<10} {'check':<15} {'corner':<6} {'count':>5} {'model':>9} {'netlist':>9} {'optimism':>9} {'pessimism':>9}"]
    for (group, check, corner), (count, model_worst, flat_worst, high, low) in sorted(summary.items()):
        lines.append(f"{group:<10} {check:<15} {corner:<6} {count:>5} {model_worst:>9.1f} {flat_worst:>9.1f} "
                     f"{max(high, 0):>+9.1f} {min(low, 0):>+9.1f}")
    table_end = len(lines)
    if len(cases) > 1:
        lines += ["", "other drivers and loads, reported only: largest optimism and pessimism over every figure",
                  f"{'driver':<20} {'load fF':>7} {'slew ps':>8} {'optimism':>9} {'pessimism':>9} {'beyond':>7}  worst group"]
        for case in cases:
            case_summary, case_findings = results[case][0], results[case][1]
            high = max(entry[3] for entry in case_summary.values())
            low = min(entry[4] for entry in case_summary.values())
            worst = max(case_summary.items(), key=lambda item: max(abs(item[1][3]), abs(item[1][4])))[0]
            slew = max(read_pin_slew((folder(case) / f"{corner.lower()}_late.log")) for corner in args.corners)
            lines.append(f"{case[0]:<20} {case[1]:>7g} {slew:>8.1f} {max(high, 0):>+9.1f} {min(low, 0):>+9.1f} "
                         f"{len(case_findings):>7}  {' '.join(worst)}")
    lines.append("")
    for corner, port, check, what, model_slack, flat_slack in findings:
        lines.append(f"finding {corner} {port} {check}: {what} (model {model_slack:.1f}, netlist {flat_slack:.1f})")
    report = out / "views_check.txt"
    report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:table_end]))
    for line in lines[table_end:][:50]:
        print(line)
    if compared == 0:
        sys.exit("FAIL views_check: nothing to compare")
    if findings:
        sys.exit(f"FAIL views_check: {len(findings)} findings, all in {report}")
    print(f"PASS views_check: mode {args.mode}, every figure within {args.tolerance} ps")


def compare_case(args, folder, unread):
    findings, skipped, untimed = [], set(), set()
    summary = {}

    # one figure of the model against the netlist; a positive difference is the model's optimism
    def compare(group, check, corner, name, label, model_value, flat_value):
        difference = model_value - flat_value
        count, model_worst, flat_worst, high, low = summary.get((group, check, corner),
                                                                (0, math.inf, math.inf, -math.inf, math.inf))
        summary[(group, check, corner)] = (count + 1, min(model_worst, model_value), min(flat_worst, flat_value),
                                           max(high, difference), min(low, difference))
        if abs(difference) > args.tolerance:
            findings.append((corner, name, label, f"{difference:+.1f} ps", model_value, flat_value))

    ports = 0
    for corner in args.corners:
        # Setup is read through the late model and hold through the early one.
        late = read_slacks(folder / f"{corner.lower()}_late.csv")
        early = read_slacks(folder / f"{corner.lower()}_early.csv")
        flat = read_slacks(folder / f"{corner.lower()}_flat.csv")
        model_latency = read_latency(folder / f"{corner.lower()}_late.csv.latency")
        flat_latency = read_latency(folder / f"{corner.lower()}_flat.csv.latency")
        ports = len(flat)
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
            if port in CLOCKS or port in UNTIMED[args.mode] or port in unread:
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
    return summary, findings, ports, skipped, untimed


if __name__ == "__main__":
    main()
