Second pass: sign-off record, ECO stage and the flip look-up
============================================================

Sign-off record of route 3
--------------------------

Route 3 (the flow of e30c63c on the RTL of a0ccd9f, final stage without the ECO
stage) went through a whole ``signoff run --record`` with the kit's decks
(``runs/route3-record.txt``, ``runs/signoff.csv``). The func mode now holds
``scan_en`` at 0 (36ba8d9), which takes the 7,292 endpoints that only ``scan_en`` reaches out of
the func mode and leaves them to shift mode. The worst path is unchanged, and 73
fewer endpoints fail:

================================== ==================== ====================
Figure                             Route 3, first run   Route 3, record run
================================== ==================== ====================
Slow setup, func                   -2.41 ns (347)       -2.41 ns (274)
Slow setup TNS, func               -157.7 ns            -138.8 ns
Endpoints timed in func            22,078               14,786
================================== ==================== ====================

Every check but ``slack``, ``clocks`` and ``electrical`` passed, and those three
are on the pending list. DRC with the kit's main and extra rules passed in 9,984 s,
LVS in 1,380 s. The verdict was ``SIGNOFF OPEN``.

ECO stage on route 3
--------------------

The ECO stage had never run on a routed database. It ran on a copy of route 3
with sign-off's own extraction for each corner (``SIGNOFF_PARASITICS``, 6 threads).
On the worst path a ``nand4_1`` drove 124 fF of wire with a 2.2 ns slew. Its net
left (802, 692) um for (795, 499) um, on either side of the track table's east end,
and its guides ran east on Metal5 to x = 979 um before turning back. Slew repair
was therefore put ahead of timing repair. The stage's own figures:

================================== ======================
Step                               Slow corner
================================== ======================
Read from sign-off's SPEF          -2.415 ns, hold -0.007
Slew and load repair               40 slew, 36 load violations; 34 buffers
Setup repair                       185 resized, 39 buffers
Hold repair                        63 hold buffers
After repair (estimate)            -2.334 ns (TNS -76.7), hold 0.061
Nets routed again                  826 (362 new or resized cells)
Detailed route                     98 min, 0 violations
Antennas                           9 nets, 19 diodes, then routed again
================================== ======================

The run was stopped in the antenna round's detailed route, before it wrote
``7_eco.odb``, so no sign-off figure exists for it. It showed that sizing and
buffering reach little here. The worst paths were structural, as below. The
detailed route took 98 minutes for 826 nets because two of its iterations ran on
a single thread for 48 and 16 minutes on the last 60 violations.

The flip's own look-up
----------------------

The worst setup paths of route 3, read from sign-off's ``setup.rpt``, were::

   u_sequencer.pass_start  -> g_lane[0].u_lane/flip_pipe_valid[1]   -2.41 ns
   u_sequencer.pass_start  -> g_lane[0].u_lane/candidate_stop[7]    -1.88 ns
   u_sequencer.flip_start  -> g_lane[1].u_lane/upd_done             -2.10 ns

All of them went through the lane's one track multiplexer. ``pass_start`` chose
the walk's source ahead of the 32-bit lowest-bit chain, and ``flip_start`` chose
between the walk's and the flip's one-hot select ahead of the multiplexer, the
stop comparison and ``flip_full``. The walk's look-up is idle during a flip, since
a flip starts only after every lane has drained. In dde6739 the flip has a
look-up of its own, and the lowest set bit of each walk source is found before
``pass_start`` chooses. The bench figures are unchanged (pass 584, event 5,129,
lane mix 999 cycles), and synthesis gives about 1,200 more cells.

The mutation run on that RTL left bit 7 of a list end stuck at 0 in the flip's
look-up. A new event in ``corners`` flips lane-0 track 32 from entries 150 to 158,
so that lane-1 track 33 flips in pass 2 only when the update is skipped. The bench
catches that mutant with 3 mismatches, and the mutation run catches 29 of 30
(18 of 20 in the control logic). The survivors and their reasons are in
``tb/mutants.rst``.

Run 4
-----

Run 4 is the flow of 36ba8d9 on the RTL of dde6739, ``make place cts`` with 4
threads and ``make route`` with 8. It was finished without the ECO stage
(``7_eco.odb`` copied from ``6_route.odb``, then ``make final``), and sign-off ran
every check but DRC, the bench group, ``rtl`` and the record
(``runs/run4-signoff.txt``). Its layout is in ``runs/run4-routed.png``.

================================== ====================== ======================
Figure                             Route 3                Run 4
================================== ====================== ======================
Setup after the tree and repair    -0.31 ns (TNS -5.5)    0.003 ns (TNS 0)
Hold after the tree and repair     0.05 ns                0.053 ns
Setup at global route              -3.90 ns (TNS -263)    -1.36 ns (TNS -60.2)
Detours over 200 um                109                    120
Setup after repair at global route -1.74 ns (TNS -63)     -0.55 ns (TNS -3.3)
Hold after repair at global route  0.06 ns                -0.12 ns (TNS -0.7)
Detailed route, main pass          91 min                 49 min
Route stage, with antenna rounds   202 min                125 min
Setup after detailed route (flow)  -1.98 ns (TNS -69.5)   -2.34 ns (TNS -66.1)
Hold after detailed route (flow)   -0.045 ns              -0.27 ns
Slow setup, sign-off               -2.41 ns (274)         -3.22 ns (369)
Slow hold, sign-off                -0.007 ns              -0.25 ns (46)
Pins over slew, load (slow)        42, 19                 68, 40
Port skew (slow)                   0.29 ns                0.61 ns
Clock slew (typical)               281 ps (3 pins)        156 ps (1 pin)
Antenna nets (sign-off)            0                      1 (ratio 210, limit 200)
================================== ====================== ======================

The worst endpoint after repair at global route is lane 0's ``upd_done``, which
``flip_start`` still reaches through ``flip_full``. At sign-off (an own OpenSTA run
on sign-off's database and SPEF, with ``scan_en`` held at 0) the paths of the split
multiplexer improved, and the loader's clock-gate enables got worse:

============================================= ============ ============
Failing group, slow corner                    Route 3      Run 4
============================================= ============ ============
``pass_start`` to the flip registers          -2.41 ns     none
``flip_start`` or ``flip_track`` to the flip  -2.10 ns     -1.29 ns
``pass_start`` to ``candidate_stop``          -1.88 ns     -0.79 ns
Loader ``beat_lane`` to the list-end gates    -1.29 ns     -3.22 ns
Log units' first stage                        -0.67 ns     -0.72 ns
============================================= ============ ============

The worst path now runs from the loader's
``beat_lane[0]`` into the clock-gate enables of the per-track list ends, through
weak gates that detailed routing left on long nets::

   4  262.0  3.339  2.586   8.659 ^ _12713_/Y (sg13g2_a22oi_1)
   3  207.5  1.782  2.614  11.274 v _12948_/Y (sg13g2_inv_1)
   1   64.4  0.987  0.915  13.703 ^ _13229_/Y (sg13g2_o21ai_1)
                                   -3.223   slack (VIOLATED)

Setup fell from -0.55 ns after repair at global route to -2.34 ns after detailed
route, more than on route 3 (-1.74 to -1.98 ns). The 68 slew pins sit on the same
nets, so their wires came out far longer than their global routes. The fix is the
ECO stage's slew and load repair on the routed database, which has not yet
finished on any layout, followed by a comparison of routed and global-route
lengths on those nets. The hold misses (up to 0.25 ns, into the list-end
registers' scan inputs) and port skew are ECO work as well. One net of lane 1
kept an antenna ratio of 210 after three repair rounds.

LVS, IR drop, power, routing, equivalence and gate-level simulation passed on run 4.
Not run on run 4: DRC, the ECO stage, the bench group (run on the same RTL in its
own run) and the project's own post-layout checks.
