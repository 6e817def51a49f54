Run 024: release 1.6 from a clean clone
=======================================

A clean clone of commit 8c26b4a ran ``make signoff NUM_CORES=8``, which now
builds and signs off the derivative and its pair as a fourth phase, after the
base, ECO 1 and the grade.

=====================  ======================================================
configuration          verdict
=====================  ======================================================
``mbc``                SIGNOFF PASS, 30 passed
``mbc_pair``           SIGNOFF OPEN, 28 passed; open: slack ('tool:' row)
``mbc_eco1``           SIGNOFF PASS, 31 passed
``mbc_pair_eco1``      SIGNOFF OPEN, 28 passed; open: frozen, slack ('tool:' rows)
``mbc_1g2``            SIGNOFF PASS, 31 passed
``mbc_pair_1g2``       SIGNOFF OPEN, 28 passed; open: slack ('tool:' row)
``mbc_r4``             SIGNOFF PASS, 30 passed (``record`` compared)
``mbc_pair_r4``        SIGNOFF OPEN, 28 passed; open: slack ('tool:' row)
=====================  ======================================================

``make signoff`` ended with 0 checks failed in 192 minutes: every own check of
the base, ECO 1, the grade and the derivative passed, the derivative's clock
check at SS, TT and FF with the SRAM clock pins and the Liberty arc. The released
configurations keep their release 1.5 verdicts with the benches' reset fix of
release 1.6. The DEF digests (SHA-1) equal run 018's for the released layouts
and run 023's for the derivative:

=====================  ==========  ==========
layout                 run 024     reference
=====================  ==========  ==========
base                   947853b9    947853b9 (run 018)
ECO 1                  2782700b    2782700b (run 018)
base pair              ddc3517f    ddc3517f (run 018)
grade                  c3b2f2cd    c3b2f2cd (run 018)
``mbc_r4``             1fe22a38    1fe22a38 (run 023)
``mbc_pair_r4``        80409758    80409758 (run 023)
=====================  ==========  ==========

In the same clone, ``signoff run signoff/mbc_r4.toml --release`` gave SIGNOFF
PASS (19 minutes, ``record`` 18 of 18 items within 2 % of run 023's rows).
The first ``--release`` run of ``mbc_pair_r4`` stopped when the disk filled
(``OSError: [Errno 28] No space left on device``); old build folders were
removed and it ran again in 29 minutes. It gives SIGNOFF FAIL, 27 passed,
failed on ``slack`` and ``mutants``::

    fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)

``slack`` fails on its 'tool:' row, since a release run fails on any open
item, as for the released pairs. ``mutants`` fails because at a release only
the design's own bench counts: the directed cases that catch pair mutants 20
and 107 run as an extra bench, so the pair's own bench catches 25 of 30
against the release bar of 85 %. This is a miss of release 1.6 and stays open.
``make ci`` was not run in the clone. Its
derivative steps (``r4-function``, ``r4-cases``, ``r4-live``) passed in the
working tree at 8c26b4a.
