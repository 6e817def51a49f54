Run 021: the released configurations beside the derivative
==========================================================

Commit 59a34e5 adds the derivative and gives the shared view, port, pair and
seam scripts the block's and the pair's names as settings, with the released
names as defaults. We cloned it into an empty folder and ran
``make signoff NUM_CORES=8`` (124 minutes)::

    SIGNOFF PASS mbc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF OPEN mbc_pair (not signed off): 28 passed; open: slack
    SIGNOFF PASS mbc_eco1: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN mbc_pair_eco1 (not signed off): 28 passed; open: frozen, slack
    SIGNOFF PASS mbc_1g2: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF OPEN mbc_pair_1g2 (not signed off): 28 passed; open: slack
    3 checks failed

Every configuration gives its release 1.5 verdict, and the DEF digests at
eight threads equal run 018's:

===============================  ==========  ==========
layout                           run 021     run 018
===============================  ==========  ==========
base block                       947853b9    947853b9
ECO 1 block                      2782700b    2782700b
base pair                        ddc3517f    ddc3517f
1.2 GHz grade block              c3b2f2cd    c3b2f2cd
===============================  ==========  ==========

The three failed checks were ``check_views``, ``eco1-check_views`` and
``1g2-check_views``, each with 1,842 figures reported as missing arcs::

    check_views: he_out_sof clock_to_output_max: no arc in the view (layout 490.6 ps)
    check_views: FAIL, 1842 figures outside the limit at SS

The views themselves were right (sign-off's ``rebuilt`` check passed at all
three levels, and the base's rebuilt views equal views/ byte for byte). The
check harness was wrong: in the view script the block's name shared a
variable with the loop over the ports, so the harness placed a module named
after the last port. Commit b7a6a8e renames the variable. In the same clone at
b7a6a8e we wrote the views of the three layouts again and ran the three checks,
which passed at SS, TT and FF. The rest of ``make signoff`` was not repeated at
b7a6a8e, whose other changes touch only the derivative's files, the scan shift
bench and its script, where the released runs are as before.

The benches changed after 59a34e5 only inside ``ifdef MBC_R4``, so without the
define they compile to the same code as in this run. Neither ``--release`` nor
``make ci`` ran in this clone.
