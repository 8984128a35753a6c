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
