Clock network power of release 1.0
==================================

The figures below come from run 8's final database (release 1.0, commit
4cceb53), as sign-off's ``power`` check exported it, with sign-off's typical
extraction and the activity of the ``power`` check's gate-level run of
``+test=workload`` (5,283 cycles, 45,941 ns, typical corner). ``make clock-report``
produced them with ``flow/scripts/clock_report.tcl``, which walks each clock from
its port through buffers, inverters and clock gates and adds up the power that
OpenSTA gives each cell there. Its total equals the ``power`` check's
``clock_power_mw`` to the microwatt. The full output is in
``runs/run8-clock-power.txt``, and that of the idle window in
``runs/run8-idle-clock-power.txt``.

Workload
--------

======================== ====== ============= ============== ========== =========
Part of the network      Cells  Internal (mW) Switching (mW) Total (mW) Area (um2)
======================== ====== ============= ============== ========== =========
Leaf buffers             1,135  11.78         4.62           16.40      51,484
Upper tree               730    6.37          4.86           11.24      33,113
Balance chains           178    2.65          0.62           3.26       7,488
Dummy loads              379    1.65          0.00           1.65       6,336
Port-register taps       38     0.16          0.12           0.28       552
Clock gates              133    0.23          0.01           0.24       4,102
SRAM taps                11     0.07          0.05           0.12       205
Trunk                    3      0.04          0.03           0.08       136
Total                    2,607  22.94         10.32          33.26      103,416
======================== ====== ============= ============== ========== =========

Switching power is booked to the driving cell, so the leaf buffers' share holds
the charge of every register clock pin and of the leaf wires. Every leaf buffer,
upper-tree buffer, trunk buffer and 159 of the 178 balance buffers (the tree
builder's ``delaybuf`` cells) are ``sg13g2_buf_16``. With the dummy loads, the
clock buffers by size are 2,095 ``buf_16``, 56 ``buf_8`` and 63 ``buf_4``, and the
dummy loads add 260 inverters. The walk from the ports finds registers up to 30
cells deep.

The cells that the clock drives are not part of the figure above.

=============================== ======= ========== =================================
Load                            Count   Power (mW) Of it with data held (clock pins)
=============================== ======= ========== =================================
Registers (sequential cells)    7,161   28.25      21.93
SRAM macros                     5       15.30      0.00
=============================== ======= ========== =================================

The clock pins' share was found by holding every other pin of those cells still
and reading their power again. The SRAM views carry no clock-pin power of their
own, so a macro draws power only when it is accessed.

The 1,001 ``sg13g2_dlygate4sd3_1`` hold cells take 16,346 um2 and 0.26 mW.

Idle and average power
----------------------

The idle window lies in the ``+test=lanemix`` run, from 621,700 ns to 627,750 ns
(696 ``clk`` cycles). It starts after the pass timer has stopped at its ceiling
and ends 51 cycles before the bench repeats an event. No event is in flight and
no register access is made, but the bench keeps driving the hit bus and the
stream's data with ``s_axis_tvalid`` low. ``make idle-power`` runs sign-off's
``power`` check on that window. The block then draws 25.59 mW, 16.66 mW of it in
the clock network.

Every clock gate is closed in the idle window. The sequencer's ``track_clock``
gates, the loader's ``end_clock`` gates, both lanes' gates and the configuration
gates toggle at 0 transitions per second there. What runs is the ungated part
of ``clk`` and ``lite_clk``: the 1,655 registers on no gate draw 8.2 mW (7.86 mW
in their clock pins), and the buffers of the ungated tree draw 16.4 mW, 3.3 mW
of it in the balance chains and 0.9 mW in dummy loads.

=========================================== ========
Figure                                       Power
=========================================== ========
Workload (``+test=workload``)                87.30 mW
Idle (``+test=lanemix`` window above)         25.59 mW
Average at 10 kHz (5,129 active cycles of
11,500)                                       53.11 mW
=========================================== ========

The average weights the workload figure by 5,129 cycles and the idle figure by
the other 6,371.
