==========================================
Run 3: first placement on the designed floorplan
==========================================

The 8-tap netlist was placed on the designed floorplan: the die of
2,880 um with 28 pad slots an edge, the L-shaped core of 2,110 by 2,113 um
with its southwest keep-out of about 633 by 634 um, the two macro columns
in back-to-back pairs and the TopMetal grid. The core is sized from the
synthesized cell area at 54% of the area left by macros, halos and the
corner, so it grew from the plan's 2,030 by 1,800 um, and the die from
2,800 um, because the cell area is larger than planned.

After the scan flop swap and timing-driven global placement, with 5%
derates and the locked uncertainties, the worst setup slack at the slow
corner was +0.526 ns and the total negative slack 0. Hold was -0.61 ns
before any clock tree or hold repair. The placer ended at an overflow of
0.0994. The floorplan check passed, and the early sign-off run found the
constraints clean in all three modes.

The first placement of the 12-tap netlist needed a die of 2,960 um to hold
the cells at 54%, which is one reason the shorter equalizer was chosen.
