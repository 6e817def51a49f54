Run 009: final sign-off of both levels at the frozen outline
=============================================================

Both levels were signed off with ``--record`` at commit e58909e, on the layouts of
run 008, which the flow rebuilt unchanged (route database sha 95301abe). The block's
limits now hold the outline frozen at RTL freeze as a goal on die area, and the
block passed every check with it::

    PASS  rebuilt      5 of 5 items passed
    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS mbc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The pair is open on its slack alone, under the 'tool:' row of signoff/pending, which
we tried again with signoff 1.6d and which still holds (below)::

    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  levels       1 of 1 items passed
    OPEN  slack        28 of 36 items passed
        fail hold/func/FF: -0.15895 ns (at least 0), n_refa_data_0[65] to u_west/n_refa_data[65]
        fail output_setup/func/SS: -0.20276 ns (at least 0), u_east/scan_out[12] to scan_out_1[12]
    SIGNOFF OPEN mbc_pair (not signed off): 27 passed; open: slack

Between runs 008 and 009 only the checks changed: benches, the flat timing of the pair,
the port slack of the block, the views' header lines and the run record's scripts.
runs/signoff.csv kept its figures.

Worst paths
-----------

From ``make report_record`` on the block's sign-off reports (``flow/worst_paths.py``).
Setup at SS, func mode:

==========  ======================================  ======================================  ======
slack (ps)  startpoint                              endpoint                                stages
==========  ======================================  ======================================  ======
34.0        ``u_mix.side_read[0]$_SDFFE_PP0P_/QN``  ``u_mix.beat[8]$_DFF_P_/D``             28
34.4        ``u_sched.stage2_recip[5]$_DFF_P_/QN``  ``u_sched.stage3_step_x[7]$_DFF_P_/D``  19
35.6        ``u_mix.side_read[0]$_SDFFE_PP0P_/QN``  ``u_mix.beat[47]$_DFF_P_/D``            27
36.4        ``u_mix.side_read[0]$_SDFFE_PP0P_/QN``  ``u_mix.beat[9]$_DFF_P_/D``             29
36.5        ``u_mix.side_read[0]$_SDFFE_PP0P_/QN``  ``u_mix.beat[46]$_DFF_P_/D``            27
==========  ======================================  ======================================  ======

Hold at FF, func and shift modes alike:

==========  =================  ================================  ======
slack (ps)  startpoint         endpoint                          stages
==========  =================  ================================  ======
7.4         ``n_vec_conf[1]``  ``u_sched.in_conf[1]$_DFF_P_/D``  2
8.2         ``n_vec_mvy[2]``   ``u_sched.in_mvy[2]$_DFF_P_/D``   2
8.4         ``n_vec_mvx[7]``   ``u_sched.in_mvx[7]$_DFF_P_/D``   2
8.7         ``n_vec_mvx[10]``  ``u_sched.in_mvx[10]$_DFF_P_/D``  2
8.9         ``n_vec_mvx[9]``   ``u_sched.in_mvx[9]$_DFF_P_/D``   2
==========  =================  ================================  ======

In shift mode the worst setup is +776.0 ps, from the ring's shadow register to the
pending configuration (2 stages). At the pair, the sign-off reports' worst paths are
the port paths of the open row: output setup -202.8 ps from ``u_east/scan_out[12]``
and input hold -158.9 ps at FF from ``n_refa_data_0[65]``.

Hold cells by class on the block's routed database (``flow/hold_cells.tcl``), the
class taken from the ends of each chain of hold cells:

============  =====
class         cells
============  =====
north inputs  1,057
halo pins     389
scan shift    1,911
ring ports    1
other         796
total         4,154
============  =====

The pair's own level has no hold cell. Scan shift takes the largest share, since a
shift path runs from one flop's output straight to the next flop's scan input.

Function
--------

Mutants were drawn three times at each level with the final benches:

==============  ===============  ===============  ===============
draw            block            pair             pair bar (85 %)
==============  ===============  ===============  ===============
default seed    29/30, 20/20     27/30, 19/20     passes
``--seed 2``    29/30, 19/20     25/30, 20/20     fails by one
``--seed 3``    28/30, 18/20     27/30, 19/20     passes
==============  ===============  ===============  ===============

The block's bench now holds back every part of a row in turn (own columns, west halo,
east halo, word 5) for both references and checks that no vector transfers before
its rows have. The pair's bench gained a row-order check in every run and four runs
(an east restart, reference faults in both copies, lagging references, extreme
vectors). The pair's second draw rose from 23 to 25 of 30 and stays one short of its
bar. Each survivor and the reason it shows at no port or register that the
specification defines are listed in the README.

Flat timing and port slack
--------------------------

``make check_seam`` now runs func and shift at SS, TT and FF and judges every seam
path, every pair port by interface, the paths inside the copies, pulse width and
minimum period. All six sessions passed. ``make check_ports`` gives the block's port
slack by interface; all six sessions passed (README, Port budgets by interface).

DRC coverage
------------

The deck judges a fifth of a die's 10 um windows per draw. ``flow/drc_windows.py``
placed the windows of every draw so far on each die's grid:

=====  =================================  ==================  ========
level  draws                              windows judged      share
=====  =================================  ==================  ========
block  default seed, 2, 3, 4, 5           282 of 651          43.3 %
pair   default seed, 2, 3, 4              801 of 1,452        55.2 %
=====  =================================  ==================  ========

No draw found a marker. The block's draws are weighted toward dense windows and
fall on the logic columns between the SRAMs; each new draw added fewer windows
(131, 64, 39, 30, 18). The windows left lie mostly over the eight SRAMs, which are
black boxes in the block's GDS, and at the die's corners. The pair's draws spread
over the whole die, and their windows over the copies judge the block's layout a
second time at other offsets. A draw took 18 to 25 minutes at the block and 20 to
39 at the pair (4 threads), and at the block's rate full coverage would need about
20 more, so no more were run. The map of the block (north up, '#' judged)::

    ##.######....####....
    .###############.#...
    .....############.#..
    .....############....
    .....############....
    .......########.....#
    .....########.##.....
    ...####.......#......
    .....##.......#.....#
    .....##.#..#.##......
    ...######............
    .....##......##......
    ...####......#####...
    ...####.......####.##
    ...####.#..#..####...
    .######.......####...
    ..#####...#..#####...
    ...####.......###....
    ...####......#####...
    ...####......#####...
    ...#####.....####....
    ...####......#####.#.
    ...####.......####...
    ..#####.......####..#
    ..##########..####...
    ...#########.####....
    ..#..#.#########.....
    ....#...#####....#..#
    ........#####.....#..
    ........#.###........
    ..#..#....###........

Own checks
----------

On the same layouts, all passing:

================================  ==========================  ======
check                             result                      limit
================================  ==========================  ======
clock insertion, SS / TT / FF     296.3 / 225.7 / 188.8 ps    350 ps
clock skew, SS / TT / FF          31.1 / 23.9 / 21.6 ps       80 ps
port registers from mean, SS      13.7 ps                     50 ps
SLVT share                        4.68 %                      28 %
Liberty against layout, SS/TT/FF  0.71 / 0.67 / 0.54 ps       5 ps
port slack by interface           6 of 6 sessions pass        0
flat pair timing                  6 of 6 sessions pass        0
floorplan                         passed
scan shift, 16 chains             16 passed
================================  ==========================  ======
