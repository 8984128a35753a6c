125 MHz trials
==============

Trials of the 125 MHz grade, each from a copy of the tree in a build folder of its
own, with four threads, stopped after repair at global route
(``make route ROUTE_STOP=repaired``) unless said otherwise. Each is judged against
run 10 at the same stage, timed at 8.0 ns (``runs/grade125-step1.rst``).

Synthesis target (tA, tB, tC)
-----------------------------

The RTL and flow of the 125 MHz grade's first commit (``init_tracks``, the 8.0 ns
SDC), synthesised with ``ABC_CLOCK_PERIOD_IN_PS`` at 8,000 (tA), 4,500 (tB) and
6,000 ps (tC). The three netlists are the same cell for cell (1,358,942.7 um2 of chip
area in Yosys's count); only the source paths in their attributes differ. ABC's area
script (``ABC_AREA = 1``), which the flow uses because the speed script leaves slower
logic on this kit, maps without regard to the target. The adders' carry chains
therefore stay as they are, and tB and tC were stopped at placement.

Repair slew 0.5 ns (tD)
-----------------------

The flow of 1901788 with ``FLOW_MAX_SLEW = 0.5`` against the closing run's 0.75 ns,
from the same netlist (in tB's folder, four threads). Slow-corner setup at 8.0 ns, in ns
(TNS in brackets), from each stage's log:

============================ ================== ==================
Stage                        tD, 0.5 ns         Run 11, 0.75 ns
============================ ================== ==================
Tree, after repair           -0.297 (-2.9)      +0.005 (0.0)
Global route, before repair  -0.861 (-162.9)    -0.795 (-377.4)
Global route, after repair   -0.541 (-11.6)     -0.386 (-5.5)
============================ ================== ==================

At 0.5 ns placement sized 20 slice registers past their columns (fitted back by
``slice_sizes.tcl``) and the extra buffers cost more than the sharper edges gave.
The closing run keeps 0.75 ns. Hold after repair was +0.172 ns (tD) and +0.136 ns
(run 11) at the slow corner, +0.050 ns at the fast corner in both.

Run 11: the closing run and the ECO stage's buffer chains
---------------------------------------------------------

Run 11 is ``make signoff`` (eight threads) on a clean checkout of 8bbcc6d with an
empty build folder, 148 minutes to the end of its own checks. Its stages up to
detailed routing equal the figures above; detailed routing read +0.285 ns at the
slow corner on the route stage's own extraction.

Sign-off gave ``SIGNOFF FAIL`` on ``slack``, and on ``rebuilt`` and ``record``, which
still hold release 1.1's views and figures: two endpoints missed setup, by -1.283 and -1.241 ns, both
lane 1's ``u_update.sram_write_data``, from ``add_match_history``. Every other
check passed, among them hold (+0.042 ns), the clocks, power (79.3 mW), DRC, LVS,
``rtl`` and ``equiv``, and all seven own checks.

Both paths ran through a chain of ``sg13g2_buf_1`` that the ECO stage's setup repair
had inserted: 45 and 37 ``rebuffer`` cells in series, 82 of the 84 buffers that it
added, all placed within 30 um of one another, between the carry chain and the
adder's last gates.
The chain on the worst path took 4.97 ns. The resizer's table shows how it came:

======================================= ============ =========================
Point of the ECO stage's setup repair   Slow setup   Cells
======================================= ============ =========================
Before repair (scaled extraction)       -0.149 ns
After sizing                            +0.079 ns    12 resized
After buffering                         +0.103 ns    84 buffers, 82 in chains
After rerouting (stage's extraction)    -1.014 ns
Sign-off                                -1.283 ns
======================================= ============ =========================

The stage now repairs setup by sizing alone (``-skip_buffering``) and removes any
chain of new buffers that a later repair leaves (``flow/scripts/eco.tcl``,
d5590e2). On run 11's database the check found the 82 chained buffers and removed
exactly those.

With d5590e2 the same build folder reran the ECO stage onward (70 minutes). The
stage sized 53 cells and added no setup buffer (0 chained), read +0.081 ns before
and +0.298 ns after rerouting on its own extraction, and sign-off read +0.076 ns:
this is run 11, release 1.2 (``runs/run11-signoff.txt``, ``runs/release-1.2.txt``).

Run 11 against run 10, by class
-------------------------------

Slow-corner setup at 8.0 ns by ``make path-classes``, worst slack in ns with the count
of failing endpoints (``runs/run11-classes.txt``; run 10's columns from
``runs/grade125-step1.rst``); the final columns read sign-off's extraction. Run 10 was repaired for 8.6957 ns, so its columns show
what the 115 MHz layout leaves at 8.0 ns; run 11's global-route column is after the
route stage's repair.

=================================== ============= ============= ============= =============
Class                               Run 10, GRT   Run 11, GRT   Run 10, final Run 11, final
=================================== ============= ============= ============= =============
Stream input to clock-gate enables  -0.608 (45)   none          -0.640 (37)   none
Ports                               -0.591 (119)  none          -0.340 (126)  none
SRAM address and enable             -0.118 (1)    none          none          none
Update loop                         -0.675 (64)   -0.395 (33)   -0.372 (47)   none
Arg-max and track gain              -1.317 (1388) none          -0.571 (292)  none
Loader to lanes                     -0.608 (21)   none          -0.508 (23)   none
Log and delta-sum pipeline          -0.731 (544)  -0.070 (9)    -0.427 (114)  none
Other clock-gate enables            -0.573 (47)   -0.098 (3)    -0.370 (36)   none
Other                               -0.690 (79)   -0.005 (1)    -0.469 (15)   none
All                                 -1.317 (2308) -0.395 (46)   -0.640 (690)  +0.076 (0)
=================================== ============= ============= ============= =============

The stream-input class left the port with ``init_tracks``, as planned. Arg-max and
track gain, the worst class at global route in runs 9 and 10, has no failing
endpoint at global route once the repairs hold slew to 0.75 ns. What remains at
global route is the update stage's bypass select into the add (``add_match_history``
to ``sram_write_data``), which global route reads 0.47 ns worse than sign-off
(-0.395 against +0.076 ns, after the ECO stage's sizing), against the plan's 0.30 ns
offset for the update class.

On sign-off's extraction the macro paths keep 0.85 to 0.97 ns on the reads (lane 1's
accumulator worst) and 0.93 ns or more on address, data and enable (the track table
worst).
