# rbu implementation flow

The flow takes the `rbu` RTL to a placed database with Yosys and OpenROAD.
It uses the installed ASAP7 platform in place (Liberty, LEF, tracks, RC
and tap cells) and is driven by make from the repository root.

| Target | Result | Database |
|---|---|---|
| `make synth` | netlist and its database | `build/rbu/1_synth.v`, `1_synth.odb` |
| `make floorplan` | scan flops, outline, macros, pins, power grid | `build/rbu/2_floorplan.odb` |
| `make global-place` | timing-driven global placement, scan chains | `build/rbu/3_1_global.odb` |
| `make place` | port buffers, repair, legal placement, reports | `build/rbu/3_place.odb` |
| `make ci-flow` (`make ci`) | synthesis through global placement with all gates, and `flow-selftest` | as above |
| `make flow-selftest` | every gate run on a floorplan broken on purpose | |
| `make flow-congestion` | global routing estimate of the placement | `build/rbu/reports/3_place.congestion.rpt` |
| `make flow-image IMAGE_STAGE=2_floorplan` | layout picture | `build/rbu/reports/2_floorplan.png` |

Logs, wall times and reports are written to `build/rbu/logs` and
`build/rbu/reports`. Each stage reads the previous database, so a change
reruns only the stage whose inputs changed. A stage depends on a signature
in `build/rbu/signatures` that holds the hash of every input file and the
value of every setting the stage uses, so touching a file without changing
it reruns nothing.

## Settings

| Variable | Default | Meaning |
|---|---|---|
| `RTL_FILES` | `design.json` "files", else `rtl/*.sv` | RTL sources |
| `REPLAY_DEPTH` | empty, the RTL default (41) | replay queue depth for sizing trials, 24 to 48 |
| `SDC_FUNC` | `constraints/rbu.func.sdc` | functional constraints |
| `SYNTH_VT` | `L` | flavours for mapping; the first gives flops and clock buffers |
| `PLACE_VT` | `L SL` | flavours loaded for repair |
| `CORE_UTILIZATION`, `CORE_ASPECT` | 53, 2.0 | outline from the measured area |
| `CORE_AREA`, `DIE_AREA` | `0.864 1.080 101.952 204.120`, `0 0 102.816 205.2` | frozen outline, `llx lly urx ury` in um; empty to size the core from the area |
| `PLACE_DENSITY` | 0.60 | global placement target density |
| `SCAN_CHAINS` | 8 | chains, the last one for `axi_clk` |
| `SCAN_SYNC_PATTERN` | `*sync_stage1*` | synchroniser first stages, never a chain's last flop |
| `THREADS` | 8 | OpenROAD threads |

## Synthesis

Yosys reads the RTL with `read_slang`, flattens it and keeps register
names on their cells (`rename -wire`). Register enables become
`ICGx1_ASAP7_75t_L` clock gates before flop mapping. Flops map to DFFHQN
only, because DFFHQx4 has no scan twin. ABC maps for delay at the slow
corner with a 1111 ps target, in LVT only. The netlist is written as
`1_synth.v` and, for sign-off, as `synth.v`. SLVT is left to timing repair,
which keeps it below the 28% limit.

The pipes' register copies carry a keep attribute in the RTL, which the
frontend puts on their wires. Synthesis sets it on the flops that drive
those wires as well, since opt_merge would otherwise fold the four equal
copies into pipe 0's flops.

## Scan

At the floorplan every DFFHQN is rebuilt as the SDFH flop of the same drive
and flavour (`swapMaster` refuses the two because their pin counts differ),
its SE pin goes to `scan_en`, and so does the test enable of every clock
gate. The Liberty functions of both flops give QN equal to the captured
data, so the swap keeps the logic. Flops with an asynchronous reset have no
scan twin and stay off the chains. After global placement the `clk` flops
are cut into seven chains of equal length, each a horizontal stripe of the
core walked as a serpentine, and the `axi_clk` flops form the eighth chain.
The last flop of a chain is never a synchroniser's first stage and never a
flop that already drives a port. The chain order is in
`build/rbu/reports/scan_chains.txt`.

## Floorplan

The outline is frozen with the RTL: a 102.816 x 205.2 um die and a
101.088 x 203.04 um core. It was sized from the cell area after the scan
swap plus the macro area at 53% utilization and an aspect of 2:1, rounded
to 0.432 um in x and 2.16 um in y, and the flow still does that when
`CORE_AREA` and `DIE_AREA` are set empty. Both ways give the same floorplan
database for the frozen RTL. The x budget of the plan is given for a 102 um
core and scales with the core width.

| Region | x (um, 102 um core) | Contents |
|---|---|---|
| pipe slices | 0 to 28 | TLB pairs at x 8, pins west |
| queue and control | 28 to 49.6 | AXI4-Lite pins below it |
| tag macro | 51.6 to 68.3 | mid-height, mirrored (MY), pins east |
| channel | 68.3 to 78.3 | writeback pins above it |
| data macros | 78.3 to 95.0 | data0 flush north, data1 flush south |
| fill strip | 97 to 102 | fill pins east |

On a narrower core the data column keeps the fill strip's scaled width from
the east edge, since the macros do not shrink. Macro origins are snapped to
0.432 um in x and 2.16 um in y, so every macro pin lies on an M4 track and
row edges stay clean. Each TLB pair keeps at least 2 um between its macros.
Rows are cut 2 um around the macros and taps are placed every 25 um, with
a tap cell at both ends of every row segment.

The L2 bus bands are 64 M7 tracks every 192 tracks from the die's west
edge (4.096 um every 12.288 um; the M7 tracks start at 0.016 um). Each band
is an M7 routing obstruction over the die height.

In front of each TLB pin face the strip from the core edge to the macro,
over the macro's height, is a hard placement blockage. No logic is placed
there, so the strip stays free for the hold buffers of the macro inputs
(about five for each input). The rest of each slice, up to x 28, carries
partial blockages at 50% for the tester logic and for the cells of the
later ECO. The detailed placer takes partial blockages for hard ones and
then cannot legalise the slices, so they are removed once global placement
has used them. The hard pin face blockages stay in the placed database and
must be removed by the stage that inserts the hold buffers. The `cts`
stage removes them before hold repair. Legalisation then moves port and
hold buffers of the load path into the strips, so after the repair the
stage pushes every cell that is not on a TLB net, or on a buffer chain
from one, out of the strips with blockages put back for one legalisation
and the TLB's own cells held in place. The `route` and `postroute` stages do
the same after their repairs, and all three fail if a cell is left.

## Pins

| Edge | Layer | Ports |
|---|---|---|
| west | M4 | per pipe in its quarter, pipe 0 north: `ld_valid`, `ld_value`, `ld_ref`, `ld_tag`, `byp_kill`, `vd_replay`, `vd_trap`, `vd_tag` |
| north | M5 | `wb_*`, centred on the channel |
| east | M4 | `fill_*`, over 90% of the height |
| south | M5 | `scan_*`, `clk`, `rst_n`, `axi_clk`, `axi_rst_n` west of x 28, `s_axi_*` from 28 to 49.6 |

## Power grid

| Layer | Shape | Width, pitch (um) |
|---|---|---|
| M1, M2 | rails on the rows | 0.018, 0.54 |
| M5 | vertical straps | 0.12, 5.4 |
| M6 | horizontal straps | 0.288, 5.4 |
| M7 | one VDD and one VSS strap in each gap between bands, block pins | 0.544, 12.288 |

Every macro master and orientation has its own macro grid of M5 straps at
a 2.4 um pitch across its body, with vias down to each M4 supply stripe and
up to M6. The V6 arrays use a 0.078 um cut pitch, because pdngen's default
puts the cuts 34 nm apart where the deck wants 45.

## Gates

Each stage fails, and leaves `NAME.failed.odb`, when one of its checks fails.
The results are in `build/rbu/reports/STAGE.checks.txt`.

| Check | Stages | Fails on |
|---|---|---|
| macros | all | a macro outside the core, off the manufacturing grid or the M4 pitch, not fixed, overlapping, or in another orientation |
| supplies | all | a supply pin off its net, `check_power_grid` on VDD or VSS, a macro M4 stripe with fewer than two vias |
| bands | floorplan | a supply shape or pin on M7 inside a band |
| taps | floorplan, place | a row or placed cell more than 30 um from a tap |
| blockages | place | a placed cell on a hard placement blockage |
| strips | cts, route, postroute | a cell of other logic in front of a TLB pin face |
| leaf_slew | cts | a clock leaf whose pins read over 45 ps at SS |
| constraints | all | any `check_setup` item; at the floorplan only the open scan inputs (`*/SI`) are allowed |
| log | all | an STA warning that an SDC object matched nothing, or any tool error (`check_log.py`) |

STA-1111 is not an error: the platform's RVT fast view of XOR, XNOR and HA
cells splits their arcs differently from the slow view.

STA-1140 is not an error either: the macros have one Liberty view, which is
read for both corners.

## Clock tree, routing and GDS

| Target | Result | Database |
|---|---|---|
| `make cts` | `scan_en` buffered, one tie cell per load, trees for `clk` and `axi_clk`, SRAM clocks on register leaves, `axi_clk` balanced to `clk`, setup and hold repair | `4_cts.odb` |
| `make route` | global route (fails on any overflow), one repair round, detailed route, extraction | `5_1_grt.odb`, `5_route.odb` |
| `make postroute` | setup and hold repair against the routed extraction, incremental global and detailed route, extraction | `5_postroute.odb`, `5_postroute.spef` |
| `make finish` | fill, `global_connect`, final database and DEF | `6_final.odb`, `final.def` |
| `make gds` | GDS streamed with the platform's layer map, fakerams as black boxes | `final.gds` |
| `make signoff` | all of the above, `signoff run` in both modes at SS, TT and FF, and our own checks | |

The SRAM clock pins are taken off before `clock_tree_synthesis`, which would otherwise give them a tree of their own
that arrives well before the flops, and each is then driven by a buffer of its own from the nearest ungated leaf.
`axi_clk` has only 60 sinks, so BUFx12 stages are added at its root until its mean arrival at SS is within half a
buffer of `clk`'s. Leaves take at most 16 sinks within 20 um. A leaf whose clock pins read over 45 ps at SS with
placement parasitics is split in two, the copy taking the same inputs and the far half of the sinks, because such a
leaf read over 60 ps at TT once routed. The stage fails if a leaf is still over 45 ps, and the stage fails if the leaves of a slice's register
copies would exceed 60 ps of slew at SS with the four flops that the second-mask change adds. After the tree the
constraints are read again, so the port budgets count from the tree's mean arrival. 

The `postroute` stage reads the routed database and the router's own extraction, which gives the same worst setup and
hold endpoints as sign-off to the picosecond. The constraints are read after the extraction, because the port
budgets refer to the register nearest the mean clock arrival, and that register is chosen when the SDC is read. The
stage repairs slew and capacitance (on `scan_en` too, with its case analysis lifted for the step), setup with a
10 ps margin at SS and hold with 6 ps at FF, then hold in shift mode with that mode's constraints read over func's.
Each endpoint that missed hold on the extraction also gets a delay cell of its own after the repair, because the
resizer times a net that it has touched on a larger estimate and can count such an endpoint as mended when it is
not. Only new and resized cells are legalised, the rest being locked for the step. Nets whose pins, cells or places
changed lose their wires and are routed again incrementally. When the router stops on a pin that has lost its access
point beside an edit (DRT-1231), or leaves violations against old wires, those nets are also unrouted and the router
runs again, at most four times.

The runs are recorded in `runs/clock-tree.rst`, `runs/clock-tree-rebuild.rst` (a rebuilt tree that was tried and
not kept), `runs/route.rst`, `runs/signoff-first.rst` and `runs/signoff.rst`.

## Revision B: the GOOD_MASK_B ECO

| Target | Result | Database |
|---|---|---|
| `make revb-src` | copy of `rtl/`, `tb/`, `model/`, `sim/` with `eco/rtl.patch` and `eco/tb.patch` applied | `build/revb/src/` |
| `make revb-bench`, `revb-mutants`, `revb-coverage` | sign-off's function checks on revision B's RTL | |
| `make revb-synth` | the flow's synthesis of revision B, the reference for equivalence | `build/revb/synth.v` |
| `make eco` | the edit on the base's `5_postroute.odb`, legalisation of new cells with base cells locked, incremental route, extraction, and timing of base and ECO at SS, TT and FF in both modes | `build/revb/5_eco.odb`, `5_eco.spef` |
| `make eco-finish`, `eco-gds` | fill and GDS of revision B | `build/revb/6_final.odb`, `final.gds` |
| `make eco-signoff` | revision B's views, `signoff run signoff/rbu_eco.toml`, and our own checks on its final database, the four-state reset run on its RTL included | |

The stage fails if a base instance or macro moved beyond the limits, a new cell stands in a TLB pin strip, a net is
left unrouted or with a router violation, or any corner misses timing. `scripts/check_macros_frozen.tcl` compares
the macros with the base, since sign-off's `[frozen]` table has no kind for macros alone, and
`make eco-cases` shows it failing on moved macros. The runs are in `runs/eco-revb.rst`.

## Hand-off views

`make views` writes, from a final database, the GDS, a LEF abstract with the reserved M7 bands left open, Liberty
models at SS, TT and FF (each written in a session with that corner alone, from constraints without a driving cell,
with an `_early` twin that carries the early clock-to-output), the netlist with and without supplies, the extraction,
and one SDC per mode with the reference register resolved, read back alone in `sta`. `make views-check` times each
port group through the models against the netlist and extraction at SS and FF and fails on a difference over 5 ps,
and `make views-cases` shows each check failing on a bad input. `make views-save` copies the LEF and the models into
`views/rbu/`, which sign-off's `rebuilt` check compares with the ones that `make signoff` builds. Revision B's
views go to `views/revb/` (`VIEWS_FROM=build/revb VIEWS_SAVE=views/revb`).

## Own checks on the layout

`scripts/check_floorplan.tcl` holds a placed or routed database to the floorplan and scan intent that sign-off
does not see. `make check-floorplan` runs it on `3_place.odb` in CI, and `make signoff` on `6_final.odb`. What
sign-off judges itself is left to it: macros inside the die, apart and on the grid, legal placement and taps, and
signal shapes and pins above M7 (the limits set M7 as the top routing layer). Each item prints PASS or FAIL, and
the script exits with 1 if one failed or could not be measured.

| Item | Fails on | Bad input |
|---|---|---|
| `utilization` | a starting utilization outside 53% +- 3, measured on a placed database itself and, after the tree, on the same run's floorplan database, which must have the same core and macros | `floorplan_overfull.tcl` |
| `utilization_setting` | `CORE_UTILIZATION` other than 53 | `settings.tcl` |
| `macro_kind` | a macro that is neither a TLB, tag nor data macro | `macro_renamed.tcl` |
| `tlb_macros` | other than two TLB macros per pipe, each R0 with pins west, within 10 um of the west core edge and in its pipe's quarter | `macro_orientation.tcl` |
| `tag_macro`, `data_macros` | a tag macro other than MY with pins east, or a data macro other than R0 with pins west | `macro_orientation.tcl` |
| `macro_halos` | a standard cell within 2 um of a macro | `halo_cell.tcl` |
| `tlb_pin_zones` | a cell of other logic within 8 um in front of a TLB pin face | `zone_flop.tcl` |
| `pin_sides` | a port without a placed pin, or on another edge than the table of pins gives | `pin_moves.tcl` |
| `pin_groups` | a west pin outside its pipe's quarter | `pin_moves.tcl` |
| `routing_setting` | `MIN_ROUTING_LAYER` or `MAX_ROUTING_LAYER` outside M2 to M7 | `settings.tcl` |
| `m7_tracks`, `m7_band_blockages` | no M7 track grid, or a band that M7 routing blockages do not cover in full | `no_m7_tracks.tcl`, `band_blockage_removed.tcl` |
| `m7_bands_empty` | an M7 wire, via, patch, supply shape, pin or cell obstruction within spacing of a band, or a wire patch that cannot be decoded | `m7_band_shapes.tcl` |
| `scan_flops` | a flop without scan | `plain_flop.tcl` |
| `scan_chains` | a chain that forks, breaks, ends on another port or a synchroniser's first stage, or mixes clocks, and a scan flop on no chain | `chain_cut.tcl` |

The bad inputs are in `tests/cases/check_floorplan`. Each one edits a database of the build and names in its
first three lines the items it must fail, the database it edits and the settings of the check. `make
check-floorplan-cases` runs the check on each unedited database, where those items must pass, and then on each
edited one, where they must fail. It needs `2_floorplan.odb`, `3_place.odb` and `4_cts.odb` in `build/rbu`.

## Pictures and margins

`make pictures` draws `runs/layout_final.png` and `runs/layout_m7.png` from `6_final.odb` (`PICTURES_ODB`).
Synthesis keeps the hierarchy in register names only, so a cell without one takes the unit of the nearest register
or port in its fan-out, and failing that, of its driver. The clock tree is every buffer, inverter and clock gate
reached from a clock port through the others, and repair buffers are known by the names that the repair steps give
them (`place`, `hold`, `input`, `output`, `wire`, `load_slew`, `rebuffer`, `split`, `eco_hold`). The script fails if
a cell is left without a class. The M7 picture shades the reserved bands from the track grid and draws every M7
wire, via, pin and supply strap.

`make margins` times `6_final.odb` (`MARGINS_ODB`) in both modes at SS, TT and FF, one session each, and writes the
worst setup and hold slack of each path group in `scripts/margins.tcl` as a reStructuredText table in
`build/margins/margins.rst`. A group without a timed path fails the target. Sign-off's per-corner extraction is
used when its `report.json` names this database, and the worst slack of all paths must then agree with sign-off's
within 0.05 ps. A report of another database fails the target. With `MARGINS_REPORT` set empty, the flow's
extraction (`5_postroute.spef`) is used and nothing is compared. The kit's clock gate view is read
with the condition of its falling clock arc removed, as sign-off reads it, because that condition disables the
gate's rising arc when `scan_en` holds the gate open. `make check-margins-cases` shows both failures: a sign-off
report of another database (`tests/cases/margins`), and the kit's own clock gate view, with which the registers
that take the forwarding-cache read lose their clock in shift mode and that group finds no path.
