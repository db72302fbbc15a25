==========================================
Sign-off runs 1 and 2: first whole runs on the routed chip
==========================================

The first whole sign-off run was made on the routed GDS of run 5. It was
stopped once its layout checks had shown the faults below, since each
of them needed a new layout. The second run was made on the layout with
those faults mended.

Run 1 gave these faults.

=============  ==================================================  ==================================================
Check          Sign-off's report                                   Cause and fix
=============  ==================================================  ==================================================
parasitics     ODB-0420 tmg_conn::detachTilePins: tilepin inside   Port terminals lay inside the pads' landing pins.
               iterm (slack, clocks, power and ir could not run)   They now sit outside the bond pads, which cover
                                                                   only the outer half of a signal pad's landing pin.
grid           fed/VDD, fed/VSS, fed/IOVDD, fed/IOVSS: no block    The ring's automatic pad connection joined no
               pin and no power.sources                            supply pad, because the kit's supply pins sit 22
                                                                   to 40 um inside the pad. Each core supply pad now
                                                                   has its own 65 um straps to its ring, and IR is
                                                                   fed at the twelve pads.
routing        16 shorts: VDD to the unconnected pin               The supply pads' bond pads had no net. They join
               IO_BOND_u_pad_vdd_w0/pad and 15 more                their pad's supply net.
crossings      5,360 crossings with no entry, rst_n to 4,399       The test-mode reset bypass was built of gates, so
               core registers in func                              case analysis did not stop rst_n. It is a kit mux
                                                                   cell now, and the crossings are listed.
equiv, rtl     8 of 38 outputs differ: dsp_rx_data[0] to [7]       The stitched chains drive the scan output muxes.
                                                                   test_mode is held low with scan_en in the
                                                                   functional comparison.
=============  ==================================================  ==================================================

The placed timing also missed by 0.66 ns on the MBIST compare of the tap
store, whose expected value crossed the die in one cycle; the compare
strobe and expected value are now registered beside each memory. A later
placement read -1.84 ns before any electrical repair, on 2 ns slews; the
placement stage now repairs loads first and reads +0.754 ns.

Run 2 (GDS of the commit that registered the BIST compare, routed with
+0.220 ns setup and +0.069 ns hold by the flow's own extraction) passed the
slack check in all three modes at all three corners (63 of 63 items), and
grid, parasitics, equiv, exceptions, constrained, sdc, corners, antenna,
placement, structure, coverage and bench. It failed on the items below.

=============  ==================================================  ==================================================
Check          Sign-off's report                                   Cause and fix
=============  ==================================================  ==================================================
electrical     capacitance: u_core.u_tapstore.u_macro/A_DOUT[53]   Loads grew in detailed routing. Loads are
               65.1 fF (at most 64), in every mode                 repaired again on global routes, with 20% margin.
clocks         port_skew/shift: divider_reg at 0.709 ns against    The tree clocks the DSP clock divider early on
               a mean of 2.611 ns (at most 1.2 ns)                 purpose. It is listed as clocked apart.
crossings      reset/rst_n in mode shift reaches every register    Test mode bypasses the synchronizers by design; it
                                                                   has an entry of its own in shift.
=============  ==================================================  ==================================================

Run 2 also found the 80 port nets open: the trace saw each port terminal,
which then stood 1 um beyond its bond pad, cut off from it. The terminals
now reach 1 um into their bond pads. The deck found 6,452 Metal2 spacing
markers (M2.b) where the two memories of a pair abutted, and fill too close
to bond pads and vias (M3Fil.c to TM2Fil.c); the pairs now stand 2 um apart
and the fill keeps its space from vias, pads and memories.

Run 3 (layout of commit a68fa32, routed with +0.950 ns setup and +0.051 ns
hold by the flow's own extraction) passed every check that had ended when
this record was written but two, both listed as open items: electrical, with
u_core.u_tapstore.u_macro/A_DOUT[46] at 65.87 fF against 64 fF, and drc,
with 2,580 NW.b1 markers (NWell space 1.66 um against 1.8 um) inside the
memory areas. The M2.b and fill markers were gone; the bond pad markers
against the pad cells (Pad.fR) are noted by sign-off and not counted. The
kit's memory GDS checked alone with the same deck gave no NW.b1 marker, so
the cause lies in how the chip's layout meets the macros.
