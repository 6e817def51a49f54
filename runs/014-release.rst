Run 014: release 1.2 from a clean clone
=======================================

Release 1.2 is commit c5cfe3b. We cloned it into an empty folder beside the project's
own, with no build products, and ran ``make signoff NUM_CORES=8``. It rebuilt the block
from synthesis to GDS through the ECO round, with the spare cells, its views, the layout
picture and the pair to GDS, then ran the sign-off command on both levels and every own
check, ``make check_spares`` among them, in 34.1 minutes::

    PASS signoff-mbc
    SIGNOFF PASS mbc: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS signoff-pair
    SIGNOFF OPEN mbc_pair (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, goals, faults
    PASS check_floorplan
    PASS check_clock_tree
    PASS check_ports
    PASS check_vt
    PASS check_views
    PASS check_seam
    PASS scan_shift
    PASS check_spares
    0 checks failed

The release bars followed in the same clone. ``signoff run signoff/mbc.toml --release``
passed every check in 13.0 minutes, the lock, the rebuilt views and the record of
runs/signoff.csv included::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS mbc: 30 passed; not applicable: frozen, antenna, levels, faults

``signoff run signoff/mbc_pair.toml --release`` fails, as it must while an item is
open, on its 'tool:' row alone, in 18.4 minutes::

    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       15 of 15 items passed
    FAIL  slack        28 of 36 items passed
        fail output_setup/func/SS: -0.18466 ns (at least 0), u_east/scan_out[12] to scan_out_1[12] [open: tool: ...]
        fail hold/func/SS: -0.24453 ns (at least 0), n_vec_fid_1[0] to u_east/n_vec_fid[0] [open: tool: ...]
    SIGNOFF FAIL mbc_pair (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, goals, faults

Every other check of the pair passed at the release bars.

The layouts are those of run 013: the block's routed DEF and the pair's have the same
sha1 as run 013's, dates aside (947853b9 and 285a9b4b), the rebuilt views equal the
committed ones, and every line of the port and flat timing checks equals run 013's. The
spare check read the same 950 cells in 50 clusters, widest 7.5 um, farthest register
28.6 um.

``make ci`` passed all nine steps at commit c5cfe3b in the project's own folder
(6.2 minutes), and ``env -u HOME .ci/run`` passed all nine at a53f4e2 (4.6 minutes). Not run here: the extra mutant and DRC draws.
