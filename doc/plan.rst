==========================================
Ovada-TDFE plan
==========================================

1  Design
=========

Ovada-TDFE is a two-port VDSL2 time-domain front end for profile 8b in IHP
SG13G2. What it does at its ports is given in the Ovada-TDFE interface
specification. The chip is one flat level, ovada_tdfe, which holds the pad
ring and one instance of tdfe_core. Every unit runs on the 117.5 MHz core
clock (8.511 ns), except the AFE capture and launch registers on the
44.16 MHz line clock, the SPI shift logic on the 20 MHz SPI clock and the DSP
bus registers on a third of the core clock.

The transmit chain is pulled by the line clock. The transmit FIFO asks the
interpolator for samples, the interpolator asks the transmit extension unit,
and that unit reads the symbol buffers, which the DSP fills under flow
control. The receive chain is pushed by the line clock: AFE samples pass the
receive FIFO, the decimator, the alignment, the equalizer and the extension
removal, and leave toward the DSP.

2  Units
========

The core is divided into the units below, one module per file, each
pipelined for 8.511 ns at the slow corner. The estimates below were made at
the planned equalizer length of 12 taps. The last column gives the cells of
each unit synthesized alone at the slow corner with the chosen length of
8 taps (section 2.1).

====================  ===========  =========  ==================================================  ===========  ==============  ===========
Unit                  Module       Instances  Function                                            Multipliers  Est. cells      Synthesized
====================  ===========  =========  ==================================================  ===========  ==============  ===========
SPI and registers     spi_regs     1          SPI mode 0 slave, register file in the core domain  0            1,800           1,146
Coefficients          coef_bank    1          40 interpolator and 32 decimator coefficients       0            2,600           4,791
Transmit extension    tx_ext       2          symbol ring, period sequencing, overlap window      1 (17x17)    3,200           4,324 each
Interpolator          interp       2          polyphase 4:5, 5 phases of 8 taps                   2 each       5,200           3,363 each
Decimator             decim        2          polyphase 5:4, 4 phases of 8 taps                   2 each       4,800           3,247 each
Alignment             rx_align     2          position counter, body window and index             0            (in rx_eq)      244 each
Equalizer             rx_eq        2          L-tap FIR, a sample every 3 cycles at most          ceil(L/3)    7,200           5,886 each
Training              train        1          averaging, sign-error LMS, tap store                ceil(L/3)    4,200           11,283
AFE interface         afe_if       1          line-clock capture and launch, both FIFOs           0            800             2,438
DSP interface         dsp_if       1          DSP bus registers, tag decode, ready, RX merge      0            900             833
Memory BIST           mbist_ctrl   1          March C- over the eleven collars                    0            1,300           161
Clocks and resets     clk_rst      1          test clock muxes, divider, reset synchronizers      0            200             21
Total at synthesis                                                                                22 / 19      32,200          58,510
Hold repair                                   delay cells on SRAM inputs, after synthesis                      1,500 to 3,000
====================  ===========  =========  ==================================================  ===========  ==============  ===========

Each equalizer holds L taps and ceil(L/3) multipliers, so that it takes a
sample every three cycles. The LMS engine has its own ceil(L/3) multipliers,
so that training runs while both equalizers carry traffic. Every multiplier
is 16x16 bits except the window multiplier, which needs 17 bits for a - b
and for w = 1.0. Each multiplier is registered at both ends, and the adder
tree after it is a stage of its own.

2.1  Equalizer length
---------------------

The whole chip synthesized to 69,617 cells at 12 taps and to 58,510 at
8 taps, pads and memories included (the synthesized total above, whose
multipliers number 19 at 8 taps). A 16 x 16 multiplier registered at both
ends maps to about 1,225 cells at the slow corner, about twice what the
estimates assumed, and the 21 multipliers of the 8-tap design make up
nearly half the logic. The equalizer length is therefore 8, the length
within 8 to 16 that comes nearest the planned 32,000 cells. The plan's
estimate is missed by about 26,500 cells. The LMS step takes 8 cycles at
every length from 8 to 16.

3  Memories
===========

All eleven memories are the kit's single-port macros behind wrappers that
also hold the BIST collar and the read capture register. A_CLK and
A_BIST_CLK come from the same net, and A_DLY is tied high. The memories
follow.

====================  ================================  =====  ================  ==============================
Memory                Macro                             Count  Size (um)         Use
====================  ================================  =====  ================  ==============================
TX symbol buffers     RM_IHPSG13_1P_512x64_c2_bm_bist   6      784.48 x 191.34   ring and head slots, 3 a port
Average store         RM_IHPSG13_1P_512x64_c2_bm_bist   2      784.48 x 191.34   4,096 averaged samples
Reference store       RM_IHPSG13_1P_512x64_c2_bm_bist   2      784.48 x 191.34   4,096 reference samples
Tap store             RM_IHPSG13_1P_64x64_c2_bm_bist    1      784.48 x 64.36    16 tap sets
====================  ================================  =====  ================  ==============================

The macros give read data 6.4 to 6.6 ns after the clock at the slow corner.
Every read data bus therefore goes straight into a register at the macro's
pin edge, with nothing else in that cycle. At the fast corner the address,
data and mask inputs need 0.28 to 0.41 ns of hold, so about 140 inputs per
macro get delay cells. The pins lie on one long edge on Metal2, the supplies
on Metal4, and the macros block Metal1 to Metal4.

4  Clocks, resets and modes
===========================

4.1  Clocks
-----------

The clocks below carry the names that the constraints and the sign-off
limits use.

===========  ============================  =========  ==============  ==================================
SDC clock    Source                        Period     Setup / hold    Domain
===========  ============================  =========  ==============  ==================================
clk_core     pad clk_core                  8.511 ns   0.26 / 0.05 ns  core
dsp_clk      clk_core divided by 3         25.532 ns  0.26 / 0.05 ns  DSP bus registers
dsp_clk_out  generated on port dsp_clk     25.532 ns  0.26 / 0.05 ns  forwarded to the DSP
afe_clk      pad afe_rx_clk                22.645 ns  0.7 / 0.05 ns   AFE capture and launch, FIFO sides
afe_tx_clk   generated on port afe_tx_clk  22.645 ns  0.7 / 0.05 ns   forwarded to the AFE
spi_sck      pad spi_sck                   50 ns      0.7 / 0.05 ns   SPI shift logic
===========  ============================  =========  ==============  ==================================

clk_core, afe_clk and spi_sck are mutually asynchronous. Data crosses between
them only through the two FIFOs (Gray pointers, two-flop synchronizers), the
SPI request and acknowledge toggles, and the line reset request and
acknowledge. dsp_clk is made from the core clock on the output of a cell
after the divider flop, so it is timed with the core clock. In the shift
mode the core clock period is 40 ns.

4.2  Resets
-----------

rst_n is asynchronous and active low. Every domain leaves reset through its
own two-flop synchronizer (core, dsp and line), except the SPI frame logic,
which is cleared asynchronously while spi_csn is high or rst_n is low. An
sck-clocked synchronizer would lose the first bits of the first frame,
because spi_sck only runs inside a frame, so the clear is timed as recovery
against spi_sck. The register file holds a line soft reset and a soft reset
per port. What each reset does alone is fixed in the interface
specification, section 13.

4.3  Modes
----------

Three modes are signed off, each with its own constraints. The modes follow.

=======  ==================================================  ==================================
Mode     Clocks                                              Held by case analysis
=======  ==================================================  ==================================
func     all clocks of section 4.1                           test_mode = 0, scan_en = 0
shift    clk_core at 25 MHz drives every flop                test_mode = 1
mbist    as func, at speed                                   test_mode = 0, scan_en = 0
=======  ==================================================  ==================================

The shift mode leaves scan_en free, so both the shift paths and the capture
paths are timed at 25 MHz.

5  Ports
========

The 80 signal pads are grouped by interface below, with the sides that the
floorplan gives them.

===================  ====================================================  ======  =============  ========
Interface            Ports                                                 Dir     Timed against  Side
===================  ====================================================  ======  =============  ========
Core clock           clk_core                                              in                     N (mid)
Reset                rst_n                                                 in      async          W
SPI                  spi_sck, spi_csn, spi_mosi, spi_miso                  in/out  spi_sck        N (mid)
Test                 test_mode, scan_en                                    in      static         N (mid)
AFE receive          afe_rx_clk, afe_rx_data[13:0], afe_rx_sel             in      afe_clk        W
AFE transmit         afe_tx_clk, afe_tx_data[13:0], afe_tx_sel             out     afe_tx_clk     S
DSP clock            dsp_clk                                               out                    E
DSP transmit         dsp_tx_data[15:0], dsp_tx_valid, dsp_tx_tag[1:0]      in      dsp_clk_out    E
DSP ready            dsp_tx_ready[1:0]                                     out     dsp_clk_out    E
DSP receive          dsp_rx_data[15:0], dsp_rx_valid, dsp_rx_port          out     dsp_clk_out    N
===================  ====================================================  ======  =============  ========

6  Floorplan
============

6.1  Die and pad ring
---------------------

The die carries 96 pads: 80 signals, six VDD, six VSS, two IOVDD and two
IOVSS. The pads per edge are listed below.

=====  ========================================================================  =====
Edge   Pads                                                                      Count
=====  ========================================================================  =====
North  clk_core, SPI (4) and test (2) at mid-north, DSP receive (18), VDD, VSS   27
East   dsp_clk, DSP transmit and ready (21), VDD, VSS, IOVDD, IOVSS              26
West   AFE receive (16) beside the corner, rst_n, 2 VDD, 2 VSS, IOVDD            22
South  AFE transmit (16) beside the corner, 2 VDD, 2 VSS, IOVSS                  21
=====  ========================================================================  =====

The north edge needs 27 pads, so every edge has at least 27 slots of 80 um
between corner cells of 180 um. The bond pads reach 70 um outside the pad
cells and the seal ring is offset by another 70 um, so 140 um is added on
each side. With 27 slots the die would be 2 x 180 + 27 x 80 + 2 x 140 =
2,800 um square. The pad ring's inner edge must also leave 60 um around the
core, so the number of slots follows from the core (section 6.2). The
synthesized design needs 28 slots an edge, and the die is
2 x 180 + 28 x 80 + 2 x 140 = 2,880 um square. The slot that is not needed
by a pad is filled with I/O fillers, shared out at both ends of each edge, and
a 10 um filler separates every supply pad from its neighbours.

6.2  Core outline
-----------------

The core is L-shaped. Its southwest corner, 30% of the core's width and
height, is held for the next revision's analog reference and line-driver
bias. It holds no cell, wire or supply shape, but it carries the kit's fill
on Activ, GatPoly and every metal, because the kit's 800 um density windows
over it fall below their 25% minimum when it is left empty (section 13.4).
The requirement that it stay empty on all layers is therefore open. The
core ring follows the L outline.

The core is sized from the synthesized cell area. The cell area (with scan
flops) is raised by 30% for the clock trees, hold buffers and timing repair,
divided by the 54% utilization, and added to the macros with their 10 um
halos. The sum is divided by 1 - 0.3^2, since the corner takes 9% of the
core. The width is at least that of the two macro columns, the 400 um middle
column and the 60 um east channel (2,029 um), and the core is square when
that allows.

================================================  ============
Quantity                                          Value
================================================  ============
Cell area at synthesis, scan flops included       0.911 mm2
Macros with 10 um halos                           1.768 mm2
Core area, (0.911 x 1.30 / 0.54 + 1.768) / 0.91   4.352 mm2
Core width and height                             2,087 um
Southwest keep-out                                626 x 626 um
Die                                               2,880 um
================================================  ============

The RTL was frozen at commit 536b67c, after the first whole sign-off runs
(section 6.5). The outline was frozen with it at the values that the frozen
RTL gives: a core of 2,088.00 by 2,090.34 um and a die of 2,880 um. The
floorplan takes these values and stops if a later netlist no longer fits
them at 54%. If the regions do not fit at 54%, the aspect ratio or the
macro stacking changes, never the utilization.

6.5  RTL freeze
---------------

The RTL is frozen at commit 536b67c. The last changes before the freeze
each had a reason from a report: the reset bypass became a kit mux cell
because the sign-off crossing check traced rst_n through the gate-built
bypass into 4,399 registers, and the BIST compare strobe and expected value
were registered beside each memory because placement missed setup by
0.66 ns on the path across the die. A later RTL change needs a reason from
a report, a review finding or a failing test.

6.3  Regions
------------

The macros form two columns, and the logic fills the regions between and
around them. Macros are paired back to back, so each pair shows its pins on
its two outer edges, and every pin edge faces a channel of at least 80 um
with standard-cell rows. The west column's pins face north and south, and
its data reaches the middle column through those channels. Every region has
an area budget at 54%, listed below, and its placed density is reported by
the project's own script.

==================  ==============================================  ============================================  ==========  ==========
Region              Place                                           Contents                                      Est. cells  mm2 at 54%
==================  ==============================================  ============================================  ==========  ==========
AFE receive band    above the corner along the west edge, 140 um    afe_if receive side, receive FIFO             500         0.02
West column         above that band, x 0 to 784 um                  average, reference and tap stores             macros      macros
East column         60 um from the east edge, above the south band  six TX buffers, port 0 low, port 1 high       macros      macros
East channel        between the east column and the east edge       DSP input registers, dsp_tx_ready             300         0.01
Middle column       between the columns, at least 400 um wide       rx_eq of both ports, train                    11,400      0.52
South band          east of the corner, below the east column       interp, decim, coef_bank, afe_if transmit     13,100      0.60
North band          above both columns                              spi_regs, mbist_ctrl, clk_rst, clock root,    4,100       0.19
                                                                    DSP receive side
Pin channels        between macro pairs, at least 80 um             capture registers, collars, tx_ext, hold      4,300       0.20
                                                                    delay cells
==================  ==============================================  ============================================  ==========  ==========

The west column stacks, from the AFE receive band upward, the average pair,
an 80 um channel, the reference pair, an 80 um channel and the tap store with
its pins facing that channel. With the band it needs 1,130 um above the
corner's 540 um, which leaves about 38 um below the north band.
The AFE transmit launch registers sit at the south edge just east of the
corner, beside their pads.

6.4  Power grid
---------------

The grid uses TopMetal1 (vertical) and TopMetal2 (horizontal) straps over
the whole core, and a ring on both layers around the L outline, fed from the
twelve core supply pads. Metal5 straps run over every macro to reach its
Metal4 supply pins, and Metal1 rails feed the rows. Signals use Metal1 to
Metal5, and Metal5 is the only signal layer across the macros. The top
metals keep the kit's slit and wide-line rules without slits: no plate is
30 um wide in both directions, and lines wider than 5 um keep 5 um apart
over runs of more than 50 um (section 14).

7  Budgets
==========

7.1  Core clock
---------------

At the slow corner (1.08 V, 125 C) the core clock leaves 8.511 - 0.26 =
8.25 ns after uncertainty. With a 5% derate on cells and nets this is about
7.86 ns of path before derating, from which the launching register's
clock-to-output and the capturing register's setup are taken. A scan flop
costs about 0.18 ns more than a plain one. A 16x16 multiply fills most of a
cycle, so it has a stage of its own.

The SRAM read path is 6.6 ns derated to about 6.9 ns, plus the capture
register's setup and the uncertainty. It leaves about 1 ns, which is only
enough for the wire to a register at the pin edge.

7.2  LMS step
-------------

One LMS step may take 12 core cycles at L = 12, from operand fetch to
updated taps. The schedule below takes 10 and leaves 2 to spare.

================================================  ======
Stage                                             Cycles
================================================  ======
SRAM read into its capture register               1
Window shift and transport from the west column   1
Multiplier input registers                        1
Products in three groups of four                  3
Adder tree                                        2
Error and its sign                                1
Tap update                                        1
Total                                             10
================================================  ======

At L = 16 the groups hold six products and may need a third adder-tree
cycle, so the step is also measured there.

7.3  SPI
--------

spi_miso is launched on the rising edge of spi_sck, one bit time before the
master samples it. The 20 ns output delay then leaves a full-period path of
50 - 20 - 0.7 = 29.3 ns for the clock input, the register and the output
pad. A falling-edge launch would leave 25 - 20 - 0.7 = 4.3 ns, while the
16 mA output pad alone takes 4.1 to 4.3 ns into 10 pF at the slow corner.
spi_mosi and spi_csn have the same 29.3 ns against the rising edge. A read
returns its data after a turnaround of 8 bit times (400 ns at 20 MHz), in
which the core domain fetches the value and hands it back by the acknowledge
toggle.

7.4  AFE and DSP ports
----------------------

The AFE and DSP budgets are taken at the pins against the clock that travels
with the data, so the output pad delays into 10 pF largely cancel between
clock and data.

* AFE receive: an input delay of 9.0 ns leaves 22.645 - 9.0 - 0.7 =
  12.9 ns to the capture register. The data may change right at the edge,
  so hold is the tight side. The capture registers sit in the AFE receive
  band beside their pads with a short clock branch, and the rest of the hold
  is repaired on the data side.
* AFE transmit: the AFE needs the data 9.0 ns before the next edge of
  afe_tx_clk and holds for 0 ns. The launch registers and the forwarded
  clock's buffer share one branch of the line clock tree, so the data trails
  the clock by the registers' clock-to-output.
* DSP inputs: 11 ns after the edge at the dsp_clk pin, with 2 ns of hold.
  The pin edge lags the internal dsp_clk by the output path of the clock
  (about 5 ns at the slow corner, estimated), which moves the window later
  and costs setup but gives hold margin.
* DSP outputs: a clock-to-out of 12 ns into 10 pF is an output delay of
  25.532 - 12 = 13.53 ns. The forwarded clock and the output registers are
  both timed from the divider flop, and the data path adds the dsp_clk tree
  and the register, so the data trails the clock at the pins and meets the
  0 ns minimum.

7.5  Static IR drop
-------------------

The limit is 2% (24 mV at 1.2 V) per rail at 1.25 times the power of the
workload. IR drop scales with current, so at the workload's own power the
drop must stay within 2% / 1.25 = 1.6% (19.2 mV). Because the design is one
flat level, the limit is not divided between levels. The expected hot
spots are the multipliers and adder trees in the middle column, whose only
extra strap layer across the neighbouring macros is Metal5, and the clock
root at mid-north.

7.6  Clock tree
---------------

Skew on clk_core is held to 0.6 ns. In release 1.x the root sits at
mid-north beside the clk_core pad, and its buffers are spread to relieve
the IR hot spot only as far as the skew limit allows. Release 2.0 replaces
that tree with the planned distribution of section 11.5, with goals of
0.45 ns of skew and 2.2 ns of mean insertion at the slow corner.

8  Scan
=======

The design is full scan with 8 chains, stitched by location after global
placement so that each chain runs through neighbouring flops. While
test_mode is 1, scan_in[7:0] come from the pads afe_rx_data[7:0] on the west
edge and scan_out[7:0] leave on dsp_rx_data[7:0] on the north edge. Clock
gates are the kit's sg13g2_slgcp_1 behind a wrapper, with the test enable
tied to scan_en. scan_en gets its own buffer tree.

9  Verification and sign-off
============================

9.1  Testbench
--------------

The interface specification and a bit-accurate Python model come before the
RTL. The top-level testbench is self-checking, written from the
specification, and runs in Verilator. Its runs are listed below, and
together they must finish within 40 seconds. The memories are the
testbench's own models, which count accesses and can hold a read lane stuck.

=======================  ============================================================================
Run                      Covers
=======================  ============================================================================
+test=regs               every register's reset value, access type and read-back, auto-increments
+test=tx_path            transmit periods against the model at several Lcp, Lcs and beta, underrun
                         with a starved DSP
+test=rx_path            receive path against the model, RX_START and body windows, tap apply
+test=train              averaging and LMS against the model, end conditions, tap save and load
+test=mbist              MBIST on every memory started in mid-traffic, traffic restarted after it
+test=reset_line         line soft reset in mid-traffic, realignment, an AFE sample in the first
                         line cycle after the reset
+test=reset_port         port soft reset in mid-traffic with the other port checked sample by
                         sample, reference writes around a training reset
+test=reset_spi          an SPI write and read-back in the first frame after each reset
+test=dsp_greedy         a DSP that sends whenever the ready rule allows, every suffix and overlap
                         checked
+test=overlap_fullscale  full-scale samples of opposite sign across the overlap at beta = 64
+test=workload           the power workload and the throughput figures, with the memory activity
                         in the power window
+test=dft                scan_en opening every coefficient clock gate, each stitched chain from
                         input to output, MBIST with a stuck read lane in each lane of every memory
=======================  ============================================================================

9.2  Sign-off
-------------

Sign-off is the installed signoff command on the level ovada_tdfe. Its
configuration includes the locked limits of the specification. The design
is one flat level, so flat timing across a hierarchy does not apply. The
project's own scripts cover what the command does not:

* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after
  reset,
* utilization and the density of each region of section 6.3,
* skew on clk_core, and the floorplan rules (keep-outs, the empty corner,
  pin sides, macro orientation, chains and routing layers).

Every landing runs the design and testbench checks of the command, the flow
through global placement, the equivalence of that netlist with the RTL, the
command's early check on the placed design and the floorplan check. The
full rebuild to GDS with the complete sign-off runs outside that, and each
miss stands in the pending list with its figure until it is closed.

9.3  Power workload
-------------------

The power and static IR analyses of sign-off take their activity from the
run +test=workload, the power virus that the specification sets as the
basis of the power figures. Both ports carry full-scale uncorrelated data
in both directions, on the DSP bus and on the AFE bus. One port trains with
LMS stepping without pause. Every memory is in use, the transmit buffers
through both symbol rings, the average and reference stores through LMS
and the tap store through set saves and loads. The power window is 20,000
core cycles (170.2 us) long.

A window of that length is shorter than one symbol period, so the run
takes about four symbol periods in all. These are the reference load, the
transmit prefill, one averaged symbol and LMS stepping through one whole
symbol period. The run prints FIGURE afe_msps, FIGURE dsp_msps and
FIGURE lms_step_cycles, measured over that symbol period, and marks the
power window inside the LMS phase with FIGURE power_start_ns and
FIGURE power_end_ns.

The run counts the read and write cycles of every memory inside the window
through the testbench's own memory models, and fails if a memory is not
read there, or if a transmit buffer, the first reference memory or the tap
store is not also written there. The figures below come from the run in
sign-off run 4 (window 780,325 to 950,525 ns).

===============================================  ======  ======
Memory                                           Reads   Writes
===============================================  ======  ======
Port 0 transmit buffer 0 (u_core.u_txbuf0_0)     512     512
Port 0 transmit buffer 1 (u_core.u_txbuf0_1)     72      67
Port 0 transmit buffer 2 (u_core.u_txbuf0_2)     167     176
Port 1 transmit buffer 0 (u_core.u_txbuf1_0)     512     512
Port 1 transmit buffer 1 (u_core.u_txbuf1_1)     72      67
Port 1 transmit buffer 2 (u_core.u_txbuf1_2)     167     176
Average store, samples 0 to 2047 (u_avg_0)       508     0
Average store, samples 2048 to 4095 (u_avg_1)    116     0
Reference store, samples 0 to 2047 (u_ref_0)     508     16
Reference store, samples 2048 to 4095 (u_ref_1)  116     0
Tap store (u_core.u_tapstore)                    2       2
===============================================  ======  ======

The window holds 2,496 LMS steps, four for each reference word read, at
8.02 core cycles a step. Three memories are read but not written in it.
Training writes the average store only while it averages, before LMS
starts, so a window of nonstop LMS cannot hold its writes. The DSP sends
the first 64 reference samples again inside the window, with their old
values, which writes the first reference memory. Reaching the second one
takes 2,048 samples, and in a trial their DSP bus slots left the transmit
buffers 0_1 and 1_1 without writes in the window, so the workload stops at
64. The power check of sign-off run 4 annotated 100% of the final
netlist's 263,784 pins from this run's activity.

10  Resampler rejection
=======================

The resamplers have 8 taps per phase. The shipped coefficient set is a
constrained least-squares design with its pass edge at 7.5 MHz, its stop
edge at 10.164 MHz (the mirror of 7.5 MHz about 8.832 MHz, half the
extended symbol rate) and
every phase summing to exactly 1.0. The model measures it with bit-exact
tones (model/rejection.py). The table gives the image rejection of the
interpolator and the alias rejection of the decimator.

=====================  =====  =====  =====  =====  =====  =====  =====
Tone (MHz)             1      4      6      7      7.5    8      8.5
=====================  =====  =====  =====  =====  =====  =====  =====
Interpolator (dB)      46.2   37.1   32.3   36.5   19.9   11.2   4.3
Decimator (dB)         42.2   52.7   29.6   23.9   15.0   8.7    3.4
=====================  =====  =====  =====  =====  =====  =====  =====

The rejection falls below the review's estimate of about 12 dB above
7.95 MHz (interpolator) and 7.72 MHz (decimator), and is only 4.3 and
3.4 dB at 8.5 MHz, because an 8-tap phase cannot both keep the top tones
flat and reject their images 0.66 MHz away. The passband ripple from 0 to
7 MHz is 0.54 dB (interpolator) and 1.00 dB (decimator), and the gain at
8.5 MHz is -4.6 dB in both. The AFE's analog filters must supply the rest
of the rejection near the band edge.

11  Release 2.0 power recovery
==============================

Release 1.1 spends 65.5 mW in the core in the power window (sign-off run 8,
power_mw less pad_power_mw), of which 36.89 mW is sequential and 15.68 mW is
the clock network. Most datapath registers load only on a sample, a step or
a register write, but in release 1.1 only the coefficient registers and the
FIFO entries sit behind clock gates. Release 2.0 sets the goals below.

=========================================================  ===========  ========
Figure                                                     Release 1.1  Goal
=========================================================  ===========  ========
Core power in the power window (power_mw - pad_power_mw)   65.5 mW      55.0 mW
Clock network power (clock_power_mw)                       15.68 mW     11.0 mW
=========================================================  ===========  ========

11.1  Clock gating candidates
-----------------------------

A register group is a candidate for a clock gate when it holds its value in
the cycles in which it does not load, so that synthesis builds an enable
multiplexer for it, and when it has at least 8 flops on one load condition.
Its gate is enabled by exactly the condition under which it loads or clears
in release 1.1, so no register ever takes another value. A group that loads
under A or clears under B is enabled by A or B. Registers that return to a
default on the next edge (valid, done and clear strobes, request and enable
pulses to the memories) have no hold multiplexer and stay on the free clock.
No unit is gated as a whole on being idle, because a unit's own status
registers must still see their clear (gating the MBIST sequencer on busy
would freeze done_reg at 1).

The candidates were found by reading the release 1.1 RTL against the enable
registers that an elaboration of it infers, and every one is listed in
runs/enable_activity.txt with its instance, flop count, load condition, duty
and expected saving. The coefficient registers (72 groups of 16 flops) and
the entries of the receive and transmit FIFOs (2 x 16 entries of 28 flops)
were already gated in release 1.x and are listed there as gated.

11.2  Enable duty in the workload
---------------------------------

The duty of a group is the fraction of its clock's edges inside the power
window of +test=workload at which its load condition is 1.
scripts/enable_activity.py binds a small counter to every load condition,
written in the names of the group's own module, runs the locked testbench's
workload test in the simulator and counts the edges between FIGURE
power_start_ns and FIGURE power_end_ns (780,325 to 950,525 ns, 20,000 core
cycles). It fails when the run does not end with BENCH PASS, when a counter
is missing, when a condition is unknown at a counted edge, or when the window
that the run prints differs from the one counted. The make target
enable-activity writes runs/enable_activity.txt. Runs of the script on
release 1.1's RTL and on the gated RTL gave identical duties.

The saving of a group is the clock power that a gate at its duty removes,
less the power of its gate clones. Each figure is taken at 117.5 MHz and
scaled by the group's own edge count for the line and SPI clocks.

=========================================  ========  ===========================================
Quantity                                   Value     Source
=========================================  ========  ===========================================
Clock power of a holding flop               5.04 uW   median internal power of the equalizers'
                                                      staged taps and the register file settings
                                                      in run 8's per-instance table
Clock net charge of one flop                0.50 uW   CLK pin of sg13g2_sdfrbpq_1 (2.94 fF) at
                                                      1.2 V, leaf wire left out
One gate clone (at most 8 flops)            2.59 uW   internal power of the coefficient gates in
                                                      run 8 and the CLK pin of sg13g2_slgcp_1
                                                      (4.98 fF)
=========================================  ========  ===========================================

The per-instance table was preferred to the Liberty tables because it holds
the flops' clock-pin power at the slews and the activity of the signed-off
layout. The staged taps and the register file settings never change in the
window, so their internal power is clock-pin power alone, and its median is
5.04 uW in both sets (256 and 94 flops). A flop whose gate stays closed
shows almost none in the same table (1,096 of the 1,152 coefficient flops
below 0.05 uW). The leaf wire is left out of the net charge, so the savings
are lower bounds in that respect.

The groups are summarized by unit in the table below (both ports summed).
Duty is weighted by flop count.

================================  ================  =====  =====  ======  ===================================
Instance                          Group             Gates  Flops  Duty    Load condition
================================  ================  =====  =====  ======  ===================================
u_rx_eq0, u_rx_eq1                taps_staged[i]    16     256    0.000   tap_wr_en && tap_wr_index == i
u_rx_eq0, u_rx_eq1                taps_active       2      256    0.000   swap
u_rx_eq0, u_rx_eq1                delay_line        2      256    0.150   clear || accept
u_rx_eq0, u_rx_eq1                g_mult[*].u_mult  2      384    0.601   \|stage_valid[4:1]
u_rx_eq0, u_rx_eq1                group_sum         2      68     0.451   \|stage_valid[5:3]
u_rx_eq0, u_rx_eq1                accumulator       2      70     0.451   stage_valid[4], [5] or [6]
u_rx_eq0, u_rx_eq1                out_data          2      32     0.150   stage_valid[7]
u_train.u_lms                     weights[i]        8      192    0.125   step update, set load or write of i
u_train.u_lms                     window            1      144    0.125   shift
u_train.u_lms                     g_mult[*].u_mult  1      192    0.500   S_STEP, phase 0 to 3
u_train.u_lms                     group_sum, acc.   2      69     0.375   S_STEP, phases 2 to 4 and 3 to 5
u_train.u_lms                     error and sums    4      102    0.071   S_STEP phase 6, update, pass end
u_train.u_lms, u_train            reference words   7      102    0.021   load, ref_accept by lane, restart
u_train ports and fetch           store requests    8      296    0.018   req_en, req_we, read_stage[2]
u_train.u_tap_store               tap set words     3      150    0.000   S_SAVE, read_stage[2], S_APPLY
u_train.u_averager                averaging         6      82     0.000   sample, word_end, lane, symbol end
u_tx_ext0, u_tx_ext1              word_a, word_b    4      256    0.019   access_3.load_a, access_3.load_b
u_tx_ext0, u_tx_ext1              u_window_mult     2      136    0.301   job_4.valid || valid_5
u_tx_ext0, u_tx_ext1              output stages     14     210    0.075   job_4.valid, valid_5, valid_6, grant
u_tx_ext*.u_writer                packing           12     322    0.051   accept by lane, claim, clear
u_tx_ext*.u_reader                tags and base     6      66     0.013   load_a, load_b, symbol start
u_interp0, u_interp1              history_reg       2      256    0.150   clear || (start && shift_in)
u_interp0, u_interp1              output and acc.   6      134    0.558   product_valid_reg, queue moves
u_decim0, u_decim1                history_reg       2      256    0.188   clear || accept
u_decim0, u_decim1                acc, out_data     4      102    0.460   product_valid_reg, result_valid
u_rx_align0, u_rx_align1          output, position  4      86     0.150   in_valid, clear || in_valid
u_dsp_if                          stages and FIFO   10     162    0.096   strobe, pops, push by entry
u_afe_if                          rx0/rx1_data_reg  2      32     0.188   rx_pop while the port runs
u_spi_regs                        settings, reads   11     142    0.001   write of the address, rd_en, request
u_mbist                           diag registers    1      17     0.000   clear_reg || first failure
================================  ================  =====  =====  ======  ===================================

Six candidate groups stay on the free clock. The line-clock groups
rx_first_reg and tx_second_reg in u_afe_if run at half duty and would save
13 uW each. The SPI shift register loads at every spi_sck edge of a frame,
and header_reg and wdata_reg would save under 15 uW because spi_sck runs only
inside frames. The MBIST address counter (9 flops) would save 45 uW, but its
load condition spans four sequencer states.

11.3  Expected power
--------------------

The run of scripts/enable_activity.py on release 1.1's RTL gives the totals
below for the 148 gated groups (4,828 flops at a mean duty of 0.173, in 634
gate clones).

=============================================  ===========  ==========  ==========
Figure                                         Release 1.1  Gated       Goal
=============================================  ===========  ==========  ==========
Sequential power                               36.89 mW     16.77 mW
Clock network power                            15.68 mW     15.34 mW    11.0 mW
Core power (power_mw - pad_power_mw)           65.5 mW      45.0 mW     55.0 mW
=============================================  ===========  ==========  ==========

Gating removes 20.12 mW of flop clock power and 1.99 mW of leaf net charge,
and its gate clones add 1.64 mW to the clock network. The core goal is met
by gating alone, with about 10 mW to spare for the error of this estimate
and the combinational power, which is not estimated here. The clock network
goal is not, because gating removes only the leaf charge behind each gate
and leaves every clock buffer above the gates in place. The planned clock
distribution must cut at least 4.34 mW of the remaining 15.34 mW, which is
28% of the 15.64 mW that the clock buffers drew in run 8. These figures are
estimates until the power check of the gated layout replaces them.

11.4  Gated RTL
---------------

Every gated group has its own clock_gate (sg13g2_slgcp_1) with test_enable
tied to scan_en, as the coefficient registers and FIFO entries have. In shift
every gate is open, and in capture the gates follow their functional
enables. Each gate instance sits in the module of its group, named after the
group (u_delay_gate in rx_eq, g_staged[i].u_gate for a staged tap), and its
enable is the load condition above, written in that module's own signals.
The registers keep their names and their asynchronous resets, which act
through the reset pin as before. The one change of name is in the DSP
receive FIFO, which synthesis of release 1.1 built as one memory with flops
fifo_mem[p][k] (k over the 64 bits of four entries), and which now has flops
fifo_mem[p][e][b] for entry e and bit b. A group that also clears on a soft reset
keeps that clear as the first branch behind its gate. The multipliers of
the equalizers, the LMS engine and the window multiply take the gated clock
with their enable input tied high.

Every gate enable is 0 or 1 from the first clock edge after reset. Where an
enable reads a register without reset (error_nonzero in the LMS tap update),
it is ANDed with a term that reset holds at 0. scripts/gate_xcheck.py (make target gate-xcheck)
watches the enable and the gated clock of every clock_gate instance in the
four-state reset simulation, from the release of rst_n for 4 us, and fails
on an unknown value. On the gated RTL none of the 252 gates shows one.

The gated RTL passes every run of the locked testbench, with 98.7% of the
lines and 97.7% of the branches covered. The testbench catches 27 of 30
mutants over all modules and 18 of 20 in control logic. Synthesis with the
same command gives the figures below.

=====================  ============  =========
Figure                 Release 1.1   Gated
=====================  ============  =========
Cells                  58,779        50,010
Registers              9,218         9,218
Clock gates            104           252
Slack estimate         0.19 ns       0.15 ns
=====================  ============  =========

The testbench's twelve runs take 82 to 88 s of processor time on the gated
RTL, against 42 to 48 s on release 1.1. The likely cause is the 148 added
gated clocks, but the runs were not profiled.

Five register arrays are written one word under each of several gates
(the DSP receive FIFO, the averager results, the reference packing words
and both transmit FIFOs). They are declared as packed vectors, because the
sign-off RTL reader keeps an unpacked array written on several clocks as a
memory with no cell to map to. Release 2.0's RTL is frozen at commit
``2d36341``, after its first full pass of the testbench, coverage, mutants,
the equivalence proof and the gate check.

The gated RTL is proved equal to release 1.1's (commit ``5445795``) by the
equivalence checker, in CI (make equiv-gating). The checker reads a clock
gate as the enable of its flip-flops only between two netlists, so three
proofs are chained. Each release's netlist equals its own RTL, and release
1.1's netlist equals the gated one register by register, with every gate
read as an enable and scan_en and test_mode held at 0. Release 1.1's RTL is
rebuilt from rtl/ by the reverse patch baseline/release_1_1.patch and
checked against the sums of its files, so a clone without history serves.
The patch is written again by make equiv-gating-baseline after every change
to the RTL. A copy with the enable of u_interp0.u_history_gate inverted
fails the gating proof (make test-equiv-gating). The proof does not cover
shift mode, the gate latches or glitches on the gated clocks.

11.5  Clock distribution
------------------------

The clk_core pad and the test clock multiplexer stay at mid-north. The
distribution is built by the clock stage (flow/cts.tcl with
flow/clock_distribution.tcl) in the stages below, from the pad down.

=================  =========================================================  ============================
Stage              Drivers                                                    Cells
=================  =========================================================  ============================
Trunk              2 buffers, at the core's north edge and at the centre of   sg13g2_buf_16
                   the middle column
Branches           5 buffers (west, east, north, south, middle), each          sg13g2_buf_16
                   between the trunk's end and its regions
Regional drivers   9, one for the middle column, the south band, the north    sg13g2_buf_16, sized on the
                   band, the AFE band, the east channel and each of the four  routed database to buf_16,
                   pin channels, at the centroid of their own sinks           buf_8 or buf_4
Tree               built by the tree builder on the nine regional nets only,  sg13g2_buf_4/8, fanout 8;
                   held to a fanout of 8 at every level, leaf clusters of     upper cells sized up to
                   up to 250 um                                               buf_16 where they gain
Gate stage         each clock gate cloned once for each cluster of at most    sg13g2_slgcp_1, sg13g2_buf_1
                   64 of its flops within 400 um, split again so that no
                   copy has more than 8 leaf buffers; free flops and memory
                   clock pins behind a buffer of about the gate's delay
Middle stage       one buffer behind each gate clone or free first stage      sg13g2_buf_4
Leaf stage         up to 8 leaf buffers on each middle buffer, each driving   sg13g2_buf_2 (gated),
                   up to 8 flops                                              sg13g2_buf_4 (free)
=================  =========================================================  ============================

Each regional driver is placed at the centroid of its sinks, found by
query, clamped into its region's rows 15 um clear of every macro and
legalized, so none sits on a macro or its halo. The floorplan check fails
on a clock driver there. Every flop sits at the same depth, three stages
below the tree, so the tree above the gate stage balances gated and free
branches as equal sinks, and a closed gate also stops the middle and leaf
buffers behind it. The kit's scan clock gate has one drive strength and
gives 0.24 ns of clock slew at the slow corner with 8 flops, against the
150 ps that the clock-pin slew limit allows at the typical corner, so the
gate drives one middle buffer rather than the flops. A gate clone for
every 4 flops, driving them directly, was built first. It met the slew
limit but left about 1,800 gates and 2,700 leaf drivers on the full-rate
tree, 20.2 mW of clock network by the estimate below. The gate's enable
then has one cycle less the gate, middle and leaf delays, about 0.5 ns.

Up to sign-off run 13, each branch buffer and regional driver was sized
toward the latest region's mean arrival on global-route parasitics, and
early leaf buffers took a slower buffer of the same stage; the routed clock
ECO described at the end of this section has replaced that balance. No
chain of balance buffers is built, and no delay cell, because a delay cell
on a leaf gave 158 ps of clock-pin slew at the typical corner. Regional
drivers are not made smaller than buf_4, because a buf_2 driver's arrival
moved most from global routes to the routed layout. Leaves are held to
0.15 ns of slew at the slow corner at their registers, because a buf_1
leaf of 8 flops in a pin channel reached 161 ps at the typical corner once
routed. The DSP clock divider's register takes its early clock from the
first trunk net through repeaters along its wire. The cells above the
regional drivers are kept from later repair.

The distribution is measured by the project's skew script from the
clk_core port over every register and memory clock pin: at the clock tree
stage before routing (make skew-cts; on placement wires in the builds of
this table, on a global route and without a verdict since the fifth
attempt below), and on the routed layout (make skew), where the goals are
judged. Clock power is estimated at the clock tree stage with every
gate's enable at its duty from runs/enable_activity.txt and the clock at
full rate. The table gives the builds on the gated RTL that decided the
structure, on 4 threads (runs/11_release_2_0.rst, section 3).

==========================================  ===========  ===========  ============  ===========
Figure, slow corner                         Stock tree   Clone per 4  Clone per 64  With global
                                                                                    routes
==========================================  ===========  ===========  ============  ===========
Skew at the clock tree stage (ns)           0.202        0.340        0.354         0.303
Mean insertion, clock tree stage (ns)       2.104        2.081        2.143         2.093
Skew routed (ns)                            n/a          0.456        0.496         0.365
Mean insertion routed (ns)                  n/a          2.296        2.346         2.300
Clock network estimate (mW)                 11.6         20.2         12.9          13.0
Gate clones and gates                       252          1,783        502           502
==========================================  ===========  ===========  ============  ===========

Routing adds about 0.2 ns of insertion, so the 2.2 ns goal needs about
2.0 ns at the clock tree stage. None of these builds reaches it, and none
reaches the 11.0 mW goal by the estimate, which the stock tree builder,
with its gates high in the tree, comes closest to (section 11.8).

A fourth attempt, after sign-off run 10 (11.99 mW), took the number of
leaf drivers on the full-rate tree down: a gate copy for each cluster of
400 um instead of 250 um leaves 363 gates and copies instead of 530, and
the tree builder above them 246 cells instead of 371. The estimate at the
clock tree stage fell from 13.8 to 11.9 mW, and a sign-off power table of
the first such layout gave 10.17 mW. Smaller free leaves, the tree
builder's balance to the leaf drivers only, larger copy clusters (600 um)
and leaving out the single-region branch buffers were built too and not
kept; runs/12_release_2_0_closure.rst, section 2, gives every build. The
insertion stays above its goal in all of them, 2.39 to 2.49 ns routed: the
pad and its input alone take 0.56 ns at the slow corner, the trunk, branch
and regional stages about 0.8 ns, the tree builder's two to three levels
0.3 to 0.56 ns, and the gate, middle and leaf stages 0.52 ns, and the
balance holds every region to the latest one.

A fifth attempt, after sign-off run 13, moved the sizes for skew onto the
routed database (``runs/13_routed_clock_eco.rst``). Run 13 met the power
goals but missed the skew script's goals routed, 0.545 and 2.401 ns: the
regional drivers sized down on global routes came up to 0.39 ns later
routed, and six regional nets had one more stage of split buffers because
the tree builder left 9 to 19 loads at their tops.

- The tree builder now runs under ``set_max_fanout 8`` with leaf clusters
  of up to 250 um, so no regional net needs a split stage.
- The clock tree stage keeps every branch and regional driver at buf_16
  and sizes only the tree builder's upper cells up, on global routes,
  where their registers gain 5 register ns in sum.
- A clock ECO stage (``flow/clock_eco.tcl``) runs twice after the route
  stage, on the router's extraction. Every driver and free leaf starts at
  its fastest size, the tree builder's cells and the middle buffers behind
  gates are sized up where they gain (5 and 1 register ns), and each
  regional driver and free leaf takes the fastest size whose earliest
  register comes no more than 0.40 ns before the latest one. The mean
  insertion so stays as low as the skew goal allows, instead of every
  region being slowed to the latest. Resized cells are legalized with all
  else locked, a cell that would move over 20 um keeps its first size and
  place, only the touched nets are routed again, and the route stage's
  hook mends hold and setup after.
- The goals are judged on the routed layout (``make skew``). The clock
  tree stage's report (``make skew-cts``) gives its figures on a global
  route without a verdict: neither estimate holds the bond pad's 1.2 pF on
  the clock port (0.35 ns at the slow corner), and the global route read
  the AFE region's subtree 0.4 ns slower than routed.

On run 13's stitched database this flow gave 0.381 ns of routed skew and
2.186 ns of mean insertion, with setup at +0.462 ns and hold at +0.060 ns
on the flow's extraction. Sign-off figures are in the run record.

11.6  Spare cells
-----------------

After the first global placement, flow/spares.tcl places 88 spare groups
on a 200 um grid over the standard-cell regions, each at the free row
point nearest the centre of its grid square and never on a macro, its halo
or the corner keep-out. At this pitch a wire to a spare stays within the
300 um at which repair cuts wires.

=====================  =====  ========================================
Cell                   Count  Use
=====================  =====  ========================================
sg13g2_inv_1           2      inversion, small fixes
sg13g2_nand2_1         2      logic fixes
sg13g2_nor2_1          2      logic fixes
sg13g2_a21oi_1         1      and-or fixes
sg13g2_mux2_1          1      selection
sg13g2_buf_2           1      buffering
sg13g2_sdfrbpq_1       1      a new register, with scan and reset
sg13g2_tielo           3      inputs held low, at most 8 pins each
=====================  =====  ========================================

That is 1,144 cells and 14,210 um2 in all. Every input is tied low and the
outputs are left open. Spare gates are kept from repair, and the spare
flops are not, because a kept flop stops the tree builder. Each spare flop
is clocked by clk_core, since a flop with a tied clock is an unclocked
register to timing, and each is therefore one more sink of the
distribution. The floorplan check leaves the spare flops out of its scan
rules, and recognises them by their tied inputs and open output.

11.7  Functional ECO procedure
------------------------------

A functional change on release 2.0's routed database is made as an ECO,
as release 1.1 was made on release 1.0 (commit ``6dcda41``). The base's
routed database is the design-rule ECO's (``build/drv_eco``,
``ECO_BASE_ROUTED``), which follows the route stage: it buffers every
memory input whose slew on the route stage's extraction is above 0.50 ns,
16% inside the memory's 0.5952 ns limit, and every pin still over a limit,
and routes only the touched nets again (``flow/drv_eco.tcl``). The change is
written as patches for ``patch -p1`` against ``rtl/`` and ``tb/`` and kept
in a folder of its own. The ECO stage takes two inputs, the base build
(``ECO_BASE``, which holds the routed database, its synthesis, its final
netlist and its scan chains) and that patch folder (``ECO_PATCH_DIR``).

===========================  ======================================================================
Step                         Action
===========================  ======================================================================
make eco-src                 copies rtl/ and tb/ to build/eco/src and applies the patches
make eco-synth               synthesizes the patched RTL with the base's script and constraints
make eco-route               compares both syntheses register by register
                             (scripts/eco_cones.py), copies the fan-in cones of the changed
                             registers into the routed base, sweeps the dead gates, splices new
                             registers into the nearest chain, and reroutes the touched nets
                             incrementally (flow/eco.tcl)
make eco-frozen-list-write   writes the frozen table of removed cells and new clock sinks
make eco-views               final views, GDS and hand-off set of the patched layout
make eco-signoff-run         the command on the ECO's configuration, with the release bars
make eco-picture             map of the patched area for the run record
===========================  ======================================================================

The ECO's configuration (``ECO_CONFIG``) includes the locked limits, the
frozen table (``ECO_FROZEN``) and the ECO's own goals on cells added,
removed and moved and nets rerouted, set from the patch plan before its
first run. The project's own checks run on the patched layout through the
``eco-*`` targets. New cells are placed beside their loads. Where a
change fits the spare cells of section 11.6, it is made in metal only
instead, by the stage of section 12, which ``make eco-route`` runs by
default (``ECO_KIND=metal``); ``ECO_KIND=cells`` selects the stage above.

12  Release 2.1 metal-only revision
===================================

Release 2.1 changes release 2.0's function in small ways and is made in
metal only, on release 2.0's routed database (commit ``43e8af3``, sign-off
run 15). TRAIN_CTRL.port is held while training runs, a held port change
sets STATUS bit 10 (train_ctrl_held), and a REVISION register at 0x23
reads 0x0201 (Ovada-TDFE interface specification, sections 7.3, 7.4 and
7.9). The bench for these cases also found that a stop never set
train_done, against section 11.1 of the specification, in every release
so far, and release 2.1 sets it. Every new gate and the new register are
spare cells of section 11.6. No cell is added, removed, moved or resized,
the base layers and their fill stay, the clock tree keeps its cells, places
and sinks, and the supply grid on TopMetal1 and TopMetal2 is not touched.

12.1  Changed registers
-----------------------

The patched RTL (``eco/release_2_1_rtl.patch``) is synthesized with release
2.0's script and constraints, and the register comparison of section 11.7
finds the registers whose next state changed, here on 65,536 random words,
since the train_done repair acts only when four register fields meet
(about one fair word in 2,700) and 16,384 words missed it. Each changed
input gets the smallest patch that turns its present net into the new
function, in one of the forms below. A form is taken only if a second,
independent draw of 65,536 words agrees, because with thousands of release
nets to choose from some meet a form on one draw by chance. The REVISION
decode is shared by bits 0 and 9, and the new register's next state is the
new netlist's cone cut at the release's own nets.

==========================================  =========================================================
Register                                    Patch
==========================================  =========================================================
u_reg_file.rd_data_reg[0], [9]              present read data OR the 0x23 decode (one NOR of two
                                            release nets, shared)
u_reg_file.rd_data_reg[10]                  multiplexer: the release's STATUS read select passes
                                            train_ctrl_held, else the present read data
u_reg_file.train_port_reg                   multiplexer: train_busy keeps the register's own output,
                                            else the present next state
u_reg_file.train_ctrl_held_reg (new)        set on a port change written while busy without stop,
                                            cleared by a W1C of bit 10, in a spare flop
u_train.status_done                         multiplexer on a release net that is 1 in every changed
                                            case, between the present next state and the new
                                            netlist's cone of seven gates cut at release nets
==========================================  =========================================================

12.2  Spares used
-----------------

The patch is mapped with every cell of the library excluded but the spare
types, and each mapped cell takes the free spare of its type with the
least wire to its drivers and loads, among the twelve nearest. The new
register takes the spare flop nearest the register file, spare_31_flop,
which is already a clk_core sink on leaf net clock_core_leaf_297_net. Its
reset pin moves from its tie to the register file's reset net, and its scan
pins are spliced into chain 5 just ahead of train_port_reg, a flop on the
same leaf net, so the link needs no lockup latch or hold cell. Chain 5
grows from 1,153 to 1,154 flops. A release net that would pass the fanout
limit of 8 hands its new load to another net of the same function with
room, which moved the new register's reset and scan enable off two nets
that already had eight loads. The edit uses 24 of the 1,144 spare cells,
in six groups around the register file and the training controller.

==================  =====  ======================================================
Type                Count  Groups
==================  =====  ======================================================
sg13g2_a21oi_1      6      12, 20, 31, 32, 42, 53
sg13g2_nor2_1       5      31 (2), 42 (2), 53
sg13g2_inv_1        5      31 (2), 42 (2), 53
sg13g2_nand2_1      4      31 (2), 42 (2)
sg13g2_mux2_1       3      20, 31, 42
sg13g2_sdfrbpq_1    1      31
==================  =====  ======================================================

Old gates keep their loads, since every form reads the present net, and no
patch gate reads a port, so none needs a pad's core-side net.

12.3  Nets to be rerouted
-------------------------

The edit touches 64 nets, listed below by kind. The incremental global
route gives them new guides and takes off the wire that no longer serves,
and the detailed route completes them on Metal1 to Metal5. The router also
shifts release wires beside the new pins to make room: release 1.1 moved
about 360 nets beside the 830 it touched, and trial routes of this edit
moved 38 to 54. The goal on rerouted nets is 128, the touched nets and as
many again for such shifts. The first plan of this revision, without the
train_done repair, touched 42 nets with a goal of 60, and its trial build
rerouted 52.

=========================================================  =====
Nets                                                       Count
=========================================================  =====
New outputs of the 23 spare gates and the spare flop       24
Release nets that gain spare loads (5 of them also lose
a register's D pin), the reset, scan input and scan
enable nets of the new register                            30
Tie nets of the six groups that lose spare inputs          10
Total                                                      64
=========================================================  =====

12.4  Metal-only procedure
--------------------------

The metal-only path adds nothing. There is no dead-gate sweep, no leaf
buffer, no repair by new cells and no antenna diode. A timing miss is
answered by another choice of spares or a spare buffer, and an antenna
violation by a layer change of the route. The stage fails if any cell
changes its master or place, or if the router leaves a violation.

===========================  ======================================================================
Step                         Action
===========================  ======================================================================
make eco-src                 copies rtl/ and tb/ to build/eco/src and applies eco/\*.patch
make eco-synth               synthesizes the patched RTL with release 2.0's script (the reference of
                             the equivalence check)
make eco-route               finds the changed registers and their patches, maps them onto the
                             spare types and chooses the spares (scripts/eco_spares.py), rewires
                             them and reroutes the touched nets (flow/eco_metal.tcl)
make eco-views               final views, GDS with seal ring and fill, hand-off set
make signoff                 both releases' sign-off runs and the project's own checks on both
                             layouts
===========================  ======================================================================

The ECO's configuration (``signoff/ovada_tdfe_eco.toml``) includes the
locked limits, a [frozen] table whose start is release 2.0's routed DEF and
which keeps base_layers, clock_tree, pins, pin_order and outline, with
TopMetal1, TopMetal2 and their vias as frozen layers, and these goals:
cells_added, cells_removed, cells_moved and cells_resized at 0,
nets_rerouted at most 128, and release 2.0's core power (55.0 mW) and clock
network (11.0 mW). The project's own checks on the ECO's layout are the
scan shift through all eight chains with the longer chain 5, the reset and
gate X checks, the skew script against release 2.0's goals, the floorplan
check, region density, memory wells and loads, and the comparison of the
two GDS files on every layer but Metal1 to Metal5 and Via1 to Via4, fill
included.

13  Release 3.0
===============

Release 3.0 is a new layout built from the RTL, with release 2.1's
function and the mends below, on release 2.0's floorplan, pads, pin order
and flow. REVISION reads 0x0300. Release 2.1's patches and ECO scripts stay
in the tree (``eco/``, ``flow/eco_metal.tcl``, ``scripts/eco_spares.py``,
``signoff/ovada_tdfe_eco.toml``) and run at commit ``935601f``.

13.1  Mends
-----------

Each fault below broke a rule of the Ovada-TDFE interface specification in
every release up to 2.1. The table gives the section, the cause and the
mend.

=============================  ==========================================  ==========================================
Fault (section)                Cause up to release 2.1                     Mend in release 3.0
=============================  ==========================================  ==========================================
TAP_DATA writes and TAP_CMD    the training port's soft reset and MBIST    the working taps and the tap store take no
lost in the training port's    cleared the tap writes and the tap store    clear from a reset of training; MBIST
soft reset, TAP_DATA in MBIST  (train.sv, tap_store_ctrl.sv)               alone stops the tap store
(7.6, 11.2, 12, 14)
Last 1 to 3 reference samples  samples were packed four to a word and      each sample is written into its lane under
of a load lost (11.3, 14)      written only with lane 3                    the memory's bit mask; a write pending at
                                                                           a reset of training waits for its end
TRAIN_MU write inside an LMS   the three update groups read the live       TRAIN_MU is taken once per step with the
step (8.8, 11.1)               register on consecutive cycles              error (lms_engine.sv)
train_done and mbist_done one  the sticky bits were set one cycle after    STATUS shows the done pulse in the cycle
cycle after busy falls (11.1,  the pulse (reg_file.sv)                     in which busy falls
9.2 of the integration notes)
rst_n changes memory inputs    the memories' enable, write enable and      these registers have no asynchronous
inside their hold window (13)  address registers were cleared              clear; under rst_n the requests fall and
                               asynchronously                              the enables clear at the next edge
=============================  ==========================================  ==========================================

The MBIST controller's registers still reach the memories' enables and
BIST pins under an asynchronous clear. They change under rst_n only while
MBIST runs, when every functional request is held at 0 and the march
overwrites every memory, so the memory reset check (section 13.3) excuses
them by name.

13.2  Clock distribution
------------------------

On release 3.0's placement the tree builder gave the middle column's 2,400
registers a tree of up to seven levels, and single-load buffers appeared in
most regions. Routed, the mean insertion came to 2.255 ns and the clock
network to 11.04 mW, over release 2.0's goals of 2.2 ns and 11.0 mW. The
middle column is therefore fed as two regions of half its height, whose
drivers take the trunk's last net at the column's centre without a branch
buffer, and the clock tree stage removes a tree builder's buffer whose only
load is another tree buffer where its registers stay within the 0.40 ns
bound of the latest register. Every other stage of section 11.5 is
unchanged.

13.3  Verification
------------------

Three testbench runs are added to the locked testbench by
``eco/release_3_0_tb.patch``, each after an existing run in the same
simulation: tap_hold, lms_steps and done_edges. Each fails on release 2.1's
RTL and passes on release 3.0's. The memory reset check
(``scripts/memory_reset_check.py``) traces every memory's enable, write
enable and address pins through the gate netlist to their registers and
fails on an asynchronous clear; it runs on the stitched netlist in CI and
on the final netlist at sign-off. The corner check
(``scripts/check_corner_gds.py``) fails on any shape of any layer in the
southwest corner of the chip GDS.

13.4  Southwest corner
----------------------

The GDS merge can leave the corner out of the fill
(``scripts/gds_merge.py --empty-corner``). The kit's density deck then
fails the 800 um window at (400, 400) um, which the corner covers to 60.3%:
13.7% Activ and 11.9% to 16.5% on Metal1 to Metal5 against 25%, and two
neighbouring windows on Activ, Metal1 to Metal4. Denser fill within 800 um
of the corner, with Metal2's fitted fill on Metal1, Metal4 and Metal5, fill
inside the row fillers and 5 um Activ squares, left 10 of the 13 failing
items. Covering 85% of every place where the kit's rules allow fill in that
window would give at most 17.2% Activ and 22.9% Metal1, so the corner keeps
its fill in release 3.0 and the item stays open.

14  Release 3.1
===============

Release 3.1 is release 3.0's RTL and flow with the power grid's top metals
mended, laid out again from synthesis. REVISION still reads 0x0300, since
the function is release 3.0's. Release 3.0's GDS broke two of the kit's
rules that the sign-off command does not run at this size or does not
see:

- Slt.c.TM1 and Slt.c.TM2, no TopMetal1 or TopMetal2 plate wider than
  30 um in both directions without slits: each supply pad's feed to the
  core ring was one plate 65 um wide on both layers, 11 markers on
  TopMetal1 and 12 on TopMetal2. The feed is now drawn as pieces of at
  most 25 um, 5 um apart, which also keep 5 um from every other strap on
  their layer. A piece that reaches its ring neither itself nor through
  vias to a piece of the other layer is left out (two of them, on the two VSS
  pads whose pieces on the ring's layer stop short of the VDD ring).
- TM2.bR, 5 um beside a TopMetal2 line wider than 5 um over a run of more
  than 50 um: the core ring and the keep-out strap pairs ran VDD and VSS
  4 um apart, three markers. The ring spacing is now 5 um, and each
  keep-out pair starts 5 um past the keep-out's edge or past the nearest
  regular strap, whichever is further.

The kit's extra rule deck runs on the GDS's layers from Metal4 up as an
own check (``scripts/top_metal_drc.py``, ``make top-metal-drc``), and an
own KLayout deck that the sign-off command runs measures TM2.bR with
shielding off (``rules/wide_metal_spacing.drc``), since the kit's main
deck reads a 4 um gap between two 10 um lines over 1 mm as clean. Both
were seen to fail on release 3.0's GDS and on small bad layouts.

