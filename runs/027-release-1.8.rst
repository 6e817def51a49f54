Run 027: release 1.8, the frame lock, edge join and halo ready faults
======================================================================

Release 1.7 left four faults in the RTL that every configuration shares. This
run mends them, adds the cases that show them, lays every configuration out
again and signs each one off with ``--record`` in a worktree of commit
a6728da.

Faults and cases
----------------

Each case below failed on release 1.7's RTL and passes on commit 0dc626a's,
on the base, under ECO 1 and at REACH 4 (``make live``, ``make r4-live``).

=========================================  ==========================================  ==============================
case                                       release 1.7                                 release 1.8
=========================================  ==========================================  ==============================
block ``restart_band_east`` (and west,     output beat 3196 (east) and 3520 (west)     restart onto frame 1, every
``_late`` forms)                           wrong, then a stop at reference row 64      later output bit-exact
pair ``restart_band_west`` / ``_east``     west copy output 2560, east copy 2878       as above
                                           wrong
pair ``seam_clear_1`` to ``_4``            both copies stop at beat 2 of frame k's     both sides join at frame
                                           row 2R+2 (rows 22, 50, 64, 92)              k+1's first row
block ``edge_west_clear_1``, ``_4``,       stop at row 22 / 64, or frame k's rows      join at the next frame
``edge_east_clear_2``, ``_3``; pair        sent where frame k+1's ``sof`` is due
``edge_west_clear`` (new rule)
pair ``fetch_order_reset``,                the east copy never takes frame 1's row 1;  the west copy gives frame 1
``fetch_order_reset_b``                    nothing moves                               up, its notice restarts the
                                                                                       east copy, both lock on 2
restart cases with notices (``frame_lock``,  no notice before the new frame            one notice on each live output
``core_reset``, ``restart_ref_a``, ...)
=========================================  ==========================================  ==============================

The mends, in the writer:

* A running halo stream's ``sof`` of the next frame at a band start stands
  only where reference A starts that frame at the same row. A count of the
  rows that A has finished since its last ``sof`` tells whether A began the
  halo's row with one. If A has not reached the row, the halo goes on, and A's
  first beat of that row decides: a ``sof`` confirms, anything else restarts
  onto the halo's frame with a rebase, in which the halo stream keeps its
  counters, its written rows and its word 5 parts, and the writer and the
  scheduler start the frame at that row (``released``, ``need_rows``,
  ``row_slot``). A flush now also waits for both write registers.
* Each restart sends a notice on every halo output that is not an edge (a
  beat with ``sof`` and no ``sol``, the new target as ``fid``); a newer notice
  restarts the receiver with every stream waiting.
* After a core reset and before the first lock, a reference that discards a
  row start once a neighbour's halo carries that reference's part of the
  target gives the target up. In the documented fetch order, in either
  direction, a neighbour is offered its first row of a frame only after this
  copy's, so a copy that merely waits for a late ``sof`` never meets this.
* A cleared edge flag keeps the fill to the end of the running frame. Each
  reference starts feeding the halo output with its own ``sof`` of the next
  frame, and the halo stream takes the neighbour's first row of that frame
  where A starts it. The rows filled and the rows joined count in row order,
  so a joined row's part waits until its reference has begun the last filled
  row.
* The halo readies leave from their receivers' registers, which the reset pin
  clears asynchronously.

Sign-off
--------

Each configuration ran ``signoff run --record`` in a worktree of commit
0072110 (RTL of commit 8663211), one whole run at a time.

=============  ============  ====================================================================
configuration  verdict       notes
=============  ============  ====================================================================
``mbc_eco1``   SIGNOFF PASS  30 passed; setup +49.2 ps SS, hold +3.0 ps FF, frozen 8 of 8, 22
                             nets, 77.84 mW, mutants 29 of 30 and 20 of 20
``mbc_1g2``    SIGNOFF PASS  30 passed; setup +12.7 ps SS, hold +8.9 ps FF, frozen 4 of 4
                             against ECO 1's layout, 93.50 mW, mutants 28 of 30 and 20 of 20
``mbc_r4``     SIGNOFF PASS  29 passed; setup +43.5 ps SS, hold +7.9 ps FF, 97.92 mW, mutants 26
                             of 30 and 17 of 20
``mbc``        not run
pairs          not run
=============  ============  ====================================================================

::

    PASS  frozen       8 of 8 items passed, 320 s
    PASS  mutants      2 of 2 items passed, 2355 s
            note: survivor 10 (all): mbc_clock_gate.sv:9: u_halo_east.g_entry[0].u_gate.test_enable
              stuck at 1 at pin SE of u_gather_b.u_descriptor_gate.u_icg
    SIGNOFF PASS mbc_eco1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS mbc_1g2: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS mbc_r4: 29 passed; not applicable: frozen, antenna, levels, faults, record

The grade's draw leaves 3 (the filter's ``count_three`` stuck at 1) and 10;
ECO 1's leaves 10, which ``make check_gates`` catches.

Two faults of the first layout showed in the first sign-off of ECO 1 and were
mended before the runs above:

* ``electrical``: the ``test_mode`` net reached six clock gates' SE pins at
  338.7 ps at SS (320 ps limit), since the flow's case analysis holds
  ``test_mode`` constant and no repair buffered it. The ECO stage now leaves it
  free; ``--only electrical`` on the base then passed 13 of 13.
* ``crossings``: the reset scheme takes only synchronizer chains, and the halo
  readies, which the reset pin clears directly, are no stage of one::

      fail reset/rst_n: rst_n to u_halo_east.in_ready: stage 1 of 2 (u_halo_east.in_ready)
        must feed one flip-flop of its own clock and nothing else, and feeds he_in_ready,
        u_halo_east.ready_history[0]

  They have an entry of their own with the reason (``--only crossings``: 8 of
  8).

The derivative's first whole sign-off failed ``electrical`` on one pin,
``load_slew17946/A`` at 351.2 ps at SS, a BUFx2 on a 204 µm wire left by the
first ECO round's rebuffering. The derivative now takes a second ECO round.
A first run of every block configuration also failed ``bench``: the benches
read the meta lines that a case leaves out as x, which the sign-off's
two-state simulator never sees, so every run read random band counts. They
now read all ones.

Own checks
----------

Every own check passed on the layouts of commit 0072110 but the pairs' flat
timing of the base and ECO 1 (``make check_seam``, ``make eco1-check_seam``):

==========================================  ==========================================
check                                       result
==========================================  ==========================================
floorplan, registered ports, scan chains    pass; 174 outputs traced, 12,014 of 12,119
                                            flops chained, 105 excepted
clock tree, SS skew / insertion             base 64.8 / 294.6 ps, grade 56.3 / 313.3,
                                            ``mbc_r4`` 63.8 / 324.4 (limits 80 / 350)
views against the layout, worst gap (SS)    0.66 / 0.59 / 0.69 ps (limit 5)
ports, SLVT share, spares, scan shift       pass (SLVT 5.97 / 11.29 / 5.95 %; 16 of 16
                                            chains)
ECO 1 layers and pair DEF                   M2 to M5, V1 to V4 changed; pair DEF equal
pairs' flat timing                          grade and derivative pass; base and ECO 1
                                            miss the reset feed at SS by 9.6 and 9.4 ps
==========================================  ==========================================

The reset feed's miss (``rst_n`` to ``u_west/u_writer.part_done[10]``) came
with the restart's new part count select, which the synchronous reset of each
copy passes. The grade's and the derivative's ECOs aim the reset paths 150 ps
early (``set_max_delay`` from ``rst_n`` in their ECO constraints) and keep
+61.3 and +28.6 ps there; the base's ECO has no such aim.

The derivative's first layout of this run failed its view check on
``n_refb_valid`` (62.7 ps in the SS view against 80.4 ps on the layout): the
worst path ran a falling input through two FAx1 cells from CON to SN, and the
view's model gave that edge 19 ps less. The final RTL's synthesis maps the
reference queue's count without them, and the check passes (0.69 ps).

On the final RTL and benches every run of ``make live`` passes (210 of 211;
the grade pair's ``live_band_chain_2`` lies outside the source rule and is
reported, not judged) and ``make r4-live`` passes 73 of 73. ``make ci``
passed 20 of 20 steps at commit a6728da, run locally at four threads; it was
not repeated on the final commit.

Open
----

The base's and the four pairs' sign-offs were not run on this release's
layouts. The base pairs' reset feed, the derivative pair's mutant draw and
the other open items are listed in the README, Release 1.8. The first
sign-offs of ECO 1 and the grade in this run (SIGNOFF PASS at commit a6728da)
were on layouts from before the part count fix of commit 8663211, which
``edge_east_join_early`` found, and are superseded by the runs above.
