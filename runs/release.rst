Releases
========

Release 1.2
-----------

Release 1.2 adds 44 groups of spare cells to the base of release 1.1, applies revision B's ECO again on the new base,
and adds revision C, which sets CTRL.NO_INSTALL by connections alone on revision B's final database and changes no
mask above M4. The RTL of revision A, the outline, macro places, M7 bands, supply straps and pins are release 1.1's.
Its commit is bb32c67.

A fresh clone of that commit with no ``build/`` and the locked limits beside it ran ``make signoff THREADS=8`` once
(run ``release-1.2-build``). It rebuilt revision A from synthesis through recovery, revision B's ECO on A's recovered
database and revision C's metal-only edit on B's final database, signed off all three with every own check, judged
the release's own targets, and took 151 minutes (9,080 s) from start to the three verdicts::

  release-targets: 13 of 13 met, 0 missed and listed pending, 0 missed, 0 without a figure
  === every revision in 151 min
  SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rbu_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS rbu_revc: 31 passed; not applicable: antenna, levels, faults

Every own check passed on each revision: views, check-floorplan, vt-mix, m7-bands, spares, scan-shift, xcheck,
views-check, abstract-check and abstract-pins, with bench-depths on revision A and macros-frozen on revisions B and C.
The stages took these times at 8 threads:

=========================  ==========  =========================  ==========  ===========================  ==========
Revision A stage           Time        Revision B stage           Time        Revision C stage             Time
=========================  ==========  =========================  ==========  ===========================  ==========
synthesis and database     108 s       synthesis for equivalence  82 s        synthesis for equivalence    84 s
floorplan                  56 s        ECO                        742 s       edit (connections)           15 s
global placement           353 s       ECO's timing reports       500 s       hold (scratch layout)        27 s
detailed placement         134 s       fill                       84 s        route                        119 s
clock tree and scan        609 s       GDS                        8 s         splice and rule check        93 s
routing                    1,428 s                                            extraction                   28 s
post-route repair          707 s                                              timing reports               455 s
recovery                   1,435 s                                            GDS                          7 s
fill and GDS               81 s
=========================  ==========  =========================  ==========  ===========================  ==========

The stage times of revision A include the timing reports in shift mode that follow each stage.

The rebuild is the recorded build again, bit for bit. The databases after placement, the tree, routing, recovery and
fill of revision A, revision B's final database and revision C's final database have the same SHA-1 as the recorded
build's (runs ``build-1.2-record-a``, ``-b`` and ``revc-corner-2``), and ``rebuilt`` found the committed abstracts and
timing models of all three revisions equal to the ones that the clone built. ``signoff run --release`` then ran on
that build (run ``release-1.2``)::

  SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rbu_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS rbu_revc: 31 passed; not applicable: antenna, levels, faults

The three ran side by side at 5 jobs each and took 19 to 20 minutes (1,150 to 1,170 s). ``lock`` compared the project
with the locked limits, ``rebuilt`` passed 11 of 11 items on each, ``record`` held 21 figures of each revision to
``runs/signoff.csv``, and ``signoff/pending`` is empty.

Figures of the README against the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off reports of the rebuild hold 212, 222 and 222 figures. All are equal to the recorded build's but the
RTL simulator's run time (``rtl_simulation_s``, 1.55 against 1.56 s on revision A, for example), which is a
measure of the machine's load. The figures of ``make power-area`` are equal too, but the paths and commit they name.

===================================  ======================  ======================  ======================  ========
Figure                               Revision A              Revision B              Revision C              README
===================================  ======================  ======================  ======================  ========
setup at SS, func                    +8.38 ps                +5.22 ps                +5.22 ps                same
hold at FF, both modes               +7.55 ps                +7.55 ps                +7.55 ps                same
setup at SS, shift                   +1,058.9 ps             +1,058.9 ps             +1,058.9 ps             same
``byp_kill`` at SS, pipes 0-3        252.2, 235.6, 187.8,    212.4, 210.8, 182.7,    212.4, 210.8, 182.7,    same
                                     174.8 ps                123.9 ps                123.9 ps
clock skew / port-register skew      73.6 / 40.6 ps          73.6 / 40.0 ps          73.6 / 39.9 ps          same
placed cells                         46,145                  46,280                  46,280                  same
cell area                            6,260.1 um2             6,277.3 um2             6,277.3 um2             same
die area                             21,097.8 um2            21,097.8 um2            21,097.8 um2            same
power, workload                      67.173 mW               67.169 mW               67.170 mW               same
standard-cell leakage, SS            194.6 uW                196.2 uW                196.2 uW                same
hold cells                           910                     945                     945                     same
spare area and coverage              55.4 um2, 17.8 um       55.4 um2, 17.8 um       55.4 um2, 17.8 um       same
DRC, stock-rule markers              0 (21,117)              0 (21,144)              0 (21,144)              same
ECO                                                          135 added, 0 moved,     0 added, moved or       same
                                                             8 resized               resized; 28 nets
scan flops on chains                 5,999                   6,019                   6,019                   same
references and lookups per cycle     4.000, 1.000 (0.239)    4.000, 1.000 (0.236)    4.000, 1.000 (0.236)    same
mutants, all and control             29 of 30, 19 of 20      29 of 30, 19 of 20      29 of 30, 20 of 20      same
abstract pins and straps             release 1.0.1's         release 1.0.1's         release 1.0.1's         same
===================================  ======================  ======================  ======================  ========

No figure of the README differs.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The router checks spacing against special wiring but not the corner and end-of-line keep-out rules of M1 to M4, so
  revision C's route lays every held net's metal on those layers down again as obstructions and runs the router's
  checker on its own result (``runs/revc.rst``). A rule that the router's checker does not know is left to
  sign-off's ``drc``, which samples 47 of the die's 231 windows.
- The workload power meets its target of 67.3 mW by 0.13 mW (``runs/power-area.rst``).
- Revision B's ECO repairs the kill paths on placement estimates with a margin calibrated on one run, and revision
  B's setup slack is +5.2 ps on the release 1.2 base.
- Revision C's read-data net of ``s_axi_rdata[1]`` keeps revision B's upper wiring, which ends unused at an M4
  landing, so that no mask above M4 changes.
- The recovery's SLVT step has acted once, on one path that the new tree left short (``runs/build-1.2.rst``).
- The scalar input arcs of the models hold within 5 ps only for input edges up to about 17 ps
  (``doc/integration.rst``).

Release 1.1
-----------

Release 1.1 rebuilds the base of release 1.0.1 for power and area and applies revision B again on the new base. The
RTL, outline, macro places, M7 bands, supply straps and pins are release 1.0.1's. The flow reads the corrected
clock-gate view and the RVT views in every stage, builds one gate-cloned tree per clock with the ``scan_en`` fanout after
the cloning, stitches the scan chains again by clock leaf, and recovers leakage and area on the routed database with
the clock, ``scan_en``, reset, tester and kill paths left out. Its commit is 7ac3b57.

A fresh clone of that commit with no ``build/`` and the locked limits beside it ran ``make signoff THREADS=8`` once
(run ``release-1.1-build``). It rebuilt revision A from synthesis through recovery in 74 minutes, then ran revision
B's ECO on the recovered database beside A's fill, views and sign-off, judged the release's own targets on both, and
took 123 minutes (7,384 s) from start to both verdicts::

  release-targets: 13 of 13 met, 0 missed and listed pending, 0 missed, 0 without a figure
  === both revisions in 123 min
  SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rbu_eco: 31 passed; not applicable: antenna, levels, faults

Every own check passed on each revision: views, check-floorplan, vt-mix, m7-bands, scan-shift, xcheck, views-check,
abstract-check and abstract-pins, with bench-depths on revision A and macros-frozen on revision B. The stages took
these times at 8 threads:

=========================  ==========  =========================  ==========
Revision A stage           Time        Revision B stage           Time
=========================  ==========  =========================  ==========
synthesis and database     112 s       synthesis for equivalence  85 s
floorplan                  51 s        ECO with its timing        582 s
global placement           310 s       fill                       80 s
detailed placement         97 s        GDS                        7 s
clock tree and scan        537 s
routing                    1,234 s
post-route repair          755 s
recovery                   1,168 s
fill and GDS               82 s
=========================  ==========  =========================  ==========

The rebuild is the recorded build again, bit for bit. The databases after placement, the tree, routing, post-route
repair and recovery, and both final databases, have the same SHA-1 as those of the recorded build (runs
``build-1.1-signoff-a`` and ``build-1.1-record-b``), and ``rebuilt`` found the committed abstracts and timing models
equal to the ones the clone built. ``signoff run --release`` then ran on that build (run ``release-1.1``)::

  SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rbu_eco: 31 passed; not applicable: antenna, levels, faults

Both ran side by side at 7 jobs each and took 12 minutes. ``lock`` compared the project with the locked limits,
``record`` held 21 figures of each revision to ``runs/signoff.csv``, and ``signoff/pending`` is empty.

Figures of the README against the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All 215 figures of the two sign-off reports are equal to the recorded build's, and so are the texts of every check
item but the paths of the build folder and the ``record`` items, which the recorded build ran with ``--record``.

===================================  ====================================  ====================================  ========
Figure                               Revision A                            Revision B                            README
===================================  ====================================  ====================================  ========
setup at SS, func                    +8.251 ps                             +10.455 ps                            same
hold at FF, both modes               +7.000 ps                             +6.876 ps                             same
setup at SS, shift                   +1,058.4 ps                           +1,058.6 ps                           same
``byp_kill`` slack at SS, pipes 0-3  240.7, 228.7, 235.5, 171.2 ps         229.2, 202.6, 233.7, 132.1 ps         same
clock skew                           77.0 ps                               77.0 ps                               same
port-register skew                   39.8 ps                               39.9 ps                               same
clock-pin slew at TT                 40.7 ps                               40.7 ps                               same
worst data slew                      301.3 ps                              301.3 ps                              same
placed cells                         45,556                                45,694                                same
cell area                            6,199.3 um2                           6,216.9 um2                           same
utilization, routed                  54.2%                                 54.2%                                 same
die area                             21,097.8 um2                          21,097.8 um2                          same
SLVT share                           0.13%                                 0.15%                                 same
IR drop, VDD and VSS                 2.27%, 1.99%                          2.27%, 1.99%                          same
power, workload                      67.074 mW (58.233 in the macros)      67.069 mW (58.236 in the macros)      same
clock network power                  3.069 mW                              3.068 mW                              same
standard-cell leakage, SS            189.5 uW                              191.0 uW                              same
hold cells                           866                                   900                                   same
DRC, stock-rule markers              0 (21,149)                            0 (21,178)                            same
ECO cells added, moved, resized                                            138, 0, 8                             same
scan flops on chains                 5,952                                 5,972                                 same
forwarding lookups, mixed traffic    0.239                                 0.236                                 same
mutants, all and control             29 of 30, 19 of 20                    29 of 30, 19 of 20                    same
views-check, func and shift          4,680 and 4,688 within 5 ps           4,680 and 4,688 within 5 ps           same
abstract-check                       714 pins, 9 bands, 0 DRC              714 pins, 9 bands, 0 DRC              same
===================================  ====================================  ====================================  ========

No figure differs.

CI
~~

``.ci/run`` in fresh clones with an empty ``HOME`` at 4 threads, while the rebuild above was running:

=================  =======  ==============================================  ======================
Run                Commit   Layout                                          Result
=================  =======  ==============================================  ======================
``ci-clone-16``    7ac3b57  one step after another                          13 of 13 in 19.6 min
``ci-clone-17``    e0d5c0b  flow lane and RTL lane side by side             13 of 13 in 12 min
=================  =======  ==============================================  ======================

The CI of the landing before the rebuild took 22.5 minutes with the steps one after another, so ``scripts/ci.sh`` now
runs the flow steps and the RTL steps in two lanes. Commit e0d5c0b and the ones after the release change the CI
script, records and documents only. None of them is read by ``make signoff``.

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The workload power meets its target of 67.2 mW by 0.13 mW (``runs/power-area.rst``).
- Revision B's ECO repairs the kill paths on placement estimates with a margin of 135 ps that was calibrated on one
  run (``runs/recover-1.1.rst``).
- The recovery's trim of RVT cells on paths under 8 ps found none in this build (routed WNS +8.3 ps), so it has acted
  only on a trial copy. The recovery's kill repair moved 8 cells to SLVT.
- The scalar input arcs of the models hold within 5 ps for input edges up to about 17 ps (``doc/integration.rst``).
- Within one bench run a one-entry error in admission looks like a shallower queue. ``make bench-depths`` catches it
  in CI and in ``make signoff`` (``tb/plan.rst``). The comment at the top of ``tb/depths.mk`` still says that it runs
  outside CI, since the bench files were not to change in this release.

Release 1.0.1
-------------

Release 1.0.1 holds the same two databases as release 1.0 and changes the hand-off and the build around them: timing
models with the specification's 5% OCV, shift-mode models, an abstract with an opening in front of every pin and tried
in a one-instance top, one ``make signoff`` for both revisions, and a bench that passes at every accepted depth. Its
commit is 70f9c34.

A fresh clone of that commit with no ``build/`` ran ``make signoff THREADS=8`` once (run ``release-1.0.1-build``). It
rebuilt revision A from synthesis to GDS, then revision B's ECO on A's routed database beside A's views and sign-off,
and took 89 minutes (5,359 s) from start to both verdicts::

  === both revisions in 89 min
  SIGNOFF PASS rbu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
  SIGNOFF PASS rbu_eco: 30 passed; not applicable: lock, antenna, levels, faults

The clone had no copy of the locked limits beside it, so ``lock`` had nothing to compare there. Every own check
passed on each revision: views, check-floorplan, vt-mix, m7-bands, scan-shift, xcheck, views-check and
abstract-check, and macros-frozen on revision B. ``rebuilt`` found the committed abstracts and all 20 timing models
equal to the ones the clone built. ``signoff run --release`` then ran on that build with the locked limits in place
(run ``release-1.0.1``)::

  SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rbu_eco: 31 passed; not applicable: antenna, levels, faults

Figures of the README against the rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================================  =============================  =============================  ========
Figure                               Revision A                     Revision B                     README
===================================  =============================  =============================  ========
setup at SS, func                    +7.953 ps                      +7.916 ps                      same
hold at FF, both modes               +3.723 ps                      +3.723 ps                      same
setup at SS, shift                   +1,058.0 ps                    +1,058.0 ps                    same
``byp_kill`` slack at SS, pipes 0-3  276.2, 276.0, 163.9, 197.2 ps  239.5, 249.2, 162.7, 110.8 ps  same
port-register skew                   50.7 ps                        51.2 ps                        same
clock-pin slew at TT                 43.6 ps                        43.7 ps                        same
worst data slew                      291.5 ps                       within 320 ps                  same
placed cells                         47,956                         48,087                         same
cell area                            6,514.9 um2                    6,531.9 um2                    same
utilization, routed                  56.4%                          56.4%                          same
die area                             21,097.8 um2                   21,097.8 um2                   same
SLVT share                           0.47%                          0.47%                          same
IR drop, VDD                         2.27%                          2.27%                          same
power, workload                      68.2 mW                        68.2 mW                        same
DRC, stock-rule markers              0 (20,823)                     0 (20,843)                     same
ECO cells added, moved                                              131, 0                         same
scan flops on chains                 5,952                          5,972                          same
forwarding lookups, mixed traffic    0.239                          0.236                          same
views-check, func and shift          4,680 and 4,688 within 5 ps    4,680 and 4,688 within 5 ps    same
abstract-check                       714 pins, 9 bands, 0 DRC       714 pins, 9 bands, 0 DRC       same
===================================  =============================  =============================  ========

No figure differs. The IR drop on VSS (1.99%) and the mutant and coverage figures were read from the same run's
report and also match.

CI
~~

``.ci/run`` in a fresh clone of 70f9c34 with an empty ``HOME`` at 4 threads, while the rebuild above was running:
``ci: 11 passed, 0 failed`` in 16.5 minutes (run ``ci-clone-6``).

Open in this release
~~~~~~~~~~~~~~~~~~~~

- The flow's own shift-mode timing reads the kit's clock-gate view as it ships, while sign-off corrects it
  (``runs/signoff.rst``). Changing it rebuilds both databases, so it waits for the next rebuild of the base.
- The scalar input arcs of the models hold within 5 ps for input edges up to about 17 ps (``doc/integration.rst``).
- Two items of the abstract trial have no bad input that fails them yet (``runs/views-ocv.rst``).
- Within one bench run a one-entry error in admission looks like a shallower queue. ``make bench-depths`` catches it
  and runs outside CI (``tb/plan.rst``).

Release 1.0
-----------

Release 1.0 holds both revisions of the block: revision A, the base, and revision B, which adds GOOD_MASK_B as a
functional ECO on the base's routed database. Its commit is b33a02c. At that commit the working tree was clean, the
build under ``build/`` had been brought up to date by ``make signoff`` and ``make eco-signoff`` from the committed
files (every stage stamps the content of its inputs, so a stage whose inputs are unchanged is not run again), and
``signoff run --release`` was run on both configurations::

  SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rbu_eco: 31 passed; not applicable: antenna, levels, faults

``--release`` holds every check to the release bars, compares the main figures with ``runs/signoff.csv`` and allows
nothing to stay open. ``signoff/pending`` is empty.

What was run for release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========================================  =============================================================================
Run                                       Result
========================================  =============================================================================
``make signoff`` (``signoff-base``)       ``SIGNOFF PASS rbu: 29 passed``, own checks passed, figures recorded
``make eco-signoff`` (``signoff-revb``)   ``SIGNOFF PASS rbu_eco: 30 passed``, own checks passed, figures recorded
``--release`` on both configurations      the two lines above
``.ci/run`` in a fresh clone              ``ci: 11 passed, 0 failed`` in 15.6 minutes at 8 threads, with an empty ``HOME``
========================================  =============================================================================

In release 1.0, ``make signoff`` built and signed off revision A alone, which ``make base-signoff`` does now.

The base's stages up to routing were last run from scripts whose content is the committed one. The post-route
repair, fill, GDS, views and both sign-offs ran in this release's own sessions. A rebuild of both revisions from an
empty ``build/`` in a fresh clone takes about two and a half hours at 8 threads and was not run for this release,
so it rests on the content stamps above and on the CI clone, which rebuilds synthesis to detailed placement and
matched the committed build's placement.

Earlier, the same release runs on commit 06693a5 passed for both configurations, but ``.ci/run`` in a fresh clone of
that commit failed one step of eleven: ``make scan-shift`` picked ``/dev/null`` as the newest database, because
``ls -t`` sorted the sentinel by its own time. ``scripts/checks.mk`` no longer uses a sentinel, and the release moved
to the commit with that fix.
