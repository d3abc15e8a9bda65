Release 1.2 build: spare cells, revision B again, revision C
===========================================================

This build adds the spare groups to release 1.1's flow, rebuilds revision A from placement, applies revision B's ECO
again and makes revision C on it. It ran from the committed flow in steps (``make recover``, ``make eco-gds``,
``make revc-gds``), each stage redone when its inputs changed, and was signed off with ``make base-signoff``,
``make eco-signoff`` and ``make revc-signoff`` with ``SIGNOFF_ARGS=--record`` (run ``build-1.2-record``). It is not
yet the fresh-clone rebuild that a release needs.

Spares at placement and in the tree
-----------------------------------

On release 1.1's global placement the spare step placed 44 groups of 12 or 13 cells (535 in all, 55.4 um2, 2.71 uW
at SS) and left placement's figures exactly as they were: WNS +36.0 ps, hold -11.8 ps before the tree, the same
slack in every path group, and 0.04% more global-routing congestion (run ``spares-trial``, a copy of the build
folder). The tree stage's scan reorder took all 5,999 flops, the 47 spare flops among them, and the shift simulation
passed on all eight chains. The tree itself came out different: three more clock-gate clones, clock skew at SS 9 ps
higher in the flow's own figure, and WNS 2.7 ps lower.

Recovery and the SLVT step
--------------------------

Post-route repair left one path at -0.03 ps, from ``u_pipe3.enq_valid``, whose port leaf the tree had delayed twice
(46.5 and 30.7 ps before the mean arrival), to the enable of ``clock_gate_clone_69``, which sits near the root. After
recovery's own rerouting the path was at -1.9 ps, and the recovery failed its setup floor of 5 ps. The trim could not
help, since none of the path's cells had been swapped::

  recover: trim round 1, 10 cells back to their old flavour, WNS at ss -1.9 ps
  setup WNS -1.9 ps at ss func, floor 5 ps

A first SLVT step took every LVT cell of every path under the trim target to SLVT: 106 cells, WNS +8.2 ps, but
leakage at SS of 205.7 uW against the target of 199.0. The step now tries each LVT cell of the worst path and keeps
the one that gains its endpoint the most. It moved one buffer::

  recover: SLVT step 1, place4027 to SLVT, endpoint -1.9 to 9.8 ps, WNS at ss 8.4 ps

Revision B's ECO and the pin pockets
------------------------------------

On the new base, revision B's ECO routed one of its mask-copy nets along the west edge of the die, with two M4 jogs
0.024 um beside the pins ``ld_value[132]`` and ``ld_value[153]``. ``views_lef.py`` rejects a shape of another net
in a pin's pocket, so revision B's views failed. Obstructions over the pockets' sides at the pockets' full width
clashed with every pin at the wide-shape spacing (over 1,000 markers in the first iteration). Strips 0.024 um wide and
0.040 um from the pin keep other nets 0.088 um away at the narrow spacing, and the ECO now checks that no rerouted net
lies in a pocket. The ECO then rerouted 241 nets with no marker and no net in a pocket.

Revision C
----------

``runs/revc.rst`` gives the edit, its masks and its timing. Its first sign-off run failed ``electrical`` on slew: the
spare flop's QN drove the three write-enable gates 130 um away (0.69 ns at SS), and one spare buffer beside it still
gave 0.41 ns. A second buffer half way brought every pin under the limit. The same run failed ``lvs``, because the
DEF for the GDS was written after extraction, which orders the wires and drops the router's patches; it is now
written first. The run after both fixes failed only ``routing`` and ``drc``, on M3 corner spacing between the new
routes and neighbours that were held as special wiring (``runs/revc.rst``), and ``make release-targets`` then met
12 of the 13 targets::

  PENDING metal_only  revision C signed off, no mask above M4      sign-off FAIL, frozen pass, 18 items
  release-targets: 12 of 13 met, 1 missed and listed pending, 0 missed, 0 without a figure

The route now gives the router every held net's metal on M1 to M4 as obstructions of the same shape and checks its
own result (``runs/revc.rst``). Revision C's record was made again on that route (runs ``revc-corner-2`` and
``build-1.2-record-c2``): ``SIGNOFF PASS rbu_revc: 30 passed``, every own check passed, and ``make release-targets``
met all 13 targets. The table gives revision C's figures from that record.

Results
-------

=========================================  ==================  ==================  ==================
Figure                                     Revision A          Revision B          Revision C
=========================================  ==================  ==================  ==================
sign-off                                   PASS, 29 passed     PASS, 30 passed     PASS, 30 passed
setup at SS, func                          +8.38 ps            +5.22 ps            +5.22 ps
hold at FF, both modes                     +7.55 ps            +7.55 ps            +7.55 ps
clock skew / port-register skew            73.6 / 40.6 ps      73.6 / 40.0 ps      73.6 / 39.9 ps
workload power at TT                       67.173 mW           67.169 mW           67.170 mW
standard-cell leakage at SS                194.6 uW            196.2 uW            196.2 uW
cell area                                  6,260.1 um2         6,277.3 um2         6,277.3 um2
placed cells                               46,145              46,280              46,280
hold cells                                 910                 945                 945
``byp_kill`` at SS, pipes 0 to 3           +252.2, +235.6,     +212.4, +210.8,     +212.4, +210.8,
                                           +187.8, +174.8 ps   +182.7, +123.9 ps   +182.7, +123.9 ps
SLVT share                                 0.11%               0.13%               0.13%
ECO                                                            135 added, 0 moved, 0 added, 14 spares,
                                                               8 resized           28 nets
=========================================  ==================  ==================  ==================

Every own check passed on all three revisions: views, check-floorplan, vt-mix, spares, m7-bands, scan-shift, xcheck,
views-check, abstract-check and abstract-pins, with bench-depths on A and macros-frozen on B and C. The abstracts of A
and B came out unchanged from release 1.1, and revision C's is revision B's.
