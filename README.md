# rbu: read-barrier load unit

`rbu` sits beside the four load pipes of a managed-runtime server core. It tests every loaded reference for a stale
color in the cycle after it arrives, kills the speculative bypass of a bad one, and then corrects it in the
background: it finds the page state in a per-pipe barrier TLB, looks the object up in a 1,024-entry forwarding cache
when the page is relocating, and writes the corrected reference back to the ROB. It is a flat ASAP7 hard block at
900 MHz with 11 SRAM macros, and this repository holds everything from the specification to the placed database.

![Placement: pipe registers in blue along the west pins, replay queue in orange, correction pipeline in green, miss registers in red, macros in grey](runs/layout_place.png)

The block is **not signed off**. It has been taken through placement. The clock tree, routing, GDS and the full
sign-off run are the next stage, so the rows below that need a routed layout are still open.

## Targets and results

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| references checked per cycle | at least 4.0 | 4.000 | `make bench`, run `test=workload` | 05843ed |
| forwarding lookups per cycle | at least 1.0 | 1.000 (0.227 with mixed traffic, not held to 1.0) | `make bench`, run `test=workload` | 05843ed |
| bench runs on the RTL | all pass | 10 of 10 | `make bench` | 05843ed |
| clock | 900 MHz (1.111 ns) at SS, 5% OCV, 35 ps | placed WNS +5.6 ps, TNS 0 (ideal clocks, estimate through macros) | `place-d44` in runs/runs.csv | df0b3b0 |
| placed cells | about 48,000 | 46,866 at `REPLAY_DEPTH` 44 | `place-d44` | df0b3b0 |
| starting utilization | 53% | 53.4% (cells, taps and macros) | `place-d44` | df0b3b0 |
| SLVT share | at most 28% | 0.01% | `make vt-mix` on `place-d44` | df0b3b0 |
| outline | about twice as tall as wide | die 104.544 x 209.52 um, not frozen yet | `place-d44` | df0b3b0 |
| M7 bands | left empty | 9 bands blocked, 0 shapes in them (placed) | `make check-floorplan` | df0b3b0 |
| port budgets, uncertainty, derates | as specified | early sign-off: sdc, constrained, exceptions pass | `make early` | df0b3b0 |
| setup and hold after routing, both modes | no violation | not run yet | | |
| static IR drop | at most 3% per rail | not run yet | | |
| DRC at macro pins | zero | not routed yet | | |

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD with its ASAP7 platform in `$FLOW_HOME`, Verilator 5, KLayout's Python module (`$PYTHON_EXE`), Python 3 and
GNU make. `make model` also needs the Debian package `rumur` and a C compiler.

## Test command

```
make ci
```

This is what `.ci/run` runs. It checks the lock, design.json and every bench run, runs the mutants, coverage and the four-state reset simulation, takes the flow
through synthesis, floorplan, global placement (with the flow's own gates and their self-test) and detailed
placement, runs `signoff run --early` on the placed database, holds it to the floorplan, scan and Vt-mix targets, and shifts a pattern through every scan chain.
Its last line counts the steps that passed and failed.

## Other targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place` | flow stages, each saving a database under `build/rbu/` |
| `make bench`, `mutants`, `coverage` | sign-off's function checks on the RTL |
| `make early`, `check-floorplan`, `vt-mix` | checks on the placed database |
| `make model` | the two Murphi models of the replay, fill and flush rules (outside CI) |
| `make flow-congestion`, `flow-image` | global-routing estimate and a layout picture |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`) |
| `rtl/`, `sim/` | SystemVerilog RTL, and our own simulation models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench, with its plan |
| `models/` | Murphi models |
| `constraints/` | one SDC per mode |
| `flow/`, `scripts/` | the Tcl flow and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |

Figures through the SRAM macros rest on their typical-only timing view, derated by 10%, and are estimates. The block
is one flat level, so flat timing across a hierarchy does not apply.
