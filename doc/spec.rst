rbu: read-barrier load unit
===========================

The read-barrier unit sits beside the four load pipes of a core. Every loaded value that a pipe flags as a
reference is tested in the cycle after it arrives, and a reference with a stale color has its speculative bypass
killed at once. The unit then corrects the reference in the background. It finds out whether the page is being
relocated, looks up the object's new address in a forwarding cache when it is, and writes the corrected reference
back to the ROB under the load's tag. The chip has 64 cores with one unit each, so the unit is built as one flat hard
block in ASAP7 at 900 MHz.

The ports, registers and the cycle of every result are given in ``doc/interface.rst``. This document explains how the
unit works, derives its sizes and margins, and records the choices that the interface leaves to the design.

Overview
--------

.. code-block:: text

   ld_* (4 pipes) --> pipe 0..3: load register, tester, TLB pair, compare, verdict --> byp_kill, vd_*
                             |                                        ^
                             | failing references (up to 4 a cycle)   | late traps
                             v                                        |
                      replay queue (REPLAY_DEPTH entries in flops) ---+
                             | one issue a cycle
                             v
                      correction pipeline: forwarding cache (tag + 2 data macros) --> writeback buffer --> wb_*
                             | misses
                             v
                      4 miss registers --> fill_req_* / fill_rsp_* --> page-state installs into all TLBs

Each pipe tests its reference for null, color, window and alignment in cycle 1 and drives ``byp_kill`` straight from
the load-result register. In the same cycle it reads its copy of the barrier TLB, which holds the relocating bit and
the page class of each 2 MB heap page. In cycle 2 it compares the TLB tags, decides the verdict and registers it, and
the verdict leaves in cycle 3. A reference that needs correcting gets replay and an entry in the replay queue. The
queue issues one ready entry a cycle to the correction pipeline, which either writes the same object back with the
good color, or looks it up in the forwarding cache. Misses in the TLB or in the forwarding cache go through four miss
registers to the fill port. Page-state responses are installed into all four TLB copies at once, forwarding
responses into the forwarding cache.

Main sizes
----------

===================================  ===================  ==============================================
Item                                 Value                Derivation
===================================  ===================  ==============================================
load pipes                           4                    one reference per pipe per cycle
replay queue                         41 entries           parameter ``REPLAY_DEPTH``, 24 to 48 allowed
barrier TLB                          2 x 64 sets          per pipe, two ``fakeram7_64x28``, four copies
forwarding cache                     1,024 entries        256 sets x 4 ways, three ``fakeram_256x128``
miss registers                       4                    each owns one fill response buffer
TLB macro area                       702 um2              8 x 14.63 x 6.0 um
forwarding macro area                4,213 um2            3 x 16.72 x 84.0 um
planned standard cells               48,000               about 6,000 um2
core at 53% utilization              about 102 x 205 um   (6,000 + 4,916) / 0.53 = 20,600 um2 at 1:2
===================================  ===================  ==============================================

The cell count is an estimate. It is driven mostly by the queue depth, so the depth is set within its allowed range
to come nearest the planned size, and the throughput holds at any depth. At 41 entries the routed block holds about
48,000 cells with its tree and repair buffers (47,956 in run ``signoff-d41`` of ``runs/runs.csv``).

Pipeline
--------

==========  ======================================================================================
Cycle       Per pipe
==========  ======================================================================================
0           ``ld_*`` captured in the load-result register at the west edge
1           color and null test drives ``byp_kill`` from that register. Window and alignment test.
            TLB read with the set index (offset bits 26:21) taken straight from the register, with the
            chip enable only for a bad color while the unit is ready and no flush is busy
2           TLB tag compare (offset bits 41:27, two ways) and page state, also searched against the
            pending TLB write. Verdict register and queue request
3           ``vd_*`` driven from the verdict register. The replay queue writes the granted entries
==========  ======================================================================================

The load-result register and the later pipeline registers keep their valid bits through a core reset. While the
unit is not ready, every flagged load is turned into a trap, so a load that arrives during reset is never read as
clean. Each pipe keeps its own registered copies of GOOD_MASK, HEAP_BASE and CTRL.enable, which keeps the one-cycle
kill path and the window compare local to the slice.

Replay queue
------------

The queue holds ``REPLAY_DEPTH`` entries in flops. It takes up to four entries a cycle, written at the end of the
group's cycle 3. Its free count is a register that is updated at the write edge and at each release, and it is read
in cycle 2. Because the group granted in the previous cycle is not yet written when the next group is decided, a
group is admitted only while the count shows at least eight. So two back-to-back groups of four always fit, and no
allocation crosses the pipes inside the verdict cycle.

An entry holds the object offset, the ROB tag, its state, a miss register index and a displaced flag. The offset is
overwritten with the to-offset when a forwarding response supplies it. Data fields carry no reset, so their write
enables become clock gates.

=============  ================================================================================
State          Meaning
=============  ================================================================================
COLOR          ready: write the target back with the good color
LOOKUP         ready: read the forwarding cache
PAGE           ready: find or allocate a miss register for the page state
PAGE_WAIT      waiting for a page-state response
FWD_WAIT       waiting for a forwarding response
NO_MR          found all four miss registers busy, not ready until one frees
TRAP           waiting to send a late trap
=============  ================================================================================

The correction pipeline issues one ready entry a cycle, oldest first in allocation order, and within one group the
lower lane counts as older. Entries that need only a new color take the same issue slot without a macro read,
because both kinds share the one writeback port. An entry is released when its result enters the writeback buffer or
its late trap is sent.

Correction pipeline and forwarding cache
----------------------------------------

A lookup reads the tag macro and both data macros in the same cycle at the forwarding set (offset bits 10:3). The
pipeline compares the four 31-bit tags (offset bits 41:11), selects one 64-bit way and registers the corrected
reference. Nothing else shares that stage, because the read data crosses the 84 um face of the macros. The
writeback buffer has room for every result in flight, so issue continues every cycle while ``wb_ready`` is high.

A miss searches the miss registers for the same object. It joins a matching register, allocates a free one and sends
a request, or waits in NO_MR when all four are busy. An entry in NO_MR is not ready, so it cannot take the issue slot
every cycle while it waits.

The tag word holds each way in bits 32w+31:32w, with the valid bit on top and the 31-bit tag below. Data macro 0
holds ways 0 and 1 and data macro 1 ways 2 and 3, each way with to-offset bits 41:3 in its low 39 bits. Only
relocated forwarding responses are installed, so a hit is always relocated.

The macros have no write mask, so an install is a read-modify-write of the set. It picks the lowest invalid way, then
the way that a free-running 2-bit counter gives. It takes two macro cycles, in cycles with no ready lookup or after
eight cycles of waiting, and installs are done one at a time.

Fills
-----

Fill responses return in request order and cannot be refused, so every outstanding request owns a miss register and
its response buffer. The request address is the heap offset with its low three bits used as the kind. Kind 1 asks
for the page state of page ``offset[41:21]``, and kind 2 for the forwarding entry of object ``offset[41:3]``.

The response is registered at the pin, and wake-ups are processed one a cycle in response order. A forwarding
response wakes every entry waiting on its register. A relocated one gives them the to-offset, and an unrelocated one
ends them in a late trap. A page-state response wakes every entry waiting on its register, and also every entry that
waits for the same page without having reached a register yet. Class 0 ends in a late trap, a relocating page turns
the entry into a lookup, and any other page into a color-only writeback.

A miss that matches a miss register in the cycle its response arrives, or while the register still holds it, takes
that response directly. This closes the window in which an entry joins a register just after its wake-up and would
then wait forever.

=======================  ==============================================================
Miss register kind       Released
=======================  ==============================================================
forwarding, relocated    in the cycle after its install writes the set
forwarding, unrelocated  after its wake-up
page state               one cycle after its TLB write, or after its wake-up if not installed
=======================  ==============================================================

A forwarding register is kept until the cycle after its install because a lookup that read the set just before the
write compares one cycle later. It must still find the register, or it would send a second request and install the
object twice.

Barrier TLB and page-state installs
-----------------------------------

Each pipe has two ``fakeram7_64x28`` macros, one per way, with 64 sets. A word holds the valid bit in bit 0, the 15-bit
tag in bits 15:1, the relocating bit in bit 16 and the page class in bits 18:17. The four copies are always written
together, so they stay equal.

A page-state response becomes the pending TLB write. The way comes from a victim bit per set, held in flops and
shared by the four copies, and flipped at each install into the set. The write takes the first cycle in which no
pipe reads its TLB, or is forced in its fourth cycle of waiting. It stays visible from its wake-up until one cycle
after the write. During that time the cycle-2 compare searches it, and entries written into the queue for that page
take its state as they are written.

A forced write displaces the reads of the same way in that cycle. Such a read is settled by the other way when that
hits, or by the entry being written when the pages match. Otherwise its entry is marked displaced and asks for the
page state. A response that only displaced entries asked for goes to them and is not installed, because the page is
then most likely in the TLB already. So a page is never installed twice, and a displaced read never starts a chain of
needless fills.

Flush and walks
---------------

A flush stops new entries, lets the queue drain and every fill return, and then walks the macros. The walk starts
only when the queue, the granted but unwritten entries, the miss registers with their held responses, the forwarding
installs and the pending TLB write are all empty. Starting earlier would let a late install write a set that the walk
has already cleared. The TLB walk writes zeros into all 64 sets of the eight macros in 64 cycles and clears the
victim bits. The forwarding walk writes zeros into the 256 sets of the tag macro. The data macros are not cleared,
since an invalid tag hides them.

The macros keep random contents through power-up and scan shift. The end of a core reset therefore starts both walks,
and the unit becomes ready when the 256-cycle forwarding walk ends.

Memories
--------

=========  ======================  ==========================  ===========================================
Instances  Macro                   Organisation                Contents
=========  ======================  ==========================  ===========================================
8          ``fakeram7_64x28``      one way each, 64 sets       valid, 15-bit tag, relocating, 2 class bits
1          ``fakeram_256x128``     256 sets x 4 ways           per way a valid bit and a 31-bit tag
2          ``fakeram_256x128``     256 sets x 2 ways each      per way to-offset bits 41:3
=========  ======================  ==========================  ===========================================

Every macro sits behind a wrapper module. The kit ships no model for ``fakeram7_64x28``, and its model of
``fakeram_256x128`` merges writes into the old word and gives unknown data when the chip enable is low. We therefore
use models of our own for both (``sim/``), which the testbench and the gate simulation share. The macros have a
typical timing view only, so every timing figure through them is an estimate and is marked so.

Clocks, resets and modes
------------------------

=============  =============  =========  ===============================================================
Clock          Source         Period     Notes
=============  =============  =========  ===============================================================
``clk``        input port     1.111 ns   everything except the AXI4-Lite slave
``axi_clk``    input port     2.222 ns   divided from ``clk`` outside the block and synchronous to it;
                                         its rising edges coincide with every other ``clk`` rising edge
=============  =============  =========  ===============================================================

The control registers are in the ``clk`` domain. The AXI4-Lite protocol logic is in the ``axi_clk`` domain, and its
writes reach the registers as timed synchronous paths. A write is carried as a pulse one ``axi_clk`` cycle wide, and
the ``clk`` side acts on its rising edge, so the write is applied once although the pulse spans two ``clk`` cycles. The
sampler that finds the edge has no reset, so neither reset alone can create or repeat a write. ``bvalid`` rises only
after the new value has reached every pipe's copy.

Each reset passes a two-flop synchronizer in its own domain, and the flops use synchronous reset (ASAP7 has no scan
flop with asynchronous reset). The AXI slave also samples the core's synchronized reset and holds its readies low
while either domain is in reset.

The minimum reset lengths follow from what each reset must clear. A core reset of 4 ``clk`` cycles leaves at least 3
cycles of synchronized reset after the asynchronous edge is resolved. That is one edge for every synchronously reset
flop and at least one ``axi_clk`` edge for the slave to see it. An AXI reset of 4 ``axi_clk`` cycles likewise leaves at
least 3 synchronized cycles, which covers the one-cycle write pulse and the response registers. After ``rst_n``
rises, the release takes two edges through the synchronizer, the walk takes 256 cycles and the pipeline two more, so
the first accepting cycle is bounded at 260 ``clk`` cycles.

The modes are ``func`` and ``shift``. In ``shift`` both clock ports carry the 100 MHz scan clock and ``scan_en`` is 1.
Full scan uses eight chains of SDFH flops, stitched by placement and again by clock leaf, with the ``axi_clk`` flops on a chain of their own
and no chain ending on a synchronizer's first stage. Clock gates are ICGs inferred by Yosys ``clockgate``, and their
test enable is tied to ``scan_en`` after synthesis.

The SDC files in ``constraints/`` count every port budget from the mean clock arrival at the registers, which the
sign-off helper finds on the built tree. Chip integration gets one SDC per mode with that reference resolved.
``make views`` reads ``constraints/rbu.func.sdc`` or ``rbu.shift.sdc`` on the final database (``6_final.odb``) with its
extraction loaded at SS, TT and FF together, so that the helper picks the register nearest the mean arrival at all
three corners, and ``write_sdc`` then writes the constraints out with that register's clock pin as the
``-reference_pin`` of every port delay. The result holds plain SDC commands only, one port to a line, and is checked
in a fresh OpenSTA session without the helper: every endpoint must be constrained, every data port must have its
delay, and the worst setup slack at SS and hold slack at FF must equal those of the session that wrote it. The
reference register moves with every layout, so the hand-off SDC is written again with the other views and never
edited by hand. The timing models of both modes carry the same 5% OCV in their arcs, and ``make views-check`` holds
them within 5 ps of the block's own netlist and extraction at SS and FF (``doc/integration.rst``).

Floorplan
---------

The block is one flat level, about twice as tall as wide. The outline was computed from the measured synthesis area
at 53% starting utilization until RTL freeze, and is now fixed. The frozen RTL (``REPLAY_DEPTH`` 41) synthesizes to
5,849.5 um2 of cells after the scan swap (run ``signoff-d41``), which with 4,915.7 um2 of macros gives the outline
below. The x budget is given for a 102 um core and scales with the core width.

=========  ===================  ==================================================
Outline    Size (um)            Corners (um)
=========  ===================  ==================================================
die        102.816 x 205.200    (0, 0) to (102.816, 205.200)
core       101.088 x 203.040    (0.864, 1.080) to (101.952, 204.120)
=========  ===================  ==================================================

The core is 2.01 times as tall as wide, and the starting utilization is 52.4% once the edges are rounded to the row
and site grid.

=================  ============  ==================================================================
Region             x (um)        Contents
=================  ============  ==================================================================
pipe slices        0 to 28       four slices of a quarter height each, pipe 0 at the north. Load
                                 registers, testers, TLB compare, verdict registers and register
                                 copies. Each TLB pair is stacked with a 2 um gap, pins west,
                                 about 8 um from the edge
queue and control  28 to 49.6    queue, issue and miss registers over the height. AXI slave,
                                 registers and reset synchronizers at the south
tag macro          51.6 to 68.3  mid-height, mirrored so that its pins face east
channel            68.3 to 78.3  correction pipeline and install logic, writeback registers at the
                                 north end
data macros        78.3 to 95.0  stacked, pins facing west
fill strip         97.0 to 102   fill port registers, whose wires cross the data macros on M6
=================  ============  ==================================================================

Each slice sends its 64-bit failing-reference bus east through the channel between its macro pair and the next.
The room in front of each TLB pin face is kept free of unrelated logic, because 65 signal pins on a 6 um face are at
full M4 pitch and each input needs room for hold buffers.

The block routes on M1 to M7. The core's L2 buses take a third of the M7 tracks, as vertical bands of 64 tracks every
192 tracks from the die's west edge. With the 64 nm M7 pitch a band is 4.096 um wide and repeats every 12.288 um. The
flow puts routing blockages on the bands and the grid keeps out of them.

The grid has M1 and M2 rails, M5 vertical and M6 horizontal straps, and M7 straps outside the bands as the block's
supply pins. The macros' supply pins are M4 stripes, so each macro orientation gets a macro grid of M5 straps across
its body, joined to the M4 stripes and to M6, with at least two vias on every stripe of a 64x28 macro. Static IR drop
is held to 3% per rail with 1.5 mW per 64x28 and 6 mW per 256x128 macro.

Clock tree and scan order
-------------------------

Each clock port drives one tree, and the clock gates hang on it as ordinary sinks beside the free flops. Before the
tree is built every gate is cloned until no copy drives more than 32 flops or spans more than 30 um, and each copy
stands at the centre of its flops and drives them directly (``ICGx5`` above four flops, ``ICGx3`` below). So gated and
free flops of one region share the tree down to its last level, and only the copies' clock pins (2.27 fF each) load
the part of the tree that runs at the full clock rate. That part sets the clock power, because the gated nets are open
about 5% of the time on the workload. The tree builder places ``BUFx8`` leaves with at most 16 sinks, so that each
keeps room for four more flops, and the levels above them ``BUFx12`` with a ``BUFx24`` root. The tree builder's dummy
loads are not used.

Leaves are split, and the branch nets above them strengthened or halved, until no pin of the tree is over 45 ps at SS
with placement parasitics, and the stage fails on a pin over 50 ps. Routed, a leaf reads at TT about what placement
gave at SS, so this leaves 10 ps against the 60 ps limit on clock pins. The ``scan_en`` tree is built after the
cloning, since every copy takes its gate's ``SE`` net.

Each leaf buffer then takes the smallest of ``BUFx8``, ``BUFx6f``, ``BUFx5``, ``BUFx4f``, ``BUFx4``, ``BUFx3`` and
``BUFx2`` that keeps its sinks under the 45 ps target, arrives no later than before and no earlier than the clock's
earliest register; a leaf of free registers before the mean may come later, up to the mean. At the light loads of
most leaves a smaller buffer is as fast, and its internal power is lower. The leaves of the GOOD_MASK register and of
the pipes' mask copies keep their size, since revision B adds flops to them. A free leaf whose registers arrive more
than 40 ps before the mean (30 ps for port registers) gets a ``BUFx2`` in front, so that the port registers stay
within the 5% of the period that the port budgets allow and the early registers do not widen the clock skew. These
rounds chase the mean, which the delays move, and stop after three. ``axi_clk`` is delayed at its root to ``clk``'s
mean arrival by a chain of ``BUFx4f``, which runs at half the clock rate.

Scan chains are stitched twice. After global placement they run in stripes of equal length, and once the tree is
built they are stitched again by clock leaf, before hold repair. Each domain's flops then follow its tree, so that
consecutive flops share their clock path down to the leaf and a scan hop needs no hold buffer for the tree's own
skew. The seven ``clk`` chains differ by one flop at most, and ``axi_clk`` keeps the eighth.

Timing budgets
--------------

Timing is closed at SS (0.63 V, 100 C) with 5% on-chip variation and 35 ps setup uncertainty, and hold at FF with
8 ps as well. The macros' typical-only view is derated by a further 10%.

=============================================  ===========================================================
Path                                           Room at SS
=============================================  ===========================================================
load register to ``byp_kill``                  1111 - 445 - 35 = 631 ps, less 5% derate
TLB read to verdict register                   1111 - 35 - 240 (218 ps read plus 10%) - setup, about 800 ps
verdict register to pin                        1111 - 555 - 35 = 521 ps
fill pins to and from their registers          1111 - 610 - 35 = 466 ps
forwarding read to writeback register          about 800 ps across the 84 um face
AXI pins to and from their registers           2222 - 1000 - 35 = 1187 ps
=============================================  ===========================================================

LVT is the main flavour (flops and clock buffers). SLVT goes only where slack needs it, at most 28% of the cells, and
RVT recovers leakage after routing. Every stage reads the RVT views, which stay unused until the recovery stage.

ECO provision
-------------

The runtime's generational mode adds GOOD_MASK_B after netlist freeze. Each pipe then gets a copy, and the tester
accepts a color that is good under either mask. The change lands inside every pipe slice among the TLB macros, with
the clock tree and macros frozen and at most 300 instances moved. So each slice keeps placement headroom around the
tester and room on its clock leaves for four more flops from the first floorplan, the register offset 0x14 is
reserved, and the tester is a module of its own.

Implementation choices
----------------------

The interface leaves some timing inside the unit free. The RTL settles it as follows, and the tests accept every
order that the interface allows.

- Issue takes six cycles from select to the entry's new state: the oldest ready entry is selected into a one-hot
  register, its fields are read in the next cycle, the macros are read, the tags compared, the miss registers
  searched, and the outcome is written back to the entry. Oldest first uses an age matrix, and a group takes its
  slots in ascending index order, so within a group the lower lane is older. Free slots come from a ring of indexes
  whose first four are registered, so a released slot is reused two cycles later at the earliest.
- Every issued entry holds a writeback credit whatever its kind. Six credits (the output register and a five-entry
  FIFO) keep issue going every cycle while ``wb_ready`` is high. An entry is released one cycle after its result
  enters the buffer or its late trap is taken.
- A page-state wake-up also reaches entries whose page request is in flight or that wait in NO_MR, matched by page,
  and their operation is dropped at whatever stage it has reached. A wake-up waits while a pending TLB write is
  still visible.
- A new fill request is loaded only while the request register is empty, so ``fill_req_ready`` reaches only one
  flop and requests leave at most every other cycle.
- The forwarding install serves the lowest-numbered miss register first. It reads the set in a cycle without a
  lookup at the macros and writes it in a later free cycle. Lookups may run in between, which is safe because the
  register that owns the object is held until the cycle after the write. Lookup issue is held once an install has
  waited five cycles, so the install's read and write each happen by their eighth waiting cycle.
- The flush drain waits for the queue, the miss registers and the pending TLB write, but not for the writeback
  buffer, which holds finished results only.
- ``busy`` is set by the core reset, and the post-reset walk runs from the first cycle after it. With the two-flop
  synchronizer the unit is ready from the 258th rising edge after ``rst_n`` rises, and the first load judged
  normally is the one whose cycle 0 begins at the 257th edge.
- Rows 1 and 6 of the verdict table are taken from the state in cycle 1, together with the TLB chip enable. A load
  whose read was skipped in the last cycle of a walk would otherwise compare a word that was never read, which the
  pipeline model found.
- A register write is applied on the ``clk`` edge after the AW and W handshakes, the pipe copies load on the next
  edge, and ``bvalid`` rises on the ``axi_clk`` edge that coincides with it. Every register write reloads all pipe
  copies.
- The offered late trap is the lowest-index entry in TRAP, held until it is taken. The lane is chosen from
  registered cycle-2 state only.

Verification
------------

The replay, fill and flush rules are model-checked in Murphi (``models/``) at the smallest sizes at which requests
collide. One model holds the messages and one the pipes' cycles 1 to 3 with the queue and the correction pipeline.
The testbench in ``tb/`` is written from this document and ``doc/interface.rst``. It checks every output against the
reference model in ``model/``, with a ROB model that enforces the tag rule, and its workload run measures the
throughput. ``tb/plan.rst`` lists its cases and ``doc/design_review.rst`` the review findings with the test or run
that covers each.

RTL freeze
----------

The RTL is frozen at ``REPLAY_DEPTH`` 41, as committed in ``rtl/`` and ``sim/`` at 665e0b4. The outline above is
fixed from it. A later RTL change needs a reason from a report, a review finding or a failing test, and the commit
that makes it names that reason. The GOOD_MASK_B change of the ECO provision is the one change planned after freeze.

Base layout
-----------

The base revision (revision A) of release 1.0.1 is the layout that ``make signoff`` rebuilds from commit 70f9c34, as
signed off in ``runs/signoff.rst``. Release 1.1 rebuilds the base for power and area on the same RTL, outline, macro
places, M7 bands, supply straps and pins, so that the chip keeps its floorplan and routing, and
``make abstract-pins`` holds the abstract to release 1.0.1's. The clock tree and scan order above and a recovery stage
after routing are new. The recovered database ``build/rbu/5_recover.odb`` is the start of fill, of the GOOD_MASK_B
ECO and of that ECO's ``[frozen]`` table.

The recovery stage swaps cells from LVT and SLVT to RVT where setup at SS keeps a guard of 15 ps, and downsizes cells
with 25 ps to spare. It leaves out the clock network, the ``scan_en`` and reset trees, the testers, every cell on a
path to ``byp_kill``, and every cell that the testers and kill cells feed up to the next registers, because revision
B's mask logic joins those paths and lengthens them. The kill paths are then repaired against their output delay
raised by 170 ps, so that revision B, which took 58 ps of pipe 3's kill slack on the rebuilt base, keeps at least
100 ps. The stage repairs design rules with ``scan_en``'s case lifted and hold in both modes, places the new and
resized cells, and routes the nets whose pins changed. After extraction, cells that took RVT on a path under 8 ps
at SS take their old flavour back; such a swap keeps every pin shape, so the wires and the extraction stand. The
stage writes its database before extraction, which orders the wires and drops the router's patches.

Spare cells
-----------

From release 1.2 the base carries groups of spare cells, so that a later logic change can be made in the metal and via
masks alone. A group holds what such a change most often needs: a register with a synchronous reset and an enable, a
2:1 mux, an and-or term, an inverter, a buffer and hold delay. The place stage adds the groups after global placement
and before the port buffers and repair (``flow/scripts/spares.tcl``), and the detailed placer legalizes them with
every other cell.

Mix
~~~

Every group holds the cells below. ASAP7 has no 2:1 mux cell, so the mux is the AO22 with one of the two inverters on
its select. The register is built the way synthesis builds this block's registers with a synchronous reset and an
enable: the scan flop's QN feeds a NAND2 with the write decode, and an OA211 of the inverted write data, the inverted
decode, that NAND2 and the buffered reset drives D.

=================  =======  =======  ===========================================================================
Cell               Count    Flavour  Use
=================  =======  =======  ===========================================================================
``SDFHx1``         1        RVT      register on ``clk``
``SDFHx1``         0 or 1   RVT      register on ``axi_clk``, in the groups that reach ``axi_clk`` registers
``OA211x2``        1        RVT      next state of the register
``NAND2x1``        1        RVT      hold term of the register
``AO22x1``         1        LVT      2:1 mux, or an AND with B1 and B2 tied low
``AO21x1``         1        LVT      and-or term, or an AND with B tied low
``AND2x2``         1        LVT      AND term in front of an existing pin
``INVx1``          2        LVT      polarity and the mux select
``BUFx2``          1        LVT      a long wire
``HB4xp67``        1 or 2   RVT      hold delay, two in the groups of the south zone
``TIEHIx1``        1        RVT      constant one
``TIELOx1``        1        RVT      constant zero, on every tied input of the group
=================  =======  =======  ===========================================================================

The flavour follows the path that a change is likely to put the cell on. The and-or terms, the mux, the inverters and
the buffer go into existing paths, such as a macro write enable or a read-back bit, which the base timed with LVT
cells, so they are LVT and an added stage costs what the base's own cells cost at SS. The register's cells close a
loop from the flop back to its own D within a few microns, and a new control register is read by slow paths, so they
are RVT, which leaks about a seventh of LVT (``SDFHx1`` 1.86 nW against 12.7 nW at SS, averaged over its states). Its
clock pin also takes less (0.477 fF against 0.492 fF at TT), which matters because every spare flop is clocked at the
full rate. The tie cells are RVT because the tree stage's tie repair replaces every LVT tie cell by one beside each
load, which would take the groups' own tie cells apart.

The delay cells are sized for revision B's new register, whose write data comes from ``axi_clk`` flops and which
missed hold at FF by about 30 ps. ``HB4xp67`` gives the most delay per area of the HB cells: at FF, with 15 ps of input
slew and 1 fF of load, the LVT ``HB1xp67`` to ``HB4xp67`` give 14, 21, 27 and 34 ps for 0.058 to 0.102 um2. In RVT
``HB4xp67`` gives 41 ps rising and 48 ps falling, so the two in each group of the south zone give about 90 ps, and a
longer miss can take those of a neighbouring group as well.

Placement
~~~~~~~~~

Group centres start from a staggered lattice: points 28 um apart in rows 14 um apart, each row shifted by 14 um, which
is one point per 392 um2. A point inside a keep-out moves out of it by at most 3.5 um, or is dropped. The keep-outs
are found by query, as follows.

=====================  =====================================================================================
Keep-out               Reason
=====================  =====================================================================================
macros and 2 um halo   no rows there
TLB pin strips         the hard blockages in front of the TLB pin faces, kept for the TLB's hold buffers
tester room            from the core's west edge to 2 um short of the TLB macros (x 0.9 to 6.6 um), over the
                       whole height, where revision B's ECO legalizes its tester cells and mask copies, and on
                       whose short wires pipe 3's kill margin depends
=====================  =====================================================================================

Late changes are likeliest at the registers and the AXI slave and in the correction channel, so the groups are denser
there. The south zone runs from the tester room to 4 um east of the easternmost ``axi_clk`` register and up to 12 um
above the northernmost, and takes every point of a 14 um square lattice, twice the density of the rest. The channel
between the tag macro and the data macros takes a point every 14 um over the tag macro's height. The strip east of
the data macros takes a point every 28 um, since no other point reaches its registers.

The coverage rule is that every register has a spare flop of its own clock within 20 um, as a straight line between
the cells' centres. A change that takes over a spare flop then keeps its D and Q wires short enough for M1 to M4, and
the flop already hangs on the clock tree beside the register's own leaf. The lattice is planned to 16 um, which leaves
room for legalization. Registers still out of reach get an extra group at the legal point nearest to them, the point
that reaches the most of them first. A few registers in the gap between a pipe's two TLB macros lie about 17 um from
the nearest legal point, and are planned to 18 um. Lattice points outside the two zones that every register near them
can do without are dropped again. Groups within reach of an ``axi_clk`` register carry an ``axi_clk`` flop as well, in
as few groups as reach every such register.

On release 1.1's global placement this gives the figures below. Area is the sum of the masters' LEF sizes. Leakage is
OpenSTA's power of the spare instances at SS (0.63 V, 100 C) in the place stage, with every tied input at its constant.
The clock power is that of the spare flops at TT with the tree built, estimated by OpenSTA at the full clock rate with
placement parasitics.

==========================================  ==============  ====================================================
Figure                                      Value           Bound
==========================================  ==============  ====================================================
groups                                      44              about one per 400 um2 of standard-cell rows
                                                            (13,645 um2, one group per 310 um2)
groups with an ``axi_clk`` flop             3
spare cells, tie cells included             535
spare area                                  55.4 um2        124.0 um2 (2% of release 1.1's cell area)
spare leakage at SS                         2.71 uW         the cells' total stays at most 199.0 uW
clock power of the spare flops at TT        about 0.09 mW   workload power stays at most 67.3 mW
largest distance to a spare flop            17.8 um         20 um
==========================================  ==============  ====================================================

Connections and names
~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied to its group's ``TIELOx1``, except a spare flop's clock, scan enable and scan input. The
``TIEHIx1`` stays unloaded until a change needs a constant one. A spare flop's clock pin is on its clock's port net,
ungated, so that the tree builder takes it as a sink like any other flop. Its scan enable joins the scan enable net of
the flop beside which it is stitched, which is ``scan_en`` at that point. Each spare flop is stitched into the chains
between the nearest flop of its own clock and that flop's successor, so that the tree stage's scan reorder finds every
flop that the tree reaches on a chain and the shift simulation passes through the spares.

Every spare instance is named ``spare_NN_KIND``, with an index where a group has several of a kind (for example
``spare_07_flop``, ``spare_07_axi_flop``, ``spare_07_inv_1``, ``spare_07_tielo``). That prefix is the named group
which recovery's Vt swap and downsizing leave out, since a spare has no timed path and the swap guard would take
every one of them, and which revision B's ECO never uses, moves, resizes, swaps or stitches beside. No spare is
dont_touch, because the tree builder, the scan reorder, tie repair and a metal-only change must still connect its
pins (ODB-0370), and ``repair_design`` stops on a net with a dont_touch load (RSZ-3006).

The place stage stores the plan in the database as the string property ``spare_plan`` of the block: for each group its
centre, its region (the centre with 5 um on every side), its clocks and each cell's name and master. It also writes
``reports/3_place.spares.txt``. ``scripts/check_spares.tcl`` holds a database to that plan: every spare has its
planned master and flavour and stands inside its group's region, every tied input is on a tie cell of its group,
every output is unloaded except a spare flop's QN, which may feed only the next stage of its chain, and every spare
flop is on its clock without a clock gate, on a chain and has its scan enable from ``scan_en``. It also reports the
coverage figure against 20 um. ``make check-spares ODB=...`` runs it, and it is one of the own checks of revision A's
and revision B's sign-off. ``make spares-cases`` shows it failing on four bad copies of the placed database (a swapped
master, a moved spare, an untied input and an unstitched flop), and CI runs its scan part (``make spares-scan``) on
the placed database. Recovery and revision B's ECO fail their own gates if a spare changes.

Release 1.1 targets
-------------------

These targets are the project's own and stand beside the limits of this specification, which stay as they are.
Sign-off records power and area without a bound, and ``make release-targets`` judges each row against release
1.0.1's figures (``runs/power-area-1.0.1.json``) and prints a verdict. Figures are for revision A, and revision B is
given beside them, except for the kill slack, which is revision B's.

=================================================  ==============  =====================================
Figure                                             Release 1.0.1   Release 1.1
=================================================  ==============  =====================================
hold cells (every ``HB`` cell and hold-repair      2,534           at most half of release 1.0.1's
cell)
clock skew, sign-off's figure                      114 ps          at most 80 ps
port-register skew                                 50.7 ps         at most 45 ps
workload power at TT                               68.2 mW         at most 67.2 mW
clock network power at TT                          3.85 mW         at least 15% lower
standard-cell leakage at SS 100 C, no macros       621 uW          at least 40% lower
cell area                                          6,514.9 um2     at most 6,450 um2
setup WNS at SS, func                              +7.95 ps        at least +5 ps
``byp_kill`` slack at SS, revision B, worst pipe   +111.4 ps       at least +100 ps
hold at FF in both modes, slew, SLVT share         met             met (this specification's limits)
abstract pins and exposed supply straps                            equal to release 1.0.1's
=================================================  ==============  =====================================

The setup target keeps a guard band against the difference between the flow's extraction and sign-off's. The kill
slack is timed one corner at a time, as sign-off does, which gives 0.6 ps more than the flow's three-corner session.

Release 1.2 targets
-------------------

Release 1.2 adds the spare groups below to the base and revision C on top of revision B. Its own targets are judged
by ``make release-targets`` against release 1.1's recorded figures (``runs/power-area-1.1.json``). Two bounds follow
from those figures: the spares may take 2% of release 1.1's cell area, and the leakage may grow by 5% over its 189.5
uW. The hold cells no longer count the spare groups' delay cells, which wait for a later change and repair nothing.

=================================================  ===============  ==========================================
Figure                                             Release 1.1      Release 1.2
=================================================  ===============  ==========================================
spare area, tie cells included                                      at most 124.0 um2
spare coverage                                                      every register within 20 um of a spare
                                                                    flop of its clock
setup WNS at SS, func, revision A                  +8.25 ps         at least +5 ps
hold at FF, both modes, revisions A, B and C       met              met
clock skew / port-register skew, revision A        77.0 / 39.8 ps   at most 80 / 45 ps
hold cells, revision A                             866              at most 1,267
workload power at TT, revision A                   67.07 mW         at most 67.3 mW
standard-cell leakage at SS 100 C, no macros, A    189.5 uW         at most 199.0 uW
cell area, revision A                              6,199.3 um2      at most 6,450 um2
``byp_kill`` slack at SS, worst pipe, B and C      +132.1 ps (B)    at least +100 ps
revision C                                                          signed off, no mask above M4 changed
abstract pins and supply straps, A, B and C        equal            equal to release 1.0.1's
=================================================  ===============  ==========================================

Revision B: GOOD_MASK_B
-----------------------

Revision B adds the runtime's generational mode as a functional ECO on the frozen design. A second 4-bit good-color
mask, GOOD_MASK_B, sits at offset 0x14 beside GOOD_MASK, and the testers accept a reference whose color is good under
either mask. Everything else in the unit is unchanged. The frozen sources in ``rtl/``, ``tb/``, ``model/`` and
``sim/`` stay as they are, so ``make`` still rebuilds revision A. ``eco/rtl.patch`` and ``eco/tb.patch`` turn a copy of
them into revision B (``make revb-src`` writes it to ``build/revb/src/``), and ``signoff/rbu_eco.toml`` signs that copy
off against the same limits.

Color rule
~~~~~~~~~~

A pipe judges the color ``c = value[63:60]`` of a flagged load with

.. code-block:: text

   color_good = (c != 0) && ((c & ~GOOD_MASK) == 0 || (c & ~GOOD_MASK_B) == 0)

so a color is good when it is nonzero and lies inside one of the masks. A color that needs bits of both masks is not
good. With GOOD_MASK = 0b0010 and GOOD_MASK_B = 0b1100, the colors 0b0010, 0b0100, 0b1000 and 0b1100 are good, and
0b0110 or 0b1010 are not. The kill, the TLB read and every verdict row that names a good color take ``color_good``
from this rule, and null references pass as before. GOOD_MASK_B resets to 0, under which no color is good, so after
a reset revision B behaves exactly as revision A until software writes the register.

Register and pipe copies
~~~~~~~~~~~~~~~~~~~~~~~~

GOOD_MASK_B lives in ``rbu_regs`` in the ``clk`` domain, at word address 10'h005. It takes ``wdata[3:0]`` when byte
strobe 0 is set, reads back in bits 3:0 and is cleared by the core reset, never by the AXI reset. Each pipe keeps its
own copy, ``mask_b_copy``, loaded from ``copy_good_mask_b`` with the same ``copy_load`` enable as ``mask_copy``, so
the four new flops of a pipe join the clock gate of its existing copies. The write is therefore in effect in every
pipe when ``bvalid`` rises, and the window in which a load may see either value is the one that every register write
has.

In the netlist the change adds 4 register flops with their decode and read-back, 16 copy flops and a second 4-bit
subset compare with an OR in each tester. The compare lies on the one-cycle path from the load-result register to
``byp_kill``, whose budget of 631 ps is unchanged. The physical ECO must place these cells inside the pipe slices
among the TLB macros, and the new flops join existing clock leaves and scan chains.

Physical change
~~~~~~~~~~~~~~~

The ECO is a stage of its own (``make eco``, ``flow/scripts/eco.tcl``) on the base's routed database and its
extraction. It edits the netlist with odb, finds every object by query, and never touches the clock tree or the
macros. The edit is written for the scan flops' inverted output (SDFH has only QN).

- GOOD_MASK_B's four flops stand beside GOOD_MASK and hang on the ungated ``clk`` leaf of the GOOD_MASK bit of the
  same index. No clock gate may be added to the frozen tree, so each bit holds through a mux on D. The register is
  written on the first ``clk`` edge of a write to word 0x005 with strobe 0 and cleared by the core reset.
- The four AXI read-data flops of bits 3:0 OR in the register when word 0x005 is read, where the base reads 0.
- Each pipe's four ``mask_b_copy`` flops hang on the gated leaves of its ``mask_copy``, so they load on the same
  edge. The tester takes ``mask_copy | {4{good_b}}`` as its mask, where ``good_b`` says that the color is nonzero and
  inside GOOD_MASK_B. One OA21 after each ``mask_copy`` output gives it, so every user of ``color_good`` changes at
  once. The scan input that the same output drives stays on the flop, so no chain passes through new logic.
- Every new flop joins the scan chain right after a neighbouring flop of its own leaf. The chains grow by 20 flops.
- New cells are legalised with every base cell locked, so no base instance moves, and the TLB pin strips stay empty.
  Changed nets are rerouted incrementally. New endpoints that miss hold by a 25 ps margin on placement estimates
  get a delay cell, because estimates read about 15 ps more slack there than the extraction.

The kill path of pipe 3 gains four stages from ``mask_b_copy`` (INV, OA22, NAND2, OA21) ahead of the base's
inverter, and its ``mask_copy`` leaf stands 37 um from its tester. ``runs/eco-revb.rst`` gives the slack of every pipe
before and after for release 1.0.1. From release 1.1 the ECO repairs the kill paths after the edit against their
output delay raised by 135 ps on placement estimates, with the base's buffers kept: it resizes cells and may add
cells but moves no base instance, so that revision B keeps at least 100 ps on every ``byp_kill`` pin
(``runs/recover-1.1.rst``).

Corrected reference
~~~~~~~~~~~~~~~~~~~

The writeback still carries GOOD_MASK, as ``wb_ref = {GOOD_MASK, HEAP_BASE, target[41:3], 3'b000}``. The core stores
the corrected reference back, and it must stay good for the rest of the collector's current phase, which GOOD_MASK
names. GOOD_MASK_B only widens what the testers accept on a load. It names no phase of its own and the runtime may
clear it at any time, so a reference colored from it could turn bad without a phase change. Note that with
GOOD_MASK = 0 every corrected reference has color 0, which no mask accepts, so the runtime keeps GOOD_MASK nonzero
while CTRL.enable is 1, in revision B as in revision A.

Phase change
~~~~~~~~~~~~

The mask-write rule of revision A extends to both masks. A runtime that changes phase updates its tables in memory,
writes FLUSH, waits until STATUS.busy reads 0, and then writes both masks, each after the previous write's B
response. The unit applies each write on its own, so from the first write's B response to the second write's W
handshake a load is judged with one mask new and the other old. Every color accepted then is accepted by the old
phase or by the new one, which is the same assurance that a single GOOD_MASK write gives inside its own window.
Either order is accepted. We advise GOOD_MASK first, because the writebacks carry it, so the corrected references of
the new phase leave as early as possible.

Entries already queued
~~~~~~~~~~~~~~~~~~~~~~

An entry in the replay queue was judged when it was written, and a GOOD_MASK_B write does not judge it again. Each
entry still gets exactly one result, a writeback or a late trap, and a writeback carries GOOD_MASK as the
corrected-reference rule allows. For example, with GOOD_MASK = 0b0001 a load of color 0b0100 replays. If GOOD_MASK_B
is written to 0b0100 while its entry waits, the entry is still written back, with color 0b0001, and a new load of
color 0b0100 passes. A GOOD_MASK write with entries queued behaves as in revision A.

Resets
~~~~~~

A core reset clears GOOD_MASK_B on the same edge as GOOD_MASK, and the pipes' ``mask_b_copy`` registers load 0 on that
edge too, because ``copy_good_mask_b`` is forced to 0 while the reset is asserted. A core reset clears CTRL and
GOOD_MASK as well, so until software writes them again no load is killed or judged. After it has written CTRL and
GOOD_MASK, only GOOD_MASK's colors are good until it writes GOOD_MASK_B again, and a color that was good only under
the old GOOD_MASK_B then fails. An AXI reset alone leaves GOOD_MASK_B and its copies as they are. A GOOD_MASK_B write
cut off by either reset may be lost, or land after a core reset, exactly as for the other registers. The minimum
reset lengths do not change, because the new register and its copies clear in one ``clk`` edge.

Verification
~~~~~~~~~~~~

The bench and the reference model of revision B come from ``eco/tb.patch``. The model judges colors with both masks
and tracks GOOD_MASK_B like the other registers, and the bench draws good colors from either mask. A twelfth run,
``masks``, works through every pair of mask values, the register's strobes, queued entries, the phase change and each
reset with GOOD_MASK_B set. ``tb/plan.rst`` lists what each run checks and the mutant and coverage results.

Revision C: NO_INSTALL
----------------------

Revision C lets software keep new entries out of the forwarding cache. It adds NO_INSTALL as bit 1 of CTRL to
revision B. While the bit is 1, a forwarding response still resolves every load that waits on it, but its object is
not written into the forwarding cache, so the next lookup of that object misses and fetches the entry again. The
TLBs and their page-state installs, the flush walks, the color rule of revision B and every other rule stay as they
are. ``eco/revc_rtl.patch`` follows revision B's two patches on the copy of the frozen sources (``make revc-src``
writes it to ``build/revc/src/``), and ``signoff/rbu_revc.toml`` signs it off against the same limits. Revision C is
made as a metal-only change of revision B's final database, so the logic change is kept to what rewiring spare cells
can build.

Register
~~~~~~~~

=====  ==========  ======  =====  =================================================================
Bit    Name        Access  Reset  Meaning
=====  ==========  ======  =====  =================================================================
0      enable      RW      0      as in revision A
1      NO_INSTALL  RW      0      1: relocated forwarding responses are not written into the cache
=====  ==========  ======  =====  =================================================================

CTRL takes ``wdata[1:0]`` when ``wstrb[0]`` is 1, so every CTRL write sets both bits, and software that changes one
of them writes the other with its current value. NO_INSTALL reads back in bit 1. In revisions A and B bit 1 reads 0
and ignores writes, as every unused bit does, so software can tell revision C apart by writing the bit and reading it
back. The bit is the flop ``no_install`` in ``rbu_regs``, written by the same decode as ``ctrl_enable``. It has no
pipe copy, because its only user is the install logic of the correction pipeline.

Installs
~~~~~~~~

A relocated forwarding response wakes its entries and starts its install exactly as in revision B. The install
engine reads the set, merges the new way and waits for its write slot as before. In that slot the install's macro
write enables are held low when NO_INSTALL is 1, so the set keeps its old contents. The engine still signals done in
that slot, and the miss register is released in the next cycle, as the release table under "Fills" gives. Whether a
response is installed therefore depends only on NO_INSTALL in the cycle of its write slot. Its value when the response
arrives or when the set is read does not matter.

This covers an install that is already past its read when the bit changes. Set between the read and the write, the
bit drops the write and the handshake completes. Cleared between them, it lets the write go ahead with the word
captured at the read, which still matches the set, because installs are done one at a time and the flush walk waits
for them, so nothing else writes the set in between.

Entries already in the cache are not touched. They keep hitting while NO_INSTALL is 1, and since no install runs,
none of them is replaced either. A FLUSH of the forwarding cache clears them as before, because the walk writes the
tag macro through a write-enable term of its own. After such a flush with NO_INSTALL set, the cache stays empty until
software clears the bit, and every lookup fetches its entry. The flush drain waits for the installs exactly as in
revision B, and a dropped install ends as quickly as a written one, so STATUS.busy clears in the same time.

While NO_INSTALL is 1, every lookup of a relocated object that is not already cached costs a fill, unless it finds
the object's miss register still held. At most four fills are outstanding, so such lookups run at the pace of the
fill port. The rate of one lookup per cycle holds for hits, as before.

When the write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A CTRL write is applied on the ``clk`` edge after the later of the AW and W handshakes, one ``clk`` cycle before
``bvalid`` rises. NO_INSTALL acts from that edge, since it has no pipe copy to load. An install whose write slot is
in a cycle that begins at that edge or later follows the new value, and one whose slot is in an earlier cycle the old.
The write slot lies between the cycle in which the response is at the pins and the release of its miss register, so
the window of a register write carries over:

- A response that arrives in or after the first ``clk`` cycle in which ``bvalid`` is 1 is installed according to the
  new value.
- A response whose miss register is released before the W handshake edge was installed according to the old value.
  STATUS counts the register in its fills field until the release.
- Any other response may follow either value.

Why only the write enables
~~~~~~~~~~~~~~~~~~~~~~~~~~

A miss register leaves its install state only on the engine's done signal, which is the write slot itself. Gating
the install request or the done would leave each relocated response's miss register held. After four of them every
new miss would wait in NO_MR forever, replayed loads would never get their result, and a FLUSH would never leave
busy. Gating the whole tag write enable would also stop the flush walk, and dropping the response's relocated bit
would turn every waiting load into a late trap. The engine's states, its read and write slots and the done handshake
are therefore unchanged, and only the install's term of the write enables is gated:

.. code-block:: text

   tag_we     = walk_fwd || (write_go && !no_install)
   data_we[d] = write_go && !no_install && (install_way[1] == d)
   tag_ce     = walk_fwd || lookup_m || read_go || write_go
   data_ce[d] = lookup_m || read_go || (write_go && (install_way[1] == d))

The chip enables, addresses and write data keep revision B's form. A metal-only edit can only put gates in front of
the existing write-enable pins, and the equivalence check compares every macro input. A dropped write slot is
therefore a read of the install's set. That read changes nothing that is used: the macros' read data is used only by
the tag compare and way select of a lookup in the C stage and by the merge in INSTALL_CAPTURE, each in the cycle after
its own read. A write slot needs an M stage without a lookup and is followed by INSTALL_IDLE, so the cycle after it
has neither.

In the netlist the change is one flop with its write mux, one more read-data term for CTRL, an AND gate in front of
each data macro's write enable, and an and-or gate in front of the tag macro's, which keeps the walk's term beside the
gated install term. The
flop is on ``clk`` and takes its write data from the ``axi_clk`` flops of the AXI slave, so it has the same hold
exposure as GOOD_MASK_B's flops had in revision B, and only spare cells can repair it.

Example
~~~~~~~

With CTRL = 0b01, a load of object X on a relocating page replays, misses the forwarding cache and sends a kind-2
request. The response gives the to-offset, the load is written back with it, and X is installed. A later load of X
hits and is written back without a fill. Software then writes CTRL = 0b11. A load of object Z takes the same path and
gets its writeback, but Z is not installed. A second load of Z after Z's miss register is released sends another
kind-2 request for Z, while loads of X still hit. A FLUSH of the forwarding cache now clears X too, and from then on
every lookup fetches its entry. After software writes CTRL = 0b01 again, the next response for Z is installed and the
load after it hits.

Resets
~~~~~~

A core reset clears NO_INSTALL on the same edge as CTRL.enable, so after a reset revision C behaves as revision B
until software sets the bit. An AXI reset alone leaves NO_INSTALL as it is. A CTRL write cut off by either reset may
be lost, or land after a core reset, exactly as for the other registers. The walk after a core reset writes the tag
macro whatever the bit holds. The minimum reset lengths do not change.

Verification
~~~~~~~~~~~~

The bench and the reference model of revision C come from ``eco/revc_tb.patch``, applied after revision B's. The model
decides each install from NO_INSTALL as the window above allows and reads CTRL back with both bits. Revision B's runs
must pass on revision C. Its ``axi`` run now expects bit 1 to read back, and the ``axi`` and ``random`` runs set
NO_INSTALL at random with every CTRL write, which no check of theirs depends on. Sign-off takes at most twelve runs and
revision B has twelve, so a run ``no_install`` takes the place of the second random seed (``random +seed=3``). The
``no_install`` run must cover:

- the reset value and the read-back: CTRL reads 0 after a core reset, reads back 0b10, 0b11 and 0b01 after those
  writes, ignores a write with ``wstrb[0]`` at 0, keeps its value through an AXI reset alone and is cleared by a core
  reset;
- fetching again: with NO_INSTALL set, a relocated object whose miss register has been released (STATUS fills reads
  0) is requested again by its next lookup, and the writeback carries the to-offset of the new response, which the
  bench changes in its table in between. After the bit is cleared, the object is installed by its next response and
  the lookup after that hits without a request;
- the write window: NO_INSTALL writes whose handshakes fall in every cycle from a few cycles before to a few cycles
  after a relocated response, each outcome checked exactly outside the window and either accepted inside it;
- the hang cases: NO_INSTALL set while four relocated misses are in flight, with more misses of other objects waiting
  in NO_MR behind them; set between an install's read and its write, by sweeping the write over the cycles after a
  response; and then a FLUSH of both structures. Every replayed load must get its result, STATUS fills must return
  to 0 and STATUS.busy to 0 within the bench's time-out, and after the flush no lookup may hit an entry installed
  before it. The bench changes every relocated object's to-offset in its table before the FLUSH, so a stale hit shows
  as a wrong writeback.

The install rules with NO_INSTALL are also model-checked in Murphi (``models/``), where the bit may change in any
step, including between an install's read and its write. The model holds the rule above without a counterexample, and
each wrong place for the gate (the install request, the done, the whole tag write enable or the relocated bit) ends
in a hang, a stale entry or a wrong late trap there.

Layout of revision C
~~~~~~~~~~~~~~~~~~~~

Revision C is made on revision B's final database, fill included, by connections alone (``flow/scripts/metal_edit.tcl``,
run by ``make revc-route``). No instance is added, removed, moved, resized or swapped. The edit takes the nearest
unused spare of each kind from the groups around the registers, the AXI slave and the correction channel:

=======================  ==================================================================================
Function                 Spares
=======================  ==================================================================================
NO_INSTALL register      ``SDFHx1`` (its QN is !NO_INSTALL), ``OA211x2`` for the next state, ``NAND2x1`` for
                         the hold term, ``INVx1`` on a low copy of the core reset
write data delay         two ``HB4xp67`` on write data bit 1, for hold at FF
write enables            two ``BUFx2``, beside the register and half way, to drive !NO_INSTALL 130 um to the
                         macros, ``AO21x1`` for the tag macro (the walk's term kept), ``AND2x2`` and ``AO22x1``
                         (B inputs tied low) for the two data macros, each in front of the enable's buffer
read-back                ``INVx1`` for NO_INSTALL, ``AND2x2`` for the CTRL select, ``AO21x1`` in front of
                         ``s_axi_rdata[1]``
=======================  ==================================================================================

A net that the edit connects anew is routed again on M2 to M4 alone, so every tap and every cut is taken from the
nearest copy of its signal whose wire stays within M4: the write enables before their buffers, the read select before
its buffer, and the core reset from a branch of the other polarity through the spare inverter. Revision B routed the
read-data net of ``s_axi_rdata[1]`` above M4, so that net keeps its wiring less the low stub that led to the pin it
lost, and a branch net joins its new pin on the lower layers. The upper wire then ends unused at its M4 landing.

Only the changed nets are routed, in a scratch copy of the layout in which every other net is held as special
wiring, with its area patches, so that the router cannot move it (``metal_hold.py``, ``metal_route.tcl``). The pins'
pockets of the abstract are blocked while it routes. Their wires are then appended into the edited layout, where
every other wire is revision B's as it was (``metal_splice.py``). The router checks spacing against special wiring
but not the corner and end-of-line keep-out rules of M1 to M4, so every held net's metal on those layers is also laid
down in the scratch copy as a routing obstruction of the same shape, against which it checks every rule. The stage
then runs the router's rule check on the spliced wires in a box 1 um around each changed net's wire, and fails on any
marker that touches a changed net (``metal_check.tcl``). The masks that change are M1 to M4 and V1 to V3.
``[frozen] layers`` in ``signoff/rbu_revc.toml`` holds every other metal and via layer, and ``nets_rerouted`` is bounded
by the number of nets whose connections the edit changes.
