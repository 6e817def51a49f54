Run 016: release 1.3 from a clean clone
=======================================

Release 1.3 is commit c2368c3. We cloned it into an empty folder beside the project's
own, with no build products, and ran ``make signoff NUM_CORES=8``. It rebuilt release
1.2's block and pair from synthesis to GDS and signed them off as before, then applied
ECO 1: the patched sources, their netlist, the spare rewiring on the base's routed block,
the patched views and picture, and the pair around the patched block. Both ECO
configurations and every own check on the patched layout followed, in 80.7 minutes in
all::

    PASS signoff-mbc
    SIGNOFF PASS mbc: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS signoff-pair
    SIGNOFF OPEN mbc_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults
    PASS check_floorplan ... PASS check_spares
    PASS signoff-eco1
    SIGNOFF PASS mbc_eco1: 31 passed; not applicable: antenna, levels, faults
    PASS signoff-pair-eco1
    SIGNOFF OPEN mbc_pair_eco1 (not signed off): 28 passed; open: frozen, slack; not applicable: antenna, rebuilt, goals, faults
    PASS eco1-check_floorplan ... PASS eco1-compare_layers
    PASS eco1-pair_frozen
    PASS eco1-pair_frozen_bad
    0 checks failed

The release bars followed in the same clone, one configuration at a time:

=====================================  ================================================  ==========
configuration                          verdict                                           time
=====================================  ================================================  ==========
``signoff/mbc.toml``                   SIGNOFF PASS, 30 checks                           18.7 min
``signoff/mbc_pair.toml``              SIGNOFF FAIL, slack alone (its 'tool:' row)       22.8 min
``signoff/mbc_eco1.toml``              SIGNOFF PASS, 31 checks, frozen, goals and        18.0 min
                                       record among them
``signoff/mbc_pair_eco1.toml``         SIGNOFF FAIL, frozen and slack alone (its          23.2 min
                                       'tool:' rows); levels and record pass
=====================================  ================================================  ==========

A release run fails on any open item, so the pairs' 'tool:' rows are recorded as they
are. From the block's ECO run::

    PASS  frozen       10 of 10 items passed, 155 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS mbc_eco1: 31 passed; not applicable: antenna, levels, faults

The layouts are those of run 015: the base block's DEF has release 1.2's sha1
(947853b9), the patched block's equals run 015's (2782700b), the pair's is the same file
at both levels (ddc3517f), and the rebuilt views equal the committed ones in views/ and
eco/eco1/views/.

``make ci`` passed 10 of 10 steps at c2368c3 in the project's own checkout, the new
``eco1-function`` step among them.
