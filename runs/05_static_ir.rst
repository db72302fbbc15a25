==========================================
Sign-off run 3: static IR drop before fixes
==========================================

The static IR analysis of sign-off run 3 took the power of the workload's
20,000-cycle window at the typical corner and fed each rail only at its six
core supply pads (the feed points of scripts/power_sources.py). The maps
below were drawn by scripts/ir_map.py from the run's voltage files, in tiles
of 40 um, with full colour at each rail's worst drop. No fix has been made
to the grid since, so these are the maps before fixes.

==========  ==========  ===============  ===============
Rail        Worst drop  Share of 1.2 V   Limit at the workload
==========  ==========  ===============  ===============
VDD         2.82 mV     0.235%           1.6% (19.2 mV)
VSS         3.36 mV     0.280%           1.6% (19.2 mV)
==========  ==========  ===============  ===============

.. image:: ir_vdd_signoff3.png

.. image:: ir_vss_signoff3.png

The worst tiles of both rails lie in the middle column and the south band
west of the east column, between x = 1,040 and 1,440 um and y = 600 and
960 um. Their named cells belong to rx_eq of port 1 (its multipliers and
adder trees) and, nearer the south band, to the decimator and the receive
alignment. Two causes add up there: the equalizers are the densest
arithmetic of the chip, and that corner of the core is the farthest from
any supply pad, because the empty southwest corner keeps the ring and the
straps away and the nearest pads sit at the south edge east of x = 1,760 um
and on the west edge above y = 1,750 um. The clock root at mid-north, which
the plan expected as the second hot spot, shows no more than its
surroundings, since the north pads feed it at a short distance.

Both rails stay below a fifth of the limit, so no fix was called for.
