Power, leakage and area of the base
===================================

Release 1.1 rebuilds the base for power and area, and this record holds the figures that it is judged by, for
release 1.0.1 before and release 1.1 after. The standard cells take about 10 mW of the block's 68.2 mW workload
power, and the 11 SRAM macros the rest. The tables below split the standard cells' share by what the cells do, and
give their leakage by threshold flavour, their area by class and the hold cells by the stage that inserted them.

Every figure of the "1.0.1" columns comes from run ``power-area-1.0.1``: ``make power-area`` on a build of release
1.0.1 (commit 70f9c34, the build whose sign-off run is recorded in ``runs/release.rst``), once per revision, with
that build's final databases and sign-off outputs in their usual places. The figures file of both revisions is
``runs/power-area-1.0.1.json``, and it names the command of each revision and the checksum of each database. For
revision A it was::

  make power-area POWER_AREA_REVISION=A POWER_AREA_ODB=build/rbu/6_final.odb \
    POWER_AREA_SIGNOFF=build/signoff/rbu \
    POWER_AREA_STAGES="build/rbu/4_cts.odb build/rbu/5_route.odb build/rbu/5_postroute.odb" \
    POWER_AREA_OUT=build/power-area/rbu POWER_AREA_JSON=runs/power-area-1.0.1.json \
    POWER_AREA_COMMIT=70f9c34

Revision B took ``POWER_AREA_REVISION=B``, its own ``6_final.odb`` and sign-off folder, and the base's stage
databases. Release 1.0.1 has no recovery stage, so its hold cells come from the three stages above.

Every figure of the "1.1" columns comes from run ``build-1.1-power-area``: ``make power-area`` on release 1.1's
recorded build (the databases of run ``build-1.1-candidate`` with revision B's ECO of commit 5014ffa), with revision
A's sign-off folder of run ``build-1.1-signoff-a`` and revision B's of run ``build-1.1-record-b``, and the stage
databases ``4_cts``, ``5_route``, ``5_postroute`` and ``5_recover``. ``make release-targets`` then judged all 13
targets met. The figures file of both revisions is ``runs/power-area-1.1.json`` (written with
``POWER_AREA_JSON=runs/power-area-1.1.json POWER_AREA_COMMIT=f66a76e``, the commit that holds the recorded build).
The release rebuild of commit 7ac3b57 in a fresh clone (run ``release-1.1-build``) built the same databases, bit for
bit, and its ``make power-area`` gave every figure of that file again.

How the figures are taken
-------------------------

Power is sign-off's own. Sign-off times the workload (``test=workload``, 4,154 to 9,709 ns) at TT and writes the
power of every instance to ``power/instances.tsv``, and the cells with a clock on an output and the registers to
``power/clocks.log``. We add those up by class. The macros also carry the 1.5 mW and 6 mW per macro that the
specification assumes and sign-off adds to their Liberty power. Every class sum must equal sign-off's figure within
0.001 mW, or the script fails: the total against ``power_mw``, the clock network against ``clock_power_mw``, the
registers against ``sequential_power_mw``, and hold cells with logic against ``combinational_power_mw``. All of
them agreed in both revisions.

Leakage comes from our own OpenROAD session on the final database, one at TT and one at SS, reading the kit's
Liberty in place with all three flavours. The SS headers state 0.63 V and 100 C, and the script checks that. The
kit's leakage depends on the state of each cell's pins, so the sessions give every input a duty of 0.5 and let the
timer carry it through the logic. This reads 64.4 uW at TT on revision A, while sign-off's table, which carries the
workload's states, adds up to 67.2 uW for the same cells. Both releases are measured the same way, so the
comparison holds. Macros are left out.

Area is the master's footprint. Sign-off's ``cell_area_um2`` counts every placed standard cell but the fillers and
the tap cells (6,514.94 um2 over 47,956 cells in revision A), and our total counts the same cells. The taps are
listed apart.

Hold cells are every instance of an ``HB`` master and every cell named as a hold repair names it (``holdN`` from
``repair_timing``, ``postroute_hold_N`` and ``eco_hold_N``). Hold repair names its cells ``holdN`` in every stage,
so a cell is given to the first of the base's ``4_cts``, ``5_route`` and ``5_postroute`` databases that holds its
name. One of them (``hold9005``) was inserted as ``HB4xp67`` in ``cts`` and resized to ``BUFx2`` after routing.

Results
-------

Workload power at TT, in mW:

=======================  ==========  ==========  ==========  ==========
Class                    1.0.1, A    1.0.1, B    1.1, A      1.1, B
=======================  ==========  ==========  ==========  ==========
macros                   58.233      58.235      58.233      58.236
clock network            3.847       3.843       3.069       3.068
registers                3.150       3.152       3.036       3.037
combinational logic      2.809       2.796       2.625       2.615
hold cells               0.169       0.170       0.112       0.113
standard cells           9.975       9.961       8.841       8.833
total                    68.208      68.196      67.074      67.069
=======================  ==========  ==========  ==========  ==========

Standard-cell leakage, macros left out, in uW:

=======================  ==========  ==========  ==========  ==========
Corner and flavour       1.0.1, A    1.0.1, B    1.1, A      1.1, B
=======================  ==========  ==========  ==========  ==========
TT, LVT                  60.83       60.95       11.94       12.06
TT, RVT                  0           0           4.64        4.64
TT, SLVT                 3.56        3.56        0.80        0.87
TT, total                64.39       64.50       17.38       17.56
SS, LVT                  603.17      604.28      120.94      122.09
SS, RVT                  0           0           63.43       63.43
SS, SLVT                 18.05       18.05       5.09        5.52
SS, total                621.22      622.33      189.46      191.04
=======================  ==========  ==========  ==========  ==========

Cell area in um2, with the number of cells:

=============================  =================  =================  =================  =================
Class                          1.0.1, A           1.0.1, B           1.1, A             1.1, B
=============================  =================  =================  =================  =================
flops                          2,169.50 (5,952)   2,176.79 (5,972)   2,169.50 (5,952)   2,176.79 (5,972)
clock gates                    56.42 (215)        56.42 (215)        182.40 (579)       182.40 (579)
clock buffers and inverters    300.45 (1,491)     300.45 (1,491)     44.05 (273)        44.05 (273)
hold cells                     258.42 (2,534)     260.72 (2,565)     88.38 (866)        90.86 (900)
other buffers and inverters    597.87 (8,508)     598.83 (8,530)     583.91 (8,630)     585.33 (8,656)
logic                          3,123.62 (29,058)  3,130.03 (29,116)  3,122.37 (29,058)  3,128.78 (29,116)
tie cells                      8.66 (198)         8.66 (198)         8.66 (198)         8.66 (198)
total                          6,514.94 (47,956)  6,531.91 (48,087)  6,199.27 (45,556)  6,216.87 (45,694)
taps, not in the total         138.28 (4,742)     138.28 (4,742)     138.28 (4,742)     138.28 (4,742)
=============================  =================  =================  =================  =================

Hold cells by the stage that inserted them:

=======================  ==========  ==========  ==========  ==========
Stage                    1.0.1, A    1.0.1, B    1.1, A      1.1, B
=======================  ==========  ==========  ==========  ==========
``cts``                  2,234       2,234       846         846
``route``                152         152         11          11
``postroute``            148         148         9           9
ECO                      0           31          0           34
total                    2,534       2,565       866         900
=======================  ==========  ==========  ==========  ==========

All but 7 of revision A's hold cells are ``HB4xp67``. The post-route count holds the 6 ``postroute_hold_N`` cells
(``HB2xp67``), and revision B's ECO added 28 ``HB2xp67`` and 3 ``HB3xp67``.

Where the standard-cell power goes
----------------------------------

The clock network takes 3.85 mW, or 39% of the standard cells' 9.98 mW, and 3.64 mW of it is in the 1,141
``BUFx12`` tree buffers (1.91 mW internal, 1.72 mW switching into wires and clock pins). The 215 clock gates take
0.11 mW and the 349 ``clkload`` cells of the tree builder 0.07 mW. The registers take 3.15 mW (32%), nearly all of it
internal power at the clock pins of the 5,952 scan flops. Logic takes 2.81 mW (28%), and the 2,534 hold cells only
0.17 mW, although they hold 4% of the cell area. A lower clock power therefore has to come from fewer or smaller
tree buffers, since the flops' own clock power stays as long as the flops do.

Leakage at SS is 97% LVT. The 226 SLVT cells (0.47% of the cells) give 18 uW, or 2.9%. By class, logic leaks 281 uW,
the flops 160 uW, other buffers and inverters 90 uW, and the clock tree 86 uW with its gates, which recovery leaves
alone. In the kit's SS views an RVT cell leaks about 15% of its LVT twin (for example 707 against 4,832 pW for
``INVx1``, averaged over states). Cutting 40% of 621 uW outside the clock tree therefore needs about 290 uW of LVT
leakage swapped to RVT, which is more than half of the 535 uW that the other classes leak.

Release 1.1 before recovery
---------------------------

The rebuilt base with the clock tree of ``runs/clock-tree-1.1.rst``, routed and repaired but not recovered, and
revision B's ECO on it went through the whole sign-off (run ``build-1.1-signoff-base``), and ``make power-area`` then
read both revisions. These figures are not the release's, which will be taken once the recovery stage is part of the
base.

====================================  ===============  ===============
Figure                                1.1 before       1.1 before
                                      recovery, A      recovery, B
====================================  ===============  ===============
workload power, total                 67.569 mW        67.562 mW
standard cells                        9.336 mW         9.326 mW
clock network                         3.209 mW         3.208 mW
registers                             3.160 mW         3.161 mW
combinational logic                   2.842 mW         2.830 mW
hold cells (power)                    0.125 mW         0.126 mW
leakage at SS, no macros              568.6 uW         569.7 uW
cell area                             6,232.5 um2      6,249.8 um2
hold cells                            894              930
hold cells by stage                   872 cts, 12      872 cts, 12
                                      route, 10        route, 10
                                      post-route       post-route, 36 ECO
clock gates (copies included)         578              578
``byp_kill`` at SS, pipes 0 to 3      +240.9, +231.6,  +222.6, +201.9,
                                      +154.8, +141.8   +153.9, +83.7
====================================  ===============  ===============

The clock network is 16.6% below release 1.0.1's, and the hold cells 65% fewer. Leakage is still LVT's, 8% below
release 1.0.1's only because there are fewer cells, and the workload power misses its target by 0.37 mW. The
recovered layout of the same base read 190 uW of leakage and 67.216 mW at sign-off, but failed on routing
(``runs/recover-1.1.rst``). Revision B's pipe 3 keeps +83.7 ps on ``byp_kill``, 16 ps short of the release's target:
the base's pipe 3 lost 56 ps against release 1.0.1, because the gated load registers now arrive after the mean and
the kill budget counts from it, while the loads' input paths gained 125 ps. That held for revision A's worst path,
which starts at a load register; revision B's worst path starts early at ``mask_b_copy[3]`` and is slow at its end
(``runs/clock-tree-1.1.rst``), so the fix was sizing the kill paths.

Release 1.1
-----------

The recorded build of release 1.1 (tables above) signed off in both revisions. Against release 1.0.1, in revision A:

- The standard cells take 8.841 mW, 11.4% less than 9.975 mW, and the workload power is 67.074 mW (target 67.2 mW).
  The clock network takes 3.069 mW, 20.2% less: 156 leaves are smaller than the ``BUFx8`` that the tree builder
  placed, and ``axi_clk``'s balance chain is twelve ``BUFx4f`` in place of nine ``BUFx12``.
- Leakage at SS without the macros is 189.5 uW, 69.5% less: 39,124 cells are RVT, 6,372 LVT and 60 SLVT.
- Cell area is 6,199.3 um2 over 45,556 cells, 4.8% less, and 866 hold cells remain against 2,534 (846 from the tree
  stage, 11 from routing, 9 from post-route repair, none from recovery).
- The clock skew is 77.0 ps against 114 ps and the port-register skew 39.8 ps against 50.7 ps.

Revision B adds 34 hold cells in its ECO and keeps +132.1 ps on pipe 3's kill pin (target 100 ps).

``byp_kill`` slack
------------------

The script also times the kill pins in func mode at SS, on sign-off's SS extraction, with the clock gate view
corrected as sign-off corrects it and the constraints read after the database as ``scripts/margins.tcl`` reads them.

===============  ==============  ==============  ==============  ==============
Pin              1.0.1, A        1.0.1, B        1.1, A          1.1, B
===============  ==============  ==============  ==============  ==============
``byp_kill[0]``  +276.9          +240.1          +240.7          +229.2
``byp_kill[1]``  +276.7          +249.8          +228.7          +202.6
``byp_kill[2]``  +164.6          +163.3          +235.5          +233.7
``byp_kill[3]``  +197.9          +111.4          +171.2          +132.1
===============  ==============  ==============  ==============  ==============

These are 0.6 to 0.7 ps above the flow's figures in ``runs/eco-revb.rst`` (+276.2, +276.0, +163.9 and +197.2 ps, and
+239.5, +249.2, +162.7 and +110.8 ps for revision B), by the same amount on every pin. The output budget counts from
the register nearest the mean clock arrival, which the constraints choose when they are read. The flow's report
reads SS, TT and FF in one session and takes the register closest to the mean at all three
(``u_backend.u_queue.object[0][605]`` in revision A), while our session, like sign-off, times one corner and takes
the register closest at SS (``u_backend.u_miss_regs.response[1][3]``). Reading the flow's own ``5_postroute``
database and extraction with the kit's clock gate view, a three-corner session gave the flow's figures to 0.05 ps
and a one-corner session gave ours, so neither the extraction nor the clock gate view moves the kill slack.
Revision B shows the same shift with its own pair of registers. The release comparison reads our figures for both
releases, so the shift cancels.

What was not checked
--------------------

The power figures are sign-off's and rest on the macros' Liberty power plus the specification's per-macro
assumption, so they are estimates. The workload power of release 1.1 meets its target by 0.13 mW, a margin that a
different activity file or macro assumption could take. The leakage of the SRAM macros is not measured. The hold cells' stages rest on
their names, so a ``holdN`` cell that a later stage removed and another stage then inserted under the same name
would count for the earlier stage. A stage that release 1.1 adds after routing must be named in
``POWER_AREA_STAGES``, or its hold cells count as of unknown stage. The comparison of release 1.1 against these
figures is ``make release-targets``, which also reads the pin comparison's result file.
