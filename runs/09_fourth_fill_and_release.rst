============================================================
Sign-off runs 5 and 6: the fourth fill and the release run
============================================================

Sign-off run 4 left three density items open after three fills: global
Metal2 at 32.75% against the kit's 35%, four 800 um Metal2 windows at 21.5
to 24.4% and one Metal3 window at 23.9% against 25%. This record gives the
diagnosis that led to a fourth fill, the fill, the whole sign-off run made
with it from a clean checkout (run 5), the narrow Metal2 bars dropped
after it, and the release run made from a clean checkout of the release
commit (run 6).

1  Diagnosis
============

The Metal2 of run 4's GDS was counted by region with KLayout, by a
scratch script that is not kept in the repository. Its count of 800 um
windows on a 400 um step reproduced run 4's global Metal2 figure and its
five failing windows to the first decimal.

=====================  ============  ==================  =================
Region                 Area (mm2)    Metal2 drawn        Metal2 fill
=====================  ============  ==================  =================
I/O cells, bond pads   2.187         0.677 mm2 (30.9%)   none
Memories               1.553         0.590 mm2 (38.0%)   none
Rest of the die        4.554         0.307 mm2 (6.7%)    1.143 mm2 (25.1%)
Die                    8.294         1.574 mm2 (18.97%)  1.143 mm2 (13.78%)
=====================  ============  ==================  =================

Two causes stood out.

- The I/O cells took no Metal2 fill, because the merge kept all fill out
  of their outlines. The kit's signal pads carry Metal2 on about a tenth
  of their area (8.4 to 10.9%), its fillers and corners none, and none of
  them carries a marker that keeps fill out (no */23 no-fill layer, no
  NoMetFiller, no TRANS marker). The kit's own filler fills them like any
  other area inside the seal ring.
- Over the logic, fill stood farther from the wires than the rule asks.
  The keep-out around drawn shapes was grown by 0.45 um, and the fill
  cell's footprint, whose margin is half the difference of pitch and
  size, added 0.45 um (coarse squares) or 0.25 um (fine squares), so fill
  came 0.9 or 0.7 um from a wire where the kit asks 0.42 um. The fill also
  lay on one grid over the whole die, so a free strip between two wires
  took a square only where the grid happened to fall inside it.

2  The fourth fill
==================

scripts/gds_merge.py (commit 5753d37):

- Metal2 fill enters the I/O cells, kept 0.45 um from every Metal2 shape
  of theirs; the bond pads keep all fill out as before, and every other
  layer keeps out of the pads by their outlines.
- A job now gives the distance from a fill shape to a drawn shape, and
  the keep-out grows by that distance less the footprint's margin.
  Metal2 and Metal3 keep 0.45 um; the coarse squares of both go on a
  3.6 um pitch (0.6 um between squares) in place of 3.9 um.
- Metal2 and Metal3 fill is fitted to each free area (KLayout's
  fill_region without a fixed origin) instead of one grid over the die.
- Run 5 kept the third fill's upright Metal2 bars of 0.8 x 2.4 um as a
  last pass. Commit fd8aa3c, after run 5, drops them (section 6).
- Metal1, Metal4, Metal5, the top metals, Activ and GatPoly keep the
  distances of the third fill, written out as such, so their fill is
  shape for shape that of run 4; Metal4 and Metal5 at 51 to 53% would
  otherwise come near the 60% global maximum.

The merge of the routed DEF with this fill took 6.1 minutes in run 5's
build, against 5.4 for the third fill. The own count on the GDS of the
same DEF, by the method of section 1, gave:

=========================  ====================  ====================  ====================
Figure                     Third fill (run 4)    Fourth fill (run 5)   Without bars (run 6)
=========================  ====================  ====================  ====================
Metal2, global             32.75%                48.98%                48.29%
Metal2, lowest window      21.5% (1200, 400)     28.9% (800, 1600)     27.6% (800, 1600)
Metal2, highest window     46.4%                 64.7% (0, 400)        64.5% (0, 400)
Metal3, global             48.60%                52.80%                52.80%
Metal3, lowest window      23.9% (1200, 400)     30.6% (1200, 400)     30.6% (1200, 400)
Metal3, highest window     63.0%                 68.4% (0, 0)          68.4% (0, 0)
=========================  ====================  ====================  ====================

Windows are named by their lower left corner in um. The kit asks at least
35% and at most 60% globally, and at least 25% and at most 75% in every
800 um window. Metal2 fill went from 14.7% to 31.9% of the die inside the
fill boundary (31.2% once the bars were dropped), and Metal3 fill from 14.5% to 18.9%. Every other layer's
fill came out shape for shape as in run 4.

The command's drc check treats the kit's I/O cells as black boxes and
does not look inside them, so the new fill over them is not judged by it
against the cells' own Metal2. The kit's back-end deck was therefore run
directly on run 5's whole GDS, cells included (every back-end table,
deep mode, 4 parts). It found no marker in its metal, metal filler, via,
slit, passivation, top-metal, seal ring, angle and pin tables; the 804
Pad.fR markers where the kit's bond pad meets its I/O cell, as in run 4;
and 11,264 off-grid Metal1 pin markers, all inside the kit's SRAM
layouts (1,024 in each instance). Its full deck (the extra rules) had
not ended; see section 8.

3  Sign-off run 5
=================

Sign-off run 5 is `make signoff SIGNOFF_FLAGS=--record` in a clean
checkout of commit e18ac79, which holds the fourth fill and an empty
pending list. It rebuilt every stage from synthesis to the GDS and the
hand-off views, ran the whole sign-off and then the project's own checks,
and took 93 minutes with 12 threads for the command and 8 for the layout.
The routed DEF and the flow's figures equal those of run 4 (setup +0.839
ns, hold +0.070 ns after routing, 0 router violations), since only the
fill changed, and runs/signoff.csv, written again by --record, came out
unchanged.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4423 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a
                 design of over 10,000 cells
           note: not counted: 804 markers inside black boxes, where a bond pad meets
                 its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
                 Pad.fR_TM2)
   SIGNOFF PASS ovada_tdfe: 29 passed; not applicable: frozen, rebuilt, levels,
                faults, record

Each check's line is in signoff5_report.txt. The density deck's global
figures in the run:

=========  ===========  ===========  ===============
Layer      Run 4        Run 5        Kit's bounds
=========  ===========  ===========  ===============
Activ      37.51%       37.51%       35 to 55%
GatPoly    19.10%       19.10%       at least 15%
Metal1     38.73%       38.73%       35 to 60%
Metal2     32.75%       48.98%       35 to 60%
Metal3     48.61%       52.80%       35 to 60%
Metal4     51.14%       51.14%       35 to 60%
Metal5     52.83%       52.83%       35 to 60%
TopMetal1  46.45%       46.45%       25 to 70%
TopMetal2  41.03%       41.02%       25 to 70%
=========  ===========  ===========  ===============

No window rule failed. The front-end deck found no marker, so the GFil.d
fix of commit 6ad907b holds in a whole run. The wells deck still lists the
2,580 NW.b1 markers inside the 512x64 memories in the command's copy of
the layout, which the command does not count (run record 8, section 1).

Every other check passed with run 4's figures: slack 63 of 63 (worst
setup +0.929 ns, worst hold +0.059 ns), electrical 28 of 28, LVS 23 of
23, gatesim 24 of 24, power 118.6 mW (65.1 mW core, 53.5 mW pads), IR
3.28 mV worst (0.273%, VSS), coverage 98.6% of lines and 97.8% of
branches, mutants 28 of 30 and 20 of 20 with the same two survivors.

4  Own checks on run 5's database
================================

==========================  ================================================================
Check                       Result
==========================  ================================================================
scan-sim                    shift passed on every chain of the final netlist
reset-xcheck                dsp_tx_ready, dsp_rx_valid, afe_tx_sel, spi_miso, dsp_clk and
                            afe_tx_clk known from reset on
skew                        clk_core 0.558 ns at the slow corner, 0.238 ns at the fast one
                            (8,513 registers)
region-density              pin channels 79.3%, other regions 47.0 to 58.5%
check-floorplan             0 violations; 704 read bits captured at their pin edges, 8
                            chains over 9,162 scan flops
congestion-map and its      327 gcells over their adjusted capacity; a cut report entry is
test                        rejected
memory-wells and its test   11 of 11 memories at 0 markers; its four cases behave as expected
memory-loads                largest A_DOUT load 8.31 fF (tap store, bit 53), 55.69 fF
                            under the 64 fF limit
==========================  ================================================================

The IR maps and hot spots of run record 8 stand for this run, whose
layout, power and drop figures are the same.

5  Timing views
===============

The timing model of each corner is written in a session of its own, so
that the fast model carries no slow delays. A fast-corner model was also
written from the routed database with the board driver and load taken out
of the constraints; it came out identical to the one with them, so the
views carry no board-side delay.

6  The Metal2 bars
=================

The third fill's last Metal2 pass drew bars of 0.8 x 2.4 um between the
wires. The kit's full deck (the extra rules, which the command leaves out
in a design of over 10,000 cells) holds a minimum width of 1 um for metal
fill (M2Fil.a1), so each bar broke it; the tables that the command runs
have no such rule, and runs 4 and 5 passed with them. This was found by
reading the deck after run 5, not by a marker. With the fill fitted to
each free area, a 1 um square fits wherever a 1 um bar would, so commit
fd8aa3c drops the bars rather than widening them. Counted in run 5's GDS,
they were 29,598 shapes, 0.7% of the die and 1.1 to 2.1% of the six
lowest Metal2 windows; without them the own count gives Metal2 48.29%
globally and 27.6% in its lowest window (section 2). Every other layer's
fill is unchanged.

7  The release run
==================

Sign-off run 6 is `make signoff SIGNOFF_FLAGS=--release` in a clean
checkout of commit fd8aa3c, the release commit: the whole run with the
release bars, in which an open item fails. It rebuilt every stage from
synthesis to the GDS and the hand-off views, and its record check
compared its figures with runs/signoff.csv as written by run 5.

The run passed 30 checks, the record check among them (20 of 20 figures
equal to runs/signoff.csv), and ended SIGNOFF PASS with the release bars.
It took 102 minutes with 12 threads for the command and 8 for the layout;
the drc check alone took 81 of them, most in the single-threaded density
deck.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4830 s
           note: the kit's extra rules were not run: this is a release of over
                 10,000 cells
           note: not counted: 804 markers inside black boxes, where a bond pad meets
                 its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1,
                 Pad.fR_TM2)
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ovada_tdfe: 30 passed; not applicable: frozen, rebuilt, levels,
                faults

Each check's line is in signoff6_report.txt. Of the 121 figures in the
command's report, all but the RTL simulation's run time equal run 5's;
the IR voltage files are equal byte for byte. Metal2 density in the run
is 48.29% and no window rule failed; every other layer reads as in run 5.
The wells deck lists the same 2,580 NW.b1 markers inside the memories as
before, not counted. The project's own checks passed on the same build
with run 5's figures (section 4): scan shift on every chain, the reset
check, skew 0.558 ns, pin channels 79.3%, floorplan and scan check at 0
violations, 327 gcells over their adjusted capacity, the memory well
check at 11 of 11, and the largest read-data load 8.31 fF.

A clean clone of commit fd8aa3c with an empty HOME passed `.ci/run` in
21 minutes 36 seconds on three cores, while run 6 was running (16 minutes
46 seconds on four cores at commit f85390c).

8  Not checked
==============

- The kit's full deck (its extra rules) is not part of the command's run
  at this size. A direct run of it on run 5's GDS (with the bars) had been
  running for about four hours in one thread when this record was written
  and gave no result.
- The command does not look inside the kit's I/O cells, SRAMs and bond
  pads. The fill over the I/O cells was checked by the kit's back-end
  tables on run 5's GDS (section 2), which holds run 6's fill and the
  bars; the bars' removal takes shapes away and adds none.
