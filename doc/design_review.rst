==========================================
Ovada-TDFE design review
==========================================

1  Findings on the plan
=======================

The plan was reviewed before any design work, by working concrete cases
through it and recomputing its budgets. Every finding below is a fault shown
by such a case. The plan was fixed as listed, and each fix is covered by a
testbench run (+test=NAME) or a flow run.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With two head slots per port, a DSP that sends whenever ready allows
       reaches the head of symbol k+2 while the suffix of symbol k is still
       unsent, and overwrites it about 72 us too early.
     - serious
     - Three head slots of 96 words and a body ring of 4,992 samples. The
       writer also waits for a slot whose suffix has been sent.
     - +test=dsp_greedy
   * - R2
     - The overlap product overflows 16 bits. With a = +30,000 and
       b = -30,000, a - b wraps, and w = 1.0 needs a 17th bit as well.
     - serious
     - 17x17 window multiplier, followed by the model.
     - +test=overlap_fullscale
   * - R3
     - A line reset that clears one FIFO side alone makes the other side
       see a false fill level, and a Gray pointer jump can be caught wrongly.
     - serious
     - The line reset holds both sides of both FIFOs through a request and
       acknowledge pair, and dsp_tx_ready stays low until the acknowledge
       returns.
     - +test=reset_line
   * - R4
     - A soft reset of one port stalls the other through the FIFOs that both use,
       and a 16-pair FIFO overflows within 0.36 us.
     - serious
     - The FIFOs always serve both slots. A port in reset has its received
       samples dropped and its transmit slot sent as 0.
     - +test=reset_port
   * - R5
     - An sck-clocked reset synchronizer loses the first bits of the first
       frame after reset, because spi_sck only runs inside a frame.
     - serious
     - The frame logic is cleared asynchronously while spi_csn is high or
       rst_n is low, timed as recovery against spi_sck.
     - +test=reset_spi
   * - R6
     - MBIST started in traffic can access a macro within one cycle of an
       A_BIST_EN change, and March patterns reach the line.
     - serious
     - MBIST is a mode change: ready low on both ports, training stopped,
       A_MEN held low around each A_BIST_EN edge, datapath reset at the end,
       memory contents lost.
     - +test=mbist, also on the final netlist
   * - R7
     - spi_miso launched on the falling edge has 4.3 ns, and the output pad
       alone takes 4.1 to 4.3 ns. A read also had no turnaround.
     - serious
     - Rising-edge launch (29.3 ns path) and 8 turnaround bits before the
       read data.
     - sign-off timing of spi_miso, +test=regs
   * - R8
     - The middle column was 264 to 281 um wide for about 0.52 mm2 of logic,
       near 90% local density in the IR hot spot. Pin edges faced 20 um
       channels, and the AFE receive registers had no room.
     - serious
     - Region budgets at 54%, a middle column of at least 400 um, pin
       channels of at least 80 um, an AFE receive band and a 60 um east
       channel.
     - the placement run, the floorplan check
   * - R9
     - 27 pad slots per edge do not fit a 2.6 mm die once the bond pads and
       the seal-ring offset are counted.
     - serious
     - Die of 2.8 mm.
     - the placement run, the floorplan check
   * - R10
     - A 20,000-cycle workload is shorter than one symbol period (29,375
       cycles) and can neither average a symbol nor load the reference.
     - serious
     - The workload runs about four symbol periods and marks a 20,000-cycle
       power window inside the LMS phase.
     - +test=workload
   * - R11
     - A truncating average settles up to 63 LSB below a constant input at
       k = 6 and needs about 295 symbols to come within 1%.
     - minor
     - Rounded update, first symbol written as A = x, shift raised by one
       per symbol, precision stated in the specification.
     - +test=train
   * - R12
     - Eight taps per phase give only about 12 dB of image and alias
       rejection near 8.5 MHz.
     - minor
     - None, to keep the cell budget. The rejection of the shipped set is
       measured by the model, and the integration notes state what the AFE
       must add.
     - the model's measurement
   * - R13
     - The LMS step takes 10 cycles under the plan's own pipeline rules,
       not 8, and L = 16 may need 12.
     - minor
     - Schedule restated as 10 cycles with 2 to spare.
     - +test=workload (FIGURE lms_step_cycles), a run at L = 16
   * - R14
     - The unit table added to 32,200 cells, not the stated total, and left
       out the delay cells that about 140 inputs per macro need for hold at
       the fast corner.
     - minor
     - Total corrected and hold repair listed.
     - first synthesis, the placement run
   * - R15
     - An east column flush with the east edge left the DSP transmit pads
       facing macro blockage.
     - minor
     - Column set back by a 60 um channel for the DSP input registers.
     - the floorplan check, the placement run

2  Second reading
=================

A second reading of the fixed plan worked the mode changes and resets
through the symbol streams. It found the cases below, which were settled in
the plan and the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 5 40 40 15

   * - No.
     - Failing case
     - Settled by
     - Covered by
   * - 1
     - Nothing told the receive path where a symbol body starts, so the
       DSP could not remove the extension.
     - RX_START per port, counted from the first decimator output after
       each reset. After a line reset the DSP rewrites RX_START to realign.
     - +test=reset_line, +test=rx_path
   * - 2
     - A port reset in mid-symbol left every later symbol rotated, because
       the DSP resumed inside its old symbol.
     - After a port reset or MBIST the DSP restarts at sample 0 of a new
       symbol. dsp_tx_ready stays low for 8 DSP cycles after the release,
       so samples in flight are dropped.
     - +test=reset_port, +test=mbist
   * - 3
     - The transmit output was undefined when the next symbol was
       incomplete at a period boundary.
     - The underrun rule: a zero period is sent and a sticky status bit is
       set.
     - +test=tx_path with a starved DSP
   * - 4
     - Scan capture paths were timed in no signed-off mode.
     - The shift mode fixes only test_mode and leaves scan_en free, so
       shift and capture paths are both timed at 25 MHz.
     - sign-off timing of mode shift
   * - 5
     - Reference writes had no ready and were lost across a training
       reset.
     - Tag 2'b10 obeys the training port's ready, and the reference address
       restarts at 0 after every training reset.
     - +test=train (a port 0 reset in the middle of the reference load,
       then a reload from sample 0)

3  Review of release 1.1
========================

Release 1.1 adds MBIST_DIAG, the first failing read of an MBIST run, as an
ECO on the routed release 1.0 layout. Its plan was reviewed in the same way
before the patch was written. The cases below were found, and each is
covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The dead-gate sweep removes start cells, which the frozen placement
       check counts as changes, and the new registers join the release's
       clock tree, which the frozen clock-tree check counts too. Left
       unlisted, either check fails; listed by pattern, either hides a
       change that was not planned.
     - serious
     - The ECO stage writes every removed cell and every new register, and
       the frozen table lists each by name. A make target compares the
       committed table with each build's lists and fails on a difference.
     - frozen check of the ECO sign-off, make eco-frozen-list
   * - E2
     - The fail flag rises four cycles after the failing read. A capture
       one stage short still reports the right element and address in
       elements 1 to 4, because each address there is read and then
       written, so a test that stops there passes a wrong pipeline. The
       last read of element 5 is followed by no read of another address
       (511 stays on the bus), so only element 5 below address 511, or the
       tap store at 63, shows a short pipeline. A capture one stage long
       shows at the first address of elements 1 to 4.
     - serious
     - The capture takes the element and address four stages behind the
       address counter. The bench places single-cell faults in every
       element, at mid addresses, at the ends of elements and in the tap
       store at 63 of element 5.
     - +test=mbist +then=mbist_diag
   * - E3
     - After release only the ECO's RTL and testbench change, but CI ran
       coverage and mutants only on the frozen RTL, so a change of the
       patch could lose its tests unseen.
     - moderate
     - CI runs lock, design, bench, coverage and mutants on the ECO
       configuration, and lock, design and bench on release 1.0.
     - CI
   * - E4
     - Reads of two memories can fail in the same cycle, which the
       register must resolve.
     - moderate
     - The lowest MBIST_FAIL bit number is reported, as the interface
       specification states.
     - +test=mbist +then=mbist_diag (memories 4 and 8, and 6, 9 and 10,
       failing at one address)
   * - E5
     - Software cannot tell release 1.0 from 1.1 by the ID register, which
       is unchanged.
     - minor
     - A captured MBIST_DIAG is never 0, since element 0 has no reads, so
       a failing run that reads 0 there identifies release 1.0. Stated in
       the interface specification.
     - +test=mbist +then=mbist_diag, and the read of 0x22 after each
       chip reset
   * - E6
     - The element field taken one stage early cannot be seen at the
       register, because the operation after each failing read is a write
       in the same element, or no operation at all after the last read of
       element 5.
     - minor
     - None needed: no element boundary follows a read directly, so both
       pipelines report the same element. The address field, which does
       differ, is tested.
     - none, by reasoning on the March order
   * - E7
     - The bench's twelve runs take 36.1 s of simulation against the
       command's 40 s, and it allows no thirteenth run, so the new cases
       share the mbist run.
     - minor
     - The mbist run goes on with the diagnosis test (+then=). Further
       tests need time taken from other runs.
     - sign-off bench check


4  Review of release 2.0
========================

Release 2.0 gates the datapath clocks and replaces the stock clock tree
with a planned distribution, with release 1.1's function. Its plan
(section 11 of the plan) was reviewed by working cases through it
before the RTL and the clock stage changed, and again as its builds
showed faults. The cases below were found, and each is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - A whole unit gated on being idle freezes its pulses. Gating the
       MBIST controller on busy holds done_reg at 1 after HOLD_OUT, so
       STATUS.mbist_done can no longer be cleared.
     - serious
     - Only registers that hold their value between loads are gated, each
       by its own load or clear condition. Pulses and status registers
       stay on the free clock, and no unit is gated on idle.
     - +test=regs, make equiv-gating
   * - G2
     - Gated subtrees left to the tree builder are not balanced. 128 tap
       flops behind one gate and two buffer levels land about 0.66 ns late.
     - serious
     - Each gate is cloned for each cluster of at most 64 of its flops
       within 400 um (G13) and drives a middle
       buffer and leaf buffers of at most 8 flops, and free flops sit
       behind a first-stage buffer of the gate's delay with the same middle
       and leaf stages, so every flop is at the same depth. Skew is measured
       by the project's own script at the clock tree stage and judged
       routed (G20).
     - make skew-cts, make skew
   * - G3
     - Survivors answered only by an extra bench do not count at a release,
       so the locked bench alone could miss the mutant bars there.
     - moderate
     - The mutants are run with the release bars on the gated RTL before
       its freeze, and a survivor gets a better test in a file of its own.
       A miss of the locked bench alone is listed with its figure.
     - signoff run --release --only coverage,mutants
   * - G4
     - A regional driver at the sink centroid of a macro column lands on a
       macro.
     - serious
     - One regional driver for each pin channel between two macro pairs,
       placed at its own sinks' centroid and legalized into its region's
       rows. The floorplan check fails on any clock driver over a macro or
       its halo.
     - make check-floorplan
   * - G5
     - The capture registers of two qualified crossings (the AFE receive
       words and the SPI request fields) now sit behind gates. A gate whose
       enable came from the unsynchronized side would let a changing word
       through.
     - serious
     - Both gates take the capture's own enable, which reads only the
       synchronized side (rx_pop while the port runs, and the request
       toggle edge), so the crossing rules stand as written.
     - crossings check of sign-off, make equiv-gating
   * - G6
     - The DSP receive FIFO's flops change their names (fifo_mem[p][k] to
       fifo_mem[p][e][b]) with the gating, which a proof that pairs
       registers by name can lose.
     - moderate
     - The gating proof pairs the registers of both netlists and passed, so
       the names that synthesis gives match. No sign-off entry names them.
     - make equiv-gating
   * - G7
     - The spare flops are registers too. With a tied clock each is an
       unclocked register to timing and fails the constrained check, and on
       clk_core each is a clock sink that draws power.
     - minor
     - The 88 spare flops stay on clk_core as tree sinks, which costs
       about 0.4 mW by the per-flop figure of section 11.2 and is counted
       in the skew.
     - make skew-cts, constrained check of sign-off
   * - G8
     - The twelve runs of the locked testbench take 82 to 88 s of
       processor time on the gated RTL, against 42 to 48 s on release 1.1,
       which slows the gate-level simulation and the mutants.
     - minor
     - Listed as open. The testbench is locked and the gates are the
       kit's cells, so the runs are not shortened.
     - bench check of sign-off
   * - G9
     - The kit's scan clock gate has one drive strength. As a leaf driver of
       8 flops it gives 0.24 ns of clock slew at the slow corner, and a
       clone for every 4 flops puts about 1,800 gates and 2,700 leaf drivers
       on the full-rate tree, which costs more clock power than gating
       saves there.
     - serious
     - Each gate clone drives a middle buffer, which a closed gate stops
       with its leaf buffers. The estimate fell from 20.2 to 12.9 mW.
     - plan, section 11.5; power check of sign-off
   * - G10
     - Placement estimates put the regions behind the long west and east
       branches 0.3 to 0.4 ns early, so a distribution balanced at the
       clock tree stage came out with 0.65 ns of routed skew, and a long
       MBIST compare path from a memory in a pin channel missed setup by
       0.36 ns in sign-off.
     - serious
     - Branches, regions and leaves are sized on global-route parasitics,
       and the router's repair aims at 0.4 ns of setup slack on its own
       extraction.
     - make skew, slack check of sign-off
   * - G11
     - Balancing slows early leaves by choosing smaller buffers. A buf_1
       leaf of 8 flops in a pin channel passed the 0.19 ns slew bound on
       global routes and reached 161 ps at the typical corner when routed,
       over the clock-pin limit of 150 ps.
     - serious
     - Leaves are balanced within 0.15 ns of slew at the slow corner, the
       branch and regional drivers within 0.19 ns.
     - clocks check of sign-off
   * - G12
     - A memory data input fed by a hold delay cell 280 um from its pin
       read 0.578 ns of slew on the route stage's extraction and 0.651 ns
       in sign-off, over the memory's 0.5952 ns limit, because sign-off's
       slow corner has more capacitance and counts the cuts' resistance.
       The route stage's repair sees only its own extraction.
     - serious
     - A design-rule ECO on the routed database (flow/drv_eco.tcl) buffers
       every memory input above 0.50 ns, 16% inside the limit, and every
       pin over a limit, beside its load pin, and routes only the touched
       nets again.
     - make drv-eco, electrical check of sign-off
   * - G13
     - Gate copies for every cluster of 250 um put 530 leaf drivers on the
       full-rate tree, each with its clock pin and share of the tree above
       it, and the clock network drew about 12.0 mW in sign-off run 10,
       over the 11.0 mW goal.
     - serious
     - A gate is copied for each cluster of 400 um (still at most 64
       flops), which leaves 351 gates and copies and 235 tree cells instead
       of 371; the estimate at the clock tree stage fell from 13.8 to
       11.7 mW.
     - power check and goals of sign-off
   * - G14
     - Balancing gave each driver the size nearest the target on either
       side, so a region could end later than the latest region. The middle
       column, sized down to buf_4 at 0.10 ns past the target on global
       routes, was the latest region once routed, 2.53 ns mean, and set
       0.543 ns of skew.
     - serious
     - A size counts only if its registers come at most 0.02 ns past the
       target; where every size does, the fastest is kept.
     - make skew
   * - G15
     - A buf_2 regional driver drives its region's long wires. In sign-off
       run 10 the three regions balanced with buf_2 moved 0.31 to 0.46 ns
       later from global routes to the routed layout, the other six 0.18
       to 0.36 ns, so the balance on global routes did not hold for them.
     - moderate
     - Regional drivers are sized among buf_16, buf_8 and buf_4 only.
     - make skew
   * - G16
     - With gate copies for each 400 um cluster of up to 64 flops, the
       flops of one copy can fall into more than 8 leaf clusters of
       120 um, and a middle buffer drove 11 leaf buffers, over the fanout
       of 8, which the sign-off electrical check failed on 12 pins (partial
       run at commit cd4cab0). The clock tree stage's own report listed it,
       but nothing stopped the flow.
     - serious
     - Such a cluster is split by its leaf clusters' places, at most 8 to a
       copy, and the clock stage stops on any net it built with more than
       8 loads; on the unsplit clustering it stopped on a net with 9.
     - clock stage (flow/clock_distribution.tcl), electrical check of
       sign-off
   * - G17
     - Drivers sized on global routes to slow a region down keep that
       delay only if the routed wires match the estimate. In sign-off run
       13 the buf_4 driver of the west pin channel 2 drove 500 um at
       0.36 ns of slew, its region came 0.39 ns later routed, and it alone
       set 0.545 ns of skew; eight of nine regions were slowed so, and the
       mean insertion stayed at 2.401 ns.
     - serious
     - The clock tree stage leaves every driver at its fastest size. A
       clock ECO on the routed database (flow/clock_eco.tcl) sizes the
       regional drivers and free leaves on the router's extraction, each to
       the fastest size whose earliest register stays within 0.40 ns of the
       latest one, and runs twice so that the second run sees the first
       one's new wires.
     - make skew at both corners, slack check of sign-off
   * - G18
     - The tree builder left 9 to 19 loads at the top of six regional
       nets, and the clock stage gave each a stage of split buffers. The
       south band, with 41% of the registers, was one stage deeper than
       the middle column.
     - moderate
     - The tree builder runs under set_max_fanout 8, with leaf clusters of
       up to 250 um; no regional net of the builds since needed a split
       stage.
     - clock stage log (no split stage), electrical check of sign-off
   * - G19
     - A resized clock cell in a full pin channel can be legalized far from
       its place. clock_core_middle_285 moved 119.7 um, its registers came
       0.5 ns late, and the ECO's second run then slowed 265 free leaves to
       that register (routed skew 0.916 ns in the first build of the
       middle-buffer sizing).
     - serious
     - A resized cell that legalization would move over 20 um keeps its
       first size and place; 8 of 86 did in the build that followed.
     - clock ECO log, make skew
   * - G20
     - The clock tree stage cannot judge the goals: neither estimate holds
       the bond pad's 1.2 pF on the clock port (0.35 ns at the slow
       corner), and the global route read the AFE region's subtree 0.4 ns
       slower than routed.
     - moderate
     - make skew-cts gives the stage's figures on a global route without a
       verdict, and the goals are judged on the routed layout; an
       unclocked register still fails the stage's report.
     - test-skew-report (report-only cases), make skew


5  Review of release 2.1
========================

Release 2.1 holds TRAIN_CTRL.port while training runs, flags a held port
change in STATUS, and adds the REVISION register, made only from release
2.0's spare cells on its routed database (section 12 of the plan). Its
plan was reviewed by working cases through it before the patch was
written. The cases below were found, and each is covered as listed.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 27 15

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - H1
     - Holding lms_enable with port breaks documented use. Started with
       lms_enable 0 and TRAIN_AVG_SYMBOLS = 64, a write of 0x0100 during
       averaging runs LMS in release 2.0 but not with both held, and the
       workload's own stop (0x0002, lms_enable 0) would set the sticky bit.
     - medium
     - Only port is held while train_busy is 1. lms_enable is written as
       before, and train_ctrl_held is set only by a write with stop at 0
       that changes port.
     - +test=train on the patched RTL and the ECO's final netlist
   * - H2
     - A REVISION value driven from a tie cell for each data bit needs
       about 16 a21oi and 16 inverters in 16 groups of the north band,
       far beyond the 300 um wire that the spare pitch allows, and
       synthesis folds the constant, so the reference holds only 2 terms.
     - medium
     - 0x23 is decoded once and ORed into read data bits 0 and 9 only. A
       later revision rewires these terms and adds its own.
     - the equivalence and RTL checks of the ECO's sign-off, +test=regs
   * - H3
     - The bench already has the twelve runs that the sign-off command
       allows, so a thirteenth run for the new cases fails the design
       check.
     - minor
     - The new cases join existing runs.
     - design check of the ECO's configuration
   * - H4
     - The release 1.1 ECO stage sweeps dead gates, adds leaf buffers,
       repairs timing with new cells and inserts antenna diodes, each of
       which breaks frozen base layers and the zero-cell goals.
     - minor
     - A metal-only path adds nothing. Timing is met by the choice of
       spares, and an antenna by a layer change.
     - frozen and goals checks of the ECO's configuration
   * - H5
     - A spare flop spliced next to a flop on another clock leaf may need
       a lockup latch or a hold cell, which a metal-only change cannot add.
     - minor
     - The spare flop is spliced just ahead of a flop on its own leaf net.
     - make eco-scan-sim on all eight chains, hold at the fast corner in
       shift mode
