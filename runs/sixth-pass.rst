Sixth pass: clock-network power
===============================

Release 1.0 (run 8) spent 33.3 mW of its 87.3 mW in the clock network, by the
breakdown in ``clock-power.rst``. This pass rebuilt the tree on run 8's placement
in trials, chose one, found why hold repair loaded the worst setup path, and took
the result through a clean ``make signoff`` (run 9).

Trials of the tree
------------------

Every trial ran the clock-tree stage (``make cts``) from run 8's ``4_place.odb``,
each in its own stage folder with a snapshot of the scripts. Power is
``clock_report.tcl`` on the stage's result with placement estimates and run 8's
workload activity; on run 8's own tree the same method gives 33.54 mW, against
33.26 mW from sign-off's extraction. Latency is the latest ``clk`` register at the
slow corner. Hold cells are those that the stage's func and shift repairs added.
Trials t1 to t21 estimated clock wires at the platform's 2.49 ohm/um, and t22 on at
0.70 ohm/um (below).

====== ====================================================== ======== ======== ====== ========
Trial  Tree                                                   Clock    Latest   Hold   Setup
                                                              (mW)     (ns)     cells  (ns)
====== ====================================================== ======== ======== ====== ========
run 8  16x everywhere, dummy loads                            33.54    3.72     704    +0.001
t1     4x leaves, 8x tree, no dummy loads                     17.78    4.13     875    +0.021
t2     t1, a gate copy per 128 registers or per 300 um        23.42    3.50     483    +0.003
t10    t1, copies of the two lane gates only, 500 um spacing  22.59    3.54     553    -0.019
t13    t10, gates clustered within 100 um                     20.91    2.95     326    +0.002
t15    t1 with 4x and 8x only in the list, 500 um spacing     17.56    4.02     713    +0.022
t18    t13 with 4x and 8x only, gates within 50 um            20.58    2.87     241    +0.015
t19    t18 without copies, gates within 100 um                15.50    3.75     601    +0.003
t20    t18 with a copy per 40 registers                       n/a      3.07     303    +0.019
t21    t18 with a copy per 64 registers                       n/a      2.97     242    n/a
t22    t18, clock wires at 0.70 ohm/um, hold keeps 0.5 ns     20.48    2.68     202    +0.013
t24    t22 without copies                                     n/a      3.32     430    +0.014
t25    t22 with an 8x root (and so 8x delay buffers)          19.74    2.78     185    +0.002
t26    t25 with branch buffers only past 100 um               17.66    2.87     192    +0.007
t28    t26 with every leaf sized to 4x                        15.25    2.89     242    +0.008
t29    t22 with every leaf sized to 4x (chosen)               18.04    2.74     195    +0.019
====== ====================================================== ======== ======== ====== ========

What the trials showed:

* Sizing alone (t1) halves the clock power, but the lanes' gated trees, 1,551
  registers each behind one gate, took twelve levels, and the tree builder's
  latency balancing (``CTS-0033``) then chained delay buffers ahead of every
  other branch. Latency rose to 4.1 ns and hold cells to 875.
* Copying the lane gates, one copy per 128 registers, cut the deepest branch.
  Copying every gate that spreads wide (t2) moved the sequencer's track trees,
  which are mostly closed, onto the ungated tree and cost 5 mW, so only the
  lanes' gates are copied.
* Clustering the gates like registers (``-macro_clustering_max_diameter``) took
  the gated branches' top tree from clusters of 4 gates across 1.6 mm to
  clusters of 8 within 50 um, and cut latency by 0.6 ns and hold cells by 40%.
* The tree builder makes its delay buffers from the root buffer, so a 16x root
  keeps them 16x (t22 against t25). Small trees kept the tree buffer at their
  leaves, 934 8x leaves behind the copies. The stage now resizes every leaf to 4x
  (t29), which saves 2.4 mW.
* ``-delay_buffer_derate 0`` and ``-sink_clustering_levels 2`` changed nothing.
  Branch buffers only past 100 um or 150 um left up to 16 branches on a net
  (``cts: clock net ... drives 16 pins``), and with the nets split again they
  saved power but not latency (t26, t28).

t29 was chosen: it keeps the lowest latency of the power-saving trees and the
fewest hold cells, at 18 mW estimated. t28 draws 2.8 mW less, for 0.15 ns more
latency and 47 more hold cells.

Clock-wire estimate
-------------------

Hold repair after the tree worked on placement estimates of the clock wires at
the platform's 2.49 ohm/um. On run 8's final database, with the fast corner's
libraries, the estimate was compared with the flow's extraction at every register
clock pin:

============================== ================ ============ ===========
Clock wire estimate            Mean error (ns)  Spread (ns)  Worst (ns)
============================== ================ ============ ===========
2.49 ohm/um, 0.171 fF/um       +0.261           0.116        +0.562
1.2 ohm/um, 0.171 fF/um        +0.062           0.037        +0.155
0.70 ohm/um, 0.171 fF/um       -0.012           0.013        +0.055
0.70 ohm/um, 0.130 fF/um       -0.057           0.012        -0.091
============================== ================ ============ ===========

The routed trees run on Metal4 and Metal5, at 0.63 and 0.68 ohm/um. With 0.70
ohm/um, run 8's own tree reads at the tree stage 2.58 to 3.52 ns (mean 3.13 ns) at
the slow corner, against 2.67 to 3.45 ns (mean 3.02 ns) measured on its final
database, and ``lite_clk`` 0.58 ns after the ``clk`` mean, against 0.55 ns
measured. At 2.49 ohm/um the same tree read 0.31 ns.

Hold cells on the worst setup path
----------------------------------

Run 8's worst setup path (+0.055 ns) ends at lane 1's
``candidate_end[7]$_DFFE_PP_/D`` and carries three ``dlygate4sd3_1`` cells, 2.03 ns at
the slow corner. All four cells of that endpoint came from one repair at the tree
stage (``hold25153`` to ``hold25156``). Six short paths from the loader's
``g_end[k].list_end[7]`` registers enter the path's gates through side inputs
(``_25722_/A2``, ``_25722_/B1``, ``_25723_/A`` and so on), with 0.01 to 0.04 ns of
fast-corner hold slack, 43 ps short of the 50 ps margin at most. The resizer walks
the path from its start and buffers each driver whose loads are still short, and
at each gate a sibling path was not yet covered, so a cell went in at every gate
of the shared spine. The long path from ``track_present[1]`` carries them all: its
setup slack went from 1.024 ns before repair to 0.001 ns after.

The placement estimate also made the lane 1 capture clock 0.52 ns late at the
fast corner against the routed tree (1.875 ns against 1.358 ns), so most of those
misses were not there once routed. By stage and endpoint, the 1,001 cells were:

====================== ===== =============== ===== ======= =====
Stage                  D     Scan input      SRAM  Mixed   Total
====================== ===== =============== ===== ======= =====
Tree, func             154   356             71    33      614
Tree, shift            90    0               0     0       90
Route                  18    35              21    7       81
ECO                    38    131             29    18      216
====================== ===== =============== ===== ======= =====

289 of the 614 tree-stage cells stood where every load already met hold before
repair, inside the 50 ps margin. The fixes are the clock-wire estimate above and a
0.5 ns setup margin on every hold repair, so that delay goes only where the
paths through a segment keep that much setup slack.

Run 9: the chosen tree to sign-off
----------------------------------

Run 9 is ``make signoff`` on a clean checkout of a484e8e, with the working tree
moved to 09cafc6 before its ECO stage started (09cafc6 changes ``eco.tcl`` alone).
Its tree stage equals trial t29. Global route read -0.814 ns before repair and
-0.621 ns after (run 8: -0.896 and -0.423 ns), on the same sequencer track-gain
registers, with 62 hold cells. Detailed routing took it to +0.314 ns. The ECO
stage found ``lite_clk`` 0.037 ns from the ``clk`` mean on the extraction, inside its
0.1 ns tolerance, and changed 37 cells.

Sign-off gave ``SIGNOFF FAIL`` on three checks:

* ``clocks``: 41 register clock pins over 150 ps at the typical corner, the worst
  168 ps at ``u_sequencer.g_track[60].gain[9]``. All 41 hang on seven 4x leaves of
  the sequencer's track trees, whose 27 registers spread up to 640 um, which the
  tree stage had sized down from 8x.
* ``rebuilt`` and ``record``: the views and the figures are release 1.0's, which
  the new tree changes (power 71.5 mW against 87.3 mW).

Everything else passed: setup +0.133 ns, hold +0.044 ns, port skew 0.289 ns,
271 hold cells, 17.78 mW in the clock network.

The ECO stage now sizes up every clock buffer that drives a register clock pin
past 0.20 ns at the slow corner. On run 9's routed database the typical corner
reads those pins 1.47 to 1.58 times faster, so 0.20 ns there is at most 136 ps at
the typical corner, and the 41 pins read 227 ps and more at the slow corner. On the
route stage's scaled extraction 330 pins were past 0.20 ns, and 48 buffers went up
a size. The first attempt stopped on ``EST-0104`` (inconsistent parasitics) after the
resizing, as the ``lite_clk`` balance had on run 8's route. The stage now refreshes
its estimates after any clock edit.

Run 10: the release layout
--------------------------

Run 10 is ``make signoff`` on run 9's working tree moved to 932e9b3, which reused
every stage through detailed routing and ran the ECO stage onward. The ECO stage's
func round sized up 48 clock buffers, found ``lite_clk`` 0.041 ns from the ``clk``
mean, and repaired setup and hold with 84 changed cells. Sign-off passed every
check but ``rebuilt`` and ``record``, which still held release 1.0's views and
figures, and every own check passed.

================================= ============ ============
Figure                            Run 8        Run 10
================================= ============ ============
Clock network power               33.26 mW     17.78 mW
Block power (workload)            87.30 mW     71.51 mW
Idle power                        25.59 mW     16.15 mW
Average at 10 kHz                 53.11 mW     40.84 mW
Hold delay cells                  1,001        270
``buf_16`` cells                  2,138        263
Setup slack, slow                 +0.055 ns    +0.125 ns
Hold slack, worst                 +0.015 ns    +0.043 ns
``clk`` latest register, slow     3.451 ns     2.574 ns
``lite_clk`` against ``clk`` mean +0.55 ns     +0.075 ns
Clock slew, typical               96 ps        124 ps
Port skew                         0.398 ns     0.285 ns
Cells after routing               61,914       61,014
================================= ============ ============

By part (``run10-clock-power.txt``), the leaves draw 7.52 mW, the upper tree
8.60 mW, the delay buffers 1.02 mW and the 163 clock gates 0.42 mW. The tree
stage's estimate of the latest register (2.743 ns) was 0.17 ns over the
extraction's 2.574 ns, and of ``lite_clk`` against the ``clk`` mean -0.04 ns against
+0.075 ns (design review, K7). The worst setup path now runs from
``s_axis_tvalid`` to the sequencer's track gain and carries no delay cell
(``run10-paths.txt``).

Insertion delay stays over the 2.2 ns target after three attempts: sizing alone
(t1, 4.13 ns at the tree stage), copying the lane gates and clustering the gates
(t18, 2.87 ns), and the calibrated estimate with every leaf at 4x (t29, 2.74 ns,
2.57 ns routed). The tree builder's binary H-tree puts a buffer at each branch on
every level across the die, and its latency balancing delays every branch to the
deepest. Branch buffers only past 100 um saved power but not latency (t26). The
figure stands in ``signoff/pending``.
