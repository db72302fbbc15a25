========================================================
Sign-off run 4: the final database from a clean checkout
========================================================

Sign-off run 4 is `make signoff SIGNOFF_FLAGS=--record` in a clean checkout
of commit 647eaa6, which rebuilt every stage from synthesis to the GDS and
the hand-off views and then ran the whole sign-off and the project's own
checks. Its routed DEF is byte for byte the one that the closure runs
judged. The verdict and each check's line are in signoff4_report.txt,
and the run's main figures in signoff.csv, which the run wrote with
--record.

1  Verdict
==========

The run passed 28 checks and failed one, drc, on four rules. Three of them
stand in the pending list (closure run 7).

.. code-block:: text

   FAIL  drc          3 of 7 items passed, 4200 s
     fail rule/GFil.d: 4 of '5.9. GFil.d : Min. GatPoly:filler space to Activ, GatPoly, Cont, pSD,
          nSD:block, SalBlock is 1.1 um' at (48.75, 45.17) in ovada_tdfe, (48.75, 2834.82) ...
     fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.' [open: ...]
     fail rule/M2Fil.h: 4 of '5.18. M2Fil.h: ... [%]: 25.00' [open: ...]
     fail rule/M3Fil.h: 1 of '5.18. M3Fil.h: ... [%]: 25.00' [open: ...]
     note: nothing fails under the pending row ovada_tdfe:drc:rule/NW.b1 in signoff 1.6d: remove the
           row if its fault is mended
   SIGNOFF FAIL ovada_tdfe (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt,
           levels, faults, record

GFil.d was new. The four markers sat at the die's corners, where the seal
ring's 45-degree corners reach in along the diagonals and the GatPoly fill,
drawn up to 45 um from the die edge, came within 1.1 um of the seal ring's
Activ. Commit 6ad907b keeps all fill 5 um from the seal ring's drawn
shapes. The kit's front-end rules on clips of the four corners show the
four GFil.d markers on run 4's GDS and none on the new one, and a drc run
of the command on the new GDS (drc alone) found no front-end marker, and
in its back-end and well decks only the markers that run 4 also had and
did not count (804 Pad.fR markers inside the kit's pad cells and the 2,580
NW.b1 markers inside the memories). That run was stopped before its
density rules ended, so the density figures are run 4's; the new fill
differs from run 4's only within 5 um of the seal ring. No whole run was
made at commit 6ad907b, whose only change to the layout is that fill.

The NW.b1 markers of run 3 were still in the wells report of run 4 (2,580,
inside the 512x64 memories), but the command, at version 1.6d, counts none
of them: the memories are black boxes, and it noted that nothing failed
under the pending row. The row was removed. The project's own memory well
check (make memory-wells) still runs the kit's well rules on the memory
areas of the chip GDS, which the command does not check inside, and
passed on 11 of 11 memories.

2  Own checks on the same database
==================================

The project's checks ran after the command on the same build, as
`make signoff` calls them, and each passed. The whole target took 90
minutes and ended with a non-zero status, because the command's verdict
was a fail.

==========================  ================================================================
Check                       Result
==========================  ================================================================
scan-sim                    shift passed on every chain of the final netlist
reset-xcheck                dsp_tx_ready, dsp_rx_valid, afe_tx_sel, spi_miso, dsp_clk and
                            afe_tx_clk known from reset on
skew                        clk_core 0.558 ns at the slow corner, 0.238 ns at the fast one
                            (8,513 registers)
region-density              pin channels 79.3%, other regions 47.0 to 58.5% (section 6)
check-floorplan             0 violations; 704 read bits captured at their pin edges, 8
                            chains over 9,162 scan flops
congestion-map and its      327 gcells over their adjusted capacity; a cut report entry is
test                        rejected
memory-wells and its test   11 of 11 memories at 0 markers; its four cases behave as expected
memory-loads                largest A_DOUT load 8.31 fF (tap store, bit 53), 55.69 fF
                            under the 64 fF limit
==========================  ================================================================

3  Static IR drop
=================

3.1  Figures
------------

The IR check took the power of the workload's 20,000-cycle window
(780,325 to 950,525 ns) at the typical corner and fed each core rail at
its six core supply pads only. Static drop scales with the current, so the
drop at 1.25 times the workload's power is 1.25 times the figure at it.

=====================================  ==============  ==============
Figure                                 Run 3           Run 4
=====================================  ==============  ==============
Total power, pads included             not read        118.6 mW
Internal                               not read        54.8 mW
Switching                              not read        63.8 mW
Leakage                                not read        0.02 mW
Clock network                          not read        15.7 mW
Sequential cells                       not read        36.9 mW
Combinational cells                    not read        10.2 mW
SRAMs                                  not read        2.3 mW
Pads                                   not read        53.5 mW
Core power on VDD and VSS              65.4 mW         65.1 mW
Current of each core rail              54.5 mA         54.3 mA
Worst drop on VDD                      2.82 mV         3.21 mV (0.268%)
Worst drop on VSS                      3.36 mV         3.28 mV (0.273%)
VDD at 1.25 times the power            3.53 mV         4.01 mV (0.33%)
VSS at 1.25 times the power            4.20 mV         4.10 mV (0.34%)
Limit at 1.25 times the power          24 mV (2%)      24 mV (2%)
=====================================  ==============  ==============

The split is the command's own (power check, figures). The core power is
the total without the pads, as the IR analysis reports it, and each rail's
current is that power at 1.2 V. The pads' power flows mostly from IOVDD
into the board loads, and the command analyses no drop on IOVDD
and IOVSS, since they feed no logic cell.

3.2  Maps
---------

The maps after were drawn by scripts/ir_map.py from run 4's voltage files
at the scale and tile size of run 3's maps before (40 um tiles, full colour
at 2.820 mV on VDD and 3.361 mV on VSS), so the colours compare directly.
VDD's worst tiles now exceed the old full scale and show at full colour.

VDD before (run 3) and after (run 4):

.. image:: ir_vdd_signoff3.png
.. image:: ir_vdd_signoff4.png

VSS before (run 3) and after (run 4):

.. image:: ir_vss_signoff3.png
.. image:: ir_vss_signoff4.png

3.3  Hot spots and their causes
-------------------------------

scripts/ir_hotspots.py grouped each rail's twelve worst 40 um tiles into
hot spots and named the cells that draw the current there. Distances run
from the worst node to the nearest feed point of the rail and to the
nearest strap of the rail on each layer. Current density is the power of
the place's tiles divided by 1.2 V and by their area.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 8 9 9 34

   * - Rail
     - Place (x, y in um)
     - Drop (mV)
     - mA/mm2
     - Feed (um)
     - Strap (um)
     - Cells that draw the current
   * - VDD
     - hot spot 1, 1480-1640, 1400-1440
     - 3.21
     - 46
     - 964
     - 18
     - clock tree 51%, u_core.u_mbist 16%, u_core.u_dsp_if 15%; sg13g2_sdfrbpq_1 38%, sg13g2_buf_4 25%, sg13g2_buf_16 22%
   * - VDD
     - hot spot 2, 1160-1360, 1240-1280
     - 2.76
     - 30
     - 1017
     - 0
     - clock tree 62%, u_core.u_rx_align0 18%, u_core.u_train 14%; sg13g2_buf_16 48%, sg13g2_sdfrbpq_1 30%, sg13g2_buf_4 15%
   * - VDD
     - hot spot 3, 1160-1280, 1840-1880
     - 2.61
     - 38
     - 706
     - 8
     - u_core.u_rx_eq0 53%, clock tree 33%, u_core.u_train 14%; sg13g2_sdfrbpq_1 57%, sg13g2_buf_4 24%, sg13g2_buf_8 11%
   * - VDD
     - rx_eq0 multipliers and adder trees, 1240-1640, 1600-2040
     - 2.53
     - 24
     - 817
     - 25
     - u_core.u_rx_eq0 72%, clock tree 24%, u_core.u_tx_ext1 4%; sg13g2_sdfrbpq_1 56%, sg13g2_buf_4 18%, sg13g2_sdfrbpq_2 6%
   * - VDD
     - rx_eq1 multipliers and adder trees, 1280-1680, 2120-2520
     - 2.25
     - 23
     - 590
     - 0
     - u_core.u_rx_eq1 74%, clock tree 24%, u_core.u_dsp_if 1%; sg13g2_sdfrbpq_1 56%, sg13g2_buf_4 18%, sg13g2_buf_1 5%
   * - VDD
     - training multipliers and adder tree, 480-1000, 2200-2520
     - 1.41
     - 27
     - 415
     - 1
     - u_core.u_train 82%, clock tree 17%; sg13g2_sdfrbpq_1 41%, sg13g2_buf_4 12%, sg13g2_sdfrbpq_2 8%
   * - VDD
     - clock root, 1440-1560, 2000-2600
     - 2.37
     - 15
     - 717
     - 29
     - clock tree 94%, u_core.u_rx_eq1 6%; sg13g2_buf_16 71%, sg13g2_buf_4 23%, sg13g2_sdfrbpq_1 6%
   * - VDD
     - clock and reset unit, 760-2120, 400-1480
     - 3.21
     - 23
     - 994
     - 23
     - clock tree 38%, u_core.u_dsp_if 16%, u_core.u_clk_rst 16%; sg13g2_sdfrbpq_1 39%, sg13g2_buf_4 20%, sg13g2_buf_16 15%
   * - VSS
     - hot spot 1, 1040-1200, 1000-1040
     - 3.28
     - 41
     - 1052
     - 0
     - u_core.u_decim1 79%, clock tree 20%; sg13g2_sdfrbpq_1 45%, sg13g2_buf_4 14%, sg13g2_sdfrbpq_2 10%
   * - VSS
     - hot spot 2, 1240-1280, 1000-1040
     - 3.13
     - 42
     - 964
     - 0
     - u_core.u_decim1 52%, clock tree 47%; sg13g2_buf_8 47%, sg13g2_a22oi_1 14%, sg13g2_inv_1 13%
   * - VSS
     - hot spot 3, 1040-1280, 840-920
     - 3.12
     - 33
     - 1035
     - 18
     - u_core.u_decim1 61%, clock tree 25%, u_core.u_rx_align0 8%; sg13g2_sdfrbpq_1 62%, sg13g2_buf_4 18%, sg13g2_buf_8 7%
   * - VSS
     - rx_eq0 multipliers and adder trees, 1240-1640, 1600-2040
     - 2.51
     - 24
     - 977
     - 11
     - u_core.u_rx_eq0 73%, clock tree 23%, u_core.u_tx_ext1 3%; sg13g2_sdfrbpq_1 56%, sg13g2_buf_4 17%, sg13g2_sdfrbpq_2 6%
   * - VSS
     - rx_eq1 multipliers and adder trees, 1280-1680, 2120-2520
     - 2.17
     - 24
     - 563
     - 23
     - u_core.u_rx_eq1 74%, clock tree 24%, u_core.u_dsp_if 1%; sg13g2_sdfrbpq_1 56%, sg13g2_buf_4 18%, sg13g2_buf_1 5%
   * - VSS
     - training multipliers and adder tree, 480-1000, 2200-2520
     - 1.93
     - 27
     - 670
     - 15
     - u_core.u_train 83%, clock tree 17%; sg13g2_sdfrbpq_1 41%, sg13g2_buf_4 12%, sg13g2_sdfrbpq_2 9%
   * - VSS
     - clock root, 1440-1560, 2000-2600
     - 2.10
     - 15
     - 615
     - 8
     - clock tree 88%, u_core.u_rx_eq1 12%; sg13g2_buf_16 66%, sg13g2_buf_4 22%, sg13g2_sdfrbpq_1 12%
   * - VSS
     - clock and reset unit, 760-2120, 400-1480
     - 2.69
     - 21
     - 1002
     - 8
     - clock tree 37%, u_core.u_clk_rst 18%, u_core.u_dsp_if 16%; sg13g2_sdfrbpq_1 41%, sg13g2_buf_4 19%, sg13g2_buf_16 14%

The worst VDD spot lies at the west edge of the east memory column, at mid
height, where the clock tree's buffers for the east half (51% of the
spot's power), the MBIST controller and the DSP interface sit together,
964 um from the nearest VDD pad. The worst VSS spots lie in the decimator
of port 1, south of the middle column, 1,035 to 1,052 um from the nearest
VSS pad, beside the empty southwest corner that keeps the ring and the
straps away. The two places that the specification names as risks follow.
The equalizers' multipliers and adder trees now stand in the middle column
between the two memory columns and drop 2.17 to 2.53 mV at 23 to 24
mA/mm2; the training arithmetic north of the west column drops 1.41 and
1.93 mV, being nearer the north pads. The clock root at mid-north drops
2.36 and 2.10 mV, at 15 mA/mm2, 615 to 717 um from the nearest feed point.
In every place the worst node lies between straps, up to 47 um from a
TopMetal strap at their 100 um pitch, so the drop is set by the distance
to the pads through the straps, not by the local density.

3.4  Grid changes since run 3
-----------------------------

None. The grid script is unchanged since run 3, and the fill is not joined
to either rail. VDD's worst drop rose from 2.82 to 3.21 mV because the
placement changed with the capture registers fixed at the memories' pin
edges (closure run 6), which moved the equalizers and the clock tree's
east branch; VSS's fell from 3.36 to 3.28 mV. Both rails stay below a
fifth of the limit at 1.25 times the workload, so no metal and no cells
were added.

4  Power workload
=================

The run +test=workload measured, inside the power window, 2,496 LMS steps
at 8.02 core cycles a step, and the reads and writes of every memory given
in the plan (Ovada-TDFE plan, section 9.3). Three memories are read but not
written in the window: the two average stores, which training writes only
while it averages, before LMS starts, and the second reference memory,
whose writes would take 2,048 DSP samples away from the transmit streams.
The power check annotated 100% of the final netlist's 263,784 pins from
that run's activity.

5  Tests and CI
===============

Run 3's mutant check left four mutants alive in its draw of 30. Each got a
new test in the run +test=dft, written from the specification, and each
was applied by hand to a copy of the RTL and run against it.

=====  ===========================================================  ===========================================================
Draw   Mutant                                                       Now
=====  ===========================================================  ===========================================================
3      bit 6 of the MBIST compare of txbuf1_2 stuck at 0            caught: the run holds each of the 64 read lanes stuck in
                                                                    all eleven memories in turn and reads MBIST_FAIL ("read
                                                                    lane 6 stuck at 0 in every memory: MBIST_FAIL reads 7df,
                                                                    expected 7ff")
8      a clock gate's test enable stuck at 0                        caught: in test mode with scan_en high, all 72 coefficient
                                                                    registers must take the last SPI write data ("coefficient
                                                                    15 reads 0000 after scan shift, expected 5a3c")
29     scan output mux 7's scan input stuck at 0                    survives in the RTL, where that input is a tie cell until
                                                                    the chains are stitched; the same run drives every
                                                                    stitched chain from input to output on the final netlist
2      the port 1 transmit reader's clear stuck at 0 in its         survives: the extra release falls in the second cycle of a
       release logic                                                clear, while the writer is itself held in clear, and a
                                                                    clear from a CTRL bit or MBIST always lasts longer, so no
                                                                    pin shows it
=====  ===========================================================  ===========================================================

The mutant check of run 4 passed with 28 of 30 and 20 of 20 caught, and
coverage passed with 98.6% of lines and 97.8% of branches. The memories in every simulation of
the command are now the testbench's own models, which count accesses and
hold a read lane stuck through the bench's package (see the configuration's
memory entries). CI now runs coverage beside lock, design, bench and
mutants. A clean clone with an empty HOME passed `.ci/run` in 18 minutes
40 seconds on three cores at commit 13f3a60, and in 16 minutes 25 seconds
on four cores at commit 1e0225b.

6  Region density and congestion
================================

The region report on the routed DEF of run 4 (make region-density) gives
the placed density of each planned region below.

==================  ======  ===============  ==============  ========
Region              Cells   Cell area (mm2)  Row area (mm2)  Density
==================  ======  ===============  ==============  ========
AFE receive band    3,143   0.049            0.104           47.0%
Middle column       20,837  0.315            0.581           54.2%
South band          27,631  0.481            0.952           50.6%
North band          12,110  0.167            0.347           48.1%
East channel        2,917   0.039            0.067           58.5%
Pin channels        8,580   0.141            0.178           79.3%
==================  ======  ===============  ==============  ========

The pin channels stand at 79.3% against their 54% budget, up from 70.5% in
run 3, because each now holds the 128 capture registers of its two
memories with their BIST compare logic (closure run 6). The global route
leaves 327 gcells over their adjusted capacity, 133 of them in the pin
channels, most at the east mouths of the west column's channels, and every
one with free tracks; the router ends with no violation. The map (make
congestion-map) shows them in red over the memories in grey and the pin
channels in blue. The channels' 60 um of rows are fixed by the frozen
outline, and what limits them is the capture logic that the plan places
there.

.. image:: congestion_final.png

7  Hand-off views
=================

`make views` built the hand-off set of the final database in build/views
(GDS with seal ring and fill, abstract LEF, Liberty and SPEF at the slow,
typical and fast corners, the netlist with and without supplies, and the
SDC of each mode), with a SHA256SUMS file. The integration notes list each
view and its limits (Ovada-TDFE integration notes, section 12).
