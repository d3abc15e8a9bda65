# rbu: read-barrier load unit

`rbu` sits beside the four load pipes of a managed-runtime server core. It tests every loaded reference for a stale
color in the cycle after it arrives, kills the speculative bypass of a bad one, and then corrects it in the
background: it finds the page state in a per-pipe barrier TLB, looks the object up in a 1,024-entry forwarding cache
when the page is relocating, and writes the corrected reference back to the ROB. It is a flat ASAP7 hard block at
900 MHz with 11 SRAM macros, and this repository holds everything from the specification to the GDS.

![Placement at depth 44: pipe registers in blue along the west pins, replay queue in orange, correction pipeline in green, miss registers in red, macros in grey](runs/layout_place.png)

The block is **not signed off**. The first whole sign-off run (at `REPLAY_DEPTH` 44) gave SIGNOFF FAIL with 24 checks
passed and five failed, each listed with its figure in `signoff/pending`. The depth has since been set to 41, and that
revision has been taken through the clock tree but not yet routed.

## Targets and results

Runs are named as in `runs/runs.csv`. Figures through the SRAM macros rest on their typical-only view and are
estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| references checked per cycle | at least 4.0 | 4.000 | `make bench`, `test=workload` | c3de573 |
| forwarding lookups per cycle | at least 1.0 | 1.000 (0.239 with mixed traffic, not held to 1.0) | `make bench`, `test=workload` | c3de573 |
| bench runs on the RTL | all pass | 11 of 11 (also at depths 24 and 45; one check fails at 48) | `make bench` | c3de573 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff-first` | 01e9415 |
| setup at SS, func, 900 MHz | no violation | -9.8 ps routed (one clock-gate enable); +3.8 ps after the tree at depth 41 | `signoff-first`, `cts-d41` | 01e9415 |
| hold at FF, both modes | no violation | -3.9 ps routed (three scan-in pins) | `signoff-first` | 01e9415 |
| setup and hold, shift | no violation | +1,052 ps setup at SS, hold as func | `signoff-first` | 01e9415 |
| port registers near the mean arrival | 5% of the period (55.5 ps) | 43.9 ps | `signoff-first` | 01e9415 |
| clock-pin slew at TT | at most 60 ps | 69.9 ps on 6 pins | `signoff-first` | 01e9415 |
| data slew at SS | Liberty's 320 ps | 98 pins over, led by one tie net (5.6 ns) | `signoff-first` | 01e9415 |
| placed cells | about 48,000 | 47,920 after the tree at depth 41; 50,501 routed at depth 44 | `cts-d41`, `signoff-first` | 01e9415 |
| starting utilization | 53% | 53.4% placed, 56.8% routed (depth 44) | `place-d44`, `signoff-first` | df0b3b0, 01e9415 |
| SLVT share | at most 28% | 0.59% | `signoff-first` | 01e9415 |
| static IR drop | at most 3% per rail | 2.25% (15.7 mV) | `signoff-first` | 01e9415 |
| DRC, at macro pins too | zero | 0 DRC, 0 router violations | `signoff-first` | 01e9415 |
| M7 bands | left empty | 9 bands, no shape in them in the GDS | `signoff-first` (`check_m7_bands.py`) | 01e9415 |
| power, workload | estimate | 68.5 mW, 58.3 mW of it the macros' stated figures | `signoff-first` | 01e9415 |
| outline | about twice as tall as wide | die 102.8 x 205.2 um at depth 41, not frozen | `place-d41` | 01e9415 |
| placed setup at SS, ideal clocks | within 5% of the period (-56 ps) | +6.8 ps at depth 41 (44,381 cells, 8 threads); +58.2 ps in a 4-thread trial; +5.6 ps at depth 44 | `ci-clone-2`, `place-d41`, `place-d44` | 665e0b4, 01e9415, df0b3b0 |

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
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `finish`, `gds` | flow stages, each saving a database under `build/rbu/` |
| `make signoff` | rebuilds the block to GDS and runs the whole sign-off with our own checks |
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
