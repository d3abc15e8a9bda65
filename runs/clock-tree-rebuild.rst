Clock tree rebuilt around the clock gates (tried, not kept)
===========================================================

The signed-off tree needed 2,234 hold buffers (``HB4xp67``) after the ``cts`` stage, about 5% of the placed
cells. We classified every one of them by the pin it protects and by where the launch and capture flops hang on
the tree, found that most of them pay for the tree's shape rather than for real skew, and rebuilt the tree so
that neighbouring flops share it down to its last levels. The rebuilt tree closed timing after routing with more
room than the kept one, but failed sign-off's slew check on ``scan_en``, so the base keeps the signed-off tree.
Every figure is at the end of the ``cts`` stage, with placement parasitics, unless it says otherwise.

Cause
-----

The stage disconnects the SRAM clocks and then leaves the tree builder to sort the sinks of ``clk``. It puts the
212 clock gates of ``clk`` on a tree of their own and the 1,340 free flops on a second one (``clk_regs``), which
meet only at the port::

  [INFO CTS-0011]  Clock net "clk" for macros has 212 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 1340 sinks.

It then balances the two by its own estimate of each gate's insertion delay, with four ``delaybuf`` stages at the
root of ``clk_regs`` and more inside the gate tree. Every gate, whatever its size (4 to 92 flops), got two buffer
levels below it. The estimate left whole gate subtrees from 32 ps early to 66 ps late against the free flops at
SS. The 92 gates of eight flops or fewer were 32 ps late on average, and six large gates whose flops spread over
up to 200 um were up to 32 ps early. The gates themselves stood 4.4 um from the centre of their flops on average,
so gate placement was not the cause.

Our queries traced each hold buffer forward to the pin it protects and took the worst hold path
to that pin at FF. Buffers that sit ahead of logic were traced by the worst path through them. The arrival
difference is the capture flop's clock latency at FF minus the launch flop's, and the slack before the buffers is
the path's slack less the delay of its hold buffers.

=====================================  =========  =======  ======================  ====================
Protected pin, launch to capture       Endpoints  Buffers  Arrival difference at   Slack at FF before
                                                           FF, mean / worst (ps)   buffers, mean (ps)
=====================================  =========  =======  ======================  ====================
Scan ``SI``, gated to gated            832        881      10.1 / 46.1             -6.7
Scan ``SI``, free to gated             151        186      13.6 / 46.1             -18.1
Scan ``SI``, gated to free             109        121      6.1 / 48.8              -15.1
Scan ``SI``, free to free              35         35       6.4 / 12.1              +0.5
Scan ``SI``, other (port, logic)       \-         4        \-                      \-
SRAM write data, direct                179        179      8.2 / 28.4              -44.3
SRAM inputs through logic              \-         258      \-                      \-
Input port to register                 67         443      \-                      -27.4
Register ``D`` (incl. 12 ``axi_clk``)  18         127      33.9 / 39.0             -12.7
Total                                  1,391      2,234
=====================================  =========  =======  ======================  ====================

More than half of the buffers sit on scan hops, where a flop's ``QN`` drives the next flop's ``SI`` through a short
wire. Such a hop has the clock-to-``QN`` delay of ``SDFHx1`` (29 ps at FF) against the hold uncertainty (8 ps),
the ``SI`` hold time (5.5 to 8 ps), the repair margin (5 ps) and the derate on the clock path that the two flops do not
share. With the gate tree and the free tree meeting at the port, two neighbours on different gates share almost
none of a 230 ps path, and the 5% early and late derates then cost about 15 ps on their own. Most hops fail
without any skew at all. Had every launch and capture latency been equal, 576 of the 832 gated-to-gated hops
would still have been under the margin by our estimate (slack before the buffers plus the arrival difference).
The worst endpoint at the start of repair shows both parts, a skew of 77 ps and a shared path that ends after
the second buffer (condensed from its FF path report)::

  Startpoint: u_backend.u_queue.object[0][84]$_DFFE_PP_
  Endpoint: u_backend.u_queue.object[1][80]$_DFFE_PP_  (SI)
    200.1 ^ u_backend.u_queue.object[0][84]$_DFFE_PP_/CLK  (via _78691_, one delaybuf)
    277.0 ^ u_backend.u_queue.object[1][80]$_DFFE_PP_/CLK  (via _78675_, three delaybufs)
    -10.4   clock reconvergence pessimism
     35.6   hold10256/Y (HB4xp67_ASAP7_75t_L)
     35.9   hold8104/Y (HB4xp67_ASAP7_75t_L)

The SRAM inputs need about 50 ps of hold in the macro's own timing view at every corner, so their buffers are
not the tree's doing. The port buffers are, because the input budgets count from the mean arrival. The late free
leaves of pipe 3 (``clknet_leaf_87`` to ``89``, 57 ps after the mean at SS) and the late gate subtrees capture
the load ports (``ld_valid[3]`` to ``u_pipe3.load_flagged`` took 59 ps of buffers).

What we tried
-------------

We judged each idea first on a copy of the tree before repair, by the number of endpoints under the 5 ps hold
margin, and ran the stage only for the ones that cut it.

===========================================================  ==============  ============  ===============
Tree before repair, on a copy                               Endpoints FF    Endpoints SS  Setup WNS SS
===========================================================  ==============  ============  ===============
Signed-off settings                                          1,813           916           -184 ps
Late leaves moved up a level, early ones delayed (3 rounds)  1,707 to 1,786  876 to 897    -186 to -208 ps
Gates as sinks of one tree (``-no_insertion_delay``)         1,859           1,121         -33 ps
Gates cloned by region, one tree, gate outputs unbuffered    1,212           607           -163 ps
Same, with late leaves moved up (2 rounds)                   2,556, 3,498    1,330, 2,444  -167, -186 ps
Same, with delay in front of early free leaves               1,232           680           -167 ps
===========================================================  ==============  ============  ===============

Balancing leaves against the mean did not help. Moving a leaf up loads the wide upper nets of the H-tree and
slows every other branch on them, and a delay in front of free leaves brings the free flops to the gated ones
without giving the pair more shared path. What helped was the shape: a gate copy next to its own flops, hung on
the same leaves as the free flops around it.

What changed
------------

``clone_gates_by_region`` (``clock.tcl``) runs before the tree builder. It halves each gate's flops along the
longer side until no group exceeds the tree's cluster size (16 flops) or diameter (20 um), gives every further
group a copy of the gate on the same ``CLK``, ``ENA`` and ``SE`` nets, places each gate at the centre of its group
and sizes it by its load (``ICGx5`` above four flops, ``ICGx3`` below). The 215 gates become 859. The tree builder
then runs with ``-no_insertion_delay -clk_nets {clk axi_clk}``, so the gates are ordinary sinks, clustered with
the free flops around them, and the gate outputs stay unbuffered. The delay buffers of the old balance are gone.

The stage runs that led to the final script:

=====  =====================================================  =========  ======  =========================
Run    Change                                                 Hold       Cells   Result
                                                              endpoints
=====  =====================================================  =========  ======  =========================
1      gates cloned by count (16), one tree                   1,207      45,974  ``leaf_slew`` fails (14)
2      gate clock pins count as leaf sinks, larger copies     1,278      45,982  ``leaf_slew`` fails (6)
3      SRAM buffers before the split, split 3 ps under        1,320      46,131  ``leaf_slew`` fails (2)
4      branch buffers no longer moved by the leaf reach       1,260      46,072  ``leaf_slew`` fails (2)
5      gates cloned by diameter (20 um) as well               1,042      46,238  ``leaf_slew`` fails (1)
6      sinks on branch nets get a leaf buffer                 1,039      46,237  every check passes
=====  =====================================================  =========  ======  =========================

Each failure had its own cause:

- Run 1 failed on leaves of up to 75.7 ps, which drove many gate clock pins (2.1 fF each against 0.6 fF for a
  flop) that the leaf split did not count. Leaves now count gate clock pins as sinks, for the split, the slew
  check and the leaf reach.
- In run 2 the SRAM buffers, hung after the split, loaded their nets again. They now hang first, and the split
  aims 3 ps under the check in up to six rounds, because legalisation moves the leaves a little afterwards.
- In run 3 the leaf reach moved two branch buffers (``clkbuf_4_5_0_clk``, ``clkbuf_4_7_0_clk``) 25 and 42 um
  towards the one gate each drove beside its child buffers. A buffer that drives other tree buffers now stays put.
- Run 4 showed that the branch nets themselves were the problem, at 123.0 and 94.5 ps on those two gates: every
  split leaf hangs its copy on the same parent net, and gates cloned by count alone spread up to 80 um, which took
  163 splits. Cloning by diameter as well cut the splits to 65 in run 5.
- Run 5 still had one gate on a branch net (``clkbuf_4_4_0_clk``, 60.9 ps). The tree builder hangs a few sinks
  straight on branch nets, so each such group now gets a leaf buffer of its own at its centre.

The leaf room check now fits the output slew against load for each leaf master, because the ECO register's leaves
are gate copies, whose slew rises 2.4 ps per fF (``ICGx5``) against 1.0 for ``BUFx12``.

Before and after
----------------

The signed-off column is the signed-off database's own stage reports (``4_cts.corners.txt``, ``4_cts.summary.txt``,
``4_cts.leaf_room.txt`` and its log), the rebuilt column is run 6. Both were built from the same placed
database. Arrivals are the registers' ``clk`` latencies, port-register skew is the largest distance from the mean
among the registers on a port path (509 found, against the 528 that sign-off counts), and power is
``report_power`` at SS with the tool's default activity, so it only compares the two trees. These three come from
one-off queries on each database.

=======================================  ==========================  ==========================
Figure at the end of ``cts``             Signed-off tree             Rebuilt tree
=======================================  ==========================  ==========================
``clk`` arrivals at SS, free             345 to 428, mean 371 ps     255 to 297, mean 265 ps
``clk`` arrivals at SS, gated            331 to 438, mean 386 ps     278 to 326, mean 303 ps
``clk`` arrivals at FF, free             203 to 270, mean 220 ps     155 to 190, mean 163 ps
``clk`` arrivals at FF, gated            202 to 260, mean 233 ps     167 to 204, mean 184 ps
mean insertion, SS / FF                  382.4 / 230.2 ps            294.2 / 178.9 ps
hold endpoints repaired                  2,124 + 4                   1,039 + 4
hold buffers (``HB4xp67``)               2,234                       1,309
clock buffers / clock gates              1,156 / 215                 266 / 862
cells                                    47,610                      46,237
cell area                                6,474.7 um2                 6,397.6 um2
power at SS, total / clock network       47.9 / 3.98 mW              48.4 / 4.48 mW
func setup WNS / TNS at SS               +1.8 / 0 ps                 -0.3 / -0.3 ps
func setup WNS / TNS at FF               +273.6 / 0 ps               +283.5 / 0 ps
func hold WNS / TNS at FF                +4.6 / 0 ps                 +5.0 / 0 ps
func hold WNS / TNS at SS                +14.6 / 0 ps                +15.6 / 0 ps
shift setup WNS at SS                    +1,049.5 ps                 +1,050.7 ps
shift hold WNS at FF / SS                +1.4 / +17.5 ps             -1.0 / +19.3 ps
tree before repair, setup WNS / TNS SS   -190.4 / -2,188 ps          -215.4 / -39,943 ps
tree before repair, hold WNS / TNS FF    -64.1 / -30,445 ps          -46.2 / -14,810 ps
port-register skew at SS (estimate)      46.1 ps                     34.5 ps
ECO leaves with 4 more flops, pipes 0-3  28.3, 28.3, 38.2, 28.1 ps   43.9, 47.2, 47.7, 42.1 ps
=======================================  ==========================  ==========================

Hold buffers fell by 925 (41%) and the cells by 1,373. The tree itself has 266 ``BUFx12`` where it had 1,156,
and 862 gates where it had 215. The mean insertion dropped by 88 ps at SS, and every ``clk`` register now arrives
within 71 ps at SS (255 to 326 ps) against 107 before. The gated flops still arrive one gate delay after the free
ones (37 ps at SS, 21 ps at FF), since a gate stands below the leaf that it shares with them. Traced as before,
the hops between scan flops now carry 543 buffers (1,224 before): 370 gated to gated, 133 free to gated, 38 free to free and 2
gated to free. The SRAM inputs carry 112 (437 before), all of them behind logic, and register ``D`` pins 12 (127
before). The input ports, ``scan_in`` included, now carry 642 (446 before), the largest class. Their budgets count from
the mean arrival, and the gated flops, which capture most of them, arrive 8 ps after the mean at SS and 5 ps at FF.
Bringing the gated flops to the mean is the next step. None of the balancing we tried did that without costing
more elsewhere.

The stage ends with SS setup at -0.3 ps (one endpoint), where the signed-off tree had +1.8 ps. Before repair the
tree read -215 ps and -39.9 ns of TNS at SS against -190 ps and -2.2 ns, since the gated flops now capture late
paths from free ones. Setup repair closed all but that one endpoint. The shift mode's FF hold reads -1.0 ps on one
endpoint, which the stage does not repair in either tree (the signed-off tree read +1.4 ps).

Routed and signed off
---------------------

The rebuilt tree then went through routing, the post-route repair, fill and the whole sign-off as one
``make signoff SIGNOFF_ARGS=--record`` (runs ``tree-rebuild-route`` to ``tree-rebuild-signoff`` in ``runs.csv``,
commit fc02e17). Timing closed with more room than the signed-off tree, and the clock figures all improved:

==================================  ===========================  ===========================
Sign-off figure                     Signed-off tree              Rebuilt tree
                                    (``signoff-d41``)            (``tree-rebuild-signoff``)
==================================  ===========================  ===========================
setup WNS at SS, func               +7.95 ps                     +11.38 ps
hold WNS at FF, both modes          +3.72 ps                     +4.59 ps
clock skew                          114 ps                       90 ps
port-register skew (limit 55.5)     50.7 ps                      40.2 ps
clock-pin slew at TT (limit 60)     43.6 ps                      34.4 ps
placed cells                        47,956                       46,585
cell area                           6,514.9 um2                  6,447.7 um2
power on the workload               68.2 mW                      69.4 mW
routed utilization                  56.4%                        56.0%
==================================  ===========================  ===========================

The run still failed, on two checks::

  FAIL  electrical   7 of 13 items passed, 186 s
          fail slew/func/SS: 23 pins over; worst _78673_/SE 0.3659 ns (at most 0.32), _78675_/SE 0.3658 ns (at most 0.32)
  FAIL  rebuilt      1 of 7 items passed, 1 s
  SIGNOFF FAIL rbu (not signed off): 27 passed; failed: electrical, rebuilt

``rebuilt`` only says that the committed timing models belong to the other tree, and would pass once they are saved
again. ``electrical`` is a real miss. The gate copies take the ``SE`` net of their original, and the ``cts`` stage
builds the ``scan_en`` fanout before it clones the gates. So the 644 copies land on branches that were sized for
215 gates. In the routed database one ``BUFx24`` (``load_slew7832``) drove 120 pins of one branch. The post-route
``repair_design`` split it on its Steiner estimate, and the routed branch (47 pins over 60 um) still reached 384 ps
at FF against the 320 ps limit of the cells' Liberty.

The fix is at the cause: build the ``scan_en`` fanout after the gates are cloned. That needs the tree, routing and
the post-route repair again, about 75 minutes before sign-off, and the GOOD_MASK_B ECO had to start from a frozen
base. We kept the signed-off tree for the base (commit 83637e9) and leave the rebuilt tree as the documented next
step, with the ``scan_en`` order fixed in the same change.

What the sign-off run settled, and what stays open
-------------------------------------------------

Sign-off settled the points that the tree stage could not: equivalence with the 644 gate copies (``equiv`` and
``rtl`` passed), clock-pin slew at TT (34.4 ps), the port-register skew on the routed layout (40.2 ps) and power on
the workload (69.4 mW). These stay open for the next attempt:

- The stage's ``leaf_slew`` check reads the leaves' sinks only, not the tree buffers' inputs on branch nets. Each
  split copy hangs on its original's parent net, and in run 4 such a net gave a gate clock pin 123.0 ps at SS.
- The ECO's flops would join gate copies (``clock_gate_clone_610`` to ``621``), whose leaf room estimate is 36.4 to
  47.7 ps against 28.1 to 38.2 ps on the kept tree.
- The input ports now carry the most hold buffers (642), because the gated flops that capture them arrive 8 ps
  after the mean at SS.

The hold buffer counts are from the databases. The repair's own lines disagree with them (run 2 printed
"Inserted 290 hold buffers" and left 1,407 ``HB4xp67``). The figures of the existing record (2,059 endpoints and
2,198 buffers) come from an earlier run than the signed-off database, whose own log has 2,124 endpoints and 2,234
buffers. We used the latter. The classification, the per-corner power and skew figures and the trials on copies of the
tree came from one-off OpenROAD and Python queries on the databases, which are not kept in the repository. The
flow's own figures (``4_cts.corners.txt``, ``4_cts.leaf_room.txt``) rebuild with the stage.
