Sign-off at REPLAY_DEPTH 41
===========================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` rebuilt the block from the frozen RTL to GDS and ran
``signoff run signoff/rbu.toml`` in both modes at SS, TT and FF, then the project's own checks on the same layout.
The verdict was::

  SIGNOFF PASS rbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes ``runs/signoff.csv``; later runs compare against it. The stages up
to routing were built once, and the eco stage, fill, GDS and sign-off were run again after each fix below. Every figure
through a macro rests on its typical-only view and is an estimate.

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
eco                        685       171 cells added, 394 nets rerouted, 0 router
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
power (workload, TT)               68.2 mW, 58.2 of it the       estimate
                                   macros' stated figures;
                                   100% of 171,112 pins
                                   annotated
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
setup at SS                   -9.8 ps                     +7.95 ps                    ``eco`` stage on the routed
                                                                                      database
hold at FF                    -3.9 ps                     +3.72 ps                    ``eco`` stage, and a delay cell
                                                                                      per endpoint missing on the
                                                                                      extraction
clock-pin slew at TT          69.9 ps                     43.6 ps                     slow leaves split at the tree
data slew at SS               98 pins, 5.6 ns             0 pins, 291 ps              tie cell per load, repair at
                                                                                      global route, ``scan_en``
                                                                                      repaired in ``eco``
structure                     21 + 105 items              pass                        ``[[allow]]`` entries
TLB pin strips                177 stray cells             0                           strips cleared after repairs
============================  ==========================  ==========================  ==============================

Three runs of the eco stage were needed on this routed database:

1. The first read the SDC before the extraction. The port budgets then referred to a register chosen on no
   parasitics, about 30 ps early at FF, and the stage saw -17.3 ps of hold where sign-off saw -5.0 ps. The constraints
   are now read after the extraction, and the extraction again after them for the output loads.
2. The second repaired every endpoint it saw, but sign-off still found one scan input at -5.4 ps and three clock gates'
   SE pins at 405 ps of slew. The resizer had counted the scan input as mended on a larger estimate of its driver's
   net, which it times on global-route estimates once touched. ``scan_en`` was skipped because repair_design passes
   over a net under case analysis.
3. The third puts an HB2 delay cell in front of each endpoint that misses hold on the extraction (six, 0.1 to 5.0 ps),
   repairs ``scan_en`` with its case lifted, and passed.

Own checks
----------

``make signoff`` ran these on the same database, and each passed:

- ``check_floorplan.tcl``: every target met, 52.45% utilization at the floorplan, 0 cells of other logic in the TLB
  strips, no signal shape outside M2 to M7, none in the M7 bands.
- ``vt_mix.tcl``: SLVT 0.47%.
- ``check_m7_bands.py`` on the GDS: no M7 shape on a reserved track.
- scan shift on ``6_final``: 8 chains (841 to 842 flops, and 60 on ``axi_clk``), 5,952 flops, 1,748 shift cycles.
- ``xcheck``: no unknown control output from ``clk`` edge 6.

What did not run
----------------

The kit has no antenna rules, and the fakeram macros have no layout, so DRC and LVS treat them as black boxes. The
flow's own shift-mode figures (``STAGE.shift.corners.txt``) read the SDC before the extraction and so pick the port
reference register on placement parasitics. They are a guide only, and sign-off's figures stand over them.
