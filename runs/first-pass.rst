First pass to GDS
=================

The first routed database came from the committed flow of 1c6b5df (the trial
placement of 1f7332b, then ``make cts route NUM_CORES=8``). The ECO stage was
left out, because it repairs by sizing and buffering only and could not close
-4.8 ns, and ``make final`` was run on the routed database to get a GDS that
every sign-off check could read. This run is *route 1* and *final 1* in the runs
table.

Route 1
-------

================================== ============================ ============
Figure                             Slow corner                  Fast corner
================================== ============================ ============
Setup after the tree and repair    -0.32 ns                     2.46 ns
Hold after the tree and repair     0.05 ns                      0.05 ns
Setup at global route              -3.86 ns                     1.89 ns
Setup after repair at global route -3.67 ns (TNS -1,457)
Setup after detailed route         -4.81 ns (TNS -2,701)        2.19 ns
Hold after detailed route          -0.34 ns                     -0.21 ns
Routing violations, antennas       0, 0 after two rounds
Stage time                         tree 10 min, routing 188 min
================================== ============================ ============

The worst routed path ran through a two-pin net of 0.64 pF, from a gate at
x = 1,247 um to a log-pipeline register of lane 0 at x = 1,415 um::

   1    0.642    6.033    3.912   14.162 v g_lane[0].u_lane/_22283_/Y (sg13g2_nand2_1)
                 6.360    1.148   15.310 v g_lane[0].u_lane/g_log[1].u_log.stage1_table[1]$_DFF_P_/D

Its guides spanned 1,353 um by 418 um for pins 168 um apart. 374 nets had guides
that reach more than 200 um beyond the box of their pins. Their guides went around
the track table, which then lay in the middle of the band south of the corridor,
and in and out of the log pipeline tier of the accumulator slices, a solid block
of registers 40 rows deep whose logic had to sit outside it. The delay cells of
hold repair also drove long nets (``hold27018`` drove 0.67 pF with a 4.3 ns slew
on ``scan_en``), because nothing repaired slew after them.

Final 1 and the sign-off run
----------------------------

The netlist of final 1 failed to read in sign-off: a clock-tree buffer and its
net had the same name (``..._clock_delay25029``). The 18 nets were renamed in a
copy of the database, the final stage was run again, and then ``signoff run
signoff/penwortham_pid.toml -D stage=build/runA``. Items that did not fail:
``design``, ``size``, ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``equiv``,
``rtl``, ``placement``, ``macros``, ``grid``, ``routing``, ``antenna``, ``power``,
``ir`` (fed over all the TopMetal1 pins), ``parasitics``, ``corners``, ``sdc``,
``constrained``, ``exceptions`` and ``lvs`` (the SRAMs as the kit's black boxes).
Those checks failed only because their rows were still in ``signoff/pending``.
The real misses were:

============= ==================================================================
Check         Miss
============= ==================================================================
structure     7 constant outputs and 16 unread inputs that the interface defines
              (result bits 31:29, the OKAY responses, address bits 1:0, write
              data bits 31:24 and the strobes) were not listed under ``[[allow]]``
crossings     the shift-mode entry for the resets matched nothing, because the
              shift constraints time the resets as synchronous inputs
electrical    162 pins over the slew limit and 69 over the load limit at the slow
              corner, on the detoured nets
slack         slow setup -5.76 ns with 5% OCV, 2,620 endpoints; slow hold
              -0.34 ns, 25 endpoints
clocks        port skew 0.72 ns at ``u_argmax.entry_data[29]`` (at most 0.5), and
              two clock pins at 389 ps of slew at the typical corner (at most 150)
============= ==================================================================

DRC with the kit's decks took 10,902 s and found no violation (the command notes
that density was not checked). The whole run gave 89.0 mW on the workload, 0.10% of
static drop with the grid fed over all TopMetal1 pins, 0.98 ns of clock skew and
0.72 ns of port skew at the slow corner. ``runs/final1-signoff.txt`` holds its
verdict lines.

Fixes
-----

The track table was moved to the west edge beside the loader, the deep slice
tier got two rows of logic after every six registers, the route stage repairs
slew and load after hold repair, and the clock-tree buffers get net names of their
own (e30c63c). On the tree of that placement (*route 2*, stopped after global
route), the global-route capacity settings were compared in sessions of their own:

================================ ======== =========== =========
Metal2, Metal3, Metal4, Metal5   Detours  Slow setup  Slow TNS
================================ ======== =========== =========
0.65, 0.5, 0.15, 0.15 (route 1)  224      -4.06 ns    -516 ns
0.4, 0.4, 0, 0                   159      -2.31 ns    -330 ns
0.3 on every layer               n/a      stopped     n/a
================================ ======== =========== =========

Metal3 and Metal5 keep their full capacity in the corridor in the first two settings. The
third setting was stopped after 24 rounds of overflow removal.

Route 2 itself, with route 1's capacity settings, gave 237 detours and -4.25 ns at
global route. A channel of 160 um between the west edge and the track table, with
the ``s_axis`` pins in it, was judged by global routing of the placed database with
the second setting: 156 detours against 98 for the table at the edge, so it was
dropped. The track table still blocks Metal2 and Metal4 along 784 um, and at
its row 1,431 nets cross between the halves, 170 to 180 in every 100 um between
x = 800 and 1,300 um. The second setting was taken for route 3.

Route 3
-------

Route 3 is the flow of e30c63c on the RTL with the list limit of 399 (a0ccd9f).

================================== ====================== ============
Figure                             Slow corner            Fast corner
================================== ====================== ============
Setup after the tree and repair    -0.31 ns (TNS -5.5)    2.22 ns
Setup at global route              -3.90 ns (TNS -263)    2.56 ns
Detoured nets at global route      109
Setup after repair at global route -1.74 ns (TNS -63)     2.56 ns
Hold after repair at global route  0.06 ns                0.05 ns
================================== ====================== ============

The worst path at global route runs from lane 1's ``stream_ptr`` to the list SRAM's
``A_MEN`` through two gates that drive 0.16 and 0.19 pF, and the SRAM is clocked
0.95 ns before the register that launches it. The remaining detours all go around
the east end of the track table, between the loader below it and the north half
(``track_accepted`` alone is 24 of them). The detours inside the slices are gone.

Detailed routing ended with no violation, and two antenna rounds left none. The
ECO stage was left out again for lack of time, and the final stage ran on the
routed database. Sign-off ran every check but DRC and the record
(``runs/route3-signoff.txt``):

================================== ==================== ================ ===============
Figure                             Slow                 Typical          Fast
================================== ==================== ================ ===============
Setup with 5% OCV                  -2.41 ns (347)       0.89 ns          2.47 ns
Hold                               -0.007 ns (3)        -0.008 ns (2)    -0.036 ns
Shift mode setup, hold             22.76 ns, -0.012 ns                   hold -0.038 ns
Clock skew, port skew              0.55 ns, 0.29 ns
Clock slew                                              281 ps (3 pins)
================================== ==================== ================ ===============

Routing, antennas, the grid, LVS, power (87.1 mW), IR drop (0.094%, fed only at the
chip's assumed TopMetal2 crossings), structure and crossings passed. The worst
setup path runs from ``u_sequencer.pass_start`` into lane 0's ``flip_pipe_valid``.
``measure.tcl`` gives 0.57 ns of skew over 7,048 ``clk`` registers at the slow
corner (2.71 to 3.27 ns), 0.07 ns over the 111 ``lite_clk`` registers, and 46.9% of
the core outside the SRAMs in standard cells (60,899 cells). The scan shift
simulation passed all eight chains on the final netlist, and the four-state check
failed on ``scan_out[0]`` and ``scan_out[4]``, as the chains of this placement end
on registers whose clear comes from data (fixed in faac673).

================================== ============ ============
Figure                             Final 1      Route 3
================================== ============ ============
Detours at global route            374          109
Slow setup, sign-off               -5.76 ns     -2.41 ns
Failing setup endpoints            2,620        347
Slow hold, sign-off                -0.34 ns     -0.007 ns
Pins over slew, load (slow)        162, 69      42, 20
Clock skew, port skew (slow)       0.98, 0.72   0.55, 0.29 ns
Wire length                        4.27 m       3.82 m
Routing time                       188 min      202 min     
================================== ============ ============
