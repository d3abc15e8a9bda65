# rbu: read-barrier load unit

`rbu` sits beside the four load pipes of a managed-runtime server core. It tests every loaded reference for a stale
color in the cycle after it arrives, kills the speculative bypass of a bad one, and then corrects it in the
background: it finds the page state in a per-pipe barrier TLB, looks the object up in a 1,024-entry forwarding cache
when the page is relocating, and writes the corrected reference back to the ROB. It is a flat ASAP7 hard block at
900 MHz with 11 SRAM macros, and this repository holds everything from the specification to the GDS.

![Final layout at depth 41: pipe registers in blue along the west pins, replay queue in orange, correction pipeline in green, miss registers in red, macros in grey](runs/layout_final.png)

The block is **signed off**: `make signoff` at depth 41 gave `SIGNOFF PASS rbu: 28 passed` (`runs/signoff.rst`), and
`signoff/pending` is empty. The RTL is frozen at `REPLAY_DEPTH` 41 and the outline with it (a 102.816 x 205.2 um
die). A later RTL change needs a reason from a report, a review finding or a failing test.

## Targets and results

Runs are named as in `runs/runs.csv`, and `runs/signoff.csv` holds the figures that sign-off compares later runs
against. Figures through the SRAM macros rest on their typical-only view and are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| references checked per cycle | at least 4.0 | 4.000 | `signoff-d41`, `test=workload` | 9765f01 |
| forwarding lookups per cycle | at least 1.0 | 1.000 (0.239 with mixed traffic, not held to 1.0) | `signoff-d41`, `test=workload` | 9765f01 |
| bench runs on the RTL | all pass | 11 of 11 (also at depths 24 and 45; one check fails at 48) | `signoff-d41` | 9765f01 |
| bench runs on the final netlist | all pass from every start state | 11 of 11, from three seeds and all ones | `signoff-d41` | 9765f01 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff-d41` | 9765f01 |
| mutants | 85% caught, 70% of control | 29 of 30, 19 of 20 | `signoff-d41` | 9765f01 |
| setup at SS, func, 900 MHz | no violation | +7.95 ps (TNS 0) | `signoff-d41` | 9765f01 |
| hold at FF, both modes | no violation | +3.72 ps (TNS 0) | `signoff-d41` | 9765f01 |
| setup, shift | no violation | +1,058 ps at SS | `signoff-d41` | 9765f01 |
| port registers near the mean arrival | 5% of the period (55.5 ps) | 50.7 ps | `signoff-d41` | 9765f01 |
| clock-pin slew at TT | at most 60 ps | 43.6 ps | `signoff-d41` | 9765f01 |
| data slew | Liberty's 320 ps | 291 ps worst | `signoff-d41` | 9765f01 |
| placed cells | about 48,000 | 47,956 | `signoff-d41` | 9765f01 |
| starting utilization | 53% | 52.4% at the floorplan, 56.4% routed | `signoff-d41` | 9765f01 |
| SLVT share | at most 28% | 0.47% | `signoff-d41` | 9765f01 |
| static IR drop | at most 3% per rail | 2.27% VDD, 1.99% VSS | `signoff-d41` | 9765f01 |
| DRC, at macro pins too | zero | 0 DRC, 0 router violations | `signoff-d41` | 9765f01 |
| M7 bands | left empty | no shape on a reserved track in the GDS | `signoff-d41` (`check_m7_bands.py`) | 9765f01 |
| TLB pin strips | free of other logic | 0 cells of other logic | `signoff-d41` (`check_floorplan.tcl`) | 9765f01 |
| power, workload | estimate | 68.2 mW, 58.2 mW of it the macros' stated figures | `signoff-d41` | 9765f01 |
| outline | about twice as tall as wide | die 102.816 x 205.2 um, core 101.088 x 203.04 um, frozen | `signoff-d41` | e1eef57 |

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
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `postroute`, `finish`, `gds` | flow stages, each saving a database under `build/rbu/` |
| `make signoff` | rebuilds the block to GDS and runs the whole sign-off with our own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make scan-shift`, `xcheck` | scan shift through every chain, and the four-state reset simulation |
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

The block is one flat level, so flat timing across a hierarchy does not apply. Where `signoff` cannot judge an item,
the item stays in `signoff/pending` and our own smallest check stands in.
