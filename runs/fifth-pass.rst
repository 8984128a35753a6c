Fifth pass: the last slew miss, and sign-off from a clean checkout
==================================================================

Run 7e (the flow of 623454e) met setup, hold, port skew and every deck at sign-off,
and missed one electrical item. This pass found why the ECO stage left it, put a
fix into the stage, tried it on run 7f's routed database (run 7h), and then ran
``make signoff`` from a clean checkout.

The slew at lane 0's list ``A_REN``
-----------------------------------

Sign-off's report of run 7e and run 7f (``electrical``, slow corner)::

   Pin                                        Limit        Slew       Slack
   g_lane[0].u_lane/u_list.u_macro/A_REN    0.595200    0.603060   -0.007860 (VIOLATED)

The limit is the SRAM's own (``max_transition`` of 0.5952 ns on every input of
``RM_IHPSG13_1P_512x64_c2_bm_bist`` at the slow corner). The pin's driver and the
stage ahead of it, from the slow corner with run 7f's sign-off extraction::

   Cap    Slew   Delay    Time   Description
   0.06    1.12   1.01    7.93 ^ g_lane[0].u_lane/_24573_/Y (sg13g2_nor3_1)
           1.12   0.01    7.94 ^ g_lane[0].u_lane/_24574_/C (sg13g2_nor3_1)
   0.02    0.34   0.45    8.39 v g_lane[0].u_lane/_24574_/Y (sg13g2_nor3_1)

(the falling edge; the rising edge at the pin is the 0.603 ns one). The ECO stage's
``repair_design``, with a 20% slew margin, reported the miss and four more pins
past the margin, and then changed nothing in either round::

   [INFO RSZ-0034] Found 5 slew violations.

Its log shows 0 resized and 0 buffers over 61,783 nets. The slew at the pin comes
mostly from the 1.12 ns at the driver's input, which the resizer's driver sizing
does not weigh, and no wire is long enough for it to buffer. Tried by hand on run
7f's final database: ``nor3_1`` to ``nor3_2`` at ``_24573_`` gave 0.578 ns, and at
``_24574_`` (the driver) 0.344 ns.

The fix (74ab3c5): after each ``repair_design``, the ECO stage reads every net into
a macro input, and every net with a pin over its limit, from ``report_check_types
-max_slew``. The driver of each pin past 80% of its limit goes up one drive
strength, for up to three rounds; a driver with no larger size (the list's address
drivers are ``o21ai_1``) gets a ``buf_4`` beside it that drives the net's loads. A
report line that does not parse stops the stage. A pin past 80% also starts the
stage when setup, hold and the limits are met.

Run 7h
------

Run 7h is run 7f's routed database (``7_eco``) taken as the routed input of the
ECO stage of 74ab3c5, with run 7f's sign-off extraction, and then the final stage.
It was assembled by hand, as runs 7e and 7f were. The stage's own lines::

   eco: 1 slew and load violations, 5 pins past 80% of their slew limit
   eco: g_lane[0].u_lane/u_list.u_macro/A_ADDR[0] at 0.5298 ns (limit 0.5952 ns): g_lane\[0\].u_lane/_22809_ (sg13g2_o21ai_1) gets buffer eco_func_slew_buf_0
   eco: g_lane[0].u_lane/u_list.u_macro/A_ADDR[1] at 0.5221 ns (limit 0.5952 ns): g_lane\[0\].u_lane/_22800_ (sg13g2_o21ai_1) gets buffer eco_func_slew_buf_1
   eco: g_lane[0].u_lane/u_list.u_macro/A_ADDR[8] at 0.4829 ns (limit 0.5952 ns): g_lane\[0\].u_lane/_24563_ (sg13g2_o21ai_1) gets buffer eco_func_slew_buf_2
   eco: g_lane[0].u_lane/u_list.u_macro/A_REN at 0.6031 ns (limit 0.5952 ns): g_lane\[0\].u_lane/_24574_ from sg13g2_nor3_1 to sg13g2_nor3_2
   eco: g_lane[0].u_lane/u_list.u_macro/A_MEN at 0.4779 ns (limit 0.5952 ns): g_lane\[0\].u_lane/_24575_ from sg13g2_a21oi_1 to sg13g2_a21oi_2
   eco: slew round 2, 0 pins past 80% of their limit
   eco: 5 new or resized cells
   eco: 12 nets to route again
   eco: 0 routing violations, 0 antenna violations after 0 antenna rounds

Slew at the slow corner, each read with the run's own sign-off extraction:

=============================== ============ ============
Pin of lane 0's list SRAM       Run 7f (ns)  Run 7h (ns)
=============================== ============ ============
``A_REN`` (limit 0.5952)        0.6031       0.3325
``A_MEN``                       0.4779       0.3848
``A_ADDR[0]``                   0.5298       0.0798
``A_ADDR[1]``                   0.5221       0.0838
``A_ADDR[8]``                   0.4829       0.0805
Pins over a slew limit          1            0
=============================== ============ ============

Sign-off on run 7h (``--only`` the layout and timing checks, as for runs 7e and 7f;
``runs/run7h-signoff.txt``) passed 21 of 22 checks. ``electrical`` passed all 20 of
its items and failed only on its pending row, which nothing failed under any more,
so the row was removed. Setup +0.185 ns and hold +0.022 ns, as in run 7f.

The rtl check
-------------

The rtl check (the final netlist against the RTL) had last run on the clean
checkout of f9a410a, where it passed. Run on run 7h (``--only rtl``, 132 s) it
failed::

   fail registers: 748 of 7207 registers' next states differ from the RTL: u_loader.last_start[0][0],
     u_loader.last_start[0][1], u_loader.last_start[0][2], u_loader.last_start[0][3], u_loader.last_start[0][4] and 743 more
   fail macros: 36 of 1470 macro inputs differ from the RTL: u_track_table.u_sram.u_macro/A_ADDR[0], ...
   note: 90 registers of the RTL have no partner: g_lane[1].u_lane.upd_delta[30], ...
   note: 21 registers of the final netlist have no partner: u_loader.have_track[0][1], u_loader.last_start[0][10], ...

Run 7h's netlist is the current RTL's: a clean synthesis of main gives the same
``synth.v`` apart from the source paths in its attributes. The cause is in the
register names. With implicit memories, Yosys took the small unpacked arrays as
memories and merged their elements into wide words before mapping them to
registers, so the loader's ``last_start [LANES]`` became one word of 18 live bits,
``last_start[0][0]`` to ``last_start[0][17]``, of which bit 9 is lane 1's bit 0.
The check paired registers by these names (``last_start[0][9]`` with the RTL's
lane 0 bit 9), found them different, and everything that reads them differed or
stayed unpaired. The lane's ``delta`` and ``delta_sum`` and the argmax's ``gain``
were merged the same way.

Two forms were tried on a floorplan of the new netlist, with the check alone
(``--only rtl``):

=========================================== ============ ============== ===========
Synthesis                                   Differ       Not decided    Verdict
=========================================== ============ ============== ===========
Implicit memories (run 7h's netlist)        748 + 36     122            fail
``--no-implicit-memories`` alone            236 + 12     117            fail
``--no-implicit-memories`` and names        0            0              pass, 62 s
=========================================== ============ ============== ===========

Without implicit memories each array is one vector, named by its bits
(``pipe_first[9]`` for element 1 of ``pipe_first[1:10]``), which still collides
with the RTL's element names for arrays of one-bit elements. ca56545 therefore
also renames each such register after its element, ``<array>[element][bit]``:
``flow/scripts/array_names.py`` takes each array's first element, element count
and width from a read of the RTL with memories on, and maps bit ``j`` of the
vector to element ``first + count - 1 - j / width`` (slang puts the left element in
the top bits, and every array of the RTL runs upwards). It renamed 1,120 registers
of 29 arrays; equiv passed on the same floorplan. The netlist changes (flip-flops
with a synchronous reset, where the memories had none), so the flow runs again
from synthesis.

Run 8: ``make signoff`` from a clean checkout
----------------------------------------------

Run 8 is ``make signoff`` (``NUM_CORES`` = 8) on a clean clone of ca56545 with an
empty build folder: the synthesis of ca56545, and the flow of 74ab3c5 from the
floorplan on. It took 107 min 37 s (05:04:41 to 06:52:18 UTC) and ended with::

   SIGNOFF PASS penwortham_pid: 30 passed; not applicable: frozen, rebuilt, levels, faults

followed by all seven own checks: the scan shift through every chain, the
four-state check, ``measure.tcl`` at the slow and fast corners, the slice check and
the Liberty check at both corners (``runs/run8-signoff.txt``).

The stages' own figures on the way:

=============================== ======================== =========================
Stage                           Slow setup (ns)          Hold (ns)
=============================== ======================== =========================
Clock tree, after repair        +0.001                   +0.051
Global route, before repair     -0.896 (842 endpoints)   -0.059
Global route, after repair      -0.422 (299 endpoints)   +0.054
Detailed route, extracted       -0.067 (one endpoint)    -0.138
ECO, func round, after routing  +0.295                   +0.026
Sign-off                        +0.055                   +0.015 (fast, shift)
=============================== ======================== =========================

Repair at global route stopped at -0.422 ns on the sequencer's 64 track-gain
registers, which a weak ``a21oi_1`` reached over 0.11 pF (1.47 ns of slew) in the
route stage's estimate. After detailed routing, the route stage's extraction left
one endpoint at -0.067 ns, and the ECO stage's func round (route stage's extraction, scaled per corner)
repaired the last endpoint and the hold misses with 239 new or resized cells and
482 rerouted nets, 0 router and 0 antenna violations after one antenna round. Its
slew repair sized or buffered the drivers of three SRAM inputs.

Sign-off's worst setup path (``runs/run8-paths.txt``) runs from the loader's
``track_present`` through lane 1's walk to ``candidate_end``, +0.055 ns. It carries
three hold delay cells (``dlygate4sd3_1``, 2.0 ns in all) from hold repair; setup is
met with them, and why hold repair chose this path's gates was not looked into.

============================= ============================== ==============================
Figure                        Run 7e (623454e, stage by      Run 8 (clean checkout,
                              stage)                         ca56545)
============================= ============================== ==============================
Slow setup                    +0.096 ns                      +0.055 ns
Hold                          +0.022 ns                      +0.015 ns
Port skew, ``clk``, slow      0.285 ns                       0.398 ns
Clock slew, typical           99 ps                          96 ps
Slew at lane 0's ``A_REN``    0.603 ns (limit 0.595)         under 0.454 ns (worst input,
                                                             ``A_ADDR[0]``)
``rtl`` check                 fails (run 7h's netlist)       passes, 6 of 6
Cells after routing           61,730                         61,914
Logic cells (no buffers)      43,220                         43,519
Power, typical, workload      87.7 mW                        87.3 mW
Static drop, VDD              0.075%                         0.082% (0.98 mV)
Lines, branches covered       99.8%, 99.6% (9c24026)         99.80%, 99.61%
Mutants caught                29 of 30, 18 of 20 (9c24026)   29 of 30, 18 of 20
Verdict                       SIGNOFF FAIL (electrical)      SIGNOFF PASS
============================= ============================== ==============================

``measure.tcl`` on run 8:

============ ========== ============================ ============================
Clock        Registers  Slow corner, min/mean/max    Fast corner, min/mean/max
============ ========== ============================ ============================
``clk``      7,048      2.671 / 3.024 / 3.451 ns     1.245 / 1.395 / 1.572 ns
``lite_clk`` 111        3.556 / 3.576 / 3.619 ns     1.521 / 1.531 / 1.551 ns
============ ========== ============================ ============================

The Liberty check held 120 figures of each model to flat timing within 30 ps; the
largest differences were 28 ps at the slow corner and 11 ps at the fast one.

Release 1.0
-----------

``signoff run --record`` on run 8 (11 min 41 s, ``SIGNOFF PASS``, 29 passed with
``record`` not applicable) wrote run 8's figures into ``runs/signoff.csv``. 4cceb53
then committed run 8's abstract and timing models in ``release/1.0/`` and listed
them under ``[[rebuilt]]``. On a checkout of 4cceb53 with run 8's build folder, every
stage's inputs were unchanged, so ``make signoff`` ran only sign-off and the own
checks (14 min 39 s): ``SIGNOFF PASS``, 31 passed, with ``rebuilt`` 3 of 3, and all
eight steps passed. ``signoff run --release`` then gave ``SIGNOFF PASS``, 31 passed
(11 min 38 s), with the same figures as run 8 (``runs/release-1.0.txt``). Sign-off
leaves the kit's extra DRC rules out of a release of over 10,000 cells.

The kit's extra DRC rules ran once on the release GDS (run 8's ``8_final.gds``,
which the release run reused unchanged), with the configuration that ``make
extra-drc`` writes and ``--only drc`` at 6 jobs: ``drc`` passed 3 of 3 items in
4,666 s, and each of the six tiles of the extra rules reported 0 errors
(``runs/release-1.0-extra-drc.txt``).
