# rbu: read-barrier load unit

`rbu` sits beside the four load pipes of a managed-runtime server core. It tests every loaded reference for a stale
color in the cycle after it arrives, kills the speculative bypass of a bad one, and then corrects it in the
background: it finds the page state in a per-pipe barrier TLB, looks the object up in a 1,024-entry forwarding cache
when the page is relocating, and writes the corrected reference back to the ROB. It is a flat ASAP7 hard block at
900 MHz with 11 SRAM macros, and this repository holds everything from the specification to the GDS.

![Final layout of the base revision, every cell colored by its unit: the four pipe slices in blue along the west pins beside their TLB macros, the replay queue in orange, the correction pipeline in green, the miss registers in red, the forwarding-cache macros outlined](runs/layout_final.png)

Release 1.1 (commit 7ac3b57) is **signed off** in both revisions. It rebuilds the base for power and area on release
1.0.1's RTL (frozen at `REPLAY_DEPTH` 41), outline, macros, M7 bands and pins. Its flow reads the corrected clock-gate
view and the RVT views in every stage, clones the clock gates next to their flops on one tree per clock, sizes each
clock leaf to its load, stitches the scan chains again by clock leaf, and recovers leakage and area after routing with
the clock, `scan_en`, reset, tester and kill paths left out. Revision A, the base, gave `SIGNOFF PASS rbu: 30 passed`,
and revision B, which adds the second good-color mask GOOD_MASK_B as a functional ECO on the base's routed and
recovered database, gave `SIGNOFF PASS rbu_eco: 31 passed`. From a fresh
clone with an empty `build/`, `make signoff` rebuilt both revisions in 123 minutes with every own check passed
and all 13 of the release's own targets met, and `signoff run --release` then passed on both configurations
(`runs/release.rst`). Its targets are in `doc/spec.rst`, its baseline and results in `runs/power-area.rst`, its tree
trials in `runs/clock-tree-1.1.rst` and its recovery runs in `runs/recover-1.1.rst`.

Release 1.1 moves the clock insertion delay: `clk` arrives about 108 ps earlier at SS than in release 1.0.1, so a
chip balanced to release 1.0.1 must balance the block again (`doc/integration.rst`). Pins, supply straps and bands
are release 1.0.1's. Release 1.0.1 was commit 70f9c34 and release 1.0 was commit b33a02c, and each builds from its commit.

## Targets and results

Release 1.1's figures come from its rebuild in a fresh clone (run `release-1.1-build`), which gave every figure of
the recorded build again (runs `build-1.1-signoff-a` and `build-1.1-record-b`, `runs/release.rst`). Release 1.0.1's
figures are in `runs/release.rst` and `runs/power-area.rst`. Runs are named as in `runs/runs.csv`, and
`runs/signoff.csv` holds the figures that sign-off compares later runs against. Figures through the SRAM macros rest
on their typical-only view and are estimates.

| Target | Specification | Revision A | Revision B |
|---|---|---|---|
| references checked per cycle | at least 4.0 | 4.000 (`test=workload`) | 4.000 (`test=workload`) |
| forwarding lookups per cycle | at least 1.0 | 1.000 (0.239 with mixed traffic) | 1.000 (0.236 with mixed traffic) |
| bench runs on the RTL | all pass | 11 of 11 | 12 of 12 (with `test=masks`) |
| bench runs on both netlists | all pass from every start state | 11 of 11, three seeds and all ones | 12 of 12, three seeds and all ones |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% |
| mutants | 85% caught, 70% of control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 |
| setup at SS, func, 900 MHz | no violation | +8.25 ps (TNS 0) | +10.46 ps (TNS 0) |
| hold at FF, both modes | no violation | +7.0 ps (TNS 0) | +6.9 ps (TNS 0) |
| setup, shift | no violation | +1,058 ps at SS | +1,059 ps at SS |
| `byp_kill` slack at SS, pipes 0 to 3 | positive (445 ps output budget) | +240.7, +228.7, +235.5, +171.2 ps | +229.2, +202.6, +233.7, +132.1 ps |
| port registers near the mean arrival | 5% of the period (55.5 ps) | 39.8 ps | 39.9 ps |
| clock-pin slew at TT | at most 60 ps | 40.7 ps | 40.7 ps |
| data slew | Liberty's 320 ps | 301.3 ps worst | 301.3 ps worst |
| placed cells | about 48,000 | 45,556 | 45,694 |
| starting utilization | 53% | 52.4% at the floorplan, 54.2% routed | 52.4% at the floorplan, 54.2% routed |
| die area | at most 21,098 um2 | 21,097.8 um2 | 21,097.8 um2 |
| SLVT share | at most 28% | 0.13% | 0.15% |
| static IR drop | at most 3% per rail | 2.27% VDD, 1.99% VSS | 2.27% VDD, 1.99% VSS |
| DRC, at macro pins too | zero | 0 (21,149 stock-rule markers not judged) | 0 (21,178 stock-rule markers not judged) |
| M7 bands | left empty | no shape on a reserved track | no shape on a reserved track |
| TLB pin strips | free of other logic | 0 cells of other logic | 0 cells of other logic |
| power, workload | estimate | 67.1 mW, 58.2 mW of it in the macros | 67.1 mW, 58.2 mW of it in the macros |
| ECO: instances moved | at most 300 | | 0 (138 cells added, 8 resized, macros and clock tree unchanged) |
| ECO: equivalence | proven against the changed RTL | | `equiv` and `rtl` pass against revision B |
| scan chains | every flop on a chain | 8 chains, 5,952 flops | 8 chains, 5,972 flops |

Release 1.1's own targets, judged by `make release-targets` against release 1.0.1's figures in the rebuild (run
`release-1.1-build`, with the same figures as `build-1.1-power-area`, `runs/power-area.rst`). Revision A is judged and
revision B given beside it, except for the kill slack, which is revision B's:

| Target of release 1.1 | Release 1.0.1 | Revision A | Revision B | Verdict |
|---|---|---|---|---|
| hold cells, every `HB` and hold-repair cell | 2,534 | 866 | 900 | met (at most 1,267) |
| clock skew, sign-off's figure | 114 ps | 77.0 ps | 77.0 ps | met (at most 80) |
| port-register skew | 50.7 ps | 39.8 ps | 39.9 ps | met (at most 45) |
| workload power at TT | 68.21 mW | 67.07 mW (standard cells 8.84) | 67.07 mW | met (at most 67.2) |
| clock network power at TT | 3.847 mW | 3.069 mW (-20.2%) | 3.068 mW | met (15% lower) |
| standard-cell leakage at SS, no macros | 621.2 uW | 189.5 uW (-69.5%) | 191.0 uW | met (40% lower) |
| cell area | 6,514.9 um2 | 6,199.3 um2 | 6,216.9 um2 | met (at most 6,450) |
| setup at SS, func | +7.95 ps | +8.25 ps | +10.46 ps | met (at least +5) |
| `byp_kill` at SS, worst pipe | +111.4 ps (B) | +171.2 ps | +132.1 ps | met (at least +100, B) |
| hold at FF both modes, slew, SLVT share | met | met, 0.13% SLVT | met, 0.15% SLVT | met |
| abstract pins and exposed supply straps | | equal to 1.0.1's | equal to 1.0.1's | met |

Every target above is met in both revisions of release 1.1, and `signoff/pending` is empty. The hand-off timing
models carry the specification's 5% OCV and agree with the block's own netlist within 5 ps in both modes and both
revisions (`doc/integration.rst`). The abstract routes in a one-instance top with every pin reached and every M7 band
crossed, and the bench passes at every accepted depth (`make bench-depths`, in CI and in `make signoff`).

The weaknesses we know of:

- The workload power meets its target by only 0.13 mW (`runs/power-area.rst`).
- Revision B's ECO repairs its kill paths on placement estimates, with a margin calibrated on one run
  (`runs/recover-1.1.rst`).
- The recovery's trim of RVT cells on paths under 8 ps found none in the release build, so it has acted only on a
  trial copy.
- The models' scalar input arcs hold within 5 ps only for input edges up to about 17 ps (`doc/integration.rst`).
- The trial top must guide the L2 buses onto their tracks, because OpenROAD's global router sees M7 closed over the
  whole block (`runs/views-ocv.rst`).
- Within one bench run, a queue one entry shallower than `REPLAY_DEPTH` cannot be told from a one-entry error in
  admission. Only `make bench-depths` catches it (`tb/plan.rst`).

## Tools

The project needs these installed tools: the `signoff` command (the project's sign-off), Yosys with `read_slang`,
OpenROAD with its ASAP7 platform in `$FLOW_HOME`, Verilator 5, KLayout's Python module (`$PYTHON_EXE`), Python 3 and
GNU make. `make model` also needs the Debian package `rumur` and a C compiler.

## Test command

```
make ci
```

This is what `.ci/run` runs. It checks the lock, design.json and every bench run of both revisions, runs the bench at
every accepted queue depth, the mutants, coverage and the four-state reset simulation, holds the committed abstracts
to release 1.0.1's pins with the bad inputs of that check, takes the flow through synthesis, floorplan, global
placement (with the flow's own gates and their self-test) and detailed placement, runs `signoff run --early` on the
placed database, holds it to the floorplan, scan and Vt-mix targets, and shifts a pattern through every scan chain.
The flow steps and the RTL steps share no build files and run in two lanes side by side (`scripts/ci.sh`); a
step that does not report counts as failed. Its last line counts the steps that passed and failed. A fresh clone ran
it in 12 minutes at 4 threads beside a full rebuild (run `ci-clone-17`).

## Other targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `postroute`, `finish`, `gds` | flow stages, each saving a database under `build/rbu/` |
| `make signoff` | rebuilds both revisions from a clean checkout to GDS, revision B's ECO included, runs `signoff run` on `signoff/rbu.toml` and `signoff/rbu_eco.toml` and every own check on each final database and its views, prints both verdict lines last, and fails if either revision fails |
| `make base-signoff` | revision A alone: its build to GDS, its views, its sign-off and our own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make scan-shift`, `xcheck` | scan shift through every chain, and the four-state reset simulation |
| `make bench`, `mutants`, `coverage` | sign-off's function checks on the RTL |
| `make early`, `check-floorplan`, `vt-mix` | checks on the placed database |
| `make revb-src`, `revb-bench`, `revb-mutants`, `revb-coverage` | revision B's sources from `eco/` and sign-off's function checks on them |
| `make revb-synth`, `eco`, `eco-finish`, `eco-gds` | revision B: its synthesis for equivalence, the ECO on the base's routed database, fill and GDS under `build/revb/` |
| `make eco-signoff` | revision B alone: its views, its whole sign-off (`signoff/rbu_eco.toml`) and our own checks on its final database |
| `make views`, `views-check`, `views-save` | hand-off views (GDS, LEF, Liberty with OCV for `func` at SS, TT and FF and for `shift` at SS and FF, netlists, SPEF, SDC per mode), their check against the netlist, and the committed copy in `views/` |
| `make abstract-check`, `abstract-cases` | the abstract routed in a one-instance top, and the same check on its bad inputs |
| `make bench-depths` | the whole bench on the RTL at `REPLAY_DEPTH` 24, 32, 41 and 48 |
| `make recover`, `recover-cases` | leakage and sizing recovery on the routed database (`5_recover.odb`, the start of fill and of revision B's ECO), and its gates on a database broken on purpose (`runs/recover-1.1.rst`) |
| `make power-area`, `release-targets`, `power-area-cases` | power by class, leakage by flavour, area and hold cells of a final database with its sign-off run, release 1.1's targets against release 1.0.1's figures, and their bad inputs |
| `make abstract-pins`, `abstract-pins-cases` | the abstract's outline, pins, supply straps and M7 obstruction against release 1.0.1's, and its bad inputs |
| `make scan-chains-cases` | the tree stage's scan chain check on bad copies of its database |
| `make pictures`, `margins` | the layout pictures in `runs/`, and the worst slack of every path group at every corner |
| `make model` | the two Murphi models of the replay, fill and flush rules (outside CI) |
| `make flow-congestion`, `flow-image` | global-routing estimate and a layout picture |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`), integration notes (`integration.rst`) |
| `eco/` | revision B: the RTL and bench patches, its design.json, and the make rules of its ECO |
| `views/` | committed hand-off abstracts and timing models of both revisions (`views/rbu/`, `views/revb/`), generated by `make views` |
| `rtl/`, `sim/` | SystemVerilog RTL, and our own simulation models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench, with its plan |
| `models/` | Murphi models |
| `constraints/` | one SDC per mode |
| `flow/`, `scripts/` | the Tcl flow and the project's own checks |
| `signoff/` | sign-off configurations of both revisions (`rbu.toml`, `rbu_eco.toml`) and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |

The block is one flat level, so flat timing across a hierarchy does not apply. Where `signoff` cannot judge an item,
the item stays in `signoff/pending` and our own smallest check stands in.
