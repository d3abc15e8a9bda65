Revision B: GOOD_MASK_B as a physical ECO
==========================================

Revision B adds the second good-color mask (``GOOD_MASK_B`` at byte address 0x14) after netlist freeze. The ``eco``
stage (``make eco``, ``flow/scripts/eco.tcl``) makes the change with odb edits on the base's routed database
``5_postroute.odb`` and its extraction, and leaves the clock tree and the macros as they were. The resynthesised
revision B RTL (``make revb-synth``, ``build/revb/synth.v``) is only the reference for equivalence.

The edit
--------

Every object is found by query: registers by the names that synthesis gives them, ports by name, clock leaves and
scan enables through the registers beside which the new flops stand. SDFH flops have only QN, so every register is
read inverted and the new logic is written for that polarity.

=========================  =====  ==========================================================================
Group                      Cells  What it does
=========================  =====  ==========================================================================
``u_regs.good_mask_b``     27     4 flops on the ungated clk leaf of the GOOD_MASK bit of the same index,
                                  write decode of word 0x005 on byte lane 0, a hold mux (AOI22) on D and
                                  the core reset, and the copy ``good_mask_b & ~rst`` for the pipes
read data                  9      the AXI read data flops OR in ``good_mask_b`` when word 0x005 is read at
                                  the AR handshake (the base reads 0 there)
``u_pipeN.mask_b_copy``    64     per pipe 4 flops on the gated leaves of ``mask_copy`` (same clock gate),
                                  and an OA21 after each ``mask_copy`` output that gives the tester
                                  ``mask_copy | {4{good_b}}``, where ``good_b`` says that the color is
                                  nonzero and inside GOOD_MASK_B
=========================  =====  ==========================================================================

Every consumer of ``color_good`` (``byp_kill``, the TLB chip enables, the trap and lookup rows) follows from the
tester's mask, so nothing after the tester is touched. The OA21 takes only the functional loads of the
``mask_copy`` output. The scan input that the output also drives, and the hold buffers in front of such inputs,
stay on the flop, so the chains never pass through the new logic.

Each new flop goes into its chain right after the nearest flop of its own leaf whose output feeds exactly one scan
input, and takes that flop's scan enable net. The order is in ``build/revb/reports/5_eco.stitched.txt``.

Runs
----

The first run was made on the base under its old stage name and failed two of its gates. The slew repair of the
copies' data nets added 8 buffers after ``global_connect`` had run::

  FAIL supplies (16)
    wire10684/VDD is not on VDD

and hold missed at the new endpoints once routed::

  u_regs.good_mask_b[1]$_SDFFE_PN0P_/D   -31.4 ps at FF  (write data from axi_clk, clk leaf at +73.6 ps)
  s_axi_rdata[0]$_SDFFCE_PN0P_/D          -4.9 ps at FF  (address straight from the pin)

Sign-off's ``equiv`` could not read that netlist either, because a new cell and its output net had the same name,
which Verilog does not allow. The stage now connects supplies after the repair, names output nets ``NAME_out``, and
puts a delay cell in front of each new endpoint that misses hold on placement estimates by a 25 ps margin, in both
modes. The estimate read 15 ps more slack at those endpoints than the extraction did, and the margin takes that and
the postroute stage's 6 ps.

The second run passed every gate of the stage, but sign-off failed two electrical items. The core reset net ``rst``
had taken five new loads and read 340 ps of slew at SS against the Liberty's 320, and ``s_axi_araddr[4]`` reached the
decode straight from the pin, because its port drives a hold buffer and not the usual input buffer::

  fail slew/func/SS: 10 pins over; worst place6900/A 0.3401 ns (at most 0.32)
  fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axi_araddr[4]

The new logic now takes the reset from the least loaded buffer on ``rst`` and puts one inverter there, and it takes
each address bit behind whatever buffer its port drives. The third run then passed the stage but kept -0.6 ps of
hold at ``u_regs.good_mask_b[1]`` at FF: the search for hold misses read only the first 1,000 paths of each group,
and the base has more than that under 25 ps on placement estimates. The stage now asks each new endpoint for its own
slack. The fourth run put 31 delay cells in front of new endpoints (most of them scan inputs next to the new flops)
and passed.

Run on the frozen base
----------------------

The fourth run was made on a copy of the base's routed database. The stage was then run again from the committed
scripts on the frozen base itself (``make eco-gds``, run ``eco-revb``, commit 5490675) and gave the same figures. All
gates passed: 131 cells added (100 by the edit, 31 delay cells), 0 instances moved, 0 resized, 214 nets rerouted,
0 router violations, 0 cells in the TLB strips. The detailed router went from about 520 violations after its first
pass to none.

=================================  ========================  ========================
Figure (extraction, ps)            Base                      Revision B
=================================  ========================  ========================
func setup WNS at SS / TT / FF     +8.0 / +216.9 / +270.5    +7.9 / +214.4 / +267.9
func setup TNS at SS               0                         0
func hold WNS at SS / TT / FF      +16.5 / +10.4 / +3.7      +16.5 / +10.4 / +3.7
shift setup WNS at SS              +1,058.0                  +1,058.0
shift hold WNS at SS / TT / FF     +21.9 / +12.0 / +6.7      +21.9 / +12.0 / +6.7
``byp_kill[0]`` slack at SS        +276.2                    +239.5
``byp_kill[1]`` slack at SS        +276.0                    +249.2
``byp_kill[2]`` slack at SS        +163.9                    +162.7
``byp_kill[3]`` slack at SS        +197.2                    +110.8
cells                              47,956                    48,087
=================================  ========================  ========================

The worst hold in both modes is still the base's own endpoint. The kill paths lose up to 86 ps (pipe 3), where the
color bits now pass OA22, NAND2 and OA21 before the old tester gates. The clock leaves that took flops read 23.0 to
33.0 ps of slew at SS, the fullest (``clknet_3_5__leaf__41048_``, pipes 0 and 1) with 24 sinks.

Checks
------

``make eco-signoff THREADS=8 SIGNOFF_ARGS=--record`` built revision B's views and ran the whole sign-off of
``signoff/rbu_eco.toml`` on this database (run ``signoff-revb``, commit 7a15c45)::

  SIGNOFF PASS rbu_eco: 30 passed; not applicable: antenna, levels, faults, record

Among the 30 are ``equiv`` against ``build/revb/synth.v`` and ``rtl`` against the revision B sources (6 of 6 items
each, with ``scan_en`` held at 0), ``frozen`` from the base's ``5_postroute.odb`` (ports, pins, pin order, outline
and clock tree, with the 20 new flops as the only clock tree changes), the goal of at most 300 moved cells (0),
``drc`` (0, and 20,843 stock-rule markers not judged), ``lvs``, ``electrical``, ``slack`` and ``corners`` in both modes
at SS, TT and FF, the bench (12 of 12), gate simulation on both netlists, coverage (100% and 100%), mutants (29 of 30
and 19 of 20), power (68.2 mW) and IR drop (2.27% VDD, 1.99% VSS), and ``rebuilt`` on revision B's committed views.
``make views-check`` on revision B's views then found every figure within 5 ps of its netlist.

Our own checks on the same database, run by the same target, all passed: ``check_floorplan.tcl`` (with the base's
floorplan database for the starting utilization), ``vt_mix.tcl`` (SLVT 0.47%), ``check_m7_bands.py`` on the GDS,
``check_macros_frozen.tcl`` (11 macros as in the base), scan shift through 8 chains of 845, 845, 843, 845, 850, 842,
842 and 60 flops (5,972 flops, 1,764 shift cycles), and the four-state reset run on revision B's RTL (no unknown
control output from ``clk`` edge 6). ``check_macros_frozen.tcl`` was seen to fail on ``tests/cases/eco_macro_moved.tcl``
applied to the base's final database.

What did not run
----------------

The hold of new endpoints is settled on placement estimates with a 25 ps margin, and no repair follows the
routing, so a remaining miss fails the stage's report instead. Most of the 31 delay cells sit on scan inputs next
to the new flops and may be more than needed. The copies' data nets are repaired with ``rsz::repair_net_cmd``, an
internal OpenROAD command. GOOD_MASK_B's flops hang on ``clk`` leaves, because the control registers are in the
``clk`` domain. Chain 4 grew to 850 flops, against 842 to 845 for the other ``clk`` chains.
