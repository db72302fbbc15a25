==========================================
Ovada-TDFE runs
==========================================

1  Run table
============

Each run that decided something is listed below, with its record. Setup
and hold slack are at the slow corner for setup and the fast corner for
hold, func mode, from the flow's own timing unless the row says sign-off.
Area is standard-cell area without fill. Overflow is global-route overflow
after the adjusted capacities.

====  ================================  ============  ========  ========  =========  ========  ==========  ========  ===========
Run   Record                            Stage         WNS (ns)  TNS (ns)  Hold (ns)  Overflow  Router DRC  Cells     Area (mm2)
====  ================================  ============  ========  ========  =========  ========  ==========  ========  ===========
1     01_first_synthesis.rst            synthesis     +0.16 e   0         n/a        n/a       n/a         69,617    1.054
2     01_first_synthesis.rst            synthesis     +0.15 e   0         n/a        n/a       n/a         61,562    0.949
3     02_first_placement.rst            placement     +0.526    0         -0.61      n/a       n/a         67,634    n/a
4     03_pad_ring.rst                   route         +0.117    0         +0.063     0         96          82,490    1.32
5     03_pad_ring.rst                   route         +0.128    0         +0.051     0         0           71,477    1.160
6     04_first_signoff.rst              sign-off 1    n/a       n/a       n/a        0         16 shorts   n/a       n/a
7     04_first_signoff.rst              placement     -1.844    -1.876    n/a        n/a       n/a         64,685    n/a
8     04_first_signoff.rst              placement     +0.754    0         n/a        n/a       n/a         66,694    n/a
9     04_first_signoff.rst              sign-off 2    met       0         met        0         80 opens    n/a       n/a
10    05_static_ir.rst                  sign-off 3    met       0         met        0         0           66,800    n/a
11    06_capture_registers.rst          route         +0.396    0         +0.077     0         0           n/a       n/a
12    06_capture_registers.rst          sign-off      -0.082    -0.082    met        n/a       n/a         n/a       n/a
13    06_capture_registers.rst          route         +0.967    0         +0.061     0         0           n/a       n/a
14    06_capture_registers.rst          sign-off      +1.003    0         +0.057     n/a       n/a         n/a       n/a
15    07_density_and_pads.rst           route         +0.839    0         +0.070     0         0           75,218    1.192
16    08_final_signoff.rst              sign-off 4    +0.929    0         +0.059     0         10 deck     75,218    1.192
17    08_final_signoff.rst              drc only      n/a       n/a       n/a        n/a       0 counted   75,218    1.192
18    09_fourth_fill_and_release.rst    sign-off 5    +0.929    0         +0.059     0         0 deck      75,218    1.192
19    09_fourth_fill_and_release.rst    sign-off 6    +0.929    0         +0.059     0         0 deck      75,218    1.192
20    10_release_1_1_eco.rst            sign-off 7    +0.922    0         +0.058     0         0 deck      75,333    1.196
21    10_release_1_1_eco.rst            sign-off 8    +0.922    0         +0.058     0         0 deck      75,333    1.196
22    11_release_2_0.rst                sign-off      -0.362    -0.362    +0.061     n/a       0           n/a       n/a
23    11_release_2_0.rst                sign-off 9    +0.235    0         +0.081     n/a       0 deck      68,512    1.148
24    11_release_2_0.rst                sign-off      +0.477    0         +0.075     n/a       0           n/a       n/a
25    11_release_2_0.rst                sign-off 10   met       0         met        n/a       n/a         n/a       n/a
26    12_release_2_0_closure.rst        sign-off 11   met       0         met        n/a       n/a         n/a       n/a
27    12_release_2_0_closure.rst        sign-off 12   +0.358    0         +0.067     n/a       0 deck      69,576    1.151
28    12_release_2_0_closure.rst        sign-off 13   +0.358    0         +0.067     n/a       0 deck      69,576    1.151
29    13_routed_clock_eco.rst           sign-off 14   +0.185    0         +0.069     n/a       0 deck      69,456    1.149
30    13_routed_clock_eco.rst           sign-off 15   +0.185    0         +0.069     n/a       0 deck      69,456    1.149
31    14_release_2_1.rst                sign-off 16   +0.169    0         +0.069     n/a       0 deck      69,456    1.149
32    14_release_2_1.rst                sign-off 17   +0.169    0         +0.069     n/a       0 deck      69,456    1.149
33    15_release_3_0.rst                sign-off 18   +0.795    0         +0.070     n/a       0 deck      n/a       1.139
34    15_release_3_0.rst                sign-off 19   +0.795    0         +0.070     n/a       0 deck      n/a       1.139
35    16_release_3_1.rst                sign-off 20   +0.253    0         +0.071     n/a       0 deck      n/a       1.138
36    16_release_3_1.rst                sign-off 21   +0.253    0         +0.071     n/a       0 deck      n/a       1.138
====  ================================  ============  ========  ========  =========  ========  ==========  ========  ===========

Rows 6, 9, 10, 16 and 18 to 21 are whole sign-off runs, rows 19 and 21
with the release bars; "met" means that the slack
check passed in every mode at every corner. Rows 12 and 14 ran only the
command's slack and electrical checks, and give its worst slack over all
modes. Overflow from row 11 on counts tracks over the real capacity: the
global route after repair leaves 285 (row 13) and 367 (row 15) gcell
edges over their adjusted capacities, all with free tracks (closure run 6,
section 3). The
cell count and area of rows 15 and 16 are sign-off run 4's placed cells
without fillers. Row 16's ten deck markers are four GFil.d markers, which
commit 6ad907b mends, and the six density items of the pending list. Row
17 is a drc run of the command on the GDS of commit 6ad907b, stopped in its
density rules; its front-end, back-end and well decks counted no marker. Row 18 is the first whole run with SIGNOFF PASS; its
layout is row 16's with the fourth fill. Row 19 is the release run at
commit fd8aa3c, whose fill drops row 18's narrow Metal2 bars. Row 20 is the
release 1.1 ECO's configuration at commit 1ec41b7, run on release 1.0's
layout with the patch; its overflow is that of the incremental global
route. Row 21 is one make signoff at commit 6dcda41 with the release
bars: its first half repeated row 19 with equal figures, and its second,
given here, the ECO's configuration with row 20's figures. Run 6 stopped at the extraction fault
that its record describes, so it gave no slack. Row 10's cell count is the
placed count of the same layout; its routed flow figures are +0.950 ns setup
and +0.051 ns hold.

An "e" marks the synthesis estimate of the layout, before any placement.
Runs 1 and 2 count pads and memories among their cells. Run 4 was made on
the 12-tap netlist and run 5 on the 8-tap one.

Rows 22 and 23 are release 2.0. Row 22 ran only the command's crossings,
electrical, clocks and slack checks on a 4-thread build with the regions
balanced on global routes, before the router's setup margin. Row 23 is a
whole sign-off run with ``--record`` (not the release bars) at commit
56e50ad, which failed the rtl check and the clock network goal. Its cell
count leaves out fill, decap, antenna, tap and pad cells, which gives
75,329 on row 21's layout. Row 24 ran size, structure, equiv,
electrical, slack, rtl and clocks on a 3-thread build of commit affdefb,
and failed the clock-pin slew on 15 pins. Row 25 is the whole run at
commit 343fd37, stopped before its LVS and design rule checks ended, with
the slack check passed and no figures written. Row 26 is the whole run
at commit cd4cab0, stopped after 25 checks once the electrical check had
failed the fanout of two middle clock buffers; its slack check passed.
Row 27 is the whole run with ``--record`` at commit 8f7b92e, which passed
28 checks and met every goal, and failed the goals check only on the
pending row of the clock network goal, removed after it. Row 28 is the
release run at commit 026be52, which ended SIGNOFF PASS with the release
bars on the same routed DEF. Row 29 is the whole run with ``--record`` at commit
ba53cea, with the clock sized on the routed database, which passed 29
checks and every goal and wrote the recorded figures. Row 30 is the release run at commit
43e8af3, which ended SIGNOFF PASS with the release bars (30 checks, record 21 of
21) on row 29's routed DEF. Overflow was not counted for rows 22 to 28.

Row 31 is release 2.1, the metal-only revision on row 29's routed DEF: the
command on the revision's configuration alone with ``--record`` at commit
30e8310, which passed 30 checks and every goal, frozen included, and wrote
the revision's figures. Row 32 is the release run at commit 935601f, which
rebuilt rows 29 and 31's routed DEFs and ended SIGNOFF PASS with the
release bars on both configurations (30 and 31 checks, record 21 of 21
each).

Row 33 is release 3.0, a new layout built from the RTL: the command with
``--record`` on the build of commit a6ba7ea, which passed 29 checks and
every goal and wrote the recorded figures; the corner check of the same
build failed on the southwest corner's fill. Row 34 is the release run at
commit 8b57ecd, which rebuilt row 33's routed DEF and ended SIGNOFF PASS
with the release bars (30 checks, record 21 of 21); its corner check
failed as row 33's.

Row 35 is release 3.1, release 3.0's function laid out again with the
power grid's top metals under the kit's slit and wide-line rules: the
command with ``--record`` on the build of commit 36a8149, which passed 29
checks, the own TM2.bR deck among its drc items, and every goal and wrote
the recorded figures. The top-metal check of the same build found no
marker outside the kit's cells, and its corner check failed as row 33's.
Row 36 is the release run at commit 2217eee, which rebuilt row 35's routed
DEF and ended SIGNOFF PASS with the release bars (29 checks, record 21 of
21, the lock check not applicable in its checkout); its corner check
failed as row 33's.
