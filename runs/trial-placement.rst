Trial netlist and placement at 900 MHz
======================================

We took the whole RTL through synthesis, floorplan and placement at the full 1.111 ns clock, with scan flops, clock
gates, 5% derates and the uncertainties in. Timing is at SS (0.63 V, 100 C) in ``func`` with ideal clocks and
placement parasitics. Every figure through a macro rests on its typical-only view with a 10% derate, so it is an
estimate.

Sizing the replay queue
-----------------------

The first synthesis of the complete RTL gave 39,543 cells at ``REPLAY_DEPTH`` 32. The RTL then changed (age matrix and
free-slot ring in the queue, issue pipeline split) before it was committed, and the same depth gave 36,098
synthesized and 36,135 placed cells. The queue is most of the design, at about 800 cells an entry.

=====  ==================  ==============  ==========================================
Depth  Synthesized cells   Placed cells    Note
=====  ==================  ==============  ==========================================
32     36,098              36,135          WNS +31.6 ps, TNS 0
40     43,435              \-              synthesis only
44     46,618              46,866          chosen, WNS +5.6 ps, TNS 0
=====  ==================  ==============  ==========================================

Placement adds about 0.5% to the synthesized count here, so depth 45 would place near 47,700 and 46 near 48,500. We
took 44 before the clock tree was built, expecting the tree and the hold buffers at the macro pins to add a few
hundred to a few thousand cells. The first tree (``clock-tree.rst``) added more than that: 50,796 cells after the
tree and hold repair at depth 44, and 50,501 routed. A trial at depth 41 then gave 44,080 cells at placement (SS
setup +58.2 ps, die 102.8 x 205.2 um) and 47,920 after the tree and hold repair, so the depth was set to 41, the
value nearest the planned 48,000 in the layout that ships.

Placed result
-------------

==========================  ==================================  ===================================
Figure                      Value                               Source
==========================  ==================================  ===================================
die                         104.544 x 209.52 um                 ``2_floorplan.summary.txt``
core                        102.816 x 207.36 um                 outline from the synthesis area
utilization                 53.4% (cells, taps, macros)         ``3_place.summary.txt``
placed cells                46,866 (4,819 buffers)              ``3_place.summary.txt``
scan flops, clock gates     6,201 and 227
WNS, TNS (SS, func)         +5.6 ps, 0                          ideal clocks
worst hold                  -12.2 ps                            before any clock tree or hold repair
Vt mix                      LVT 99.99%, SLVT 7 cells            ``make vt-mix``
congestion estimate         0 overflow                          ``make flow-congestion`` (depth 32)
==========================  ==================================  ===================================

``make check-floorplan`` passed every item on this database, among them 8 TLB macros in R0 within 10 um of the west
edge, the tag macro mirrored, no cell within 2 um of a macro or in front of a TLB pin face, 340 west pins in their
pipes' quarters, 9 M7 bands blocked and empty, and 8 chains of 877 or 878 flops with the ``axi_clk`` flops alone on
chain 7. ``signoff run --early`` on it gave SIGNOFF PARTIAL with lock, placement, exceptions, constrained and sdc
passed.

Worst path of each group
------------------------

==============================  =============  ====================================================================
Group                           Slack (ps)     Worst path
==============================  =============  ====================================================================
load pins to load register      +557           ``ld_valid[0]`` through an AND into a clock-gate enable
load register to ``byp_kill``   +165           ``u_pipe2.load_value[25]``, five levels of AND/AOI, port buffer
TLB read to verdict             +333           ``u_pipe3.u_tlb1.u_macro/rd_out[11]``, tag XOR and AND tree,
                                               into ``u_pipe3.enq_valid``
verdict register to pin         +103           verdict register to ``vd_replay[3]``
forwarding read                 +253           data macro read through the way select to the writeback register
writeback out                   +368   
fill port in / out              +344 / +254
AXI inputs                      +905   
``axi_clk`` group               +436   
``clk`` group                   +5.6           ``u_pipe2.enq_valid`` through the slot pick of the four-lane enqueue,
                                               fanned out to the 44 entries, into ``u_queue.object[1][510]``
==============================  =============  ====================================================================

The enqueue is the binding path. It starts at a pipe's verdict register in the west slice, computes which free slot
each lane takes, and steers the entry fields into the chosen slot, which can be anywhere in the queue region. About
half of its 1,047 ps is the fanout buffering of the slot select. If the clock tree costs more than the 5.6 ps that
are left, the first fix is to register the per-lane slot choice one cycle earlier, since the free-slot ring already
holds the next four indexes in flops.

What was not checked
--------------------

Hold is not repaired before the clock tree. Routing, parasitic extraction, the FF corner and the ``shift`` mode were
not timed in this run.
