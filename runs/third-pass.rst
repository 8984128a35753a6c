Third pass: the ECO stage on run 4, wire load and the track table
===================================================================

ECO stage on run 4 (eco 2)
--------------------------

Run 4's routed database went through the ECO stage of 36ba8d9 with sign-off's
extraction of run 4 (``SIGNOFF_PARASITICS``, 6 threads), then the final stage and
sign-off without the RTL checks:

================================== ==============================================
Step                               Slow corner
================================== ==============================================
Read from sign-off's SPEF          -3.223 ns, hold -0.252 ns
Slew and load repair               37 slew, 61 load violations; 44 buffers, 7 resized
Setup repair                       375 endpoints; 35 buffers, 133 resized
Hold repair                        226 endpoints; 8 hold buffers
After repair (estimate)            -0.603 ns (TNS -0.64), hold 0.068 ns
Nets routed again                  1,017 (437 new or resized cells)
Antenna rounds                     12 nets, then 1, 1 and 0
Stage time                         2 h 29 min
================================== ==============================================

At sign-off it misses slow setup by 0.92 ns (28 endpoints, TNS -3.5 ns), against
3.22 ns without the stage. Hold in func mode is met, and shift mode misses by 29 ps
on ``lite_rst_n`` into its synchroniser. 17 pins remain over the load limit
(``u_sequencer.flip_begin[8]`` drives 345 fF) and 3 over the slew limit. DRC with
the main decks, LVS, antennas, IR drop, power, equivalence and gate-level
simulation passed. The stage's estimate was 0.3 ns better than sign-off, because
the nets that it routed again were estimated with the platform's wire capacitance
(below). Two of its detailed-route iterations ran on one thread for 51 and 19
minutes.

Where the wire load went
------------------------

Run 4's placement estimate and sign-off's slow extraction were compared net by net.
Over the whole design the extraction is 18% above the estimate, but 207 nets carry
more than twice their estimate and 30 fF more, 31 pF in all. 193 of them have pins on
both sides of the track table, which lay flush with the west edge from x = 17.8 to
802 um. Nothing but Metal5 crosses a macro, and Metal5 runs east to west here, so
every such wire went round the table's east end. One hold buffer and its load sat
289 um apart and were joined by 1,480 um of wire::

   net23948   est   50.3 fF   spef  326.4 fF   pins 2
   guides     x 79 .. 842 um, y 504 .. 655 um

Global routing knew the detours, yet repair at global route left run 4 at -0.55 ns
and detailed routing ended at -2.34 ns. The platform's layer capacitances explain
most of it. A least-squares fit of sign-off's extraction of run 4 over the routed
lengths of 26,537 nets gives these values at nominal RC (sign-off's slow corner is
1.12 times, its fast corner 0.88 times):

========= ==================== =====================
Layer     Platform (fF/um)     Extraction (fF/um)
========= ==================== =====================
Metal2    0.169                0.146
Metal3    0.183                0.186
Metal4    0.166                0.143
Metal5    0.086                0.181
========= ==================== =====================

The fit's median error is 11% a net. The long detours ran on Metal5, where the
estimate held less than half the load.

Run 5
-----

Run 5 is the flow of c4b5efe on the RTL of dde6739. It changes five things:

* The outline is held at the frozen 2,090.88 x 1,393.92 um. Run 4 had been sized
  again from dde6739's cells to 2,098.08 x 1,398.72 um; the floorplan check now
  compares the die with ``DIE_WIDTH`` and ``DIE_HEIGHT``.
* ``wire_rc.tcl`` sets the fitted capacitances for each corner on top of the
  platform's values, for every stage that estimates.
* The track table starts 120 um from the west edge, so wires between the halves can
  pass either end.
* New cells no longer join slices one row tall. The tree's legalization stopped on
  DPL-0017 when a clock buffer joined a list slice, since the slice then had no
  room for its register once the placer padded both.
* The ECO stage scales the route stage's extraction by 1.12 and 0.88 for the slow
  and fast corners, as sign-off does, in place of reading the nominal SPEF for both.

=============================== ======================= =======================
Figure (slow corner)            Run 4                   Run 5
=============================== ======================= =======================
After the tree and repair       +0.003 ns               +0.004 ns
At global route, before repair  -1.36 ns (TNS -60)      -3.70 ns (TNS -231)
Detours over 200 um             120                     139
Longest detour                  866 um                  512 um
After repair at global route    -0.55 ns (TNS -3.3)     -0.40 ns (TNS -0.41)
After detailed route            -2.34 ns (nominal SPEF) +0.27 ns (nominal SPEF)
Route stage                     125 min                 128 min
ECO stage                       not run                 41 min, 393 nets
Sign-off setup                  -3.22 ns (369)          -0.099 ns (4)
Sign-off hold, func             -0.25 ns (46)           +0.042 ns
Sign-off hold, shift            not read                -0.034 ns (1)
Slew and load pins              68 and 40               0 and 1
Clock slew, typical             156 ps                  113 ps
Port skew, slow                 0.61 ns (188 over)      0.55 ns (16 over)
=============================== ======================= =======================

The estimate at global route is now worse than the routed result rather than much
better, and the repair there works on real load. The channel split the detours
between the two ends (65 east, 74 west) and shortened the longest, but did not cut
their number. DRC with the main decks (1,325 s), LVS (1,219 s), antennas, IR drop
(0.10%), power (86.9 mW), equivalence and gate-level simulation passed. Run 5 has
62,031 cells and fills 59.8% of the core.

What is left on run 5:

* Setup: 4 endpoints, worst ``u_loader.track_present[20]`` to
  ``g_lane[0].u_lane/candidate_stop[0]`` at -0.099 ns.
* Hold in shift mode: ``lite_rst_n`` to ``u_lite_reset_sync.sync_first`` at -34 ps
  (fast). The flow times func mode only, where this path holds.
* Load: ``u_track_table.u_sram.u_macro/A_DOUT[34]`` drives 67.8 fF (limit 64 fF).
* ``scan_in[6]`` reaches a flip-flop without an input buffer. The inputs are buffered
  before the chains are stitched, when the scan inputs have no load. In run 4 hold
  buffers happened to stand there. The place stage now buffers each scan input after
  stitching (22a996d); a placement with it gives each scan input a buffer, and no layout has been routed with it yet.
* Port skew at the slow corner: ``u_hit_pipe.stage_data[95]`` is clocked at 3.47 ns
  against a mean of 2.92 ns. The hit pipe's registers sit at the ends of the
  corridor, at the far leaves of a ten-level tree behind 1.2 ns of root delay.

Sign-off ran without ``lock``, ``design``, ``bench``, ``coverage``, ``mutants`` and
``rtl``, whose inputs did not change, and with the main decks only.

The project's own checks (``make signoff-checks``) passed on run 5: the scan shift
through all 8 chains, the four-state check (38 of 38), ``measure.tcl`` at both corners
and the slice check. The four-state check also passed 38 of 38 on run 4's netlist,
the first with the stitching of faac673, where route 3's had left ``scan_out[0]`` and
``scan_out[4]`` unknown after reset.

A second round of the ECO stage was tried on a copy of run 5, with its ECO database
standing in for the routed one and sign-off's extraction of run 5. The slew and load
repair stopped at once::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_lane\[1\].u_lane/place20161/X' and net 'g_lane\[1\].u_lane/net20161'

The stage's own global route did not cover that net on this database. It has not been
looked into further, so run 5 has had one ECO round.

make signoff from a clean checkout
----------------------------------

``make signoff NUM_CORES=8`` ran on a clean clone of f9a410a with an empty build
folder (``runs/clean-signoff.txt``). That commit still sized the die from the cells
and read the platform's wire capacitance, so its layout repeats run 4 up to detailed
routing, figure for figure. It took 5 h 4 min (18,257 s):

================================== ==========================
Step                               Time
================================== ==========================
Synthesis to placement             9 min
Clock tree                         6 min
Route stage                        149 min
ECO stage, own extraction          109 min
Final stage and views              4 min
Sign-off (8 jobs) and own checks   27 min
================================== ==========================

The verdict was ``SIGNOFF FAIL``: 25 checks passed, ``antenna`` and ``record``
failed, and ``slack``, ``clocks`` and ``electrical`` were open. Slow setup missed by
0.69 ns on 155 endpoints, between eco 2's 0.92 ns and run 4's 3.22 ns. The ECO stage
ended with two antenna violations after its three rounds, and sign-off found a ratio
of 586 on one of them (limit 200). ``record`` compares the figures with
``runs/signoff.csv``, which holds route 3's, so it fails on every new layout until a
``--record`` run on that layout. The scan shift, four-state, measurement and slice
checks passed. DRC with the main decks took 1,473 s and LVS 1,376 s.
