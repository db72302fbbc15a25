==============================================================================
Release 3.0: five mends on a new layout (runs 18 and 19)
==============================================================================

Release 3.0 mends five faults that every release up to 2.1 had against the
Ovada-TDFE interface specification, on a layout built anew from the RTL
(Ovada-TDFE plan, section 13). This record gives the tests that show each
fault, the first layout and the clock distribution change that closed
release 2.0's clock goals on it, the southwest corner's fill, and the
sign-off runs. Release 2.1's figures are those of sign-off run 16.

1  Faults and tests
===================

Release 2.1's RTL patch is folded into ``rtl/``, and the five mends of the
plan, section 13.1, are made on top of it. The tests of the first four
faults are three runs that ``eco/release_3_0_tb.patch`` adds after existing
runs of the locked testbench, so that the bench keeps its twelve runs. The
fifth fault cannot be seen in a zero-delay simulation, and a netlist check
stands for its test. Every test was run on release 2.1's RTL and netlists
(commit ``935601f``) and on release 3.0's.

======================  ===========================================  ===============================
Test                    Release 2.1                                  Release 3.0
======================  ===========================================  ===============================
tap_hold                43 errors, e.g. "tap writes in the port 0    passes, the four equalizer
                        reset: working tap 0 reads 1a99, expected    windows match
                        e2c2" and "tap writes during MBIST"
lms_steps               fails: the taps saved in LMS match no step   passes: saved taps follow the
                        of the model with the partial-word loads,    partial-word loads, and 6
                        and no TRAIN_MU change at a step boundary    TRAIN_MU writes each change m
                                                                     at a step boundary
done_edges              "MBIST end: STATUS read in core cycle 5134   passes, every cycle read at
                        reads 0001" and the same at cycle 34 of the  both ends
                        end of averaging
memory reset check      final netlist: 40 registers with an          stitched and final netlists:
                        asynchronous clear in the cones of the       0, with the MBIST controller's
                        enable, write enable and address pins        14 registers excused
                        (54 without the MBIST exception)
corner check            196,410 shapes on 9 fill layers              196,748 shapes on 9 fill layers
======================  ===========================================  ===============================

The bench patch also sets the expected REVISION to 0x0300, so the regs,
mbist, reset_line and reset_port runs fail on release 2.1 on that read
alone. The four faults of the bench were shown together on release 2.1's
RTL, not one at a time.

2  Clock on the first layout
============================

The first whole sign-off run on release 3.0's layout (trial, not in the run
table) passed every layout check but the clock network goal, 11.044 mW
against 11.0 mW, and the skew script gave 2.255 ns of mean insertion
against the 2.2 ns goal (skew 0.369 ns). Compared with release 2.0, rebuilt
at commit ``935601f`` to its clock tree stage, the tree builder had given
the middle column a tree of seven levels in place of six (55 buffers in
place of 41), 48 buffers whose only load is another tree buffer in place of
13, and 0.164 ns more mean insertion to the middle column's 2,400 registers
before the clock ECO. The tree builder's -max_skew at 0.60 ns left its
trees unchanged, so balancing against the skew bound was not the cause.

Each build below starts from the stitched database of the first layout.
Skew and mean insertion are the skew script's at the slow corner, routed;
the clock network is the command's power check.

===  ===========================================================  =========  ==========  ===========
Row  Change                                                       Skew (ns)  Mean (ns)   Clock (mW)
===  ===========================================================  =========  ==========  ===========
A    first layout                                                 0.369      2.255       11.044
B    every single-load tree buffer removed                        0.506 e    2.245 e     n/a
C    middle column fed as two halves                              0.312      2.228       11.102
D    C, single-load buffers removed where their registers stay    0.341      2.223       n/a
     within 0.40 ns of the latest
E    D, tree cells sized up in the ECO from 2 register ns         0.362      2.222       n/a
F    D, every region over 1 mm split in two                       0.396      2.248       n/a
G    D, both middle drivers on the trunk's last net               0.361      2.190       10.897
===  ===========================================================  =========  ==========  ===========

Row B's figures (e) are the clock ECO's own before its second run; the ECO
slowed three regional drivers to bound the spread, so the row was not
finished. Row F split the south band too, and its two drivers sat further
from their branch. Row G is the flow as committed (plan, section 13.2).

3  Southwest corner
===================

The GDS merge can leave the corner out of the fill. The kit's density deck
(the command's drc check, one thread) then fails on the 800 um windows
below; the column "filled" is release 3.0's layout with the corner filled,
and the trials added denser fill within 800 um of the corner. Trial 1 put
Metal2's fitted fill on Metal1, Metal4 and Metal5 and let Metal1 fill into
the row fillers; trial 2 added 5 um Activ squares. Window names are lower
left corners in um.

==========  =============  =========  ======  ============  =======  =======
Window      Corner share   Layer      Filled  Corner empty  Trial 1  Trial 2
==========  =============  =========  ======  ============  =======  =======
(400,400)   60.3%          Activ      41.93   13.71         13.71    14.77
                           Metal1     47.48   11.90         14.99    14.99
                           Metal2     56.67   14.90         14.90    14.90
                           Metal3     56.66   14.91         14.91    14.91
                           Metal4     50.12   14.56         18.77    18.77
                           Metal5     52.09   16.51         20.68    20.68
(400,0)     39.6%          Activ      38.09   19.57         19.57    23.16
                           Metal1     44.13   20.88         23.51    23.51
(0,400)     39.2%          Activ      43.04   24.75         24.75    27.96
(800,400)   21.6%          Metal2     37.32   22.36         22.36    22.36
                           Metal3     39.42   24.52         24.52    24.52
==========  =============  =========  ======  ============  =======  =======

The corner takes 60.3% of window (400,400), so every layer would need 63%
in the rest of it. Covering 85% of every place where the kit's rules allow
fill there would give at most 17.2% Activ, 22.9% Metal1, 24.6% Metal2 and
23.0% Metal3, so no fill outside the corner meets the 25% minimum. The
global densities stay met with the corner empty (Activ 35.16% against 35%).
Release 3.0 keeps the corner filled, and the corner check fails on it; the
item is open (``signoff/pending``).

4  Sign-off
===========

Sign-off run 18 is ``make signoff-run SIGNOFF_FLAGS=--record`` on the
build of commit ``a6ba7ea`` with the default thread counts, followed by the
project's own checks on the same build. It ended as below and wrote the
figures of ``runs/signoff.csv``.

.. code-block:: text

   PASS  goals        6 of 6 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ovada_tdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================================  ==================  ==================
Figure                                              Release 2.1 (16)    Release 3.0 (18)
==================================================  ==================  ==================
Setup slack, every mode and corner                  +0.169 ns           +0.795 ns
Hold slack, every mode and corner                   +0.069 ns           +0.070 ns
clk_core skew and mean insertion, slow, own script  0.381, 2.186 ns     0.361, 2.190 ns
Core power (goal 55.0 mW)                           43.82 mW            44.24 mW
Clock network (goal 11.0 mW)                        10.39 mW            10.90 mW
Power in all                                        97.29 mW            97.71 mW
Static IR drop, worst rail                          2.46 mV (0.205%)    2.58 mV (0.215%)
Cells at synthesis, cell area                       49,989, 1.149 mm2   50,025, 1.139 mm2
Coverage, lines and branches                        98.7%, 97.7%        98.7%, 97.9%
Mutants, all and control                            28 of 30, 20 of 20  28 of 30, 19 of 20
==================================================  ==================  ==================

The control mutant that survives run 18 is ``rtl/train.sv`` line 348, the
reference store accepting samples while training is in reset. The DSP
interface drops every reference sample of a port in reset before the
training block, so the mutant keeps only a sample taken one core cycle
before the reset takes effect and stores it at its old address. The
specification lets a soft reset take effect up to 5 core cycles after edge
32, so a chip that stores that sample also meets it, and no check at the
pins can kill the mutant. This rests on reading ``dsp_if.sv``,
``train.sv`` and ``clk_rst.sv``, not on a simulation. For the same reason
a reference write still pending when training is reset is stored after the
reset at its old address, as a chip would that wrote it one cycle earlier.

Sign-off run 19 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit ``8b57ecd``. It rebuilt run 18's routed DEF (SHA-256
``b0bd6d2f...9494f3c``) and ended ``SIGNOFF PASS ovada_tdfe: 30 passed``
with the release bars and the record check 21 of 21 (excerpt in
``runs/signoff19_report.txt``). Its own checks gave run 18's figures, and
the corner check failed as in run 18.

5  Not checked
==============

The tests leave these cases out:

- a tap apply that replaces a pending one in the port's reset, and the
  tap commands with TRAIN_CTRL.port naming the other port, which release
  2.1 already served;
- a partial reference word followed by a soft reset of training, and
  reference samples written while LMS runs;
- the end of LMS and the end after a stop in done_edges, since a read is
  fetched no sooner than about 7 core cycles after a write;
- the place of a TRAIN_MU write inside a step, which the bench does not
  steer; after the first write that fails, the model stops checking.

The memory reset check reads only the enable, write enable, read enable and
address pins of both ports. Its exception for the MBIST controller rests on
the logic that holds every functional request at 0 while MBIST runs, which
the check itself cannot prove. The trials of section 3 were not run
through the kit's extra rules or LVS.
