Leakage and sizing recovery on the routed database
==================================================

The recovery stage (``make recover``, ``flow/scripts/recover.tcl``) runs on the routed database after the post-route
repair. It swaps cells to RVT where setup at SS keeps a guard of 15 ps on the flow's extraction, downsizes cells with
25 ps to spare, and leaves out the clock network, the ``scan_en`` and reset trees, the testers and every cell on a path
to ``byp_kill``, each found by query. It then repairs design rules with ``scan_en``'s case lifted, repairs hold in
both modes, places the new and resized cells, and routes the nets whose pins changed. An RVT swap keeps the footprint
and every pin shape (the kit's RVT and LVT LEFs differ only in their implant layers), so a swapped cell's nets keep
their wires.

Figures
-------

The stage ran twice. Run ``recover-1.0.1`` took a copy of release 1.0.1's routed database, with the RVT views read
into the session, and run ``build-1.1-recover`` took the rebuilt base of release 1.1 (clock tree of
``runs/clock-tree-1.1.rst``). Figures are the stage's own, on the flow's extraction.

==========================================  ======================  ======================
Figure                                      ``recover-1.0.1``       ``build-1.1-recover``
==========================================  ======================  ======================
cells left out (clock, scan_en, reset,      1,706 / 109 / 42 /      822 / 106 / 43 /
tester, kill)                               233 / 427               230 / 423
cells swapped LVT to RVT                    39,245                  38,275
cells resized                               1,137                   1,278
leakage at SS without macros, before/after  621.2 / 250.3 uW        568.6 / 190.1 uW
cell area, before/after                     6,514.9 / 6,490.8 um2   6,232.5 / 6,206.4 um2
setup WNS at SS, func, before/after         +8.0 / +7.5 ps          +7.3 / +8.4 ps
hold WNS at FF, func, before/after          +3.7 / +6.0 ps          +1.7 / +7.8 ps
``byp_kill`` at SS, worst pipe, after       +164.7 ps               +142.4 ps
data slew, worst                            289.3 ps                308.5 ps
nets routed again                           2,048                   2,250
router violations at the end                0                       0
wall time                                   27 min at 4 threads     21 min at 8 threads
==========================================  ======================  ======================

What failed
-----------

Sign-off of the recovered base (``make signoff`` at commit 2306c6f, run ``build-1.1-signoff-recovered``) failed on
the layout although the stage's router ended with no violation::

  FAIL  routing      5 of 21 items passed, 418 s
          fail rules/Min_Area/M2: 12563 in .../routing/violations.txt: _00004_ at 3.213 2.241 um, ...
          fail rules/Corner_Spacing/M3: 4388 in .../routing/violations.txt: ...
  FAIL  drc          2 of 9 items passed, 513 s
          fail rule/V1.M2.EN.2: 11935 of 'enclosure of V1 by M2 on one side : 5nm' ...
  FAIL  lvs          6 of 7 items passed, 196 s
          fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS ...
  SIGNOFF FAIL rbu (not signed off): 26 passed; failed: routing, drc, lvs, record

Timing, power, clocks, electrical and IR passed on the same run (setup +8.4 ps, hold +7.8 ps, workload power
67.216 mW, cell area 6,206.4 um2). Revision B's ECO on the recovered database stopped in detailed routing::

  Error: ld_value[212] 2 pin not visited #guides = 6
  Error: checkConnectivity break, net ld_value[212]

with 8,832 such lines, where the ECO on release 1.0.1's routed database had none. The detailed router started the
recovery's own routing with 17,667 violations for 2,250 rerouted nets (the post-route repair started with 544 for 91
nets) after it rebuilt the pin access of 424 cell patterns, and so the swapped cells' wiring is the first suspect. The
cause was not found at first, and the stage was kept out of the base until it was.

The cause: the database was written after extraction
----------------------------------------------------

The recovered database's DEF held 731 patch rectangles where the post-route database held 89,638, and its wires were
one continuous path per net where the router writes separate segments. Extraction orders each net's wires and drops
the router's patches, which are the min-area and via-enclosure pads on M2, and the recovery stage wrote its database
after extraction, where the route and post-route stages write theirs before it (their comment says why). The 12,563
min-area and 11,935 enclosure markers were those patches, and the ECO's router, which reads the ordered wires back,
found the pins unconnected. The pin shapes of the swapped cells were never at fault.

The stage now writes ``5_recover.routed.odb`` before extraction and renames it once its gates have passed. Run
``build-1.1-signoff-recovered2`` (``make signoff`` on the same base with the recovery in the chain) passed routing,
drc and lvs, and sign-off of revision A ended OPEN with only ``rebuilt`` and ``record`` open: workload power
67.216 mW, clock network 3.199 mW, leakage at SS 190.1 uW, setup +9.07 ps, hold at FF +7.83 ps.

Revision B on the recovered base
--------------------------------

The same run's ECO ended in its own timing report with setup at -54.7 ps at SS on 53 endpoints: every path ran from
``u_pipe3.mask_b_copy[3]`` or ``u_pipe3.load_value[63]`` through the kill logic into the TLB controls
(``u_backend.u_tlb_ctrl.victim``) and the TLB macros' address and enable pins. Their cells past the kill logic had
taken RVT with the base's 15 ps guard, and revision B's mask logic then added its 58 to 70 ps. The kill group covered
only the paths to ``byp_kill``. Three changes followed, each tried on a copy of the rebuilt base's routed database
(``recover-kg3``, 6 threads):

- Every cell that the testers and the kill cells feed, up to the next registers, is left out (792 cells; 2,052 left out
  in all). The forward cone of the mask copies alone is 424 cells, all inside it.
- The kill paths are repaired against their output delay raised by 170 ps. The repair resized 6 cells and took pipe 3
  from +141.6 to +180.9 ps and pipe 2 from +155.2 to +173.5 ps at the end of the stage.
- The same copy failed the stage's setup floor at 3.4 ps on ``u_backend.u_correction.m_kill``: an ``AND3x1`` and an
  ``AND4x1`` in RVT, driving 13 fF, on a path that had kept the swap guard before the nets around it were routed again
  (the first full run had 17.4 ps on the same endpoint). A trim after extraction now takes the RVT cells on paths
  under 8 ps at SS back to their old flavour, in the session and in the routed database. On that copy's database it
  took 5 cells back, 3.4 to 8.3 ps.

Revision B's ECO on the trimmed copy (``eco-kg3``, 4 threads) added 135 cells and moved none. Its own timing at SS
read +8.4 ps of setup, where the ECO on the first recovered base read -54.7 ps, and the kill slacks +222.7, +201.2,
+171.3 and +120.1 ps (pipe 3 had +83.7 ps on the base without recovery). These are the flow's figures on a trial copy;
the base's own run is ``build-1.1-candidate`` below.

The recovered base
------------------

The candidate base (tree ``tree-1.1-shrink5``, run ``build-1.1-candidate``) took the stage at 8 threads in 22 min:

==========================================  =========================
Figure                                      ``build-1.1-cand-recover``
==========================================  =========================
cells left out (clock, scan_en, reset,      852 / 107 / 41 / 230 /
tester, kill, downstream; all)              423 / 795; 2,084
cells swapped LVT to RVT                    37,945
cells resized                               1,245
kill repair                                 8 cells to SLVT, pipe 3 +150.1 to +176.3 ps
trim                                        none needed (+8.3 ps at SS)
leakage at SS without macros, before/after  566.5 / 189.4 uW
cell area, before/after                     6,225.4 / 6,199.3 um2
setup WNS at SS, func, before/after         +10.7 / +8.3 ps
hold WNS at FF, func, before/after          +6.0 / +7.0 ps
``byp_kill`` at SS after                    +242.2, +230.2, +237.0, +172.7 ps
==========================================  =========================

Revision A then signed off (``build-1.1-signoff-a``: ``SIGNOFF PASS rbu: 30 passed``) with sign-off's setup at
+8.25 ps and hold at +7.0 ps. Revision B's ECO on it first read +98.4 ps on pipe 3: its new mask logic joins the path
ahead of the base's last gates and three ``BUFx2`` to the pin, which the base's kill repair had not needed to touch,
and its launching copy sits on a leaf that the tree stage had delayed as early. The ECO now repairs the kill paths
itself, against their output delay raised by 135 ps on placement estimates, which read that path 18 ps faster than it
routed. It resized 8 cells and moved none, and pipe 3 routed at +132.1 ps (flow's figure, ``build-1.1-record-b``).

What was not checked: the trim found no path under 8 ps in the release build (routed WNS +8.3 ps,
``release-1.1-build``), so it has acted only on the database of ``recover-kg3``. The kill repair of the ECO reads placement estimates; its margin over the release's 100 ps rests on
the one calibration above.
