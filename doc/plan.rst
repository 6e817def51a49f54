Horsens-MBC specification
=========================

Horsens-MBC conceals motion blur in one 1,280-column stripe of an 8K120
frame-rate converter. The chip places six copies of the block (``mbc``)
side by side. Where the confidence of a motion vector is low, the block
replaces the interpolated pixel with a blend of the previous reference (A)
and the next reference (B), each box-filtered along the vector over one to
2·REACH+1 taps. Where confidence is high, the interpolated pixel passes
unchanged.

The block runs on ``clk`` at 1.0 GHz on ASAP7. It holds 2·REACH+2 SRAMs
(``fakeram7_256x256``, 256 words of 256 bits), REACH+1 for each reference.
``REACH`` is a parameter of ``mbc`` from 2 to 4; the default is 3, which
gives eight SRAMs. Configuration arrives over a daisy-chained ring on
``ring_clk`` (100 MHz, asynchronous to ``clk``).

Ports and stream protocols are in the interface specification
(doc/interface.rst). This document fixes the arithmetic, the memory
organization, the configuration, the resets, the internal structure and
the floorplan.


Pixels and streams
------------------

A pixel is 20 bits: luma in [9:0] and chroma in [19:10]. Chroma is Cb on
even columns and Cr on odd columns (4:2:2). A vector beat, an output beat
and a halo beat carry the four pixels of columns x0..x0+3, x0 a multiple
of 4, pixel k in bits [20k+19:20k]. A reference beat carries eight pixels
in the same order.

Frame height is a multiple of eight rows. The frame is processed in bands
of eight output rows. For each band the fetch unit delivers 8+2·REACH rows
of each reference (14 at REACH 3), already shifted by the band's coarse
vertical vector and padded at the frame's top and bottom. Band row j
(0 ≤ j < 8+2·REACH) of reference data corresponds to output row
j−REACH of the band. Each delivered reference row carries 160 beats
(1,280 pixels), each vector row 320 beats.


Arithmetic
----------

All arithmetic is integer and bit-exact to the reference model (model/).
``>>`` is an arithmetic shift (floor). "Round half up" of x/2^k is
``(x + 2^(k-1)) >> k``. Clipping is to 0..1023.

Configuration fields (phase, weights, thresholds, tables) are those of the
working configuration when the group is accepted (see Configuration).

Projection
~~~~~~~~~~

``mvx`` and ``mvy`` are signed 11-bit values in quarter pixels. The
temporal phase is α = ``phase``/256. The exact centres, in 1/1024 pixel
(Q10), are::

    cA = clamp(-(phase * mvx), -61440, 61440)
    cB = clamp((256 - phase) * mvx, -61440, 61440)

61440 is 60 pixels in Q10, the block's horizontal reach. The vertical
centre is the output row itself, since the fetch unit has applied the
coarse vertical vector.

Tap steps
~~~~~~~~~

The taps step by one pixel along the larger vector component and by a
fraction of a pixel along the other. With ``m = max(|mvx|, |mvy|)``
(0..1024):

* x is the major axis when ``|mvx| >= |mvy|``, else y.
* If ``m = 0``, both steps are 0.
* Otherwise the major step is ±256 (Q8, the sign of the major component),
  and the minor step is::

      L    = bit length of m (1..11)
      sh   = max(0, L - 6)
      mn   = m >> sh                              (1..63)
      step = (minor * RECIP[mn] + 2^(3+sh)) >> (4+sh)
      step = clamp(step, -256, 256)

  where ``minor`` is the signed minor component and
  ``RECIP[j] = round(4096 / j)`` (half up) for j = 1..63. The table is
  fixed; its first entries are 4096, 2048, 1365, 1024, 819, 683, 585, 512.

``sx`` and ``sy`` are the steps along x and y in Q8 pixels.

Tap positions
~~~~~~~~~~~~~

Tap k, for −n ≤ k ≤ n, lies at a column offset ``xk`` from the output
pixel and a row offset ``yk`` from the output row. Each is computed once
in fixed point and rounded half up once::

    xk = (c + 4*k*sx + 512) >> 10
    yk = (k*sy + 128) >> 8

with ``c`` the reference's centre in Q10. The centre tap (k = 0) gives
the rounded centre ``rc``; every tap lies within ±n columns of ``rc`` and
±n rows of the output row. The four pixels of a group share
the vector, so they share every ``xk`` and ``yk``.

Chroma taps
~~~~~~~~~~~

A tap at column ``col = x + xk`` (``x`` the output pixel's column) reads
luma at ``col``. It reads chroma at ``col`` when ``col`` has the output
pixel's parity, that is when ``xk`` is even. Otherwise it reads chroma one
column toward the centre tap: at ``col − 1`` when ``xk > rc``, at
``col + 1`` when ``xk < rc``, and at ``col − 1`` when ``xk = rc`` (the
centre tap and any tap in its column). The chroma column therefore always
lies in the luma window below.

Tap count
~~~~~~~~~

The magnitude class is the number of the bounds ``mag_t1``, ``mag_t2``,
``mag_t3`` that ``m`` reaches (``m >= bound``), 0..3. The confidence class
is 1 when ``conf >= tap_conf``, else 0. The table entry
``taps[mag_class + 4*conf_class]`` (3 bits) gives ``n = min(REACH, entry)``.
n = 0 is a single tap.

Filter and normalization
~~~~~~~~~~~~~~~~~~~~~~~~

For each reference, each output pixel and each component (luma, chroma)::

    sum = Σ over k = −n..n of the tap's value
    f   = clip((sum * NORM[n] + 2048) >> 12)

with ``NORM = {4096, 1365, 819, 585, 455}`` for n = 0..4, which is
round(4096/(2n+1)). Since (2n+1)·NORM[n] = 4095 for n ≥ 1, a flat area of
any 10-bit value v keeps exactly v.

Blend and mix
~~~~~~~~~~~~~

Per pixel and component, with ``weight_a`` from the configuration::

    b = fB + ((weight_a * (fA - fB) + 128) >> 8)

The mix weight ``cw`` comes from the vector's confidence through a ramp::

    conf <= conf_lo           : cw = 0
    conf_lo < conf < conf_hi  : cw = min(255, ((conf - conf_lo) * conf_slope) >> 4)
    conf >= conf_hi           : the output is the interpolated pixel, unchanged

and otherwise::

    out = clip(b + ((cw * (interp - b) + 128) >> 8))

When ``conf_hi <= conf_lo`` the third row wins for ``conf >= conf_hi``.

ECO 1
~~~~~

In the frozen design no configuration lets a pixel of full confidence be
blended, because ``conf = 255`` meets ``conf >= conf_hi`` for every
``conf_hi``. ECO 1 gives ``conf_hi = 255`` the meaning that no pixel passes
through. It is the reason for the only RTL change after freeze, and it is
made in metal alone on release 1.2's layout (release 1.3). The ramp
becomes::

    conf <= conf_lo                             : cw = 0
    conf_lo < conf < conf_hi, or conf_hi = 255  : cw = min(255, ((conf - conf_lo) * conf_slope) >> 4)
    conf >= conf_hi, and conf_hi < 255          : the output is the interpolated pixel, unchanged

With ``conf_hi = 255`` every pixel takes the first two rows, ``conf = 255``
included. With ``conf_lo = 255`` as well, ``cw = 0`` for every pixel and the
output is the blend. When ``conf_hi <= conf_lo`` and ``conf_hi < 255`` the
third row wins for ``conf >= conf_hi``. Every other value of ``conf_hi``, and
every other field, keeps its meaning. An update of ``conf_hi`` applies as any
update does (Crossing into the core), from the frame whose ``sof`` the core
sees after the request.


Line buffers
------------

Each reference has 2·REACH+2 row slots in REACH+1 SRAMs, two slots per
SRAM: slot s lies in SRAM s/2, in its half ``s mod 2`` (address bit 7).

A stored row holds stripe columns −64..1343 (1,408 pixels) at index
``s = column + 64``, twelve pixels per word (bits [239:0], pixel p of the
word in bits [20p+19:20p]); bits [255:240] are written as zero. A row uses
words 0..117:

=============  ===============  =====================================
columns        index s          source
=============  ===============  =====================================
−64..−1        0..63            west halo (words 0..4, word 5 p0..3)
0..1279        64..1343         north reference (word 5 p4..11 to 111)
1280..1343     1344..1407       east halo (words 112..117 p0..3)
=============  ===============  =====================================

Word 5 holds both west-halo and own pixels; the writer assembles it from
both and writes it once. Pixels 4..11 of word 117 are written as zero.

Rows are numbered in delivery order ``d`` from the frame lock (see Frame
lock), continuously across bands and frames. Row ``d`` goes to slot
``d mod (2·REACH+2)``. A row is complete when its own part and both halo
parts are written. Row ``d`` may be written only once row
``d − (2·REACH+2)`` has been released.

While output row j (band row index, REACH ≤ j < REACH+8) of band b is
produced, its groups read rows ``base + j − REACH .. base + j + REACH``
(``base = b·(8+2·REACH)``), and the one remaining slot (the spare) takes
row ``base + j + REACH + 1``. After the last group of an output row has
been read, row ``base + j − REACH`` is released; after the band's last
output row, all rows of the band are released. At a band start the spare
already holds the new band's first row, and the other 2·REACH rows load
before the first group issues: 960 cycles at REACH 3, against 12,800 for
the band's eight output rows.

Throughput: within a band the block produces one group of four pixels
every five cycles (800 pixels per 1,000 cycles). Over a band it needs
12,800 + 960 = 13,760 cycles for 10,240 pixels, 0.744 pixel per cycle
(0.727 at REACH 4). The stripe needs 7,680 × 4,320 × 120 / 6 = 664
million pixels per second, 0.664 per cycle.


Read schedule
-------------

The scheduler runs a free-running five-cycle frame (slots 0..4). A group
issues at slot 0. For each reference the window of the group is the
2·REACH+4 columns ``x0 + rc − REACH .. x0 + 3 + rc + REACH``, which lies in
index ``ws = x0 + rc − REACH + 64`` onward and so in words
``w0 = ws / 12`` and ``w1 = min(w0 + 1, 117)``, at offset ``o = ws mod 12``
in word ``w0``. Every SRAM of the reference reads:

=====  ==================  ==========================================
slot   ordinary SRAM       SRAM holding the spare slot
=====  ==================  ==========================================
0      half 0, word w0     the other half, word w0
1      half 0, word w1     the other half, word w1
2      half 1, word w0     free for writes
3      half 1, word w1     free for writes
4      free for writes     free for writes
=====  ==================  ==========================================

The writer may write an SRAM in any cycle in which it is not read. While
no group is in flight, every cycle is a write slot. Writing one row takes
118 of at least 320 write slots in a row time.


Configuration
-------------

The ring chain of each copy is 104 bits long. Bits 0..98 are the
configuration, bits 99..103 the status. A field's bit 0 is its lowest
chain bit.

=======  ===============  =======  ============================================
bits     field            default  meaning
=======  ===============  =======  ============================================
0        ``enable``       0        the block takes traffic
1        ``edge_west``    0        west edge copy: fill the west halo itself
2        ``edge_east``    0        east edge copy: fill the east halo itself
10:3     ``phase``        128      temporal phase α·256
18:11    ``weight_a``     128      blend weight of reference A, /256
26:19    ``conf_lo``      64       mix ramp start
34:27    ``conf_hi``      192      pass-through threshold (255: none, ECO 1)
42:35    ``conf_slope``   32       mix ramp slope, /16
50:43    ``mag_t1``       8        magnitude class bounds, quarter pixels
58:51    ``mag_t2``       24
66:59    ``mag_t3``       64
74:67    ``tap_conf``     128      confidence class bound
98:75    ``taps``         see      eight 3-bit entries, entry e in bits 75+3e
=======  ===============  =======  ============================================

The default tap table is 1, 2, 3, 4 for confidence class 0 (magnitude
classes 0 to 3) and 0, 1, 2, 3 for class 1.

Status bits, loaded by a capture command and read back through the ring:

=====  ================  ===================================================
bit    name              meaning
=====  ================  ===================================================
99     ``update_lost``   an update arrived while the crossing was busy
                         (ring domain, sticky until ring reset)
100    ``cfg_waiting``   a received update waits for the next vector sof
101    ``frame_locked``  every stream runs (none waits for a sof)
102    ``sync_error``    a sof or sol came where the counts did not expect
                         one, or was missing (sticky until core reset)
103    ``restart_seen``  a frame restart happened since the core reset
                         (sticky until core reset)
=====  ================  ===================================================

Bits 100..103 come from the ``clk`` domain through two-stage
synchronizers, which a ring reset does not clear; they are quasi-static
and read as a snapshot. A status bit follows its event in the core within
two ``clk`` and three ``ring_clk`` cycles. For ``sync_error`` the event is
the core taking the beat from its input queue or halo FIFO, which can come
later than the beat's transfer at the pins.

Ring commands
~~~~~~~~~~~~~

``ring_in_data``, ``ring_in_shift`` and ``ring_in_update`` pass one input
register and, after the chain, one output register in each copy, so data
and commands stay aligned and the six copies act as one shift register of
624 bits. In each ``ring_clk`` cycle, as seen after the input register:

=======  ========  ===========================================================
shift    update    action
=======  ========  ===========================================================
1        0         shift: ``chain <= {data, chain[103:1]}``; chain[0] leaves
0        1         update: shadow <= chain[98:0], if the crossing is idle
1        1         capture: chain[103:99] <= status
0        0         hold
=======  ========  ===========================================================

``ring_out_data`` is chain[0] registered, and ``ring_out_shift`` and
``ring_out_update`` are the input commands delayed by two registers, so a
bit is taken by the next copy exactly when it shifts. The chip writes a
copy's field bit 0 first. To write all six copies it shifts 624 bits, the
last copy's first; to read back it captures, then shifts and samples the
last copy's ``ring_out_data`` whenever ``ring_out_shift`` is high and
``ring_out_update`` is low.

Crossing into the core
~~~~~~~~~~~~~~~~~~~~~~

The shadow register (ring domain) feeds a four-phase request and
acknowledge, each through ``mbc_sync``. The shadow is held stable while the
request is up. The core captures the shadow into a pending copy as soon as
it sees the request, and acknowledges. The crossing is idle again once
request and acknowledge are both low, within eight ``ring_clk`` cycles
after the update. An update that arrives while it is busy is lost and
sets ``update_lost``.

The core moves the pending copy into the working copy:

* at once, while the working ``enable`` is 0, and
* otherwise when the vector beat with ``sof`` of the next frame is
  accepted; that group and all after it use the new values.

A later update before that sof replaces the pending copy, so the latest
one applies. The writer takes ``enable``, ``edge_west`` and
``edge_east`` from the working copy at the same moment. Rows already
written keep what was written. When ``edge_west`` or ``edge_east`` goes to
0, that side keeps its fill until the end of the frame whose sof applied the
change, and joins at the first row of the next frame, without a restart. Each
reference fills its rows of the running frame and feeds the halo output from
its first row of the next frame, with ``sof`` on A's first beat as at any frame
start. The halo stream waits for the neighbour's ``sof`` of the next frame and
discards older beats. It holds that ``sof`` at the head of its FIFO, and the
link's ready holds the rest, until one of these shows where reference A starts
the frame:

* A has taken the frame's ``sof``. The neighbour's first row goes to the row
  at which A started the frame.
* A has taken the last beat of the frame before, whose ``fid`` names the next
  frame (the interface specification, section Reference streams). The row
  goes to A's next row. A fetch unit that serves the copies in turn (the
  integration notes, section Six copies abutted) offers the neighbour's first
  row of a frame only after A's last row of the frame before, so the link is
  not held under that order.

Two neighbours that clear their facing flags together so join at the same
row. When either flag goes to 1, the rows whose halo part on that side is
still incomplete are filled.

While the working ``enable`` is 0, ``n_refa_ready``, ``n_refb_ready``,
``n_vec_ready``, ``hw_in_ready`` and ``he_in_ready`` stay low. Because the
default ``enable`` is 0, a copy whose ring is programmed after the core
reset waits for that update before it takes any traffic.

After a core reset, the core asks the ring for the shadow through a third
synchronized signal (``want``); the ring answers with an ordinary request
when the crossing is idle. The working copy is therefore the ring's
before the first frame. The ring may be programmed while the core is in
reset: the first update keeps its request up and is captured once the
reset ends; a further update during the same core reset is lost.


Resets
------

``rst_n`` (core, ``clk``) and ``ring_rst_n`` (ring, ``ring_clk``) are
active low, asserted asynchronously at the pin and released through
``mbc_reset_sync`` (two stages). Inside each domain the reset is
synchronous. Datapath registers have no reset.

Core reset alone:

* clears the pipeline, the halo FIFOs, the output FIFO, row state and the
  frame lock; the working configuration returns to its defaults and is
  then copied from the ring before the first frame
* holds ``n_refa_ready``, ``n_refb_ready``, ``n_vec_ready``,
  ``hw_in_ready``, ``he_in_ready``, ``hw_out_valid``, ``he_out_valid`` and
  ``s_valid`` low while it is asserted
* leaves the ring, its shadow and ``update_lost`` as they are

The readies fall as ``rst_n`` falls, so no beat is taken at the next
``clk`` edge. ``s_valid``, ``hw_out_valid`` and ``he_out_valid`` fall at
that edge, and a beat that transfers there is the correct next beat of its
stream.

The six copies share one core reset, since a copy in reset alone stops
its neighbours' halo.

Ring reset alone:

* first drops the request of the crossing, then holds the shadow for two
  more ``ring_clk`` cycles, and only then returns chain and shadow to
  their defaults, so that the core never captures a shadow in change
* holds ``ring_out_data``, ``ring_out_shift`` and ``ring_out_update`` low
  from the first ``ring_clk`` edge after it asserts, and ignores the ring
  inputs while asserted
* leaves the working and pending copies of the core in use

Inside the ring, the reset lasts from the fall of ``ring_rst_n`` until
the second ``ring_clk`` edge after its rise (the synchronizer's release).
The chain and shadow return to their defaults at the third clock edge of
that internal reset, so a pulse on the pin that covers at least one
``ring_clk`` edge restores them, and a shorter one only drops the request.
The chip holds the ring reset for at least four ``ring_clk`` cycles.

A reset ends for the logic when its synchronizer releases it, at the
second clock edge after the pin rises. The first cycle after a reset is
the one that follows that edge: a ring command is taken from the third
``ring_clk`` edge after ``ring_rst_n`` rises.

In test mode (``test_mode`` = 1) both resets come straight from their pins,
every clock gate is open, and the SRAM enables are held low while
``scan_en`` is 1. Test mode serves scan test only: with every clock gate
open the block does not process streams as in operation.


Frame lock
----------

Each copy runs its four input streams (references A and B, west and east
halo) and the vector stream in one frame, named by the 2-bit ``fid``.
After a core reset every stream waits, discarding beats, for a ``sof``.

* The first ``sof`` of a reference or halo stream sets the target frame
  T to its ``fid``.
* Each stream discards beats until a ``sof`` with ``fid`` = T, which it
  takes as the first beat of the frame; from then on it runs.
* A waiting stream that sees a ``sof`` whose ``fid`` is newer than T
  (``(fid − T) mod 4`` is 1 or 2) starts a restart: the block stops
  issuing, lets the groups in flight reach the output FIFO, clears row
  state, sets T to that ``fid`` and returns every stream to waiting. The
  stream that caused it takes that beat as its frame's first beat.
* A ``sof`` with an older ``fid`` on a waiting stream is discarded.
* A running reference stream takes a ``sof`` with ``fid`` = its frame + 1
  on the first beat of a band as the next frame.
* A running halo stream takes such a ``sof`` as the next frame only if that
  frame starts at the same row in reference A. If A has already begun the
  row, A must have begun it with that frame's ``sof``, or the halo ``sof``
  starts a restart at once. If A has not, the halo stream goes on into the
  new frame and A decides when it reaches the row: the ``sof`` of that frame
  confirms it, and any other beat starts a restart onto the halo's frame in
  which the halo stream keeps what it has taken and the new frame starts at
  that row.
* A running stream that sees a ``sof`` of a newer frame (its frame + 1
  or + 2) on a beat other than the first of a band starts a restart in the
  same way.
* A halo notice (``sof`` = 1 with ``sol`` = 0, see the interface
  specification, section Halo links) whose ``fid`` is newer than T starts a
  restart onto that ``fid`` in which every stream waits. Other notices are
  dropped.

Every restart sends a notice with the new T on each halo output that is not
an edge, ahead of any beat of the new frame, so a neighbour that waits for
this copy's halo of the old frame follows at once.

After a core reset, and until its input streams first run together or the
copy restarts, a reference stream that waits for T and sees the first beat of
a row without ``sof`` but with ``fid`` = T has missed T's ``sof``. This
happens when the shared reset falls inside a frame's first row. The copy then gives T up and restarts onto
T + 1, and its notices take its neighbours along. A row start of an older
frame is discarded like any beat of it, so a reference that is a frame behind
only waits for T's ``sof``.

A halo stream of an edge side is ignored, and joins as described under
Crossing into the core when its flag is cleared. The vector stream waits
for the ``sof`` with ``fid`` = T and never starts a restart. A vector
``sof`` that arrives before T is set is held, not taken, until T is set,
and is then judged as above.

So when copies come out of a shared reset on different frames, the copy
that sees its neighbour's halo one frame ahead abandons its own frame,
and the neighbour discards the older halo. A copy whose streams already
run restarts as well on the neighbour's notice or new frame, so a restart
passes along the row of copies. ``frame_locked`` is 1 while
every stream runs. Every restart sets ``restart_seen``.

``sync_error`` is set when a running stream takes a beat with ``sol`` other
than the first of a row, misses it on the first beat of a row, or takes a
``sof`` on a beat other than the first of a band or with a ``fid`` other
than its frame + 1. A ``sof`` that starts a restart is taken as the first
beat of the new frame and sets no error, and neither does a notice.


Liveness
--------

The block takes five input streams (references A and B, the vectors and
the two halo links) and gives three (the output and the two halo outputs).
Each input can wait on state that only another input changes, so a source
that waits on the wrong thing can stop the block for good. The table lists
every wait. Row k counts delivered reference rows from the lock, across
bands and frames, and i is its band row (k mod 8+2·REACH).

====  ================================  ========================================  ==========================================
#     who waits                         on what                                   what ends the wait
====  ================================  ========================================  ==========================================
W1    ``n_refa_ready``,                 the reference's input queue (head and     the writer takes the head (W2 to W6)
      ``n_refb_ready``                  skid) is full
W2    an own beat of row k              row k is writable:                        the scheduler raises ``released`` (W12)
                                        (k − ``released``) mod 64 < 2·REACH+2
W3    own beat 0 of row k               the merge slot is empty, so word 5 of     the west halo part of row k−1 arrives
                                        row k−1 has merged                        (W8), or the west fill in an edge copy
W4    own beats 0 to 7 and 152 to 159   the link's turn (A's edge beats of a      the other reference's edge beats of
                                        row go before B's) and a free halo        the row; the neighbour's ready (W10)
                                        output stage
W5    own beat 159, east edge copy      the east fill of the previous row         six fill words are written
W6    a line buffer write               the write register, in the order word     the SRAM's read ends in the same cycle,
                                        5, west, east, own, and no read of        and higher classes take one cycle each
                                        the same SRAM
W7    a halo beat of row k              row k is writable                         ``released`` (W12)
W8    the west halo's last beat of a    release 1.3: no west part waits for       the waiting part merges, which needs own
      reference's part (word 5)         its own part; grade: fewer than two       beat 0 of that part's row (W3)
                                        wait
W9    ``hw_in_ready``, ``he_in_ready``  four or fewer of the receive FIFO's       the writer takes the head (W7, W8)
                                        eight entries are free
W10   ``hw_out_valid``,                 the neighbour's ready, registered         the neighbour's FIFO drains (its W9)
      ``he_out_valid``
W11   ``n_vec_ready`` (a group's        the rows the group reads are complete     the four parts of each row are written;
      issue)                            in both references, an output FIFO        credits come back with ``s_ready``
                                        credit, the group's slot                  (W13)
W12   ``released``                      groups issue: +1 at each output row's     vectors arrive and issue (W11)
                                        last group, +2·REACH+1 at a band's
                                        last group
W13   an output FIFO credit             ``s_valid`` and ``s_ready``               the sink takes the beat
W14   a vector ``sof`` before the       the first reference or halo ``sof``;      both end by themselves
      lock, a restart                   the scheduler idle and both write
                                        registers empty
W15   a halo beat of a joining side's   its reference has begun the side's last   that reference's own beats (W2 to W6),
      first row                         filled row                                which no joining halo holds
W16   the neighbour's ``sof`` of the    reference A takes the same frame's        A's rows of the switching frame, whose
      joined frame at a joining side's  ``sof``, or the last beat of the frame    part on that side is filled (W2 to W6)
      halo head                         before
====  ================================  ========================================  ==========================================

W2 and W7 set how far ahead of the lowest incomplete row k the block takes
rows. Once every group that can issue has issued, ``released`` stands at the
first row of k's band while i ≤ 2·REACH, and at k − 2·REACH after that, and
it jumps by 2·REACH+1 when the band's last group issues. At REACH 3:

==============  ============================================
band row i      rows writable from k on
==============  ============================================
0               8 (the band's rows 0 to 7)
1 to 5          8 − i
6 to 13         2 (rows k and k+1)
==============  ============================================

W3 and W8 couple the own streams to the west halo. The own part of row k
waits for row k−1's west part, and the west part of a later row waits for
the own part of the row whose part is queued. Release 1.3 queues one west
part per reference and the grade two, so the west halo can lead the own
part by one row in release 1.3 and by two in the grade, wherever the row
falls. The east halo is held by W7 alone.

We measured the largest lead that still lets the block go on with a bench
source that holds reference A before row k until both neighbours have
delivered all halo beats of rows k to k+L−1:

=====================  ===============  ===============  ====================
lead L (rows)          at a band start  inside a band    at a frame's end
=====================  ===============  ===============  ====================
west, release 1.3      1                1                1
west, grade            2                2                2
east, both             8                2 (8 − i while   2
                                        i ≤ 5)
both neighbours,       1                1                1
release 1.3
both neighbours,       2                2                2
grade
=====================  ===============  ===============  ====================

ECO 1 changes no wait, and release 1.2 behaves as release 1.3 cycle for
cycle. Reference B stands one beat later on the link and tolerates one row
more at the pins, which the rule does not use.

One block
~~~~~~~~~

Take the lowest incomplete row c under the source rule (the interface
specification, section Reference streams). Rows c and c+1 are always
writable, so W2 and W7 never hold them.

* The own part of row c. Row c−1 is complete, so its word 5 has merged
  (W3), and the other reference has sent row c−1's edge beats (W4). A
  source that waits for halo up to row c (release 1.3) or c+1 (grade)
  sees that halo arrive, because the west part of row c finds the slot
  empty, the grade's second slot takes row c+1, and the east halo needs
  only rows c and c+1 writable.
* A halo part of row c. The row is writable and the queue holds nothing
  older than row c, so it goes in.
* Word 5. Both parts are present, and the merge has the first turn at the
  write port (W6).

So row c completes. Every group whose rows are complete then issues, its
credits come back because ``s_ready`` is low for bounded times only, and
``released`` reaches its value for c+1. No wait in the chain points back
to a later event, so none closes on itself.

With a lead of two rows in release 1.3 the first case fails: the source
waits for the west halo of row c+1, whose last beat waits on the slot that
row c's west part holds until own beat 0 of row c, which the source holds.
That is the stop of the bench's ``lag`` run. A lead of three rows stops
both releases inside a band on W7, and the grade at a band start on W8.

Six copies
~~~~~~~~~~

The fetch unit serves row k of all six stripes before row k+1 of any
(the integration notes, section Six copies abutted, give the order). Assume row k−1 is complete in every
copy. When stripe s is served row k, its own beats pass W2, W3 and W4. Its
west edge beats pass W10, because the west neighbour's east input takes
row k (writable there). Its east edge beats pass W10, because the east
neighbour's west slot is empty, its row k−1 having merged. Stripe s so
takes row k whatever the other stripes do with theirs, and the fetch unit
moves on. No wait of stripe s at row k depends on a row k beat of another
stripe, so no cycle runs through the fetch unit.

A fetch unit that serves stripe s row k+1 before stripe s+1 row k closes a
loop in release 1.3: s's east edge beats of row k+1 wait on the west slot of
s+1, which holds row k until s+1's own row k arrives, and the fetch unit holds
that behind stripe s. The grade's second slot takes that skew at one seam but
not at every seam. A copy whose west neighbour runs two rows ahead and whose
east neighbour runs behind holds its own row k for west halo of row k+1.
Inside a band its row release takes row k+1 only once the east halo of row
k−1 is in, and the east neighbour's source holds that row for this copy's
row k. So the rule
for a row of copies is release 1.3's in the grade as well: a lead of one row
from the west and none from the east.

The benches check every bound in the table at 1.0 GHz on releases 1.2 and
1.3 and at 833.3 ps on the grade, and over clock periods of 0.80 to 1.25 ns
(``make live`` and ``make period_sweep``, see the README).


Units and pipeline
------------------

============================  ==========================================================
module                        function
============================  ==========================================================
``mbc``                       top: ports, reset and clock wrappers, unit wiring
``mbc_writer``                both north reference streams, packing into words,
                              halo output and input, word 5, edge fill, frame lock,
                              row completion
``mbc_halo_rx``               halo input register, FIFO and registered ready
``mbc_linebuf``               the SRAMs behind ``mbc_sram``, slot arbitration
``mbc_sched``                 vector intake, projection, tap count and steps, row
                              readiness, read addresses, issue credits, row release
``mbc_gather``                one per reference: read capture, row aligners,
                              tap select across the rows
``mbc_filter``                one per reference: box sums and normalization
``mbc_mix``                   blend and mix, sideband FIFO, output FIFO
``mbc_ring``                  chain, shadow, status capture (``ring_clk``)
``mbc_config_sync``           request, acknowledge, pending and working copies
``mbc_sram``                  SRAM wrapper
``mbc_clock_gate``            integrated clock gate with test enable
``mbc_sync``                  two-stage synchronizer
``mbc_reset_sync``            reset synchronizer with test bypass
============================  ==========================================================

Latency from the vector handshake at the north pins to the output
handshake at the south pins, without back-pressure, is at most 24 cycles;
the plan is 19:

==============================================  ======
stage                                           cycles
==============================================  ======
input register                                  1
projection, tap count and steps                 2
address issue                                   1
four read slots and capture                     5
row align                                       1
tap select                                      2
box sum and normalization                       3
blend and mix                                   3
output register                                 1
==============================================  ======

``n_vec_ready`` comes from a register. It is high for at most one cycle
per frame, and only when the group accepted in that cycle can issue in
the next frame: both references hold its rows complete and the output
FIFO has an entry reserved for it. No vector waits inside the block.

Clock gating covers the read-capture, aligner and tap registers, the
filter and mix stages (by group valid), the halo FIFOs, the output FIFO
and the configuration copies. Each gate is an ``mbc_clock_gate``, whose
gated clock pulses only in cycles in which its enable is high, and in
every cycle in test mode.


Clocks and timing budgets
-------------------------

=============================  ============================================
item                           value
=============================  ============================================
``clk``                        1.0 GHz, uncertainty 30 ps setup, 8 ps hold
``ring_clk``                   100 MHz, asynchronous to ``clk``; runs
                               whenever ``clk`` runs
shift mode                     both clocks at 100 MHz
north inputs, ``s_ready``      400 ps outside, from the mean clock arrival
south outputs, north readies   450 ps outside
halo in and out                500 ps outside each way, minimum 0 ps
ring in and out                4 ns outside, on ``ring_clk``
other ports in shift mode      4 ns outside
corners                        SS 0.63 V 100 C with 5% OCV (10% on the
                               SRAM); hold also at FF
clock tree                     insertion ≤ 350 ps, skew ≤ 80 ps (SS)
=============================  ============================================

The halo budgets add up to one period because the neighbour across each
seam is the same macro. Every halo and ring port is registered at the pin
on both sides, and each copy closes the seam's hold on its own side.

The configuration crossing is the only clock-domain crossing. Its data
(the shadow) is held stable from one ``ring_clk`` cycle before the request
rises until two cycles after it falls, so the path from shadow to pending
copy is bounded by ``set_max_delay`` of one ``clk`` period rather than
timed as a synchronous path.


Scan
----

Sixteen chains: fifteen on ``clk`` and one on ``ring_clk``, about 1,000
flops or fewer each, shifted at 100 MHz. The ports stand in the RTL with
``scan_out`` tied low; the flow swaps the flops for scan flops after the
floorplan and stitches the chains by location after global placement.
The reset synchronizers' flops and the two halo readies have an asynchronous
reset and stay out of the chains, and no chain ends on a synchronizer's first
stage.

Once the clock tree stands, the chains are ordered again by clock gate,
then by leaf, then by location, so that a hop rarely joins flops whose
clocks differ by the skew between two gated branches. Each chain keeps its
length, the net from its ``scan_in`` port and its last flop, since that
flop's output can share buffers with logic on the way to ``scan_out``.


Floorplan
---------

The floorplan follows the data flow: references enter at the north, the
SRAMs stand in the middle, the output leaves at the south.

* The outline is a rectangle about 1.5 times as tall as wide, sized for
  48% utilization at the first synthesis and frozen at RTL freeze.
* The SRAMs stay unrotated, in four columns, two for each reference
  (two SRAMs a column at REACH 3, three and two at REACH 4), flush with
  the west and east core edges and back to back in the middle: A at the
  west, B at the east. Each reference's SRAMs face one aisle with their
  pin edges; the column west of an aisle is mirrored (MY), the one east
  of it is not (R0). The lower SRAM of each stack is also flipped
  vertically (R180 or MX), so that the read-data pins of both (the lower
  37 µm of the pin edge) meet at the middle of the aisle, where the read
  capture and aligners sit.
* The SRAMs' signal pins sit on M4 at 0.060 + 0.144k µm from the macro
  origin, and the M4 tracks at 0.012 + 0.048n, so every SRAM origin is
  computed from the M4 track offset and a flipped SRAM's origin differs
  from an unflipped one's by 0.024 µm modulo 0.048.
* The writer and the scheduler sit in the north band, the gathers in the
  aisles, the filters at the south end of each aisle, and blend, mix and
  output FIFO at the centre of the south band.
* Halo and ring pins lie on the west and east edges beside the north band,
  each ``he_out_X`` at the offset and layer of ``hw_in_X``, each
  ``he_in_X`` at that of ``hw_out_X``, and each ``ring_out_X`` at that of
  ``ring_in_X``.
* Signals route on M1 to M7. M8 (horizontal) and M9 (vertical) carry the
  grid that the chip straps onto.

Power grid: M1 and M2 rails, M5 and M6 straps over the cell area, M5
straps across each SRAM's M4 supply pins, M7 straps, and M8 and M9 straps
over the whole block as its supply pins. The static IR-drop limit of 3%
per rail is shared out: 2.5% inside ``mbc`` and 0.5% at ``mbc_pair``, with
5 mW per SRAM.

Clock: ``clk`` enters at the middle of the north edge; a trunk on the
upper routing layers runs down the centre and branches into each aisle
and band. Each SRAM clock pin gets a buffer of its own, hung on the
ungated tree net above its own launch and capture registers that brings
it nearest 40 ps ahead of their mean arrival on the placement estimate, to
meet the SRAM's 50 ps input hold (55 ps with its 10% derate). A long
branch to a higher net loads that net, so the delay it adds to the net's
other loads counts against a choice, and each net is also tried through a
tap buffer at its nearest pin, which loads it with one input only. The
SRAMs that lie far from their registers' upper tree then come later than
40 ps ahead, and their inputs need delay cells where hold misses.
``ring_clk`` gets its own small tree near the ring logic.

Hold is repaired with the kit's delay cells (HB2xp67 to HB4xp67, in
practice HB3xp67), which give about twice the delay of the smallest buffer
for 1.2 times its area. The flow keeps a 3 ps hold margin for the gap
between its last estimate and the extracted layout, and an ECO round on
the extracted layout repairs what still misses. The plan allows 2,000
hold cells.


Spare cells
-----------

The block carries spare gates and flops, so that a fix to its function
after tape-out can be made by changing the metal masks alone. They are
grouped in clusters, and every cluster holds the same 17 spares:

=================  =========================  ======
kind               master                     count
=================  =========================  ======
inverter           INVx2, INVx4               1 each
buffer             BUFx2, BUFx4               1 each
NAND2, NOR2        NAND2x1, NOR2x1            1 each
AND2, OR2          AND2x2, OR2x2              1 each
XOR2, XNOR2        XOR2x2, XNOR2x2            1 each
AOI21, OAI21       AOI21x1, OAI21x1           1 each
AOI22, OAI22       AOI22x1, OAI22x1           1 each
delay cell         HB3xp67                    1
flop               SDFHx1                     2
tie cell           TIELOx1 (L)                2
=================  =========================  ======

The gates and flops are RVT. Every master already stands elsewhere in the
block: the flops are the chains' scan flop, the delay cell is the one that
hold repair picks, and the tie cell is the one the floorplan step uses.

* The clusters are shared out among the units in proportion to their
  cells, 1% of the placed cells at 17 spares a cluster. Registers carry
  their unit in their names, and a logic cell takes the unit of the
  registers around it on its nets. So the writer and the scheduler get
  their clusters in the north band, the gathers in the aisles, and the
  filters, blend, mix and output FIFO in the south band.
* Each unit's clusters stand at the centres of its cells (k-means on the
  placed design), each moved onto the nearest cell of the unit that lies
  at least 3 µm clear of every SRAM. Global placement leaves some cells
  over the SRAMs, where no row runs, and a cluster sited there was split
  in two by legalization, 70 µm apart.
* Every register must have a spare of every kind within 30 µm,
  Manhattan. Clusters are added where the share leaves registers out of
  reach. Sites are planned at 27 µm, because legalization and the later
  stages move cells by a few microns. On the placed design the share
  gives 34 clusters (32, and one for each unit of 1% of the cells that
  rounding left without) and coverage adds 16, so the block carries 50
  clusters, 950 cells or 1.7% of the placed cells.
* A cluster's cells must stay within 10 µm (half-perimeter of their
  box), so that a fix finds every kind in one place.
* The clusters go in after global placement and before detailed
  placement, which legalizes them with the rest. Their supply pins join
  the grid's nets when they are inserted.
* Every input, the flops' clock, scan enable and scan input among them,
  is held low by one of the cluster's two tie cells (one for the gates,
  one for the delay cell and the flops). Every output is left open.
* The spares, their tie cells and the tie nets are ``dont_touch``, so
  that no repair, sizing or buffer removal touches them. The tree
  builder stops on a ``dont_touch`` flop, so the spare flops get theirs
  only once the tree stands. A spare flop's clock pin is on a tie net,
  so it is never a sink of the tree.
* The spares are stitched into no scan chain: the chains are stitched
  before the spares exist, and the reorder after the tree only moves
  flops within their chains.
* The flow lists every spare (instance, master, cluster, unit, location)
  after placement and again from the final layout, for the later change
  in metal alone. Hold-cell counts leave the spares out.


The pair
--------

``mbc_pair`` holds two copies, ``u_west`` and ``u_east``, abutted west to
east. Its ports are the copies' outer ports, with ``_0`` (west copy) and
``_1`` (east copy) after the name where both copies have one. The seam
nets (``u_west.he_*`` to ``u_east.hw_*``, and the ring) connect pin to
pin. It is timed from the block's Liberty views.


1.2 GHz grade
-------------

The grade is the same block with ``clk`` at 1.2 GHz (833.3 ps). At 664
pixels per 1,000 cycles over bands it carries 797 million pixels per second
in a stripe, an 8K panel at 144 Hz (7,680 × 4,320 × 144 / 6). Its function
is release 1.3's, with the same testbench and cases. Its outline, pins, pin
order, port layers and M8/M9 grid are release 1.3's, so a chip that holds
release 1.3 takes the grade with the same LEF abstract and pin-order file.
The grade's constraints, flow settings, RTL patch and views are kept in
grade/1g2. The released design is built as before.

=============================  ============================================
item                           value
=============================  ============================================
``clk``                        1.2 GHz (833.3 ps), uncertainty 30 ps setup,
                               8 ps hold
``ring_clk``, shift mode       100 MHz, as in the block
north inputs, ``s_ready``      400 ps outside, 433 ps inside
south outputs, north readies   450 ps outside, 383 ps inside
scan ports in ``func``         as north inputs and south outputs
halo in and out                416.65 ps outside each way (half the
                               period), minimum 0 ps
ring in and out, shift mode    4 ns outside
resets, configuration          bounded to one period (833.3 ps)
crossing
clock tree                     insertion ≤ 350 ps, skew ≤ 80 ps
SRAM power                     6 mW each
block power                    ≤ 97.8 mW at TT on the workload
=============================  ============================================

The fetch unit and the output composer keep their timing in the same chip,
so the north and south budgets outside stay as at 1.0 GHz. A share of the
period (40 % and 45 %) would leave them 333 and 375 ps. The halo's
neighbour is this block at the same clock, so the halo takes half the
period each way and the two sides still add up to one period.

Each SRAM is taken at 6 mW, its 5 mW at 1.0 GHz scaled with the clock, for
power and for IR drop. The power limit is release 1.3's 77.62 mW scaled to
1.2 GHz, plus 5 %. The IR-drop shares stay 2.5 % in the block and 0.5 % in
the pair.

Spares, scan (16 chains), clock gating, the SRAM clock taps, the hold-cell
allowance of 2,000 and the SLVT share of 28 % are as in the block.

RTL changes
~~~~~~~~~~~

A synthesis and placement of release 1.3's RTL at 833.3 ps missed setup in
the classes below. The grade's patch, applied after ECO 1's, cuts each at
its cause. It keeps four pixels every five cycles and the protocols of the
interface notes.

=========================================  ==============  ============================================  ======
class                                      unit            change                                        cycles
=========================================  ==============  ============================================  ======
``n_vec_*`` into the intake, the frame     ``mbc_sched``   every vector input registered at the pin;     +1
state and the configuration clock gate                     the intake judges a beat a cycle after it
                                                           transferred
``in_mvx``, ``in_mvy`` into stage 2        ``mbc_sched``   absolute values registered beside them        0
``stage2_minor`` into the tap steps        ``mbc_sched``,  the step product registered in stage 2,       0
                                           ``mbc_gather``  shifted and clipped in stage 3; tap
                                                           positions registered at issue
``step`` into the lane controls            ``mbc_gather``  ``late_rows`` and ``second_beat`` registered  0
``tap_data`` and ``step`` into the box     ``mbc_filter``  lanes added into ``total`` a cycle ahead of   +1
sums                                                       the sum
``tap_count`` into the normalization       ``mbc_filter``  count decoded into registers at ``tap_last``  0
``side_read`` into the blend and mix       ``mbc_mix``     sideband head registered; blend and mix each  +2
                                                           a product stage and a sum stage
``s_ready`` into the output register       ``mbc_mix``     the output register loads only while empty,   0
                                                           so ``s_ready`` reaches ``s_valid`` alone
=========================================  ==============  ============================================  ======

The latency from the vector handshake to the output handshake is 22
cycles without back-pressure (18 in release 1.3, limit 24).

The writer also keeps the west-halo part of word 5 for two rows a
reference, where release 1.3 kept one. The west halo can then run two rows
ahead of the own stream. At 833.3 ps the testbench's ``lag`` run holds
reference A two rows before a frame's end until both halo inputs have
finished, and with one part the link stopped for good. That source waits for
a lead of two rows, which lies outside release 1.3's source rule and inside
the grade's (section Liveness). A chip whose fetch unit keeps to the rule
needs neither.

Layout
~~~~~~

The grade's flow reads the block's settings and changes three of them:

* Each core scan chain ends on the free flop nearest its ``scan_out`` pin.
  The stitch deals chains out in bands from the south edge up, and the
  upper chains ended up to 290 µm from their pins, which the 383 ps inside
  the output budget does not cover.
* The repair after the floorplan, the tree and global routing, and the ECO
  round, run at a higher price of period against area, so that sizing and
  restructuring go on while the core has room.
* Clock inverters (CKINVDC) are not used on data nets, since the scan chain
  check walks only through buffers and plain inverters.


Derivative at REACH 4
---------------------

The derivative ``mbc_r4`` serves the premium set with a blur reach of ±4
taps. It runs release 1.3's function (the frozen RTL with ECO 1's patch) with
``REACH`` = 4, at 1.0 GHz, with the base's ports, protocols and budgets, on an
outline of its own. Its top holds one instance ``u_mbc`` of ``mbc`` and
passes ``REACH`` = 4 down as its own default, because the testbench may not
override a parameter and a hardened block is placed without one.
``mbc_pair_r4`` abuts two ``mbc_r4``. The benches choose the design under test
by the define ``MBC_R4``, and every hierarchical name in the constraints,
crossings and floorplan queries gains the prefix ``u_mbc``.

What REACH 4 changes
~~~~~~~~~~~~~~~~~~~~

=====================  ==========================  ==========================
item                   release 1.3 (REACH 3)       ``mbc_r4`` (REACH 4)
=====================  ==========================  ==========================
SRAMs                  8, four a reference         10, five a reference
rows delivered a band  14                          16
band restart           960 cycles                  1,280 cycles
rate over a band       744 px/kcycle planned       727 planned, limit 664
group window           10 pixels                   12 pixels, two words
horizontal reach       columns −63 to 1342         columns −64 to 1343
taps                   1 to 7                      1 to 9, n = min(4, entry)
box sums               up to 7 terms               up to 9 terms
latency                18 cycles                   at most 24
row release            8 rows at a band start      10 at a band start,
                                                   10 − i at band row
                                                   i ≤ 7, then 2
=====================  ==========================  ==========================

The horizontal reach now takes the stored row's first and last pixels
(index 0 and 1,407), so no margin is left. The table's 3-bit tap entries
and the ring are unchanged, and the normalization for nine taps is already
in the factor table. Every width in the RTL follows ``REACH``. The bench at
REACH 4 passes on the RTL without an RTL change, so the derivative has no
RTL patch of its own.

Netlist and outline
~~~~~~~~~~~~~~~~~~~

The first synthesis at REACH 4 gives 60,687 cells against the estimate of
about 60,000, and 36,562 µm² with the SRAMs (9,044 µm² of cells and
27,930 µm² of SRAMs). At 48% and a height of 1.5 times the width, with the
base's steps of 8.64 µm in width and 2.16 µm in height, the outline is:

=========  ======================  ==========
item       size (µm)               area (µm²)
=========  ======================  ==========
die        224.640 × 341.280       76,665.1
core       222.480 × 339.120       75,447.4
=========  ======================  ==========

The height is 1.52 times the width, and the synthesized area fills 49.0%
of the core.

Floorplan
~~~~~~~~~

The SRAMs keep the base's four columns, A in the west pair and B in the
east pair, back to back in the middle, with their pin edges facing the
aisle between the pair of columns. Each reference has a stack of three
(even j) and one of two (odd j), centred in the core height. A macro is
33.25 µm wide and 84 µm tall, its read-data pins span the lower 0.05 to
36.8 µm of its pin edge, and its clock pin sits at 83.7 µm. Two
arrangements were placed:

* Stacked: the three-high stacks stand in the outer columns and every
  second macro from the top is flipped, as in the base. The read pins of
  the top two rows meet at their boundary, and the third row's lie at its
  foot, 131 to 168 µm below that point.
* Middle: the three-high stacks stand in the inner columns, the top macro
  upright and the two below it flipped. The read pins of all three rows then
  face the middle row, at most 79 µm from its centre, and the third row's
  lie 84 to 121 µm below the top pair's meeting point.

We keep the middle arrangement. Its worst read pin lies 79 µm from the
middle row, against 168 µm from the meeting point in the stacked one, and
its placed slack at SS is better (+9.3 ps against −3.4 ps). Measured on
the placed blocks, the longest read-data wire is 163 µm in the middle
arrangement and 148 µm in the stacked one, because the placer moves part of
reference B's capture registers into the space below the two-high stack.
Run 022 gives both. Placed timing at SS, with scan flops, clock gates,
OCV and uncertainty, leaves no path class below zero, so no long path
called for an RTL change and the gather keeps its stages.

The halo and ring pins run down from the top of the core at the base's
pitch and alternating layers, each east pin at the offset and layer of its
west partner. The grid, taps, spare cells, clock gating, SRAM clock taps
and hold margin are the base's. The spares are sized by the same reach
rule, which gives 58 clusters. The derivative's floorplan script and
floorplan check are its own, so the base's stay as released.

Clock
~~~~~

The target is 320 ps of insertion at SS. The first tree is a copy of the
base's, with the SRAM clock pins hung on the register tree afterwards. It
reaches 356.4 ps at the slowest register (311.6 ps at the fastest, skew
44.8 ps), above the 330 ps at which the structure was to change and above
the 350 ps limit of the own check. The tree builder's own figures are 310
to 327 ps, against 272 to 292 ps in the base, for 13,365 sinks (11,713)
and 31.1 mm of tree wire (25.7 mm). The slowest registers hang three
levels below a leaf buffer near the north edge, and the root enters at
the north pin, so the tree runs to the centre of each half and back up.
The SRAM taps of the far macros land on tree nets up to 76 ps after their
registers, where the base keeps them about 40 ps ahead. The tree is to be
designed again at these causes before the derivative is closed.
