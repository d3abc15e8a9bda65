Integration notes for rbu
=========================

``rbu`` is the read-barrier load unit of one core. It sits beside the core's four load pipes, tests every loaded
reference in the cycle after it arrives, kills the speculative bypass of a stale one and writes the corrected
reference back to the ROB later. It is a flat ASAP7 hard block of about 48,000 cells and 11 SRAM macros, clocked at
900 MHz, and the chip places one copy in each of its 64 cores. The behaviour at the pins is specified in
``doc/interface.rst`` and the design in ``doc/spec.rst``.

Figures marked ``signoff-base`` come from the sign-off run recorded in ``runs/signoff.rst``. Figures marked ``views-a``
come from ``make views`` and ``make views-check`` on the final database of revision A, whose timing is the same as
``signoff-base`` (worst setup +7.95 ps at SS, worst hold +3.72 ps at FF). Figures marked ``views-ocv`` come from the
timing models with OCV and their check on both revisions, and ``abstract-a`` and ``abstract-b`` from
``make abstract-check`` on each revision's abstract (``runs/views-ocv.rst``).

Revisions
---------

The block ships in three revisions with the same outline, pins, macros and clock tree. The top cell is ``rbu`` in
all of them, so a revision is chosen by the files that the chip reads.

========  ===================================================================  ========================
Revision  Function                                                             Build folder
========  ===================================================================  ========================
A         the base design, one good-color mask (GOOD_MASK at offset 0x04)      ``build/rbu``
B         adds GOOD_MASK_B at offset 0x14, and a color good under either       ``build/revb``
          mask passes the tester. Applied as a functional ECO on A's routed
          database
C         adds CTRL bit 1, NO_INSTALL, which keeps new entries out of the      ``build/revc``
          forwarding cache. Made from spare cells on B's final database,
          changing only M1 to M4 and V1 to V3
========  ===================================================================  ========================

In revision A the offset 0x14 is reserved, reads 0 and ignores writes. In revisions A and B, CTRL bit 1 reads 0 and
ignores writes, and in revision C it is NO_INSTALL (read-write, reset 0 by a core reset); software can tell revision
C apart by writing the bit and reading it back. GOOD_MASK_B resets to 0, under which no color
is good, so revision B behaves exactly as revision A until software writes it. ``doc/spec.rst`` gives the color rule
and the order in which the runtime writes the two masks.

Revision B adds 131 cells and moves none, so everything physical in these notes holds for both. Its timing at the
pins differs only where the color test changed. The kill outputs keep at least 110.8 ps of setup at SS (pipe 3,
``byp_kill[3]``, against 197.2 ps in revision A), worst setup is +7.92 ps, worst hold +3.72 ps, and the registers on
port paths lie within 51.2 ps of the mean arrival (run ``signoff-revb``). The committed views are in
``views/rbu/`` for revision A and ``views/revb/`` for revision B.

Revision C is a metal-only change of revision B. Its pins, abstract, supply straps and clock tree, and with them its
insertion delay, are revision B's, and its cells are revision B's cells in the same places. Only the masks of M1 to
M4 and V1 to V3 change, and sign-off holds every other metal and via layer unchanged against revision B's final
database. Its committed views are in ``views/revc/``. Since release 1.2 the base carries 44 groups of spare cells
(``spare_*``, 535 cells, ``doc/spec.rst``) for further changes of this kind.

Outline and pins
----------------

The die is 102.816 x 205.2 um with its origin at the lower left corner. Signal pins are 0.024 um wide and 0.24 um
deep, on M4 at the west and east edges and on M5 at the north and south edges. The load pipes face west, the fill
port east toward the L2 interface, the writeback port north and the AXI4-Lite slave south.

=========  =====  ========================================================  =========================
Edge       Layer  Ports                                                     Position (um)
=========  =====  ========================================================  =========================
west       M4     pipe 0: ``ld_valid[0]``, ``ld_value[63:0]``,              y 154.4 to 203.1
                  ``ld_ref[0]``, ``ld_tag[7:0]``, ``byp_kill[0]``,
                  ``vd_replay[0]``, ``vd_trap[0]``, ``vd_tag[7:0]``
west       M4     pipe 1, the same signals                                  y 103.6 to 152.4
west       M4     pipe 2                                                    y 52.9 to 101.6
west       M4     pipe 3                                                    y 2.1 to 50.8
east       M4     ``fill_rsp_data[127:0]``, ``fill_rsp_valid``              y 11.2 to 147.2
east       M4     ``fill_req_addr[41:0]``, ``fill_req_ready``,              y 148.3 to 194.0
                  ``fill_req_valid``
north      M5     ``wb_valid``, ``wb_ready``, ``wb_ref[63:0]``,             x 59.3 to 87.7
                  ``wb_tag[7:0]``
south      M5     ``scan_in[7:0]``, ``scan_en``, ``scan_out[7:0]``          x 8.8 to 25.6
south      M5     ``clk``, ``rst_n``, ``axi_clk``, ``axi_rst_n``            x 26.6 to 28.1
south      M5     ``s_axi_*``                                               x 28.6 to 50.0
=========  =====  ========================================================  =========================

Within a pipe's group the pins run from north to south in the order of the table, with the buses from their highest
bit down. The exact position of every pin is in the abstract, ``views/rbu/rbu.lef``.

Reserved M7 tracks
------------------

The core's L2 buses run north to south over the block on M7. The block leaves a third of the M7 tracks to them, as
nine bands of 64 tracks, one every 192 tracks, which makes 576 of the 1,607 tracks across the die. The M7 tracks
have a 0.064 um pitch and the first lies 0.016 um from the die's west edge, so track *n* is at x = 0.016 + 0.064 *n*
um, and band *k* holds tracks 192 *k* to 192 *k* + 63.

====  ===========  ==================================  ===========================================
Band  Tracks       Track centres, x (um)               Left open in the abstract, x (um)
====  ===========  ==================================  ===========================================
0     0 to 63      0.016 to 4.048                      0 to 4.136
1     192 to 255   12.304 to 16.336                    12.216 to 16.424
2     384 to 447   24.592 to 28.624                    24.504 to 28.712
3     576 to 639   36.880 to 40.912                    36.792 to 41.000
4     768 to 831   49.168 to 53.200                    49.080 to 53.288
5     960 to 1023  61.456 to 65.488                    61.368 to 65.576
6     1152 to      73.744 to 77.776                    73.656 to 77.864
      1215
7     1344 to      86.032 to 90.064                    85.944 to 90.152
      1407
8     1536 to      98.320 to 102.352                   98.232 to 102.440
      1599
====  ===========  ==================================  ===========================================

The block has no shape of any kind in a band (``check_m7_bands.py`` on the GDS, ``signoff-base``). The abstract
blocks M7 everywhere else, and its obstruction stops 0.088 um outside the outermost track of each band, which is half
a minimum wire and the 0.072 um spacing that the technology LEF asks next to a wide shape. So a minimum-width bus wire
can use every reserved track, the outermost ones included. Every M7 shape of the block's GDS lies under that
obstruction (``views-a``). M1 to M6 are blocked over the whole outline except an opening in front of every
signal pin on its layer, and M8 and M9 are free.

Clocks
------

The block has two clocks, and both are balanced inside it.

============  ========  =========================================================================
Clock         Period    Source
============  ========  =========================================================================
``clk``       1.111 ns  the core clock, 900 MHz
``axi_clk``   2.222 ns  divided from ``clk`` outside the block and synchronous to it
============  ========  =========================================================================

The two must reach the block's pins edge-aligned, with every rising edge of ``axi_clk`` on a rising edge of ``clk`` and
both waveforms starting at 0 in the constraints. Paths between the two domains (register writes from the AXI slave and
the register read-back) are timed inside the block on that assumption. A skew that the chip leaves between the two pins
comes off their slack, and the table gives the skew that each revision of release 1.2 tolerates in each direction. A
later ``clk`` takes from the hold of the paths from ``axi_clk`` to ``clk`` and from the setup of the paths from ``clk``
to ``axi_clk``; a later ``axi_clk`` takes from the other two. Each figure is the least of those slacks, rounded down to
0.1 ps, in both modes at SS, TT and FF, with sign-off's parasitics and after the constraints' clock uncertainty (run
``release-1.2-margins``, ``runs/rebuild-1.2.rst``). Hold at FF binds in every case; the setup slacks are at least
+350 ps at SS. Inside the block ``axi_clk`` is balanced to ``clk``'s mean arrival within half a buffer.

==================================  ==========  ==========  ==========  ==========================================
Skew at the pins                    Revision A  Revision B  Revision C  Bound by
==================================  ==========  ==========  ==========  ==========================================
``clk`` later than ``axi_clk``      36.1 ps     33.7 ps     33.9 ps     hold at FF, ``axi_clk`` to ``clk``
``axi_clk`` later than ``clk``      35.0 ps     35.5 ps     35.5 ps     hold at FF, ``clk`` to ``axi_clk``
==================================  ==========  ==========  ==========  ==========================================

The insertion delay runs from the clock pin to the register clock pins. The table gives the earliest register with
the early derate and the latest with the late derate, from the timing models (rising edge), and the mean over
``clk``'s registers without derates, from sign-off. Release 1.1 rebuilds the clock tree, so its figures differ from
release 1.0.1's. Those of release 1.1 are from its recorded base (run ``build-1.1-record``). Release 1.2's spare
flops join the tree, which was built again; its figures are from its recorded base (run ``build-1.2-record-a``, the
timing models in ``views/rbu/``). Revisions B and C keep revision A's tree.

======  =========  ==================  ==================  ==================
Corner  Release    ``clk`` min to max  ``axi_clk`` min to  ``clk`` mean
                                       max
======  =========  ==================  ==================  ==================
SS      1.0.1      268 to 429 ps       360 to 418 ps       383 ps
SS      1.1        184 to 297 ps       234 to 306 ps       275 ps
SS      1.2        173 to 282 ps       222 to 294 ps       263 ps
TT      1.0.1      206 to 329 ps       269 to 311 ps       285 ps
TT      1.1        146 to 234 ps       172 to 225 ps       208 ps
TT      1.2        136 to 218 ps       164 to 216 ps       197 ps
FF      1.0.1      170 to 277 ps       217 to 250 ps       229 ps
FF      1.1        124 to 198 ps       136 to 177 ps       171 ps
FF      1.2        114 to 182 ps       130 to 171 ps       161 ps
======  =========  ==================  ==================  ==================

Every port budget of the specification counts from the mean clock arrival at the block's registers, not from the
clock pin. The registers that drive or capture the ports lie within 50.7 ps of that mean at SS in release 1.0.1 and
within 39.8 ps in release 1.1 and 40.6 ps in release 1.2 (limit 5% of the period). For the budgets to hold, the
chip's registers that talk to the block must be clocked at the block's mean arrival, so the chip tree has to treat
``clk`` and ``axi_clk`` of each copy as sinks with an insertion delay equal to the mean above and balance its own
sinks against that. The spread without derates is inside the block and is already counted in its timing.

A chip balanced to release 1.0.1 must be balanced again for release 1.1: its mean arrival is about 108 ps earlier at
SS (77 ps at TT, 58 ps at FF), and ``axi_clk``'s registers moved by as much (234 to 306 ps at SS, against 360 to
418 ps). Without that, the chip's registers would be clocked about 108 ps after the block's in every copy, which the
block's inputs lose from their setup margin and its outputs from their hold margin. No delay was added at the block's
clock root to keep the old figure, because it would cost clock power at the full rate in every copy and move the
block away from the chip's own insertion delay.

Release 1.2 moves the mean arrival again, about 12 ps earlier than release 1.1's at SS (11 ps at TT, 10 ps at FF),
and ``axi_clk``'s registers by as much. A chip balanced to release 1.1 should take the new means, or lose that much of
the block's input setup and output hold margins.

Resets
------

Both resets are asynchronous and active low. Each passes a two-flop synchronizer in its own clock domain, so both
assertion and release take effect two edges after the pin changes. The pin is timed to the synchronizer's first
stage within one ``clk`` period, clock latency aside, and has no hold check, so the chip needs no timing on it beyond
a clean glitch-free edge.

==============  =====================  ==========================================================================
Reset           Minimum low time       After release
==============  =====================  ==========================================================================
``rst_n``       4 ``clk`` cycles       the unit clears both macro structures in a 256-cycle walk. A flagged load
                                       whose cycle 0 begins at or after the 260th rising edge of ``clk`` after
                                       ``rst_n`` rises is judged normally. Loads before the 256th edge get trap,
                                       and between the two either can happen. STATUS.busy reads 1 until then
``axi_rst_n``   4 ``axi_clk`` cycles   the AXI slave takes transfers again once it no longer sees its own reset
                                       or the core's
==============  =====================  ==========================================================================

The two resets may overlap in any way and end in any order. The ROB and the fill partner must be reset with
``rst_n``, since the unit discards every replay and every outstanding fill on a core reset.

Scan
----

The block has full scan with eight chains. In shift mode both clock pins carry the same 100 MHz scan clock and
``scan_en`` is 1, which also holds every clock gate open. ``scan_en`` must be 0 in functional mode.

=======  ==========================  ==============  ============
Chains   Ports                       Clock           Flops
=======  ==========================  ==============  ============
0 to 6   ``scan_in[k]`` to           ``clk``         848
         ``scan_out[k]``
7        ``scan_in[7]`` to           ``axi_clk``     63
         ``scan_out[7]``
=======  ==========================  ==============  ============

In release 1.2 the chains of revision A hold 5,999 flops, 47 of them spare flops, and the longest has 848 (run
``build-1.2-record-a``, where ``make scan-shift`` shifted a pattern through every chain). Revision B's chains hold
6,019 flops and revision C's are revision B's. Every scan flop is an SDFH with an inverting output, so the data is inverted at
every stage. The specification's shift budgets are 3 ns each way at every data and scan port, counted from the mean
clock arrival as in functional mode. The shift models (``rbu_shift_ss.lib``, ``rbu_shift_ff.lib``) carry these ports
and ``scan_en`` for the chip's scan timing, as described under the views below.

Power
-----

The block's supply pins are the VDD and VSS straps on M7, one of each in every gap between two bands, 0.544 um wide
and running from y 1.071 to 204.129 um.

======  ======  ===============================================
Net     Straps  Left edge, x (um)
======  ======  ===============================================
VSS     8       5.324 + 12.288 *k*, *k* = 0 to 7
VDD     8       9.868 + 12.288 *k*, *k* = 0 to 7
======  ======  ===============================================

Below them the block has M1 and M2 rails, vertical M5 straps (0.12 um every 5.4 um) and horizontal M6 straps (0.288 um
every 5.4 um), and a grid of its own over each macro. The chip's grid is meant to join the block with horizontal
straps on M8 that cross the M7 straps and drop V7 vias onto them. Its supply vias stay out of the bands, which belong
to the L2 buses. Note that the platform gives M8 and M9 no resistance, so a drop analysis at the chip level needs
values of its own for them.

In release 1.2 the workload run draws 67.2 mW at TT in each revision, 58.2 mW of it in the macros, whose power rests on
the specification's assumption of 1.5 mW for each 64x28 macro and 6 mW for each 256x128 macro, so the figure is an
estimate. With the block fed at its M7 straps, the static drop is 2.27% on VDD (15.9 mV at 0.7 V) and 1.99% on VSS in
each revision, against the specification's 3% per rail (run ``release-1.2-rebuild``, ``runs/rebuild-1.2.rst``). The
drops of the levels add, so the chip's grid must deliver the supply to the M7 straps within what the chip's own budget
leaves after these figures.

Views
-----

``make views`` writes every view of revision A into ``build/rbu/views/`` from the final database
(``6_final.odb``), its GDS and the router's extraction (``5_postroute.spef``). ``make views-revb`` does the same for
revision B into ``build/revb/views/``, from that build's own database and ``5_eco.spef``, and runs the check below on
it. The abstract and the timing models of revision A are also committed in ``views/rbu/`` (``make views-save``).

=====================  ==========================================================================================
File                   Contents
=====================  ==========================================================================================
``rbu.gds``            the layout. The SRAM macros are empty cells, since the kit has no layout for them
``rbu.lef``            abstract with the pins and supply straps, and M1 to M7 blocked except the nine bands on M7
                       and an opening in front of every signal pin
``rbu_ss.lib``,        timing models of the functional mode at SS, TT and FF, each written with that corner alone
``rbu_tt.lib``,        loaded. Setup and hold arcs at the inputs, clock-to-output arcs at the late arrival,
``rbu_ff.lib``         insertion delay of both clocks, all with the specification's 5% OCV
``rbu_shift_ss.lib``,  timing models of shift mode at SS and FF, from ``rbu.shift.sdc`` with ``scan_en`` timed
``rbu_shift_ff.lib``
``rbu_*_early.lib``    the same with clock-to-output at the early arrival, for hold at the chip level
``rbu.v``              netlist without supply pins, fillers and taps left out
``rbu.pg.v``           netlist with supply pins and every cell, for LVS
``rbu.spef``           extraction of the final layout. ``rbu_ss.spef``, ``rbu_tt.spef`` and ``rbu_ff.spef``
                       link to it, because the platform has one RC set and sign-off uses it at every corner
``rbu.func.sdc``,      the block's constraints per mode, with the register of the mean clock arrival written out as
``rbu.shift.sdc``      the ``-reference_pin`` of every port delay (``u_backend.u_queue.object[0][605]$_DFFE_PP_/CLK``
                       for ``clk`` and ``u_axi_slave.write_data[1]$_DFFE_PP_/CLK`` for ``axi_clk`` in revision A)
=====================  ==========================================================================================

Each model takes the chip's clock edge at its clock pin as ideal, with no slew, and holds no driving cell for the
ports. The hand-off SDC files time the block flat with ``rbu.v`` and ``rbu.spef``. Each is read back in a fresh
OpenSTA session with no sign-off helper and must constrain every endpoint and reproduce the worst slack of the
session that wrote it (+7.95 ps setup at SS and +3.72 ps hold at FF in ``func``, ``views-a``).

Timing models
~~~~~~~~~~~~~

The models carry the specification's 5% OCV in their arcs. Setup arcs take late data against an early clock, hold
arcs early data against a late clock, and the late and early models give the late and the early clock-to-output.
The insertion delay is the early figure for the earliest register and the late one for the latest, as flat timing
reads it. ``write_timing_model`` sets derates aside, so we write the arcs without them first. A second session
(``flow/scripts/views_ocv.tcl``) then times the block flat with every port delay counted from the ideal clock, once
with the derates of the hand-off SDC (5% on cells and nets, 10% on the SRAM macros) and once without, and
``scripts/views_model_lib.py`` moves each arc by the slack that the derates take from its port. A clock-to-output
table keeps its shape, with its slope over the load scaled by 1.05 in the late model and 0.95 in the early one.

The arcs are scalars. Setup arcs are measured at the slew that the specification's BUFx4 gives each input (about 10
to 13 ps at SS), and hold arcs at an ideal slew, so a sharper edge leaves both pessimistic. Because the arcs already
hold the block's OCV, the chip must not derate the block's instances again. Set a derate of 1.0 on each copy and keep
the 5% on the chip's own cells and nets::

    set_timing_derate -cell_delay -early 1.0 [get_cells {*/u_rbu}]
    set_timing_derate -cell_delay -late 1.0 [get_cells {*/u_rbu}]

The shift models are written from ``rbu.shift.sdc`` with ``scan_en`` given an input delay at both clocks in place of
its case analysis, so that it gets setup and hold arcs to every scan flop and clock gate. With ``scan_en`` held at 1
it would have no arc at all. Both clocks run at the 100 MHz scan clock there, and every port that shift mode times has
its arcs, the scan ports on ``clk`` (chains 0 to 6) and ``axi_clk`` (chain 7) among them. The functional models serve
functional timing, where ``scan_en`` is held at 0 and has no arc, and the shift models serve the chip's scan timing.

``make views-check`` times the block through the models, in a wrapper that holds one instance, and through its own
netlist and extraction, with every port delay at 0 against its clock, the 5% OCV on both sides, the specification's
BUFx4 at each input and 10 fF at each output. It compares setup through the late model and hold through the early
one, for a rising and a falling edge at every port, and the insertion delay of both clocks, at SS and FF, in both
modes. It fails when any figure differs by more than 5 ps, when a port is timed on one side only, or when nothing
could be compared. A positive difference below is the model's optimism.

======  ======  ========  ====================  ====================  =====================
Mode    Corner  Figures   Largest optimism      Largest pessimism     Revisions
======  ======  ========  ====================  ====================  =====================
func    SS      2,340     +1.5 ps (setup at     -3.2 ps (hold at      A and B alike
                          the outputs)          the inputs)
func    FF      2,340     +1.4 ps               -1.6 ps               A and B alike
shift   SS      2,344     +1.5 ps               -3.2 ps               A and B alike
shift   FF      2,344     +1.4 ps               -1.6 ps               A and B alike
======  ======  ========  ====================  ====================  =====================

Every port bit is compared (714, with the 107 unread inputs, the clocks and, in ``func``, ``scan_en`` counted but
not timed), and both revisions pass in both modes (``views-ocv``). The optimism left is in the outputs'
clock-to-output tables, whose slope is scaled rather than timed, and the pessimism in the hold arcs, which assume an
ideal input edge.

The functional models were also timed with a BUFx2 and a BUFx8 at each input, with 5 and 20 fF at each output, and
with an ideal driver giving an 18 ps and a 25 ps edge (reported, not judged, revision A, ``views-ocv``). The slew is
the one at ``ld_valid[0]``.

=================  ==========  ===============  ==========  ===========  ================
Input              Output      Slew at the      Largest     Largest      Figures beyond
                   load        pin, SS          optimism    pessimism    5 ps
=================  ==========  ===============  ==========  ===========  ================
BUFx4              10 fF       12.7 ps          +1.5 ps     -3.2 ps      0
BUFx2              10 fF       9.2 ps           +1.5 ps     -3.3 ps      0
BUFx8              10 fF       11.9 ps          +1.5 ps     -3.0 ps      0
BUFx4              5 fF        12.7 ps          +0.8 ps     -3.2 ps      0
BUFx4              20 fF       12.7 ps          +3.0 ps     -3.2 ps      0
18 ps edge         10 fF       18.0 ps          +3.2 ps     -5.1 ps      11 (hold)
25 ps edge         10 fF       25.0 ps          +4.9 ps     -6.9 ps      1,185
=================  ==========  ===============  ==========  ===========  ================

So the models hold within 5 ps for input edges from 9 to about 17 ps at the block's pins and output loads from 5
to 20 fF. A slower edge makes the hold arcs more pessimistic and the setup arcs slightly optimistic. At 18 ps, 11 hold
figures of the AXI inputs are 5.1 ps pessimistic, and at 25 ps the error reaches 6.9 ps. A chip that drives the
block with a slower edge should time those ports flat. The clock-to-output tables reach from 1.4 to 92 fF, so a load beyond
20 fF moves along the table, but the hold side of a heavier load was not compared. ``make views-cases`` runs each
check of the views on a bad input in ``tests/cases/views/`` and fails unless each check fails there with its own
message, among them the models as ``write_timing_model`` leaves them, which the check finds optimistic.

Trial of the abstract
~~~~~~~~~~~~~~~~~~~~~

We try the abstract the way the chip will use it, in a top that holds one instance of ``rbu`` and nothing else.
``make abstract-check`` builds that top around ``views/rbu/rbu.lef`` and ``views/revb/rbu.lef`` in turn (the
variable ``ABSTRACT_LEFS`` names others) and routes it with OpenROAD's global and detailed router on M2 to M7, with 4
threads, as the block itself is routed.

The die is 125.856 x 228.24 um, and the block is placed fixed at (11.52, 11.52) um. That margin is a multiple of
every pitch from M1 to M8, so the block's pins and bands land on the top's own tracks. The top contains:

- one top pin for each of the 714 signal pins, on the same layer and the same edge, with a net between the two
- one bus net on every reserved M7 track, 576 in all, between M7 pins on the north and south edges of the die
- a chip grid of horizontal M8 straps, 0.48 um wide every 10.8 um with VDD and VSS 2 um apart, which pdngen joins
  to the block's M7 straps with V7 arrays

The pins that the block must have are taken from the timing model beside the LEF (``rbu_ss.lib``), so a pin that is
missing from the abstract is caught. The run fails on any of the following.

==========================  =======================================================================================
Item                        Rule
==========================  =======================================================================================
pins                        every pin of the timing model is in the abstract, and its net runs in one piece from
                            the top pin to the block pin
pin openings                no signal pin lies under an obstruction of its own layer
routing                     no net unrouted, zero router violations
obstructions                no routed shape of the top overlaps an obstruction of the abstract on its layer, except
                            inside the block pin that the net connects to
bands                       in every band, each of the 64 bus nets has one M7 wire inside the band that spans the
                            block's full height
supplies                    every VDD and VSS strap of the block takes V7 vias of its own net and none of the
                            other, no supply via lies in a band, and ``check_power_grid`` finds each net connected
obstruction layers          the abstract has no obstruction on a layer that carries no routing
==========================  =======================================================================================

OpenROAD's global router merges a macro's obstructions on one layer into their bounding box, so it sees M7 closed over
the whole block and sends every bus net around it. In the trial a bus net whose track the abstract leaves open gets
its own gcell column on M7 as its route guide, and the detailed router then has to fit the wire between the
abstract's real obstructions. A net whose track is blocked keeps the global router's detour and counts as a miss.
The chip will meet the same behaviour when it routes the L2 buses, so it must guide them onto their tracks in the
same way, or route them before the global router runs.

The abstract leaves an opening on its layer in front of every signal pin. The obstruction stays 0.072 um away from
the pin's sides and its inner end, which is the spacing that the technology LEF asks next to a wide shape, so a
minimum wire reaches the pin straight from outside the block edge. ``views_lef.py`` checks each opening against the
GDS, where it may hold only the pin and the block's own wire leaving it. The supply straps stay under the M7
obstruction, because the chip grid reaches them from above. The abstract carries obstructions on M1 to M7 only.

=========================  ===================================  ===================================
Figure                     Revision A (``abstract-a``)          Revision B (``abstract-b``)
=========================  ===================================  ===================================
pins connected             714 of 714                           714 of 714
bands crossed              9 of 9 (576 of 576 bus nets)         9 of 9 (576 of 576 bus nets)
router violations          0                                    0
shapes on an obstruction   0                                    0
supply straps joined       16 of 16 (304 V7 arrays)             16 of 16 (304 V7 arrays)
run time                   126 s                                128 s
=========================  ===================================  ===================================

The whole target takes about 4 minutes for both revisions. Note that the trial routes the top only, so it says
nothing about timing across the block's edge.

The abstract that was committed before these openings, which blocked M1 to M6 over the whole outline and listed the
Vt implant layers as obstructions, failed the trial on two items only. All 714 signal pins lay under the obstruction
of their layer, and the LVTN, LVTP, SLVTN and SLVTP obstructions were reported. OpenROAD's detailed router still
reached every pin of that abstract with zero violations, so the openings matter to other readers of the LEF rather
than to this router.

``make abstract-cases`` runs the trial on two bad abstracts made from the first LEF by the scripts in
``tests/cases/abstract/``, and ``views_lef.py`` on a GDS with a foreign wire in a pin's opening. It fails unless each
run fails with its own message.

==================  ==========================================  ==================================================
Case                Bad input                                   Expected failure
==================  ==========================================  ==================================================
``band_closed``     an M7 obstruction over band 3               band 3: 0 of 64 bus nets cross the block on M7
``pin_removed``     ``byp_kill[2]`` left out of the abstract    the pin is not in the abstract
``shape_at_pin``    an M4 wire 0.02 um beyond ``byp_kill[0]``   shapes of other nets in the pins' openings
==================  ==========================================  ==================================================

Known limits
------------

- The SRAM macros have a typical view only. Sign-off and the views derate them by 10% at every corner, and every
  figure through a macro is an estimate.
- The models carry the block's OCV, so a chip run that also derates the block's instances counts it twice and
  is pessimistic by about 5% of each arc.
- OpenSTA's view of the kit's clock gate passes no rising edge while its SE input is held at 1, which leaves every
  gated register untimed in shift mode. The views' own checks read a run-time copy of the sequential Liberty with that
  condition removed, as sign-off does, and a chip run in OpenSTA needs the same.
- The kit has no antenna rules, so antennas are not checked, and the abstract carries no antenna figures for the
  pins.
- The block has no DRC violation and no router violation. The deck's 20,823 markers of stock rules are not judged,
  as for any stock block (``signoff-base``). The fakeram macros have no layout, so DRC and LVS treat them as black
  boxes.
- ``signoff/pending`` is empty, so nothing is open in the block's sign-off (``signoff-base``).
