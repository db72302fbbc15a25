==============================================================================
Release 2.0: the core clock sized on the routed database (runs 14 and 15)
==============================================================================

Sign-off run 13 (``runs/12_release_2_0_closure.rst``) signed release 2.0
off with the release bars, but the project's own skew script missed both of
its goals on the routed layout at the slow corner: 0.545 ns of skew against
0.45 ns and 2.401 ns of mean insertion against 2.2 ns. This record gives the
cause, the builds that decided the fix, the flow as it now stands and the
sign-off runs that followed. Every build below started from run 13's
stitched database (commit ``026be52``); the skew script's figures are at the
slow corner over the 8,657 clk_core sinks, routed figures on the finish
stage's extraction, and setup and hold are the flow's own (route or ECO
stage extraction, slow and fast corners).

1  Cause
========

The clock tree stage of run 13 balanced each branch and regional driver on
global-route parasitics toward the latest region's mean. Routed, the
regions no longer lined up. The registers below each regional driver, read
on run 13's routed database with the router's extraction (clock ECO stage,
first run, before any change):

==============================  ==============  =========  =================================
Region                          Driver          Registers  Earliest, mean, latest (ns)
==============================  ==============  =========  =================================
south band                      sg13g2_buf_8        3,526  2.349  2.447  2.560
AFE bands                       sg13g2_buf_16         301  2.195  2.244  2.317
middle column                   sg13g2_buf_8        2,505  2.228  2.329  2.424
north band                      sg13g2_buf_4          902  2.367  2.465  2.549
east pin channel 1              sg13g2_buf_8          312  2.249  2.322  2.381
east channel                    sg13g2_buf_8          154  2.328  2.380  2.465
west pin channel 2              sg13g2_buf_4          369  2.519  2.609  2.740
west pin channel 1              sg13g2_buf_4          269  2.288  2.344  2.418
east pin channel 2              sg13g2_buf_4          332  2.202  2.307  2.351
all                                                 8,670  2.195  2.400  2.740
==============================  ==============  =========  =================================

Three causes add up:

- The west pin channel 2 region alone set the skew. Its buf_4 driver,
  chosen on global routes to slow the region to the target, drove three
  split buffers over 500 um at 0.36 ns of input slew and 0.61 ns of delay.
  With the driver at buf_16 on the same extracted wires its registers came
  0.22 ns earlier. Eight of the nine regions were sized down to buf_8 or
  buf_4 in the same way, so the whole clock ran later than it had to.
- Six of the nine regional nets got 9 to 19 loads at the top of the tree
  builder's tree, over the fanout of 8, and the clock stage gave each one
  more stage of split buffers. In the south band, with 41% of the
  registers, that was one more stage of about 0.2 ns on every register.
- The clock port's net carries 1.59 pF once extracted, 1.20 pF of it the
  bond pad and 0.35 pF the strap, so the pad's output switches 0.563 ns
  after the port at the slow corner. Neither the placement estimate
  (0.209 ns) nor the global route holds the bond pad, so every estimate of
  the insertion before extraction reads about 0.35 ns early.

2  Builds
=========

Each row changes the one before it or run 13, as its text says. Skew and
mean insertion at the clock tree stage are on placement wires, except for
rows V and W (global route); routed figures follow the whole chain from
the clock tree stage or, for row R, from run 13's routed database. The
clock network estimate is the clock tree stage's script with the
workload's enable duties on the routed extraction, which read 11.655 mW for
run 13's layout, where sign-off read 10.352 mW.

===  =========================================================  ==============  ==============  ===============  ========
Row  Change                                                     Clock tree      Routed skew,    Setup, hold      Clock
                                                                stage (ns)      insertion (ns)  (ns)             (mW est.)
===  =========================================================  ==============  ==============  ===============  ========
13   sign-off run 13                                            0.484, 2.158    0.545, 2.401    +0.431, +0.071   11.655
R    run 13's routed database, regional drivers sized again     n/a             0.397, 2.291    +0.456, +0.073   n/a
     on extracted wires to the fastest size that keeps every
     register within 0.40 ns of the latest, two runs
Q    west and east branches fed from the first trunk net,       0.610, 2.176    not routed      n/a              n/a
     the middle, north and south regions from the trunk's end
S    the tree builder under set_max_fanout 8                    0.782, 2.347    not routed      n/a              n/a
T    S with leaf clusters of up to 250 um, then row R's ECO     0.478, 2.168    0.390, 2.223    +0.740, +0.053   11.311
T3   T, with the tree builder's cells sized up in the ECO       as T            0.390, 2.198    +0.728, +0.058   11.453
     where their registers gain 10 register ns
U    T3 with a gain of 5 register ns                            as T            0.390, 2.196    +0.732, +0.056   n/a
V    U, with the regions and free leaves also sized to the      0.474, 2.013    0.373, 2.194    +0.693, +0.069   n/a
     bound at the clock tree stage, on global routes
W    U, every driver at its fastest size at the clock tree      0.530, 1.956    0.377, 2.201    +0.463, +0.061   n/a
     stage, and the free leaves sized to the bound in the ECO
X    W, with the middle buffers behind gates sized up where     as W            0.381, 2.186    +0.462, +0.060   11.692
     their registers gain 1 register ns, and resized cells
     kept where legalization would carry them over 20 um
===  =========================================================  ==============  ==============  ===============  ========

What the builds showed:

- Row R alone met the skew goal on the old tree, but the mean stayed at
  2.29 ns: with every regional driver at buf_16 the south band's registers
  still averaged 2.40 ns, one stage later than the rest.
- Row Q took one buffer off every region's path, but the first trunk
  buffer then drove about 3.5 mm of wire, and the middle region came later
  at the same driver size (2.126 against 2.065 ns on global routes). It was
  not routed.
- With ``set_max_fanout 8`` the tree builder kept every regional net's top
  within 8 loads, and no split stage was built. At its default cluster span
  (row S) the AFE region's registers came 0.27 ns after those of row T's
  latest region at the clock tree stage; with 250 um clusters, the free
  leaf drivers' own span (row T), the tree builder's cells fell from 246 to
  243 and drew 2.92 mW by the estimate, against 3.32 mW in run 13.
- Sizing up the tree builder's upper cells (13 to 18 cells, all in the
  south band and the middle column) took 0.025 ns off the mean.
- Sizing to the bound at the clock tree stage (row V) worked from the
  global route, which read the AFE region's subtree about 0.4 ns slower
  than routed (1.33 against 0.87 ns from the regional driver's input to
  its registers' mean); the stage slowed the other regions and 111 free
  leaves toward it. Row W left all sizes for skew to the routed ECO; its
  mean came 0.001 ns over the goal.
- 83 middle buffers behind clock gates gain 1 register ns or more from
  buf_8. The gates' enables have a median duty of 0.04 in the workload
  window, so these buffers idle most of the time. The first row X build
  legalized ``clock_core_middle_285`` 119.7 um away in the west pin
  channel 2, its registers came 0.5 ns late, and the ECO's second run then
  slowed 265 free leaves to that latest register: routed skew 0.916 ns and
  mean 2.291 ns. The ECO now keeps a resized cell at its first size and
  place where legalization would move it more than 20 um; 8 of the 86 were
  kept so, and row X gave 0.381 and 2.186 ns.

Row X is the flow as committed (commits ``a93f410`` and ``ba53cea``).

3  The flow
===========

Clock tree stage (``flow/cts.tcl``, ``flow/clock_distribution.tcl``,
``tools/cts_hook.tcl``): the planned trunk, branches, regional drivers and
leaf stages as in release 2.0, every branch and regional driver at buf_16.
The tree builder runs under ``set_max_fanout 8`` with leaf clusters of up
to 250 um, and its cells below the regional drivers take a larger size on
global routes where that brings their registers 5 register ns earlier in
sum. No size is chosen for skew here. ``make skew-cts`` gives the stage's
figures on a global route without a verdict.

Clock ECO (``flow/clock_eco.tcl``, ``make clock-eco``), after the route
stage and run twice:

1. Extract the routed database with the router's rules.
2. Put every branch, regional driver and free leaf buffer at its fastest
   size, with the extracted wires kept.
3. Size up the tree builder's cells below the regional drivers where their
   registers gain 5 register ns in sum, and the middle buffers behind clock
   gates where they gain 1 register ns.
4. Take the latest register below the regional drivers; each regional
   driver, then each free leaf, takes the fastest size whose earliest
   register is no more than 0.40 ns before it (the 0.45 ns goal less
   0.05 ns for the re-route and the registers that no regional driver
   reaches), within 0.25 ns of slew at a regional driver's loads and
   0.15 ns at a leaf's registers.
5. Legalize the resized cells with every other cell locked, keep a cell at
   its first size and place where it would move over 20 um, route the
   touched nets again incrementally, and let the route stage's hook mend
   hold and setup on a new extraction.

The second run starts from the first one's database and resizes only what
the new wires moved. The design-rule ECO, the finish stage and sign-off
read the result.

4  Sign-off
==========

Sign-off run 14 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``ba53cea`` with the default thread counts. It ended
``SIGNOFF PASS ovada_tdfe: 29 passed`` and wrote the figures that
``runs/signoff.csv`` now holds, and every own check of the same make
passed (excerpt in ``runs/signoff14_report.txt``). Its routed database
equals row X of section 2 in every figure of the flow. Run 13 is given for
comparison.

Sign-off run 15 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean
checkout of commit ``43e8af3`` (run 14's flow, with these documents and
``runs/signoff.csv`` added) with the default thread counts. It rebuilt the
same routed DEF (SHA-256 ``b105cdd4...b4786d1``, as run 14), ended
``SIGNOFF PASS ovada_tdfe: 30 passed`` with the release bars, the pending
list empty and the record check 21 of 21, and every own check of the same
make passed with run 14's figures (excerpt in ``runs/signoff15_report.txt``).

================================================  ==============  ==============
Figure (sign-off unless marked)                   Run 13          Run 14
================================================  ==============  ==============
clk_core skew, slow corner, own script, routed    0.545 ns        0.381 ns
clk_core mean insertion, same                     2.401 ns        2.186 ns
clk_core skew, fast corner, own script            0.343 ns        0.180 ns
Clock network power (goal 11.0 mW)                10.352 mW       10.384 mW
Core power (goal 55.0 mW)                         43.788 mW       43.820 mW
Setup, every mode and corner                      +0.358 ns       +0.185 ns
Hold, every mode and corner                       +0.067 ns       +0.069 ns
Static IR drop, worst rail                        2.46 mV         2.46 mV
Placed cells, cell area                           69,576, 1.151   69,456, 1.149
                                                  mm2             mm2
Cell levels from the clock pad to the registers   9 to 11         8 to 11 (13, 14
                                                                  behind the test
                                                                  clock muxes)
Mutants, all and control                          27 of 30,       27 of 30,
                                                  19 of 20        20 of 20
================================================  ==============  ==============

Setup fell from +0.358 to +0.185 ns at sign-off because the regions now
come up to 0.38 ns apart on purpose, within the skew goal, where run 13's
balance had aimed them at one arrival; the route stage's repair aims at
0.4 ns on its own extraction. The level histogram from the pad
(``make clock-map``): 83 registers at 8 cells, 2,359 at 9, 6,082 at 10,
186 at 11, and 595 behind the test clock multiplexers at 13 and 14.

What was not checked: the clock tree stage's estimate is no longer judged
against the goals (plan, section 11.5); the gated middle buffers' power
was read from the sign-off power table as a whole (0.20 mW for the 75
buf_8 middles), not measured per enable.

Mutant survivor 4 (``rtl/tx_ring_reader.sv``, line 260, port 1's reader
not clearing its word-release pulse on ``clear``) has no test, because no
input sequence shows it. ``clear`` is the port reset or the MBIST hold,
both held for at least 3 core cycles (the SPI write crosses a two-stage
synchronizer, and port reset is a level set and cleared by separate
frames). The pulse that the mutant lets through in the first cycle goes
only to the ring writer's free-word count, which the writer reloads on the
second cycle of ``clear``, so the state is equal to the real design's from
then on.
