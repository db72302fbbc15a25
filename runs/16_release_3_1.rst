=====================================================================================
Release 3.1: the top metals under the kit's slit and wide-line rules (runs 20 and 21)
=====================================================================================

Release 3.1 is release 3.0's RTL and flow with the power grid's top metals
mended and the whole layout built again (Ovada-TDFE plan, section 14). This
record gives the rules that release 3.0's GDS broke, the checks that now
run them, the layout trials, and the sign-off runs. Release 3.0's figures
are those of sign-off run 18.

1  Rules and checks
===================

Release 3.0's GDS broke two rules of the kit that the sign-off command's
drc check did not report:

- Slt.c.TM1 and Slt.c.TM2 (a TopMetal1 or TopMetal2 plate wider than
  30 um in both directions needs slits) are among the kit's extra rules,
  which the command leaves out at a release of over 10,000 cells and which
  ``signoff/ovada_tdfe.toml`` leaves out at every run, since they take over
  an hour on this die.
- TM2.bR (5 um beside a TopMetal2 line wider than 5 um over a run of more
  than 50 um) is in the kit's main deck, which measures the space from
  TopMetal2 to a layer of its wide parts with shielding on. A wide line's
  own edge then lies on the wide layer's edge and shields its neighbour: on
  a small layout of two 10 um lines 4 um apart and 1 mm long, the kit's
  topmetal2 table gave no marker, and the same measure with shielding off
  gave the gap.

Two own checks now run them:

- ``scripts/top_metal_drc.py`` (``make top-metal-drc``, part of ``make
  signoff``) cuts the GDS's layers from Metal4 to TopMetal2, with Passiv,
  MIM, EdgeSeal, dfpad and Recog, and runs the kit's extra rule deck on the
  cut in KLayout. Markers inside the kit's own cells, by name in the kit's
  GDS files, are listed and not counted. Rules that also read a lower layer
  see none of it there and are left to the command's main deck. Without
  Metal4 and EdgeSeal in the cut, the deck gave 60,914 V4.c1 markers and
  one M5.c1 marker on the seal ring, so both layers are in it.
- ``rules/wide_metal_spacing.drc`` is an own deck of the command
  (``[decks] own``), reported as ``own/wide_metal_spacing/TM2.bR``: the
  space from TopMetal2 to its parts wider than 5 um, with shielding off and
  a projection of more than 50 um, each gap merged to one marker.

``tests/top_metal_drc_bad.sh`` and ``tests/wide_metal_spacing_bad.sh`` run
both on small layouts in CI: two plates of 65 x 60 um fail the first, the
same plate inside a kit cell passes, eight unusable inputs cannot run, and
three bad line pairs give one marker each in the second while three good
ones give none. On release 3.0's and release 3.1's GDS they gave:

=============================  ======================================  ====================
Check                          Release 3.0 (GDS of run 18's build)     Release 3.1 (run 20)
=============================  ======================================  ====================
Slt.c.TM1, top-metal check     11, at the pad feeds, e.g.              0
                               (331.50, 1910.00)
Slt.c.TM2, top-metal check     12, e.g. (329.75, 2160.00)              0
TM2.bR, own deck               3: (721.00, 1036.60), (1762.70,         0
                               377.12), (1440.00, 2499.46)
Kit cells, not counted         1,032 (Pad.gR in the I/O cells,         1,032, the same
                               Pad.kR in the bond pad)
=============================  ======================================  ====================

Release 3.0's column was taken on the cut of release 3.0's GDS, rebuilt
from commit ``5d248c0`` (routed DEF ``b0bd6d2f...9494f3c``), by the same
script and deck before the layout changed. The TM2.bR markers are the
4 um gaps of the south and north ring pairs and of the horizontal keep-out
pair.

2  Layout
=========

Each supply pad's feed spans 65 um of its edge, from the pad's rail to its
ring, on TopMetal2 and TopMetal1 where other pins and straps leave room.
Release 3.1 draws each span as pieces of at most 25 um, 5 um apart
(``pad_feed_piece`` and ``pad_feed_spacing`` in ``flow/settings.tcl``).
The core ring's VDD and VSS lines are 5 um apart (``ring_spacing``), and
each keep-out strap pair starts 5 um past the keep-out's edge or past the
nearest regular strap. ``runs/pad_feed.png`` shows u_pad_vdd_s0's feed.

The builds below led there; each was the whole layout from synthesis.

===  ==============================================================  ============================================
Row  Change                                                          Result
===  ==============================================================  ============================================
A    pieces of at most 25 um, 5 um apart; ring spacing 5 um          the clock ECO's router left 1 spacing marker
                                                                     on TopMetal1 VDD: a gap between two pieces
                                                                     ended 0.16 um from a regular strap
B    A, pieces keep 5 um from every strap of their layer, own net    top-metal check passed; own deck: 1 TM2.bR
     too                                                             marker, a regular VSS strap 4.48 um below
                                                                     the keep-out pair
C    B, keep-out pairs start 5 um past the nearest regular strap     own deck passed; the command's grid check
                                                                     failed: one TopMetal2 piece of
                                                                     u_pad_vss_s1 had no via to any piece
D    C, a piece that reaches its ring neither itself nor through     run 20
     the other layer's pieces is left out
===  ==============================================================  ============================================

Row C's grid check is from a sign-off run on its build that was stopped
once the check had failed, not in the run table; the top-metal check was
not run to its end on row C. Row D leaves out one piece each on
u_pad_vss_s1 and u_pad_vss_e0, the two VSS pads whose pieces on the
ring's layer stop short of the VDD ring and reach their own ring through
the other layer. The feed points of the IR check (``scripts/power_sources.py``)
were generated again from row D's routed DEF.

The changed grid moved the placement: the clock tree stage gave +0.882 ns
of setup against +0.912 ns in release 3.0, and the final stage +0.648 ns.

3  Sign-off
===========

Sign-off run 20 is ``make signoff-run SIGNOFF_FLAGS=--record`` on the build
of row D (commit ``36a8149`` with the default thread counts), followed by
the project's own checks on the same build. It ended as below and wrote
the figures of ``runs/signoff.csv`` (excerpt in
``runs/signoff20_report.txt``).

.. code-block:: text

   PASS  drc          4 of 4 items passed, 3515 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ovada_tdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================================  ==================  ==================
Figure                                              Release 3.0 (18)    Release 3.1 (20)
==================================================  ==================  ==================
Setup slack, every mode and corner                  +0.795 ns           +0.253 ns
Hold slack, every mode and corner                   +0.070 ns           +0.071 ns
clk_core skew and mean insertion, slow, own script  0.361, 2.190 ns     0.371, 2.182 ns
Core power (goal 55.0 mW)                           44.24 mW            44.21 mW
Clock network (goal 11.0 mW)                        10.90 mW            10.88 mW
Power in all                                        97.71 mW            97.68 mW
Static IR drop, worst rail                          2.58 mV (0.215%)    2.94 mV (0.245%)
Cells at synthesis, cell area                       50,025, 1.139 mm2   50,025, 1.138 mm2
Utilization by the floorplan check                  51.7%               51.6%
Coverage, lines and branches                        98.7%, 97.9%        98.7%, 97.9%
Mutants, all and control                            28 of 30, 19 of 20  28 of 30, 19 of 20
Top-metal check, own TM2.bR deck (section 1)        23 markers, 3       0, 0
==================================================  ==================  ==================

The worst setup path is now func mode at the slow corner from
``u_core.u_mbist.bus_addr_reg[6]``, clocked from the middle column's south
half, to the tap store's A_BIST_MEN pin, clocked from the west channel:
7.71 ns of data path, through 12 length buffers of the repair. The worst IR drop, 2.94 mV on VSS, lies at
(1062.29, 967.35) um, just east of the keep-out's northeast corner, where
the keep-out strap pairs moved; the rise of 0.36 mV over release 3.0 was
not traced to one change (maps in ``runs/ir_vdd_release_3_1.png`` and
``runs/ir_vss_release_3_1.png``). The
surviving mutants are release 3.0's: ``rtl/tx_ring_reader.sv`` line 260,
the scan output multiplexer's tie, and the control mutant
``rtl/train.sv`` line 348 (run record *Release 3.0: five mends on a new layout*, section 4). By the design's own bench
alone, which binds at a release, the control draw is 18 of 20 (90%, and
the check passed): the inverted clock gate enable of u_interp1 (``rtl/interp.sv``
line 248) is caught only by the extra testbench ``tests/gating_tb.sv``. The bench
took 73 s of simulation in run 20, beside the top-metal check on three
other cores.

Every own check of run 20's build passed but two. The corner check
counted 196,385 fill shapes in the southwest corner, as in release 3.0
(``signoff/pending``). The test of the own TM2.bR deck found no report for
its first case, because KLayout takes a relative report path from the
input's folder; the test now makes its folder absolute, and run again on
the same build it passed all six cases.

Sign-off run 21 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit ``2217eee`` with the default thread counts, 101 minutes
beside CI on three other cores. It rebuilt run 20's routed DEF byte for
byte (SHA-256 ``e6951c54...b8839406``) and ended as below, with the record
check 21 of 21 (excerpt in ``runs/signoff21_report.txt``). Its checkout had
no locked limits beside it, so the lock check was not applicable; it
passed in run 20. Its own checks gave run 20's figures, and every one
passed but the corner check, so make ended at 2.

.. code-block:: text

   SIGNOFF PASS ovada_tdfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

4  Not checked
==============

- The kit's extra rules are run only on the layers from Metal4 up. Those
  that read a lower layer, and the lower layers' own extra rules, are not
  run on the whole GDS at this size.
- The top-metal check takes the kit's I/O cells, bond pads, SRAMs and
  standard cells as right, as the command does, and lists their 1,032
  markers (Pad.gR and Pad.kR, recommended rules of the pad).
- The own deck measures TM2.bR alone. Other rules of the main deck that
  measure a space to a derived layer were not examined for the same
  shielding.
- IR is judged from one feed point on one piece per supply pad, so
  current that the pad's rail spreads over its other pieces is not
  modelled.
