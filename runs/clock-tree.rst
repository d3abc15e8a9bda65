Clock trees and repair after them
=================================

The tree described here is the one of the first signed-off layout (``signoff-d41``). It was rebuilt with its clock
gates cloned by region and one tree for gated and free sinks, as ``clock-tree-rebuild.rst`` records.

The ``cts`` stage (``make cts``, ``flow/scripts/cts.tcl``) builds both trees on the placed database, hangs the SRAM
clock pins on the register tree, delays the ``axi_clk`` root to the mean arrival of ``clk``, reads the constraints
again so that the port budgets count from the tree, and repairs setup and then hold. Timing is at SS for setup and
FF for hold, with placement parasitics. ASAP7 has one RC set, so both corners use the same wire estimate (M5 for
clock nets). Every figure through a macro rests on its typical-only view with a 10% derate and is an estimate.

How the tree is built
---------------------

The tree uses ``BUFx12_ASAP7_75t_L`` only, with ``set_wire_rc -clock`` on M5. The eleven SRAM clock pins are
disconnected before ``clock_tree_synthesis``, because the tree builder would otherwise give them a tree of their own
that arrives well before the flops. After the tree each SRAM gets a buffer of its own, driven from the input net of
the nearest ungated leaf buffer, so the macro arrives with the flops of that leaf and the leaf's load stays as built.
The fakeram clock pin is 25 fF, which is why it does not go straight onto a leaf net.

``axi_clk`` has 60 sinks against 6,141 on ``clk``, so its tree is much shorter. The two clocks time every path
between them, so the stage inserts ``BUFx12`` stages at the ``axi_clk`` root until its mean arrival at SS is within
half a buffer of the mean of ``clk``.

Room for the ECO flops: leaves take at most 16 sinks within a 20 um cluster. The ECO's second mask register will
share the clock gate of the mask copy, so the stage checks the leaves of ``u_pipe*.mask_copy*``. It fits the leaf
buffers' output slew against their load over the whole design (1.02 ps per fF), adds four flops at 1.5 fF each (SDFH
clock pin and some wire) with a quarter more for the wire's RC, and fails if a leaf of the mask copy would then
exceed 60 ps, or if a slice has no leaf with that room. Every other leaf with a sink in a slice (a quarter of the
height, west of the scaled x 28 um) is reported. The check judges at SS, which is stricter than the typical corner at
which sign-off holds clock-pin slew to 60 ps.

Note that synthesis merged the four pipes' equal mask copies into one register (``u_pipe0.mask_copy``), which pipes 1
to 3 read from pipe 0's slice. Its two leaves have 27.3 ps with four more flops.

Leaf buffers far from their sinks: the tree builder puts a buffer at each branch point of its H-tree, which for the
small trees under clock gates can fall on a macro or far from the flops, and the legaliser then moves it to the
nearest free site. The stage legalises once, moves each leaf buffer that stands more than 5 um outside the box around
its sinks to the sink nearest their centroid (with the dummy loads beside it), and legalises again. A gate fails the
stage if a leaf still stands more than 10 um outside its box. ``route.rst`` shows what these leaves did.

scan_en
-------

The placed database had ``scan_en`` as one unbuffered net of 5,120 pins (``GRT-0281`` in the congestion estimate),
because both modes hold it by case analysis and ``buffer_ports`` and ``repair_design`` pass such a port over. The
stage lifts the case, inserts a ``BUFx4`` port buffer and lets ``repair_design`` build its fanout tree (109 buffers)
before the clock tree. The constraints are read again after the tree, which restores the case.

Tie cells
---------

Synthesis maps every constant to one ``TIELOx1`` and one ``TIEHIx1`` (``hilomap -singleton``). On the first
signed-off layout the low net had 198 pins across the die and 5.6 ns of slew (``signoff-first.rst``). The stage now
runs ``repair_tie_fanout`` for both before the tree, which gave 197 more ``TIELOx1`` and one more ``TIEHIx1``. This
change came after the sign-off run.

Trial on the depth-32 placement
-------------------------------

The script was first run on the depth-32 placement while the depth-44 one was being built. Two changes came from it.

- The first leaf room check scaled each leaf's sink slew in proportion to its load. On leaves of two flops (1 fF) that
  turned 12 ps into 74 ps and failed ten leaves that have plenty of room. The check now uses the fitted slope.
- Three leaves of a 25-flop clock-gate net (``pending_page``, whose flops are spread from x 14 to x 78 um) carried
  28 fF of wire and 48 ps of slew at SS, which is over 60 ps with four more flops. The cluster diameter went from
  30 to 20 um.

The trial also showed the cost of a distant leaf: the nearest ungated leaf to ``u_data1`` was 42 um away, its clock
arrived 55 ps after the flops at FF, and 5 of its write-data pins kept -14 ps of hold after two rounds of repair.

``report_clock_skew`` mixes the corners when both are loaded and counts clock-gate pins as sinks, so its 245 ps is
not the register skew. The stage now prints it per corner, and the arrival spread below was read from the
registers' own latencies.

Run on the depth-44 placement
-----------------------------

The stage took 625 s on 8 threads and the shift-mode report 33 s. Lines from the log::

  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1484 sinks.
  [INFO CTS-0029]  Register sinks will be clustered in groups of up to 16 and with maximum cluster diameter of 20.0 um.
  cts: 11 buffers at the axi_clk root, clk leads by 11.0 ps at ss
  [INFO RSZ-0046] Found 2059 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2284 hold buffers.
  [INFO RSZ-0046] Found 3 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 3 hold buffers.

===========================  ==========================  ==========================  ==========================
Figure                       Placed (ideal clocks)       Tree, before repair         After repair
===========================  ==========================  ==========================  ==========================
func SS setup WNS / TNS      +5.6 / 0 ps                 -185.0 / -5,048 ps          +11.0 / 0 ps
func FF hold WNS / TNS       -12.2 ps (any corner)       -60.0 / -29,497 ps          +0.5 / 0 ps
func SS hold WNS             \-                          -74.2 ps                    +8.7 ps
shift SS setup WNS           \-                          \-                          +1,055.8 ps
shift FF hold WNS            \-                          \-                          +2.4 ps
cells                        46,866                      \-                          50,796
cell area                    6,318.7 um2                 \-                          6,907.4 um2
utilization                  53.4%                       \-                          56.1%
SLVT share                   0%                          \-                          0.5%
===========================  ==========================  ==========================  ==========================

=============================  ===========================================================
Tree figure                    Value
=============================  ===========================================================
clock buffers                  1,103 from the tree builder, 11 SRAM leaf buffers, 11 at the
                               ``axi_clk`` root
``clk`` mean arrival           381.9 ps at SS, 229.3 ps at FF
``axi_clk`` mean arrival       373.1 ps at SS, 223.4 ps at FF
``clk`` register arrivals, SS  327 to 428 ps (ungated 359 to 413, gated 327 to 428)
worst leaf slew with 4 flops   43.0, 37.4, 49.0 and 57.4 ps at SS in pipes 0 to 3
=============================  ===========================================================

The worst setup path after repair is in the ``clk`` group at +11 ps. The tightest named group is verdict register
to pin at +90.9 ps. Hold repair inserted 2,287 buffers (``HB1xp67`` to ``HB4xp67`` are freed for it alone), and
removed the eight hard blockages in front of the TLB pin faces first so that the buffers of the macro inputs can
stand there.

Rerun on the changed RTL
------------------------

The RTL changed at ``05843ed`` and the build went back to synthesis (46,438 placed cells, SS setup +2.8 ps). The first
``cts`` run on it failed its leaf room gate, which then still held every leaf in a slice to the limit::

  FAIL leaf_room (3)
    pipe1 leaf clknet_1_0__leaf__43539_: 76.3 ps with 4 more flops, limit 60.0
    pipe2 leaf clknet_3_3__leaf__43540_: 69.5 ps with 4 more flops, limit 60.0

These are leaves of other clock gates, with 38.5 fF on ten spread flops, which no ECO flop will join. The gate was
narrowed to the mask copy's leaves as described above, the leaf buffer move was added, and the stage passed in 387 s.
It moved 67 leaf buffers, by 7 to 50 um.

===========================  ==========================  ==========================  ==========================
Figure (RTL ``05843ed``)     Placed (ideal clocks)       Tree, before repair         After repair
===========================  ==========================  ==========================  ==========================
func SS setup WNS / TNS      +2.8 / 0 ps                 -168.8 / -3,360 ps          +5.4 / 0 ps
func FF hold WNS / TNS       -12.2 ps (any corner)       -73.4 / -28,936 ps          +3.4 / 0 ps
func SS hold WNS             \-                          -79.1 ps                    +12.4 ps
shift SS setup WNS           \-                          \-                          +1,051.2 ps
shift FF hold WNS            \-                          \-                          +4.5 ps
cells                        46,438                      \-                          50,275
cell area                    6,264.3 um2                 \-                          6,848.8 um2
utilization                  53.9%                       \-                          56.7%
SLVT share                   0%                          \-                          0.6%
===========================  ==========================  ==========================  ==========================

Hold repair inserted 2,198 buffers. The mean arrival of ``clk`` is 367.1 ps at SS and 220.1 ps at FF, and
``axi_clk`` follows it within 6.4 ps at SS (373.5 ps) with 11 root buffers. Register arrivals of ``clk`` at SS run
from 318 to 406 ps (ungated 358 to 406, gated 318 to 396).

Not checked here
----------------

Port register skew against the mean is judged by sign-off's ``clocks`` check on the routed layout, and clock-pin slew
at the typical corner likewise. The flow has no typical corner loaded. The register arrivals lie within 49 ps of the
mean at SS, inside the 55.5 ps bar, but which registers sit on port paths was not worked out here.
