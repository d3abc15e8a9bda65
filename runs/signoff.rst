Sign-off at REPLAY_DEPTH 41
===========================

The base revision was signed off twice on the same layout. The first whole pass (``signoff-d41``, commit 9765f01)
built the block from the frozen RTL to GDS. The post-route repair stage was then renamed from ``eco`` to
``postroute``, so that ECO names the GOOD_MASK_B change alone, and rerun on the same routed database with the same
figures and cells (``postroute-d41``). The record below is the second pass (``signoff-base``, commit 83637e9), which
added the die-area goal of the limits and the committed hand-off views. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` brought every stage up to date, built the views and ran ``signoff run signoff/rbu.toml`` in
both modes at SS, TT and FF, then the project's own checks on the same layout. The verdict was::

  SIGNOFF PASS rbu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``, and later runs compare against it. Every
figure through a macro rests on its typical-only view and is an estimate. This layout is the frozen base from which
the GOOD_MASK_B ECO starts (``runs/eco-revb.rst``).

Build
-----

=========================  ========  ==========================================================
Stage                      Time (s)  Result
=========================  ========  ==========================================================
synthesis and database     90        43,770 cells, 92 pipe copy flops kept apart
floorplan                  57        die 102.816 x 205.2 um, 52.4% starting utilization
global placement           357       overflow 0.099
placement                  105       43,580 cells, SS setup +36.0 ps
clock tree and repair      537       47,610 cells, SS setup +1.8 ps, FF hold +4.6 ps,
                                     6 leaves split, 153 cells moved out of the TLB strips
routing                    1,789     0 overflow, 0 router violations, SS setup -9.3 ps,
                                     FF hold -5.0 ps
post-route repair          708       171 cells added, 394 nets rerouted, 0 router
                                     violations, SS setup +8.0 ps, FF hold +3.7 ps
fill and database          78
GDS                        7
=========================  ========  ==========================================================

Results
-------

=================================  ============================  ==========================
Figure                             Value                         Limit
=================================  ============================  ==========================
setup slack, func                  +7.95 ps SS, +217 ps TT,      0
                                   +271 ps FF (TNS 0)
hold slack, func and shift         +16.5 ps SS, +10.4 ps TT,     0
                                   +3.72 ps FF (TNS 0)
setup slack, shift                 +1,058 ps SS
clock-pin slew at TT               43.6 ps                       60 ps
port register skew, ``clk``        50.7 ps SS                    55.5 ps
``clk`` mean arrival               383 ps SS, 285 TT, 229 FF
data slew at SS                    291 ps worst                  320 ps
placed cells                       47,956
cell area, utilization             6,514.9 um2, 56.4% with       53% at the floorplan
                                   macros (52.4% at floorplan)
SLVT share                         0.47%                         28%
wire length                        504,017 um, none on M1
router violations, DRC             0 and 0 (20,823 markers in
                                   stock rules not judged)
static IR drop                     2.27% VDD, 1.99% VSS          3% per rail
power (workload, TT)               68.2 mW, 58.2 of it in the    estimate
                                   macros (their Liberty power
                                   and the 30 mW that the
                                   specification states); 100%
                                   of 171,112 pins annotated
die area                           21,097.8 um2                  21,098 um2
=================================  ============================  ==========================

The binding setup path runs from ``u_pipe3.enq_valid`` to a clock gate's enable (``_78675_/ENA``). The binding hold
path is a scan input (``u_miss_regs.response_data[38]`` SI) at FF, the same in both modes.

What changed since the first whole run
---------------------------------------

The first whole run (``runs/signoff-first.rst``, depth 44) failed five checks. The fixes, in the order the runs found
them:

============================  ==========================  ==========================  ==============================
Item                          First run                   This run                    Fix
============================  ==========================  ==========================  ==============================
setup at SS                   -9.8 ps                     +7.95 ps                    ``postroute`` stage on the
                                                                                      routed database
hold at FF                    -3.9 ps                     +3.72 ps                    ``postroute`` stage, and a delay cell
                                                                                      per endpoint missing on the
                                                                                      extraction
clock-pin slew at TT          69.9 ps                     43.6 ps                     slow leaves split at the tree
data slew at SS               98 pins, 5.6 ns             0 pins, 291 ps              tie cell per load, repair at
                                                                                      global route, ``scan_en``
                                                                                      repaired in ``postroute``
structure                     21 + 105 items              pass                        ``[[allow]]`` entries
TLB pin strips                177 stray cells             0                           strips cleared after repairs
============================  ==========================  ==========================  ==============================

Three runs of the post-route repair were needed on this routed database:

1. The first read the SDC before the extraction. The port budgets then referred to a register chosen on no
   parasitics, about 30 ps early at FF, and the stage saw -17.3 ps of hold where sign-off saw -5.0 ps. The constraints
   are now read after the extraction, and the extraction again after them for the output loads.
2. The second repaired every endpoint it saw, but sign-off still found one scan input at -5.4 ps and three clock gates'
   SE pins at 405 ps of slew. The resizer had counted the scan input as mended on a larger estimate of its driver's
   net, which it times on global-route estimates once touched. ``scan_en`` was skipped because repair_design passes
   over a net under case analysis.
3. The third puts an HB2 delay cell in front of each endpoint that misses hold on the extraction (six, 0.1 to 5.0 ps),
   repairs ``scan_en`` with its case lifted, and passed.

Margins by path group
---------------------

``make margins`` timed the final database one corner at a time with sign-off's own parasitics and the SDC of each
mode, and its worst figure in every column equals sign-off's. The groups are defined in ``scripts/margins.tcl``. The
kill path (``load register to byp_kill``) has 164.6 ps of setup at SS in its worst pipe (pipe 2), which is the room
that the GOOD_MASK_B change spends. Setup binds only in the enqueue group, and hold at FF is tightest on scan hops,
the fill inputs, the AXI port and the ``axi_clk`` to ``clk`` crossing.

Worst slack in ps, func mode

============================== ======== ======== ======== ======= ======= =======
Path group                     Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
============================== ======== ======== ======== ======= ======= =======
load pins to load register      +284.60  +402.22  +463.56  +31.64  +19.31   +9.28
load register to byp_kill       +164.62  +314.19  +398.37 +154.61 +106.18  +78.65
TLB read to verdict             +326.28  +477.85  +564.49 +196.17 +189.76 +186.32
verdict register to pin         +116.35  +217.32  +271.21 +121.12  +81.85  +59.95
enqueue, pipes to replay queue    +7.95  +296.53  +456.04  +43.07  +21.56  +10.24
forwarding read                 +178.83  +366.39  +472.32 +177.99 +176.75 +176.56
writeback port                  +113.36  +248.81  +323.60  +52.24  +33.55  +22.58
fill port inputs                +139.11  +231.27  +281.73  +30.59  +16.65   +5.87
fill port outputs               +276.95  +336.63  +372.15  +59.62  +37.95  +25.26
AXI4-Lite port                  +763.83  +896.47  +968.20  +26.66  +16.01   +6.12
axi_clk to clk                  +424.36  +632.28  +747.65  +58.51  +24.72   +5.64
clk to axi_clk                  +357.28  +556.75  +669.10  +57.99  +44.22  +35.17
scan shift                      +673.24  +750.80  +796.17  +16.48  +10.40   +3.72
all paths                         +7.95  +217.32  +271.21  +16.48  +10.40   +3.72
============================== ======== ======== ======== ======= ======= =======

Worst slack in ps, shift mode

============================== ======== ======== ======== ======= ======= =======
Path group                     Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
============================== ======== ======== ======== ======= ======= =======
load pins to load register     +6573.60 +6691.22 +6752.56  +31.64  +19.31   +9.28
load register to byp_kill      +6498.62 +6648.19 +6732.37 +154.61 +106.18  +78.65
TLB read to verdict            +9215.28 +9366.85 +9453.49 +196.17 +189.76 +186.32
verdict register to pin        +6560.35 +6661.32 +6715.21 +121.12  +81.85  +59.95
enqueue, pipes to replay queue +8896.95 +9185.53 +9345.04  +43.07  +21.56  +10.24
forwarding read                +9067.83 +9255.38 +9361.32 +177.99 +176.75 +176.56
writeback port                 +6502.36 +6637.81 +6712.60  +52.24  +33.55  +22.58
fill port inputs               +6638.11 +6730.27 +6780.73  +30.59  +16.65   +5.87
fill port outputs              +6775.96 +6835.63 +6871.15  +59.62  +37.95  +25.26
AXI4-Lite port                 +6541.83 +6674.47 +6746.20  +26.66  +16.01   +6.12
axi_clk to clk                 +9313.36 +9521.28 +9636.65  +58.51  +24.72   +5.64
clk to axi_clk                 +9246.28 +9445.75 +9558.10  +57.99  +44.22  +35.17
scan shift                     +6662.24 +6739.80 +6785.17  +16.48  +10.40   +3.72
all paths                      +1058.00 +1074.58 +1082.80  +16.48  +10.40   +3.72
============================== ======== ======== ======== ======= ======= =======

Own checks
----------

``make signoff`` ran these on the same database, and each passed:

- ``check_floorplan.tcl``: every floorplan target that sign-off does not judge itself was met, 52.45% utilization at
  the floorplan, macro kinds and faces, pin sides and pipe quarters, 0 cells in the halos and TLB pin strips, the M7
  bands blocked and empty, and 8 scan chains with every flop on one.
- ``vt_mix.tcl``: SLVT 0.47%.
- ``check_m7_bands.py`` on the GDS: no M7 shape on a reserved track.
- scan shift on ``6_final``: 8 chains (841 to 842 flops, and 60 on ``axi_clk``), 5,952 flops, 1,748 shift cycles.
- ``xcheck``: no unknown control output from ``clk`` edge 6.

What did not run
----------------

The kit has no antenna rules, and the fakeram macros have no layout, so DRC and LVS treat them as black boxes. The
flow's own shift-mode figures (``STAGE.shift.corners.txt``) read the SDC before the extraction and so pick the port
reference register on placement parasitics. They are a guide only, and sign-off's figures stand over them. The flow also reads the kit's clock-gate view as it
ships, in which a gate whose ``SE`` is held at 1 passes no clock edge, so the flow's shift-mode figures leave the
registers behind clock gates untimed (+21.9 ps of shift hold at SS, where sign-off, which corrects the view, reads
+16.5 ps). ``make margins`` and the views use a corrected copy as sign-off does. The flow's stages were not changed,
because the correction sits in the library list that every stage reads, and changing it would rebuild the block.
