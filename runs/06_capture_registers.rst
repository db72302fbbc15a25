===============================================
Closure run 6: memory read data at the pin edge
===============================================

Sign-off run 3 failed the electrical check on one pin, in every mode:

.. code-block:: text

   capacitance: u_core.u_tapstore.u_macro/A_DOUT[46] 65.87 fF (at most 64)

The plan puts the capture register of every read-data bit at its macro's
pin edge, so a load of this size meant a register placed far away. The
routed database of run 3 showed where. The loads of the ten other memories'
read data lay 25 to 134 um from their pins, but 43 of the tap store's 64
bits reached their registers through repair buffers 195 to 260 um away.
The tap store stands at the top of the west column with its pins to the
south, and the placer had pulled most of its capture registers north of
the macro, toward the training engine that reads them, so each wire ran
around the macro's east end.

1  Fix
======

The placement stage now fixes every register that an A_DOUT pin loads
before the global placement, in the two rows just outside the halo at the
pin edge and under its own pin, for all eleven memories (704 registers).
They are found from the pins' nets, not by name. The floorplan check holds
every A_DOUT net to exactly one capture register within 21.3 um of the
pin edge and inside the macro's width. Its bad-input test moves the tap
store's bit 46 register back to where run 3 had placed it, and must see it
rejected.

The first layout with the fixed registers passed the electrical check, but
sign-off's slack check failed setup by 0.082 ns in func and mbist at the
slow corner. The path ran from the MBIST expected-value register of
txbuf0_1 through the compare chain to its fail register. With the capture
registers spread along the 784 um pin edge, the chain crossed the macro's
width on single-drive gates, two of them on 377 and 509 um of routed wire
(1.7 ns slews). The flow read +0.40 ns after routing and +1.06 ns on the
global routes, because it estimated those wires low. The electrical repairs
before the tree and on the global routes now cut wires at 300 um in place
of 600 um.

2  Results
==========

The flow's and sign-off's figures of the two layouts follow. Sign-off ran
only its slack and electrical checks on them.

=====================================  ==============  ===============  ===============
Figure                                 Run 3           Registers fixed  Wires at 300 um
=====================================  ==============  ===============  ===============
Placement setup slack (flow)           +0.754 ns       +0.920 ns        +0.920 ns
Routed setup slack (flow)              +0.950 ns       +0.396 ns        +0.967 ns
Routed hold slack (flow)               +0.051 ns       +0.077 ns        +0.061 ns
Sign-off setup slack, all modes        met             -0.082 ns        +1.003 ns
Sign-off hold slack, all modes         met             met              +0.057 ns
Largest A_DOUT load                    65.63 fF        not measured     8.58 fF
Electrical check                       one pin fails   passed           passed
=====================================  ==============  ===============  ===============

The ten largest read-data loads were measured by scripts/memory_loads.tcl
(make memory-loads) on sign-off's own extraction at the slow corner. The
script reads 0.24 fF less on A_DOUT[46] than the electrical check did.

========================================  =========  ==========  ========================================  =========  ==========
Run 3                                     Load (fF)  Margin      After the fix                             Load (fF)  Margin
========================================  =========  ==========  ========================================  =========  ==========
u_core.u_tapstore.u_macro/A_DOUT[46]      65.63      -1.63       u_core.u_avg_0.u_macro/A_DOUT[59]         8.58       55.42
u_core.u_tapstore.u_macro/A_DOUT[48]      57.80      6.20        u_core.u_txbuf1_0.u_macro/A_DOUT[29]      8.37       55.63
u_core.u_tapstore.u_macro/A_DOUT[23]      57.17      6.83        u_core.u_ref_0.u_macro/A_DOUT[59]         8.33       55.67
u_core.u_tapstore.u_macro/A_DOUT[9]       54.76      9.24        u_core.u_tapstore.u_macro/A_DOUT[51]      8.30       55.70
u_core.u_tapstore.u_macro/A_DOUT[47]      54.17      9.83        u_core.u_avg_1.u_macro/A_DOUT[47]         8.28       55.72
u_core.u_tapstore.u_macro/A_DOUT[18]      52.44      11.56       u_core.u_tapstore.u_macro/A_DOUT[59]      8.27       55.73
u_core.u_tapstore.u_macro/A_DOUT[24]      51.83      12.17       u_core.u_avg_1.u_macro/A_DOUT[51]         8.25       55.75
u_core.u_tapstore.u_macro/A_DOUT[40]      50.16      13.84       u_core.u_txbuf1_1.u_macro/A_DOUT[57]      8.20       55.80
u_core.u_tapstore.u_macro/A_DOUT[25]      49.05      14.95       u_core.u_avg_1.u_macro/A_DOUT[59]         8.16       55.84
u_core.u_tapstore.u_macro/A_DOUT[57]      49.05      14.95       u_core.u_txbuf0_0.u_macro/A_DOUT[19]      8.15       55.85
========================================  =========  ==========  ========================================  =========  ==========

No read-data bit needed a buffer after routing, so no engineering change
was made on the routed database.

3  Cost
=======

The 704 registers and their BIST compare logic now sit in the pin
channels, whose placed density rose from 70.5% to 78.4% (make
region-density on the routed DEF). The global route leaves 285 gcell edges
over their adjusted capacity by 341 tracks, every one with free tracks
left, and the router ends with no violation. 94 of the congested gcells lie
in the pin channels, most at the east mouth of the channel between ref_1
and the tap store, where the tap store's and ref_1's wiring leaves the
west column for the middle column. The map below (make congestion-map)
shows them in red over the macros in grey and the pin channels in blue.

.. image:: congestion_run6.png

The channel's density follows from the fix itself: each channel holds the
capture registers, compare logic and address and data drivers of two
memories, and its 60 um of rows is fixed by the frozen outline.
