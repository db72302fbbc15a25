==========================================
Ovada-TDFE integration notes
==========================================

1  Chip
=======

Ovada-TDFE serves two VDSL2 lines between a central-office AFE and a
vectoring DSP, so a 48-line card carries 24 of them. The die is about
2.8 mm square with seal ring and fill, and carries 96 pads in a ring of 27
slots of 80 um per edge. Its ports, registers and protocols are specified in
the Ovada-TDFE interface specification, and these notes add what the board
and the neighbouring chips must provide.

2  Supplies and pads
====================

The core runs at 1.2 V (VDD, VSS) and the pad ring at 3.3 V (IOVDD, IOVSS).
The supply pads are spread over all four edges as listed below, and every one
of them must be connected.

=====  ===============================================  ===  ===  =====  =====  =====
Edge   Signals                                          VDD  VSS  IOVDD  IOVSS  Total
=====  ===============================================  ===  ===  =====  =====  =====
North  clk_core, SPI, test, DSP receive (25)            1    1    0      0      27
East   dsp_clk, DSP transmit and ready (22)             1    1    1      1      26
West   AFE receive (16), rst_n                          2    2    1      0      22
South  AFE transmit (16)                                2    2    0      1      21
=====  ===============================================  ===  ===  =====  =====  =====

Every output is the kit's 16 mA pad, and the timing below assumes 10 pF on
each output pin. Every input must be driven on the board, test_mode and
scan_en included. The southwest corner of the core is kept empty for the
next revision's analog reference and line-driver bias, and the AFE pads sit
on the two edges beside it.

3  Clocks
=========

Three clocks enter the chip and are mutually asynchronous. Two are
forwarded. The clocks and their sources follow.

===========  ====  ==========  ===========================  ===================================
Pin          Dir   Frequency   Source                       Note
===========  ====  ==========  ===========================  ===================================
clk_core     in    117.5 MHz   board oscillator             also the scan clock, 25 MHz at most
afe_rx_clk   in    44.16 MHz   AFE                          must run for the line domain to
                                                            leave reset
spi_sck      in    20 MHz max  host controller              runs only inside frames
dsp_clk      out   39.17 MHz   clk_core divided by 3        high for one core period in three
afe_tx_clk   out   44.16 MHz   afe_rx_clk, forwarded        same polarity as afe_rx_clk
===========  ====  ==========  ===========================  ===================================

dsp_clk is low while rst_n is low and starts within 6 core cycles after
rst_n rises. afe_tx_clk runs whenever afe_rx_clk runs, through every reset.

4  AFE
======

The AFE receive pins are on the west edge and the transmit pins on the
south edge. Both directions carry one 14-bit sample per line clock edge, with
the ports alternating, and are timed at the chip's pins against the rising
edge of the clock that travels with them (interface specification,
section 4.3).

* The AFE must launch afe_rx_data and afe_rx_sel on the rising edge of
  afe_rx_clk, changing them no earlier than 0 ns and no later than 9.0 ns
  after that edge at the chip's pins.
* The AFE captures afe_tx_data and afe_tx_sel on the rising edge of
  afe_tx_clk. At the chip's pins they are valid 9.0 ns before that edge and
  held 0 ns after it.

Board traces between the chip and the AFE count into these windows. A clock
trace and its data traces should be matched in length, so that the windows
hold at the AFE's pins as well.

5  DSP
======

The DSP pins are on the east edge (dsp_clk, transmit data and ready) and
the north edge (receive data). The DSP clocks its end of the bus with
dsp_clk, and both directions are timed at the chip's pins against the
rising edge of dsp_clk. The chip's inputs are dsp_tx_data, dsp_tx_valid
and dsp_tx_tag, and its outputs are dsp_rx_data, dsp_rx_valid, dsp_rx_port
and dsp_tx_ready, each into 10 pF. The figures follow.

=============================================  ======  ======
Requirement at the chip's pins                 Min     Max
=============================================  ======  ======
Inputs change after the dsp_clk rising edge    2 ns    11 ns
Outputs change after the dsp_clk rising edge   0 ns    12 ns
=============================================  ======  ======

The DSP's own inputs see 0 to 12 ns plus the difference between the data and
clock traces, and keep 13.53 ns of setup at 39.17 MHz. The DSP's outputs
must reach the chip's pins within 2 to 11 ns of the dsp_clk edge at the
chip, counting the clock trace to the DSP, the DSP's own clock-to-output and
the data trace back.

The DSP must follow the ready rule of the interface specification
(section 5.2): at most 4 samples per port after it first samples
dsp_tx_ready low. It must restart its transmit stream at sample 0 of a new
symbol after a port soft reset or MBIST, and it finds the receive symbol
timing itself and writes RX_START over SPI, in particular after a line
reset.

6  SPI
======

The SPI pins are at mid-north. The chip is a mode 0 slave with 32-bit
frames and runs spi_sck up to 20 MHz. Its inputs are timed with an input
delay of 20 ns after the rising edge of spi_sck and its output with an
output delay of 20 ns before the next rising edge. At the pins this means:

* spi_mosi and spi_csn must be stable from 30 ns before each rising edge of
  spi_sck until the edge,
* spi_miso changes only after a rising edge and is valid 20 ns before the
  next one, where the master samples it,
* spi_csn must stay high for at least 50 ns between frames.

A master that changes spi_mosi on the falling edge gives half a period less
its own clock-to-output of setup. At 20 MHz this is less than 30 ns, so such
a master must either change spi_mosi on the rising edge or run spi_sck slow
enough that half a period less its clock-to-output is at least 30 ns.
spi_miso is always driven. It cannot share a line with other slaves without
an external buffer, so a card with 24 chips needs one MISO line per chip or a
multiplexer.

7  Reset
========

rst_n is asynchronous and active low and must be held low for at least
100 ns. It clears the whole chip, and the clocks may run or be stopped while
it is low. After rst_n rises, afe_rx_clk must run for the line domain to
leave reset. STATUS.line_ready then rises, and dsp_tx_ready follows 8 DSP
cycles later. The first SPI frame may start 50 ns after rst_n rises.

The soft resets in CTRL and MBIST are run over SPI and are described in the
interface specification, section 13. MBIST destroys the contents of every
memory, so the DSP must resend its symbols and the reference after it.

8  Test mode and scan
=====================

test_mode and scan_en must be held at 0 in functional use. While test_mode
is 1, every flop is clocked by clk_core, and the chip has 8 scan chains with
their inputs on afe_rx_data[7:0] and their outputs on dsp_rx_data[7:0].
scan_en = 1 shifts the chains, at up to 25 MHz. The tester drives rst_n
directly, because the reset synchronizers are bypassed in test mode.

9  AFE filtering
================

The resamplers have 8 taps per phase, which gives little image rejection in
the transmit direction and little alias rejection in the receive direction
near the top of the 8b band. The shipped coefficient set rejects images and
aliases by at least 12 dB only up to about 7.7 MHz, by 8.7 to 11.2 dB at
8 MHz and by 3.4 to 4.3 dB at 8.5 MHz (the plan, section 10). The AFE's
analog filters must add the rest of the rejection that the line needs near
the band edge, at least 8 dB more at 8.5 MHz to reach the 12 dB that the
plan assumed.
