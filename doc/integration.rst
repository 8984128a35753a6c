Integration notes
=================

``penwortham_pid`` is delivered as a flat hard macro with its own power grid. This
page lists what you need to place it on the chip, feed it and drive it. Ports,
formats and registers are in :doc:`interface`.

Outline and pins
----------------

================= ==========================================================
Item              Value
================= ==========================================================
Die               2090.88 um x 1393.92 um (2,914,519 um2), width over height 1.5
Core              17.76 um to 2073.12 um by 18.90 um to 1375.92 um
Hit corridor      642.41 um to 752.41 um in y, 110 um tall
Signal layers     Metal1 to Metal5; TopMetal2 is left to the chip
Supply pins       TopMetal1 straps, north to south, 4 um wide at a 68.4 um pitch
================= ==========================================================

The outline follows from 53% starting utilisation of the cells as they enter
placement, scan flip-flops included, and of the five SRAMs, over the core. It is
fixed since the RTL freeze at commit a0ccd9f.

================ ======== =================================================
Interface        Edge     Notes
================ ======== =================================================
``s_axis_*``     West     Below the track table, which lies along the west
                          edge under the hit corridor
``hit_in_*``     West     In the hit corridor at mid-height, Metal3 and Metal5
``hit_out_*``    East     Opposite ``hit_in_*``
``m_axis_*``     North    In the gap between the two north SRAMs
``s_axil_*``     South    In the gap between the two south SRAMs
Clocks, resets,  South    Beside ``s_axil_*``
scan
================ ======== =================================================

The hit bus crosses the block in exactly two ``clk`` cycles. Its first register
stage sits at the west pins and its second at the east pins, so the chip's wires
to and from it see the 3.9 ns port budget and nothing of the block's width.

Clocks
------

``lite_clk`` must be ``clk`` divided by two in the chip's clock generator, with its
rising edges aligned to every other ``clk`` rising edge at the block's pins. The
two are timed as one synchronous pair, and the block has no synchroniser between
them. The block's two clock trees are balanced to each other. Port budgets count
from the mean clock arrival at the registers of each port.

Power
-----

The chip joins the TopMetal1 straps from TopMetal2. The static drop limit of 3%
per rail is shared between the chip's grid and the block's, because the two drops
add. The block's figure is computed with the grid fed only where the chip's
TopMetal2 straps cross the TopMetal1 pins, with one VDD and one VSS strap every
100 um in y, the first 50 um above the core's bottom edge. If your grid is sparser,
the block's drop is larger than the figure in the README. The feed points are
written by ``make power-sources`` into ``signoff/penwortham_pid.power.toml``.

Sender rules
------------

The ring-geometry block must keep every track's list within 399 contributions.
A longer list is processed exactly but sets ``RING`` in ``ERRORS``, and a pass over
it can exceed 1,000 cycles, so six passes may no longer fit the 66 us budget.
