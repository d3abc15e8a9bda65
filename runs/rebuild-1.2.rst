Release 1.2 rebuilt: size, margins between the clocks, and the README's added targets
=====================================================================================

The specification's ``cells`` is its planned size, 48,000 placed cells, and sign-off's size check allows the
synthesized netlist 1.5 times that, 72,000 cells. The README's table of targets also needed release 1.2's figures
for IR drop, Vt mix, starting utilization, DRC at macro pins, the reserved M7 tracks and shift setup, and the
integration notes needed the skew between ``clk`` and ``axi_clk`` that the block tolerates. All of these are read
from sign-off's reports and the own checks of release 1.2's layouts, so the three revisions were built again.

The rebuild
-----------

``make signoff THREADS=8`` ran once from an empty ``build/`` at commit 1d3c83a (run ``release-1.2-rebuild``). Against
release 1.2's commit bb32c67 that commit changes documents, run records and the ``cells`` line of the locked limits,
and no file that the flow reads. It took 275 minutes on a machine whose cores run at 2.0 GHz. Routing took 2,944 s and
recovery 2,577 s, against 1,428 s and 1,435 s in run ``release-1.2-build``; the databases are the same, so the
machine alone made the difference. The last lines::

  release-targets: 13 of 13 met, 0 missed and listed pending, 0 missed, 0 without a figure
  === every revision in 275 min
  SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rbu_eco: 31 passed; not applicable: antenna, levels, faults
  SIGNOFF PASS rbu_revc: 31 passed; not applicable: antenna, levels, faults

Every own check passed on each revision: views, check-floorplan, vt-mix, spares, m7-bands, scan-shift, xcheck,
views-check, abstract-check and abstract-pins, with bench-depths on revision A and macros-frozen on revisions B and C.
On each revision sign-off's ``rebuilt`` passed 11 of 11 items, so the timing models and abstracts that this build
wrote are equal to the committed ones, and ``record`` passed 21 of 21, so every figure that ``runs/signoff.csv``
holds came out the same. The layouts are therefore release 1.2's, and the figures below are release 1.2's.

Size against the planned 48,000 cells
-------------------------------------

``signoff run signoff/NAME.toml --only lock,size`` on each configuration, with the new limits copied in (runs
``size-48000-rbu``, ``size-48000-rbu-eco`` and ``size-48000-rbu-revc``), and again inside each full sign-off above:

=============  ==========  ============================  ===========  ============  ==========
Configuration  lock        cells judged (buffers and     bar          synth_cells   registers
                           ties aside)
=============  ==========  ============================  ===========  ============  ==========
``rbu``        3 of 3      39,528                        72,000       43,770        5,952
``rbu_eco``    2 of 2      40,001                        72,000       44,129        5,972
``rbu_revc``   2 of 2      38,424                        72,000       42,535        5,973
=============  ==========  ============================  ===========  ============  ==========

The figures are the ones that ``runs/signoff.csv`` already holds, so no row of it moved.

Margins between the clocks
--------------------------

``make margins`` timed each revision's final database one corner at a time with sign-off's own parasitics (run
``release-1.2-margins``). Its worst setup and hold slack in every mode and corner equalled sign-off's, 12 of 12 on
each revision. The groups ``axi_clk to clk`` and ``clk to axi_clk`` hold every path between the two domains; their
worst slack in ps, the same in both modes for hold:

=========================  ==========  ==========  ==========  ==========  ==========  ==========
Group and check            A, SS       A, FF       B, SS       B, FF       C, SS       C, FF
=========================  ==========  ==========  ==========  ==========  ==========  ==========
``axi_clk`` to ``clk``,    +357.83     +741.02     +350.57     +738.39     +350.36     +738.34
setup, func
``axi_clk`` to ``clk``,    +115.86     +36.19      +112.44     +33.76      +112.64     +33.90
hold
``clk`` to ``axi_clk``,    +364.55     +681.24     +360.41     +690.85     +360.42     +690.88
setup, func
``clk`` to ``axi_clk``,    +84.39      +35.08      +85.10      +35.55      +85.12      +35.58
hold
=========================  ==========  ==========  ==========  ==========  ==========  ==========

A ``clk`` that reaches its pin later than ``axi_clk`` takes from the hold of the paths into ``clk`` and from the setup
of the paths into ``axi_clk``, and a later ``axi_clk`` from the other two. The hold at FF binds in each direction, so
the block tolerates 36.1, 33.7 and 33.9 ps of ``clk`` after ``axi_clk``, and 35.0, 35.5 and 35.5 ps of ``axi_clk``
after ``clk``, in revisions A, B and C (``doc/integration.rst``). The worst hold paths are
``u_axi_slave.write_data[5]`` to ``heap_base[5]`` and ``heap_base[13]`` to ``s_axi_rdata[13]``.

Figures for the README and the integration notes
------------------------------------------------

===================================  =========================  =========================  =========================
Target                               Revision A                 Revision B                 Revision C
===================================  =========================  =========================  =========================
workload power at TT, of it in the   67.173 mW, 58.23 mW        67.169 mW, 58.24 mW        67.170 mW, 58.24 mW
macros, sign-off ``power``
static IR drop, VDD / VSS (at most   2.2667% / 1.9934%          2.2664% / 1.9934%          2.2664% / 1.9934%
3%), sign-off ``ir``
SLVT share (at most 28%),            0.11%                      0.13%                      0.13%
``vt_mix.tcl``
starting utilization (53%),          52.45% at the floorplan    revision A's floorplan     revision A's floorplan
``check_floorplan.tcl``
router markers on the die, sign-off  0                          0                          0
``routing``
deck violations in 47 of 231         0 (21,117 stock-rule       0 (21,144)                 0 (21,144)
windows, sign-off ``drc``            markers not judged)
M7 shapes in the 9 reserved bands,   0 of 3,211                 0 of 3,220                 0 of 3,220
``check_m7_bands.py`` on the GDS
setup at SS, shift, 100 MHz          +1,058.91 ps               +1,058.91 ps               +1,058.89 ps
===================================  =========================  =========================  =========================

The utilization check judges the floorplan database against 53% with 3 points either way; the flow sizes the core at
53% and the outline rounds to whole rows and sites. The router's checker has no marker anywhere, so none at a macro
pin. The deck judges only its sampled windows, and whether those hold macro pins was not read.

What was not run
----------------

``signoff run --release`` was not run again: release 1.2 was released from bb32c67 (run ``release-1.2``), and this
rebuild changed no view or figure of it.
