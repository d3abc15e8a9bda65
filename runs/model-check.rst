Protocol model check
====================

We ran the two Murphi models in ``models/`` with rumur 2025.02.02 (Debian
package), compiled the generated verifiers with ``cc -O2 -mcx16 -lpthread``
and ran them with two threads. The final runs pass. One property fails on the
specification as written, and the fix below is now in the pipeline model.

Runs
----

=====  ========  ===========================================  ==========  ===========  ======  ===========================
Run    Model     Configuration                                States      Rules fired  Time    Result
=====  ========  ===========================================  ==========  ===========  ======  ===========================
1      messages  16 table setups, one TLB set                 21,205,400  102,413,828  547 s   pass, over five minutes
2      messages  3 table setups, one TLB set                  4,282,106   22,186,423   108 s   pass
3      pipeline  as written, 2-entry writeback buffer         1,186       4,083        0 s     fail, see Finding
4      pipeline  fix in, no load budget                       481,671     7,199,430    45 s    model error (undefined read)
5      pipeline  same, model error corrected                  > 5.5 M     > 63 M       900 s   stopped, over five minutes
6      pipeline  1-entry writeback buffer                     > 2.4 M     > 19 M       300 s   stopped
7      pipeline  ``wb_ready`` high, one-cycle walk            > 3.2 M     > 14 M       240 s   stopped
8      pipeline  at most 5 flagged loads per run              2,420,220   9,235,355    174 s   pass
9      messages  one TLB set per page                         0           0            0 s     fail, start state error
10     messages  one TLB set per page, start state corrected  5,342,678   27,336,893   141 s   pass (final)
11     pipeline  one TLB set per page                         2,358,840   9,031,548    189 s   pass
12     pipeline  at most 6 flagged loads                      > 4.49 M    > 9.8 M      126 s   stopped, on course for
                                                                                                       more than five minutes
13     pipeline  wake-up cycle counted as the first wait      2,358,900   9,031,623    204 s   pass (final)
=====  ========  ===========================================  ==========  ===========  ======  ===========================

Runs 1, 5, 6, 7 and 12 were cut down as shown in the next run, and
``models/README.rst`` says what each cut leaves out. Run 4 read a field of the
response register that is undefined for the other kind of response, and run 9
started with a page in both ways of its set. Both were errors in the models.
The TLB was split into one set per page (runs 9 to 11) because a single set
cannot show a forced write to one set displacing the read of a page that stays
resident in another, which the message model needs to catch a displaced read
that installs its page.

The final runs end with::

  messages:   5342678 states, 27336893 rules fired in 141s.
  pipeline:   2358900 states, 9031623 rules fired in 204s.

Finding
-------

A flagged failing load whose cycle 1 is the last cycle of a walk gets no TLB
read, because the chip enable is off while the unit is busy or not ready. By
its cycle 2 the walk has ended, so neither "not ready" nor "flush busy"
applies, and the verdict is taken from the macro output. With chip enable low
the macro holds the word of its last access, and each walk write returns the
old word of its set. So the load is judged against the pre-flush contents of
the set written last.

The pipeline model stops on "verdict from a TLB word that this load did not
read" after three cycles (run 3, and the mutant ``pipe_spec_as_written``,
567 states):

1. The core has just left reset and the post-reset walk starts. A flagged
   load with a bad color on object 0 is at the pins of pipe 1 (its cycle 0).
2. The load is in cycle 1. The walk is in its last cycle, so the TLB read is
   not enabled. The walk ends at the end of this cycle and the unit becomes
   ready.
3. The load is in cycle 2. The unit is ready and idle, so the compare goes
   ahead on a word that was never read for this load.

The fix is that a failing reference whose cycle-1 TLB read was not enabled
gets trap, whatever the unit's state in its cycle 2. In other words the rows
"unit not ready" and "a flush is busy" apply when they hold in cycle 1 or in
cycle 2. The pipe registers the chip enable with the load for this.

===========================  ===================  ====================
Pipeline model               States               Result
===========================  ===================  ====================
specification as written     567                  error in 3 cycles
with the fix                 2,358,900            no error, 204 s
===========================  ===================  ====================

Mutants
-------

Every property was seen to fail once. Each mutant below breaks one rule in a
copy of a model under ``build/models/mutants`` (``make -C models mutants``).
Steps count the rule firings in the counterexample after the start state. In
the pipeline model one step is one ``clk`` cycle.

============================  =========================================================  ====================================================  =====  =========
Mutant                        Broken rule                                                Failed property                                       Steps  States
============================  =========================================================  ====================================================  =====  =========
msg_squash_frees_tag          the ROB frees a squashed replayed tag                      every tag held by exactly its owner                   4      67
msg_page_no_match             a page-state issue never joins a register                  miss register owned by one address                    7      458
msg_join_held_waits           a lookup miss waits on a register that holds its response  waiting entry points at a live register               16     75,686
msg_displaced_installs        a displaced read sets the install flag                     page installed twice                                  27     637,431
msg_retire_with_grants        the pending write retires with grants unwritten            page installed twice                                  16     50,186
msg_free_page_color           class 0 from a fill becomes color-only                     free page never queued for a writeback                7      1,391
msg_walk_with_pending         the walk waits only for queue and grants                   no stale table entry after the flush                  13     15,246
msg_admit_ignores_grants      admission ignores granted entries (1-entry queue)          queue overflow                                        5      141
msg_unrelocated_writeback     an unrelocated response writes back                        writeback of an unrelocated object                    13     13,379
msg_lookup_ignores_cache      a lookup never hits the cache                              object installed twice                                20     292,084
msg_response_order            responses matched to the newest request                    fill response out of request order                    10     3,201
msg_reset_keeps_partner       the fill partner is not reset                              fill response with no request outstanding             7      799
msg_no_mr_stuck               NO_MR entries never retry                                  deadlock                                              20     211,072
pipe_spec_as_written          the specification as written                               verdict from a TLB word that this load did not read   3      567
pipe_admit_at_group_size      admission at 2 free (one group)                            replay queue overflow                                 7      83,787
pipe_compare_drops_way0       the TLB compare ignores way 0                              page installed twice                                  18     805,401
pipe_late_trap_any_lane       late trap on the lowest lane, own verdict or not           late trap on a lane that carries its own verdict      11     568,072
pipe_walk_with_pending        the walk waits only for queue and grants                   no stale table entry after the flush                  38     1,031,342
pipe_join_held_waits          a lookup miss waits on a register that holds its response  waiting entry points at its own register              19     927,614
pipe_free_page_color          class 0 from a fill becomes color-only                     writeback for a load on a free page                   10     421,547
pipe_plain_page_traps         a plain page ends in a late trap                           late trap for a load that has a good result           10     241,132
pipe_relocating_skips_lookup  a relocating page skips the lookup                         writeback of a relocating page without its to-offset  10     237,720
pipe_unrelocated_writeback    an unrelocated response writes back                        writeback of an unrelocated object                    16     693,159
pipe_install_wrong_data       the install writes another object's to-offset              lookup returned another object's to-offset            23     923,386
pipe_lookup_ignores_cache     a lookup never hits the cache                              object installed twice                                46     929,173
pipe_late_trap_kept           a late trap does not release its entry                     every replayed load owns one queue entry              10     422,553
pipe_page_no_match            a page-state issue never joins a register                  miss register owned by one address                    7      72,017
pipe_write_never_forced       the TLB write is never forced                              TLB write not forced in time                          13     439,985
pipe_response_order           responses matched to the newest request                    fill response out of request order                    9      148,403
pipe_reset_keeps_partner      the fill partner is not reset                              fill response with no request outstanding             9      143,258
pipe_no_mr_stuck              NO_MR entries never retry                                  deadlock                                              15     712,038
msg_no_mr_stuck_liveness      same, deadlock detection off                               every replayed tag resolves (liveness)                44     7,013,646
pipe_no_mr_stuck_liveness     same, deadlock detection off                               every replayed load gets its result (liveness)        30     2,339,620
============================  =========================================================  ====================================================  =====  =========

Counterexamples
---------------

The step lists below are the tool's counterexamples, shortened to the events
that matter. Objects and pages are the models' own (object *n* on page *n*).

**Admission at the group size** (``pipe_admit_at_group_size``, 7 cycles). The
threshold is set to 2 free, the size of one group of two pipes.

1. The post-reset walk runs.
2. The walk ends. A flagged load on object 0 is at the pins of pipe 1.
3. Flagged loads on object 0 on both pipes. The TLB is empty.
4. Flagged loads on object 0 on both pipes again.
5. Group 1 (pipe 1) saw 4 free in its cycle 2 and is written.
6. Group 2 (both pipes) saw 4 free, because group 1 had not been written, and
   is written. The queue holds 3.
7. Group 3 saw 3 free in its cycle 2 and was admitted. Its write finds 2 new
   entries for 1 free slot: "replay queue overflow".

**Pending write retired before the queue write** (``msg_retire_with_grants``,
16 steps). The retirement no longer waits for granted entries, which is the
message-level form of a pending write that is not kept visible for one cycle
after the write.

1. The walk ends. Loads A and B on object 1 miss the TLB and are both granted.
2. A is written, issues and allocates miss register 0 for page 1. The request
   goes out and the response (plain) comes back.
3. The wake-up turns A into a color-only entry and creates the pending write
   for page 1. A is written back.
4. The TLB write happens and the pending write retires, releasing register 0,
   while B is still granted and unwritten.
5. B is written as a page-state request, issues, finds no register for page 1
   and allocates one with the install flag. The request goes out again.
6. The second response wakes up and would install page 1 again: "page
   installed twice".

**Lookup that waits on a register past its wake-up** (``msg_join_held_waits``,
16 steps). A lookup miss that matches a register already holding its response
joins it instead of taking the response.

1. Loads A and B on object 0 (relocating page) miss and are written. A
   allocates the page-state register. Its response (relocating) is held.
2. B issues, matches the held response directly and becomes a lookup. Its
   lookup misses and allocates register 1 for object 0. The response
   (relocated) is held.
3. The wake-ups run: A becomes a lookup, B takes the to-offset, and register 1
   now waits for its install.
4. A issues, misses the cache (the install has not written yet), matches
   register 1 and waits on it.
5. The install writes the set and frees register 1. A points at a free
   register: "waiting entry points at a live register".

**Displaced read installs its page** (``msg_displaced_installs``, 27 steps).
Page-state requests from displaced reads carry the install flag.

1. Load A on object 0 misses, fetches page 0 (relocating) and creates the
   pending write for page 0, way 0.
2. Load B on object 1 reads its TLB in the cycle of that write, so its way-0
   read is lost and it is marked displaced. Page 0 is written.
3. A's lookup gets an unrelocated forwarding entry and A ends in a late trap.
   B fetches page 1 (plain) and installs it.
4. Load C on object 0 reads in the cycle of page 1's write, so its way-0 read
   is lost although page 0 is resident in set 0. C is displaced and, with the
   broken rule, its request installs page 0 a second time: "page installed
   twice".

**Flush walk while a page install is pending** (``msg_walk_with_pending``).
The walk waits only for the queue and for granted entries.

1. The walk ends. A load on object 1 misses and is written. It fetches page 1
   (plain), and the wake-up creates the pending write for page 1 from the
   current tables. The load is written back.
2. The runtime updates the tables and writes FLUSH. The unit is busy.
3. The walk starts and ends at once, because it waits only for the queue and
   the granted entries.
4. A load on object 0 meets the pending write, which now writes page 1 with
   the old tables into the flushed TLB.
5. STATUS reads idle: "no stale table entry after the flush".

The pipeline form of this mutant (``pipe_walk_with_pending``) is in the table
above.

**Core reset with requests at the partner** (``msg_reset_keeps_partner``,
7 steps). The fill partner is not reset with the core.

1. The walk ends. A load on object 0 misses and is written.
2. It allocates a page-state register and the request goes out.
3. The core is reset. The unit clears its miss registers and order.
4. The partner answers the old request: "fill response with no request
   outstanding".

**Squashed tag freed early** (``msg_squash_frees_tag``, 4 steps). The ROB
frees the tag of a replayed load when the load is squashed.

1. The walk ends. A load on object 0 misses, gets replay and is written.
2. The load is squashed and its tag is freed while its entry still holds it:
   "every tag held by exactly its owner". The next load with that tag would
   receive this load's result.

Testbench cases
---------------

Each counterexample becomes a case at the ports of the full unit (four pipes,
32 entries, four miss registers). P, Q and F are pages in the heap window, O
is an object on P, and a bad color is a nonzero color outside GOOD_MASK.
CTRL.enable is 1 throughout.

======================  ==================================================  ==================================================
Case                    Stimulus                                            Expected at the ports
======================  ==================================================  ==================================================
load at the end of a    Put P in TLB set 63 (offset bits 26:21 = 63) and    Every load whose cycle 1 falls in a busy cycle
flush walk              install it with one bad-color load on O (kind-1     gets trap, the one in the walk's last cycle
                        response class 1, not relocating). Then make P      included. The first replay after the walk is
                        relocating and O relocated to T in the bench's      followed by a kind-1 request for P and a kind-2
                        tables, write FLUSH = 1, and present a bad-color    request for O, and its writeback carries T. No
                        load on O on pipe 0 in every cycle from the W       load presented after the FLUSH write is written
                        handshake until 16 cycles after STATUS.busy reads   back with its own offset.
                        0.
load at the end of the  Hold ``rst_n`` low for 4 cycles and present a       No verdict is taken from the TLB. Every replay is
post-reset walk         bad-color load on pipe 0 in every cycle from the    followed by a kind-1 request for its page, since
                        250th to the 265th rising edge after it rises.      the walk leaves the TLB empty. In gate
                        Run it in gate simulation too, where the macros     simulation this holds from random macro contents.
                        start with random contents.
back-to-back groups at  Hold 24 entries waiting on unanswered fills, then   Groups 1 and 2 get replay on all four lanes and
the admission limit     present bad-color misses on all four pipes in       group 3 traps on all four. STATUS occupancy reads
                        three consecutive cycles.                           32 at most. After the fills are answered every
                                                                            replayed tag gets exactly one result.
second load on a page   A bad-color load A on P misses. Answer its kind-1   Exactly one kind-1 request for P in every run. B
around its response     request in the cycle after the handshake. Load B    gets its result (its own offset for a plain page).
                        on P has its cycle 1 in cycle r, r+1, ... r+6 of    
                        the response (one run each), with all four pipes    
                        reading so that the TLB write is forced.            
lookup in compare       P relocating and O relocated to T. Loads A and B    Exactly one kind-2 request for O, and both A and B
during its response     on O. B's lookup fetches O's entry while A's        are written back with T. With O unrelocated both
                        lookup misses in the cycle in which that response   get a late trap, each exactly once.
                        is held or waits for its install.
displaced read          All four pipes read Q (resident, way 0 of its set)  The loads whose way-0 read meets the forced write
                        in every cycle while a kind-1 response for another  and miss the other way send at most one kind-1
                        page with victim way 0 is returned, so that its     request for Q. Later loads on Q hit and send no
                        write is forced.                                    further request.
flush while a page      A bad-color miss on P. Write FLUSH in the cycle     STATUS.busy stays 1 until the pending write has
install is pending      after its kind-1 response arrives. Change the       been written and its register released, and then
                        bench's tables for P before the FLUSH write.        through the walk. The first load on P after the
                                                                            walk misses, sends a kind-1 request and follows the
                                                                            new tables.
core reset with         Bad-color misses on two pages. After both kind-1    No writeback, late trap or fill request from the
requests outstanding    handshakes hold ``rst_n`` low for 4 cycles. The     third edge after ``rst_n`` falls until the walk
                        partner drops both requests.                        ends, and no result for a tag from before the reset.
squashed replayed load  A bad-color miss with tag 0x21 gets replay and is   The ROB model keeps 0x21 allocated. Exactly one
                        squashed. Answer its fill 40 cycles later.          result for 0x21 arrives, and the ROB discards it.
free page learned       F is class 0 and not in the TLB. A bad-color load   The first load gets a late trap with its tag on the
after the verdict       on F gets replay and its fill returns class 0. A    lowest lane without its own verdict, never a
                        second load on F has its cycle 2 while F is the     writeback. The second load gets trap in its own
                        pending TLB write.                                  cycle 3.
response order          A kind-1 miss on P and a kind-2 miss on another     Each response is taken by request order alone: the
                        object outstanding together, answered in            first as P's page state, the second as the
                        consecutive cycles.                                 forwarding entry.
======================  ==================================================  ==================================================

What did not fail
-----------------

Three mutants of the pipeline model survived, and we took them out of the
mutant list. Each ran the full state space without an error (2,358,840
states, about 180 s):

- ``pipe_wake_one_cycle_late``: the pending write is not visible in its
  wake-up cycle.
- ``pipe_write_ignores_pending``: an entry written into the queue for a page
  whose pending write is visible does not take its state.
- ``pipe_displaced_installs``: a displaced read sets the install flag.

The first two need a second group admitted while an older entry of the same
page waits for its fill. With four entries and admission at 4 free the queue
must be empty to admit, so that case cannot be reached, and the miss register
(which lives until one cycle after the TLB write) always catches the late
entry. The third needs a resident page, a second page's fill and four cycles
of reads to force the write, which is six flagged loads, and a run with six
(run 12) would take more than five minutes. The message model kills the same
rules (``msg_retire_with_grants``, ``msg_displaced_installs``), so the rules
are checked, but only at message level. These cases stay as testbench cases.

Three mutants survived in their first form and were reworked:
``msg_walk_with_pending`` and ``pipe_walk_with_pending`` dropped only the
pending-write term of the walk condition, which changes nothing because the
page-state register lives until one cycle after the write. They now drop
every term except the queue and the granted entries. ``msg_admit_ignores_grants``
cannot overflow with two tags and two entries, because the tags bound the
queue, so it now also shrinks the queue to one entry. ``pipe_write_never_forced``
survived at first because the model started the wait count at 0 in the
wake-up cycle and forced the write in the fifth cycle of waiting. The model
now counts the wake-up cycle as the first, and the final pipeline run (run 13) is
with that correction.

The no-register mutants stop on a deadlock, because every enabled rule leaves
the state unchanged, so the ``_liveness`` copies run with deadlock detection
off to show the liveness property itself failing.

These checks inside rules were never the first to fail, because an invariant
or another check fires earlier on every mutant we tried:

- both models: "forwarded writeback on a page that is not relocating",
  "fill response for a miss register that sent nothing"
- message model: "request from a miss register that has none waiting", "two
  requests outstanding for one address", "wake-up of a miss register without
  a response", "result for a tag that is not waiting", "writeback for a load
  on a free page"
- pipeline model: the invariant "vd_replay and vd_trap never both set" (the
  lane check "late trap on a lane that carries its own verdict" fires first)

The page-installed-twice invariant in both models is preempted by the check
with the same meaning at the wake-up.
