Run 020: release 1.5 from a clean clone
=======================================

Release 1.5 is commit 6ef67e4. We cloned it into an empty folder beside the
project's own, with no build products, and ran ``make signoff NUM_CORES=8``. It
rebuilt and signed off the base and its pair, applied ECO 1 and signed off both
ECO configurations, then built the 1.2 GHz grade and signed off both grade
configurations, with every own check on all three layouts, in 138 minutes::

    SIGNOFF PASS mbc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN mbc_pair (not signed off): 28 passed; open: slack
    SIGNOFF PASS mbc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN mbc_pair_eco1 (not signed off): 28 passed; open: frozen, slack
    SIGNOFF PASS mbc_1g2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN mbc_pair_1g2 (not signed off): 28 passed; open: slack
    PASS 1g2-check_floorplan ... PASS 1g2-check_spares
    0 checks failed

Every configuration gives its release 1.4 verdict. The run took 14 minutes
longer than run 018, since the mutant draws now run the new cases as an extra
bench. The bench's figures did not move (800 and 736.2 pixels per kcycle and 18
cycles at the base, 800, 735.9 and 22 at the grade), so ``record`` passed
against runs/signoff.csv without a new record. The default draws read 29 of 30
and 20 of 20 at the base and ECO 1, 28 and 20 at the grade, 27 and 19 at every
pair.

The DEF digests at eight threads (sha1):

===============================  ==========  ==========
layout                           run 020     run 018
===============================  ==========  ==========
base block                       947853b9    947853b9
ECO 1 block                      2782700b    2782700b
base pair                        ddc3517f    ddc3517f
1.2 GHz grade block              c3b2f2cd    c3b2f2cd
===============================  ==========  ==========

The release bars followed in the same clone, on the two blocks that chips take
and their pairs:

=====================================  ================================================  ==========
configuration                          verdict                                           time
=====================================  ================================================  ==========
``signoff/mbc_eco1.toml``              SIGNOFF PASS, 31 checks, frozen and record        13 min
                                       among them
``signoff/mbc_pair_eco1.toml``         SIGNOFF FAIL, frozen and slack alone (its         18 min
                                       'tool:' rows)
``signoff/mbc_1g2.toml``               SIGNOFF PASS, 31 checks                           13 min
``signoff/mbc_pair_1g2.toml``          SIGNOFF FAIL, slack alone (its 'tool:' row)       18 min
=====================================  ================================================  ==========

A release run fails on any open item, so the pairs' 'tool:' rows are recorded
as they are. At a release only the design's own bench counts for the mutant
draws. ``make ci`` then passed 15 of 15
steps in the clone in 9 minutes, the new ``live``, ``live-bad``, ``gates`` and
``gates-bad`` among them. ``.ci/run`` itself was not run here; the landing CI
runs it.
