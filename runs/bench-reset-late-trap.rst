Bench: a late trap after the core reset
=======================================

The first full list of ten bench runs on the RTL passed nine. The ``resets`` run failed in 23 of 26 seeds with the
same symptom. In seed 1, ``rst_n`` falls just before edge 4069, and at edge 4072 lane 0 shows ``vd_trap = 1`` with
``vd_tag = 0x86``, a tag that was replayed before the reset. The other lanes and ``wb_valid`` are already quiet.

Cause
-----

The back end's late-trap register is cleared by the synchronized reset at edge 4071. During the cycle before that
edge it still offered the trap, and the lane choice loaded it into lane 0's verdict register at edge 4071. The
verdict registers have no reset on purpose, because a flagged load during reset must still reach them and leave as a
trap. So the late trap left one cycle after the reset took hold, for a tag that the reset had already discarded.

Fix
---

The lane choice now sees no late trap while the synchronized core reset is high (``rtl/rbu.sv``). The interface
states that no late trap leaves from the third edge after ``rst_n`` falls, as for ``wb_valid`` and
``fill_req_valid``. We also moved the pipe's replay-and-trap assertion from the verdict register's outputs to its
inputs, because from a random power-up state the register can hold both bits before the first edge.

======================  ==================  ==================
Run                     Before (6dff939)    After (05843ed)
======================  ==================  ==================
``make bench``          9 of 10 pass        10 of 10 pass
refs_per_cycle          4.000               4.000
lookups_per_cycle       1.000               1.000
======================  ==================  ==================

The runs before the fix were made at ``REPLAY_DEPTH`` 32 and the run after it at 44. The placement in
``trial-placement.rst`` was made on the RTL before this fix, which differs from it by one AND gate on the late-trap
valid.
