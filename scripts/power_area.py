#!/usr/bin/env python3
"""Power, leakage, area and hold-cell figures of a final database and its sign-off run."""
import argparse
import collections
import concurrent.futures
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import tomllib

# agreement of our class sums with sign-off's power figures, in mW, and of the area total in um2
POWER_TOLERANCE_MW = 0.001
AREA_TOLERANCE_UM2 = 0.01

# the kit's corners as the Liberty headers must state them
CORNERS = {"SS": (0.63, 100.0), "TT": (0.7, 25.0)}

SIGNOFF_FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                   "leakage_power_mw", "cell_area_um2", "clock_skew_ns", "port_skew_ns", "setup_slack_func_SS_ns",
                   "hold_slack_func_FF_ns", "hold_slack_shift_FF_ns", "placed_cells"]
SIGNOFF_CHECKS = ["slack", "clocks", "electrical"]
DELAY_NAME = re.compile(r"^(hold|postroute_hold_|eco_hold_)[0-9]+$")
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "ENDCAP_TOPLEFT",
                 "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--signoff", required=True, help="sign-off's output folder of the same database")
parser.add_argument("--config", default="signoff/rbu.toml", help="sign-off configuration, for the macro power")
parser.add_argument("--stages", nargs="*", default=[],
                    help="the base's 4_cts, 5_route, 5_postroute and 5_recover databases, in stage order")
parser.add_argument("--revision", default="A")
parser.add_argument("--commit", required=True, help="commit that the database was built from")
parser.add_argument("--command", default="make power-area")
parser.add_argument("--out", required=True)
parser.add_argument("--json", help="figures file; a file of the same commit keeps its other revisions")
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
config_path = os.path.join(root, arguments.config)
os.makedirs(arguments.out, exist_ok=True)
figures_file = arguments.json or os.path.join(arguments.out, "figures.json")
failures = []


def fail_now(message):
    print(f"FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def plain(name):
    return name.replace("\\", "")


# Inputs
report_file = os.path.join(arguments.signoff, "report.json")
instances_file = os.path.join(arguments.signoff, "power", "instances.tsv")
clocks_file = os.path.join(arguments.signoff, "power", "clocks.log")
spefs = {corner: os.path.join(arguments.signoff, "parasitics", f"{corner}.spef") for corner in CORNERS}
for path in [arguments.odb, config_path, report_file, instances_file, clocks_file, *spefs.values(),
             *arguments.stages]:
    if not os.path.exists(path):
        failures.append(f"cannot read {path}")
if failures:
    fail_now("; ".join(failures))

with open(report_file) as handle:
    report = json.load(handle)
odb_hash = sha256(arguments.odb)
if odb_hash not in [value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")]:
    fail_now(f"{report_file} was made from another database than {arguments.odb}")
signoff_figures = report.get("figures", {})
missing = [name for name in SIGNOFF_FIGURES if name not in signoff_figures]
if missing:
    fail_now(f"sign-off's report has no {', '.join(missing)}")

# Macro power that sign-off adds to each macro's Liberty power
macro_mw = {}
config_file = config_path
while config_file:
    with open(config_file, "rb") as handle:
        config = tomllib.load(handle)
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))
    config_file = config.get("include") and os.path.join(root, config["include"])

# The kit's ICG view gives the falling clock arc a condition that disables the default arc when
# the gate is held open. The condition is dropped in copies, as sign-off does.
mended = os.path.join(arguments.out, "liberty")
os.makedirs(mended, exist_ok=True)
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
for corner in CORNERS:
    for flavour in ("R", "L", "SL"):
        name = f"asap7sc7p5t_SEQ_{flavour}VT_{corner}_nldm_220123.lib"
        with open(os.path.join(kit, name), errors="replace") as handle:
            text = handle.read()
        text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
        if not count:
            fail_now(f"{name}: no ICG arc condition to drop")
        with open(os.path.join(mended, name), "w") as handle:
            handle.write(text)


# Sessions: SS also lists the delay cells of the earlier stages
def run(corner):
    table = os.path.join(arguments.out, f"{corner}.tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, ODB=os.path.abspath(arguments.odb), SPEF=os.path.abspath(spefs[corner]),
                       CORNER=corner, SDC=os.path.join(root, "constraints", "rbu.func.sdc"), OUT=table,
                       LIBERTY=os.path.abspath(mended),
                       STAGES=" ".join(os.path.abspath(path) for path in arguments.stages) if corner == "SS" else "")
    with open(os.path.join(arguments.out, f"{corner}.log"), "w") as log:
        status = subprocess.run([arguments.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 os.path.join(root, "scripts", "power_area.tcl")],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode
    return corner, status, table


tables = {}
with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    for corner, status, table in pool.map(run, CORNERS):
        print(f"{corner}: {'done' if status == 0 else f'FAILED (exit {status}), see {corner}.log'}")
        if status or not os.path.exists(table):
            failures.append(f"the {corner} session exited with {status}")
        tables[corner] = table
if failures:
    fail_now("; ".join(failures))

# Tables
cells = {}
leakage = {corner: {} for corner in CORNERS}
kill = {}
libraries = {corner: [] for corner in CORNERS}
stage_names = collections.defaultdict(set)
fillers = None
for corner, table in tables.items():
    with open(table) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "cell" and len(fields) == 6:
                _, name, master, kind_of_master, area, power = fields
                cells[plain(name)] = (master, kind_of_master, float(area))
                if power:
                    leakage[corner][plain(name)] = float(power) * 1e3
            elif kind == "kill" and len(fields) == 4:
                if corner == "SS":
                    kill[fields[1]] = (float(fields[2]), fields[3])
            elif kind == "liberty" and len(fields) == 2:
                libraries[corner].append(fields[1])
            elif kind == "stage" and len(fields) == 4:
                stage_names[fields[1]].add(plain(fields[2]))
            elif kind == "fillers" and len(fields) == 3:
                fillers = (int(fields[1]), float(fields[2]))
            else:
                fail_now(f"unparsed line in {table}: {line.strip()}")
if len(kill) != 4:
    fail_now(f"kill slack found for {len(kill)} of 4 pipes")

# Corners as the Liberty headers state them
liberty_corners = {}
for corner, (voltage, temperature) in CORNERS.items():
    if not libraries[corner]:
        fail_now(f"the {corner} session names no Liberty")
    for path in libraries[corner]:
        if not os.path.basename(path).startswith("asap7sc7p5t_"):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            header = handle.read(8000)
        found = [re.search(rf"{key}\s*:\s*([0-9.]+)", header) for key in ("nom_voltage", "nom_temperature")]
        if not all(found) or (float(found[0].group(1)), float(found[1].group(1))) != (voltage, temperature):
            fail_now(f"{path} is not {voltage} V, {temperature:g} C")
    liberty_corners[corner] = f"{voltage} V, {temperature:g} C, {len(libraries[corner])} Liberty files"

# Sign-off's power table and clock and register membership
signoff_power = {}
with open(instances_file) as handle:
    heading = handle.readline().rstrip("\n").split("\t")
    if heading[:2] != ["instance", "cell"] or heading[-1] != "total_w":
        fail_now(f"{instances_file} has an unknown heading")
    for line in handle:
        fields = line.rstrip("\n").split("\t")
        if len(fields) != len(heading):
            fail_now(f"unparsed line in {instances_file}: {line.strip()}")
        signoff_power[fields[0]] = (fields[1], float(fields[-2]) * 1e3, float(fields[-1]) * 1e3)
groups = {"clock": set(), "sequential": set()}
with open(clocks_file) as handle:
    for line in handle:
        if line.startswith("GROUP "):
            fields = line.split()
            if len(fields) != 3 or fields[1] not in groups:
                fail_now(f"unparsed line in {clocks_file}: {line.strip()}")
            groups[fields[1]].add(fields[2])
if not groups["clock"] or not groups["sequential"]:
    fail_now(f"{clocks_file} has no GROUP clock or GROUP sequential lines")

unmatched = [name for name in cells if name not in signoff_power]
if unmatched:
    fail_now(f"{len(unmatched)} cells of the database are not in sign-off's power table, e.g. {unmatched[:3]}")
extra = [name for name, (cell, _, total) in signoff_power.items()
         if name not in cells and not (cell.startswith("FILLER") and total == 0.0)]
if extra:
    fail_now(f"{len(extra)} cells of sign-off's power table are not in the database, e.g. {extra[:3]}")

# Hold cells and where they came from
stage_order = [os.path.basename(path) for path in arguments.stages]


def origin(name):
    if name.startswith("eco_hold_"):
        return "eco"
    if name.startswith("postroute_hold_"):
        return "postroute"
    for stage in stage_order:
        if name in stage_names[stage]:
            return re.sub(r"^\d+_|\.odb$", "", stage)
    return "stage unknown" if stage_order else "repair_timing, stage not looked up"


# The spare groups' delay cells wait for a later change and are not hold repair.
delay_cells = {name for name, (master, _, _) in cells.items()
               if not name.startswith("spare_") and (master.startswith("HB") or DELAY_NAME.match(name))}
hold_origin = collections.Counter(origin(name) for name in delay_cells)
hold_masters = collections.Counter(re.sub(r"_ASAP7_75t_\w+$", "", cells[name][0]) for name in delay_cells)

# Classes
macros = {name for name, (_, kind, _) in cells.items() if kind == "BLOCK"}
clock_cells = (groups["clock"] & set(cells)) - macros
registers = (groups["sequential"] & set(cells)) - macros
hold_cells = delay_cells - clock_cells - registers
if hold_cells != delay_cells:
    failures.append(f"{len(delay_cells - hold_cells)} delay cells are in sign-off's clock or register group")


def cell_class(name):
    master, kind, _ = cells[name]
    if name in macros:
        return "macros"
    if kind == "CORE_WELLTAP":
        return "taps"
    if kind in ("CORE_TIELOW", "CORE_TIEHIGH"):
        return "tie cells"
    if name in clock_cells:
        return "clock gates" if master.startswith("ICG") else "clock buffers and inverters"
    if name in registers:
        return "flops"
    if name in hold_cells:
        return "hold cells"
    if re.match(r"(BUF|INV|CKINV)", master):
        return "other buffers and inverters"
    return "logic"


classes = {name: cell_class(name) for name in cells}

# Power at sign-off's corner, split by class
power_classes = {"macros": 0.0, "clock network": 0.0, "registers": 0.0, "hold cells": 0.0,
                 "combinational logic": 0.0}
macro_adder = 0.0
for name, (cell, _, total) in signoff_power.items():
    if name in macros:
        power_classes["macros"] += total
        macro_adder += macro_mw.get(cell, 0.0)
    elif name in clock_cells:
        power_classes["clock network"] += total
    elif name in registers:
        power_classes["registers"] += total
    elif name in hold_cells:
        power_classes["hold cells"] += total
    else:
        power_classes["combinational logic"] += total
power_classes["macros"] += macro_adder
power_total = sum(power_classes.values())
standard_cell_power = power_total - power_classes["macros"]

agreement = [
    ("sum of classes", power_total, signoff_figures["power_mw"]),
    ("macros", power_classes["macros"], signoff_figures["macro_power_mw"]),
    ("clock network", power_classes["clock network"], signoff_figures["clock_power_mw"]),
    ("registers", power_classes["registers"], signoff_figures["sequential_power_mw"]),
    ("hold cells and logic", power_classes["hold cells"] + power_classes["combinational logic"],
     signoff_figures["combinational_power_mw"]),
]
for label, ours, theirs in agreement:
    agrees = abs(ours - theirs) <= POWER_TOLERANCE_MW
    print(f"{'AGREE' if agrees else 'DIFFER'} {label}: {ours:.4f} mW here, {theirs:.4f} mW in sign-off's report")
    if not agrees:
        failures.append(f"{label} is {ours:.4f} mW, sign-off's report {theirs:.4f} mW")

# Standard-cell leakage by flavour, macros left out
def flavour(master):
    match = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
    return FLAVOURS[match.group(1)] if match else None


standard_cells = [name for name in cells if name not in macros and cells[name][1] not in PHYSICAL_ONLY]
unknown = sorted({cells[name][0] for name in standard_cells if flavour(cells[name][0]) is None})
if unknown:
    failures.append(f"masters of no known flavour: {unknown[:5]}")
leakage_by_flavour = {}
leakage_by_class = {}
for corner in CORNERS:
    no_view = [name for name in standard_cells if name not in leakage[corner]]
    if no_view:
        failures.append(f"{len(no_view)} cells have no leakage at {corner}, e.g. {no_view[:3]}")
    by_flavour = collections.Counter({name: 0.0 for name in ("LVT", "RVT", "SLVT")})
    by_class = collections.Counter()
    for name in standard_cells:
        value = leakage[corner].get(name, 0.0)
        by_flavour[flavour(cells[name][0])] += value
        by_class[classes[name]] += value
    by_flavour["total"] = sum(by_flavour.values())
    leakage_by_flavour[corner] = dict(by_flavour)
    leakage_by_class[corner] = dict(by_class)

# The kit's leakage follows the state of each pin. Sign-off's table at TT carries the workload's
# states, so its sum shows how far the fixed duty of our sessions moves the figure.
workload_leakage_tt = sum(signoff_power[name][1] for name in standard_cells)

# Area by class, fillers and macros left out. Sign-off's cell area leaves the taps out too.
area_classes = collections.Counter()
count_classes = collections.Counter()
for name, cell_class_name in classes.items():
    if cell_class_name == "macros":
        continue
    area_classes[cell_class_name] += cells[name][2]
    count_classes[cell_class_name] += 1
area_total = sum(area for name, area in area_classes.items() if name != "taps")
count_total = sum(count for name, count in count_classes.items() if name != "taps")
area_agrees = abs(area_total - signoff_figures["cell_area_um2"]) <= AREA_TOLERANCE_UM2
print(f"{'AGREE' if area_agrees else 'DIFFER'} cell area: {area_total:.2f} um2 here, "
      f"{signoff_figures['cell_area_um2']:.2f} um2 in sign-off's report")
if not area_agrees:
    failures.append(f"cell area is {area_total:.2f} um2, sign-off's report {signoff_figures['cell_area_um2']:.2f} um2")
if count_total != signoff_figures["placed_cells"]:
    failures.append(f"{count_total} cells counted, sign-off placed {signoff_figures['placed_cells']:g}")

# Vt mix, counted as scripts/vt_mix.tcl counts it
vt_count = collections.Counter(flavour(cells[name][0]) for name in standard_cells)
slvt_pct = 100.0 * vt_count["SLVT"] / len(standard_cells)

# Sign-off's checks
checks = report.get("checks", {})
check_states = {}
for check in SIGNOFF_CHECKS:
    if check not in checks:
        failures.append(f"sign-off's report has no check {check}")
        continue
    check_states[check] = checks[check]["status"]
    for item in checks[check]["items"]:
        if re.match(r"(hold/(func|shift)/FF|slew/)", item["name"]):
            check_states[f"{check}:{item['name']}"] = item["status"]

# Figures file
figures = {
    "database": arguments.odb,
    "database_sha256": odb_hash,
    "signoff": arguments.signoff,
    "command": arguments.command,
    "signoff_figures": {name: signoff_figures[name] for name in SIGNOFF_FIGURES},
    "signoff_checks": check_states,
    "power_mw": {**{name: round(value, 6) for name, value in power_classes.items()},
                 "standard cells": round(standard_cell_power, 6), "total": round(power_total, 6)},
    "power_corner": "TT, sign-off's workload activity",
    "leakage_mw": {corner: {name: round(value, 6) for name, value in values.items()}
                   for corner, values in leakage_by_flavour.items()},
    "leakage_by_class_mw": {corner: {name: round(value, 6) for name, value in values.items()}
                            for corner, values in leakage_by_class.items()},
    "leakage_TT_workload_states_mw": round(workload_leakage_tt, 6),
    "leakage_corners": liberty_corners,
    "leakage_activity": "fixed duty of 0.5 at every input, carried through the cells by the timer",
    "area_um2": {**{name: round(value, 5) for name, value in sorted(area_classes.items())}, "total": round(area_total, 5)},
    "cells": {**dict(sorted(count_classes.items())), "total": count_total},
    "fillers": {"count": fillers[0], "area_um2": round(fillers[1], 5)} if fillers else None,
    "hold_cells": {"total": len(delay_cells), "by_origin": dict(sorted(hold_origin.items())),
                   "by_master": dict(sorted(hold_masters.items()))},
    "kill_slack_SS_ps": {pin: value for pin, (value, _) in sorted(kill.items())},
    "kill_startpoints": {pin: start for pin, (_, start) in sorted(kill.items())},
    "vt_cells": {**{name: vt_count.get(name, 0) for name in ("LVT", "RVT", "SLVT", "SRAM")},
                 "slvt_pct": round(slvt_pct, 3)},
}

document = {}
if os.path.exists(figures_file):
    with open(figures_file) as handle:
        try:
            document = json.load(handle)
        except json.JSONDecodeError:
            document = {}
    if document.get("commit") != arguments.commit:
        document = {}
revisions = document.get("revisions", {})
revisions[arguments.revision] = figures
document = {
    "generated": f"generated by scripts/power_area.py (make power-area) from the databases of commit {arguments.commit}; "
                 "each revision names its command",
    "commit": arguments.commit,
    "revisions": dict(sorted(revisions.items())),
}
with open(figures_file, "w") as handle:
    json.dump(document, handle, indent=1)
    handle.write("\n")

# Table
print(f"\nRevision {arguments.revision}, {arguments.odb}")
print("workload power, TT (mW)")
for name, value in figures["power_mw"].items():
    print(f"  {name:36s} {value:9.3f}")
for corner in CORNERS:
    values = leakage_by_flavour[corner]
    print(f"standard-cell leakage at {corner} (uW): " + ", ".join(
        f"{name} {values[name] * 1e3:.2f}" for name in ("LVT", "RVT", "SLVT", "total")))
print("cell area (um2)")
for name, value in figures["area_um2"].items():
    print(f"  {name:36s} {value:9.2f}  {figures['cells'].get(name, '')}")
print(f"hold cells: {figures['hold_cells']['total']}, " +
      ", ".join(f"{name} {count}" for name, count in figures["hold_cells"]["by_origin"].items()))
print("byp_kill slack at SS (ps): " + ", ".join(f"{value:+.1f}" for value in figures["kill_slack_SS_ps"].values()))
print(f"SLVT share: {slvt_pct:.2f}% of {len(standard_cells)} cells")

if failures:
    print("\n".join(f"FAIL {failure}" for failure in failures))
    sys.exit(1)
print(f"power-area: {figures_file} written (revision {arguments.revision})")
