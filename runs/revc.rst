Revision C: NO_INSTALL as a metal-only change
=============================================

Revision C adds CTRL bit 1, NO_INSTALL, to revision B by rewiring spare cells of the release 1.2 base on revision
B's final database (``make revc-route``, ``flow/scripts/metal_edit.tcl``). No instance is added, removed, moved,
resized or swapped, and only the changed nets are routed, with every other net held as special wiring.

First edit and its masks
------------------------

The first edit was made on the first revision B of the spare base (run ``revc-trial-1``). It took 11 spares,
changed the connections of 24 nets, and its timing matched revision B's (setup +10.3 ps at SS, hold +5.9 ps at FF,
``byp_kill[3]`` +129.1 ps). Every endpoint of the edit had room to spare, the new register's D input +81.4 ps of
hold at FF with its two ``HB4xp67``::

  revc func endpoint spare_00_flop/D ss setup_ps 425.4 hold_ps 219.6 ff setup_ps 723.4 hold_ps 81.4
  revc func endpoint u_backend.u_correction.u_tag.u_macro/we_in ss setup_ps 246.5 hold_ps 193.3 ff setup_ps 640.5 hold_ps 61.1
  revc func endpoint s_axi_rdata[1]$_SDFFCE_PN0P_/D ss setup_ps 525.0 hold_ps 90.8 ff setup_ps 844.5 hold_ps 39.4

Sign-off's ``frozen`` check with every layer listed showed the fault. Each changed net is routed again whole on M2 to
M4, so a net that reached higher lost its upper wires: six nets (the three macro write enables after their buffers,
the core reset, the read select and the read-data path of ``s_axi_rdata[1]``) changed M5, M6 and M7::

  fail layer/M5: 6 changes: eco_read_data1_out (VIA45 gone from 35.58 22.332), net5611 (VIA45 gone from 78.06 85.164) ...
  fail layer/M7: 1 changes: net5614 (VIA67 gone from 78.032 118.288)

The edit now takes every tap and cut from the nearest copy of its signal that stays within M4: the write enables in
front of their buffers, the read select before its buffer, and the core reset from a branch of the other polarity
through a spare inverter. That left one net, the read data of ``s_axi_rdata[1]``, whose whole path revision B's ECO
had routed on M5 and M6. Such a net now keeps its wiring less the low stub to the pin that it lost, and a branch
net joins its new pins on the lower layers. The upper wire ends unused at its M4 landing. On the same revision B the
edit took 12 spares and changed 25 nets, and ``frozen`` found no change above M4 (run ``revc-trial-2``)::

  pass layer/M5: 0 changes      pass layer/V4: 0 changes
  pass layer/M6: 0 changes      pass layer/V5: 0 changes
  pass layer/M7: 0 changes      pass layer/V6: 0 changes
  nets_rerouted: 25 (at most 25)

The write data's two delay cells leave hold at the new register's D input far from its limit, since the decode and
reset paths into the same OA211 are the shorter ones. They stay, because a later change on the same register file
may need them and a metal-only edit cannot add them.

The recorded build
------------------

The recorded build (run ``build-1.2-record-c``) made revision C on its own revision B, which differs from the one
above only where the pin pockets were kept clear. Its first sign-off run failed on slew and LVS
(``runs/build-1.2.rst``), so the edit now drives the far write enables through two spare buffers, and the DEF is
written before extraction. The edit took 14 spares and changed 28 nets:

=======================  ==================================================================================
Spares used              ``spare_00``: flop, ``OA211x2``, ``NAND2x1``, ``INVx1`` (reset), two ``HB4xp67``,
                         ``BUFx2``; ``spare_13``: ``BUFx2`` (half way); ``spare_22``: ``AO21x1``, ``AND2x2``,
                         ``AO22x1`` (write enables); ``spare_03``: ``INVx1``, ``AND2x2``, ``AO21x1`` (read-back)
Nets changed             28: 13 new, 11 existing nets that gained or lost a pin, and the tie nets of the four
                         groups; one of them (the read data of ``s_axi_rdata[1]``) kept its upper wiring
Nets routed              28, on M2 to M4; 3 router markers, all on the pins of unread inputs, which revision B
                         has as well
Masks changed            M1 to M4 and V1 to V3; sign-off's ``frozen`` found no change on M5 to M9, V4 to V9
                         and Pad
=======================  ==================================================================================

::

  metal edit: 14 spares, 28 nets to route, 0 left with one pin, 1 reaching above M4 before the edit: eco_read_data1_out
  metal route: 3 router violations, 0 on routed nets, 0 where a branch joins its own wiring, 3 on held nets only

Timing on the extraction of revision C's final database, from ``make revc-report``. The design's worst slacks are
revision B's, and every endpoint of the edit keeps a wide margin:

==================================================  ===========  ===========  ===========  ===========
Endpoint (func)                                     setup SS     hold SS      setup FF     hold FF
==================================================  ===========  ===========  ===========  ===========
NO_INSTALL register D (``spare_00_flop/D``)         +456.9 ps    +203.9 ps    +794.7 ps    +76.9 ps
tag macro ``we_in``                                 +222.9 ps    +204.8 ps    +631.1 ps    +66.3 ps
data macro 0 ``we_in``                              +347.3 ps    +183.4 ps    +703.2 ps    +59.1 ps
data macro 1 ``we_in``                              +334.2 ps    +188.7 ps    +701.7 ps    +56.0 ps
``s_axi_rdata[1]`` D                                +457.7 ps    +82.7 ps     +821.5 ps    +35.9 ps
whole design, func                                  +5.2 ps      +22.0 ps     +278.2 ps    +7.6 ps
whole design, shift                                 +1,058.9 ps  +22.0 ps     +1,083.3 ps  +7.6 ps
==================================================  ===========  ===========  ===========  ===========

The endpoints are the same in shift mode, where setup has the slow scan clock's room.

``byp_kill`` at SS: +212.3, +210.8, +182.7 and +123.9 ps in pipes 0 to 3, the same as revision B.

Sign-off
--------

``make revc-signoff SIGNOFF_ARGS=--record`` (run ``build-1.2-record-c``) gave::

  SIGNOFF FAIL rbu_revc (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, levels, faults, record
  PASS  frozen       18 of 18 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  routing      5 of 6 items passed
        fail rules/Corner_Spacing/M3: 9 in .../routing/violations.txt: _02308_ and net6825 at 79.155 111.481 um, ...
  FAIL  drc          3 of 4 items passed
        fail rule/M3.S.6: 2 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (38.08, 8.24), (79.16, 111.48)

``frozen`` held base_layers, ports, pins, pin order, outline and clock tree, and found no change on M5 to M9, V4 to
V9 and Pad, with 28 nets rerouted against a bound of 28. ``equiv`` matched the spare flop to the RTL's ``no_install``
register, and ``rtl``, ``gatesim``, ``lvs``, ``electrical``, ``slack`` and the rest passed.

The nine corner-spacing markers each pair a net that the edit routed with a neighbour that was held as special
wiring during the route. The router checks spacing against special wiring but not the corner rule, so it left
these corners, and the router's own count stayed at the three markers on unread inputs. The fix follows.

Corner spacing against held neighbours
--------------------------------------

The router's rule check (``drt::check_drc``) was run in four windows of 6 x 6 um around four of the nine markers:

=========================================================================  ==================
Layout                                                                     corner markers
=========================================================================  ==================
routing session, neighbours held as special wiring (``5_metal_routed``)   0
the same, with the special flag cleared on every held net                  0
the same, with held metal within 3 um copied as routing obstructions      5 (and 1 EOL keep-out)
spliced final database, every wire ordinary (``6_final``)                  5
=========================================================================  ==================

The shapes are the same in all four (``_02308_`` ends at y = 111.474 um on M3, ``net6825`` starts at 111.507 um on
the next track, and their via enclosures meet within 0.020 um). The router checks spacing against special wiring,
but not the corner and end-of-line keep-out rules of M1 to M4; against an obstruction of the same shape it checks
them all.

Three ways were tried:

- Held nets kept as ordinary routed nets marked ``dont_touch``, the ports' nets above M4 as special wiring. The
  router took them as its own: its first pass reported 244 markers on held nets, and by the 17th it was ripping up
  and routing held nets (DRT-0255, no path for the clock net ``_40914_``). It changes nets that it must not, and was
  dropped. It also breaks the requirement that every other net be held as special wiring.
- Held nets as special wiring, as before, and each held net's metal on M1 to M4 within 3 um of the routed nets'
  pins, patches and via enclosures included, also laid down as a routing obstruction of the same shape (487,191
  shapes, run ``revc-corner-1``). The route check (below) passed, but sign-off's ``routing`` and ``drc`` found one
  corner marker left, where ``revc_no_install_far1`` ran 3.7 um beyond its pins' box, outside both the mirrored
  region and the check's boxes, which were drawn around the pins::

    fail rules/Corner_Spacing/M3: 1 in .../routing/violations.txt: revc_no_install_far1 and
         u_backend.u_correction.u_data0.rdata[90] at 81.459 98.724 um
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (81.46, 98.72) in rbu

- The same with every held net's metal on M1 to M4 mirrored, over the whole die (1,713,388 shapes; run
  ``revc-corner-2``). The route took 2 minutes 11 seconds at 8 threads and 7.9 GB, against 2 minutes without the
  obstructions. ``flow/scripts/metal_hold.py`` does this unless ``METAL_MIRROR=0``. The scratch layout alone has
  the obstructions: the splice takes only the routed nets' wires into revision B's layout.

The stage now also checks its result. After the splice, ``flow/scripts/metal_check.tcl`` runs the router's checker
on the ordinary wires in a box 1 um around each changed net's whole wire (the splice writes the boxes), and fails on
any marker with a changed net among its sources. Only a layout that passes becomes ``6_final.odb``.
``make revc-check-case`` routes the same edit without the mirrors (``METAL_MIRROR=0``), and the check fails on it,
as it fails on the recorded build's layout:

=================================================  ========================  =============================
Layout                                             markers on changed nets   markers among unchanged nets
=================================================  ========================  =============================
``make revc-check-case`` (no mirrors, 8 threads)   9 (fail)                  83
``revc-corner-1`` (3 um region, pin boxes)         0 (pass; sign-off found   83
                                                   1 outside the boxes)
``make revc-route``, ``revc-corner-2``             0                         87
=================================================  ========================  =============================

Routed without the mirrors at 8 threads, the edit has the same nine corner markers, at the same places, as the
recorded build's layout, on which the check (then with boxes around the pins) also failed with nine. The markers among unchanged nets are revision B's: the same check on revision B's final
database, in the same boxes, finds the same 87 (rule, layer and box) for ``revc-corner-2``, and sign-off's
``routing`` check passes revision B.

::

  metal hold: 28 nets to route, 1 of them branches, 46590 nets held with 1179240 special shapes
  metal hold: 1713388 held metal shapes up to M4 mirrored as routing obstructions
  metal route: 3 router violations, 0 on routed nets, 0 where a branch joins its own wiring, 3 on held nets only
  metal splice: 28 wires spliced into /work/main/build/revc/6_metal_spliced.odb
  metal check: 28 changed nets checked in 28 boxes, 0 markers on changed nets, 87 between unchanged nets alone

Timing on the new routes (``make revc-report``, run ``revc-corner-2``):

==================================================  ===========  ===========  ===========  ===========
Endpoint (func)                                     setup SS     hold SS      setup FF     hold FF
==================================================  ===========  ===========  ===========  ===========
NO_INSTALL register D (``spare_00_flop/D``)         +458.1 ps    +201.5 ps    +795.1 ps    +76.6 ps
tag macro ``we_in``                                 +222.7 ps    +202.4 ps    +630.7 ps    +64.8 ps
data macro 0 ``we_in``                              +353.2 ps    +177.6 ps    +706.3 ps    +56.2 ps
data macro 1 ``we_in``                              +331.3 ps    +191.2 ps    +700.2 ps    +57.3 ps
``s_axi_rdata[1]`` D                                +445.5 ps    +83.3 ps     +816.0 ps    +36.1 ps
whole design, func                                  +5.2 ps      +22.0 ps     +278.2 ps    +7.6 ps
whole design, shift                                 +1,058.9 ps  +22.0 ps     +1,083.3 ps  +7.6 ps
==================================================  ===========  ===========  ===========  ===========

``byp_kill`` at SS: +212.3, +210.8, +182.7 and +123.9 ps in pipes 0 to 3, revision B's to within 0.1 ps.

Sign-off after the fix
~~~~~~~~~~~~~~~~~~~~~~

``make revc-signoff SIGNOFF_ARGS=--record`` on this route (run ``revc-corner-2``) passed every check but three that
were stale: ``routing`` and ``drc`` failed only on their pending rows (``nothing fails under the pending row ...:
remove the row``), and ``rebuilt`` on the committed views, which were still the previous route's. Every own check
passed (views, check-floorplan, vt-mix, m7-bands, macros-frozen, spares, scan-shift, xcheck, views-check,
abstract-check, abstract-pins). With the views saved and ``signoff/pending`` empty, ``signoff run
signoff/rbu_revc.toml --record`` alone on the same build (run ``build-1.2-record-c2``) gave::

  SIGNOFF PASS rbu_revc: 30 passed; not applicable: antenna, levels, faults, record
  PASS  rebuilt      11 of 11 items passed, 3 s
  PASS  frozen       18 of 18 items passed, 146 s
  PASS  equiv        6 of 6 items passed, 155 s
  PASS  routing      6 of 6 items passed, 464 s
  PASS  drc          3 of 3 items passed, 733 s

``routing`` counted 0 router violations, and ``drc`` 0 markers in its 47 windows, besides 21,144 in the rules that
stock blocks break too.

``frozen`` found no change on M5 to M9, V4 to V9 and Pad, with 28 nets rerouted against a bound of 28. Setup at SS
is +5.22 ps in function and +1,058.9 ps in shift mode, hold at FF +7.55 ps, power 67.170 mW. ``make
release-targets`` then met all 13 of release 1.2's targets, ``metal_only`` among them.

