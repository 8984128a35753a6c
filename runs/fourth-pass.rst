Fourth pass: the lane's stop, the track table upright, shift-mode hold and the clock trunk
==========================================================================================

Run 5 missed sign-off on four classes: slow setup (-0.099 ns), shift-mode hold
(-34 ps on ``lite_rst_n``), port skew (0.55 ns against 0.5 ns) and one SRAM output's
load (67.8 fF against 64 fF). This pass put a fix for each into the flow, judged the
track table's place at global route, and ran two layouts to sign-off: run 6b, the
new flow with the table still in the band, and run 7, the closing candidate with
the table upright.

Setup: the lane's stop
----------------------

Run 5's report named the path::

   slack setup/func/slow_1p08V_125C: -0.099083 ns,
   u_loader.track_present[20]$_SDFFE_PP0P_/Q to g_lane[0].u_lane/candidate_stop[0]$_DFFE_PP_/D

It ran through the walk's lowest-set-bit search over 32 tracks, the 32-way look-up
of the track's list end, and then a 10-bit comparison with the lane's count ahead
of ``candidate_stop``. Two forms of the fix were built:

* cbefb7f compared every track's end with the count ahead of the look-ups. It was
  proven equal to dde6739's lane (``tests/lane_equiv/run.sh``, 5,477 points) but
  added 13,775 um2 of cells, which took the starting utilization in the frozen
  outline to 53.93%, outside the floorplan check's 53 +- 0.5%.
* ee85117 holds the count with the candidate and compares after the register
  (the list is full while ``list_position`` is below both the end and the count).
  It gives 53.37%. The bench gives the same cycle figures (584, 5,129, 959, 1,070
  and 999 cycles). ``tests/lane_equiv/run.sh`` cannot prove this form: 10 points
  stay unproven, the next state of ``stream_stop``, which equals the old form only
  on states reached from reset, and the induction does not know that.

The track table's place
-----------------------

Two trials from the same netlist (cbefb7f) and flow went to global route:

=============================== ================== ==================
Figure at global route          Band, 120 um in    Upright, west edge
=============================== ================== ==================
Nets detouring over 200 um      136 (522 um)       101 (424 um)
Slow setup before repair        -2.00 ns (-197)    -0.89 ns (-146)
Hold before repair              -0.463 ns          -0.149 ns
Hit bus nets leaving corridor   53 of 134          76 of 134
=============================== ================== ==================

Upright, the table's VDD! and VDDARRAY! bands run east to west, 45 um apart, and
the core's TopMetal1 straps give one VDD every 68.4 um. The table sits 12.48 um in,
so that the core's first VDD strap crosses its VDDARRAY! band, and one extra strap
pair crosses the VDD! band; the grid check found both nets joined. The longest
detours are now the hit inputs on Metal3, which cannot cross the table and go round
its ends with 2.5 ns of setup slack left. ``doc/plan.rst`` (Floorplan) holds the
decision.

Clock tree and hold
-------------------

* The clock-tree stage hangs a buffer at each clock pin and a repeater every
  600 um of the trunk. The builder had left 1,152 um and 0.21 pF from the south pin
  to the root on the chip's driver. The root is reached at the same time (0.522
  against 0.528 ns), with a sharp edge.
* Clock wires are estimated with the fitted capacitance at each corner.
* Leaves whose port registers lie over 0.25 ns from the clock's port mean are
  moved. On run 7 the stage delayed 16 early leaves.
* A second session repairs hold against shift mode's constraints, after the func
  repair. On run 7 it added 86 cells and took fast-corner shift hold from -0.039 to
  +0.050 ns (estimate).
* The ECO stage runs the same two rounds, func then shift.

Run 6b and what it showed
-------------------------

Run 6b is the flow of 52eb226 with the clock-wire estimate of ee85117, on the RTL of
cbefb7f, with the table in the band. Its sign-off (``build/so_6b``, without the RTL
checks, and without ``size``, ``equiv`` and ``gatesim``, whose netlist was not in the
stage folder) gave:

* slow setup +0.012 ns: met;
* every load and slew limit met, the SRAM outputs included;
* hold -0.056 ns at the fast corner in both modes on three input paths
  (``s_axis_tdata[27]`` to ``u_loader.count[0][9]``), where the ECO stage's own
  estimate had read +0.015 ns;
* port skew 0.549 ns (``u_result.next_word[2]`` at 3.462 ns against a mean of
  2.913 ns).

The port-skew miss came from the estimate. The register's leaf hangs behind eight
delay buffers that the tree builder inserts to balance latency, and the clock-tree
stage, reading the estimate, had judged that leaf early and delayed it by one more
buffer. Measured from the route stage's extraction, the same registers spread from
2.881 to 3.608 ns. A balance of the port registers in the ECO stage, on the
extraction, was tried on run 6b's routed database and stopped each time on
EST-0104 (inconsistent parasitics state) at its first new buffer; it is not in the
flow.

Run 7
-----

Run 7 is the flow of b91b24f on the RTL of ee85117.

=================================== ==============================================
Step                                Slow corner
=================================== ==============================================
SRAM outputs buffered at placement  64
Global route, before repair         -0.750 ns (TNS -156.4), 101 detours
Global route, after repair          -0.025 ns (TNS -0.108), hold +0.042 ns
Detailed route (nominal extraction) +0.055 ns, hold -0.152 ns
ECO stage, read                     -0.301 ns, hold -0.112 ns (scaled extraction)
ECO stage, after repair (estimate)  +0.002 ns, hold +0.063 ns; 182 cells
Route stage time                    1 h 45 min at 7 threads
=================================== ==============================================

Run 7's sign-off (without the RTL checks) passed everything but two items::

   fail setup/func/slow_1p08V_125C: -0.07327 ns (at least 0),
     u_sequencer.pass_start$_SDFF_PP0_/Q to g_lane[1].u_lane/candidate_end[6]$_DFFE_PP_/D;
     1 of 14786 endpoints miss
   fail slew/func/slow_1p08V_125C: 1 pins over;
     worst g_lane[0].u_lane/u_list.u_macro/A_REN 0.6031 ns (at most 0.5952)

Hold was met in both modes at every corner, and port skew came to 0.285 ns. The own
checks passed on run 7: the scan shift through all eight chains, the four-state
check, ``measure.tcl`` at both corners, the slice check (2,128 registers, none
outside its slice) and the Liberty check (120 figures at each corner, largest
difference 27 ps).

Run 7e
------

The ECO stage had read slow setup as +0.002 ns after its repair, 75 ps above
sign-off. Its setup repair now runs 0.1 ns past zero (``ECO_SETUP_MARGIN``) and its
slew repair 20% past the limit. Run 7's routed database went through the stage of
623454e (192 cells, 381 nets routed again, one antenna round, no violation left) and
then the final stage. Sign-off (``runs/run7e-signoff.txt``, worst paths in
``runs/run7e-paths.txt``) was recorded with ``--record`` into ``runs/signoff.csv``:

=========================== ============ ============ ============ ============
Figure                      Run 5        Run 6b       Run 7        Run 7e
=========================== ============ ============ ============ ============
Slow setup                  -0.099 ns    +0.012 ns    -0.073 ns    +0.096 ns
Hold (worst, both modes)    -0.034 ns    -0.056 ns    +0.022 ns    +0.022 ns
Port skew                   0.551 ns     0.549 ns     0.285 ns     0.285 ns
Clock slew (typical)        113 ps       n/a          99 ps        99 ps
Load misses                 1 pin        none         none         none
Slew misses                 none         none         1 pin        1 pin
DRC, LVS, antennas, IR      pass         pass         pass         pass
=========================== ============ ============ ============ ============

The remaining pin is ``A_REN`` of lane 0's list SRAM, 8 ps over its limit: its
driver, a ``nor3_1``, follows a ``nor3_1`` that drives 57 fF with a 1.1 ns slew.

A second ECO round on run 7e's routed database with sign-off's extraction of run 7e
(``SIGNOFF_PARASITICS``, run 7f) first kept the database unchanged, because the stage
stopped whenever setup and hold were met. The stage now also runs for slew and load
misses. Its second try met no RSZ-0074; the resizer found 5 slew misses within its
20% margin, resized one cell for setup and added 3 hold buffers (9 cells, 18 nets
routed again), but left ``A_REN`` as it was. Sign-off of run 7f
(``runs/run7f-signoff.txt``) gave slow setup +0.185 ns and hold +0.022 ns, and
``SIGNOFF PARTIAL`` with 21 checks passed and only ``electrical`` open, on the same
``A_REN`` slew (0.6031 ns). The own checks passed on run 7f too, all seven of
them, the Liberty check included. Run 7f is not a make
target: its input was run 7e's ECO output copied as a routed database.

Not run on these layouts: the RTL checks of sign-off (bench, coverage and mutants
run in CI), the kit's extra DRC rules, and ``make signoff`` from a clean checkout.
