Horsens-MBC design review
=========================

Two reviews of the plan worked concrete cases through it. The first
(R1 to R10) came before any design work, the second (S1 to S4) after the
specification was written. Each row gives the failing case, its severity,
the fix in the specification, and the test or run that covers it with its
state. Runs of the bench are named by their plusargs. States are those of
run 010, the release run of version 1.0, except for R8 and R9, which give run
011, the hold-cell recovery.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 28 25

   * - #
     - failing case
     - severity
     - fix
     - test or run, state
   * - R1
     - A window that slides one row per output row mixes two bands' coarse
       shifts: with band b at shift 0 and b+1 at +16, output row 7 reads
       three taps 16 rows off.
     - high
     - The fetch unit delivers 8+2·REACH rows per band with that band's
       shift and the window restarts at every band; reference beats carry
       eight pixels so a restart costs 960 cycles.
     - ``test=workload`` (two bands, different shifts), figures
       ``bench_pixels_per_kcycle`` ≥ 800 and
       ``bench_band_pixels_per_kcycle`` ≥ 664. State: passes in run 010
       (800 and 736.2).
   * - R2
     - Normalizing by round(256/(2n+1)) gives gains 0.996, 1.012, 0.984: a
       flat luma of 1000 comes out as 996, 1012 or 984.
     - high
     - Multiply by round(4096/(2n+1)) and divide by 4096, one rounding.
     - Model unit test (every n, every level); ``test=extremes`` flat
       areas. State: both pass (run 010, model tests in CI).
   * - R3
     - Filling the west halo of an edge copy with column 0 puts Cb into
       odd columns: x = 1, mvx = −16, phase 128, n = 3 reads Cb0 for five
       of seven Cr taps.
     - high
     - Fill by parity: luma from the outermost column, chroma from the
       outermost column of the same parity.
     - ``test=edge_west``, ``test=edge_east`` with outward projections.
       State: both pass (run 010).
   * - R4
     - Vectors queued ahead of their group wait extra frames: three beats
       at t, t+1, t+2 give 27 cycles, and one taken at a band start waits
       about 1,960.
     - high
     - ``n_vec_ready`` is registered, high for one cycle per frame and
       only when the group can issue in the next frame; no queue.
     - ``test=bursts`` and ``test=workload``, figure
       ``bench_latency_cycles`` ≤ 24. State: passes in run 010 (18).
   * - R5
     - Rounding the centre and then each step rounds twice: phase 128,
       mvx = 6, mvy = 8 puts taps ±2 one pixel off. The chroma centre tap
       with an odd centre has no rule.
     - medium
     - Every tap position is computed once and rounded half up once;
       chroma from the luma column when the parity matches, else one step
       toward the centre tap, and for taps in the centre's column the
       column below.
     - Model unit tests on tie cases; ``test=extremes``. State: both pass
       (run 010, model tests in CI).
   * - R6
     - Registering the ring once per copy gives every copy the same bits:
       edge_west = 1 makes all six copies ignore their west halo.
     - high
     - True daisy chain, each copy's own 104-bit register between
       ``ring_in_data`` and ``ring_out_data``.
     - ``mbc_pair`` bench with different edge bits and configurations in
       the two copies, read back. State: passes in run 010 (``test=pair``).
   * - R7
     - References lead vectors across a frame boundary; a core reset
       ending inside the last output row resyncs references on F+2 and
       vectors on F+1.
     - high
     - A ``fid`` on every stream's ``sof``; after a reset the block locks
       on the references' next ``sof`` and discards vectors up to the
       ``sof`` with the same ``fid``. The copies share one core reset.
     - ``test=core_reset``. State: passes in run 010.
   * - R8
     - Without a minimum budget the halo paths look hold-clean alone but
       fail by about 24 ps across the seam at FF.
     - high
     - Halo minimum budgets of 0 ns both ways; each copy closes hold on
       its own side.
     - Locked port budgets; ``mbc_pair`` hold at FF; flat timing of the
       pair. State: the flat seam hold at FF is +83.2 ps (run 013). The
       pair's own sign-off cannot judge its port hold yet (signoff/pending).
   * - R9
     - The SRAM's typical-only view asks 50 ps of input hold (55 ps
       derated) on about 2,100 pins; 1,000 to 2,000 hold cells would be
       missing from the estimate.
     - medium
     - Each SRAM clock one tree level above its registers' leaves, about
       40 ps early; room for up to 2,000 hold cells at the aisle ends.
     - Hold at FF after the clock tree, hold-cell count in the run
       record. State: hold passes at sign-off, +4.9 ps at FF (run 013),
       with 802 hold cells (430 on north inputs, 171 at the halo pins, 6 on
       scan shift paths, 195 elsewhere, none before an SRAM input). Release
       1.0 had 4,154 (run 009). Six SRAM clocks come 33 to 67 ps ahead of
       the register mean at SS; ``g_b[2]`` and ``g_b[3]`` come 23 to 25 ps
       after it (specification, section Floorplan).
   * - R10
     - Stacking a flipped SRAM directly on an unflipped one puts its M4
       pins 24 nm off track.
     - medium
     - Stacked SRAMs separated by 0.024 + 0.048m µm; every origin from
       the M4 track offset.
     - Floorplan check in CI (every SRAM signal pin on an M4 track).
       State: passes (run 010, ``make check_floorplan``).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 7 28 25

   * - #
     - failing case
     - severity
     - fix
     - test or run, state
   * - S1
     - After a shared core reset near a frame boundary one copy starts on
       frame N and its neighbour on N+1; the first waits forever for a
       halo of N, or uses halo one frame off.
     - high
     - ``fid`` widened to two bits. A waiting stream that sees a newer
       frame restarts the copy on that frame; older beats are discarded
       (specification, Frame lock). When the reset splits a frame's first
       row, a copy whose reference shows that frame's next row without the
       ``sof`` gives the frame up, and its restart notices bring the
       neighbours along (release 1.8; the row start's ``fid`` tells it from
       an older frame's row since release 1.9).
     - ``test=frame_lock``. State: passes in run 010. Pair
       ``test=fetch_order_reset``: stops releases 1.2 to 1.7, passes from
       release 1.8 (run 027). ``test=reset_b_behind`` (block and pair, a
       reference one frame behind): restarts release 1.8, passes from
       release 1.9 (run 028).
   * - S2
     - An edge copy programmed after the core reset works with the default
       edge_west = 0 until the next vector ``sof``, which never comes: it
       waits for a tied-off halo and hangs.
     - high
     - Configuration bit ``enable``, default 0. While it is 0 updates apply
       at once and the block takes no traffic.
     - ``test=enable``. State: passes in run 010.
   * - S3
     - A second update in one frame is lost, since the shadow must stay
       stable until the vector ``sof``.
     - medium
     - The core captures the shadow into a pending copy at once and
       acknowledges; the pending copy moves to the working copy at the
       ``sof``; a later update replaces it.
     - ``test=ring`` (two updates in one frame). State: passes in run 010.
   * - S4
     - A ring reset during a pending update clears request and shadow with
       no order, so the core can capture a shadow in change.
     - medium
     - On ring reset the request falls first and the shadow holds for two
       more ``ring_clk`` cycles.
     - ``test=ring_reset``. State: passes in run 010.

ECO 1
-----

ECO 1 gives ``conf_hi = 255`` the meaning that no pixel passes through
(specification, ECO 1). Its own cases are worked through the new ramp
below, each with the test of the patched testbench that covers it. The
frames are those of the case ``pass_off``, which the ring test runs after
``cfg_change``. States are those of run 015.

.. list-table::
   :header-rows: 1
   :widths: 4 40 28 28

   * - #
     - case
     - expected
     - test or run, state
   * - E1
     - ``conf = 255`` and ``conf = 254`` at ``conf_hi = 255``
       (``conf_lo = 127``, ``conf_slope = 32``).
     - Both mixed: ``cw`` = 255 and 254.
     - ``test=ring``, frame 2. State: passes in run 015, on the RTL and
       in gate simulation. On release 1.2's netlists the test fails at the
       frame's first group (``make eco1-bench_on_base``).
   * - E2
     - ``conf = 255`` and ``conf = 254`` at ``conf_hi = 254``.
     - Both pass through.
     - ``test=ring``, frame 3. State: passes in run 015, on the RTL and in gate simulation.
   * - E3
     - ``conf_hi = 255`` with ``conf_lo = 255``.
     - ``cw = 0`` for every ``conf``: the output is the blend.
     - ``test=ring``, frame 4. State: passes in run 015, on the RTL and in gate simulation.
   * - E4
     - ``conf_hi = 255`` with ``conf_lo = 254`` (``conf_slope = 255``).
     - ``conf = 255`` mixed with ``cw = 15``, ``conf <= 254`` gives the
       blend.
     - ``test=ring``, frame 5. State: passes in run 015, on the RTL and in gate simulation.
   * - E5
     - A slope that makes the ramp clip at ``conf = 255``: ``conf_lo =
       127``, ``conf_slope = 32`` gives (128 · 32) >> 4 = 256.
     - ``cw = 255``.
     - ``test=ring``, frame 2; model unit test (``conf_slope = 255``,
       ``conf_lo = 0``). State: passes in run 015, on the RTL and in gate simulation.
   * - E6
     - ``conf_hi`` updated through the ring from 160 to 255, back to 254
       and to 255 again while traffic flows, each update after an
       accepted ``sof`` with the crossing idle, each after a decoy that it
       replaces.
     - Each update applies from the next frame, ``update_lost`` stays 0,
       and no frame mixes two meanings.
     - ``test=ring``, frames 1 to 5: read-back of ``update_lost`` and of
       the working copy after each update, every output beat against the
       model. State: passes in run 015, on the RTL and in gate simulation.
   * - E7
     - Every ``conf_hi`` below 255 against the old rule, at five values of
       ``conf_lo`` and every ``conf``.
     - The frozen design's ramp.
     - Model unit test. Only 254 runs in the testbench, so a decoder that
       also took 253, 251, 247, 239, 223, 191 or 127 for 255 would pass
       it. State: the unit test passes (run 015, and CI on the patched copy).


Speed grade 1.2 GHz
-------------------

The review of the grade's plan and limits found three faults. Each row gives
the fix and the test or run that covers it. Runs 017 and 018 are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 24 24

   * - #
     - finding and failing case
     - severity
     - fix
     - test or run, state
   * - G1
     - North and south budgets as shares of the period (40 % and 45 %)
       would leave 333 and 375 ps outside, though the fetch unit and the
       output composer keep their timing. ``n_vec_fid`` into the
       configuration clock-gate enable would pass against the share and miss
       by about 70 ps against 400 ps, and ``s_ready`` into the output register
       by about 55 ps.
     - high
     - North inputs 400 ps and south outputs 450 ps outside, as at 1.0 GHz,
       in both grade limits. Only the halo takes 50 % of the period each way.
     - Locked port budgets of ``mbc_1g2`` and ``mbc_pair_1g2``; port budgets
       by interface at 833.3 ps (``make 1g2-check_ports``). State: every
       interface passes in run 017, and the release 1.3 RTL missed at
       ``n_vec_fid`` into both configuration clock gates after the tree
       (−112.9 and −80.1 ps).
   * - G2
     - Every register path loses 166.7 ps, so every class under +167 ps at
       1.0 GHz fails, and SLVT within 28 % does not close the gather.
     - high
     - A placement of release 1.3's RTL at 833.3 ps lists the failing
       classes, and the grade's patch fixes each at its cause, with latency
       at most 24 cycles and the testbench unchanged.
     - Placed and post-tree classes of release 1.3's RTL and of the patched
       RTL in run 017 (``make 1g2-path_classes``); bench, gate simulation and
       ``bench_latency_cycles`` of ``mbc_1g2``. State: 22 cycles, bench 12
       of 12, gate simulation 24 of 24, setup met at sign-off (run 017).
   * - G3
     - A shared script may change only where the released layouts stay the
       same, and no test says so; router results depend on the thread count.
     - medium
     - The released paths stay as in release 1.3, the grade's files are its
       own, and a shared script gains only settings whose defaults keep the
       released layouts, shown by the DEF digests at eight threads.
     - Lock check; ``git diff c2368c3`` over the released paths and the base's
       and ECO 1's DEF digests in run 018. State: see run 018.


Halo-link liveness
------------------

The review of the plan for the ``lag`` stop on release 1.3's RTL found five
faults. Each row gives the fix and the test or run that covers it. Runs 019
and 020 are in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 24 24

   * - #
     - finding and failing case
     - severity
     - fix
     - test or run, state
   * - H1
     - The hold is the source's, not the writer's: ``lag`` stops reference A
       before the last two rows until both neighbours have sent all their
       halo, while nothing in the writer's own stream waits on a halo input.
       A source that waits on the halo and stops A three rows before the end
       stops the block at any queue depth (row 41 is refused by the row
       release), so no fix can make every order of the inputs live.
     - high
     - The interface states what a reference source may wait on, as a
       requirement on the fetch unit, and the specification argues liveness
       under that rule. An ECO follows only if a case within the rule stops
       release 1.3.
     - Source rule (interface specification), Liveness (specification);
       ``live_late_first`` in both benches; ``live_stop_lead_3``. State: no
       case within the rule stops any release (run 019).
   * - H2
     - The lead depends on the band position: at a band's last group the
       scheduler adds 2·REACH+1 to ``released``. Holding A at the third band's
       first row until three halo rows are in stops the grade too.
     - high
     - The bound is derived by band row from the row release and the merge
       queue, for the base and the grade, and tested at the bound.
     - ``live_band_inside``, ``live_band_start``, ``live_frame_start``,
       ``live_frame_end`` and their ``_2`` forms on the grade;
       ``live_stop_lead_3`` holds A at row 28 with a lead of three and must
       stop every release. State: all as expected at 1.0 GHz, 833.3 ps and
       0.80 to 1.25 ns (run 019).
   * - H3
     - The grade's queue state is untested: a west part arriving in the cycle
       that the waiting part merges must load the head. Mutant 103 ties that
       term low and survived the grade pair's draw.
     - high
     - A directed case steps the west halo's last beat of row k+1 across
       reference A's and B's first beat of row k, with vectors that read
       columns −4 to −1.
     - ``directed_west_merge`` (both benches) and ``directed_seam_merge``
       (pair). State: mutant 103 caught in the grade pair's draw (run 019).
   * - H4
     - A combined patch cannot stack on the grade's writer hunk, and new cases
       run on the grade would change its design file.
     - medium
     - No ECO patch in this release. The new cases are bench files and new
       case folders, run on every configuration.
     - DEF digests of all four layouts equal run 018's (runs 019 and 020);
       every configuration's verdict as in release 1.4 (run 020).
   * - H5
     - Exact ECO goals before an all-layer ECO come only from a recorded
       trial.
     - medium
     - For a later ECO only. No case within the rule stopped a release, so
       none is planned.
     - Not applicable in this release.


Derivative at REACH 4
---------------------

The review of the derivative's plan and limits found four faults. Each row
gives the fix and the test or run that covers it. Run 022 is in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 14 24 24

   * - #
     - finding and failing case
     - severity
     - fix
     - test or run, state
   * - D1
     - REACH 4 cannot be chosen where sign-off simulates. The benches place
       ``mbc`` without parameters, sign-off's bench may not override one and
       a hardened block is placed without one, so the bench, gate simulation,
       coverage and mutants would run REACH 3 against a REACH 4 netlist.
     - high
     - A top ``mbc_r4`` holds one ``mbc`` and passes REACH 4 as its default,
       ``mbc_pair_r4`` abuts two of them, the benches choose by the define
       ``MBC_R4``, and crossings and floorplan queries take the path
       ``u_mbc``.
     - Sign-off's bench of ``mbc_r4`` and ``mbc_pair_r4`` on the RTL, with
       coverage and the mutant draws; design check of both (run 022), pass.
       Gate simulation of both netlists at sign-off (run 022).
   * - D2
     - Insertion with ten SRAMs. A copy of the base's tree lands near 333 ps
       at SS, above the 330 ps trigger, and the Liberty's clock-tree arc near
       347 ps.
     - high
     - The own checks hold 350 ps, 80 ps and 28% SLVT at every corner with
       no derivative setting, and the tree is to be designed for ten SRAMs.
     - ``make r4-check_clock_tree`` (run 022): fails, 356.4 ps at SS. Run
       023: the builder sizes the clock gates and pads with BUFx6f at the
       least, each SRAM hangs on a tree net within 50 µm, and the check
       counts the SRAM clock pins at SS, TT and FF and the Liberty arc:
       316.7 ps at SS, skew 65.4 ps, arc 300.0 ps; pass.
   * - D3
     - The far macro's geometry. With the base's flipping the third macro of
       a stack has its read pins 131 to 168 µm from the meeting point of
       the top two, and a fifth macro at the aisle's north end would fail
       the base's floorplan check.
     - medium
     - Two arrangements placed and compared from the macro's LEF, with a
       floorplan script and check of the derivative's own.
     - Run 022: stacked and middle arrangements placed, middle kept;
       ``make r4-check_floorplan`` passes; the base's DEF digests equal
       run 018's (run 021).
   * - D4
     - Sign-off takes ``cells`` as the planned size and fails above 1.5
       times it, so 120,000 is a bar of 180,000.
     - medium
     - The setting stays twice the estimate, and the synthesized count is
       reported against the estimate of about 60,000.
     - Sign-off's size check of ``mbc_r4`` (run 022); 60,687 cells
       synthesized.
