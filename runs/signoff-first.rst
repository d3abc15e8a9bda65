First whole sign-off
====================

``make signoff`` rebuilt the block from synthesis to GDS at RTL ``05843ed`` (with ``01e9415`` for the documents) and
ran ``signoff run signoff/rbu.toml`` in both modes at SS, TT and FF, then ``scripts/check_floorplan.tcl``,
``scripts/vt_mix.tcl`` and ``scripts/check_m7_bands.py`` on the result. The verdict was::

  SIGNOFF FAIL rbu (not signed off): 24 passed; failed: structure, slack, clocks, electrical, record;
  not applicable: frozen, antenna, rebuilt, levels, faults

Sign-off took about 12 minutes of the run. Every figure through a macro rests on its typical-only view and is an
estimate.

Build
-----

=========================  ========  ==========================================================
Stage                      Time (s)  Result
=========================  ========  ==========================================================
synthesis and database     81        46,353 cells
floorplan                  43        core 102.384 x 205.2 um
global placement           240
placement                  80        46,438 cells, SS setup +2.8 ps
clock tree and repair      387       50,275 cells, SS setup +5.4 ps, FF hold +3.4 ps
routing                    1,617     0 overflow, 0 router violations
fill and database          68
GDS                        6         121 cells, the two fakeram masters empty as black boxes
=========================  ========  ==========================================================

Results
-------

===========================  ==============================  ==============================
Figure                       Value                           Limit
===========================  ==============================  ==============================
setup slack, func            -9.8 ps SS, +223 ps TT,         0
                             +284 ps FF
hold slack, func and shift   -3.9 ps FF, +5.0 ps TT,         0
                             +14.3 ps SS
setup slack, shift           +1,052 ps SS
clock-pin slew at TT         69.9 ps                         60 ps
port register skew           43.9 ps                         55.5 ps (5% of 1.111 ns)
``clk`` mean arrival         377.5 ps SS, 281.4 TT,
                             227.6 FF
clock skew (all registers)   88.7 ps
placed cells                 50,501
cell area                    6,872.1 um2
utilization                  56.8% (cells, taps, macros)
SLVT share                   0.59%                           28%
wire length                  546,440 um, none on M1
router violations, DRC       0 and 0 (21,617 markers in
                             15 stock rules not judged)
static IR drop               2.25% (15.7 mV)                 3%
power (workload)             68.5 mW, 58.3 of it the
                             macros' stated figures
bench, gate simulation       4.0 references and 1.0
                             lookups a cycle, pass
===========================  ==============================  ==============================

The flow's own routed figures (``5_route.corners.txt``) gave the same worst setup and hold endpoints to the
picosecond.

Failures
--------

============  ======================================================  =========================================
Check         What sign-off found                                     Cause and next step
============  ======================================================  =========================================
slack         setup -9.8 ps at SS on ``_83573_/ENA``, one endpoint;   The clock gate's enable is driven by an
              hold -3.9 ps at FF on three scan-in pins, 7.1 ps in     ``OR3x1`` over 18.9 fF (210 ps of slew),
              all, in both modes                                      and the gate's clock arrives 80 ps before
                                                                      its flops. A setup and hold repair on the
                                                                      routed database is the next step.
electrical    98 pins over the 320 ps slew limit at SS, worst         Synthesis maps every constant to one
              5.6 ns on ``u_queue.window_lower[3][3]/D``              ``TIELOx1`` (``hilomap -singleton``),
                                                                      whose net reached 198 pins across the
                                                                      die. The ``cts`` stage now gives each
                                                                      load its own tie cell. The other misses,
                                                                      up to 475 ps, are data nets that grew
                                                                      with routing, and the ``route`` stage
                                                                      now runs ``repair_design`` at global
                                                                      route. Neither change has been through
                                                                      sign-off yet.
clocks        clock-pin slew 69.9 ps at TT on ``pending_page[0]``,    The 25-flop ``pending_page`` register is
              6 of 6,201 pins over 60 ps                              spread from x 14 to x 78 um, so two of
                                                                      its leaves carry 38.5 fF. The flow reads
                                                                      68.5 ps for them at SS with placement
                                                                      parasitics, so its own slew estimate is
                                                                      low after routing. Not fixed.
structure     21 constant outputs and 105 unread inputs not listed    The interface fixes these bits
              under ``[[allow]]``                                     (unused ``fill_rsp_data`` bits,
                                                                      ``s_axi_bresp``, high ``s_axi_rdata``
                                                                      bits, ``fill_req_addr[2]``). The
                                                                      configuration now lists them under
                                                                      ``[[allow]]``, not yet through sign-off.
record        ``runs/signoff.csv`` has no row for rbu                 A run with ``--record`` writes it.
============  ======================================================  =========================================

The project's own checks on the same database:

- ``check_m7_bands.py``: pass, 9 bands and 3,725 merged M7 shapes. On a copy of this GDS with one 32 nm wide M7 wire
  added on the first track of the second band (``build/rbu/final_bad_m7.gds``), it failed as it should::

    M7 shape in a band at (12.288, 100.000) to (12.320, 110.000) um
    FAIL m7_bands: 1 M7 shapes on reserved tracks, 0.320 um2

- ``vt_mix.tcl``: pass, SLVT 0.59%.
- ``check_floorplan.tcl``: failed. Utilization is 56.1% against its 53% +- 3, since the script holds the routed
  layout to the starting figure. 177 cells that are not tied to a TLB (port input buffers of the load pins and some
  logic) stand within 8 um of a TLB pin face, because the hold stage removes the hard blockages and legalisation
  then moves cells into the strips. The script then stopped at line 437 with ``odb::dbWireDecoder_getRect`` given
  the wrong number of arguments, which it reaches only on a routed database, so its later items did not run.

What did not run
----------------

No row of ``signoff/pending`` covers these misses. Antenna rules do not exist in the kit. The fakeram macros have no
layout, so DRC and LVS treat them as black boxes.
