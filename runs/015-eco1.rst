Run 015: ECO 1 in metal alone
=============================

ECO 1 gives ``conf_hi = 255`` the meaning that no pixel passes through
(specification, ECO 1). The frozen design of release 1.2 stays as it was and
make rebuilds its routed block. The change to the RTL, the model, the cases and
the testbench is the patch eco/eco1/eco1.patch, which ``make eco1-source``
applies to a copy under build/eco1/source. ``make eco1-layout`` then rewires
spare cells of the base's routed block, and both ECO configurations were
signed off at commit 15fd6e4.

The change
----------

The RTL statement is::

    stage2_pass <= in_conf >= cfg_conf_hi && cfg_conf_hi != 8'd255;

In the layout the configuration registers have only QN, so ``conf_hi``
arrives inverted and 255 reads as all zeros. eco/eco1/change.txt describes the
patch as eight gates between existing nets, found by query: four NOR2x1 and two
NAND2x1 decode ``conf_hi = 255`` next to the configuration registers, an OR2x2
sends its complement to the flag, and an AND2x2 beside the flag takes the flag's
old D net and drives D. eco/spare_eco.tcl took the nearest free spare of each
kind from the base's spare list:

=======  ===============  ================================  ===============================
kind     spare            inputs                            output
=======  ===============  ================================  ===============================
NOR2x1   spare_c00_nor2   QN of ``working[27]``, ``[28]``   ``eco1_conf_hi_01``
NOR2x1   spare_c25_nor2   QN of ``working[29]``, ``[30]``   ``eco1_conf_hi_23``
NOR2x1   spare_c24_nor2   QN of ``working[31]``, ``[32]``   ``eco1_conf_hi_45``
NOR2x1   spare_c46_nor2   QN of ``working[33]``, ``[34]``   ``eco1_conf_hi_67``
NAND2x1  spare_c25_nand2  ``conf_hi_01``, ``conf_hi_23``    ``eco1_conf_hi_low_n``
NAND2x1  spare_c00_nand2  ``conf_hi_45``, ``conf_hi_67``    ``eco1_conf_hi_high_n``
OR2x2    spare_c00_or2    ``low_n``, ``high_n``             ``eco1_conf_hi_not_max``
AND2x2   spare_c01_and2   old D net ``net3490``,            ``eco1_pass``, to the D of
                          ``conf_hi_not_max``               ``u_sched.stage2_pass``
=======  ===============  ================================  ===============================

Only one spare of each kind stands in a cluster, so the decode takes spares
from four clusters around the configuration registers (c00, c24, c25, c46).

Routing
-------

The router's edit session (tools/eco_route.tcl) rerouted the nets whose pins
changed and no other: the eight new nets, the eight ``conf_hi`` QN nets, the
flag's old D net and the tie nets of the five clusters whose spares were used.
The comparison of the DEF files net by net, and sign-off's ``frozen`` check,
found 22 nets rerouted, no cell added, removed, resized or moved, and pins,
outline and ports unchanged. The new nets were kept to M2 to M5 so that the
old D net's long wires on M6 and M7 could stay. The patch's wire is 256.4 um on
the new nets, 191.6 um of it on the OR2x2's net to the flag, and 224.8 um on the
old nets it joins.

The layer-by-layer comparison of the two GDS files (``make
eco1-compare_layers``, one XOR a layer) finds eight layers changed::

    compare_layers: 20/0 M2 differs, 112 polygons of XOR, 0.2736 um2
    compare_layers: 21/0 V1 differs, 42 polygons of XOR, 0.0136 um2
    compare_layers: 25/0 V2 differs, 51 polygons of XOR, 0.0165 um2
    compare_layers: 30/0 M3 differs, 124 polygons of XOR, 1.0439 um2
    compare_layers: 35/0 V3 differs, 27 polygons of XOR, 0.0117 um2
    compare_layers: 40/0 M4 differs, 131 polygons of XOR, 0.9682 um2
    compare_layers: 45/0 V4 differs, 60 polygons of XOR, 0.0346 um2
    compare_layers: 50/0 M5 differs, 89 polygons of XOR, 5.7022 um2
    compare_layers: differing layers: M2 V1 V2 M3 V3 M4 V4 M5

Every other layer is the same, the base layers, M1, M6 to M9 and V5 to V8
among them. Sign-off's ``frozen`` counts the new V1 vias on the spares' pins as
changes of M1, where the GDS's M1 stays the same, so the configuration holds
M6, M7, V5 and V6 only.

Fewer masks would need fewer layers for the changed nets. The long net to the
flag is most of the M5 change; with every changed net kept to M2 to M4, M5 and
V4 could stay as well (six masks), at the price of a slower 190 um net on M4.
A decode built from one cluster's spares would shorten the wires but not save
a layer, since M2 to M4 carry the pin access. Neither was tried.

In the first trial an OAI21x1 and an INVx2 ended the patch, each placed by the
centre of its pins. The OAI21x1 came 125 um from the flag, and the old D net and
the new net to the flag then crossed M6 and M7, which changed M6, M7, V5 and V6
as well. The description now ends with one AND2x2, placed by the flag
(``near``), and keeps the new nets below M6.

Sign-off
--------

``signoff run signoff/mbc_eco1.toml --record -j 8`` gave SIGNOFF PASS at commit
1df6f69 and again at 15fd6e4, where the pair's configuration had changed (17.4
minutes each)::

    PASS  frozen       10 of 10 items passed, 147 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  rtl          7 of 7 items passed, 815 s
    PASS  mutants      2 of 2 items passed, 978 s
    PASS  goals        10 of 10 items passed, 0 s
    figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22 ...
    SIGNOFF PASS mbc_eco1: 30 passed; not applicable: antenna, levels, faults, record

``frozen`` found base layers, placement, pins, pin order, outline, ports, M6, M7,
V5 and V6 unchanged. ``equiv`` proved the patched layout's netlist equal to the
patched RTL's netlist (11,941 registers, 265 outputs, 2,136 SRAM inputs), and
``rtl`` equal to the patched RTL with 314 of 38,224 points on random cycles, as
in release 1.2 (308). The bench passed all 12 runs, gate simulation 24 of 24,
coverage 890 of 890 lines and 358 of 361 branches, mutants 29 of 30 and 20 of
20 (survivor 10, a clock gate's test enable, as in 1.2).

``signoff run signoff/mbc_pair_eco1.toml --record -j 8`` at 15fd6e4 (22.9
minutes), on the pair built around the patched block's views::

    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN mbc_pair_eco1 (not signed off): 27 passed; open: frozen, slack; not applicable: antenna, rebuilt, goals, faults, record

``levels`` found the block's run of ECO 1. The slack misses are the base
pair's (input hold -244.5 ps, output setup -184.7 ps at SS), under the same
'tool:' reason. ``frozen`` stopped at its first run at 1df6f69 with::

    error run: frozen.start is the final layout itself

because the pair's DEF after ECO 1 equals release 1.2's byte for byte. It
stands as a 'tool:' row; ``make eco1-pair_frozen`` compares the two DEFs and
the pair's GDS layer by layer (M2 to M5 and V1 to V4 differ, twice the block's
XOR area, inside the copies) and ``make eco1-check_seam`` passed in every mode
and corner. The pair's goals on frozen's figures were dropped, since the check
gives none.

The patched bench fails on release 1.2's netlists, in gate simulation of both
the synthesized and the final netlist (``make eco1-bench_on_base``)::

    BENCH FAIL south output: beat 5120 (fid 2 row 0 group 0) at cycle 30310:
    expected b28b0dde70b2b70fdd30e, got b2830fdef0d2af11ddb10

That group has ``conf = 255`` in the first frame at ``conf_hi = 255`` and
passed through instead of being mixed. The other eleven runs pass on the base.

Figures
-------

=============================================  ==================  ==================
figure                                         base (run 013)      ECO 1 (run 015)
=============================================  ==================  ==================
setup, func, SS / TT / FF                      +97.1 / +224.6 /    +96.6 / +223.8 /
                                               +295.1 ps           +295.5 ps
hold, func, SS / TT / FF                       +22.9 / +12.9 /     +22.5 / +12.1 /
                                               +4.9 ps             +5.3 ps
shift, setup SS / hold FF                      +722.8 / +4.9 ps    +722.8 / +5.3 ps
ring clock, setup SS / hold FF                 +5,656.8 / +13.3    +5,656.8 / +13.3
                                               ps                  ps
clock insertion, SS / TT / FF (own)            315.6 / 236.7 /     315.6 / 236.7 /
                                               196.7 ps            196.7 ps
clock skew, SS / TT / FF (own)                 40.6 / 28.8 /       40.6 / 28.8 /
                                               25.0 ps             25.0 ps
port registers from the mean, SS               9.0 ps              9.0 ps
SLVT share (own)                               7.51 %              7.51 %
IR drop, block, VDD / VSS                      1.04 / 1.08 %       1.04 / 1.08 %
power, TT, workload                            77.6175 mW          77.6180 mW
hold cells (own)                               802                 802
placed cells / cell area                       56,107 /            56,107 /
                                               8,933.3 um2         8,933.3 um2
synthesized cells (files.synth)                47,476              47,732
Liberty views, worst gap SS / TT / FF (own)    0.76 / 0.65 /       0.76 / 0.65 /
                                               0.51 ps             0.51 ps
check_ports, north inputs setup SS / hold FF   97.0 / 5.0 ps       96.3 / 4.7 ps
scan shift (own)                               16 of 16            16 of 16
=============================================  ==================  ==================

The patched RTL's netlist has 256 more cells than the base's, because
synthesis maps the whole design again; it is only the reference of ``equiv``,
and the layout keeps release 1.2's cells. The base's ``check_ports`` figures
come from this session's rebuild of release 1.2, whose DEF equals run 013's.
The outputs' figures of ``check_ports`` moved by up to 16 ps with ECO 1
because the constraints' helper took another register near the mean clock
arrival as the budgets' reference (at TT ``u_gather_b.row[437]`` in place of
``u_writer.g_queue[1].head[115]``); the clock tree did not change. The
timing changes of a few tenths of a ps elsewhere were not traced.

Paths through the patch
-----------------------

On sign-off's extraction of run 015 (``make eco1-report_patch``), the worst
setup path at SS through a patched gate ends at ``u_sched.stage2_pass`` D with
+250.2 ps (from ``u_sched.in_conf[1]`` through the old comparator and
the AND2x2), and the worst hold path at FF through one ends there too with
+138.4 ps (from ``u_config.working[34]`` through the old
comparator and the AND2x2). The block's worst hold at FF, +5.3 ps, is the scheduler's input
registers next to the flag, as in release 1.2 (+4.9 ps); the ``conf_hi`` nets
that gained a load reach some of them.

Spares after the change
-----------------------

``make eco1-check_spares`` passed: the eight used spares are exactly the
description's gates, and the other 942 are placed, tied, open and untouched.
Left by kind: 46 NOR2x1, 48 NAND2x1, 49 OR2x2, 49 AND2x2 and 50 of every other
gate kind, 100 SDFHx1. 140 of 11,941 registers (``u_config``, ``u_ring``,
``u_sched``) have no NOR2x1 left within 30 um, five of them no NAND2x1 and three
no OR2x2 either. The check failed, as it must, on a copy with one more spare
wired into logic (``make eco1-check_spares_bad``)::

    MISS: spare_c00_inv2/A is on eco1_pass, driven by spare_c01_and2, but spare_c00_inv2 is listed as unused

Not run or open
---------------

* The pair's ``frozen`` check does not run on this ECO (a 'tool:' row), and
  ``make eco1-pair_frozen`` stands in. The pair's port slack stays open as in
  release 1.2, with ``make eco1-check_seam`` in its place.
* Only the default DRC draw ran on the patched layout (131 of the block's 651
  windows); whether the patch's wires lie in the windows drawn was not counted.
* The bench runs traffic at ``conf_hi`` 254 and 255 only. A decoder that also
  took 253, 251, 247, 239, 223, 191 or 127 for 255 would pass it; the model's
  unit test covers every value.
* The ``check_ports`` output figures moved with the constraints' reference
  register, as said above; the cause of the other few tenths of a ps was not
  traced.
* The M5 and V4 changes were not avoided (see Routing).
