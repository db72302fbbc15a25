==================================================
Closure run 7: density, pad exits and memory wells
==================================================

The density check of sign-off run 3 had not ended when that run was
stopped. A drc run of the sign-off command on the first layout of closure
run 6 ended after 75 minutes with the density rules failing and two
further faults:

.. code-block:: text

   FAIL  drc  3 of 15 items passed, 4485 s
     fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
     fail rule/AFil.g2: 3 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00.'
     fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
     fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
     fail rule/M1Fil.h: 5 of ... for any 800.0 x 800.0 um2 chip area [%]: 25.00
     fail rule/M2.j: 1 of '5.17. M2.j: Min. global Metal2 density [%]: 35.00.'
     fail rule/M2Fil.h: 28 of ...
     fail rule/M3Fil.h: 7 of ...
     fail rule/M4Fil.h: 7 of ...
     fail rule/M5Fil.h: 16 of ...
     fail rule/Pad.fR_M5: 80 of '6.9. Pad.fR_M5 : Min. recommended M5 exit length is 7.0 um'
     fail pending/rule/NW.b1: nothing fails under the pending row

1  Density
==========

The global figures of that run and of the fill that followed are below.
The later columns come from the kit's density deck run directly on the
chip GDS with 12 threads, which reads the same rules in about 35 minutes
where the command's single-threaded run takes 65.

=========  =======  ===========  ===========  ===========
Layer      Minimum  First fill   Second fill  Third fill
=========  =======  ===========  ===========  ===========
Activ      35%      32.39%       35.97%       35.41%
GatPoly    15%      9.28%        17.96%       17.19%
Metal1     35%      31.87%       36.21%       37.01%
Metal2     35%      22.86%       29.51%       30.92%
Metal3     35%      40.25%       45.50%       46.87%
Metal4     35%      40.12%       47.68%       49.41%
Metal5     35%      35.14%       44.02%       51.16%
TopMetal1  25%      34.39%       41.44%       45.87%
TopMetal2  25%      28.92%       35.87%       40.45%
=========  =======  ===========  ===========  ===========

The first fill drew 2 um metal squares on a 3 um pitch, 1 um from any
shape, and kept every layer's fill out of every cell outline wider than a
row, because the size test that was meant to find pads and memories also
caught standard cells, whose outlines reach past their rows. It also kept
all fill out of the empty southwest corner, which the DEF marks as a
blockage. The whole fill came to 4 to 7% of the die on each layer.

The second fill keeps a layer's fill out of a placed cell only if the cell
has shapes of its own on that layer, so Metal2 to Metal5 fill now covers
the rows, and it fills the southwest corner, which holds no cells or
wiring but needs its share of each layer. Metal gets 3 um squares on a
3.9 um pitch and then 1 um squares between the wires, 0.45 um from any
shape (the kit's minimum is 0.42 um). GatPoly fill of 5 x 1.4 um joins the
Activ fill, overlapping it as the kit's own filler does, and the rows take
the 8- and 4-site fillers first, which carry about twice the Activ and
GatPoly of the 2-site one. Activ, GatPoly and Metal1 then passed, and
Metal2 remained short, with eight windows under 25% in the middle column
and the east half of the core, and two Metal3 and five Metal5 windows,
the latter over the two memory columns.

The third fill lets Metal5 and both top metals cover the memories, which
use no layer above Metal4, fills up to 45 um from the die edge in place of
70 um (the seal ring's metal ends 36.4 um in), and adds upright Metal2
bars of 0.8 x 2.4 um that fit between Metal2 wires four tracks apart.

Metal5 and the top metals then passed in every window, and Metal2 rose to
30.92%, still short of 35%, with four windows between 21.3% and 24.2%
and one Metal3 window at 23.9%, all over the equalizers, decimators and
training logic of the middle column and the south band. Those windows hold
the chip's densest logic, whose Metal2 and Metal3 wiring and via landings
leave little room for fill at the kit's spacing, and a third of the die
(memories and pads) takes no Metal2 fill at all. After three different
fills, the three items stand in the pending list with these figures. The
final GDS also lets the front-end fill pass under the routed vias of the
grid and the empty corner, which the third fill had kept clear; its
figures are those of the final whole run (run record 8). A fourth fill,
which lets Metal2 fill into the I/O cells and sets Metal2 and Metal3 fill
0.45 um from the wires, closed all three items in sign-off run 5 (run
record 9).

2  Pad exits
============

The Metal5 port terminals reached 4 um beyond their bond pads, and the
kit's recommended rule asks for 7 um of metal where a wire leaves a pad
opening. The terminals now reach 8 um beyond. A drc run on the new layout
shows no Pad.fR marker in the chip's own metal; the markers where the kit's
bond pad meets its I/O cell lie inside the kit's cells, and the command
does not count them.

3  NWell spacing in the memories
================================

Run 3 reported 2,580 NW.b1 markers inside the memories, the first layout
of closure run 6 none, and the layout with the new fill 2,580 again. They
are 1.66 x 145.9 um strips, 258 in each of the ten 512x64 memories at the
same places in every instance, mirrored or not, and none in the 64x64. The
deck that found them reads the command's own copy of the layout
(drc/checked.gds), in which the memories are reduced to what the command
judges. In that copy the 512x64 memories keep the NWell strips of their
bit array but lose all Activ, contacts and well taps, so each strip becomes
a net of its own and every gap between two strips breaks the 1.8 um
spacing of wells on different nets.

The chip GDS itself was then checked. Its memory cells, flattened, equal
the kit's on all 27 of their layers. The same deck with the same options
finds no marker on the whole run-3 GDS (27 minutes) nor on clips around
either memory type, with or without the command's tiling prelude, while a
clip of the command's copy at the same place gives 516. No fill or wiring
reaches the memory areas on the well or device layers.

The row was therefore kept in the pending list with a reason starting
'tool:'. Sign-off run 4 then counted none of these markers, as they lie
inside the memories that the command takes as black boxes, and noted that
nothing failed under the row, which was removed (run record 8).
scripts/check_memory_wells.py (make memory-wells) checks the memory areas
of the chip GDS, which the command does not check inside: it
runs the kit's well rules on a clip reaching 50 um around every memory of
the chip GDS, and fails on any marker or if the deck cannot run. It passed
11 of 11 memories at 0 markers on the new layout, and its test
(tests/check_memory_wells_bad.sh) sees a floating NWell drawn 1.0 um from a
memory fail with one NW.b1 marker.

4  Not checked here
===================

The density figures of the table come from the kit's deck run on the
project's GDS, not from the command, whose own run on the final GDS read
higher figures (Metal2 32.75%; run record 8). Whether
the GatPoly fill over Activ fill extracts as devices was not checked
separately; the final run's LVS judges it.
