Release 1.0
===========

Release 1.0 holds both revisions of the block: revision A, the base, and revision B, which adds GOOD_MASK_B as a
functional ECO on the base's routed database. Its commit is b33a02c. At that commit the working tree was clean, the
build under ``build/`` had been brought up to date by ``make signoff`` and ``make eco-signoff`` from the committed
files (every stage stamps the content of its inputs, so a stage whose inputs are unchanged is not run again), and
``signoff run --release`` was run on both configurations::

  SIGNOFF PASS rbu: 30 passed; not applicable: frozen, antenna, levels, faults
  SIGNOFF PASS rbu_eco: 31 passed; not applicable: antenna, levels, faults

``--release`` holds every check to the release bars, compares the main figures with ``runs/signoff.csv`` and allows
nothing to stay open. ``signoff/pending`` is empty.

What was run for the release
----------------------------

======================================  =============================================================================
Run                                     Result
======================================  =============================================================================
``make signoff`` (``signoff-base``)     ``SIGNOFF PASS rbu: 29 passed``, own checks passed, figures recorded
``make eco-signoff`` (``signoff-revb``) ``SIGNOFF PASS rbu_eco: 30 passed``, own checks passed, figures recorded
``--release`` on both configurations    the two lines above
``.ci/run`` in a fresh clone            ``ci: 11 passed, 0 failed`` in 15.6 minutes at 8 threads, with an empty ``HOME``
======================================  =============================================================================

The base's stages up to routing were last run from scripts whose content is the committed one. The post-route
repair, fill, GDS, views and both sign-offs ran in this release's own sessions. A rebuild of both revisions from an
empty ``build/`` in a fresh clone takes about two and a half hours at 8 threads and was not run for this release,
so it rests on the content stamps above and on the CI clone, which rebuilds synthesis to detailed placement and
matched the committed build's placement.

Earlier, the same release runs on commit 06693a5 passed for both configurations, but ``.ci/run`` in a fresh clone of
that commit failed one step of eleven: ``make scan-shift`` picked ``/dev/null`` as the newest database, because
``ls -t`` sorted the sentinel by its own time. ``scripts/checks.mk`` no longer uses a sentinel, and the release moved
to the commit with that fix.
