#!/usr/bin/env python3
"""Release 1.2 against release 1.1: one verdict per target of the release."""
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="release 1.1's figures, both revisions")
parser.add_argument("--figures", required=True, nargs="+", help="the new build's figures files")
parser.add_argument("--pins", required=True, nargs="+", help="results of the pin and supply strap comparison")
parser.add_argument("--spares", required=True, help="the spare check's figures on revision A's final database")
parser.add_argument("--metal-report", required=True, help="revision C's sign-off report.json")
parser.add_argument("--pending", help="the project's pending list, whose release-targets.KEY rows hold missed targets")
arguments = parser.parse_args()

# A target that stays missed is listed as release-targets.KEY with its reason, and then reads PENDING.
listed = set()
if arguments.pending:
    try:
        with open(arguments.pending) as handle:
            for line in handle:
                match = re.match(r"\s*release-targets\.(\S+)\s+\S", line)
                if match:
                    listed.add(match.group(1))
    except OSError as error:
        print(f"FAIL cannot read {arguments.pending}: {error}")
        sys.exit(1)


def load(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        print(f"FAIL cannot read {path}: {error}")
        sys.exit(1)


reference = load(arguments.reference).get("revisions", {})
new = {}
for path in arguments.figures:
    for revision, figures in load(path).get("revisions", {}).items():
        new[revision] = figures
print(f"reference {arguments.reference}: revisions {', '.join(sorted(reference)) or 'none'}")
print(f"new figures {', '.join(arguments.figures)}: revisions {', '.join(sorted(new)) or 'none'}")


def figure(figures, path):
    value = figures
    for key in path:
        if not isinstance(value, dict) or key not in value:
            return None
        value = value[key]
    return value


# Figures of one revision, in the units of the table
def hold_cells(figures):
    return figure(figures, ["hold_cells", "total"])


def clock_skew(figures):
    value = figure(figures, ["signoff_figures", "clock_skew_ns"])
    return None if value is None else value * 1e3


def port_skew(figures):
    value = figure(figures, ["signoff_figures", "port_skew_ns"])
    return None if value is None else value * 1e3


def workload_power(figures):
    return figure(figures, ["signoff_figures", "power_mw"])


def clock_power(figures):
    return figure(figures, ["power_mw", "clock network"])


def leakage(figures):
    value = figure(figures, ["leakage_mw", "SS", "total"])
    return None if value is None else value * 1e3


def cell_area(figures):
    return figure(figures, ["signoff_figures", "cell_area_um2"])


def setup_slack(figures):
    value = figure(figures, ["signoff_figures", "setup_slack_func_SS_ns"])
    return None if value is None else value * 1e3


def kill_slack(figures):
    values = figure(figures, ["kill_slack_SS_ps"])
    if not isinstance(values, dict) or sorted(values) != [f"byp_kill[{pipe}]" for pipe in range(4)]:
        return None
    return min(values.values())


def hold_met(figures):
    slacks = [figure(figures, ["signoff_figures", f"hold_slack_{mode}_FF_ns"]) for mode in ("func", "shift")]
    states = [figure(figures, ["signoff_checks", f"slack:hold/{mode}/FF"]) for mode in ("func", "shift")]
    if None in slacks or None in states:
        return None
    return min(slacks) >= 0 and states == ["pass", "pass"]


def slew_met(figures):
    checks = figure(figures, ["signoff_checks"]) or {}
    items = [state for name, state in checks.items() if re.match(r"(electrical|clocks):slew/", name)]
    if "electrical" not in checks or not items:
        return None
    return checks["electrical"] == "pass" and all(state == "pass" for state in items)


def slvt_share(figures):
    return figure(figures, ["vt_cells", "slvt_pct"])


# The pin comparison's last PASS or FAIL line is its verdict, and every revision's must pass.
def pins_met():
    verdicts = []
    for path in arguments.pins:
        if not os.path.exists(path):
            return None, f"no result file {path}"
        verdict = None
        with open(path) as handle:
            for line in handle:
                if re.match(r"(PASS|FAIL)\b", line):
                    verdict = line.strip()
        if verdict is None:
            return None, f"no PASS or FAIL line in {path}"
        verdicts.append(verdict)
    return all(verdict.startswith("PASS") for verdict in verdicts), "; ".join(verdicts)


# The spare check prints its figures as "spares figure NAME VALUE" lines.
spare_figures = {}
try:
    with open(arguments.spares) as handle:
        for line in handle:
            match = re.match(r"spares figure (\S+) (-?[\d.]+)\s*$", line)
            if match:
                spare_figures[match.group(1)] = float(match.group(2))
except OSError as error:
    print(f"FAIL cannot read {arguments.spares}: {error}")
    sys.exit(1)


def spare_area(figures):
    return spare_figures.get("area_um2")


def spare_coverage(figures):
    return spare_figures.get("coverage_um")


# Revision C must pass sign-off with its frozen table, and keep every layer above M4.
def metal_only():
    try:
        with open(arguments.metal_report) as handle:
            report = json.load(handle)
    except (OSError, json.JSONDecodeError) as error:
        return None, f"cannot read {arguments.metal_report}: {error}"
    frozen = report.get("checks", {}).get("frozen", {})
    items = {item.get("name"): item.get("status") for item in frozen.get("items", [])}
    kept = [f"layer/M{level}" for level in range(5, 10)] + [f"layer/V{level}" for level in range(4, 9)]
    missing = [name for name in kept + ["base_layers"] if name not in items]
    if missing:
        return None, f"frozen items missing: {', '.join(missing)}"
    failed = [name for name, status in items.items() if status != "pass"]
    verdict = report.get("verdict")
    met = verdict == "PASS" and frozen.get("status") == "pass" and not failed
    return met, f"sign-off {verdict}, frozen {frozen.get('status')}, {len(items)} items" + \
        (f", failed: {', '.join(failed)}" if failed else "")


# Two bounds follow release 1.1's revision A: the spares may take 2% of its cell area, and the
# leakage may grow by 5%.
base = reference.get("A", {})
if cell_area(base) is None or leakage(base) is None:
    print(f"FAIL {arguments.reference} lacks revision A's cell area or leakage")
    sys.exit(1)
spare_area_bound = round(0.02 * cell_area(base), 1)
leakage_bound = round(1.05 * round(leakage(base), 1), 1)

# Targets: key, title, figure, unit and format, how it is judged, limit
targets = [
    ("spare_area", "spare area, tie cells included", spare_area, ("um2", ".1f"), "max", spare_area_bound),
    ("coverage", "largest register distance to a spare flop", spare_coverage, ("um", ".1f"), "max", 20.0),
    ("setup", "setup WNS at SS, func", setup_slack, ("ps", "+.2f"), "min", 5.0),
    ("hold_ff", "hold at FF, both modes", hold_met, None, "met", None),
    ("clock_skew", "clock skew, sign-off's figure", clock_skew, ("ps", ".1f"), "max", 80.0),
    ("port_skew", "port-register skew", port_skew, ("ps", ".1f"), "max", 45.0),
    ("hold_cells", "hold cells, every HB and hold-repair cell", hold_cells, ("", ",.0f"), "max", 1267.0),
    ("power", "workload power at TT", workload_power, ("mW", ".3f"), "max", 67.3),
    ("leakage", "standard-cell leakage at SS, no macros", leakage, ("uW", ".1f"), "max", leakage_bound),
    ("cell_area", "cell area", cell_area, ("um2", ",.1f"), "max", 6450.0),
    ("kill", "byp_kill slack at SS, worst pipe", kill_slack, ("ps", "+.1f"), "min", 100.0),
]
# revisions each target is judged on; the others are shown beside
judged_on = {"hold_ff": ["A", "B", "C"], "kill": ["B", "C"]}


def verdict_of(target, figures, revision):
    key, _, function, unit, rule, limit = target
    value = function(figures) if figures is not None else None
    if figures is None:
        return "MISSING", f"no revision {revision}"
    if value is None:
        return "MISSING", "no figure"
    if rule == "met":
        return ("PASS" if value else "MISS"), ("met" if value else "not met")
    name, form = unit
    met = value <= limit if rule == "max" else value >= limit
    words = "at most" if rule == "max" else "at least"
    return ("PASS" if met else "MISS"), f"{value:{form}} {name} ({words} {limit:{form}})".replace("  (", " (")


counts = {"PASS": 0, "MISS": 0, "MISSING": 0, "PENDING": 0}
rank = {"PASS": 0, "MISS": 1, "MISSING": 2}
for target in targets:
    key, title = target[:2]
    judged = judged_on.get(key, ["A"])
    results = [(revision, *verdict_of(target, new.get(revision), revision)) for revision in judged]
    verdict = max((result[1] for result in results), key=rank.get)
    text = "; ".join(f"{revision} {words}" for revision, _, words in results)
    beside = [revision for revision in ("A", "B", "C") if revision not in judged and revision in new]
    others = "; ".join(f"{revision} {verdict_of(target, new[revision], revision)[1]}" for revision in beside)
    if verdict == "MISS" and key in listed:
        verdict = "PENDING"
    counts[verdict] += 1
    print(f"{verdict:7s} {key:11s} {title:44s} {text}" + (f"   [{others}]" if others else ""))

met, text = metal_only()
verdict = "MISSING" if met is None else ("PASS" if met else "MISS")
if verdict == "MISS" and "metal_only" in listed:
    verdict = "PENDING"
counts[verdict] += 1
print(f"{verdict:7s} {'metal_only':11s} {'revision C signed off, no mask above M4':44s} {text}")

met, text = pins_met()
verdict = "MISSING" if met is None else ("PASS" if met else "MISS")
if verdict == "MISS" and "pins" in listed:
    verdict = "PENDING"
counts[verdict] += 1
print(f"{verdict:7s} {'pins':11s} {'abstract pins and exposed supply straps':44s} {text}")

total = sum(counts.values())
print(f"release-targets: {counts['PASS']} of {total} met, {counts['PENDING']} missed and listed pending, "
      f"{counts['MISS']} missed, {counts['MISSING']} without a figure")
sys.exit(0 if counts["MISS"] == 0 and counts["MISSING"] == 0 else 1)
