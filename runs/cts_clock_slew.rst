================================
Clock tree: slew and structure
================================

1. Run
======

The trees of ``route_third`` came from the tree builder with its own
settings. Sign-off measured 98.9 ps of clock slew at 14 register clock pins
at TT against the 60 ps bar, and the clock report gave 479.4 ps of ``clk``
insertion at SS with 103.3 ps between the earliest and the latest register.
The first one-lane tree, built the same way with the sizing loop below,
still had 245.9 ps of slew at the input of the ``clk`` root buffer:

.. code-block:: text

   [INFO RSZ-0058] Using max wire length 151um.
   SLEW clkbuf_0_clk/A BUFx12_ASAP7_75t_L net=clk        245.9
   SLEW delaybuf_19_clk/A BUFx12_ASAP7_75t_L net=clk     226.3

2. Diagnosis
============

The builder puts the root buffer at the centre of the sinks, about 135 um
from the clock pin at the south edge, and ``repair_clock_nets`` buffers that
wire only beyond 151 um, the length it derives from the buffer's Liberty
slew limit of 320 ps. The port's driver (BUFx2 in the constraints) thus
drove the whole trunk. The leaf clusters kept the builder's default size
and diameter.

3. Fix
======

- The trunk from each clock pin to its root buffer is buffered every 40 um
  (``repair_clock_nets -max_wire_length 40``).
- Leaf clusters hold at most 12 sinks within 30 um.
- After the branches are hung, a driver whose register or SRAM clock pins
  exceed 45 ps at SS is sized up, a buffer to the next drive and a clock
  gate one step, up to four rounds. 45 ps at SS leaves room below the 60 ps
  bar for routed parasitics, and SS is the slowest corner.
- The SRAM branches keep the tap with the smallest error over five rounds
  (within 5 ps of the target where one exists).

A separate stage that split every clock net over 45 ps into two halves,
each behind a buffer at its centre, was tried and dropped. It moved the
``clk`` mean from 466.0 to 519.0 ps at SS and left ``axi_clk`` 108 ps
early at FF, because it ran after the SRAM branches and the ``axi_clk``
delay chain had been set.

4. Result
=========

The table compares the trees at the clock-tree stage, with placement
parasitics, and on the final database of ``route_one_lane`` (run 2), as
sign-off and the clock report measure them.

======================================  ==============  ==============  ==============
Figure                                  route_third     Tree stage      Final, run 2
======================================  ==============  ==============  ==============
clk mean insertion, SS / FF (ps)        479.4 / 277.7   444.6 / 262.8   461.9 / 275.0
clk spread, SS / FF (ps)                103.3 / 72.1    not measured    157.6 / 95.7
Register clock slew, worst (ps)         98.9 at TT      51.3 at SS      56.1 at TT
Register clock pins over 60 ps at TT    14              not measured    0
axi_clk against clk at FF (ps)          -5.8            -4.4            -7.0
======================================  ==============  ==============  ==============

The slew bar is met. The routed leaf nets of the entry version gates came
out slower than the tree stage estimated (86.7 ps at TT in the first
sign-off run), and the ECO stage sized their drivers up or split them
(run record "ECO: clocks and ports of the routed block"). The spread of
``clk`` grew: the early port branch, the delay buffers of the ECO and the
split leaf nets each move a group of registers away from the mean, and the
tree was not balanced again after them.
