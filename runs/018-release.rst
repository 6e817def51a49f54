Run 018: release 1.4 from a clean clone
=======================================

Release 1.4 is commit 4ea3093. We cloned it into an empty folder beside the project's
own, with no build products, and ran ``make signoff NUM_CORES=8``. It rebuilt and signed
off the base and its pair, applied ECO 1 and signed off both ECO configurations, then
built the 1.2 GHz grade (patched sources, layout with the ECO round, views, picture and
pair) and signed off both grade configurations, with every own check on all three
layouts, in 124 minutes::

    SIGNOFF PASS mbc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN mbc_pair (not signed off): 28 passed; open: slack
    SIGNOFF PASS mbc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN mbc_pair_eco1 (not signed off): 28 passed; open: frozen, slack
    SIGNOFF PASS mbc_1g2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN mbc_pair_1g2 (not signed off): 28 passed; open: slack
    PASS 1g2-check_floorplan ... PASS 1g2-check_spares
    0 checks failed

The four released configurations give their release 1.3 verdicts. The release bars of
the grade followed in the same clone:

=====================================  ================================================  ==========
configuration                          verdict                                           time
=====================================  ================================================  ==========
``signoff/mbc_1g2.toml``               SIGNOFF PASS, 31 checks, frozen and record        13.6 min
                                       among them
``signoff/mbc_pair_1g2.toml``          SIGNOFF FAIL, slack alone (its 'tool:' row)       18.2 min
=====================================  ================================================  ==========

A release run fails on any open item, so the pair's 'tool:' row is recorded as it is.

The DEF digests at eight threads (sha1):

===============================  ==========  ===================
layout                           run 018     run 016
===============================  ==========  ===================
base block                       947853b9    947853b9
ECO 1 block                      2782700b    2782700b
base pair                        ddc3517f    ddc3517f
1.2 GHz grade block              c3b2f2cd    c3b2f2cd (run 017)
===============================  ==========  ===================

``git diff c2368c3`` over rtl/, tb/, model/, tests/, constraints/, flow/, eco/eco1/ and
the configurations, limits and design files of ``mbc``, ``mbc_pair``, ``mbc_eco1`` and
``mbc_pair_eco1`` is empty at 4ea3093.

``make ci`` then passed 11 of 11 steps in the clone, ``1g2-function`` among them
(7.8 minutes). ``.ci/run`` itself was not run here; the landing CI runs it.
