Timing models with OCV, shift models and the abstract in a top
==============================================================

The hand-off views of both revisions were written again from the signed-off databases (``build/rbu`` from commit
83637e9, ``build/revb`` from 7a15c45), which did not change. Only the views' scripts changed, so ``make views``
rebuilt the timing models and the abstract and left the netlists, extraction and GDS as they were.

Timing models
-------------

``write_timing_model`` leaves the derates out, so the earlier models were optimistic at the inputs by up to 37.6 ps
at SS with the specification's 5% OCV on both sides. The models are now written in two sessions. The first writes
the arcs without derates, and the second (``flow/scripts/views_ocv.tcl``) times the block flat with the port delays
counted from the ideal clock, once with the hand-off SDC's derates and once without. ``scripts/views_model_lib.py``
moves every setup, hold and clock-to-output arc by the slack that the derates take from its port, and scales the
insertion delay by 0.95 and 1.05. Setup arcs are measured at the slew of the specification's BUFx4 at each input.
Two traps came up on the way. OpenSTA crashed in ``enqueueRefPinInputDelays`` when the ``-reference_pin`` delays
were replaced in the session that wrote the model, so the measurement runs in a session of its own. And the model
writer times the resets as plain setup arcs, ignoring their ``set_max_delay``, so the measurement leaves that bound
out too. Before that the reset arcs were 23.2 ps optimistic at SS.

``make views-check`` (run ``views-ocv``), both revisions alike, model minus netlist slack with the OCV on both sides,
BUFx4 at the inputs and 10 fF at the outputs::

  views_check: mode func, 714 port bits, 4680 figures compared at SS FF, derate on, driver BUFx4_ASAP7_75t_L, load 10 fF
  load       hold            SS       592    -289.0    -286.7      +0.0      -3.2
  writeback  setup           SS       142     532.6     531.7      +1.5      -0.0
  PASS views_check: mode func, every figure within 5.0 ps
  views_check: mode shift, 714 port bits, 4688 figures compared at SS FF, ...
  scan en    setup           SS         2    8225.6    8225.7      +0.0      -0.1
  PASS views_check: mode shift, every figure within 5.0 ps

======================================  ============================  ==============================
OCV on both sides                       Before (``views-a``)          After (``views-ocv``)
======================================  ============================  ==============================
inputs, setup and hold                  up to +37.6 ps SS, +21.0 FF   +0.8 to -3.2 ps
outputs                                 up to +0.6 ps                 +1.5 to -0.5 ps
shift mode                              no model                      within 5 ps, 4,688 figures
======================================  ============================  ==============================

Other drivers and loads (revision A, reported only): BUFx2, BUFx8, 5 fF and 20 fF all stay within 3.3 ps, an 18 ps
input edge leaves 11 AXI hold figures 5.1 ps pessimistic, and a 25 ps edge 1,185 figures up to 6.9 ps off. The
scalar arcs therefore hold for input edges up to about 17 ps. ``make views-cases`` fails on each bad input, among
them the model as ``write_timing_model`` leaves it (``no_ocv``: reset setup +23.6 ps).

Abstract in a top
-----------------

``make abstract-check`` routes a one-instance top around each committed LEF (runs ``abstract-a`` and
``abstract-b``). The earlier abstract failed it on two items: all 714 signal pins lay under the obstruction of their
own layer, and the Vt implant layers were listed as obstructions. OpenROAD's router reached every pin anyway, so the
openings matter to other readers of the LEF. ``scripts/views_lef.py`` now cuts an opening in front of every pin
(513 on M4, 201 on M5, 0.072 um clear of the pin), checks each against the GDS, and keeps obstructions on routing
layers only::

  PASS abstract views/rbu/rbu.lef: 714 of 714 pins connected, 9 of 9 bands crossed (64 bus nets each), 0 violations,
       0 shapes over an obstruction, 16 of 16 supply pins joined (128 s)
  PASS abstract views/revb/rbu.lef: ... the same counts ... (126 s)

OpenROAD's global router merges a block's obstructions on a layer into their bounding box and sent every bus net
around the block, so the trial gives each bus net whose track is open its own gcell column on M7 as a guide. The
chip has to do the same for its L2 buses. ``make abstract-cases`` fails on a closed band and on a missing pin, and
``views_lef.py`` on a foreign wire in a pin opening. Not yet seen to fail: the check for top shapes over an
obstruction and the supply check (V7 count and ``check_power_grid``), which have no bad input so far. Detailed
routing of the top peaks near 9 GB.
