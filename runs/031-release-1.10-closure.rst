Run 031: release 1.10, ECO 1's reroute and the grade's ``test_mode`` slew
=========================================================================

Run 030 left two block sign-offs failing on release 1.10's layouts, ECO 1 on
its goal of 22 rerouted nets and the grade on the slew of its ``test_mode``
net, and three pairs not signed off. This run mends the two blocks, builds
their views and pairs again, and signs off those five configurations with
``--record``. The base, the derivative and the base pair are as run 030
signed them off.

ECO 1: one net more rerouted
----------------------------

The patch's route climbed from the OR gate's output pin (``spare_c24_or2``,
net ``eco1_conf_hi_not_max``) to M5 at (57.75, 199.31) µm, on the M4 track of
``net5399``, an SRAM write data net of the base that runs on M4 from 37.0 to
67.7 µm there. The router's first pass left two shorts on M4, and its second
moved ``net5399`` down one track between 57.61 and 57.90 µm through two M5
stubs. Tried on scratch copies of the patch, each compared net by net with
the base's DEF:

===============================================  ==============================
route of the patch                               nets whose routing differs
===============================================  ==============================
as in run 030 (new nets on M2 to M5)             23: the change's 22 and
                                                 ``net5399``
``net5399`` routed first (``-first_nets``)       23, the same wires
``net5399`` dont_touch during the edit           23, the same wires
every new net on M2 to M3                        24: the change's 22,
                                                 ``_012941_`` and ``_036296_``
``eco1_conf_hi_not_max`` on M2 to M3, the        22, the change's alone; no
other new nets on M2 to M5                       marker in the router's first
                                                 pass
===============================================  ==============================

The change file (eco/eco1/change.txt) now takes a layer range for named new
nets, and holds ``conf_hi_not_max`` to M2 and M3 (commits 2c6fe1d and
1d580c6). The router's extraction read setup +29.58 ps and hold +7.49 ps
after the edit, as before. The patched GDS differs from the base's on M2 to
M6 and V1 to V5 (``make eco1-compare_layers``): the flag's old D net, which
the patch moves to the AND gate, ends its M6 run 0.1 µm shorter, as it did in
run 030.

Grade: the ``test_mode`` net's slew
-----------------------------------

The grade's constraints hold ``test_mode`` at 0 in its ECO as in sign-off,
so the timer gives the net no transition and no repair buffers it, while
sign-off's ``electrical`` still judges its pins. A last step of the grade's
ECO (flow/held_net_repair.tcl, ``HELD_PORTS = test_mode=0``, commit 3a3170c)
frees the port, runs the design repair alone with no timing repair, places
only the new and resized cells with every other cell locked, routes their
nets again, and holds the port again for the slack that it reports. Before
it, at SS on the ECO's extraction, ten pins were over 320 ps, the worst
``rebuffer1188/A`` at 360.6 ps. The repair resized ``rebuffer1187``, which
drives that net, to BUFx6f_ASAP7_75t_SL and rerouted two nets; the router
left no marker. Sign-off's ``electrical`` and ``slack`` alone on the result:
0 pins over in every mode and corner, the worst slew 249.1 ps at SS
(``rebuffer2336/Y``), setup +15.6 ps at SS and hold +8.8 ps at FF.

Sign-off
--------

Each sign-off ran with ``--record``, one at a time, in a worktree of commit
88e6b34 (signoff 1.6d); ``mbc_pair_r4`` ran at commit aeb1093, whose layouts
and views of the derivative are the same.

=======================  ==========  ==============  ==============================================
configuration            commit      verdict         notes (run 031)
=======================  ==========  ==============  ==============================================
``mbc_eco1``             88e6b34     SIGNOFF PASS    30 passed; 22 nets rerouted, no cell changed;
                                                     setup +37.4 ps SS, hold +7.8 ps FF, mutants
                                                     29 / 20 of 30 / 20
``mbc_1g2``              88e6b34     SIGNOFF PASS    30 passed; setup +15.6 ps SS, hold +8.8 ps FF,
                                                     worst slew 249.1 ps at SS, mutants 28 / 20 of
                                                     30 / 20
``mbc_pair_eco1``        88e6b34     SIGNOFF OPEN    27 passed; mutants 28 / 19 of 30 / 20;
                                                     IR 0.26 / 0.20 %; open: slack and frozen
                                                     ('tool:' rows)
``mbc_pair_1g2``         88e6b34     SIGNOFF OPEN    27 passed; mutants 27 / 18 of 30 / 20;
                                                     IR 0.30 / 0.23 %; open: slack ('tool:' row)
``mbc_pair_r4``          aeb1093     SIGNOFF OPEN    27 passed; mutants 26 / 18 of 30 / 20;
                                                     IR 0.29 / 0.18 %; open: slack ('tool:' row)
=======================  ==========  ==============  ==============================================

The pairs' port budgets count from the pair's clock port (signoff/pending):
at SS input hold misses by 213.2 ps and output setup by 233.6 ps in ECO 1's
pair (its DEF is the base pair's), by 240.8 ps and 235.9 ps in the grade's,
and by 240.2 ps and 293.0 ps in the derivative's. ECO 1's pair's ``frozen``
stops with 'frozen.start is the final layout itself', as before. The blocks'
other figures equal run 030's within 0.1 ps and 0.01 mW: ECO 1 +37.4 ps setup
at SS, +7.8 ps hold at FF, 77.75 mW, 57,746 placed cells; the grade +15.6 ps,
+8.8 ps, 93.53 mW, 62,720 cells, SLVT 12.67 %, clock skew 73.1 / 60.1 /
54.3 ps at SS / TT / FF. Survivors of the mutant draws: 10 (ECO 1); 3 and 10
(grade); 20, 29 and control 104 (ECO 1's pair); 20, 28, 32 and control 104
and 105 (grade's pair); 2, 11, 27, 28 and control 95 and 100 (derivative's
pair).

Every own check of ``make signoff``'s lists for ECO 1 and the grade passes on
these layouts (``make eco1-*`` and ``1g2-*``, compare_layers, the pair frozen
check and the ``_bad`` inputs among them). The pairs' flat timing passes every
session:

==========  ===================  ====================  ===================
pair        input hold, FF       output setup, SS      reset feed, SS
==========  ===================  ====================  ===================
ECO 1       +16.5 ps             +52.9 ps              +41.9 ps
grade       +15.7 ps             +64.4 ps              +34.8 ps
==========  ===================  ====================  ===================

Not run
-------

* A whole ``make signoff`` and ``make ci`` at one commit; the base, the
  derivative and the base pair were not signed off again (run 030's
  sign-offs stand for their layouts, which did not change).
