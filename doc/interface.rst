Horsens-MBC interface
=====================

This is what the block shows at its ports and in its configuration
registers. The arithmetic, the configuration map and the resets are in
the specification (doc/plan.rst).


Ports
-----

Every north and south stream is valid/ready: a beat transfers in a cycle
in which both ``valid`` and ``ready`` are high at the rising edge of
``clk``. The halo links use credit-style flow control (Halo links below). A sender
holds a beat and ``valid`` until it transfers. ``sof`` marks the first
beat of a frame, ``sol`` the first beat of a row, and ``fid`` is the frame
number modulo 4. The block reads ``fid`` with ``sof`` and, on the two
references, also with ``sol``, so a reference source must give its frame's
``fid`` on the first beat of every row. On reference A the block also reads
``fid`` on the last beat of each row (Reference streams below).

North edge (all inputs sampled on ``clk`` unless named otherwise):

==================  ===  =====  ================================================
port                dir  width  meaning
==================  ===  =====  ================================================
``clk``             in   1      core clock, 1.0 GHz
``ring_clk``        in   1      ring clock, 100 MHz, asynchronous
``rst_n``           in   1      core reset, active low
``ring_rst_n``      in   1      ring reset, active low
``n_refa_data``     in   160    reference A, eight pixels
``n_refa_sof``      in   1
``n_refa_sol``      in   1
``n_refa_fid``      in   2
``n_refa_valid``    in   1
``n_refa_ready``    out  1      registered
``n_refb_*``        ..   ..     reference B, as reference A
``n_vec_mvx``       in   11     signed, quarter pixels
``n_vec_mvy``       in   11     signed, quarter pixels
``n_vec_conf``      in   8      vector confidence
``n_vec_pix``       in   80     four interpolated pixels
``n_vec_sof``       in   1
``n_vec_sol``       in   1
``n_vec_fid``       in   2
``n_vec_valid``     in   1
``n_vec_ready``     out  1      registered, high at most one cycle in five
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      test mode
``scan_in``         in   16     scan chain inputs
==================  ===  =====  ================================================

South edge:

==================  ===  =====  ================================================
port                dir  width  meaning
==================  ===  =====  ================================================
``s_pix``           out  80     four output pixels
``s_sof``           out  1
``s_sol``           out  1
``s_fid``           out  2
``s_valid``         out  1
``s_ready``         in   1
``scan_out``        out  16     scan chain outputs
==================  ===  =====  ================================================

West edge (east edge: ``he_in_*``, ``he_out_*`` and ``ring_out_*`` in
the same order, at the same offsets and layers as the west pins they
meet):

===================  ===  =====  ===============================================
port                 dir  width  meaning
===================  ===  =====  ===============================================
``hw_in_data``       in   80     four pixels from the west neighbour
``hw_in_ref``        in   1      0 for reference A, 1 for B
``hw_in_sof``        in   1
``hw_in_sol``        in   1
``hw_in_fid``        in   2
``hw_in_valid``      in   1
``hw_in_ready``      out  1      registered
``hw_out_data``      out  80     four of our pixels to the west neighbour
``hw_out_ref``       out  1
``hw_out_sof``       out  1
``hw_out_sol``       out  1
``hw_out_fid``       out  2
``hw_out_valid``     out  1
``hw_out_ready``     in   1
``ring_in_data``     in   1      ring data, ``ring_clk``
``ring_in_shift``    in   1      ring shift command
``ring_in_update``   in   1      ring update command
===================  ===  =====  ===============================================

Every halo and ring port, ``*_ready`` included, is registered at the pin.


Reference streams
-----------------

A reference row is 160 beats; beat b carries columns 8b..8b+7. ``sol`` is
1 on beat 0 of every row and ``sof`` on beat 0 of the frame's first
delivered row. The fetch unit delivers whole bands of 8+2·REACH rows per
band (doc/plan.rst, Pixels and streams), each reference on its own
stream, in the same order.

On reference A, ``fid`` on the last beat of a row names the frame of the row
that follows: the frame's own ``fid`` on every row but the frame's last, and
``fid`` + 1 on the frame's last row. A joining halo side learns from it where
A's frame ends before A's next row arrives (doc/plan.rst, Crossing into the
core).

``n_refa_ready`` is low during core reset and while ``enable`` is 0. It
also falls while the row to be written would overwrite a row still in use,
while a halo output is back-pressured, and while the link order needs the
other reference's halo beats first (below). Beats discarded by the frame
lock are taken with ``ready`` high and dropped.


Vector stream
-------------

A vector row is 320 beats; beat g is the group of columns 4g..4g+3 of
the output row. ``sol`` is 1 on beat 0 of each row and ``sof`` on beat 0
of the frame. Each band has eight vector rows.

``n_vec_ready`` is registered and high for at most one cycle in five
while the block is locked. It is high only when the group that transfers
in that cycle can issue in the next frame: the rows it needs are complete
in both references and the output FIFO has an entry for it. While the
vector stream is waiting for its frame's ``sof``, ``n_vec_ready`` may be
high in every cycle and the beats are dropped.


Output stream
-------------

One output beat per accepted vector beat, in order, with the four output
pixels of its group and the vector's ``sof``, ``sol`` and ``fid``.
``s_valid`` stays high until the beat transfers. Without back-pressure
the output handshake comes at most 24 cycles after the vector handshake.
When ``s_ready`` is low the block stops taking vectors once the output
FIFO's free entries are reserved; no beat is lost. At most eight accepted
vector beats (``OUT_DEPTH``) are not yet out.


Halo links
----------

For each delivered reference row, each link carries 16 beats of A
(``*_ref`` = 0) and then 16 beats of B. Beat b of a row carries the
sender's columns 4b..4b+3 on ``hw_out`` (its own columns 0..63) and
1216+4b..1219+4b on ``he_out`` (its columns 1216..1279). ``sol`` is 1 on
the first A beat of each row and ``sof`` on the first A beat of the
frame, with the sender's ``fid``. That ``fid`` is the one of the
reference A beat with ``sof`` that opened the frame, so a wrong ``fid``
there also reaches the neighbour and sets its ``sync_error``.

After each restart of the frame lock the sender puts one notice on the
link before any beat of the new frame: a beat with ``sof`` = 1, ``sol`` =
0, ``*_ref`` = 0 and the frame that the sender now waits for as ``fid``.
Its data are not defined. A notice is not part of a row and is sent and
counted under the credit rule like any beat.

A halo link is not a plain valid/ready stream: a beat transfers in every
cycle in which ``valid`` is high, and the sender may raise ``valid`` in
cycle n only if the receiver's ``ready`` was high in cycle n−2 (the
sender registers ``ready`` at its pin and ``valid`` leaves from a
register). The receiver
registers every halo input, holds a FIFO of eight beats and drives
``*_in_ready`` from a register. It lowers ready while four or fewer
entries are free, which covers the registered round trip (our ready
register, the sender's input register, the sender's output register and
our input register). Every beat sent under this rule is kept, also when
ready fell because ``enable`` went to 0 or an edge flag was set. A beat
sent without it is dropped.

The writer stops taking north reference beats while the halo output that
the beat feeds is back-pressured. On a link, the 16 A beats of a row come
before the 16 B beats, so reference B waits at each row start until A's
edge beats have been sent, and A waits for B's beats of the previous row.

In an edge copy (``edge_west`` or ``edge_east``), that side's halo output
is idle (valid low), its halo input is ignored (ready low) and the writer
fills that side's halo words itself, keeping the 4:2:2 parity:

* west column c (−64..−1): luma of column 0, chroma of column ``c mod 2``
  (0 or 1)
* east column c (1280..1343): luma of column 1279, chroma of column
  ``1278 + c mod 2``


Source rule
-----------

A reference source may wait on its own ``ready`` and, before the first
beat of a row, on halo that the neighbours have delivered. Beats after the
first of a row wait on ``ready`` alone. The halo that a source may wait for
is counted as a lead: a source with a lead of L rows holds the first beat
of its row k until the neighbour has delivered every halo beat of rows up
to k+L−1.

=========================================  ====================  ====================
source                                     releases 1.2, 1.3     1.2 GHz grade
=========================================  ====================  ====================
a copy in a row of copies                  1 row from the west   1 row from the west
                                           neighbour, none from  neighbour, none from
                                           the east              the east
a copy whose neighbours wait on nothing    1 row from each side  2 rows from each side
of it (as the testbench's neighbours)
=========================================  ====================  ====================

The mirror image, one row from the east and none from the west, is allowed
as well. A source must never wait for more halo, for a vector or for an
output. The vector source waits on ``n_vec_ready`` alone. ``s_ready`` and
the halo outputs' ``ready`` may be low for bounded times only and must not
wait on anything that the block gives later. Within the rule the block
never stops (the specification, section Liveness).

The bound holds at every row of a band. The west halo's last beat of a
reference's row waits in a queue for the copy's own part, and that queue
holds one part in releases 1.2 and 1.3 and two in the grade. The row
release takes two rows beyond the lowest incomplete one inside a band and
up to 2·REACH+2 at a band's start, which bounds the east halo. In a row of
copies the leads chain: a copy whose west neighbour runs two rows ahead
while its east neighbour runs behind must take rows that its row release
refuses, so the grade keeps the base's rule there.

The chip's fetch unit meets the rule by serving each reference row to all
six copies, west to east, before the next row (the integration notes,
section Six copies abutted). The testbench's ``lag`` run holds reference A
before the frame's last two rows until the neighbours have sent all their
halo, a lead of two rows. That lies outside the rule of releases 1.2 and
1.3, which then stop at some clock periods, and inside the grade's.


Ring
----

The ring protocol and the register map are in the specification
(doc/plan.rst, Configuration). ``ring_out_*`` is low during ring reset.

The field ``conf_hi`` (bits 34:27) is the pass-through threshold. A pixel
whose ``conf`` is at least ``conf_hi`` leaves as the interpolated pixel,
unchanged. From release 1.3 (ECO 1, doc/plan.rst), ``conf_hi = 255`` turns
the pass-through off: every pixel is mixed by the ramp, ``conf = 255``
included, and with ``conf_lo = 255`` as well the output is the blend. When
``conf_hi <= conf_lo`` and ``conf_hi < 255``, the pass-through wins for
``conf >= conf_hi``. A new ``conf_hi`` applies like any update, from the
frame whose ``sof`` the core sees after the request (Outcomes where requests
meet).


Outcomes where requests meet
----------------------------

================================================  ============================================
requests that meet                                outcome
================================================  ============================================
writer and scheduler on one SRAM in one cycle     the scheduler reads; the writer waits for
                                                  a cycle in which that SRAM is not read
own and west-halo pixels of word 5                the writer writes word 5 once, after both
                                                  parts have arrived, in either order
own row and both halo parts of a row              the row is complete when all three are
                                                  written, in any order
reference A and B halo beats on one link          A's 16 beats of a row, then B's
a configuration update and a vector ``sof``       an update whose request the core has seen
                                                  before the ``sof`` transfers applies to that
                                                  frame; one seen later waits for the next
a second update before the ``sof``                replaces the first; the latest applies
an update while the crossing is busy              lost; ``update_lost`` is set
core reset and beats in flight                    beats not yet transferred are not taken;
                                                  the output FIFO and every group in flight
                                                  are dropped; the readies fall with
                                                  ``rst_n``, and ``s_valid`` at the next
                                                  ``clk`` edge (the specification, Resets)
ring reset and an update in flight                the request falls first and the shadow stays
                                                  for two more ``ring_clk`` cycles; the core
                                                  either captures the whole old shadow or
                                                  nothing
a sof on a waiting stream newer than the frame,   a restart (the specification, Frame lock)
or a newer sof in mid-band on a running stream
a halo sof of the next frame at a band start and  the sof stands where reference A starts that
reference A's position                            frame at the same row; otherwise a restart
                                                  onto the halo's frame, which keeps the rows
                                                  that the halo has written
a restart and the halo outputs                    one notice on each output that is not an
                                                  edge, before any beat of the new frame
a notice on a halo input                          a restart if its ``fid`` is newer than the
                                                  copy's frame, otherwise dropped
both references' sof with different ``fid``       the newer one wins through a restart
a beat offered in the first cycle after the       waits: the readies rise once the working
core reset ends                                   configuration has been copied from the ring
                                                  and ``enable`` is 1 (within four ``ring_clk``
                                                  cycles and 20 ``clk`` cycles), then it
                                                  transfers
a ring command in the first ``ring_clk`` cycle    taken as in any other cycle; the reset ends
after the ring reset ends                         at the second ``ring_clk`` edge after
                                                  ``ring_rst_n`` rises (doc/plan.rst, Resets)
an update sent to the ring during a core reset    captured once the core reset ends; a second
                                                  one during the same reset is lost
an update in the first eight ``ring_clk`` cycles  may be lost, and ``update_lost`` is set
after the core reset ends                         when it is (the core's fetch of the shadow
                                                  holds the crossing)
================================================  ============================================


1.2 GHz grade
-------------

The 1.2 GHz grade (doc/plan.rst, 1.2 GHz grade) has the same ports, pins,
protocols and function. ``clk`` runs at 833.3 ps. The differences that can
be seen at the ports, cycle by cycle, are these:

==============================  ==================================================
port                            grade against release 1.3
==============================  ==================================================
``s_*`` output beats            each leaves 4 cycles later after its vector. The
                                latency without back-pressure is 22 cycles
                                (18 in release 1.3, limit 24).
``s_valid`` under               after a transfer ``s_valid`` is low for at least
back-pressure                   one cycle, so a backlog drains at one beat every
                                two cycles (one a cycle in release 1.3). Groups
                                arrive at one in five cycles at most, so this
                                never limits throughput.
``n_vec_ready``                 the same rule and the same spacing of one cycle
                                in five, one cycle earlier in the block's
                                five-cycle frame
``n_vec_ready`` while waiting   high at most one cycle in three, where release
for ``sof``                     1.3 allowed one in two; the beats are dropped
                                as before
halo inputs                     the west halo may run two rows ahead of the
                                block's own reference part, one in release 1.3.
                                A source whose neighbours wait on nothing of it
                                may wait for a lead of two rows (see Source
                                rule), and a single copy may run a row ahead of
                                its east neighbour. A row of copies keeps
                                release 1.3's rule
every other port                no change
==============================  ==================================================

The output stream's rule is unchanged: ``s_valid`` stays high until the beat
transfers, and a beat transfers in a cycle in which ``s_valid`` and
``s_ready`` are both high.


Derivative at REACH 4
---------------------

``mbc_r4`` has the block's ports, edges, protocols and budgets. What
differs at the ports:

==============================  ==================================================
item                            ``mbc_r4``
==============================  ==================================================
reference rows a band           16 delivered rows: the band's eight output rows
                                and four rows above and below it, each clamped
                                into the frame
horizontal reach                columns −64 to 1343, the stored row's first and
                                last pixels
taps                            n = min(4, table entry), one to nine taps
latency                         18 cycles measured, at most 24
row release                     10 rows writable at a band start, 10 − i at band
                                row i ≤ 7, then 2
source rule                     release 1.3's: one row from the west neighbour
                                and none from the east in a row of copies, one
                                row from each side for a copy whose neighbours
                                wait on nothing of it
halo beats a band               16 rows of 32 beats on each link
==============================  ==================================================
