#!/usr/bin/env python3
"""Worst slack per path group of a final database, in both modes at SS, TT and FF, as a reStructuredText table."""
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import subprocess
import sys

MODES = {"func": "constraints/rbu.func.sdc", "shift": "constraints/rbu.shift.sdc"}
CORNERS = ["SS", "TT", "FF"]

# agreement with sign-off's worst slack, in ps; the table prints two decimals
TOLERANCE_PS = 0.05

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--parasitics", help="folder of sign-off's SS.spef, TT.spef and FF.spef")
parser.add_argument("--spef", help="the flow's extraction, used where sign-off's is missing or of another database")
parser.add_argument("--report", help="sign-off's report.json of the same database")
parser.add_argument("--out", required=True)
parser.add_argument("--openroad", default="openroad")
parser.add_argument("--jobs", type=int, default=2)
arguments = parser.parse_args()

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
os.makedirs(arguments.out, exist_ok=True)
failures = []


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off's report and parasitics belong to the database it was given, so they are used only
# when that database is this one.
odb_hash = sha256(arguments.odb)
report = None
if arguments.report:
    if not os.path.exists(arguments.report):
        failures.append(f"no sign-off report {arguments.report}")
    else:
        with open(arguments.report) as handle:
            report = json.load(handle)
        hashes = [value for name, value in report.get("inputs", {}).items() if name.endswith(".odb")]
        if odb_hash not in hashes:
            failures.append(f"{arguments.report} was made from another database than {arguments.odb}")
            report = None

spefs = {}
for corner in CORNERS:
    own = os.path.join(arguments.parasitics, f"{corner}.spef") if arguments.parasitics else ""
    if report is not None and own and os.path.exists(own):
        spefs[corner] = (own, "sign-off's extraction")
    elif arguments.spef and os.path.exists(arguments.spef):
        spefs[corner] = (arguments.spef, "the flow's extraction")
    else:
        failures.append(f"no parasitics for {corner}")
if failures:
    print("\n".join(f"FAIL {failure}" for failure in failures))
    sys.exit(1)
for corner in CORNERS:
    print(f"{corner}: {spefs[corner][0]} ({spefs[corner][1]})")


# The kit's ICG view gives the falling clock arc a condition that disables the default arc when
# the gate is held open, as scan_en holds it in shift mode, so no rising edge would pass the gate.
# The condition is dropped in copies, as sign-off does, or gated registers lose their clock in shift.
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
            failures.append(f"{name}: no ICG arc condition to drop")
        with open(os.path.join(mended, name), "w") as handle:
            handle.write(text)
if failures:
    print("\n".join(f"FAIL {failure}" for failure in failures))
    sys.exit(1)


def run(mode, corner):
    name = f"{mode}.{corner}"
    environment = dict(os.environ, ODB=os.path.abspath(arguments.odb), SPEF=os.path.abspath(spefs[corner][0]),
                       MODE=mode, CORNER=corner, SDC=os.path.join(root, MODES[mode]), MENDED_LIBS=mended,
                       OUT=os.path.join(arguments.out, f"{name}.tsv"))
    with open(os.path.join(arguments.out, f"{name}.log"), "w") as log:
        status = subprocess.run([arguments.openroad, "-no_splash", "-no_init", "-threads", "1", "-exit",
                                 os.path.join(root, "scripts", "margins.tcl")],
                                env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=root).returncode
    return name, status


sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
for name in [f"{mode}.{corner}.tsv" for mode, corner in sessions]:
    if os.path.exists(os.path.join(arguments.out, name)):
        os.remove(os.path.join(arguments.out, name))
with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
    for name, status in pool.map(lambda session: run(*session), sessions):
        print(f"{name}: {'done' if status == 0 else f'FAILED (exit {status}), see {name}.log'}")
        if status:
            failures.append(f"{name} exited with {status}")

# Results
slack = {}
titles = {}
for mode, corner in sessions:
    path = os.path.join(arguments.out, f"{mode}.{corner}.tsv")
    if not os.path.exists(path):
        failures.append(f"no results {path}")
        continue
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                failures.append(f"unparsed line in {path}: {line.strip()}")
                continue
            _, _, group, side, value, start, end = fields
            slack[(mode, group, side, corner)] = (float(value), start, end)
            titles.setdefault(group, None)

# group titles, in the order that margins.tcl defines them
with open(os.path.join(root, "scripts", "margins.tcl")) as handle:
    for line in handle:
        words = line.split('"')
        if line.startswith("group ") and len(words) > 2:
            titles[line.split()[1]] = words[1]
titles["all"] = "all paths"

columns = [("max", corner) for corner in CORNERS] + [("min", corner) for corner in CORNERS]
headings = [f"Setup {corner}" for corner in CORNERS] + [f"Hold {corner}" for corner in CORNERS]
lines = [f".. generated by scripts/margins.py (make margins) from {os.path.basename(arguments.odb)}", ""]
for mode in MODES:
    rows = []
    for group in [name for name in titles if name != "all"] + ["all"]:
        cells = []
        for side, corner in columns:
            if (mode, group, side, corner) not in slack:
                failures.append(f"{mode} {group} {side} at {corner}: no figure")
                cells.append("missing")
            else:
                cells.append(f"{slack[(mode, group, side, corner)][0]:+.2f}")
        if group in titles and titles[group]:
            rows.append([titles[group]] + cells)
    widths = [max(len(row[index]) for row in rows + [["Path group"] + headings]) for index in range(len(headings) + 1)]
    rule = " ".join("=" * width for width in widths)
    lines += [f"Worst slack in ps, {mode} mode", "", rule,
              " ".join(text.ljust(width) for text, width in zip(["Path group"] + headings, widths)), rule]
    lines += [" ".join(text.ljust(width) if index == 0 else text.rjust(width)
                       for index, (text, width) in enumerate(zip(row, widths))) for row in rows]
    lines += [rule, ""]

table = os.path.join(arguments.out, "margins.rst")
with open(table, "w") as handle:
    handle.write("\n".join(lines))
print("\n".join(lines))

# Worst paths at SS for setup and FF for hold
for mode in MODES:
    for side, corner in (("max", "SS"), ("min", "FF")):
        for group in titles:
            if (mode, group, side, corner) in slack:
                value, start, end = slack[(mode, group, side, corner)]
                print(f"{mode} {corner} {'setup' if side == 'max' else 'hold '} {group:12s} {value:+8.2f} ps  {start} -> {end}")

# Agreement with sign-off
if report is not None:
    figures = report.get("figures", {})
    for mode, corner in sessions:
        for side, key in (("max", "setup"), ("min", "hold")):
            figure = f"{key}_slack_{mode}_{corner}_ns"
            if figure not in figures:
                failures.append(f"sign-off's report has no {figure}")
                continue
            theirs = figures[figure] * 1000.0
            ours = slack.get((mode, "all", side, corner), (None,))[0]
            if ours is None:
                continue
            agrees = abs(ours - theirs) <= TOLERANCE_PS
            print(f"{'AGREE' if agrees else 'DIFFER'} {mode} {corner} {key}: {ours:+.2f} ps here, {theirs:+.2f} ps in sign-off's report")
            if not agrees:
                failures.append(f"{mode} {corner} {key} differs from sign-off's report")
else:
    print("NOTE no sign-off report of this database was given, so the figures are not compared")

if failures:
    print("\n".join(f"FAIL {failure}" for failure in failures))
    sys.exit(1)
print(f"margins: {table} written")
