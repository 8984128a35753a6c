Run 10 at 125 MHz: failing endpoints by path class
==================================================

Release 1.1's layout (run 10, 932e9b3) timed with ``clk`` at 8.0 ns and ``lite_clk``
at 16.0 ns, the 125 MHz grade's ``constraints/func.sdc``, at the slow corner, with the
same 0.26 ns setup uncertainty and 5% derates. Each stage's database was timed as it
stands, without repair: run 10's netlist was synthesised and repaired for 8.6957 ns.
``flow/scripts/path_classes.tcl`` (``make path-classes``) made every figure here; the
whole reports are in ``runs/grade125-run10-classes.txt``.

The parts of each class's worst path:

* late launch: launch clock latency less capture clock latency, both without derates.
  An input launches at the mean arrival of its clock, from which the port budgets count;
* clock OCV: what the 5% derates add on both clock paths, less the pessimism removed;
* wire: the data path's net delays, derated;
* weak cells: data-path cells whose output slew exceeds 0.4 ns at the slow corner;
* cells: the rest of the data path, clock-to-output included.

Sign-off's extraction
---------------------

``layout/final.odb`` and ``parasitics/slow_1p08V_125C.spef`` of release 1.1's sign-off
run. Worst slack -0.640 ns, total negative slack -127.5 ns, 690 failing endpoints.
Times in ns.

=================================== ===== ====== ======= ====== ===== ===== ===== =====
Class                               Count Worst  TNS     Launch OCV   Wire  Weak  Cells
=================================== ===== ====== ======= ====== ===== ===== ===== =====
Stream input to clock-gate enables  37    -0.640 -8.57   0.847  0.191 0.118 0.721 2.483
Arg-max and track gain              292   -0.571 -66.81  -0.037 0.214 0.076 1.971 5.755
Loader to lanes                     23    -0.508 -5.69   0.229  0.215 0.069 1.632 5.743
Other                               15    -0.469 -4.88   0.096  0.207 0.077 3.021 4.446
Log and delta-sum pipeline          114   -0.427 -15.71  0.001  0.081 0.108 1.349 6.151
Update loop                         47    -0.372 -6.75   0.054  0.136 0.106 0.867 6.565
Other clock-gate enables            36    -0.370 -6.08   0.596  0.180 0.073 3.133 3.693
Ports                               126   -0.340 -13.01  0.076  0.230 0.071 1.293 2.432
SRAM reads                          0     +0.862
SRAM address and enable             0     +0.918
``clk`` to ``lite_clk`` transfers   0
Shift mode (40 ns)                  0
=================================== ===== ====== ======= ====== ===== ===== ===== =====

The SRAM rows give the worst slack of any path out of or into a macro (lane 1's list
for reads, lane 0's list for its address). Every macro's read keeps 0.86 to 1.28 ns,
since the macro clocks run early (design review R16).

Worst paths:

* stream input: ``s_axis_tvalid`` to the enable of ``u_sequencer.g_track[31]``'s
  clock gate, through the header decode to ``initialise``. The gate's clock arrives
  0.85 ns before the mean arrival that the input counts from.
* arg-max and track gain: ``u_sequencer.flip_gain[0]`` through the saturating
  24-bit add to ``u_sequencer.g_track[61].gain[20]``. The add is a carry chain of 24
  gate levels (2.9 to 6.95 ns), and ``_11599_`` (``a21oi_1``), which stands 400 um
  from the gain registers that it feeds, drives 138 fF at 1.76 ns of slew and takes
  1.46 ns. Behind it a ``buf_2`` takes 0.61 ns.
* loader to lanes: ``u_loader.track_present[3]`` to lane 1's ``candidate_end[4]``.
* update loop: ``add_match_history`` through three ``buf_1`` of fanout 8 (0.86 ns),
  an ``o21ai_1`` at 0.97 ns of slew (0.87 ns) and a 32-bit carry chain of about
  25 levels to ``sram_write_data[18]``.
* other clock-gate enables: ``u_loader.beat_index[0]`` to the gate of
  ``u_loader.g_end[32]``, whose clock runs 0.60 ns ahead of the launch.
* ports: ``s_axis_tvalid`` to ``u_loader.lane_base[5]``.

Global route against the extraction
-----------------------------------

Worst slack in ns, with the count of failing endpoints. The detailed-route column reads
the route stage's own extraction with 1.12 times its capacitance, as the ECO stage
does; the last column is sign-off's extraction of the final database, after the ECO
stage.

=================================== =========== =========== ============= ============= ============
Class                               Placement   Tree        Global route  Detailed      Sign-off
=================================== =========== =========== ============= ============= ============
Stream input to clock-gate enables  -           -0.714 (52) -0.608 (45)   -0.594 (35)   -0.640 (37)
Ports                               -0.589 (508) -0.531 (522) -0.591 (119) -0.296 (89)  -0.340 (126)
SRAM address and enable             -           -           -0.118 (1)    -             -
Update loop                         -0.641 (64) -0.677 (64) -0.675 (64)   -0.405 (50)   -0.372 (47)
Arg-max and track gain              -0.446 (5)  -0.507 (187) -1.317 (1388) -0.531 (269) -0.571 (292)
Loader to lanes                     -           -           -0.608 (21)   -0.305 (14)   -0.508 (23)
Log and delta-sum pipeline          -0.691 (157) -0.658 (224) -0.731 (544) -0.431 (122) -0.427 (114)
Other clock-gate enables            -           -0.582 (47) -0.573 (47)   -0.364 (26)   -0.370 (36)
Other                               -0.512 (28) -0.581 (30) -0.690 (79)   -0.406 (14)   -0.469 (15)
All                                 -0.691 (762) -0.714 (1126) -1.317 (2308) -0.594 (619) -0.640 (690)
=================================== =========== =========== ============= ============= ============

Placement has ideal clocks; the tree column uses the placement estimate with the
built tree. At 115 MHz the route log gave +0.314 ns after detailed routing; that
figure read the route stage's extraction at nominal capacitance. At 1.12 times it the
same database reads -0.594 ns at 8.0 ns, within 0.05 ns of sign-off's -0.640 ns, so
routing and the ECO stage did not lose 0.19 ns: the nominal capacitance hid it.

Global route reads each class 0.0 to 0.75 ns worse than the extraction: arg-max and
track gain by 0.75 ns (its long gain nets), the update loop and the log pipeline by
0.30 ns, ports and the other classes by 0.2 ns, the stream input by nothing, and the
loader to lanes by 0.10 ns. A trial that closes at global route to within these
offsets, class by class, closes on the extraction.

What decides the fixes
----------------------

* Weak cells take 0.7 to 3.1 ns of every class's worst path, and wire 0.07 to
  0.12 ns. The Liberty's slew limit is 2.5 ns, so repair leaves drivers at 1 to 1.8 ns
  of slew: a flow fix, a tighter slew limit for the repairs.
* The two saturating adders on the worst classes are carry chains of 24 and 32 gate
  levels, about 3.5 ns each. ABC's area script, which the flow uses, gave the same
  netlist at 8,000, 6,000 and 4,500 ps of target (trials tA to tC of
  ``runs/grade125-trials.rst``), so the adder's structure cannot come from the target.
* The stream input's class and the other clock-gate enables lose 0.60 to 0.85 ns to
  the gate's own early clock. At the stream input this is fixed in the RTL, since the
  port budget counts from the mean arrival: the header's accept reaches all 64 track
  gates, and registering it costs one flip-flop.
* The worst arg-max path's launch is 0.04 ns early without derates; its clocks split
  after the trunk, and the derates cost 0.21 ns. A tree that met 2.2 ns would save
  about 0.03 ns of that, so no new tree is built for setup.
* No SRAM path fails at 8.0 ns: the macro clocks' early arrival leaves every read
  0.86 ns or more.
* Shift mode (40 ns) and the transfers between ``clk`` and ``lite_clk`` have no
  failing endpoint.
