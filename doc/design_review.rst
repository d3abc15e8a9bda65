Design review
=============

The plan was worked through case by case before any design work, looking for faults that a concrete case can show.
Each row gives the failing case, its severity, the fix now in ``doc/spec.rst`` and ``doc/interface.rst`` (or the reason
for none), and the test or run that covers it. Runs are named as in ``tb/plan.rst``. R13 to R17 came from a second
reading of the plan against the requirements, and B1 to B5 from the review of revision B (GOOD_MASK_B), which was
given the requirements, the specification, the interface and the ECO plan.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A page-state response arrives in cycle r. A second reference to the same page misses in the TLB in r+2 and
       joins the still-held request in r+3, after the only wake-up, so its load never resolves. A forwarding lookup in
       compare can join a register in the cycle its unrelocated response wakes the waiters in the same way.
     - high
     - The pending TLB write stays visible until one cycle after the write, is searched by the cycle-2 compare and is
       matched against entries as they are written. A miss that matches a register in the cycle of its response, or
       while it holds it, takes the response directly.
     - Murphi pipeline model; bench run ``fills``
   * - R2
     - The queue holds 28 and nothing leaves. Group A of four sees four free and is granted. Group B sees the same
       registered count one cycle later and is granted too, so four replayed loads have no slot.
     - high
     - A group is admitted only while the registered free count shows at least eight.
     - bench run ``fullqueue``; queue overflow assertion in the RTL; Murphi message model
   * - R3
     - ``{GOOD_MASK, HEAP_BASE, to_offset}`` with a 39-bit to-offset is 61 bits, so every forwarded writeback lands
       shifted.
     - medium
     - The corrected reference is ``{GOOD_MASK, HEAP_BASE, to_offset[41:3], 3'b000}``.
     - every bench run compares whole 64-bit writebacks against full addresses from its own tables
   * - R4
     - A clean load on lane 0 expects silence in its cycle 3, but a late trap for another tag is put on lane 0 in that
       cycle, so the ROB traps the clean load or never marks it clean.
     - high
     - Verdicts are matched by tag. A late trap uses the lowest lane whose own pipe has no verdict in that cycle.
     - bench run ``rob``; the bench's ROB model checks the rule in every run
   * - R5
     - Color-only entries ahead of hitting lookups, two-cycle installs, entries without a free miss register that
       reissue every cycle and a two-place writeback buffer each keep lookups below one a cycle.
     - medium
     - The figure is measured while the queue holds only hitting lookups and ``wb_ready`` is high. Installs yield to
       ready lookups for up to eight cycles, an entry without a miss register is not ready, and the writeback buffer
       holds every result in flight.
     - bench run ``workload`` (``lookups_per_cycle``, and a mixed figure that is only reported)
   * - R6
     - Both macros' supply pins are M4 stripes under an M1 to M4 obstruction, so a grid of M5 and M6 alone leaves all
       22 supply pins floating.
     - high
     - A macro grid per orientation with M5 straps across each macro joined to the M4 stripes, with at least two
       vias on every stripe of a 64x28 macro.
     - ``signoff run --early`` and the flow's unconnected-supply check at the floorplan; sign-off ``macros``,
       ``grid`` and ``ir``
   * - R7
     - Tag macro at x 60, a 10 um channel and the 16.72 um data column end at 103.44 um, past a 102 um core, with no
       room for the fill strip.
     - medium
     - An x budget for every region, scaled with the frozen outline.
     - the floorplan check in CI (macros inside the core, orientations, halos)
   * - R8
     - A bad-colored reference to a free page gets replay in cycle 3 and its late trap in cycle 5 at best, past the
       four-cycle limit for a page verdict.
     - medium
     - The cycle-2 verdict uses the TLB hit state, and a hit on a class-0 page traps in cycle 3.
     - bench assertion that every page verdict is at the pins within four cycles; bench run ``verdicts``
   * - R9
     - After power-up or scan shift the macros hold random data, so a lookup can hit a random valid way and the four
       TLB copies differ.
     - high
     - The end of a core reset starts the flush walk of both structures, and failing references trap until it ends.
     - gate simulation from all ones (sign-off ``gatesim``); the four-state reset run; bench run ``resets``
   * - R10
     - Load B gets replay and is squashed, the ROB gives its tag to load C, and B's writeback or late trap lands on C.
     - high
     - A tag that received replay stays allocated until its writeback or late trap, even if squashed, and the ROB
       discards the result.
     - bench run ``rob``; the ROB model checks that no tag is resolved twice
   * - R11
     - A failing reference in the first cycles after ``rst_n`` rises is dropped by a pipe still in reset and gets no
       verdict, so silence reads as clean.
     - medium
     - The first accepting cycle is an integration rule, and a flagged load during reset or the walk gets trap.
     - bench run ``resets``
   * - R12
     - With all four pipes reading every cycle, each forced TLB write displaces four reads. They request their pages
       again and reinstall them, duplicating or evicting pages and displacing more reads without end.
     - medium
     - A displaced read compares its page with the entry being written. A response that only displaced entries asked
       for is not installed. The victim bit of each set is held in flops.
     - bench run ``fills`` (counts kind-1 requests and checks for duplicate pages); Murphi pipeline model
   * - R13
     - Page P is free and missing from the TLB. A bad-colored reference into P gets replay, and the fill returns
       class 0. The plan's table then continued as for a page that is not relocating, so a dangling reference was
       written back with the good color. The same followed a displaced read.
     - high
     - Class 0 learned after the replay verdict, from a fill, a pending-write match or a displaced read, ends in a late
       trap.
     - bench run ``fills``; Murphi message model
   * - R14
     - A tag waits in the queue for a fill and ``rst_n`` is pulsed alone. The queue is cleared, and if the ROB were not
       reset with it, the tag would stay allocated for ever and the core would hang.
     - high
     - The ROB and the load pipes are reset with ``rst_n``, as the fill partner is. This is an integration rule.
     - bench run ``resets`` (the ROB model is reset with ``rst_n`` and no result may follow for an earlier tag)
   * - R15
     - During a flush four entries wait on forwarding fills. They take their addresses from the responses and leave,
       so the queue is empty and all fills have returned while the last install is still two macro cycles away. The
       walk then starts, and the late install writes a set that the walk has already cleared.
     - high
     - The walk starts only when the queue, granted but unwritten entries, outstanding fills, held responses,
       forwarding installs and the pending TLB write are all empty.
     - bench run ``flush``; Murphi message and pipeline models
   * - R16
     - A bad-colored load is squashed in cycle 1, before its verdict. The plan kept a tag allocated only once it had
       received replay, so the ROB could reuse it at once while the unit still held the load and replayed it later.
     - high
     - The ROB keeps the tag of every flagged load allocated from cycle 0 through cycle 3, squashed or not, and after
       a replay until the result.
     - bench run ``rob``
   * - R17
     - The runtime writes the new GOOD_MASK before the flush. Between the two writes, a load with the old color hits
       a stale TLB entry that says not relocating and is written back with the new color, so an object that may move
       passes every later test.
     - medium
     - The phase change is specified: update the tables, flush, wait until STATUS.busy is 0, then write GOOD_MASK. A
       mask write with entries queued gives a writeback whose mask is one that the register held in that window.
     - bench run ``flush`` (mask write with entries queued, and the specified order)
   * - B1
     - GOOD_MASK_B is written from 0 to 3 while a read of 0x14 is issued. An AR handshake on the write's handshake
       edge returns 0 and one on the next edge returns 3, but the interface gave no outcome for a read that meets a
       write of the same register, in either revision.
     - medium
     - A row in "Where requests meet": the read returns a value that the register held between the ``axi_clk`` edge
       before the AR handshake and the R handshake.
     - bench runs ``axi`` and ``masks`` (every readback is held to the values of that window)
   * - B2
     - The revision B sign-off configuration named no final database, no frozen start and no goal, so the
       equivalence and freeze that the plan relies on could not run.
     - medium
     - ``signoff/rbu_eco.toml`` gives revision B's files, a ``[frozen]`` table from the base's routed database and a
       goal of at most 300 moved cells.
     - sign-off of ``rbu_eco`` (equiv, rtl, frozen, goals)
   * - B3
     - With GOOD_MASK = 0b0001, GOOD_MASK_B = 0b0100 and CTRL.enable set, a core reset is applied. A load of color
       0b0100 after ready is not killed, because CTRL and GOOD_MASK are cleared too, while the text said that such a
       color fails.
     - low
     - The reset rule names CTRL, GOOD_MASK and GOOD_MASK_B together, and GOOD_MASK's colors alone are good only after
       software has written CTRL and GOOD_MASK again.
     - bench run ``masks`` (core reset alone with GOOD_MASK_B set, then 0b1000 replays again)
   * - B4
     - A runtime writes GOOD_MASK_B before GOOD_MASK in a phase change. The texts did not say whether that order is
       legal, and "between the two responses" missed that a load inside the second write's own window may already
       see its new value.
     - low
     - Either order is accepted, GOOD_MASK first is advised, and the mixed window runs from the first write's B
       response to the second write's W handshake.
     - bench run ``masks`` (phase change in both orders)
   * - B5
     - The ECO plan estimated two more gate levels on the kill path. The path from ``mask_b_copy`` gains four stages
       (INV, OA22, NAND2, OA21) ahead of the base's inverter, and pipe 3's copy flops stand on the leaf of its
       ``mask_copy``, 37 um from its tester, so pipe 3 loses 86 ps of its 197 ps.
     - low
     - The plan in ``doc/spec.rst`` gives the measured stages and the slack of every pipe before and after. The
       requirement that new flops join their register's leaf is kept, since the slack stays positive.
     - ECO stage report (``byp_kill`` slack per pipe); sign-off of ``rbu_eco``

The same review worked these cases through revision B and found no fault. Each stays covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Covered by
   * - The ECO's gates against the color rule for all 16 colors and every pair of masks, including color 0, masks
       0 and 0xF, and colors that need bits of both masks
     - bench run ``masks`` (all 256 mask pairs in every pipe); equivalence of the ECO database with the revision B
       RTL in sign-off of ``rbu_eco``
   * - A GOOD_MASK_B write in mid-traffic: all four pipes' copies load on one edge from the shared clock gate, and
       the kill, TLB read and cycle-1 rows take one ``color_good``
     - bench runs ``masks``, ``axi`` and ``random``
   * - Core reset at the write's apply edge, at the copy edge and between them, and the AXI reset alone
     - bench run ``masks`` (a core reset in each cycle of a GOOD_MASK_B write, and the AXI reset alone)
   * - Queued entries, a walking flush and the writeback's mask
     - bench run ``masks`` (queued-entries case); run ``flush``
   * - New flops on a gated and an ungated leaf, the scan chains' new lengths and inversions
     - ECO stage report; scan shift on revision B's final database; sign-off of ``rbu_eco`` (clocks, slack in
       both modes)
   * - Moved instances and the TLB pin strips
     - ECO stage report (moved, strips); sign-off of ``rbu_eco`` (frozen, goals)

Release 1.1
-----------

The plan of release 1.1, a rebuilt base for power and area with the same RTL, outline and pins, was read against the
requirements and release 1.0.1's records. P1 to P5 are its findings, and the rows after them are the smaller points
taken into the same job.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Sign-off's ``leakage_power_mw`` is taken at TT and includes the 11 macros (about 1.4 mW), while the standard
       cells leak tens of uW there, so even no cell leakage at all would move it by under 4%.
     - high
     - The leakage target is the standard cells' own, macros left out, at SS 100 C, measured by our own session.
       Sign-off's figure is recorded without a bound.
     - ``make power-area`` (leakage by flavour at TT and SS); ``make release-targets``
   * - P2
     - A bounded power or area goal that misses makes sign-off fail, or stay open when listed, and ``--release``
       allows nothing open, so a small power miss with every limit of the specification met would stop the release.
     - high
     - Sign-off's goals stay the specification's. Power and area are recorded as goals without a bound, and the
       release's targets are judged by ``make release-targets``, which prints one verdict a row.
     - ``make release-targets`` and its bad inputs (``make power-area-cases``)
   * - P3
     - The chip balances each copy of the block to its mean clock arrival (383 ps at SS in release 1.0.1). A rebuilt
       tree arrives earlier, so the chip's registers would launch into the block's inputs late and capture its
       outputs early in every copy. A comparison of pins cannot see this.
     - high
     - ``doc/integration.rst`` gives the new insertion delay of both clocks at SS, TT and FF beside release 1.0.1's
       and says that the chip balances to it again. No delay is added at the root to keep the old figure.
     - timing models (insertion delay); ``make views-check``
   * - P4
     - ``scan_en`` and the reset trees sit under case analysis, so a slack-driven swap sees their buffers as free and
       can slow their edges past the cells' 320 ps limit. RVT cells are slower, and swapping the tester and kill
       cells spends the slack that GOOD_MASK_B needs (pipe 3 lost 86 ps in revision B).
     - high
     - The recovery stage leaves out the clock network, the ``scan_en`` and reset trees, the tester and
       ``byp_kill`` cells and every cell that those feed up to the next registers, found by query, and repairs the
       kill paths against a budget raised by 170 ps. It repairs design rules with the case lifted, checks slew at SS
       and repairs hold in both modes, and is accepted only once revision B's ECO has been timed on its output with
       at least +100 ps on ``byp_kill``.
     - ``5_recover`` stage gates; ECO stage report; sign-off of ``rbu`` and ``rbu_eco``
   * - P5
     - The platform lists are part of every stage's stamp, so a change to them after the tree work reruns every
       stage, and a release needs a recorded build and a fresh-clone rebuild on top of the routed attempts.
     - medium
     - The corrected clock-gate view and the RVT lists went in first. Tree and scan ideas are judged at the end of
       ``cts`` on copies, and each session lands between runs.
     - ``runs/clock-tree-1.1.rst``; ``runs/release.rst``

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Point
     - Covered by
   * - Hold cells are counted the same way in both releases: every ``HB`` cell and every cell that a hold repair
       inserted, from the tree stage, routing, post-route repair and the ECO
     - ``make power-area`` (hold cells by stage)
   * - Scan chains are stitched again by clock leaf inside the tree stage, before hold repair
     - ``4_cts`` check ``scan_chains`` and its bad inputs (``tests/cases/scan_chains``); ``make scan-shift``
   * - Release 1.0.1's pins and exposed supply straps are kept as a fixed reference for the pin comparison, since
       ``make views`` overwrites the committed abstract
     - ``make abstract-pins`` and ``make abstract-pins-cases``
   * - A stage that writes its database after extraction loses the router's patches (extraction orders the wires),
       which sign-off reads as min-area and via-enclosure markers and the ECO's router as unconnected pins
     - the recovery stage writes ``5_recover.routed.odb`` before extraction, as route and post-route do; sign-off's
       ``routing``, ``drc`` and ``lvs`` on the recovered base
   * - Revision B lengthens every path through the testers and the kill logic, not only the paths to ``byp_kill``:
       on the first recovered base its paths into the TLB controls and addresses lost up to 70 ps
     - the recovery's ``downstream`` group; the ECO's own timing report; sign-off of ``rbu_eco``
   * - Nets routed again around swapped and resized cells can cost a path more than the swap guard (12 ps seen)
     - the recovery's trim after extraction and its setup floor gate (``make recover-cases``)
   * - Registers with an index in their name were missed where the clock arrivals were keyed by the timer's escaped
       names, as in the port leaf delay of the first rebuilt tree
     - arrivals keyed by database names in ``flow/scripts/clock.tcl``; the ``4_cts`` log lists every delayed leaf
   * - The recorded build was put together in steps: the post-route database was kept across a fix of the log
       check, and revision B's ECO was run again after its kill repair changed
     - ``release-1.1-build``: a fresh clone rebuilt every stage, and each stage's database and both final databases
       came out equal to the recorded build's (``runs/release.rst``)
   * - With its steps one after another, CI took 22.5 minutes on a landing, over its 20-minute aim
     - ``scripts/ci.sh`` runs the flow and RTL steps in two lanes; ``ci-clone-17``, 12 minutes at 4 threads
   * - The recovery's trim of RVT cells on paths under 8 ps had no path to act on in the release build (routed WNS
       +8.3 ps)
     - open: tried on a trial copy only (``runs/recover-1.1.rst``)

Release 1.2
-----------

The plan of release 1.2, spare cells in the base and revision C (CTRL.NO_INSTALL) as a metal-only change of revision
B, was read against the requirements, the signed-off flow scripts, RTL and records, and the sign-off tool's notes. S1
to S5 are its findings. J1 to J6 are the faults that the job itself ran into, and the smaller points taken into it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Scan flops get their scan enable at the floorplan and chains are stitched at global placement, both before
       the place stage adds the spares, so the tree stage's scan reorder would stop on spare flops that the tree
       reaches but no chain holds. Spare flops with every input tied would also shift nothing.
     - high
     - The spare step connects each spare flop's scan enable to ``scan_en`` and stitches it between the nearest flop
       of its own clock and that flop's successor. "Every input tied" leaves out clock, scan enable and scan input.
     - ``make spares-scan`` in CI on the placed database; the ``4_cts`` gate ``scan_chains`` (5,999 flops on the
       chains); ``make scan-shift`` on every final database; ``make spares-cases`` (unstitched copy)
   * - S2
     - A spare has no timed path, so recovery's slack guard would take it to RVT and down in size. dont_touch stops
       odb from connecting its pins (ODB-0370) and ``repair_design`` on ``scan_en`` (RSZ-3006).
     - high
     - No spare is dont_touch. Spares are the instances named ``spare_*``, which recovery's Vt swap, downsizing and
       SLVT step and revision B's ECO leave out, and both stages gate on the spares' masters.
     - recovery gate ``spares`` and the ECO's gate ``spares``; ``scripts/check_spares.tcl`` on every final
       database; ``make spares-cases`` (swapped and moved copies)
   * - S3
     - Gating NO_INSTALL at the install handshake leaves each relocated response's miss register held, so after four
       every miss waits forever and a FLUSH never leaves busy. Gating the whole tag write stops the flush walk.
     - high
     - Only the install's macro write enables are gated; the tag write keeps the walk's term and the chip enables,
       the engine's states and the done handshake are revision B's.
     - bench run ``no_install`` (four relocated misses in flight, a write swept between read and write, then a
       FLUSH); Murphi ``pipeline_no_install`` and its four hang mutants; 11 bad RTL copies (``make revc-cases``)
   * - S4
     - Revision C's register takes write data from ``axi_clk`` flops on a frozen ``clk`` leaf, as revision B's
       register did when it missed hold by 31 ps at FF, and a metal-only change can add delay only from spares.
     - high
     - Every group of the south zone holds two ``HB4xp67`` (about 45 ps each at FF). The edit puts two of them on
       the write data, and was timed at SS and FF in both modes on revision B's rebuilt final database before the
       recorded build.
     - ``make revc-report`` (endpoints of the edit in both modes at SS and FF); sign-off of ``rbu_revc``
   * - S5
     - The router moves neighbouring nets and clock trunks whatever their wire type, which ``base_layers`` and
       ``clock_tree`` do not see, so untouched paths could lose their margin and most masks would change.
     - medium
     - Only the changed nets are routed, with every other net held as special wiring, and their wires are appended
       into revision B's layout. ``[frozen] layers`` holds M5 to M9, V4 to V9 and Pad, and ``nets_rerouted`` is
       bounded by the nets whose connections change.
     - sign-off of ``rbu_revc`` (frozen, goals); the route stage fails on any router marker that touches a routed net
   * - J1
     - A net that the edit connects anew is routed again whole, on M2 to M4 alone, so a net that reached M5 or
       above loses those shapes. The first edit touched six such nets (the macro write enables after their
       buffers, the core reset, the read select and the read-data path).
     - high
     - The edit takes each tap and cut from the nearest copy of its signal that stays within M4: the write
       enables in front of their buffers, the reset from a low branch through a spare inverter, the select from
       the net before its buffer. Revision B routed the whole read path of ``s_axi_rdata[1]`` above M4, so that
       net keeps its wiring less the low stub to the pin that it lost, and a branch net routed on M2 to M4 joins
       its new pins. The upper wire then ends at its M4 landing, unused.
     - ``reports/metal_edit.txt`` (each net's top layer before the edit); sign-off of ``rbu_revc`` (frozen layers)
   * - J2
     - Revision B's ECO on the rebuilt base ran an M4 jog 0.024 um beside two west pins, inside the pockets that the
       abstract opens in front of every pin.
     - medium
     - Revision B's ECO and revision C's route block each pocket's sides with strips 0.024 um wide and 0.040 um from
       the pin while they route (wider strips clash with the pins themselves), and the ECO fails if a rerouted net
       still lies in a pocket.
     - the ECO's gate ``pockets``; ``make views`` (``views_lef.py`` pocket check) on revisions B and C
   * - J3
     - The spares changed the tree, which delayed a port leaf twice and left a path to a cloned clock gate's
       enable at -1.9 ps after post-route repair, out of the trim's reach.
     - medium
     - Recovery's SLVT step moves the one LVT cell of the worst path that gains it most, one at a time.
     - recovery gate ``timing`` (setup floor 5 ps); ``release-targets`` (leakage)
   * - J4
     - Revision C's first sign-off failed slew (0.69 ns at SS) where the spare flop's QN drove the write-enable
       gates 130 um away, and LVS, since the DEF for the GDS was written after extraction had reordered the wires.
     - medium
     - Two spare buffers, beside the register and half way, drive the gates. The DEF is written before extraction.
     - sign-off of ``rbu_revc`` (electrical, lvs)
   * - J5
     - The router checks spacing against the held neighbours but not the corner and end-of-line keep-out rules of
       M1 to M4, so revision C's first new routes left 9 M3 corners too close to them.
     - medium
     - Each held net's metal on M1 to M4 is also laid down as a routing obstruction of the same shape in the
       scratch layout, against which the router checks every rule. (Mirroring only within 3 um of the routed
       nets' pins left one marker where a net ran beyond that region.) After the splice the stage runs the
       router's checker on the ordinary wires in a box around each changed net's whole wire and fails on a marker
       that touches one; ``make revc-check-case`` shows it failing on the same edit routed without the
       obstructions.
     - ``6_metal_check`` in ``make revc-route``; ``make revc-check-case``; sign-off of ``rbu_revc`` (routing, drc)
   * - J6
     - ``rbu_revc`` has no rows in ``runs/signoff.csv``, so ``--release`` would find nothing to compare against.
     - low
     - A build recorded with ``--record`` for all three configurations comes before the release.
     - ``make signoff SIGNOFF_ARGS=--record``
