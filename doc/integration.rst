==========================================
Ovada-TDFE integration notes
==========================================

1  Design
=========

Ovada-TDFE is the time-domain front end of two VDSL2 lines (ports 0 and 1)
for profile 8b. It sits between a central-office AFE and a vectoring DSP, so
a 48-line card carries 24 of them. The chip extends and interpolates the
DSP's transmit symbols to the line rate, decimates and equalizes the
received samples and passes the symbol bodies to the DSP. A training engine
fits the equalizer of one port at a time, and a memory BIST tests the eleven
SRAMs. Its ports, registers and protocols are specified in the Ovada-TDFE
interface specification. These notes give what the board, the AFE, the DSP
and the host controller must provide, and what is handed over with the
layout.

The chip is made in IHP SG13G2 on a die of 2,880 um square, seal ring
included. It carries 96 pads, 80 for signals and 16 for supplies. The core
runs at 1.2 V on a 117.5 MHz clock, and the pad ring at 3.3 V.

2  Pads
=======

2.1  Pad ring
-------------

Each edge has 28 slots of 80 um between corner cells of 180 um. Slots that
no pad needs, and a gap of 10 um on each side of every supply pad, are
filled with the kit's I/O fillers. Every input uses the kit's input pad
(sg13g2_IOPadIn) and every output its 16 mA output pad
(sg13g2_IOPadOut16mA). Each pad carries a 70 um square bond pad on its outer
side, centred on the pad.

The pads of each edge are numbered in order from west to east on the north
and south edges, and from south to north on the east and west edges. The
centre of a pad and of its bond pad is given along its edge, from the die's
southwest corner (x on the north and south edges, y on the east and west
edges). The pad list was taken from the slot lists of the pad ring script
and the pad instances of the chip's top level, and checked against the
routed layout. The pads per edge are counted below.

=====  =======  ===  ===  =====  =====  =====
Edge   Signals  VDD  VSS  IOVDD  IOVSS  Total
=====  =======  ===  ===  =====  =====  =====
North  25       1    1    0      0      27
East   22       1    1    1      1      26
South  16       2    2    0      1      21
West   17       2    2    1      0      22
Total  80       6    6    2      2      96
=====  =======  ===  ===  =====  =====  =====

2.2  North edge
---------------

The north edge carries the core clock, the SPI port and the test inputs at
mid-north, with the DSP receive bus on both sides. Its pads follow.

=====  ===========  ==================  ======  =====================================
Order  Centre (um)  Pad                 Dir     Function
=====  ===========  ==================  ======  =====================================
1      380          dsp_rx_data[0]      out     DSP receive data bit 0, scan output 0
2      460          dsp_rx_data[1]      out     DSP receive data bit 1, scan output 1
3      540          dsp_rx_data[2]      out     DSP receive data bit 2, scan output 2
4      620          dsp_rx_data[3]      out     DSP receive data bit 3, scan output 3
5      700          dsp_rx_data[4]      out     DSP receive data bit 4, scan output 4
6      780          dsp_rx_data[5]      out     DSP receive data bit 5, scan output 5
7      860          dsp_rx_data[6]      out     DSP receive data bit 6, scan output 6
8      940          dsp_rx_data[7]      out     DSP receive data bit 7, scan output 7
9      1,020        dsp_rx_data[8]      out     DSP receive data bit 8
10     1,110        VDD (u_pad_vdd_n0)  supply  core supply, 1.2 V
11     1,200        spi_sck             in      SPI clock
12     1,280        spi_csn             in      SPI frame select, active low
13     1,360        spi_mosi            in      SPI data in
14     1,440        clk_core            in      core clock, 117.5 MHz
15     1,520        spi_miso            out     SPI data out, always driven
16     1,600        test_mode           in      test mode (1 = scan)
17     1,680        scan_en             in      scan shift enable
18     1,770        VSS (u_pad_vss_n0)  supply  core ground
19     1,860        dsp_rx_data[9]      out     DSP receive data bit 9
20     1,940        dsp_rx_data[10]     out     DSP receive data bit 10
21     2,020        dsp_rx_data[11]     out     DSP receive data bit 11
22     2,100        dsp_rx_data[12]     out     DSP receive data bit 12
23     2,180        dsp_rx_data[13]     out     DSP receive data bit 13
24     2,260        dsp_rx_data[14]     out     DSP receive data bit 14
25     2,340        dsp_rx_data[15]     out     DSP receive data bit 15
26     2,420        dsp_rx_valid        out     DSP receive sample valid
27     2,500        dsp_rx_port         out     port of the DSP receive sample
=====  ===========  ==================  ======  =====================================

2.3  East edge
--------------

The east edge carries the DSP clock, the DSP transmit bus and the ready
outputs. Its pads follow.

=====  ===========  ======================  ======  ==============================
Order  Centre (um)  Pad                     Dir     Function
=====  ===========  ======================  ======  ==============================
1      375          IOVDD (u_pad_iovdd_e0)  supply  pad ring supply, 3.3 V
2      465          dsp_tx_ready[0]         out     port 0 takes samples
3      545          dsp_tx_ready[1]         out     port 1 takes samples
4      625          dsp_tx_data[0]          in      DSP transmit data bit 0
5      705          dsp_tx_data[1]          in      DSP transmit data bit 1
6      785          dsp_tx_data[2]          in      DSP transmit data bit 2
7      865          dsp_tx_data[3]          in      DSP transmit data bit 3
8      945          dsp_tx_data[4]          in      DSP transmit data bit 4
9      1,025        dsp_tx_data[5]          in      DSP transmit data bit 5
10     1,105        dsp_tx_data[6]          in      DSP transmit data bit 6
11     1,185        dsp_tx_data[7]          in      DSP transmit data bit 7
12     1,275        VDD (u_pad_vdd_e0)      supply  core supply, 1.2 V
13     1,365        dsp_tx_valid            in      DSP transmit sample valid
14     1,445        dsp_clk                 out     DSP bus clock, forwarded
15     1,525        dsp_tx_tag[0]           in      DSP transmit destination bit 0
16     1,605        dsp_tx_tag[1]           in      DSP transmit destination bit 1
17     1,695        VSS (u_pad_vss_e0)      supply  core ground
18     1,785        dsp_tx_data[8]          in      DSP transmit data bit 8
19     1,865        dsp_tx_data[9]          in      DSP transmit data bit 9
20     1,945        dsp_tx_data[10]         in      DSP transmit data bit 10
21     2,025        dsp_tx_data[11]         in      DSP transmit data bit 11
22     2,105        dsp_tx_data[12]         in      DSP transmit data bit 12
23     2,185        dsp_tx_data[13]         in      DSP transmit data bit 13
24     2,265        dsp_tx_data[14]         in      DSP transmit data bit 14
25     2,345        dsp_tx_data[15]         in      DSP transmit data bit 15
26     2,505        IOVSS (u_pad_iovss_e0)  supply  pad ring ground
=====  ===========  ======================  ======  ==============================

2.4  South edge
---------------

The south edge carries the AFE transmit bus beside the southwest corner.
Its pads follow.

=====  ===========  ======================  ======  ===============================
Order  Centre (um)  Pad                     Dir     Function
=====  ===========  ======================  ======  ===============================
1      400          afe_tx_data[0]          out     DAC sample bit 0
2      480          afe_tx_data[1]          out     DAC sample bit 1
3      560          afe_tx_data[2]          out     DAC sample bit 2
4      640          afe_tx_data[3]          out     DAC sample bit 3
5      720          afe_tx_data[4]          out     DAC sample bit 4
6      800          afe_tx_data[5]          out     DAC sample bit 5
7      880          afe_tx_data[6]          out     DAC sample bit 6
8      960          afe_tx_clk              out     line clock forwarded to the AFE
9      1,040        afe_tx_data[7]          out     DAC sample bit 7
10     1,120        afe_tx_data[8]          out     DAC sample bit 8
11     1,200        afe_tx_data[9]          out     DAC sample bit 9
12     1,280        afe_tx_data[10]         out     DAC sample bit 10
13     1,360        afe_tx_data[11]         out     DAC sample bit 11
14     1,440        afe_tx_data[12]         out     DAC sample bit 12
15     1,520        afe_tx_data[13]         out     DAC sample bit 13
16     1,600        afe_tx_sel              out     port of the DAC sample
17     1,760        VDD (u_pad_vdd_s0)      supply  core supply, 1.2 V
18     1,920        VSS (u_pad_vss_s0)      supply  core ground
19     2,080        IOVSS (u_pad_iovss_s0)  supply  pad ring ground
20     2,240        VDD (u_pad_vdd_s1)      supply  core supply, 1.2 V
21     2,400        VSS (u_pad_vss_s1)      supply  core ground
=====  ===========  ======================  ======  ===============================

2.5  West edge
--------------

The west edge carries the AFE receive bus beside the southwest corner and
the chip reset. Its pads follow.

=====  ===========  ======================  ======  ==============================
Order  Centre (um)  Pad                     Dir     Function
=====  ===========  ======================  ======  ==============================
1      390          afe_rx_data[0]          in      ADC sample bit 0, scan input 0
2      470          afe_rx_data[1]          in      ADC sample bit 1, scan input 1
3      550          afe_rx_data[2]          in      ADC sample bit 2, scan input 2
4      630          afe_rx_data[3]          in      ADC sample bit 3, scan input 3
5      710          afe_rx_data[4]          in      ADC sample bit 4, scan input 4
6      790          afe_rx_data[5]          in      ADC sample bit 5, scan input 5
7      870          afe_rx_data[6]          in      ADC sample bit 6, scan input 6
8      950          afe_rx_clk              in      line clock from the AFE
9      1,030        afe_rx_data[7]          in      ADC sample bit 7, scan input 7
10     1,110        afe_rx_data[8]          in      ADC sample bit 8
11     1,190        afe_rx_data[9]          in      ADC sample bit 9
12     1,270        afe_rx_data[10]         in      ADC sample bit 10
13     1,350        afe_rx_data[11]         in      ADC sample bit 11
14     1,430        afe_rx_data[12]         in      ADC sample bit 12
15     1,510        afe_rx_data[13]         in      ADC sample bit 13
16     1,590        afe_rx_sel              in      port of the ADC sample
17     1,750        VDD (u_pad_vdd_w0)      supply  core supply, 1.2 V
18     1,910        VSS (u_pad_vss_w0)      supply  core ground
19     2,070        rst_n                   in      chip reset, active low
20     2,160        VDD (u_pad_vdd_w1)      supply  core supply, 1.2 V
21     2,320        VSS (u_pad_vss_w1)      supply  core ground
22     2,480        IOVDD (u_pad_iovdd_w0)  supply  pad ring supply, 3.3 V
=====  ===========  ======================  ======  ==============================

2.6  Supplies
-------------

The four supplies and what each feeds are listed below. Every supply pad
must be bonded.

======  =======  ============================  ===========================================================
Supply  Voltage  Pads                          Feeds
======  =======  ============================  ===========================================================
VDD     1.2 V    6 (north 1, east 1, south 2,  core ring and straps, memory straps, cell rows, and the
                 west 2)                       pad ring's core-voltage rail
VSS     0 V      6 (north 1, east 1, south 2,  the same as VDD
                 west 2)
IOVDD   3.3 V    2 (east 1, west 1)            pad ring's I/O rail, which supplies the pad drivers
IOVSS   0 V      2 (east 1, south 1)           pad ring's I/O ground
======  =======  ============================  ===========================================================

Each of the twelve core supply pads is joined to the core ring by straps of
its own over a 65 um span, on TopMetal1 and TopMetal2, drawn as pieces of
at most 25 um that keep 5 um apart, so that no top-metal plate needs slits.
The core ring's VDD and VSS lines are 10 um wide and 5 um apart and follow
the L-shaped core outline on both layers. From it, straps of 6 um at a pitch of
100 um run over the whole core on TopMetal1 (vertical) and TopMetal2
(horizontal). Metal5 straps over every memory reach the memories' Metal4
supply pins, and Metal1 rails feed the cell rows. The IOVDD and IOVSS pads
feed only the pad ring, whose rails run through every pad, filler and
corner cell.

The timing in sections 4 to 6 assumes 10 pF on every output and every input
driven with the edge of the kit's 16 mA output pad. Every input must be
driven on the board, test_mode and scan_en included.

3  Clocks
=========

Three clocks enter the chip and are mutually asynchronous. Two clocks leave
it, each forwarded with its data. The clocks and their sources follow.

===========  ====  ===========  ===============================  =============================================
Pin          Dir   Frequency    Source                           Note
===========  ====  ===========  ===============================  =============================================
clk_core     in    117.5 MHz    board oscillator                 also the scan clock, 25 MHz at most
afe_rx_clk   in    44.16 MHz    AFE                              must run for the line domain to leave reset
spi_sck      in    20 MHz max   host controller                  runs only inside frames
dsp_clk      out   39.17 MHz    clk_core divided by 3            high for one core period in three
afe_tx_clk   out   44.16 MHz    afe_rx_clk, forwarded            same polarity as afe_rx_clk
===========  ====  ===========  ===============================  =============================================

dsp_clk is low while rst_n is low and starts within 6 core cycles after
rst_n rises. afe_tx_clk runs whenever afe_rx_clk runs, through every reset.
clk_core may stop for up to 200 ns at a time, with stops at least 3 us
apart, and dsp_clk stops with it. Such a stop loses no received sample only
while at least one port is between two bodies (interface specification,
section 3). The constraints round the core and line clock periods down to
8.510 ns and 22.640 ns.

4  AFE interface
================

The AFE bus is source-synchronous in both directions. The AFE sends
afe_rx_clk with the receive data, and the chip forwards the same clock as
afe_tx_clk with the transmit data. Each direction carries one 14-bit sample
per rising edge, and afe_rx_sel and afe_tx_sel give the port of each sample,
with the ports alternating. Both directions are timed at the chip's pins
against the rising edge of the clock that travels with the data. The windows
that the constraints assume follow.

==============================================  ==========  ==========  =======================
Parameter at the chip's pins                    Min         Max         Reference
==============================================  ==========  ==========  =======================
afe_rx_clk period                               22.645 ns
afe_rx_data, afe_rx_sel change after the edge   0 ns        9.0 ns      afe_rx_clk rising edge
afe_tx_data, afe_tx_sel valid before the edge   9.0 ns                  afe_tx_clk rising edge
afe_tx_data, afe_tx_sel held after the edge     0 ns                    afe_tx_clk rising edge
Output load                                                 10 pF
==============================================  ==========  ==========  =======================

The AFE launches each receive sample on a rising edge of afe_rx_clk, and the
chip captures it at the next rising edge. The receive data is therefore
stable at the chip's pins for at least 13.6 ns before the capturing edge
and 0 ns after it. The chip launches each transmit sample on a rising edge
of its line clock, and the AFE must capture it at the next rising edge of
afe_tx_clk. The constraints hold these windows as an input delay of 0 to
9.0 ns against afe_rx_clk and an output delay of 0 to 9.0 ns against the
forwarded clock at the afe_tx_clk pin.

Board traces between the chip and the AFE count into these windows. A clock
trace and its data traces should be matched in length, so that the windows
hold at the AFE's pins as well.

While the chip or its line domain is in reset, afe_tx_data and afe_tx_sel
are 0. The slot of a port in soft reset carries 0 once the samples
already in the transmit FIFO when the reset takes effect have been sent,
and the other port runs on unchanged.

5  DSP interface
================

The DSP bus is system-synchronous to the forwarded dsp_clk. The DSP clocks
its end of the bus with dsp_clk, and both directions are timed at the chip's
pins against the rising edge of dsp_clk. The chip's inputs are dsp_tx_data,
dsp_tx_valid and dsp_tx_tag on the east edge. Its outputs are dsp_tx_ready
on the east edge and dsp_rx_data, dsp_rx_valid and dsp_rx_port on the north
edge. The figures follow.

==============================================  ==========  ==========
Parameter at the chip's pins                    Min         Max
==============================================  ==========  ==========
dsp_clk period                                  25.532 ns
Inputs change after the dsp_clk rising edge     2 ns        11 ns
Outputs change after the dsp_clk rising edge    0 ns        12 ns
Output load                                                 10 pF
==============================================  ==========  ==========

The input window is an input delay of 2 to 11 ns against the dsp_clk pin.
The DSP's clock-to-output, the dsp_clk trace to the DSP and the data trace
back must add up to at least 2 ns and at most 11 ns. The chip captures each
input at the next rising edge, which leaves 14.53 ns of setup and 2 ns of
hold at its pins. The outputs are valid 12 ns after the edge into 10 pF,
which the constraints hold as an output delay of 13.53 ns, and stay until
the next edge. The DSP keeps 13.53 ns of setup at 39.17 MHz, less the
difference between the data and clock traces.

The DSP must follow the ready rule of the interface specification
(section 5.2). It may present at most 4 more samples per port after it
first samples dsp_tx_ready low. It must restart its transmit stream at
sample 0 of a new symbol after a port soft reset or MBIST. It finds the
receive symbol timing itself and writes RX_START over SPI, in particular
after a line reset.

6  SPI
======

The SPI pins are at mid-north. The chip is a mode 0 slave with 32-bit
frames, sent most significant bit first, and takes spi_sck up to 20 MHz.
Bit 31 of a frame is 1 for a write, bits 30 to 24 hold the register
address, bits 23 to 16 are a turnaround of any value (0 here), and bits 15
to 0 hold the write data or return the read data on spi_miso. The frames in these notes
are written as 32-bit hexadecimal values. A write of 0x2000 to STATUS
(address 0x02), for example, is the frame 0x8200_2000.

The inputs are timed with an input delay of 20 ns after the rising edge of
spi_sck, and the output with an output delay of 20 ns before the next
rising edge. At the pins the master must meet the rules below.

* spi_mosi and spi_csn must be stable from 30 ns before each rising edge of
  spi_sck until the edge.
* spi_miso changes only after a rising edge and is valid 20 ns before the
  next one, where the master samples it.
* spi_csn must be low for at least 30 ns before the first rising edge of a
  frame and high for at least 50 ns between frames.

A master that changes spi_mosi on the falling edge gives half a period, less
its own clock-to-output, of setup. At 20 MHz this is less than 30 ns. Such a
master must either change spi_mosi on the rising edge or run spi_sck slow
enough that half a period less its clock-to-output is at least 30 ns.
spi_miso is always driven and cannot share a line with other slaves without
an external buffer, so a card with 24 chips needs one MISO line per chip or
a multiplexer.

7  Power
========

The figures below come from sign-off run 6, the release run, whose power,
current and voltage results equal those of runs 4 and 5, at the typical
corner (1.2 V, 25 C). The power is that of the workload's 20,000-cycle window
(Ovada-TDFE plan, section 9.3), and the static IR analysis fed each core
rail only at its six supply pads.

===================================  ===========================  =====================
Figure                               Sign-off run 6               Limit
===================================  ===========================  =====================
Core power (VDD)                     65.1 mW
Standard cells                       47.3 mW
Clock tree                           15.5 mW
SRAMs                                2.3 mW
Core leakage                         0.02 mW
Core current at 1.2 V                54.3 mA
Pads, into 10 pF board loads         53.5 mW
Worst static IR drop, VDD            3.21 mV (0.268%)             19.2 mV (1.6%)
Worst static IR drop, VSS            3.28 mV (0.273%)             19.2 mV (1.6%)
Mean static IR drop, VDD             1.84 mV
Mean static IR drop, VSS             2.09 mV
===================================  ===========================  =====================

The limit is 2% at 1.25 times the workload's power, which is 1.6% at the
workload's own power. The worst VDD tiles hold the east branch of the
clock tree with the MBIST controller and the DSP interface, at the west
edge of the east memory column, and the worst VSS tiles the decimator of
port 1 beside the empty corner, both about 1 mm from the nearest supply
pad. The run gives no drop for the IOVDD supply of the pad ring, whose
current depends on the loads and traffic on the board.

8  Reset and mode sequences
===========================

8.1  Chip reset
---------------

rst_n is asynchronous and active low and must be held low for at least
100 ns. It needs no clock to take effect, so the clocks may run or be
stopped while it is low. It clears the whole chip. Registers,
coefficients, equalizer taps and working taps take their reset values, and
the SPI frame logic is cleared asynchronously. The SRAM contents are left as
they were. While rst_n is low, dsp_tx_ready and dsp_rx_valid are low,
afe_tx_data, afe_tx_sel and spi_miso are 0, and dsp_clk is low. The release
follows the sequence below.

===============================================  ===============================================
Event                                            Time after rst_n rises
===============================================  ===============================================
Core out of reset                                within 3 core cycles
dsp_clk starts                                   within 6 core cycles
Line domain out of reset                         within 4 afe_rx_clk cycles, with afe_rx_clk
                                                 running
STATUS.line_ready rises                          when the line domain's acknowledge reaches the
                                                 core
dsp_tx_ready rises                               8 DSP cycles after STATUS.line_ready
First rising edge of spi_sck                     at least 50 ns
===============================================  ===============================================

The DSP therefore needs afe_rx_clk running before it can send. Every port
starts as after its soft reset, and RX_START and the other registers hold
their reset values.

8.2  Soft resets
----------------

CTRL (address 0x01) holds three reset levels, each active while its bit is
1. A write sets all three bits at once, so the host must keep a bit at 1
while it changes another. A soft reset takes effect within 5 core cycles
after edge 32 of the frame that sets its bit and ends in the same way when
the bit is written to 0. The resets follow.

=============  ===========  ===========  ===================================================================
Reset          Set          Release      Effect
=============  ===========  ===========  ===================================================================
line_reset     0x8100_0001  0x8100_0000  Clears both sides of both FIFOs, the AFE capture and launch
                                         registers and both receive position counters. It needs
                                         afe_rx_clk running to finish. AFE samples are taken again within
                                         8 afe_rx_clk cycles after the releasing frame, and dsp_tx_ready
                                         stays low until STATUS.line_ready and 8 DSP cycles more. Up to
                                         16 pairs in the transmit FIFO are lost. The DSP must realign
                                         through RX_START.
port0_reset    0x8100_0002  0x8100_0000  Clears port 0's transmit extension, resamplers, alignment,
                                         equalizer pipeline and DSP bus state, and training if it serves
                                         port 0. dsp_tx_ready[0] falls within 2 DSP cycles and stays low
                                         for 8 DSP cycles after the release. The DSP restarts with
                                         sample 0 of a new symbol. Port 1 runs on unchanged.
port1_reset    0x8100_0004  0x8100_0000  The same for port 1.
=============  ===========  ===========  ===================================================================

8.3  Training
-------------

Training runs on the port selected by TRAIN_CTRL.port. Every write to
TRAIN_CTRL also writes port and lms_enable, and port must not change while
training runs. A typical sequence for port 0 with LMS is given below, with
the frames for port 0.

====  ===========================  ==========================================================================
Step  Frame                        Action
====  ===========================  ==========================================================================
1     0x9000_0100                  Select port 0 and LMS in TRAIN_CTRL, without a start.
2     0x9C00_0001                  Restart the reference address at 0 (REF_CTRL).
3     (DSP bus)                    The DSP sends the 4,096 reference samples with dsp_tx_tag = 2'b10,
                                   obeying dsp_tx_ready[0].
4     writes to 0x11 to 0x15       Set TRAIN_K, TRAIN_MU, TRAIN_AVG_SYMBOLS, TRAIN_PASSES and
                                   TRAIN_THRESH where the reset values do not suit.
5     0x9000_0101                  Start training. STATUS.train_busy (bit 8) rises.
6     0x1800_0000, 0x1600_0000     Optional reads of TRAIN_PASS_COUNT and TRAIN_ERROR_LO during LMS.
7     0x0200_0000                  Read STATUS until train_done (bit 9) is 1 and train_busy is 0.
8     0x8200_0200                  Clear STATUS.train_done.
9     0x9B00_0100                  Apply the working taps to port 0 at its next body start (TAP_CMD).
10    0x9B00_0010 + set            Save the working taps in a tap set from 0 to 15 (TAP_CMD).
====  ===========================  ==========================================================================

Training waits for the next body start of the port, averages
TRAIN_AVG_SYMBOLS bodies (250 us each) and then runs LMS passes of at most
49,152 core cycles (0.42 ms) each. It ends after TRAIN_PASSES passes, or
when the mean error of a pass (TRAIN_ERROR >> 12) falls below TRAIN_THRESH.
TRAIN_PASSES = 0 runs LMS until a stop. A write of 0x9000_0102 stops
training at once and also sets train_done. On release 2.0 and earlier
parts a stop does not set train_done, so firmware that must run on them
waits for train_busy at 0 after a stop. For port 1 the frames carry
bit 4 of TRAIN_CTRL (0x9000_0111 to start) and TAP_CMD apply1
(0x9B00_0200).

From release 2.1, TRAIN_CTRL.port is held while train_busy is 1, so
firmware may rely on training ending with the result of the port it
started on. A TRAIN_CTRL write during training still acts through stop and
still writes lms_enable, which training reads when averaging ends, so
0x9000_0100 written during averaging turns LMS on as before. A write with
stop at 0 and another port is held off and sets STATUS.train_ctrl_held
(bit 10, cleared by 0x8200_0400); a stop never sets it, whatever port it
carries. Firmware that must run on release 2.0 parts too must still never
change port while train_busy is 1, since release 2.0 writes it and leaves
the result undefined.

The release is read from REVISION at 0x23 (frame 0x2300_0000), which reads
0x0300 on release 3.0 and 0x0201 on release 2.1. Release 2.0 parts read 0
there, as at any unused address, and STATUS bit 10 always reads 0 on them.

Release 3.0 mends five faults of release 2.1 and earlier parts. Firmware
that must also run on those parts can avoid each of them as the table
shows.

==========================================  ===============================================
Fault up to release 2.1                     Workaround on those parts
==========================================  ===============================================
TAP_DATA writes and TAP_CMD commands are    Write the taps and send the command after the
lost while the training port is in soft     reset or MBIST has ended.
reset, and TAP_DATA writes while MBIST
runs
A reference load that ends inside a         Load the reference in multiples of 4 samples.
four-sample word loses its last 1 to 3
samples
A TRAIN_MU write during LMS can give one    Change TRAIN_MU only while train_busy is 0.
step two step sizes
A STATUS read in the core cycle in which    Poll until train_done or mbist_done is 1.
busy falls shows busy and done at 0
rst_n during a tap set save can damage      Save the sets again after such a reset.
another set
==========================================  ===============================================

8.4  Test mode and scan
-----------------------

test_mode and scan_en must be held at 0 in functional use, and MBIST also
runs with both at 0. While test_mode is 1, every flop is clocked by
clk_core, the reset synchronizers are bypassed so that rst_n acts directly,
and the chip has 8 scan chains. The scan pins and timing follow.

=============================  ===================================================
Item                           Value
=============================  ===================================================
test_mode                      1, static for the whole test
Scan inputs                    afe_rx_data[7:0], chain c on bit c
Scan outputs                   dsp_rx_data[7:0], chain c on bit c
scan_en                        1 to shift, 0 to capture
Test clock                     clk_core, 25 MHz (40 ns) at most, shift and capture
Inputs, rst_n and scan_en      change 0 to 10 ns after the rising edge of clk_core
Outputs                        valid from 10 ns before the next rising edge until
                               that edge
=============================  ===================================================

rst_n must stay high during shift and capture, because it clears every flop
directly in test mode. The order of the flops in each chain is set by
placement and is given with the netlist.

9  Memory BIST
==============

9.1  Sequence
-------------

MBIST runs March C- on all eleven SRAMs at the core clock, with test_mode
and scan_en at 0. It is a mode change. The start ends any training without
train_done and holds both ports' datapaths and training in reset for the
whole test. During the test dsp_tx_ready is low on both ports, both transmit
slots carry 0 and received samples are dropped. The host runs it over SPI as
listed below.

====  ===========  ========================================================================
Step  Frame        Action
====  ===========  ========================================================================
1     0x8200_2000  Clear STATUS.mbist_done (bit 13).
2     0xA000_0001  Start MBIST with bit 0 of MBIST_CTRL (address 0x20). STATUS.mbist_busy
                   (bit 12) rises and MBIST_FAIL is cleared.
3     0x0200_0000  Read STATUS until mbist_done (bit 13) is 1. mbist_busy is then 0, and
                   mbist_fail (bit 14) is 1 if any memory failed.
4     0x2100_0000  Read MBIST_FAIL (address 0x21). Bits 10 to 0 flag the failing memories.
5     0x2200_0000  From release 1.1, if mbist_fail is 1: read MBIST_DIAG (address 0x22) for the
                   memory, March element and address of the first failing read (section 9.4).
6     0x8200_2000  Clear STATUS.mbist_done.
====  ===========  ========================================================================

A start while MBIST runs is ignored. At the end both ports leave reset as
after a port soft reset. The transmit buffers, the average and reference
stores and the tap store have lost their contents, so the DSP must resend
its symbols from sample 0 of a new symbol and the reference, and the host
must save any tap sets again. Registers, coefficients and the equalizer and
working taps are kept.

9.2  Run time
-------------

March C- makes six passes over the addresses: up w0, up r0 w1, up r1 w0,
down r0 w1, down r1 w0 and up r0, which is 10 operations per address. Every
word is written with all 64 bits equal. The controller drives all eleven
memories in parallel from one bus and makes one operation per core cycle,
with no gap between passes. The bus walks the 512 addresses of the 512x64
memories, and the 64x64 tap store skips the accesses above address 63, so
it adds no time. The controller also keeps two idle cycles on each side of
both edges of the memories' BIST enable. The run time follows.

================================================  ============================
Part                                              Core cycles
================================================  ============================
March C-, 10 operations x 512 addresses           5,120
Before the first operation                        4
After the last operation                          5
MBIST busy                                        5,129 (43.65 us)
================================================  ============================

The start takes effect within 5 core cycles after edge 32 of its frame, and
mbist_done is set as mbist_busy falls. A host that waits 50 us after the
start frame and then reads STATUS once finds the test ended.

9.3  Failure report
-------------------

Each memory has a sticky fail flag in its BIST collar, which is set by any
read that does not match and is cleared by the next start or by rst_n.
MBIST_FAIL shows the flags, one bit per memory, as listed below, and
STATUS.mbist_fail is 1 while any of them is 1.

=====  ===========================================  ======================
Bit    Memory                                       Instance
=====  ===========================================  ======================
0      port 0 transmit buffer 0                     u_core.u_txbuf0_0
1      port 0 transmit buffer 1                     u_core.u_txbuf0_1
2      port 0 transmit buffer 2                     u_core.u_txbuf0_2
3      port 1 transmit buffer 0                     u_core.u_txbuf1_0
4      port 1 transmit buffer 1                     u_core.u_txbuf1_1
5      port 1 transmit buffer 2                     u_core.u_txbuf1_2
6      average store, samples 0 to 2047             u_core.u_avg_0
7      average store, samples 2048 to 4095          u_core.u_avg_1
8      reference store, samples 0 to 2047           u_core.u_ref_0
9      reference store, samples 2048 to 4095        u_core.u_ref_1
10     tap store                                    u_core.u_tapstore
=====  ===========================================  ======================

Bits 0 to 9 are 512x64 macros and bit 10 is the 64x64 macro.


9.4  First-failure diagnosis
----------------------------

From release 1.1 the controller also records the first failing read of a
run in MBIST_DIAG (address 0x22, read only). Release 1.0 reads 0 there. The
register holds three fields, listed below, and is cleared by each start
and by rst_n. It is meaningful while STATUS.mbist_fail is 1.

=====  ========  ================================================================
Bits   Field     Value
=====  ========  ================================================================
15:12  memory    MBIST_FAIL bit number of the failing memory (table in 9.3)
11:9   element   March C- pass of the failing read, 1 to 5 in the order of 9.2
8:0    address   word address of the failing read (tap store 0 to 63)
=====  ========  ================================================================

Passes 1 and 3 expect 0 and passes 2 and 4 expect 1, each reading an
address before writing it, and pass 5 reads 0. Pass 0 only writes. A single
cell stuck at 1 therefore shows in pass 1 at its address, and a cell stuck
at 0 in pass 2. When reads of several memories fail in the same cycle, the
lowest bit number is reported. The capture follows the read, not the bus,
so the address is exact even though the fail flag rises four cycles later.
A test program that maps failures across a wafer reads MBIST_FAIL for every
failing memory and MBIST_DIAG for the first one; to locate a second fault
in the same memory it must repair or mask the first and run again.

10  Southwest corner
====================

The southwest corner of the core is held for the next revision's analog
reference and line-driver bias. It spans 30% of the core's width and
height, snapped to the placement grid, and holds no cell, wire or supply
shape. It does carry the kit's fill on Activ, GatPoly and every metal, so
the requirement that it stay empty on all layers is not met. The corner
covers 60.3% of the kit's 800 um density window at (400, 400) um, and the
window falls below the 25% minimum on Activ and Metal1 to Metal5 when the
corner is left empty, whatever fill the rest of the window takes. The fill
is drawn anew with each layout and can be removed with the corner's
contents in the next revision. The rows and the core ring stop one band of
30.24 um further out. The AFE pads sit on the two edges beside it. Its
place on the die follows.

==============================  ================================================
Quantity                        Value (die coordinates)
==============================  ================================================
Core                            x = 396.00 to 2,484.00 um, y = 393.12 to
                                2,483.46 um
Empty corner                    x = 396.00 to 1,022.40 um, y = 393.12 to
                                1,020.60 um (626.40 x 627.48 um)
First cell rows beside it       x from 1,052.64 um, y from 1,050.84 um
==============================  ================================================

11  AFE filtering
=================

The resamplers have 8 taps per phase. That leaves little image rejection in
the transmit direction and little alias rejection in the receive direction
near the top of the 8b band. The image of a transmit tone at f, and the line
frequency that aliases onto a receive tone at f, lie at 17.664 MHz - f, so
9.16 to 10.16 MHz for tones of 8.5 down to 7.5 MHz. The shipped coefficient
set, measured with bit-exact tones (Ovada-TDFE plan, section 10), gives the
rejection below, together with what the AFE must add to reach the 12 dB
that the design review assumed.

=========================================  =====  =====  =====  =====
Tone (MHz)                                 7      7.5    8      8.5
=========================================  =====  =====  =====  =====
Interpolator image rejection (dB)          36.5   19.9   11.2   4.3
Decimator alias rejection (dB)             23.9   15.0   8.7    3.4
AFE transmit filter to add (dB)            0      0      0.8    7.7
AFE receive filter to add (dB)             0      0      3.3    8.6
=========================================  =====  =====  =====  =====

The interpolator rejects at least 12 dB up to 7.95 MHz and the decimator
up to 7.72 MHz. The AFE's transmit reconstruction filter and receive
anti-alias filter must supply the rest of the rejection that the line needs
near the band edge. The
passband ripple from 0 to 7 MHz is 0.54 dB in the transmit direction and
1.00 dB in the receive direction, and both directions lose 4.6 dB at
8.5 MHz.

12  Hand-off views
==================

The target views (make views) collects the views of the finished layout
in build/views/. Releases 1.0 and 1.1 are built from commit 6dcda41, where
the target eco-views collects release 1.1's set in build/eco/views/. Its
abstract LEF is equal to release 1.0's, byte for byte. Release 2.0 is a new
layout, with the same outline, pads and pin order. Release 2.1 is built
from commit 935601f, where make eco-views collects its set in
build/eco/views/. It changes only wires on Metal1 to Metal5, so its cells,
pins and top metals are those of release 2.0. Release 3.0 is a new layout
again, with the same outline, pads and pin order. Release 3.1 is laid out
again from release 3.0's RTL with the power grid's top metals mended: the
same outline, pads and pin order, and the supply shapes of the abstract
LEF change with the grid. make views collects its set. The views at the slow,
typical and fast corners use the kit's conditions below.

======  ==================  ==========================  ==================
Corner  Cells               Pads (core / I/O)           Memories
======  ==================  ==========================  ==================
slow    1.08 V, 125 C       1.08 V / 3.0 V, 125 C       1.08 V, 125 C
typ     1.20 V, 25 C        1.2 V / 3.3 V, 25 C         1.20 V, 25 C
fast    1.32 V, -40 C       1.32 V / 3.6 V, -40 C       1.32 V, -55 C
======  ==================  ==========================  ==================

Each view, its target and its limits are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 8 22 28 28

   * - View
     - Target
     - Files in build/views/
     - Contents
     - Limits
   * - Layout
     - views
     - ovada_tdfe.gds
     - The whole chip with the kit's cell, pad and memory layouts, the bond
       pads, the kit's seal ring and metal and active fill.
     - The design rule and density checks of sign-off run 20 passed, with
       an own deck for TM2.bR. The kit's extra rules ran on the layers from
       Metal4 up with no marker outside the kit's cells; on the lower
       layers they are not run at this size. The command does not look
       inside the kit's I/O cells, SRAMs and bond pads; the Metal2 fill that
       enters the I/O cells was checked against their shapes by the kit's
       back-end deck on release 1.0's whole GDS.
   * - Abstract
     - views
     - ovada_tdfe.lef
     - A block of 2,880 x 2,880 um with the 80 signal pins, VDD and VSS,
       and an obstruction over the die on Metal1 to TopMetal2.
     - Written by OpenROAD's abstract writer from the final DEF, because
       the layout tool's own writer stopped with an internal error once the
       supply pads' via arrays were in the layout (Tools of the flow,
       section 5, Stand-ins). A signal pin is a 7 x 9 um box on Metal5 at
       the outer edge of its bond pad, reaching 8 um beyond it. VDD and VSS are the shapes of the
       core grid, and IOVDD and IOVSS carry no shapes.
   * - Timing model
     - views
     - ovada_tdfe_slow.lib, ovada_tdfe_typ.lib, ovada_tdfe_fast.lib
     - A timing model extracted by OpenROAD from the routed chip in mode
       func, one per corner. It holds the pin capacitances, setup and hold
       checks from each data input to the clock input that captures it,
       clock-to-output delays as tables over the output load, the path from
       afe_rx_clk to afe_tx_clk and the clock insertion delays of the clock
       inputs.
     - Mode func only, and no power data. The board loads, port delays and
       derates of the constraints are left out: a fast-corner model written
       from the same database without the board driver and load came out
       identical. Each corner is written in a session of its own, so that
       no corner's model carries another corner's delays. test_mode and scan_en carry
       no arc. The DSP bus registers are clocked by the divided clock made
       inside the chip, so their checks and delays are not referred to the
       dsp_clk pin, and the DSP bus must be timed with the netlist, SPEF
       and SDC.
   * - Netlist
     - views
     - ovada_tdfe.v
     - The routed netlist with its scan chains, for simulation and timing.
     - No supply pins. Fill, decoupling, antenna, pad filler, corner and
       bond pad cells are left out.
   * - Netlist with supplies
     - views
     - ovada_tdfe_pg.v
     - Every cell of the layout with its VDD, VSS, IOVDD and IOVSS
       connections.
     - Holds the physical-only cells as well.
   * - Parasitics
     - views
     - ovada_tdfe_slow.spef, ovada_tdfe_typ.spef, ovada_tdfe_fast.spef
     - The extracted parasitics of every routed net, named as in
       ovada_tdfe.v.
     - The kit's extraction rules hold one RC corner, so the three files
       carry the same wire parasitics and differ only in the cell corner
       they were written with.
   * - Constraints
     - views
     - ovada_tdfe_func.sdc, ovada_tdfe_shift.sdc, ovada_tdfe_mbist.sdc
     - The clocks, port budgets, board loads, derates and case analysis of
       each mode, with propagated clocks.
     - The divided DSP clock is defined on an internal pin, so the files
       apply only to the delivered netlist. The periods are rounded down
       to 10 ps.

13  Open items
==============

Release 1.0 is signed off: sign-off run 6, the release run from a clean
checkout of the release commit, ended SIGNOFF PASS with the release bars,
and the pending list is empty. Release 1.1, the MBIST_DIAG ECO on release
1.0's layout, is signed off: sign-off run 8, one whole sign-off run of
both releases with the release bars from a clean checkout, ended SIGNOFF
PASS on release 1.0 and on the ECO's own configuration. Release 2.0, with
release 1.1's function, is signed off: sign-off run 15, the release run
from a clean checkout of commit 43e8af3, ended SIGNOFF PASS with the
release bars and the pending list empty. Under the power virus its core
draws 43.8 mW and its clock network 10.4 mW (65.5 and 15.7 mW in release
1.1), and clk_core reaches the registers 2.19 ns after the pin on average
at the slow corner, 0.38 ns apart at most. Release 2.1, the metal-only
revision of release 2.0, is signed off: sign-off run 17, the release run
from a clean checkout of commit 935601f, ended SIGNOFF PASS with the
release bars on both configurations, with the same power, skew and
insertion (Ovada-TDFE releases, section 5). Release 3.0, a new layout with
release 2.1's function and five mends, passed the command: sign-off run 19,
the release run from a clean checkout of commit 8b57ecd, ended SIGNOFF PASS
with the release bars. Its core draws 44.2 mW and its clock network
10.9 mW under the power virus, and clk_core reaches the registers 2.19 ns
after the pin on average, 0.36 ns apart at most. Its southwest corner
carries the kit's fill, which the requirement does not allow (section 10),
and that item is open (Ovada-TDFE releases, section 6). Release 3.1, the
same function with the power grid's top metals under the kit's slit and
wide-line rules, passed the command: sign-off run 21, the release run from
a clean checkout of commit 2217eee, ended SIGNOFF PASS with the release
bars, with a core of 44.2 mW, a clock network of
10.9 mW, 2.18 ns of mean insertion and 0.37 ns of skew. Its corner item
is release 3.0's (Ovada-TDFE releases, section 7).
The items below are open against the plan, not
against a sign-off limit.

.. list-table::
   :header-rows: 1
   :widths: 24 34 22 20

   * - Item
     - Figure
     - Plan
     - Source
   * - Cell count
     - 58,510 at synthesis, pads and memories included, the plan's estimate
       corrected
     - about 32,000 planned (an estimate of the plan, not a sign-off limit)
     - synthesis
   * - Density of the pin channels
     - 79.3% after routing, with the capture registers at the pin edges
     - 54% budget
     - region report, final layout
   * - Resampler rejection at 8.5 MHz
     - 4.3 dB in the interpolator, 3.4 dB in the decimator, with the
       shipped coefficients
     - 12 dB assumed by the design review; the AFE adds the rest
       (section 11)
     - bit-exact model
