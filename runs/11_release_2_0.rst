=========================================================================
Release 2.0: clock gating and a planned clock distribution (run 9)
=========================================================================

Release 2.0 is a new all-layer base with release 1.1's function. It gates
the datapath clocks by their load conditions and replaces the stock clock
tree with the planned distribution of the plan, section 11.5. This record
gives the base it starts from, the gated RTL and its checks, the builds
that decided the distribution, and sign-off run 9.

1  Base
=======

Release 1.1's RTL patch went into ``rtl/`` and the locked testbench into
``tb/`` at commit ``5445795``, with one sign-off configuration. The ECO
configuration, its frozen table and its patches left the tree, and the ECO
stage now takes the base build and a patch folder as inputs (plan, section
11.7). The folded netlist, synthesized afresh, asked for a core 1.44 um
wider than the frozen one, which stopped the floorplan stage. The outline
stays frozen, and the stage now reports the planned utilization in it
(0.540 for release 1.1's RTL, 0.523 for the gated RTL).

A clean checkout of commit ``6dcda41`` rebuilt releases 1.0 and 1.1 with
``make eco-route`` and the default thread counts in 8 minutes. Both routed
DEFs equal those that sign-off run 8 signed off.

=======  ==============================  ==================================================================
Release  Routed DEF                      SHA-256
=======  ==============================  ==================================================================
1.0      build/route/ovada_tdfe.def      9e6526b2823757aed7262749e575c0f399ebdec53a9c2d13c8e1c750a74c462c
1.1      build/eco/route/ovada_tdfe.def  b324c01013c49b64d2dce2ac054ceded30fbed56c6bbb4fc7f8f2c70a22e4a93
=======  ==============================  ==================================================================

2  Gated RTL
============

The activity analysis (``make enable-activity``, ``runs/enable_activity.txt``)
ran the locked workload with a counter on every load condition and found
148 groups of 4,828 flops at a mean duty of 0.173 in the power window. All
were gated (commit ``7dd72a8``). Five arrays written under several gates
became packed vectors at commit ``2d36341`` (section 4), which is release
2.0's RTL freeze. The checks on the gated RTL are below.

====================================================  =========================================
Check                                                 Result
====================================================  =========================================
Locked testbench, 12 runs                             all pass, 81 to 88 s of simulation
Coverage, lines and branches                          98.7%, 97.7%
Mutants, locked testbench alone                       27 of 30, 18 of 20 (bars 26 and 14)
Mutants, with tests/gating_tb.sv                      27 of 30, 19 of 20
Equivalence with release 1.1 (make equiv-gating)      three proofs EQUIVALENT, 26, 15 and 44 s
The same with an inverted enable                      gating proof fails, 628 points differ
Gate enables after reset (make gate-xcheck)           none of 252 unknown for 4 us
Synthesis                                             50,010 cells (58,779), 252 clock gates
====================================================  =========================================

The release bars could not be applied to the mutants alone, because the
command refuses ``--release`` with ``--only``, so the run without it gave
the figures above with the same bars. Of the three survivors of the
locked testbench, two cannot be seen at the outputs (a stray release
pulse while the writer is cleared, and a scan input tied low in the RTL),
and one is a real gap. Port 1's receive alignment index
(``u_rx_align1.out_index[8]`` inverted) reaches a checked output only while
port 1 trains, and the locked testbench trains port 0 alone. It stays
open. The survivor in the enable of ``u_interp1.u_spare_gate``, which shows
only when the line clock stalls, is caught by the extra testbench. The
command's own proofs of harmless mutants did not run on the gated RTL,
because its prover stopped on five memories whose words are written on
different gated clocks.

The equivalence checker reads a clock gate as an enable only between two
netlists, so the gated RTL and release 1.1's RTL are each proved equal to
their own netlist and the two netlists to each other, register by
register. The bad copy inverts the enable of ``u_interp0.u_history_gate``::

    rtl_2_0: exit 0 after 21 s, Verdict: EQUIVALENT (exit 0)
    rtl_1_1: exit 0 after 13 s, Verdict: EQUIVALENT (exit 0)
    gating: exit 2 after 535 s, Verdict: INCONCLUSIVE (exit 2)
    equiv_gating_bad: u_history_gate with its enable inverted in interp.sv failed the gating proof, 628 points differ

The checker ends such a proof as inconclusive rather than not equal, so
the test takes a failing target with differing points as the expected
result. The test takes about ten minutes and is not part of CI.

3  Clock distribution
=====================

Every build below ran on the gated RTL with 4 threads. The figures at the
clock tree stage use wires estimated from placement, the routed ones the
routed layout with its own extraction. Clock power is the clock tree
stage's estimate with every gate enable at its duty.

===========================  ========  ========  =========  =========  ======  ===========================
Build                        CTS skew  CTS mean  Routed     Routed     Clock   Sign-off items tried
                             (ns)      (ns)      skew (ns)  mean (ns)  (mW)
===========================  ========  ========  =========  =========  ======  ===========================
Stock tree builder           0.202     2.104     n/a        n/a        11.6    none
Clone per 4 flops, 3 trunk   0.340     2.081     0.456      2.296      20.2    slack, clocks pass;
                                                                               fanout 28 on a regional net
Same, regional nets split    0.348     2.084     0.667      2.305      n/a     none
Same, 2 trunk buffers        0.349     2.014     0.651      2.213      n/a     none
Clone per 64, middle stage   0.354     2.143     0.496      2.346      12.9    none
Same, balanced on global     0.303     2.093     0.365      2.300      13.0    crossings, electrical,
routes                                                                         clocks pass; setup -0.362
===========================  ========  ========  =========  =========  ======  ===========================

The first distribution cloned every gate into one gate per 4 flops, which
met the clock-pin slew limit with the kit's single-drive gate but put
1,783 gates and 2,700 leaf drivers on the full-rate tree. The tree builder
also left the top of small regions with up to 28 loads, over the fanout
of 8, and a net that shared its driver's name stopped the sign-off
netlist reader. With a clone for every 64 flops driving a middle buffer,
the estimate fell from 20.2 to 12.9 mW. Balanced on placement estimates,
the regions behind the west and east branches came out 0.3 to 0.4 ns late
when routed. Balancing on global routes brought the routed skew to
0.365 ns, but a long MBIST compare path from ``u_avg_1`` in a pin channel
to its fail register in the middle column then missed setup by 0.362 ns in
sign-off, while the router's own extraction gave it +0.039 ns. The router's
repair now aims at 0.4 ns of setup slack, and delay cells left the leaf
sizes after one gave 158 ps of clock-pin slew at the typical corner.

The levels from the clock pad to each register (``make clock-map``, pad
counted) are below for release 1.1's routed layout and the last build.

===================  =========================  ==========================
Figure               Release 1.1 (run 8)        Last build above
===================  =========================  ==========================
Levels of clk_core   17 to 20, mean 18.5        9 to 11, mean 9.9
Clock cells          1,995                      3,131
Clock gates          104                        502 (252 in the RTL)
===================  =========================  ==========================

The picture of the trunk, branches, regional drivers and their wires over
the macros is ``runs/clock_distribution.png`` (``make clock-map``).

4  Sign-off run 9
=================

Sign-off run 9 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``56e50ad`` with the default thread counts. It rebuilt
the design from synthesis to the hand-off views in 7 minutes, and the
command took 55 minutes and wrote runs/signoff.csv (excerpt in
``runs/signoff9_report.txt``)::

    ERROR rtl          0 of 1 items passed, 181 s
    PASS  slack        63 of 63 items passed, 315 s
    PASS  power        5 of 5 items passed, 1393 s
    PASS  ir           2 of 2 items passed, 1579 s
    PASS  gatesim      24 of 24 items passed, 2017 s
    PASS  lvs          23 of 23 items passed, 3125 s
    PASS  drc          3 of 3 items passed, 3288 s
    FAIL  goals        5 of 6 items passed, 0 s
            fail clock_power_mw: 11.314 (at most 11)
    SIGNOFF FAIL ovada_tdfe (not signed off): 27 passed; failed: rtl, goals

The rtl check's reader kept five arrays of the gated RTL as memories,
because their words are written on different gated clocks, and found no
cell for them. Their writes were moved onto packed vectors at commit
``2d36341``. The same reader's script on that RTL leaves no memory cell
where it left five before, the locked testbench passes, and the gating
proof stays EQUIVALENT, but no whole run has been made on that commit.

The figures against release 1.1 are below.

===============================================  ==============  ==============
Figure                                           Release 1.1     Release 2.0
===============================================  ==============  ==============
Power in all (mW)                                119.0           97.77
Core power, power_mw - pad_power_mw (mW)         65.5            44.30
Clock network (mW)                               15.68           11.31
Sequential (mW)                                  36.89           20.83
Combinational (mW)                               10.22           9.83
Worst setup and hold slack (ns)                  +0.922, +0.058  +0.235, +0.081
clk_core skew, slow, routed, own script (ns)     0.561           0.381
clk_core mean insertion, slow, own script (ns)   3.245           2.294
Clock-pin slew at the typical corner (ps)        59.5            108.8
Cells at synthesis                               58,752          49,983
Standard-cell area (mm2), utilization            1.196, 54.1%    1.148, 52.1%
Pin channel density                              79.3%           81.1%
Worst static IR drop, VDD and VSS (mV)           3.26, 3.30      1.94, 2.65
===============================================  ==============  ==============

The own checks on the routed layout passed but for the skew script's
insertion goal: scan shift on all eight chains, the four-state reset and
gate checks, the skew script at the clock tree stage (0.303 and 2.093 ns)
and its bad-input test, region density, the floorplan check with 3,141
clock drivers off every macro and halo, and the congestion map with its
test. The setup slack fell from +0.922 to +0.235 ns, because the gate
enables now have the cycle less the gate, middle and leaf stages, and the
regions behind the long branches are clocked later than the middle column.

5  Sign-off run 10
==================

A partial run of the command (size, structure, equiv, electrical, slack,
rtl, clocks) on a 3-thread build of commit ``affdefb``, with the packed
arrays, passed the rtl check (7 of 7), slack (+0.477 ns, hold +0.075 ns)
and the others, and failed the clock check on 15 register clock pins::

    PASS  rtl          7 of 7 items passed, 493 s
    FAIL  clocks       24 of 27 items passed, 756 s
            fail slew/func/typ_1p20V_25C: 160.96 ps (at most 150), u_core.u_avg_0.rdata_reg[0]$_DFF_P_/CLK; 15 of 9317 pins over

The leaf balancing had slowed the leaf of 8 capture registers beside
``u_avg_0`` in a pin channel to buf_1, whose slew passed the 0.19 ns bound
on global routes. The default-thread build of the same commit showed the
same leaf at the clock tree stage (177 ps estimated at the typical
corner). Commit ``343fd37`` holds the leaves to 0.15 ns, which gives
122 ps there. The packed arrays also moved the clock tree stage's skew
and insertion to 0.421 and 2.216 ns, from 0.303 and 2.093 ns in run 9.

Sign-off run 10 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of commit ``343fd37`` with the default thread counts. Its LVS
and design rule checks had not ended when the submission was made, 65
minutes into the command, so the run has no verdict and wrote no figures.
The lines that had ended (excerpt in ``runs/signoff10_report.txt``)::

    FAIL  electrical   25 of 28 items passed, 438 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_core.u_tapstore.u_macro/A_DIN[26] 0.6509 ns (at most 0.5952)
    PASS  slack        63 of 63 items passed, 466 s
    PASS  clocks       27 of 27 items passed, 705 s
    PASS  rtl          7 of 7 items passed, 1935 s
    PASS  power        5 of 5 items passed, 2211 s
    PASS  gatesim      24 of 24 items passed, 2501 s
    PASS  ir           2 of 2 items passed, 2594 s
    PASS  mutants      2 of 2 items passed, 2653 s

The rtl check passes on the packed arrays and the clock check on the
tighter leaves. One memory input now breaks the slew limit after routing
(``u_core.u_tapstore.u_macro/A_DIN[26]``, 0.651 ns against 0.595 ns at the
slow corner), which the router's repair does not mend, because its limit
repair is left out (it stopped the router once, tool notes, section 2).
It needs a buffer at the pin, as a scripted ECO on the routed database.
By the per-instance power table of the run, the core draws 45.4 mW and
the clock cells about 12.0 mW, more than run 9's layout, whose clock tree
stage read 0.303 and 2.093 ns against 0.420 and 2.216 ns here.

6  Static IR drop
=================

The maps below are drawn at the same scale, 4 mV at full colour, from the
voltage files of sign-off runs 8 and 9 (``make ir-maps``). The worst drop
fell from 3.26 to 1.94 mV on VDD and from 3.30 to 2.65 mV on VSS. The two
release 2.0 maps have since been redrawn from sign-off run 12 (1.96 and
2.46 mV; ``runs/12_release_2_0_closure.rst``, section 5); run 9's are in
the history at commit ``ad45760``.

.. image:: ir_vdd_release_1_1.png
.. image:: ir_vdd_release_2_0.png
.. image:: ir_vss_release_1_1.png
.. image:: ir_vss_release_2_0.png

The hot spots of each release and their causes, from
``scripts/ir_hotspots.py``, are these.

=========  ============================  ======  ==========================================================
Release    Place (um)                    mV      Cause
=========  ============================  ======  ==========================================================
1.1, VDD   1,480 to 1,640, 1,400         3.26    clock tree (46% of the tiles' power), MBIST and DSP
                                                 interface flops, 964 um from the nearest feed
1.1, VSS   1,040 to 1,200, 1,000         3.30    decimator 1's flops (79%) and their clock buffers
                                                 (20%), 1,052 um from the nearest feed
1.1, VDD   1,440 to 1,560, 2,000 to      2.38    clock root, buf_16 (71%) below the pad
           2,600
2.0, VSS   1,040 to 1,200, 840 to 1,040  2.65    decimator 1's flops (80%) and their clock buffers
                                                 (18%), 1,106 um from the nearest feed
2.0, VDD   1,040 to 1,160, 880 to 920    1.94    decimator 1's flops (84%), 866 um from a feed
2.0, VDD   1,600, 2,240 to 2,280         1.94    clock buffers (74%, buf_16 46%) near the trunk's first
                                                 stage and the divider feed
2.0, VDD   1,480 to 1,560, 680 to 720    1.91    decimator 0's flops (77%)
=========  ============================  ======  ==========================================================

On VSS decimator 1 in the south band, the logic farthest from the core
supply pads, is the worst place in both releases, 0.65 mV lower in
release 2.0. On VDD the clock tree led in release 1.1. In release 2.0
decimator 1 and the clock buffers near the trunk's first stage share the
worst drop, 1.94 mV, below the 2.38 mV of release 1.1's clock root.

7  Not checked
==============

The gate latches, glitches on the gated clocks and shift mode are outside
the gating proof. The clock power estimates of section 3 are not the
workload's power check. The port 1 alignment index is not tested.
