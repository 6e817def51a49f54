Run 010: release 1.0 from a clean clone
=======================================

Release 1.0 is commit 3a7c540. We cloned it into an empty folder, with no build
products, and ran ``make signoff NUM_CORES=8``. It rebuilt the block to GDS and its
views, the layout picture and the pair to GDS, then ran the sign-off command on both
levels and every own check, in 37.4 minutes::

    PASS signoff-mbc
    SIGNOFF PASS mbc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS signoff-pair
    SIGNOFF OPEN mbc_pair (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults
    PASS check_floorplan
    PASS check_clock_tree
    PASS check_ports
    PASS check_vt
    PASS check_views
    PASS check_seam
    PASS scan_shift
    0 checks failed

The lock check has nothing to compare in a clone outside the project's workspace,
so it reads N/A there. It passed in run 009 and in CI.

The release bars followed in the same clone. ``signoff run signoff/mbc.toml
--release`` passed every check in 13.4 minutes, the rebuilt views and the record
of runs/signoff.csv included::

    PASS  rebuilt      5 of 5 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mbc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

``signoff run signoff/mbc_pair.toml --release`` fails, as it must while an item is
open, on its 'tool:' row alone::

    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       15 of 15 items passed
    FAIL  slack        28 of 36 items passed
        fail output_setup/func/SS: -0.20276 ns (at least 0), u_east/scan_out[12] to scan_out_1[12] [open: tool: ...]
        fail hold/func/SS: -0.21566 ns (at least 0), n_vec_conf_1[1] to u_east/n_vec_conf[1] [open: tool: ...]
    SIGNOFF FAIL mbc_pair (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, goals, faults

It took 21.4 minutes. Every other check of the pair passed at the release bars.

The layout is the one of runs 008 and 009: the rebuilt route database has the same
sha (95301abe), and every figure of both sign-off reports, and every line of the
port and flat timing checks, equals run 009's.

=================================  ======================  ======
figure                             run 010                 limit
=================================  ======================  ======
setup slack, SS                    +34.0 ps                0
hold slack, FF                     +7.4 ps                 0
die area                           63,601.4 um2            goal
clock insertion, SS / TT / FF      296.3 / 225.7 / 188.8   350 ps
clock skew, SS / TT / FF           31.1 / 23.9 / 21.6      80 ps
SLVT share                         4.68 %                  28 %
Liberty against layout             0.71 / 0.67 / 0.54 ps   5 ps
scan shift                         16 of 16 chains
pair, flat input hold, FF          +14.9 ps                0
pair, flat output setup, SS        +83.5 ps                0
=================================  ======================  ======

Not run here: the extra mutant and DRC draws of run 009, which the release does not
repeat, and ``make ci``, which passed at commit 3a7c540 before the release run.
