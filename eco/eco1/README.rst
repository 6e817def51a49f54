ECO 1: no pass-through at conf_hi = 255
=======================================

In the frozen design a pixel with ``conf >= conf_hi`` passes through, so a
pixel of full confidence (``conf = 255``) can never be blended. ECO 1 gives
``conf_hi = 255`` the meaning that no pixel passes through. Every pixel is
then mixed by the first two rows of the ramp, and with ``conf_lo = 255`` as
well the output is the blend. Every other value of ``conf_hi`` and every
other field keeps its meaning (specification, Blend and mix, ECO 1).

``eco1.patch`` holds the change for the RTL, the model, the case generator,
the generated case and the testbench. ``make eco1-source`` copies ``rtl``,
``tb``, ``model`` and ``tests`` to ``build/eco1/source`` and applies the
patch there, and the sign-off configurations of ECO 1 run on that copy.


Changes
-------

===========================  ===================================================
file                         change
===========================  ===================================================
``rtl/mbc_sched.sv``         the pass flag of stage 2 also needs
                             ``cfg_conf_hi != 255``
``model/mbc_model.py``       ``mix_weight`` gives no pass-through at
                             ``conf_hi = 255``
``model/test_mbc_model.py``  the ramp at ``conf_hi`` 255 and 254, the blend at
                             ``conf_lo = 255``, the clip, and every
                             ``conf_hi`` below 255 against the old rule
``model/gen_cases.py``       writes the new case ``pass_off``, sharing the frame
                             writer of ``cfg_change``
``tests/cases/pass_off``     generated, new
``tb/mbc_tb.sv``             ``append_case`` loads a further case behind the one
                             in use, and the ring test runs on into ``pass_off``
===========================  ===================================================


New case
--------

``pass_off`` holds four frames of one band at REACH 3, with ``fid`` 2, 3, 0
and 1, so that they follow the two frames of ``cfg_change`` without a
restart. Each frame has its own configuration, listed in ``cfg_frames.hex``.
All four keep the other fields of ``cfg_change``'s second configuration
(``phase`` 200, ``weight_a`` 60, ``tap_conf`` 90, taps 2, 3, 1, 0, 3, 2, 1, 1):

=====  =======  ===========  ===========  ==============  ==========  ==========
frame  ``fid``  ``conf_lo``  ``conf_hi``  ``conf_slope``  cw at 255   cw at 254
=====  =======  ===========  ===========  ==============  ==========  ==========
2      2        127          255          32              255         254
3      3        127          254          32              pass        pass
4      0        255          255          32              0           0
5      1        254          255          255             15          0
=====  =======  ===========  ===========  ==============  ==========  ==========

Frame numbers count from the start of the ring test. Each frame covers one
part of the change:

* Frames 2 and 3 give ``conf`` 255 and 254 at ``conf_hi`` 255 and 254.
* Frame 2 also clips the ramp. At ``conf = 255`` it reaches exactly 256 and
  gives 255, while ``conf = 254`` gives 254.
* Frame 4 has ``conf_hi = conf_lo = 255``, so every group is the blend.
* Frame 5 has ``conf_lo = 254``, so only ``conf = 255`` is mixed.

Every even group and the last group of each row have ``conf = 255``. The
other groups cycle through the bounds of the ramp and the tap table (0, 1,
30, 31, 89, 90, 126 to 129, 159, 160, 200, 252 to 255). The interpolated
pixels lie half the range away from the references, so each step of the mix
weight changes the output. Weight 255 then differs from pass-through by one
or two codes, where a natural interpolated pixel would often give the same
value.

The generator checks that a frame run with the configuration of the frame
before or after it, or with the decoy below, would differ from the expected
output within every two groups and in its first and last group. A frame
that mixed two configurations therefore cannot match. It also checks the
last group of ``cfg_change``'s second frame against the first configuration
of ``pass_off``.


Testbench
---------

The case runs in the ring test (run ``test=ring``), which now appends
``pass_off`` to ``cfg_change`` and plans six frames. After its checks of
``cfg_change``'s two frames, the test does the following:

* A ring reset in frame 1 clears ``update_lost``. The read-back must give the
  default configuration and ``frame_locked`` alone.
* In each frame from 1 to 4, the vectors are held at the next frame's
  ``sof``. A decoy (the next configuration with bit 0 of ``conf_hi``
  inverted) is written with an update, then the next configuration replaces
  it with a second update. The crossing is idle at both.
* The read-back must show the new configuration with ``cfg_waiting`` and
  ``frame_locked`` set and ``update_lost`` clear. The test fails if the
  updates took the output to within one row of the frame's end.
* 400 groups into the new frame, the read-back must show ``cfg_waiting`` and
  ``update_lost`` clear.

``conf_hi`` thus goes from 160 to 255 (frames 1 to 2), back to 254 (2 to 3)
and to 255 again (3 to 4), each update after an accepted ``sof`` with the
crossing idle. Every output beat is compared with the case, so each frame
must match the model for exactly the configuration that applies to it.

On the frozen RTL the ring test fails at the first group of frame 2 (beat
5120, ``conf = 255``), which passes through instead of being mixed. By the
model, frames 2, 4 and 5 each differ from the frozen rule in 1,362 of 2,560
groups (every group with ``conf = 255``), and frame 3 in none.


Existing cases
--------------

No expected value of an existing case changes. The patched generator
writes all ten existing cases again, byte for byte the same, and no
configuration in them has ``conf_hi = 255`` (they use 160, 192, 220 and
240). The configurations that the testbench itself sends to the core (the
decoys of the ring and core reset tests, and the ring's defaults) have
``conf_hi`` 160 or 192. The unpatched block and pair testbenches pass on the
patched RTL.


Open items
----------

* Near the top of the range only ``conf_hi`` 254 and 255 run with traffic.
  A decoder that also took one of 253, 251, 247, 239, 223, 191 or 127 for
  255 would pass the testbench. The model's unit test covers every value of
  ``conf_hi``, but the testbench does not.


Views
-----

``views/`` holds the hand-off views of the patched block (LEF, Liberty at
SS, TT and FF, pin order), written by ``make eco1-views`` with the scripts
that write the base's views, so that their first line names those scripts.
``make eco1-views-commit`` copies them here, and the ``rebuilt`` check of
``signoff/mbc_eco1.toml`` holds them to a rebuild. The LEF and the pin order
equal the base's.
