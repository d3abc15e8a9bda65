Global and detailed routing
===========================

The ``route`` stage (``make route``, ``flow/scripts/route.tcl``) routes signals on M2 to M7 and clocks on M4 to M7,
with a global capacity adjustment of 0.25 on every layer and the nine M7 band obstructions of the floorplan left in
place. Global routing must end without overflow, or the stage stops and keeps ``5_1_grt.failed.odb`` with its
congestion report. One incremental round of setup and hold repair follows on the global routes, then the detailed
router runs on 8 threads. The database is written before extraction, and timing is then read from the extracted
SPEF, loaded once for each corner.

First run
---------

The first run took the clock tree of ``clock-tree.rst`` (RTL at ``df0b3b0``, flow scripts not yet committed). The
stage took 1,591 s: global routing 84 s, detailed routing 1,152 s, the rest repair, extraction and reports. The
shift-mode report took 42 s more.

Global routing needed seven of its extra iterations and then ended clean::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              437486        200363           45.80%             0 /  0 /  0
  M3              585653        350971           59.93%             0 /  0 /  0
  M4              448914        123464           27.50%             0 /  0 /  0
  M5              475739        176335           37.07%             0 /  0 /  0
  M6              354735         65978           18.60%             0 /  0 /  0
  M7              221264         56256           25.42%             0 /  0 /  0
  Total          2523791        973367           38.57%             0 /  0 /  0

The detailed router converged without help, from 18,641 violations after the first pass through 3,550, 3,055, 86,
11 and 11 to none in the seventh iteration. Most of the first pass's markers were end-of-line keep-outs and shorts
on M2 and M3. No marker was left anywhere, so none at the macro pins either.

==============================  =============  =============  =============  =============
Figure                          After tree     Global route   After repair   Routed
==============================  =============  =============  =============  =============
func SS setup WNS / TNS (ps)    +11.0 / 0      -42.6 / -260   -11.8 / -11.8  +1.5 / 0
func FF hold WNS / TNS (ps)     +0.5 / 0       -15.5 / -121   -24.8 / -67    -26.1 / -243
func SS hold WNS (ps)           +8.7           -4.8           +0.4           -2.1
shift SS setup WNS (ps)         +1,055.8       \-             \-             +1,056.9
shift FF hold WNS (ps)          +2.4           \-             \-             -6.8
overflow                        \-             0              0              \-
router violations               \-             \-             \-             0
cells                           50,796         \-             \-             50,933
==============================  =============  =============  =============  =============

Hold at FF got worse with repair, which pointed at the clock and not at the data. The worst endpoints were scan-in
pins of replay queue flops (``u_queue.object[2][181]/SI``, -26.1 ps) whose clock pin saw 147 ps of slew and 49 ps of
wire delay. Reading every register clock pin of the routed database gave 26 pins over 60 ps, on four leaf nets, the
worst at 162 ps::

  Net clknet_2_3__leaf__43703_
   Wire capacitance: 29.6
  Driver pins
   clkbuf_2_3__f__43703_/Y output (BUFx12_ASAP7_75t_L) (50, 78)
  Load pins
   u_backend.u_queue.object[2][178]$_DFFE_PP_/CLK input (SDFHx1_ASAP7_75t_L) 0.3-0.5 (68, 48)
   u_backend.u_queue.object[2][187]$_DFFE_PP_/CLK input (SDFHx1_ASAP7_75t_L) 0.3-0.5 (73, 79)

The leaf buffer stood at x 50, west of the tag macro, while its nine flops were east of it at x 68 to 73. The tree
builder puts a buffer at each branch point of its H-tree. For the small trees under clock gates these points can fall
on a macro or far from the sinks, and the legaliser then moves the buffer to the nearest free site. On the next
placement 68 leaf buffers stood between 7 and 50 um from the box around their sinks.

Fix
---

The ``cts`` stage now legalises the tree once, moves every leaf buffer that stands more than 5 um outside the box
around its sinks to the sink nearest their centroid (with the dummy loads beside it), and legalises again. A gate
fails the stage if any leaf still stands more than 10 um outside its box. The first routed database was not
streamed, because the RTL changed (``05843ed``) while it was routed and the build went back to synthesis.

Second run
----------

The second run took the clock tree of the changed RTL (``05843ed``) with the leaf buffers moved back to their sinks.
The stage took 1,617 s: global routing 86 s with eight extra iterations, detailed routing 1,127 s. The shift-mode
report took 44 s, fill 68 s and the GDS 6 s.

::

  Total          2480032        934184           37.67%             0 /  0 /  0
  [INFO DRT-0199]   Number of violations = 17786.
  [INFO DRT-0199]   Number of violations = 3353.
  [INFO DRT-0199]   Number of violations = 2637.
  [INFO DRT-0199]   Number of violations = 56.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 9.
  [INFO DRT-0199]   Number of violations = 0.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.

==============================  =============  =============  =============  =============
Figure                          After tree     Global route   After repair   Routed
==============================  =============  =============  =============  =============
func SS setup WNS / TNS (ps)    +5.4 / 0       -41.6 / -221   -29.4 / -172   -9.8 / -9.8
func FF hold WNS / TNS (ps)     +3.4 / 0       -24.8 / -260   -0.4 / -0.7    -3.9 / -7.1
func SS hold WNS (ps)           +12.4          -11.8          +13.0          +14.3
shift SS setup WNS (ps)         +1,051.2       \-             \-             +1,052.4
shift FF hold WNS (ps)          +4.5           \-             \-             +3.7
overflow                        \-             0              0              \-
router violations               \-             \-             \-             0
cells                           50,275         \-             \-             50,501
utilization                     56.7%          \-             \-             56.8%
==============================  =============  =============  =============  =============

The hold repair at global route now worked, from -24.8 to -0.4 ps at FF. The warning is for the last few
picoseconds of the 5 ps margin.

The one failing setup endpoint is a clock gate's enable, ``_83573_/ENA``, at -9.8 ps. Its path starts at the
synchronized core reset and ends in an ``OR3x1`` that drives 18.9 fF to the gate with 210 ps of slew. The gate's own
clock arrives at 290 ps at SS, about 80 ps before the flops behind it, which is what a clock gate costs in the
gating check. Setup repair at global route recovered only 12 ps of the 42 ps that the global routes cost, and the
detailed routes gave back another 20. The next step is a setup repair on the routed database (incremental global
route, ``repair_timing -setup``, detailed placement, detailed route of the touched nets).

The hold misses at FF are scan-in pins of flops on short ``QN`` to ``SI`` hops (-3.9 ps at worst, 7.1 ps in all).

Not checked here
----------------

ASAP7 has no antenna rules, so no antenna repair ran. The timing above uses OpenRCX with the platform's
``rcx_patterns.rules``, one RC set for both corners. Sign-off extracts again and its figures stand over these.

Scratch run after sign-off
--------------------------

After the sign-off run, the ``cts`` stage gained the tie-cell repair and the ``route`` stage a ``repair_design`` at
global route. Both ran on a copy of the same placement under ``build/trial2``, outside make. The ``cts`` stage gave
the same slack as before (+5.4 ps SS setup, +3.4 ps FF hold) and passed its gates. Routing again ended with no
overflow (global route 45 s) and no router violation (detailed route 1,141 s), and the worst slew fell from 5.6 ns
to 394 ps, with 32 pins over the 320 ps limit in the flow's extraction. But setup got worse::

  5_1_grt func ss setup_wns_ps -35.4 setup_tns_ps -252.1
  5_1_grt_repaired func ss setup_wns_ps -58.6 setup_tns_ps -246.1
  5_route func ss setup_wns_ps -35.7 setup_tns_ps -75.3 hold_wns_ps -1.8 hold_tns_ps -2.0
  5_route func ff setup_wns_ps 274.0 setup_tns_ps 0.0 hold_wns_ps -6.5 hold_tns_ps -89.7

``repair_design`` buffered six nets at global route, and the setup repair after it ended 29 ps worse than without
it. ``repair_design`` was therefore taken out of the ``route`` stage again. The tie-cell repair stays in the ``cts``
stage. Neither change has been through sign-off.
