Ports and registers of rbu
==========================

This document gives what is seen at the block's pins: every port, every register, the cycle in which each
result appears, and the outcome wherever two requests can meet on one address or resource. The testbench and the
reference model are written from it. The reasons behind the rules are in ``doc/spec.rst``.

Reference format
----------------

A 64-bit reference holds the color in bits 63:60 and the address in bits 59:0. The fields used by the unit are
listed below. The heap offset is address bits 41:0.

=================  =================  ==============================================
Field              Bits               Use
=================  =================  ==============================================
color              value[63:60]       good when nonzero and inside GOOD_MASK
window             address[59:42]     must equal HEAP_BASE[17:0]
alignment          address[2:0]       must be zero
page               offset[41:21]      2 MB page, 21 bits
TLB set            offset[26:21]      64 sets
TLB tag            offset[41:27]      15 bits
object             offset[41:3]       39 bits
forwarding set     offset[10:3]       256 sets
forwarding tag     offset[41:11]      31 bits
=================  =================  ==============================================

A color is good under a mask when it is nonzero and has no bit outside the mask. For example, with GOOD_MASK =
0b0010 only color 0b0010 is good, and with 0b0011 the colors 0b0001, 0b0010 and 0b0011 are good. A null reference
(address 0) passes whatever its color.

Ports
-----

Every port except the AXI4-Lite ports is timed on ``clk``. The ``s_axi_*`` ports are timed on ``axi_clk``. Pipe *i*
uses ``ld_value[64i+63:64i]``, ``ld_tag[8i+7:8i]`` and ``vd_tag[8i+7:8i]``.

===================  =======  ======  =====  ==========================================================
Port                 Dir      Width   Edge   Description
===================  =======  ======  =====  ==========================================================
clk                  in       1       south  core clock, 900 MHz
axi_clk              in       1       south  AXI4-Lite clock, 450 MHz, divided from ``clk`` outside
rst_n                in       1       south  core reset, asynchronous, active low
axi_rst_n            in       1       south  AXI reset, asynchronous, active low
scan_en              in       1       south  scan shift enable, 0 in functional mode
scan_in              in       8       south  scan chain inputs
scan_out             out      8       south  scan chain outputs
ld_valid             in       4       west   load result valid, one bit per pipe
ld_value             in       256     west   loaded values
ld_ref               in       4       west   the loaded value is a reference
ld_tag               in       32      west   ROB tags
byp_kill             out      4       west   kill the speculative bypass, cycle 1
vd_replay            out      4       west   replay verdict, cycle 3
vd_trap              out      4       west   trap verdict, cycle 3 or late trap
vd_tag               out      32      west   ROB tag of the verdict
wb_valid             out      1       north  corrected reference valid
wb_ready             in       1       north  the ROB takes the corrected reference
wb_ref               out      64      north  corrected reference
wb_tag               out      8       north  ROB tag of the corrected reference
fill_req_valid       out      1       east   fill request valid
fill_req_ready       in       1       east   fill request taken
fill_req_addr        out      42      east   fill request address and kind
fill_rsp_valid       in       1       east   fill response, one per cycle, never refused
fill_rsp_data        in       128     east   fill response data
s_axi_aw*            in/out           south  write address: ``awvalid``, ``awready``, ``awaddr[11:0]``
s_axi_w*             in/out           south  write data: ``wvalid``, ``wready``, ``wdata[31:0]``, ``wstrb[3:0]``
s_axi_b*             in/out           south  write response: ``bvalid``, ``bready``, ``bresp[1:0]``
s_axi_ar*            in/out           south  read address: ``arvalid``, ``arready``, ``araddr[11:0]``
s_axi_r*             in/out           south  read data: ``rvalid``, ``rready``, ``rdata[31:0]``, ``rresp[1:0]``
===================  =======  ======  =====  ==========================================================

Load pipes
----------

A pipe carries a *flagged* load in a cycle where both ``ld_valid[i]`` and ``ld_ref[i]`` are 1. Cycles without a
flagged load are ignored: they give no kill and no verdict. Cycle 0 is the cycle in which the load is at the pins.
The unit captures it at the rising edge that ends cycle 0.

=======  ===============================================================================
Cycle    Seen at the pins
=======  ===============================================================================
0        ``ld_*`` at the pins
1        ``byp_kill[i]``, valid before the rising edge that ends cycle 1
2        nothing
3        ``vd_replay[i]``, ``vd_trap[i]``, ``vd_tag[i]`` for one cycle
=======  ===============================================================================

``byp_kill[i]`` is 1 in cycle 1 exactly when the load is flagged, CTRL.enable is 1, the reference is not null and its
color is not good under GOOD_MASK. It depends on nothing else.

The verdict in cycle 3 is given by the first row of the table below that matches. "None" means that both
``vd_replay[i]`` and ``vd_trap[i]`` are 0, unless the lane carries a late trap. ``vd_tag[i]`` has no meaning when both
are 0.

===  ===================================================================  ========
Row  Condition                                                            Verdict
===  ===================================================================  ========
1    the unit is not ready (core reset, or the walk after it)             trap
2    CTRL.enable is 0                                                     none
3    null reference                                                       none
4    outside the heap window or misaligned, any color                     trap
5    good color                                                           none
6    a flush is busy                                                      trap
7    TLB hit on a page of class 0 (free)                                  trap
8    the queue does not admit the group                                   trap
9    otherwise                                                            replay
===  ===================================================================  ========

Rows 1 and 6 are judged with the state in the load's cycle 1, when its TLB read is issued. A load whose read
was skipped because the unit was walking therefore traps even if the walk has ended by its cycle 2, and never
compares a word that was not read. A TLB hit includes a hit on the pending TLB write. After a replay the unit finds the page state, from the TLB or by a
fill, and then:

=============================  =================================================================
Page state                     Result
=============================  =================================================================
class 0 (free)                 late trap
not relocating                 writeback of the same object with the good color
relocating, object relocated   writeback of the to-offset with the good color
relocating, not relocated      late trap
=============================  =================================================================

The class-0 row also applies when the state is learned after the replay verdict, from a fill, from the pending TLB
write or after a displaced read.

Queue admission
~~~~~~~~~~~~~~~

The lanes that reach row 9 in one cycle form a group. The group is admitted only while the registered free count of
the replay queue is at least 8, otherwise every lane of the group traps. The count is read in cycle 2 and does not yet
include the group granted in the previous cycle, so two back-to-back groups of four always fit.

Corrected reference
~~~~~~~~~~~~~~~~~~~

The writeback carries ``wb_ref = {GOOD_MASK, HEAP_BASE, target[41:3], 3'b000}`` and ``wb_tag``, the load's ROB tag. The
target is the load's own object offset, or the to-offset from the forwarding cache or from a forwarding fill. The
GOOD_MASK and HEAP_BASE values are values that the registers held together at one time between the load's replay
verdict and the writeback handshake. ``wb_ref`` and ``wb_tag`` are stable while ``wb_valid`` is 1 and ``wb_ready`` is 0.
Writebacks leave in any order.

Late traps
~~~~~~~~~~

A late trap is ``vd_trap[j] = 1`` and ``vd_replay[j] = 0`` with ``vd_tag[j]`` the trapped load's tag. It uses the
lowest lane *j* whose own pipe has no verdict in that cycle. When every lane carries its own verdict the late trap
waits. At most one late trap leaves per cycle, and their order is free. A load on lane *i* is therefore clean unless
lane *i* carries its own tag with a replay or a trap in its cycle 3.

ROB tag rule
~~~~~~~~~~~~

This rule binds the integration. The ROB keeps the tag of every flagged load allocated from cycle 0 through cycle 3,
even when the load is squashed. After a replay verdict it keeps the tag until the writeback or the late trap arrives,
and discards that result if the load was squashed. So the tags of all flagged loads in flight and of all replayed
loads are distinct. Every replayed tag receives exactly one result, a writeback or a late trap. The ROB is reset with
``rst_n``, and a core reset discards every replayed tag without a result.

Fill port
---------

The unit sends a request for a page state (kind 1) or for a forwarding entry (kind 2). ``fill_req_valid`` stays 1 with a
stable address until ``fill_req_ready`` is 1. Requests leave in the order in which they were allocated. At most four
are outstanding, and never two for the same kind and address.

======  ========================================  ============================================================
Kind    fill_req_addr                             fill_rsp_data
======  ========================================  ============================================================
1       ``{page[41:21], 18'b0, 3'd1}``            bits 1:0 page class, bit 2 relocating
2       ``{object[41:3], 3'd2}``                  bit 0 relocated (1) or not (0), bits 41:3 to-offset[41:3]
======  ========================================  ============================================================

Other response bits are ignored. The partner answers every request exactly once and in request order, with
``fill_rsp_valid`` high for one cycle per response. It may answer in the cycle after the request handshake at the
earliest. The partner is reset with ``rst_n`` and never answers a request made before a reset.

Writeback port
--------------

``wb_valid`` and ``wb_ready`` form an ordinary valid/ready handshake. The unit issues one queue entry per cycle while the
writeback buffer has room for every result in flight, so with ``wb_ready`` held at 1 a queue of hitting lookups drains
at one writeback per cycle.

Registers
---------

The registers sit behind the AXI4-Lite port. The address is 12 bits and decoded on bits 11:2. Unused bits read 0.
Byte strobes are honoured per byte lane. ``bresp`` and ``rresp`` are always OKAY.

============  ======  ======  ================================================================  =====
Register      Offset  Access  Contents                                                          Reset
============  ======  ======  ================================================================  =====
CTRL          0x00    RW      bit 0 enable (0 passes every reference)                           0
CTRL          0x00    RW      revision C: bit 0 enable, bit 1 NO_INSTALL (1 installs no         0
                              forwarding response)
GOOD_MASK     0x04    RW      bits 3:0 good-color mask                                          0
HEAP_BASE     0x08    RW      bits 17:0, address bits 59:42 of the heap window                  0
FLUSH         0x0C    W       bit 0 flushes the TLBs, bit 1 the forwarding cache; reads 0
STATUS        0x10    RO      bit 0 busy, bits 14:8 queue occupancy, bits 18:16 fills in use
GOOD_MASK_B   0x14    \-      revision A: reserved, reads 0 and ignores writes
GOOD_MASK_B   0x14    RW      revision B: bits 3:0 second good-color mask                       0
============  ======  ======  ================================================================  =====

STATUS.busy is 1 while a flush is pending or walking, including the walk after a core reset. The occupancy counts the
queue entries in use, and the fill count the miss registers in use (0 to 4). Other offsets read 0 and ignore writes.

AXI4-Lite protocol
~~~~~~~~~~~~~~~~~~

One write and one read can be in progress at a time, independently. AW and W may arrive in either order or together.
Once both are taken the write is applied, and ``bvalid`` rises when the new value is in effect in every pipe, within 4
``axi_clk`` cycles of the later handshake. The next AW and W are taken after the B handshake. A read returns ``rvalid``
within 4 ``axi_clk`` cycles of the AR handshake and holds ``rdata`` until ``rready``. The next AR is taken after the R
handshake.

When a register write takes effect
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flagged load whose cycle 0 begins in or after the first ``clk`` cycle in which ``bvalid`` is 1 is judged with the new
value. A load whose cycle 0 ends before the W handshake edge is judged with the old value. A load in between is judged
with one of the two values, the same for its kill and its verdict, so the order is free there. A FLUSH write takes
effect in the same window.

Flush
-----

A write of FLUSH bit 0 requests a TLB flush and bit 1 a forwarding-cache flush. A FLUSH write with bits 1:0 at 0
requests nothing. Requests collect until the walk starts. The flush is busy from the cycle after the write reaches the
registers until its walk ends, and failing references trap meanwhile (row 6). The walk starts only when the queue, the
granted but unwritten entries, the outstanding fills, the held responses, the forwarding installs and the pending TLB
write are all empty. The TLB walk takes 64 cycles and the forwarding walk 256. Both start together. A request that
arrives during a walk starts another flush after it.

A runtime that changes phase must update its tables in memory, write FLUSH, wait until STATUS.busy reads 0, and only
then write GOOD_MASK. A GOOD_MASK write with entries still queued is legal, and the writebacks then carry a mask value
as the corrected-reference rule above allows.

Where requests meet
-------------------

=====================================  ==========================================================================
Requests                               Outcome
=====================================  ==========================================================================
two replayed loads on one page, both   one kind-1 request; every waiting load takes the same page state, and the
missing in the TLB                     page is installed once
two replayed loads of one object,      one kind-2 request while the object's miss register holds it, and both
both missing in the forwarding cache   take its response. Once a response that is not installed (unrelocated, or
                                       NO_INSTALL 1) has released its register, the next lookup of the object
                                       sends a new request. So a load replayed a few cycles before such a
                                       response, or one that waited for a free miss register, may fetch the
                                       object again. Two requests for one object are never outstanding together.
a load that misses while the response  a load whose lookup finds the page's or object's miss register still
for its page or object arrives         holding the response takes that response directly and sends no request
two loads on one TLB set in a cycle    both read; the order is free because reads do not change the set
a page install against a TLB read of   the read sees the set before or after the write; a read that the write
the same way                           displaces is settled as the displaced-read rule says
a forwarding install against a lookup  the lookup sees the set before or after the install, never half of it, and
of the same set                        its result is the same either way
a flush against fills in flight        the walk waits until every fill has returned and been installed or given
                                       to its loads
two FLUSH writes                       bits written before the walk starts join that flush; later ones start
                                       another flush after it
a register write against loads in      as the window above says; the order is free inside it
flight
a late trap against the lanes'         the lowest lane without its own verdict carries it, else it waits
own verdicts
two replayed loads with one tag        cannot happen under the ROB tag rule
a GOOD_MASK write against queued       the writeback carries a value that the register held between the verdict
entries                                and the handshake
a register read against a write of     the read returns a value that the register held between the ``axi_clk``
the same register                      edge before the AR handshake and the R handshake, so the old or the new
                                       value while the two handshakes are within one cycle of each other
=====================================  ==========================================================================

Resets
------

``rst_n`` and ``axi_rst_n`` are asynchronous and active low. Each passes a two-flop synchronizer in its own clock domain,
so both its assertion and its release take effect two edges after the pin changes.

==============  =====================  ==================================================================
Reset           Minimum low time       Effect
==============  =====================  ==================================================================
``rst_n``       4 ``clk`` cycles       clears the queue, miss registers, pending TLB write, writeback
                                       buffer, flush state and CTRL, GOOD_MASK and HEAP_BASE, then
                                       starts the walk of both structures
``axi_rst_n``   4 ``axi_clk`` cycles   clears the AXI protocol state and drops a pending ``bvalid`` or
                                       ``rvalid``; the registers and the core keep their state
==============  =====================  ==================================================================

The two resets may overlap in any way and end in any order. With ``rst_n`` alone:

- ``wb_valid`` and ``fill_req_valid`` are 0, and no late trap leaves, from the third ``clk`` edge after ``rst_n`` falls
  until the walk ends.
- A flagged load presented from the third edge after ``rst_n`` falls until the unit is ready gets trap (row 1). A load
  presented in the cycle in which ``rst_n`` falls, or in the two after it, may get any verdict, and a replay among
  them is void because the ROB is reset too.
- The AXI slave takes no transfer while it sees the core reset. A transfer taken in the one ``axi_clk`` cycle in which
  the core reset is first seen completes its handshake and leaves the registers unchanged.

A core reset leaves the AXI protocol state alone. If AW was taken before the reset and W after it (or the other
way round), the write completes once both are in, and writes the register after the reset has ended.

With ``axi_rst_n`` alone, a write taken before the reset whose register update had not yet happened may be lost. The
register then holds its old value. Either outcome is allowed.

No port takes a transfer while the logic behind it is in reset. Loads get trap, ``wb_valid`` and ``fill_req_valid``
are 0, and the AXI readies are 0 in every ``axi_clk`` cycle in which the slave sees its own reset or the core's.

First accepting cycle
~~~~~~~~~~~~~~~~~~~~~

This rule binds the integration. A flagged load whose cycle 0 begins at or after the 260th rising edge of ``clk``
after ``rst_n`` rises is judged normally. Every flagged load presented before the 256th such edge gets trap. Between the
256th and the 260th either can happen. STATUS.busy reads 1 until then.

Scan
----

In shift mode both clock ports carry the 100 MHz scan clock and ``scan_en`` is 1. Eight chains run from ``scan_in[k]``
to ``scan_out[k]``, and the ``axi_clk`` flops form a chain of their own. Every SDFH scan flop has only an inverting
output, so the data of a chain is inverted at every stage. In functional mode ``scan_en`` must be 0.

Revision B
----------

Revision B makes GOOD_MASK_B a register of its own and lets the testers accept a color that is good under either
mask. Everything above holds for revision B with the changes below.

A color is good when it is nonzero and has no bit outside GOOD_MASK, or no bit outside GOOD_MASK_B. With GOOD_MASK =
0b0010 and GOOD_MASK_B = 0b1100 the good colors are 0b0010, 0b0100, 0b1000 and 0b1100, while 0b0110 is not good. So
``byp_kill[i]`` is 1 in cycle 1 exactly when the load is flagged, CTRL.enable is 1, the reference is not null and its
color is good under neither mask, and row 5 of the verdict table uses the same rule.

GOOD_MASK_B takes ``wdata[3:0]`` when ``wstrb[0]`` is 1 and ignores the other byte lanes. It reads back in bits 3:0,
with bits 31:4 at 0. A write takes effect in the window that every register write has. The corrected reference
carries GOOD_MASK only, never GOOD_MASK_B.

======================================  =========================================================================
Event                                   Outcome in revision B
======================================  =========================================================================
``rst_n``                               clears CTRL, GOOD_MASK and GOOD_MASK_B together; after software writes
                                        CTRL and GOOD_MASK again, only GOOD_MASK's colors are good until
                                        GOOD_MASK_B is written again
``axi_rst_n`` alone                     GOOD_MASK_B keeps its value; a write cut off by the reset may be lost
GOOD_MASK_B write with entries queued   every queued entry keeps its result, and each writeback carries a
                                        GOOD_MASK value as the corrected-reference rule says
GOOD_MASK_B write with loads in flight  as the window of a register write says; the order is free inside it
phase change                            tables, FLUSH, STATUS.busy read as 0, then both masks, each write
                                        after the previous B response; either order is accepted, and GOOD_MASK
                                        first is the advised one
======================================  =========================================================================

From the B response of the first mask write to the W handshake of the second, loads are judged with the first mask
new and the second old. Inside each write's own window a load may already see its new value. The reasons for the rules are in the revision B section of ``doc/spec.rst``.

Revision C
----------

Revision C is revision B with NO_INSTALL, bit 1 of CTRL. While it is 1, relocated forwarding responses still resolve
every load waiting on them, but they are not written into the forwarding cache. Everything above holds for revision C
with the changes below.

CTRL takes ``wdata[1:0]`` when ``wstrb[0]`` is 1 and reads back both bits, with bits 31:2 at 0. NO_INSTALL is cleared
by ``rst_n`` together with CTRL.enable and kept through ``axi_rst_n`` alone. In revisions A and B bit 1 reads 0 and
ignores writes.

A relocated forwarding response is installed exactly when NO_INSTALL is 0 at its install's write, which comes after
the response is at the pins and before its miss register is released. The miss register is released at the same time
whether or not the set is written, and STATUS fills counts it until then. The forwarding rows of the verdict, fill
and flush rules do not change, so a load of an object that was not installed is resolved again by a kind-2 request
once the object's miss register is released.

======================================  =========================================================================
Event                                   Outcome in revision C
======================================  =========================================================================
relocated response, NO_INSTALL 1        every load waiting on it gets its writeback with the to-offset; the
                                        object is not installed, and its next lookup after the miss register
                                        is released sends a new kind-2 request
relocated response, NO_INSTALL 0        as in revision B: the object is installed and later lookups hit until
                                        it is replaced or flushed
NO_INSTALL write against a response     a response at the pins in or after the first ``clk`` cycle with
                                        ``bvalid`` 1 follows the new value; one whose miss register is released
                                        before the W handshake edge follows the old; any other may follow either
entries cached before NO_INSTALL is     they keep hitting, and none is replaced while the bit is 1
set
FLUSH bit 1 with NO_INSTALL 1           the walk clears the cache as before and STATUS.busy clears as before;
                                        until the bit is cleared, every lookup sends a kind-2 request or takes
                                        the response of a miss register that holds its object
lookup of an object whose miss          takes the held response, as in revision B, whatever NO_INSTALL holds
register is still held
``rst_n``                               clears NO_INSTALL with CTRL.enable
``axi_rst_n`` alone                     NO_INSTALL keeps its value; a write cut off by the reset may be lost
======================================  =========================================================================

Unrelocated responses and page-state responses are never installed into the forwarding cache, in any revision, and
NO_INSTALL does not change the TLBs. With NO_INSTALL set, lookups of objects not already cached are limited by the
four fills that can be outstanding. The reasons for these rules are in the revision C section of ``doc/spec.rst``.
