==========================================
Ovada-TDFE interface specification
==========================================

1  Design
=========

Ovada-TDFE is the time-domain front end of two VDSL2 lines (ports 0 and 1)
for profile 8b. It sits between a central-office analog front end (AFE) and a
vectoring DSP. In the transmit direction it stores each port's IFFT symbol,
adds the cyclic prefix and suffix with a raised-cosine overlap, and
interpolates by 5/4 to the DAC rate. In the receive direction it decimates the
ADC samples by 4/5, filters them with a per-port equalizer and passes only the
symbol bodies to the DSP. A training engine averages the received training
symbol of one port and runs sign-error LMS against a reference written by the
DSP. The chip is configured over SPI and contains a memory BIST for its eleven
SRAMs.

A symbol has a body of 4,096 samples and a period of 4,416 samples, so that a
period lasts 250 us. The rates below follow from the profile and are used
throughout this document.

==============================  ==================  ======================
Point in the chain              Rate per port       Core cycles per sample
==============================  ==================  ======================
DSP symbol body, each way       16.384 MS/s         7.17
Symbol with extension           17.664 MS/s         6.65
AFE line (DAC and ADC)          22.08 MS/s          5.32
==============================  ==================  ======================

One symbol period is 29,375 cycles of the 117.5 MHz core clock. The
equalizer length L is 8 in this version (Ovada-TDFE plan, section 2.1).

2  Ports
========

The chip has 80 signal pads. The pad side is the die edge that carries the
pad. Every input uses the kit's input pad and every output its 16 mA output
pad, and the output timing assumes a 10 pF load.

=============  ===  =====  ===========  ====  ==================================================
Port           Dir  Width  Clock        Side  Function
=============  ===  =====  ===========  ====  ==================================================
clk_core       in   1      (clock)      N     core clock, 117.5 MHz
rst_n          in   1      async        W     chip reset, active low
spi_sck        in   1      (clock)      N     SPI clock, 20 MHz at most
spi_csn        in   1      spi_sck      N     SPI frame select, active low
spi_mosi       in   1      spi_sck      N     SPI data in
spi_miso       out  1      spi_sck      N     SPI data out, always driven
test_mode      in   1      static       N     test mode (1 = scan)
scan_en        in   1      static       N     scan shift enable
afe_rx_clk     in   1      (clock)      W     line clock from the AFE, 44.16 MHz
afe_rx_data    in   14     afe_rx_clk   W     ADC sample (bits 7:0: scan inputs in test mode)
afe_rx_sel     in   1      afe_rx_clk   W     port of the ADC sample
afe_tx_clk     out  1      (clock)      S     line clock forwarded to the AFE
afe_tx_data    out  14     afe_tx_clk   S     DAC sample
afe_tx_sel     out  1      afe_tx_clk   S     port of the DAC sample
dsp_clk        out  1      (clock)      E     DSP bus clock, core clock divided by 3
dsp_tx_data    in   16     dsp_clk      E     transmit sample or reference sample
dsp_tx_valid   in   1      dsp_clk      E     dsp_tx_data holds a sample
dsp_tx_tag     in   2      dsp_clk      E     destination of the sample (section 5.2)
dsp_tx_ready   out  2      dsp_clk      E     bit p: port p takes samples
dsp_rx_data    out  16     dsp_clk      N     received body sample (bits 7:0: scan outputs in test mode)  
dsp_rx_valid   out  1      dsp_clk      N     dsp_rx_data holds a sample
dsp_rx_port    out  1      dsp_clk      N     port of the received sample
=============  ===  =====  ===========  ====  ==================================================

All samples on the buses are two's complement. Bit 0 is the least
significant bit of every bus.

3  Clocks
=========

Three clocks come from outside and are mutually asynchronous. The DSP bus
clock is made on the chip from the core clock and is forwarded to the DSP,
and the line clock is forwarded back to the AFE. The clocks are listed below
with the names that the timing constraints use.

=============  ==============  ==========  ================================  ==================================
Clock          Pin             Period      Source                            Clocks
=============  ==============  ==========  ================================  ==================================
clk_core       clk_core        8.511 ns    pad                               every unit of the core
dsp_clk        (internal)      25.532 ns   clk_core divided by 3             DSP bus input and output registers
dsp_clk_out    dsp_clk         25.532 ns   dsp_clk, forwarded                the DSP
afe_clk        afe_rx_clk      22.645 ns   pad                               AFE capture and launch, FIFO line sides
afe_tx_clk     afe_tx_clk      22.645 ns   afe_clk, forwarded                the AFE
spi_sck        spi_sck         50 ns       pad (minimum period)              SPI shift logic
=============  ==============  ==========  ================================  ==================================

dsp_clk is high for one core period and low for two. It is held low while
rst_n is low and starts within 6 core cycles after rst_n rises. afe_tx_clk
follows afe_rx_clk with the same polarity at all times, resets included.
While test_mode is 1, every internal clock is taken from clk_core
(section 15).

clk_core may be stopped for up to 200 ns at a time while afe_rx_clk runs,
with stops starting at least 3 us apart, and dsp_clk stops with it. The
receive FIFO holds the pairs that arrive meanwhile, and the core works off
the backlog after the stop. The kept samples of that backlog come faster
than the DSP bus carries them, so a stop loses nothing only while at least
one port is between two bodies (section 10). A stop while both ports are
inside their bodies can drop received samples and set STATUS.rx_overflow.

The transmit FIFO carries the line through a stop, except in the first
1.1 us after STATUS.line_ready rises, while the FIFO refills. A stop in that
time can empty it. Both slots then carry 0 for up to 5 pairs, and the
transmit streams of both ports resume delayed by as many pairs.

4  AFE bus
==========

4.1  Receive
------------

The AFE presents one 14-bit ADC sample at every rising edge of afe_rx_clk,
with afe_rx_sel giving its port. The ports alternate (0, 1, 0, 1 and so on),
so each port receives 22.08 MS/s. Each sample enters the core as a 16-bit
value x16 = x14 <<< 2, sign-extended.

The line side holds each sel = 0 sample and writes it, paired with the
sel = 1 sample that follows, into the receive FIFO. A sel = 0 sample replaces
a held one, and a sel = 1 sample that does not follow a sel = 0 sample is
dropped. The FIFO holds 16 pairs. If a pair finds the FIFO full, it is
dropped and STATUS.rx_overflow0 and rx_overflow1 are both set. This cannot
happen at the specified clock rates.

4.2  Transmit
-------------

The chip sends one 14-bit DAC sample at every rising edge of afe_clk, with
afe_tx_sel giving its port. afe_tx_sel alternates, starting with 0 in the
first cycle after the line domain leaves reset. Every pair of line cycles
takes one {port 0, port 1} pair from the transmit FIFO, and sends port 0 in
the sel = 0 slot and port 1 in the sel = 1 slot. When the FIFO is empty at
that moment, both slots carry 0. A core sample becomes
x14 = sat14((x16 + 2) >>> 2).

While the chip or the line domain is in reset, afe_tx_data and afe_tx_sel are
0. The slot of a port in soft reset carries 0 once the samples already in
the transmit FIFO when the reset takes effect have been sent, and the other
port runs on unchanged.

4.3  Timing at the pins
-----------------------

Both directions are source-synchronous and are timed at the pins against
the rising edge of the clock that travels with the data. The AFE's figures
follow.

==============================================  =========  =========  ==========
Parameter                                       Min        Max        Reference
==============================================  =========  =========  ==========
afe_rx_clk period                               22.645 ns             
afe_rx_data, afe_rx_sel change after launch     0 ns       9.0 ns     afe_rx_clk
afe_tx_data, afe_tx_sel setup at the AFE        9.0 ns                afe_tx_clk
afe_tx_data, afe_tx_sel hold at the AFE         0 ns                  afe_tx_clk
Output load                                                10 pF      
==============================================  =========  =========  ==========

Each received sample is captured at the rising edge of afe_rx_clk that
follows its launching edge. Each transmitted sample is launched at a rising
edge of afe_clk and must be captured by the AFE at the next rising edge of
afe_tx_clk.

5  DSP bus
==========

5.1  Clock
----------

The DSP bus runs on dsp_clk (39.17 MHz), which the chip forwards on the pin
dsp_clk. Both directions transfer at most one sample per rising edge. The
DSP launches its inputs on a rising edge, and the chip samples them at the
next rising edge. The chip's outputs are launched on a rising edge and are
sampled by the DSP at the next one.

5.2  Transmit direction
-----------------------

A sample is transferred at every rising edge of dsp_clk at which
dsp_tx_valid is 1. dsp_tx_tag selects its destination as listed below.

==========  =====================================  ===========================
dsp_tx_tag  Destination                            Obeys
==========  =====================================  ===========================
2'b00       port 0 symbol data                     dsp_tx_ready[0]
2'b01       port 1 symbol data                     dsp_tx_ready[1]
2'b10       reference store (section 11.3)         dsp_tx_ready[TRAIN_CTRL.port]
2'b11       ignored, the sample is dropped         
==========  =====================================  ===========================

Port p's samples are the body samples of its symbols in order: samples 0 to
4095 of symbol 0, then of symbol 1, and so on. Counting starts with the first
sample accepted after a reset of the port (rst_n, the port's soft reset or
MBIST).

dsp_tx_ready[p] comes from a register. It is 1 while port p can take at
least 16 more samples, and for the training port, while the reference path
can also take 16 more. The round trip from the chip's ready register to the
DSP's reaction is 4 DSP cycles. After the first edge at which the DSP samples
dsp_tx_ready[p] low, it may present at most 4 more samples governed by that
bit, counting tag p and, for the training port, tag 2'b10 together. It must
then wait until it samples the bit high again. No sample within this
allowance is lost. A DSP that sends more breaks the flow control, and the
port's symbol count can then differ from its own until the next reset of the
port.

While ready is high, the DSP may send one sample at every edge. The DSP must
send symbols faster than the line takes them (16.384 MS/s per port) to avoid
underrun (section 8.3).

5.3  Receive direction
----------------------

The chip sends the equalized body samples of both ports, merged onto one
bus. dsp_rx_valid is 1 for one DSP cycle per sample, dsp_rx_port gives the
sample's port, and dsp_rx_data its value. When both ports have a sample
waiting, the ports alternate. Each port's samples keep their order: samples
0 to 4095 of every received body, with no gap marker between bodies. The
first sample of a port after any reset is its first kept output
(section 10): body sample 0 when RX_START is at most 320, and body sample
4416 - RX_START above that. The DSP cannot stall this bus. dsp_rx_data and
dsp_rx_port carry no meaning while dsp_rx_valid is 0.

The two ports need 32.768 MS/s of the 39.17 MS/s that the bus carries. If a
port's kept samples nevertheless find its output buffer full, the newest are
dropped and STATUS.rx_overflow of that port is set.

5.4  Timing at the pins
-----------------------

The bus is system-synchronous to the forwarded clock and is timed at the
pins against the rising edge of dsp_clk. The inputs are dsp_tx_data,
dsp_tx_valid and dsp_tx_tag, and the outputs are dsp_rx_data, dsp_rx_valid,
dsp_rx_port and dsp_tx_ready. Their figures follow.

====================================================  =========  =========  ===========
Parameter                                             Min        Max        Reference
====================================================  =========  =========  ===========
dsp_clk period                                        25.532 ns             
Inputs change after the launching edge                2 ns       11 ns      dsp_clk pin
Outputs clock-to-out                                  0 ns       12 ns      dsp_clk pin
Output load                                                      10 pF      
====================================================  =========  =========  ===========

The DSP is left 13.53 ns of setup before the edge at which it samples the
chip's outputs.

6  SPI
======

6.1  Frame
----------

The SPI port is a mode 0 slave (CPOL = 0, CPHA = 0). A frame lasts while
spi_csn is low and has 32 bits, most significant first. spi_mosi is sampled on
the rising edges of spi_sck. The fields of a frame are listed below, with
bit 31 shifted first.

======  =================  ==================================================
Bits    Field              Meaning
======  =================  ==================================================
31      W                  1 = write, 0 = read
30:24   address            register address
23:16   turnaround         don't care
15:0    data               write data, or read data on spi_miso
======  =================  ==================================================

spi_miso is launched on rising edges of spi_sck. Counting the rising edges
of a frame from 1, the master samples bit 31 of the frame on edge 1 and
bit 0 on edge 32. spi_miso carries read data bit 15 from edge 16 (sampled by
the master on edge 17) to bit 0 from edge 31 (sampled on edge 32). It is 0
at every other time, in write frames and between frames. Note that spi_miso
is never released, so the pin cannot share a line with other slaves without
an external buffer.

A read is fetched in the core domain during the turnaround, after the
address is complete at edge 8. A read returns the register when clk_core
runs for at least 5 cycles between edges 8 and 14, and 0 when it runs for
fewer than 4 or the core is in reset. A stop of section 3 only delays the
fetch. A write takes effect in the core domain within
5 core cycles after edge 32. Bits after the 32nd are ignored. A frame with
fewer than 32 bits writes nothing. A read frame has its side effects once it
reaches edge 8, so a cut-short read of COEF_DATA or TAP_DATA still advances
the index.

While spi_csn is high or rst_n is low, the bit counter and shift register
are held clear, without a clock.

6.2  Timing at the pins
-----------------------

The SPI pins are timed against the rising edge of spi_sck with the figures
below.

================================================  =========  =========
Parameter                                         Min        Max
================================================  =========  =========
spi_sck period                                    50 ns      
spi_mosi, spi_csn change after a rising edge      0 ns       20 ns
spi_miso valid at the master before its edge      20 ns      
spi_csn high between frames                       50 ns      
spi_csn low before the first rising edge          30 ns      
rst_n high before the first rising edge           50 ns      
================================================  =========  =========

A master that changes spi_mosi on the falling edge of a 20 MHz spi_sck does
not meet the 20 ns input delay (Ovada-TDFE integration notes, section 6).

7  Registers
============

7.1  Map
--------

Registers are 16 bits wide. Bits outside the listed fields read 0 and
ignore writes, unused addresses read 0 and ignore writes, and writes to RO
fields are ignored. The access types are RW (read and write), RO (read
only), W1C (read, write 1 to clear), WO (write only, reads 0) and WS
(write 1 to act, reads 0). Every register is listed below.

=====  ==================  ======  ======  ====================================================
Addr   Name                Access  Reset   Fields
=====  ==================  ======  ======  ====================================================
0x00   ID                  RO      0x7DFE  15:0 chip identifier
0x01   CTRL                RW      0x0000  soft resets (section 7.2)
0x02   STATUS              RO/W1C  0x0000  status (section 7.3)
0x03   TX_LCP0             RW      320     8:0 prefix length Lcp of port 0
0x04   TX_LCS0             RW      0       8:0 suffix length Lcs of port 0
0x05   TX_BETA0            RW      0       6:0 overlap length beta of port 0
0x06   TX_LCP1             RW      320     8:0 Lcp of port 1
0x07   TX_LCS1             RW      0       8:0 Lcs of port 1
0x08   TX_BETA1            RW      0       6:0 beta of port 1
0x09   RX_START0           RW      320     12:0 body window start of port 0 (0 to 4415)
0x0A   RX_START1           RW      320     12:0 body window start of port 1
0x0B   COEF_INDEX          RW      0       6:0 resampler coefficient index
0x0C   COEF_DATA           RW      (7.5)   15:0 coefficient at COEF_INDEX
0x10   TRAIN_CTRL          RW/WS   0x0000  training control (section 7.4)
0x11   TRAIN_K             RW      0       2:0 final averaging shift K (0 to 6, 7 reserved)
0x12   TRAIN_MU            RW      8       3:0 LMS step shift m
0x13   TRAIN_AVG_SYMBOLS   RW      1       7:0 symbols averaged (1 to 255, 0 acts as 1)
0x14   TRAIN_PASSES        RW      1       15:0 LMS passes (0 = until stopped)
0x15   TRAIN_THRESH        RW      0       15:0 threshold on the pass error E >> 12
0x16   TRAIN_ERROR_LO      RO      0       15:0 E[15:0] of the last pass
0x17   TRAIN_ERROR_HI      RO      0       15:0 E[31:16] of the last pass
0x18   TRAIN_PASS_COUNT    RO      0       15:0 passes completed
0x19   TAP_INDEX           RW      0       3:0 working tap index
0x1A   TAP_DATA            RW      (7.6)   15:0 working tap c_i = w_i[23:8]
0x1B   TAP_CMD             WO      n/a     tap set commands (section 7.6)
0x1C   REF_CTRL            WS      n/a     0: restart the reference write address at 0
0x20   MBIST_CTRL          WS      n/a     0: start MBIST
0x21   MBIST_FAIL          RO      0       10:0 fail bit per memory (section 7.7)
0x22   MBIST_DIAG          RO      0       first failing read, from release 1.1 (section 7.8)
0x23   REVISION            RO      0x0300  release and metal revision, from release 2.1 (section 7.9)
=====  ==================  ======  ======  ====================================================

7.2  CTRL
---------

CTRL holds three reset levels, each active while its bit is 1. Their
effects are given in section 13.

====  ============  ======  =====  ==========================================
Bit   Field         Access  Reset  Meaning
====  ============  ======  =====  ==========================================
0     line_reset    RW      0      line domain and both FIFOs in reset
1     port0_reset   RW      0      port 0 datapath in reset
2     port1_reset   RW      0      port 1 datapath in reset
====  ============  ======  =====  ==========================================

7.3  STATUS
-----------

The W1C bits are sticky. They are set by an event and cleared by writing 1
to them. The fields follow.

====  ===============  ======  =====  ============================================================
Bit   Field            Access  Reset  Set when
====  ===============  ======  =====  ============================================================
0     line_ready       RO      0      the line domain is out of reset and its acknowledge returned
1     tx_underrun0     W1C     0      port 0 sends a zero period for lack of a complete symbol
2     tx_underrun1     W1C     0      the same for port 1
3     rx_overflow0     W1C     0      a received sample of port 0 is dropped (sections 4.1, 5.3)
4     rx_overflow1     W1C     0      the same for port 1
8     train_busy       RO      0      training runs
9     train_done       W1C     0      training ends without a reset (section 11)
10    train_ctrl_held  W1C     0      a port change written while training runs is held off
                                      (section 7.4); from release 2.1
12    mbist_busy       RO      0      MBIST runs
13    mbist_done       W1C     0      MBIST ends
14    mbist_fail       RO      0      any bit of MBIST_FAIL is 1
====  ===============  ======  =====  ============================================================

line_ready needs afe_rx_clk running. It is 0 during rst_n and a line reset,
and becomes 1 when the acknowledge from the line domain reaches the core.

train_ctrl_held exists from release 2.1 on; release 2.0 reads 0 there. It is
set by a TRAIN_CTRL write with stop at 0, in a core cycle in which
train_busy is 1, whose port field differs from the port held. A write with
stop at 1 never sets it, whatever port it carries. Like the other W1C bits
it is cleared by rst_n and by writing 1 to it, and an event in the same
core cycle as the clearing write wins (section 14). Soft resets (CTRL) and
MBIST do not clear it.

7.4  TRAIN_CTRL
---------------

TRAIN_CTRL starts and stops training and selects its port. The fields
follow.

====  ==========  ======  =====  ==============================================================
Bit   Field       Access  Reset  Meaning
====  ==========  ======  =====  ==============================================================
0     start       WS      0      start training (ignored while training or MBIST runs or while
                                 the training port is in soft reset)
1     stop        WS      0      stop training, which wins over start in the same write
4     port        RW      0      port that is trained
8     lms_enable  RW      0      1 = average and then run LMS, 0 = average only
====  ==========  ======  =====  ==============================================================

Every write to TRAIN_CTRL writes lms_enable, which training reads when
averaging ends (section 11.1). port keeps its value while training runs:
from release 2.1, a TRAIN_CTRL write in a core cycle in which train_busy is
1 still acts through stop (start is ignored there already) and still writes
lms_enable, but leaves port unchanged. If such a write has stop at 0 and a
port field that differs from the port held, it sets STATUS.train_ctrl_held.
A write in the first core cycle after train_busy falls writes port again.
Training therefore always ends with the result of the port it started on.

Release 2.0 writes port on every TRAIN_CTRL write. A write that changes port
while train_busy is 1 there leaves the training result undefined, and a
stop ends it.

7.5  Coefficients
-----------------

COEF_INDEX addresses the 72 resampler coefficients, signed 16-bit Q1.15.
Index phase*8 + t holds interpolator coefficient coef_i[phase*8 + t]
(indices 0 to 39), and index 40 + phase*8 + t holds decimator coefficient
coef_d[phase*8 + t] (indices 40 to 71). COEF_INDEX advances by one after every COEF_DATA read or
write and counts modulo 128. Indices 72 to 127 read 0 and ignore writes.

After rst_n every coefficient is 0 except tap t = 0 of every phase of both
resamplers, which is 0x7FFF. The interpolator then repeats one input in five
and the decimator drops one input in five, each with a gain of 32767/32768.
The coefficients are not changed by soft resets or MBIST.

7.6  Working taps and tap sets
------------------------------

TAP_INDEX selects working tap i. TAP_DATA reads c_i = w_i[23:8] of the
24-bit working tap w_i, and a write sets w_i = data << 8. Writes are taken
only while train_busy is 0. TAP_INDEX advances by one after every TAP_DATA
read or write, ignored writes included, and counts modulo 16. Indices from
L to 15 read 0 and ignore writes. After rst_n, w_0 = 0x400000 (c_0 = 1.0 in
Q2.14) and every other working tap is 0. The working taps are changed only
by rst_n, TAP_DATA writes, tap set loads and LMS.

TAP_CMD acts on the tap store, which holds 16 sets of up to 16 taps. Its
fields follow.

====  ========  ======  ============================================================================
Bit   Field     Access  Action
====  ========  ======  ============================================================================
3:0   set       WO      tap set number for bits 4 and 5
4     save      WO      store c_0 to c_(L-1) of the working taps in the set, the rest of the set as 0
5     load      WO      set w_i = c_i << 8 from the set, for i < L
8     apply0    WO      copy c_0 to c_(L-1), as they are when the command runs, into the port 0
                        equalizer, which uses them from its next body start
9     apply1    WO      the same for port 1
====  ========  ======  ============================================================================

Bits that are set act in the order save, load, apply. A TAP_CMD write is
ignored while MBIST runs. While training runs, the command waits until the
LMS engine has finished its current step, and LMS resumes once the command
is done, so a save during training stores the working taps of that moment.
Each command finishes within 32 core cycles, well before the next SPI write
can arrive. The tap store holds only
the 16-bit c_i, so a saved and reloaded set has its 8 guard bits at 0. The
tap store is an SRAM, and MBIST destroys its contents.

7.7  MBIST_FAIL
---------------

MBIST_FAIL has one bit per memory, set when MBIST finds a fault in it. The
bits follow.

=====  ==================================================
Bit    Memory
=====  ==================================================
0-2    port 0 transmit buffers 0, 1 and 2
3-5    port 1 transmit buffers 0, 1 and 2
6-7    average store, samples 0 to 2047 and 2048 to 4095
8-9    reference store, samples 0 to 2047 and 2048 to 4095
10     tap store
=====  ==================================================

7.8  MBIST_DIAG
---------------

MBIST_DIAG holds the first failing read of the last MBIST run: the memory,
the March C- element and the address of that read. It exists from release
1.1 on. Release 1.0 reads 0 at address 0x22, and since a captured value is
never 0, a host can tell the two releases apart after any failing run.

=====  ========  ================================================================
Bits   Field     Value
=====  ========  ================================================================
15:12  memory    MBIST_FAIL bit number of the failing memory (0 to 10)
11:9   element   March C- element of the failing read (1 to 5, listed below)
8:0    address   word address of the failing read (0 to 511, tap store 0 to 63)
=====  ========  ================================================================

The elements are numbered in the order in which they run. Element 0 only
writes, so it never appears in the register.

=======  =========  ==========  ============
Element  Order      Operations  Read expects
=======  =========  ==========  ============
0        up         w0          none
1        up         r0, w1      0
2        up         r1, w0      1
3        down       r0, w1      0
4        down       r1, w0      1
5        up         r0          0
=======  =========  ==========  ============

Up runs from address 0 to 511 and down from 511 to 0. The tap store takes
part only at addresses 0 to 63, so its last read of element 5 is at 63 and
its last read of element 3 is at 0. A read fails when any of its 64 bits
differs from the expected value.

The register is captured once per run, in the first cycle in which any
memory's fail flag is set, and then holds until the next start. The flag
of a memory rises four core cycles after its failing read was issued, while
the test goes on to later addresses, so the element and address are those
of the read that failed and not those on the BIST bus at that time. When
reads of several memories fail in the same cycle, the memory with the
lowest bit number is reported, and the others show only in MBIST_FAIL.
Later failures, in the same or in other memories, leave the register
unchanged.

A start clears the register together with MBIST_FAIL, within two core
cycles after it takes effect, and rst_n clears it at once. A start while
MBIST runs is ignored and clears nothing. The register is meaningful while
STATUS.mbist_fail is 1 and reads 0 when no read of the last run failed.
During a run it can already hold the first failure, but a host should read
it only after mbist_done is set.

7.9  REVISION
-------------

REVISION gives the release in bits 15:8 and its metal revision in bits 7:0.
Release 3.0 reads 0x0300 and release 2.1 reads 0x0201. It is read only,
writes to it are ignored, and no reset changes it. Release 2.0 reads 0 at
address 0x23, as at every unused address, so a host tells the releases
apart by one read. A metal revision changes the value in metal.

8  Datapath arithmetic
======================

8.1  Notation
-------------

The arithmetic below is bit exact. sat16(v) clamps v to the range -32768 to
32767, sat14 and sat24 clamp to 14 and 24 bits in the same way, and >>> is
an arithmetic shift right (floor). Every sum is exact before it is rounded.

8.2  Transmit period
--------------------

Every port sends a period of 4,416 samples per symbol, built from four
segments in this order:

#. overlap of beta samples,
#. the rest of the prefix, Lcp - beta samples,
#. the body, samples 0 to 4095,
#. the first part of the suffix, Lcs - beta samples.

The prefix of symbol k+1 is its body samples 4096 - Lcp to 4095, and its
suffix is its body samples 0 to Lcs - 1. In overlap sample j (0 to
beta - 1) of the period of symbol k+1, a is prefix sample j of symbol k+1
and b is suffix sample Lcs - beta + j of symbol k. The output is computed
with a - b on 17 bits::

    y = sat16(b + (((a - b) * w[t] + 2^14) >>> 15))

Here s = 64 / beta and t = j*s + floor(s/2). The window table has 64
unsigned 17-bit entries, each at most 32768::

    w[t] = round(32768 * (1 - cos(pi * (t + 0.5) / 64)) / 2)

The prefix-rest segment starts at prefix sample beta.

The settings must satisfy Lcp + Lcs = 320 + beta, Lcp >= beta and
Lcs >= beta, so that both lengths lie between beta and 320. beta must be 0
or a power of two up to 64. For any other beta only its highest set bit
counts (beta = 96 acts as 64). Settings that break these rules give
undefined output, but the port never locks up. With beta = 0 there is no
overlap.

TX_LCP, TX_LCS and TX_BETA are read at the start of each period, and
TX_LCS also when a symbol's head is written. A change while the port runs
leaves the periods around the change undefined. They should be written while
the port is in reset.

8.3  Underrun
-------------

At each period boundary, the next symbol starts only if all 4,096 of its
samples have been written. Otherwise the port sends a zero period: its first
beta samples finish the old symbol's suffix through the overlap with a = 0,
and its remaining 4,416 - beta samples are 0. STATUS.tx_underrun of the port
is set, and the check repeats at the next boundary. The period grid is never
moved, and no symbol is skipped. The first symbol after a zero period has
b = 0 in its overlap.

After a reset of the port, it sends zero periods until its first symbol is
complete. These periods do not set the status bit, and the first symbol's
overlap has b = 0.

The decision is taken in the core, ahead of the line by the depth of the
transmit FIFO and the interpolator, which is at most 50 afe_rx_clk cycles.
With afe_rx_clk at 44.16 MHz, a symbol completed at least 2 us before the
boundary appears on afe_tx_data is therefore always sent at that boundary.
A symbol completed after the decision is never sent at it.

8.4  Interpolator
-----------------

The interpolator of each port turns 17.664 MS/s into 22.08 MS/s. Output m
has phase = (4m) mod 5 and base = floor(4m/5)::

    y[m] = sat16((sum over t = 0..7 of coef_i[phase*8 + t] * x[base - t] + 2^14) >>> 15)

x[0] is the first sample out of the transmit extension after a reset of the
port, and x before x[0] is 0. Every five outputs use four inputs.

8.5  Decimator
--------------

The decimator of each port turns 22.08 MS/s into 17.664 MS/s. Output n has
phase = n mod 4 and base = floor(5n/4)::

    y[n] = sat16((sum over t = 0..7 of coef_d[phase*8 + t] * x[base - t] + 2^14) >>> 15)

x[0] is the first sample of the port taken after rst_n, the port's soft
reset or MBIST, and x before x[0] is 0. Output n is made once x[base] has
arrived. A line reset does not restart the decimator (section 13).

8.6  Equalizer
--------------

The equalizer of each port filters every decimator output, kept or not,
except those that a line reset drops (section 13), with L taps c_i in
signed Q2.14::

    y[n] = sat16((sum over i < L of c_i * x[n - i] + 2^13) >>> 14)

Its history before the first sample after a reset of the port is 0. It can
take a new sample every three core cycles. After rst_n, c_0 = 0x4000 (1.0)
and the other taps are 0. The taps are kept over soft resets and MBIST.

8.7  Averaging
--------------

The average store holds 4,096 16-bit values A[i]. For body sample i of the
training port in the q-th symbol since training started (q = 0 first), with
kq = min(q, K):

* for kq = 0, A[i] = x,
* for kq >= 1, A[i] = A[i] + ((x - A[i] + 2^(kq - 1)) >>> kq), computed on
  17 bits.

The first symbol therefore writes A = x, and the shift rises by one per
symbol up to K. With K = 0 every symbol writes A = x, so the store holds the
last one. K must be 0 to 6. TRAIN_AVG_SYMBOLS symbols are averaged, and a
value of 0 acts as 1.

With K = 6 the store becomes an exponential average with a time constant of
64 symbols (16 ms). A constant input is held exactly from the first symbol
on. For random noise the rounded update leaves a bias of about +0.5 LSB,
where a truncating update would leave -31.5 LSB. A noiseless input that moves
during averaging settles within -31 to +32 LSB of its new value. The noise
left in the average, computed from the update rule for Gaussian noise, is
given below.

=================  ==================================  ================
Symbols averaged   Noise, relative to one symbol       Reduction
=================  ==================================  ================
1                  1.00                                0 dB
6                  0.48                                6.3 dB
64                 0.21                                13.5 dB
128                0.11                                18.8 dB
255                0.09                                20.8 dB
=================  ==================================  ================

The steady state is 1/sqrt(127) of the input noise (21 dB).

8.8  LMS
--------

The working taps w_i are signed 24-bit values in Q2.22, and the taps used
are c_i = w_i >>> 8. Each pass runs n = 0 to 4095 over the average store A
and the reference store R:

* y = sat16((sum over i < L of c_i * A[(n - i) mod 4096] + 2^13) >>> 14),
* e = R[n] - y, on 17 bits,
* step_i = A[(n - i) mod 4096] >>> m, with m = TRAIN_MU,
* w_i = sat24(w_i + sign(e) * step_i) for every i, with sign(0) = 0.

Every step uses the taps left by the step before. The pass error
E = sum of abs(e) is accumulated on 32 bits with saturation. Training ends at
the end of the pass after which the pass count equals TRAIN_PASSES (if not
0), or E >> 12 < TRAIN_THRESH. E >> 12 is the mean abs(e) of the pass, so
TRAIN_THRESH = 0 never ends training early. LMS starts from whatever the
working taps hold.

A step takes at most 12 core cycles from operand fetch to updated taps, so
a pass takes at most 49,152 core cycles (0.42 ms).

9  Transmit ring and flow control
=================================

Each port stores its symbols in three 512x64 SRAMs, used as one ring of
1,536 words of four samples. Sample j of a word occupies bits 16j+15 to
16j, with the lowest sample index in j = 0. Words 0 to 1247 form the body
ring of 4,992 samples. Symbol s starts at ring sample (s * 4096) mod 4992.
Words 1248 + 96h (h = 0, 1, 2) start three head slots of 96 words, and symbol
s uses slot h = s mod 3.

The first Lcs samples of every symbol are written twice, into the body ring
and into the symbol's head slot. The suffix is read from the head slot,
because the ring words that held it are reused by then. Three slots are
needed because a DSP that always sends when allowed reaches the head of
symbol k+2 before the suffix of symbol k has been sent.

The writer only overwrites ring words that the reader has finished and a
head slot whose suffix has been sent. dsp_tx_ready falls while fewer than 16
free samples remain. When a prefix starts, 896 ring samples beyond the
current symbol are free, so the DSP can stay that far ahead.

The free count includes every sample that the chip has taken on the bus.
dsp_tx_ready[p] is launched low at the second rising edge of dsp_clk after
the edge that takes the sample leaving fewer than 16 free, and no earlier. A
port that leaves reset has all 4,992 body ring samples free and releases
none before its first symbol starts, so ready falls two edges after the
edge that takes its 4,977th sample.

10  Receive symbol alignment
============================

Each port counts its decimator outputs in a position counter that runs
from 0 to 4415 and wraps. Position 0 is the first decimator output after
rst_n, the port's soft reset, MBIST or a line reset.

An output is kept when its offset from RX_START, (position - RX_START)
modulo 4416, is below 4096, and that offset is its body index. The body
therefore starts at the output whose position equals RX_START and covers
4,096 outputs. Only kept outputs are passed to the DSP. RX_START is used at
once, so a write during a body shortens or lengthens that body, and the DSP
must discard the body in which it writes RX_START. A value above 4415 is
never reached, and no sample is then kept.

With the reset values, RX_START = 320 keeps the body of a period that
starts at position 0. The DSP finds the line's symbol timing from the data
and rewrites RX_START when needed, in particular after a line reset, which
restarts the count at an arbitrary point of the line's period.

11  Training
============

11.1  Sequence
--------------

Training serves the port selected by TRAIN_CTRL.port and reads that port's
decimator outputs, before its equalizer. A start sets train_busy and clears
TRAIN_PASS_COUNT and TRAIN_ERROR, which soft resets and MBIST keep. Training
then proceeds as follows.

#. Training waits for the next body start of the port.
#. It averages TRAIN_AVG_SYMBOLS consecutive bodies (section 8.7). This
   takes that many symbol periods.
#. If lms_enable is 0, training ends. Otherwise it runs LMS passes
   (section 8.8), updating TRAIN_ERROR and TRAIN_PASS_COUNT after each, until
   an end condition holds.

When training ends, train_busy falls and train_done is set. A stop ends
training at once, at any step, and also sets train_done. Releases up to 2.0
end training on a stop without setting train_done, against this rule. A
reset of training (rst_n, a soft reset of the training port, MBIST) ends it
without setting train_done. A write that sets start and changes port is
judged by the port before the write, so a start onto a port in soft reset
begins training, which that reset ends in the next core cycle. TRAIN_K and TRAIN_AVG_SYMBOLS are read at the end of each
averaged body, lms_enable when averaging ends, TRAIN_MU at each step, and
TRAIN_PASSES and TRAIN_THRESH at the end of each pass. Averaging ends with
the first body after which at least TRAIN_AVG_SYMBOLS bodies have been
averaged. A count lowered to no more than the bodies already averaged
therefore ends it with the body in progress, or with the next body if it is
written between bodies.

A line reset or an RX_START change during averaging leaves the average
undefined, and training should then be restarted.

11.2  Applying taps
-------------------

The usual sequence after training is to apply the working taps to the
port's equalizer (TAP_CMD apply0 or apply1) and to save them in a tap set.
An apply takes effect at the next body start of that port. The equalizer
output for sample 0 of that body and every later output use the new taps,
and every earlier output uses the old ones. A second apply before that body
start replaces the first. An apply written while the port is in reset takes
effect at the first body after the reset.

11.3  Reference
---------------

The DSP writes the reference symbol R with dsp_tx_tag = 2'b10, obeying
dsp_tx_ready[TRAIN_CTRL.port]. Samples go to consecutive addresses starting
at 0. The address wraps after 4095 and restarts at 0 on every reset of
training (rst_n, a soft reset of the training port, MBIST) and on a write of
1 to REF_CTRL bit 0. The DSP must load the reference before it starts
training.

12  Memory BIST
===============

MBIST runs March C- on all eleven SRAMs at the core clock and is started by
writing 1 to MBIST_CTRL bit 0. It is a mode change. The start sets
mbist_busy, clears MBIST_FAIL, ends any training without train_done, and
puts both ports' datapaths and training in reset for the whole test. While
it runs, dsp_tx_ready is low on both ports, both transmit slots carry 0, and
received samples are dropped. The test takes about 45 us (estimated).

At the end, mbist_busy falls, mbist_done is set, and MBIST_FAIL and
STATUS.mbist_fail show the result. Both ports then leave reset as after a
port soft reset (section 13). The contents of every transmit buffer, the
average and reference stores and the tap store are lost. Registers, the
coefficients and the equalizer and working taps are kept. A start while
MBIST runs is ignored.

13  Resets
==========

Each reset below is described as it acts alone. No port accepts a transfer
while the logic behind it is in reset: AFE samples for it are dropped,
dsp_tx_ready is low, and DSP samples sent within the allowance are
discarded, except where the table says otherwise.

=================  ==================================================  ============================================================
Reset              Clears                                              Ports meanwhile
=================  ==================================================  ============================================================
rst_n              everything, the SPI frame logic asynchronously      every port idle, dsp_tx_ready low, dsp_rx_valid low,
                                                                       afe_tx_data and afe_tx_sel 0, spi_miso 0, dsp_clk low
CTRL.line_reset    both sides of both FIFOs, the AFE capture and       AFE samples dropped, afe_tx_data 0, dsp_tx_ready low until
                   launch registers, the receive position counters     line_ready is 1 and for 8 DSP cycles after
                   of both ports
CTRL.portP_reset   port P's transmit extension, interpolator,          port P's received samples dropped, its transmit slot 0 once
                   decimator, alignment, equalizer pipeline and DSP    the transmit FIFO has drained (section 4.2), dsp_tx_ready[P]
                   bus state, and training if TRAIN_CTRL.port = P      low and for 8 DSP cycles after the release
SPI frame clear    bit counter and shift register, while spi_csn is    none
                   1 or rst_n is 0
MBIST              both ports' datapaths and training, for the whole   dsp_tx_ready low, transmit slots 0, received samples
                   test                                                dropped
=================  ==================================================  ============================================================

rst_n is asynchronous and must be held low for at least 100 ns. Each clock
domain leaves reset through its own two-flop synchronizer: the core within 3
core cycles after rst_n rises, and the line domain within 4 afe_rx_clk
cycles, if that clock runs. After rst_n, dsp_tx_ready rises 8 DSP cycles
after line_ready, so the DSP needs afe_rx_clk running before it can send.
Registers take their reset values, the SRAM contents are left as they were,
and every port starts as after its soft reset.

A soft reset takes effect within 5 core cycles after edge 32 of the SPI
frame that sets its bit, and ends in the same way when the bit is written to
0. A line reset keeps the line domain in reset until the request has
crossed and been acknowledged, so it needs afe_rx_clk running to finish. The
chip takes AFE samples again within 8 afe_rx_clk cycles after edge 32 of the
frame that clears the bit. The resamplers, equalizers, alignment state and
transmit ring are not reset by it. Outputs still in the decimator pipeline
when the reset takes effect, up to three per port, are dropped before the
position counter and the equalizer. Up to 16 pairs held in the transmit FIFO
are lost, and the transmit chain resumes where it stopped. The receive
position counters restart at 0 with the first decimator output after the
reset, so a body in progress is cut short and the DSP realigns through
RX_START (section 10). DSP samples sent within the allowance after ready
falls for a line reset are stored normally, because the transmit extension
is not in reset.

During a soft reset of port P, dsp_tx_ready[P] falls within 2 DSP cycles
after the reset takes effect. Every sample for port P that has not entered
the transmit FIFO when the reset takes effect is discarded, and so is every
sample sent during the reset. The DSP restarts with sample 0 of a new symbol
once dsp_tx_ready[P] is high again. dsp_tx_ready[P] stays low for 8 DSP cycles
after the release, so that samples still in flight are dropped. The other
port runs on unchanged, and so does training if it serves the other port.

After any reset, the first transfer may come in the first cycle in which
the port can take it: the first edge with dsp_tx_ready high on the DSP bus,
the first sel = 0 sample taken by the line domain, and any spi_sck edge that
meets section 6.2. Because the release crosses clock domains, the first AFE
sample that a port takes after a reset is known only within the bounds
above. A testbench finds it by comparing the output with the model at each
candidate start.

14  Concurrent requests
=======================

Where two requests can meet on one register, memory or stream, the outcome
is fixed by the rules below. "Order free" means either order can occur and
both results are correct.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - SPI write and datapath update of one register in the same core
       cycle
     - The SPI write wins.
   * - W1C write of 1 and a new event on that bit in the same core cycle
     - The event wins, and the bit stays 1. An event that falls between a
       STATUS read and the clearing write is cleared with it.
   * - STATUS read and an event
     - The read returns the value in the core cycle of the fetch.
   * - TAP_DATA read while training runs
     - Returns c_i as it is in the fetch cycle. The value changes from
       step to step.
   * - TAP_DATA write while training runs
     - Ignored. TAP_INDEX still advances.
   * - TAP_DATA write and the end of training in the same core cycle
     - Taken only if train_busy is 0 in that core cycle.
   * - TAP_CMD while MBIST runs
     - Ignored.
   * - TAP_CMD while training runs
     - LMS pauses after its current step for the command and then
       resumes (section 7.6).
   * - Tap apply and traffic on the port
     - The new taps act from sample 0 of the next body. The body in
       progress keeps the old taps.
   * - Tap apply and a soft reset of the port
     - The apply stays pending and acts at the first body after the
       reset.
   * - COEF_DATA write and resampler traffic
     - The new value is used from the next output. One output computed
       across the write may use the old or the new value (order free).
   * - TX_LCP, TX_LCS or TX_BETA write and traffic
     - The periods around the change are undefined (section 8.2).
   * - RX_START write during a body
     - Takes effect at once. The body in progress is cut or extended and
       must be discarded by the DSP.
   * - MBIST start and traffic
     - Mode change (section 12). Everything in flight is lost.
   * - MBIST start and training
     - Training ends without train_done.
   * - Training start while MBIST or training runs, or while the training
       port is in soft reset
     - Ignored.
   * - Start and stop in one TRAIN_CTRL write
     - Stop wins.
   * - TRAIN_CTRL write with another port while training runs (from
       release 2.1)
     - port is held and lms_enable is written. With stop at 0 the write
       sets STATUS.train_ctrl_held; with stop at 1 training ends and the
       bit is not set.
   * - TRAIN_CTRL write with another port and the end of training in the
       same core cycle (from release 2.1)
     - port is written only if train_busy is 0 in that core cycle. A write
       in the last cycle with train_busy at 1 is held and sets
       STATUS.train_ctrl_held, and a write in the next cycle is taken.
   * - Reference write and LMS read of the same address
     - A sample written while LMS runs is seen by LMS reads made after
       the write. Within one step the order is free. The DSP must load
       the reference before it starts training.
   * - Reference write and REF_CTRL restart in the same core cycle
     - Order free: the sample goes to the old address or to 0. The DSP
       must not send reference samples around a restart.
   * - Reference write and a training reset
     - The sample is discarded and the address restarts at 0.
   * - Port P soft reset and DSP samples for P
     - Every sample of P that has not yet entered the transmit FIFO is
       discarded.
   * - Port P soft reset and training on the other port
     - No effect on training.
   * - Line reset and DSP samples
     - Samples within the allowance are stored.
   * - Line reset and AFE samples
     - Dropped for both ports.
   * - Several reset bits set by one CTRL write
     - They take effect in the same core cycle.
   * - Soft resets that overlap
     - Each acts as it does alone. A port stays in reset while any reset
       that covers it is active.
   * - rst_n during an SPI frame
     - The frame is lost.

15  Test mode and scan
======================

test_mode and scan_en are static in functional use and must be 0. While
test_mode is 1, every internal clock is taken from clk_core, the
synchronized resets are bypassed by rst_n, and the chip contains 8 scan
chains. Chain c takes its input from afe_rx_data[c] and drives its output
on dsp_rx_data[c]. scan_en = 1 shifts the chains, at up to 25 MHz on
clk_core. The order of the flops in each chain is set by placement and is
given with the netlist.
