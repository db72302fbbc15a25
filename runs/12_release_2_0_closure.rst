==============================================================================
Release 2.0: design-rule ECO, fourth distribution and sign-off (runs 11 to 13)
==============================================================================

This record follows sign-off run 10 (``runs/11_release_2_0.rst``, section
8), which failed one memory input's slew and drew about 12.0 mW in the
clock network against the 11.0 mW goal. It gives the design-rule ECO stage
that mends such inputs on the routed database, the fourth attempt at the
clock network goal, the builds that decided it, and the sign-off runs that
followed.

1  Design-rule ECO on the routed database
=========================================

Run 10 failed ``u_core.u_tapstore.u_macro/A_DIN[26]`` at 0.651 ns of slew
against the memory's 0.5952 ns at the slow corner. The input is fed by a
hold delay cell (``sg13g2_dlygate4sd3_1``) 280 um from the pin; the route
stage's own extraction read it at 0.578 ns, inside the limit, so the
router's repair had nothing to do. Sign-off's slow corner carries more
capacitance and the cuts' resistance.

``flow/drv_eco.tcl`` (``make drv-eco``) now runs after the route stage on
its database. It extracts the design, buffers every memory input above
0.50 ns (16% inside the limit, since sign-off read the pin above 12.6%
slower) and every pin that the timer still reports over a slew or load
limit, the pads' board loads aside. Each ``sg13g2_buf_2`` is inserted at
its load pin, half a halo beyond the memory's pin edge, legalized with
every other cell locked, and only the touched nets are routed again. With
nothing to mend the database passes on unchanged. The final views, the
sign-off DEF, the pictures, the skew report and the next functional ECO's
base (``ECO_BASE_ROUTED``) read its database.

=========================================  =====================  ===================
Routed database                            Before the stage       After the stage
=========================================  =====================  ===================
Run 10's (``343fd37``), A_DIN[26] slew     0.578 ns               0.084 ns, 1 buffer
Router violations, antenna violations      0, 0                   0, 0
Setup, hold (flow, slow and fast)          +0.729, +0.052 ns      +0.729, +0.052 ns
Build of the single-region branch variant  2 inputs at 0.505 ns   2 buffers, 0 router
(section 2)                                                       violations
Builds of commits cd4cab0 and 95bfe58      none over 0.50 ns      unchanged
=========================================  =====================  ===================

On run 10's database the stage took about a minute on 8 threads.

2  Fourth attempt at the clock network goal
===========================================

Run 10's clock group held 11.99 mW outside the pads: the free leaves
3.43 mW, the tree builder's 353 cells 3.70 mW, the 530 gates and copies
1.18 mW, the middle buffers 1.35 mW and the gated leaves 0.95 mW (per
instance, from the run's power table). Every build below started from run
10's stitched database (commit ``343fd37``) and ran the clock tree stage
on 4 threads, whose result does not depend on the thread count. Skew and
mean insertion are the project's skew script at the slow corner on
placement wires, clock power the clock tree stage's estimate with the
workload's enable duties, which read 13.79 mW where sign-off read
11.99 mW (0.87 of it).

=====  ===================================================  ========  ========  ========
Build  Change from run 10's distribution                    Skew      Mean      Estimate
                                                            (ns)      (ns)      (mW)
=====  ===================================================  ========  ========  ========
-      none (run 10)                                        0.421     2.216     13.79
B      free leaves buf_2 within 120 um                      0.764     2.500     13.58
C      B, and buf_4 for the tree builder's cluster drivers  0.790     2.434     12.86
D      B, and the tree builder balancing to the leaf        0.597     2.196     11.93
       drivers, not through them
E      B, and a gate copy for each cluster of 400 um        0.657     2.306     11.72
F      the tree builder balancing to the leaf drivers       1.172     2.657     12.16
G      F, and buf_4 for the tree builder's cluster drivers  0.562     2.138     12.30
H      a gate copy for each cluster of 400 um               0.575     2.246     11.70
I      H, and buf_4 for the tree builder's cluster drivers  0.631     2.316     12.05
J      I, with clusters of 600 um                           0.816     2.450     12.11
L      regional drivers buf_4 at the smallest               0.488     2.203     13.78
K      H and L (commit ``c393b4c``)                         0.573     2.221     11.68
-      K, no region balanced past the latest (``cd4cab0``)  0.468     2.158     11.70
M      the same, single-region branches left out            0.820     2.313     11.54
P      ``cd4cab0``, clusters split to 8 leaf buffers a      0.484     2.158     11.87
       copy (``95bfe58``)
=====  ===================================================  ========  ========  ========

The saving comes from the number of leaf drivers on the full-rate tree.
At 250 um the 252 gates became 530 gates and copies, each a clock pin at
the full rate with its share of the tree builder's cells above it; at
400 um they are 351 (363 once split to 8 leaf buffers), and the tree
builder needs 235 to 246 cells instead of 371. Smaller free leaves (B)
made the free registers late by up to 0.3 ns and saved little, since
their flops' clock pins, not the buffers, draw most of that stage's power.
Balancing the tree builder only to the leaf drivers (D, F) cut its cells
most, but left the regions' means up to 0.9 ns apart on global routes
(F), which the regional drivers' sizes could not take up.

The regional balance was then mended twice on what the routed layouts
showed (design review G14, G15): regional drivers are no longer sized to
buf_2, whose arrivals moved 0.31 to 0.46 ns from global routes to the
routed layout in run 10 against 0.18 to 0.36 ns for the rest, and no
region is sized later than the latest region's mean. Routed, with the
flow's own extraction at the slow corner:

==========================================  ========  ========  ======================
Routed build                                Skew      Mean      Clock network
                                            (ns)      (ns)
==========================================  ========  ========  ======================
Run 10 (``343fd37``)                        0.443     2.445     11.99 mW, sign-off
K (``c393b4c``)                             0.543     2.423     n/a
``cd4cab0``                                 0.436     2.387     10.17 mW, sign-off
                                                                (section 3)
M (single-region branches left out)         0.569     2.488     n/a
P (``95bfe58``, 3 threads)                  0.545     2.401     n/a
==========================================  ========  ========  ======================

In K the middle column (2,504 registers) was sized down to buf_4 at
0.10 ns past the target on global routes and was the latest region
routed, 2.53 ns mean. With the latest region as a bound (``cd4cab0``) it
took buf_8 and the skew fell to 0.436 ns. Leaving out the branch buffers
of the three single-region branches (M) was meant to take a stage from the
regions with the deepest trees; it left them unbalanced against the
regions behind the west and east branches, and both skew and insertion
grew, so it was not kept. In ``cd4cab0`` a middle buffer drove up to 11
leaf buffers (section 3). Splitting those clusters (P) moved the tree
builder's trees, and the west pin channel 2 region, sized to buf_4 on
global routes, came out the latest routed (2.61 ns mean), which set
0.545 ns of skew.

The clock stage now stops on any net it built with more than 8 loads. On
``cd4cab0``'s clustering it stopped with ``clock: clock_core_middle_3_net
drives 9 loads, over the fanout limit of 8``.

3  Sign-off run 11, partial, on commit cd4cab0
==============================================

Sign-off run 11, a ``make signoff SIGNOFF_FLAGS=--record`` in a clean checkout of commit
``cd4cab0`` ran 25 checks before it was stopped, once the electrical check
had failed: 24 passed (lock, design, size, structure, placement, antenna,
equiv, bench, grid, parasitics, slack, crossings, macros, corners,
coverage, exceptions, constrained, clocks, sdc, power, ir, rtl, gatesim,
routing and mutants) and electrical failed the fanout of
``clock_core_middle_190`` and ``clock_core_middle_191``, 11 against 8, in
every mode and corner (12 pins). Its design rule, LVS and record checks did
not end and it wrote no figures. Its power table gave the clock network
10.17 mW; the tree builder's cells fell from 3.70 to 2.36 mW and the gates
from 1.18 to 0.82 mW against run 10. Commit ``95bfe58`` splits those
clusters (design review G16).

4  Sign-off run 12
==================

Sign-off run 12 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``8f7b92e`` with the default thread counts (12 for
synthesis, placement and the command, 8 for the back end), started on
2026-12-22 at 01:45 and ended 70 minutes later. It rebuilt the design from
synthesis and ran every check. Excerpt: ``runs/signoff12_report.txt``.

The command ended ``SIGNOFF FAIL`` with 28 checks passed and one failed:
the goals check met all six goals, the clock network at 10.352 mW against
11.0 mW, and failed only the pending row of that goal, which no longer
covered a failure (``remove the row``). The row was removed at commit
``0ea0be4``, with the run's 19 figures in ``runs/signoff.csv``.

==============================================  ===================  ===================
Figure                                          Run 10 (343fd37)     Run 12 (8f7b92e)
==============================================  ===================  ===================
Verdict                                         none (cut off)       28 passed, goals
                                                                     on the stale row
Electrical                                      1 memory input over  28 of 28
Clock network (``clock_power_mw``)              11.99 mW (table)     10.35 mW
Core power (``power_mw - pad_power_mw``)        45.4 mW (table)      43.79 mW
Power in all, pads                              n/a                  97.26 mW, 53.47 mW
Sequential, combinational, memories             n/a                  20.86, 10.25, 2.33 mW
Setup, hold (every mode and corner)             slack passed         +0.358, +0.067 ns
Static IR drop, VDD and VSS                     n/a                  1.96 mV, 2.46 mV
Cells at synthesis (registers)                  n/a                  50,040 (9,218)
Standard-cell area, utilization                 n/a                  1.151 mm2, 52.2%
Clock-pin slew, typical corner                  n/a                  119.2 ps (at most
                                                                     150)
Design rules, LVS                               not ended            3 of 3, 23 of 23
Mutants, own bench alone (all, control)         n/a                  90.0%, 95.0%
Coverage, lines and branches                    n/a                  98.7%, 97.7%
==============================================  ===================  ===================

The clock network by part, from the runs' power tables (typical corner,
the workload's activity), in mW:

===============================================  ===========  ===========
Part                                             Run 10       Run 12
===============================================  ===========  ===========
Tree builder's cells below the regional drivers  3.70 (353)   2.48 (229)
Free leaf buffers                                3.43 (347)   3.43 (347)
Middle buffers                                   1.35 (635)   1.31 (468)
Gates and copies                                 1.18 (530)   0.86 (363)
Gated leaf buffers                               0.95 (1268)  0.94 (1257)
Free first stages, splits, trunk, branches,      1.37         1.35
regions, divider and test multiplexers
All                                              11.99        10.35
===============================================  ===========  ===========

The project's own checks in the same ``make signoff``: scan shift through
all eight chains, the four-state reset and gate checks, the floorplan
check (2,808 clock drivers against macros and halos), the memory well
check and its test, the congestion map and its test, and the skew
script's bad-input test passed. The skew script failed both goals:

==================================  ===========  ===========  ===========
clk_core, own skew script           Skew (ns)    Mean (ns)    Goal
==================================  ===========  ===========  ===========
Clock tree stage, placement wires   0.484        2.158        0.45, 2.2
Routed, slow corner                 0.545        2.401        0.45, 2.2
Routed, fast corner                 0.343        1.060        not judged
==================================  ===========  ===========  ===========

Region densities (``make region-density``): the pin channels at 82.6%
(81.1% in run 9) against their 54% budget, the middle column 55.7%, the
south band 49.2%, the rest below 50%. The largest memory read-data load
is 8.77 fF (``u_avg_1`` A_DOUT[51]) against 64 fF. Clock levels from the
clk_core pad (``make clock-map``, pad counted): 9 to 11 for 8,649 of the
9,306 register clock pins below it, 12 to 14 for 656 behind the test
clock multiplexers, 5 for the divider register; 2,808 clock cells.

5  IR drop
==========

The maps ``runs/ir_vdd_release_2_0.png`` and ``runs/ir_vss_release_2_0.png``
are now drawn from run 12, at the 4.0 mV scale of release 1.1's
(``make ir-maps IR_NAME=release_2_0``); run 9's are in the history at
commit ``ad45760``. The hot spots by ``scripts/ir_hotspots.py``:

=========  ==================  =======  ==============================================================
Rail       Worst node (um)     mV       Cause
=========  ==================  =======  ==============================================================
VDD        1191, 1281          1.96     the tree builder's buf_8 cells (74% of the tile), 1,008 um
                                        from the nearest feed, beside equalizer 0's flops
VSS        1054, 983           2.46     decimator 1's flops (90% of the tiles' power), the logic
                                        farthest from the core supply pads, as in both earlier maps
=========  ==================  =======  ==============================================================

Both stay far inside the 1.6% bar (0.164% and 0.205% of 1.2 V).

6  Sign-off run 13, the release run
===================================

Sign-off run 13 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit ``026be52`` (run 12's design with its figures in
``runs/signoff.csv`` and the pending list empty) with the default thread
counts, started on 2026-12-22 at 03:13. It rebuilt the design from
synthesis; the routed DEF equals run 12's byte for byte (SHA-256
``2e5634ed147745f6c86bafaf119e02ca3b9995a50c85c2aa784cf8d7ad83d14a``).
The command ended ``SIGNOFF PASS ovada_tdfe: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, with the release bars: the goals check
6 of 6 (core power 43.788 mW, clock network 10.352 mW) and the record
check 21 of 21, every figure equal to run 12's. Excerpt:
``runs/signoff13_report.txt``. The project's own checks of the same make
gave the results of run 12 (section 4): the skew script fails its two
goals, the other checks pass.

7  What is open and what was not checked
========================================

Open: the skew goal (0.545 ns routed against 0.45 ns; 0.381 ns in run 9
with 11.31 mW of clock network) and the insertion goal (2.401 ns against
2.2 ns), which the skew script fails. The regional drivers are balanced on
global-route parasitics, and the regions do not move alike from there to
the routed layout: in run 12 the west pin channel 2 region, sized to buf_4,
is the latest routed, 0.2 ns after the rest. The insertion is set by the
stages of section 2's last paragraph and the balance to the latest region.

Not checked: the design-rule ECO judges memory inputs on the route stage's
extraction with a margin, not on sign-off's; the clock power estimates of
section 2 are not the workload's power check; the fast corner's skew has
no goal.
