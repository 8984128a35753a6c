Longest two-lane pass
=====================

The plan gave the lane mix of ``lanemix`` (each lane holding, in track order, the
list at the limit, one list of 108, five one-entry lists and empty tracks) as the
longest pass, at 999 cycles. Putting the 108-entry list ahead of the list at the
limit gives one cycle more.

Each layout below is one event of 64 tracks with lane 1 empty, written with the
generator's ``Event`` class (seed 11, backgrounds and yields as in ``lanemix``) into
a scratch case folder, and run on the bench binary of the sign-off ``bench`` check
on 16b269c (the RTL of release 1.2) as ``+test=lanemix +period_ns=8``. The 399-entry
list is flipped in pass 1 in every event (``THRESHOLD`` 0x800000, ``PASS_LIMIT`` 2).
The figure is ``PASS_CYCLES`` as the bench reads it.

======================================= ===== =================
Lane 0, in track order                  *H*   Longest pass
======================================= ===== =================
108, 399, 1, 1, 1, 1, 1                 64    1,000 cycles
108, 399, 1, 1, 1, 1, 1                 63    999 cycles
399, 108, 1, 1, 1, 1, 1                 64    998 cycles
399, 108, 1, 1, 1, 1, 1                 63    999 cycles
======================================= ===== =================

Every event returned the model's words (``BENCH PASS``). The first layout meets the
1,000-cycle bound with no margin. No wider search was run, so a longer two-lane
pass is not ruled out. The three-lane build was not run.
