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
``mbc_r4``             not yet finished
``mbc_pair_r4``        not yet finished
=====================  ======================================================

Every own check of the base, ECO 1 and the grade passed. The released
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

The derivative's sign-offs and own checks, and the ``--release`` runs of
``mbc_r4`` and ``mbc_pair_r4``, had not finished when this was written.
