# rbu: read-barrier load unit

`rbu` sits beside the four load pipes of a managed-runtime server core. It tests every loaded reference for a stale
color in the cycle after it arrives, kills the speculative bypass of a bad one, and then corrects it in the
background: it finds the page state in a per-pipe barrier TLB, looks the object up in a 1,024-entry forwarding cache
when the page is relocating, and writes the corrected reference back to the ROB. It is a flat ASAP7 hard block at
900 MHz with 11 SRAM macros, and this repository holds everything from the specification to the GDS.

![Final layout of the base revision, every cell colored by its unit: the four pipe slices in blue along the west pins beside their TLB macros, the replay queue in orange, the correction pipeline in green, the miss registers in red, the forwarding-cache macros outlined](runs/layout_final.png)

Release 1.2 (commit bb32c67) is **signed off** in all three revisions. It adds 44 groups of spare cells to the base
and a third revision. Revision C sets CTRL bit 1, NO_INSTALL, which keeps new entries out of the forwarding cache,
and it is made from those spares on revision B's final database by connections alone, changing only M1 to M4 and V1
to V3. `make signoff` rebuilt all three revisions from a fresh clone in 151 minutes, bit for bit the recorded build,
with every own check passed and all 13 of release 1.2's targets met, and `signoff run --release` then gave
`SIGNOFF PASS rbu: 30 passed`, `SIGNOFF PASS rbu_eco: 31 passed` and `SIGNOFF PASS rbu_revc: 31 passed`
(`runs/release.rst`). The spare mix, the metal-only edit and release 1.2's targets are in `doc/spec.rst`, revision
C's record in `runs/revc.rst` and the recorded build in `runs/build-1.2.rst`. Release 1.2 moves the clock insertion
delay about 12 ps earlier at SS against release 1.1 (`doc/integration.rst`).

Release 1.1 was commit 7ac3b57, release 1.0.1 commit 70f9c34 and release 1.0 commit b33a02c, and each builds from
its commit. Pins, supply straps and bands are release 1.0.1's in every release since.

## Targets and results

Release 1.2's figures come from its fresh-clone rebuild (run `release-1.2-build`, `runs/release.rst`), which equals its
recorded build (runs `build-1.2-record-a`, `-b` and `-c2`, `runs/build-1.2.rst` and `runs/revc.rst`); release 1.1's are
in `runs/release.rst` and `runs/power-area.rst`. Runs are named as in `runs/runs.csv`, and `runs/signoff.csv` holds the
figures that sign-off compares later runs against. The rows for shift setup, starting utilization, SLVT share, IR drop,
DRC at macro pins and the M7 tracks come from a rebuild of the same three layouts (run `release-1.2-rebuild`,
`runs/rebuild-1.2.rst`), whose sign-off found its timing models and abstracts equal to the committed ones and its
recorded figures equal to release 1.2's. Figures through the SRAM macros rest on their typical-only view and are
estimates.

| Target | Specification | Revision A | Revision B | Revision C |
|---|---|---|---|---|
| references checked per cycle | at least 4.0 | 4.000 (`test=workload`) | 4.000 | 4.000 |
| forwarding lookups per cycle | at least 1.0 | 1.000 (0.239 with mixed traffic) | 1.000 (0.236) | 1.000 (0.236) |
| bench runs on the RTL | all pass | 11 of 11 | 12 of 12 (with `test=masks`) | 12 of 12 (with `test=no_install`) |
| coverage | 90% of lines and branches | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants | 85% caught, 70% of control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 |
| setup at SS, func, 900 MHz | no violation | +8.38 ps (TNS 0) | +5.22 ps (TNS 0) | +5.22 ps (TNS 0) |
| hold at FF, both modes | no violation | +7.55 ps | +7.55 ps | +7.55 ps |
| setup at SS, shift, 100 MHz | no violation | +1,058.9 ps (`release-1.2-rebuild`) | +1,058.9 ps | +1,058.9 ps |
| `byp_kill` slack at SS, pipes 0 to 3 | positive (445 ps output budget) | +252.2, +235.6, +187.8, +174.8 ps | +212.4, +210.8, +182.7, +123.9 ps | +212.4, +210.8, +182.7, +123.9 ps |
| port registers near the mean arrival | 5% of the period (55.5 ps) | 40.6 ps | 40.0 ps | 39.9 ps |
| placed cells | about 48,000 | 46,145 (535 spares) | 46,280 | 46,280 |
| die area | at most 21,098 um2 | 21,097.8 um2 | 21,097.8 um2 | 21,097.8 um2 |
| starting utilization | 53% | 52.45% at the floorplan, whose core the flow sizes at 53% (`release-1.2-rebuild`) | A's floorplan | A's floorplan |
| SLVT share | at most 28% of cells | 0.11% (`release-1.2-rebuild`) | 0.13% | 0.13% |
| static IR drop per rail, 1.5 mW per 64x28 macro and 6 mW per 256x128 | at most 3% | 2.27% VDD, 1.99% VSS (`release-1.2-rebuild`) | 2.27%, 1.99% | 2.27%, 1.99% |
| DRC at macro pins | zero | 0: the router's checker finds no marker on the die, and the deck none in its 47 sampled windows of 231 (`release-1.2-rebuild`) | 0, the same | 0, the same |
| reserved third of the M7 tracks | no shape in the GDS | 0 shapes in the 9 bands of 64 tracks every 192 (`release-1.2-rebuild`) | 0 | 0 |
| scan chains | every flop on a chain | 8 chains, 5,999 flops (47 spare) | 8 chains, 6,019 flops | 8 chains, 6,019 flops |
| ECO | at most 300 moved, equivalence proven | | 135 added, 0 moved, 8 resized | 0 added, moved, resized or swapped; 14 spares, 28 nets |

Release 1.2's own targets, judged against release 1.1's recorded figures:

| Target of release 1.2 | Release 1.1 | Release 1.2 | Verdict |
|---|---|---|---|
| spare area, tie cells included | | 55.4 um2 | met (at most 124.0) |
| spare coverage | | every register within 17.8 um (`clk`) and 14.6 um (`axi_clk`) of a spare flop of its clock | met (20 um) |
| setup at SS, func, A | +8.25 ps | +8.38 ps | met (at least +5) |
| hold at FF, both modes, A, B and C | met | +7.55, +7.55, +7.55 ps | met |
| clock skew / port-register skew, A | 77.0 / 39.8 ps | 73.6 / 40.6 ps | met (80 / 45) |
| hold cells, A | 866 | 910 | met (at most 1,267) |
| workload power at TT, A | 67.07 mW | 67.17 mW | met (at most 67.3) |
| standard-cell leakage at SS, no macros, A | 189.5 uW | 194.6 uW | met (at most 199.0) |
| cell area, A | 6,199.3 um2 | 6,260.1 um2 | met (at most 6,450) |
| `byp_kill` at SS, worst pipe, B and C | +132.1 ps (B) | +123.9 ps in both | met (at least +100) |
| revision C signed off, no mask above M4 changed | | `SIGNOFF PASS rbu_revc: 30 passed`; `frozen` found no change on M5 to M9, V4 to V9 and Pad | met |
| abstract pins and supply straps, A, B and C | equal | equal to release 1.0.1's | met |

The weaknesses we know of:

- The router checks spacing against special wiring but not the corner and end-of-line keep-out rules of M1 to M4.
  Revision C's route therefore lays every held net's metal on those layers down again as obstructions, and checks
  its own result with the router's checker around each changed net (`runs/revc.rst`). A rule that the router's
  checker does not know is left to sign-off's `drc`, which samples 47 of the die's 231 windows.
- The workload power meets its target by 0.13 mW (`runs/power-area.rst`).
- Revision B's ECO repairs its kill paths on placement estimates, with a margin calibrated on one run, and revision B's
  setup slack is +5.2 ps on the release 1.2 base.
- Revision C's read-data net of `s_axi_rdata[1]` keeps revision B's upper wiring, which now ends unused at an M4
  landing, so that no mask above M4 changes (`runs/revc.rst`).
- The recovery's SLVT step has acted once, on one path that the new tree left short (`runs/build-1.2.rst`).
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

This is what `.ci/run` runs. It checks the lock, design.json and every bench run of all three revisions, runs the
bench at every accepted queue depth, the mutants, coverage and the four-state reset simulation, holds the committed
abstracts to release 1.0.1's pins with the bad inputs of that check, takes the flow through synthesis, floorplan,
global placement (with the flow's own gates and their self-test) and detailed placement with the spare groups,
checks that every spare flop is on a chain with its scan enable on `scan_en`, runs `signoff run --early` on the
placed database, holds it to the floorplan, scan and Vt-mix targets, and shifts a pattern through every scan chain.
The flow steps and the RTL steps share no build files and run in two lanes side by side (`scripts/ci.sh`); a step that
does not report counts as failed. Its last line counts the steps that passed and failed. A fresh clone ran it in 16.6
minutes at 4 threads beside revision C's route and sign-off, 15 of 15 steps passed (run `ci-clone-20`), and in 25.7
minutes alone on a machine with 2.0 GHz cores (run `ci-clone-22`).

## Other targets

| Target | What it does |
|---|---|
| `make synth`, `floorplan`, `global-place`, `place`, `cts`, `route`, `postroute`, `finish`, `gds` | flow stages, each saving a database under `build/rbu/` |
| `make signoff` | rebuilds all three revisions from a clean checkout to GDS, revision B's ECO and revision C's metal-only edit included, runs `signoff run` on `signoff/rbu.toml`, `rbu_eco.toml` and `rbu_revc.toml` and every own check on each final database and its views, judges the release's targets, prints the three verdict lines last, and fails if any revision fails |
| `make base-signoff` | revision A alone: its build to GDS, its views, its sign-off and our own checks (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make scan-shift`, `xcheck` | scan shift through every chain, and the four-state reset simulation |
| `make bench`, `mutants`, `coverage` | sign-off's function checks on the RTL |
| `make early`, `check-floorplan`, `vt-mix` | checks on the placed database |
| `make revb-src`, `revb-bench`, `revb-mutants`, `revb-coverage` | revision B's sources from `eco/` and sign-off's function checks on them |
| `make revb-synth`, `eco`, `eco-finish`, `eco-gds` | revision B: its synthesis for equivalence, the ECO on the base's routed database, fill and GDS under `build/revb/` |
| `make eco-signoff` | revision B alone: its views, its whole sign-off (`signoff/rbu_eco.toml`) and our own checks on its final database |
| `make revc-src`, `revc-bench`, `revc-mutants`, `revc-coverage`, `revc-cases` | revision C's sources from `eco/`, sign-off's function checks on them, and the bench against bad RTL copies |
| `make revc-synth`, `revc-edit`, `revc-route`, `revc-report`, `revc-gds` | revision C: its synthesis for equivalence, the metal-only edit on revision B's final database, the route and splice of the changed nets with the router's rule check on them, its timing in both modes at SS and FF, and GDS under `build/revc/` |
| `make revc-check-case` | the route's rule check on the same edit routed without the mirrored obstructions, where it must fail (`runs/revc.rst`) |
| `make revc-signoff` | revision C alone: its views, its whole sign-off (`signoff/rbu_revc.toml`) and our own checks |
| `make check-spares ODB=...`, `spares-scan`, `spares-cases`, `pictures-spares` | the spare groups against their plan, the spare flops' chains at placement, the check on four bad copies, and the picture in `runs/layout_spares.png` |
| `make views`, `views-check`, `views-save` | hand-off views (GDS, LEF, Liberty with OCV for `func` at SS, TT and FF and for `shift` at SS and FF, netlists, SPEF, SDC per mode), their check against the netlist, and the committed copy in `views/` |
| `make abstract-check`, `abstract-cases` | the abstract routed in a one-instance top, and the same check on its bad inputs |
| `make bench-depths` | the whole bench on the RTL at `REPLAY_DEPTH` 24, 32, 41 and 48 |
| `make recover`, `recover-cases` | leakage and sizing recovery on the routed database (`5_recover.odb`, the start of fill and of revision B's ECO), and its gates on a database broken on purpose (`runs/recover-1.1.rst`) |
| `make power-area`, `release-targets`, `power-area-cases` | power by class, leakage by flavour, area and hold cells of a final database with its sign-off run, release 1.2's targets against release 1.1's figures, and their bad inputs |
| `make abstract-pins`, `abstract-pins-cases` | the abstract's outline, pins, supply straps and M7 obstruction against release 1.0.1's, and its bad inputs |
| `make scan-chains-cases` | the tree stage's scan chain check on bad copies of its database |
| `make pictures`, `margins` | the layout pictures in `runs/`, and the worst slack of every path group at every corner |
| `make model` | the Murphi models of the replay, fill and flush rules, and of the installs with NO_INSTALL (outside CI) |
| `make flow-congestion`, `flow-image` | global-routing estimate and a layout picture |

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification (`spec.rst`), ports and registers (`interface.rst`), review table (`design_review.rst`), integration notes (`integration.rst`) |
| `eco/` | revisions B and C: the RTL and bench patches, their design.json files, and the make rules of the ECO and the metal-only edit |
| `views/` | committed hand-off abstracts and timing models of the three revisions (`views/rbu/`, `views/revb/`, `views/revc/`), generated by `make views` |
| `rtl/`, `sim/` | SystemVerilog RTL, and our own simulation models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench, with its plan |
| `models/` | Murphi models |
| `constraints/` | one SDC per mode |
| `flow/`, `scripts/` | the Tcl flow and the project's own checks |
| `signoff/` | sign-off configurations of the three revisions (`rbu.toml`, `rbu_eco.toml`, `rbu_revc.toml`) and the locked limits |
| `runs/` | table of runs and a record of each run that decided something |

The block is one flat level, so flat timing across a hierarchy does not apply. Where `signoff` cannot judge an item,
the item stays in `signoff/pending` and our own smallest check stands in.
