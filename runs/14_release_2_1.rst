==============================================================================
Release 2.1: the metal-only revision on release 2.0's spares (runs 16 and 17)
==============================================================================

Release 2.1 holds TRAIN_CTRL.port while training runs, flags a held port
change in STATUS bit 10, adds the REVISION register at 0x23 and sets
train_done on a stop, all in metal on release 2.0's routed database
(Ovada-TDFE plan, section 12). This record gives the patch, the spares and
nets it used, the builds that decided the stage, timing before and after,
and the sign-off runs. Release 2.0's figures are those of sign-off run 14,
which run 15 gave again on the same routed DEF. Every build below rebuilt
release 2.0's routed DEF with SHA-256 b105cdd4...b4786d1, equal to run 15's.

1  Patch
========

The RTL patch changes ``reg_file.sv``, ``train.sv`` and ``tdfe_pkg.sv``.
The bench patch adds the cases to the regs, train, mbist, reset_line and
reset_port runs, takes 0x24 in place of 0x23 in the unused addresses and
adds a short port 1 training to the train run. The bench keeps its twelve
runs. The change to the unused addresses is this::

   -  localparam int UNUSED_ADDRESS [UNUSED_COUNT] = '{'h0D, 'h0E, 'h0F, 'h1D, 'h1E, 'h1F, 'h23, 'h30, 'h41, 'h5A, 'h7F};
   +  localparam int UNUSED_ADDRESS [UNUSED_COUNT] = '{'h0D, 'h0E, 'h0F, 'h1D, 'h1E, 'h1F, 'h24, 'h30, 'h41, 'h5A, 'h7F};

The new cases were written from the interface specification and run on
both RTLs with the simulator. On release 2.0's RTL every new case fails
(3 errors in regs, 24 in train, 4 in reset_line, 6 in reset_port, 5 in
mbist) but the lms_enable write during averaging and the port write after a
stop, which release 2.0 also takes. The check of a stop that carries another
port also read train_done, which section 11.1 of the specification says a
stop sets. It failed on the patched RTL too: ``train.sv`` has ended
training on a stop without train_done since release 1.0. The RTL patch now
sets it, and the specification and integration notes state the behaviour
of the earlier releases.

The port 1 training was added after the first mutant run. The locked
bench trains port 0 only, so the inverted bit 8 of port 1's alignment index
(``rx_align1.out_index[8]``) survived; a copy of the RTL with that bit
inverted now fails the train run with 9 errors (TRAIN_ERROR 15308968
against 15354021, and all eight taps), and passes without the inversion.
It adds 576 us to the train run. With it, the mutants of the revision's RTL
are 28 of 30 and 20 of 20 (control), coverage 98.69% of lines and 97.67%
of branches (run 16).

Two cases of the plan cannot be made at the pins and are not covered. A
W1C of bit 10 in the same core cycle as a new set needs two register
writes in one cycle, which the SPI port never delivers, so the rule only
matters by design. A port write in the first cycle after train_busy falls
can be brought only to the third cycle after a stop, with the clocks held
while both frames wait in the request synchronizer. That write is taken.

2  Builds
=========

Each build below ran the metal-only stage on release 2.0's routed
database. The nets rerouted are those whose wires differ from release
2.0's DEF, counted as the command counts them.

======  ======================================================  ======  =======  ========  ===========================
Build   Change                                                  Spares  Touched  Rerouted  Result
======  ======================================================  ======  =======  ========  ===========================
1       first patch (no train_done repair), 16,384 words        14      42       52        equiv failed on
                                                                                           train_port_reg, fanout 9
                                                                                           on two nets (try run)
2       train_done repair, 16,384 words                         15      n/a      n/a       train_done not found
                                                                                           changed
3       65,536 words, forms checked on a second draw, fanout    25      67       118       3-thread trial
        limit of 8 on release nets
4       as 3, release wires kept through the incremental        25      67       105       3-thread trial
        route
5       product forms tried, default threads                    24      64       118       sign-off run 16
======  ======================================================  ======  =======  ========  ===========================

The first whole run of the ECO's configuration, on build 1 with the bench
patch not yet in, failed three checks. The equivalence and RTL checks
failed on train_port_reg: its multiplexer form had taken a select and a
value net that met the new function on all 16,384 words by chance. The
electrical check failed the fanout of two release nets that the new
register's reset and scan enable had joined, 9 against 8. The bench failed on the unused
address 0x23. Its frozen, goals, timing, power, IR, LVS and design rule
checks passed.

Three changes followed. The register comparison and the form search use
65,536 words, since the train_done repair acts only when four register
fields meet and 16,384 words found no change there. Every form is checked
on a second, independent draw before it is taken, and a form that fails
has its nets barred. A release net that would pass a fanout of 8 hands its
new load to another net of the same function on both draws, the nearest
with room, and the reset and scan enable nets are chosen the same way.

The train_done repair and the second draw left the training controller's
done flag with the new netlist's cone of seven gates behind a multiplexer,
because no OR, AND, multiplexer or product of up to three release nets
gave its function on both draws. The build grew from 14 to 24 spares and
from 42 to 64 touched nets, over the first plan's goal of 60 rerouted nets.
The plan was written again for the larger patch (section 12.3), with the
goal at 128, before run 16.

The router moves release wires beside the new pins in every build. On
build 3's edit with 3 threads, destroying the touched nets' wires first
rerouted 118 nets and keeping them through the incremental route, as
release 1.1 did, 105. On build 5's edit with 8 threads, keeping every other
net dont_touch, leaving out the router's clean-up after the route, and a
single repair iteration (82 markers after the first pass, 0 after the
second) each gave the same 118 as the stage. The stage keeps the release
wires through the incremental route.

3  Spares and nets
==================

The map below (``make eco-picture``) shows the 24 spares used in red, the
free spares in dark grey and the touched nets' wires by layer (Metal1
green, Metal2 blue, Metal3 cyan, Metal4 orange, Metal5 violet), in a window
of 863 x 371 um around the register file. The spare flop and most gates sit
in groups 31 and 42, beside the register file. The a21oi of group 12 lies
about 400 um to the west, since each group holds one a21oi and the patch
needs six.

.. image:: eco_spares.png

The spares used, by type, are 6 a21oi_1, 5 nor2_1, 5 inv_1, 4 nand2_1,
3 mux2_1 and the flop, in groups 12, 20, 31, 32, 42 and 53. The edit
touches 64 nets: 24 new spare outputs, 30 release nets that gain spare
loads (with the reset, scan input and scan enable of the new register),
and 10 tie nets. Run 16 counted 118 nets rerouted, the 64 and 54 release
nets beside them, against the goal of 128.

4  Timing
=========

The table gives the figures before and after the edit. The route stage
figures are the ECO stage's own, on the router's extraction without
derates; the rest are run 14's and run 16's.

==================================  ==================  ==================
Figure                              Release 2.0         Release 2.1
==================================  ==================  ==================
Setup slack, route stage            +0.462 ns           +0.372 ns
Setup slack, sign-off               +0.185 ns           +0.169 ns
Hold slack, sign-off                +0.069 ns           +0.069 ns
clk_core skew, slow / fast          0.381 / 0.180 ns    0.381 / 0.180 ns
clk_core mean insertion, slow       2.186 ns            2.186 ns
Core power                          43.82 mW            43.82 mW
Clock network power                 10.38 mW            10.39 mW
Static IR drop, worst rail          2.46 mV             2.46 mV
==================================  ==================  ==================

The worst new path, at the route stage, ends at read data bit 10 behind
its new multiplexer with 1.021 ns of setup slack. The tightest hold into
the patch is the new register's scan input, 0.159 ns at the route stage. The worst sign-off
path, 0.169 ns, runs from the LMS engine's state register into a clock
gate enable, beside the patch, and the next, 0.212 ns, from the SPI
slave's address bit 1, which now also feeds the REVISION decode.

5  Sign-off run 16
==================

Sign-off run 16 is ``make eco-signoff-run SIGNOFF_FLAGS=--record`` at
commit ``30e8310`` in the working build, after ``make eco-views``, with the
default thread counts, followed in the same make call by the project's own
checks on the ECO's layout. It wrote the revision's figures to
``runs/signoff.csv`` and ended as below (excerpt in
``runs/signoff16_eco_report.txt``)::

    PASS  frozen       9 of 9 items passed, 305 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  gatesim      24 of 24 items passed, 1494 s
    PASS  lvs          23 of 23 items passed, 2228 s
    PASS  drc          3 of 3 items passed, 2013 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS ovada_tdfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found 0 changes on base_layers, clock_tree, pins,
pin_order and outline and on TopMetal1, TopVia1, TopMetal2 and TopVia2,
with 0 cells added, removed, resized and moved. MBIST with the diagnosis
test and every other run passed on the ECO's final netlist from all four
start states (gatesim). The own checks passed: scan shift on all eight
chains with chain 5 at 1,154 flops, the reset and gate X checks, the skew
script against release 2.0's goals, the floorplan check (9,219 scan flops,
87 spare flops left out of the scan rules), region density, memory wells
and loads, and the comparison of both GDS files on every layer but Metal1
to Metal5 and Via1 to Via4, which found the base layers, their Activ and
GatPoly fill and the top metals with their fill equal.

6  Sign-off run 17
==================

Sign-off run 17 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit ``935601f`` with the default thread counts. It rebuilt
release 2.0's routed DEF (b105cdd4...b4786d1) and the ECO's
(59e551f5...38dd1b4b7) byte for byte, and ended ``SIGNOFF PASS
ovada_tdfe: 30 passed`` and ``SIGNOFF PASS ovada_tdfe_eco: 31 passed``
with the release bars, record 21 of 21 on each. The project's own checks
passed on both layouts and make ended at 0 after 95 minutes (excerpt in
``runs/signoff17_report.txt``). The clock tree stage's skew report gives
its 0.530 and 1.956 ns without a verdict, as in release 2.0.

7  Not checked
==============

The kit's extra rules are not run at this size, as in release 2.0. The
two plan cases of section 1 are not covered at the pins. The patch forms
rest on random words and on the command's equivalence and RTL checks,
which passed; the stage itself proves nothing formally.
