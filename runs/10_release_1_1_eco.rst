=========================================================================
Release 1.1: MBIST first-failure diagnosis as an ECO (runs 7 and 8)
=========================================================================

Release 1.1 adds MBIST_DIAG at address 0x22, the memory, March element and
address of the first failing read of an MBIST run (interface
specification, section 7.8). It is made as an ECO on the routed database of
release 1.0: the frozen RTL and testbench stay as they are, the change is
two patches in ``eco/``, and ``flow/eco.tcl`` applies the synthesized
difference to release 1.0's routed layout. This record gives the two
findings on release 1.0 that came first, the patch, the ECO flow and what
its first runs showed, sign-off run 7 of the ECO configuration, and
sign-off run 8, which signed off both releases in one run.

1  Findings on release 1.0
==========================

Memory model. Every simulation of the command uses the testbench's SRAM
model. ``tests/sram_model_compare.py`` now drives it and the kit's
behavioural model with the same random sequences (functional and BIST
ports, bit masks, write with read, read without enable, A_BIST_EN changes,
both sizes) and compares A_DOUT every cycle. With seed 1, 40,000 cycles
were compared and none differed, X included where the kit's model gives X.
Four altered copies of the bench's model (no write-through, mask ignored,
read without enable, BIST port with the functional mask) fail it, and four
broken runs end as cannot-run (``make test-sram-models-bad``). The test
leaves out accesses within two cycles of an A_BIST_EN edge, separate
functional and BIST clocks, X on enables and A_DLY at 0, none of which the
design produces. The ECO's model, with its single-cell fault, passes the
same comparison (``make eco-test-sram-models``). No difference needed a
fix.

Thread counts. Sign-off runs 5 and 6 were built with 12 threads for the
front stages and the command and 8 for the layout, while the make includes
defaulted to 8 and 4. The defaults are now 12 and 8, so a plain ``make``
rebuilds the database of runs 5 and 6. The ECO stage rebuilt with 7 and
with 8 back-end threads gave the same counts of touched, new and swept
nets, and only 8-thread results are used below.

2  The patch
============

``eco/mbist_diag_rtl.patch`` changes the MBIST controller and the register
read path only; the collars are untouched. The controller carries the
element and address of each bus operation through three more stages
behind the bus register, so that they meet the sticky fail flags, which
rise four cycles after the address counter issued the read. In the first
cycle in which any flag is set it captures the lowest flag number with
that element and address, and holds them until the next start or rst_n.
That is 56 flops. ``eco/mbist_diag_tb.patch`` gives the bench's memory
model a single-cell fault armed from a chosen March element and adds the
diagnosis test, which runs after the mbist test in the same run because
the command allows twelve runs.

Synthesis of the patched RTL gives 58,779 cells against release 1.0's
58,767. Synthesis restructures logic far from the change, so a structural
comparison of the two netlists flags 7,034 of 9,454 registers and kept
cells. ``scripts/eco_cones.py`` compares them instead by random
simulation, 16,384 words on every register output and input port, a
quarter of them biased to 0 and a quarter to 1. It finds 72 changed
registers: the 56 new flops and the 16 bits of the read-data register.
Their fan-in cones hold 1,748 gates, of which 229 are copied: every other
net of the cones has a net of the routed layout with the same word (or its
complement, through one new inverter), and is taken from there.

3  ECO flow and what its first runs showed
==========================================

``flow/eco.tcl`` reads release 1.0's routed database, applies the edit,
sweeps the gates whose outputs lost every load, places each new cell at
the mean of its placed neighbours, and legalizes with every start cell
locked. New registers are clocked in groups of seven by eight new leaf
buffers, each the same cell as their siblings' leaf buffer and fed from
the nearest net one level up with room under the fanout limit of 8, so
that the release's leaf nets stay as built. They take their reset and scan
enable from the nearest nets of those buffer trees with room, and are
spliced into scan chain 4 ahead of their nearest sibling. Repair
may change only the new cells and the nets that the edit touched. The
incremental global route, the detailed route and fill follow, and the
stage writes the lists of swept and added cells, from which
``scripts/eco_except.py`` writes the frozen table of the ECO's
configuration. The stage takes about 90 s on 8 threads.

The first runs found the following. Each was fixed before run 7.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Seen
     - Cause and fix
     - Check
   * - Hold -2.2 ns into the scan input after the rd_data register
     - The edit had joined the read-data registers' clock pins to the
       clock root, as in the synthesized netlist. Clock pins are now
       never part of an edit, and pins whose words did not change keep
       their nets.
     - eco.log
   * - equiv: rd_data_reg[2], [4] and diag_valid_reg differ
     - Layout nets were matched through the release's synthesized
       netlist, but repair had rebuilt some of those cones. Matching now
       simulates the layout's own netlist.
     - equiv
   * - equiv: diag_valid_reg still differs
     - Its next state, !clear & (valid | any fail), equals !clear except
       when all eleven flags and valid are 0 (1 in 8,192), which 4,096
       fair words missed, so a net computing !clear was taken. Biased
       words and 16,384 of them fixed it; the same change first lost two
       changed read-data bits at 4,096 words.
     - equiv
   * - clk_core skew 2.397 ns at the slow corner (release 0.558)
     - A new flop took the clock net beside the divider, which the tree
       clocks early on purpose. Leaves are now nets that drive no further
       buffer, at the depth of the sibling's leaf, and later the new
       registers got leaf buffers of their own one level above. Skew is
       0.561 ns slow and 0.237 ns fast, against 0.558 and 0.238.
     - make eco-skew

The ECO's own goals were set from its plan before the first run. The
goal on rerouted nets (1,200, from about 830 nets that the edit touches)
was missed at first by far, and four approaches followed. The figure
counts every swept net and every new net as rerouted, and the router
shifts release wires beside the patch to make room.

=================================================  ==============
Change                                             Nets rerouted
=================================================  ==============
First frozen run                                   1,754
Antenna repair only on a violation                 1,488
New cells padded by two sites                      1,421
Layout-matched reuse, loads spread over equal nets
and buffer trees, leaves at the sibling's depth    1,242
Four sites of padding, release wires kept through
the incremental route                              1,204
Eight new leaf buffers in place of 56 release
leaf nets                                          1,192
=================================================  ==============

The counts are those of the DEF compared net by net with release 1.0's,
which matched the command's figure to one net where both were made. The
last step is the one that a tree builder would take: a release leaf net
that takes a sink 100 um away changes the clock of its own sinks too.

4  Placement of the patch
=========================

The map below (``make eco-picture``) shows the 373 added cells other than
fill in red and the 258 swept cells in blue, over the memories (dark) and
the release's cells (light), in a window of 775 x 1,821 um of the middle
column. The new logic sits between the MBIST controller and the register
file. The swept cells run along the column, where the release's read mux
had spread.

.. image:: eco_patch_area.png

5  Sign-off run 7
=================

Sign-off run 7 is ``make eco-signoff-run SIGNOFF_FLAGS=--record``
(``signoff run signoff/ovada_tdfe_eco.toml -j 12 --record``) in a clean
checkout of commit ``1ec41b7``, after ``make eco-views`` had rebuilt release
1.0 and the ECO there (11.5 minutes). The rebuilt release 1.0 routed DEF is
byte-equal to that of sign-off runs 5 and 6, and the ECO's routed DEF to
that of the working build. The run took 71 minutes and ended as below
(excerpt in ``runs/signoff7_eco_report.txt``)::

    PASS  frozen       7 of 7 items passed, 796 s
    PASS  gatesim      24 of 24 items passed, 1440 s
    PASS  lvs          23 of 23 items passed, 3198 s
    PASS  drc          3 of 3 items passed, 4252 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ovada_tdfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The gate-level run of the mbist test with the diagnosis test after it
passed on the final ECO netlist from all four start states. The figures
of both releases follow; release 1.0's are those of sign-off run 6.

==============================  =================  =================
Figure                          Release 1.0        Release 1.1 (ECO)
==============================  =================  =================
Worst setup slack, slow         +0.929 ns          +0.922 ns
Worst hold slack, fast          +0.059 ns          +0.058 ns
Core skew (own report)          0.558 / 0.238 ns   0.561 / 0.237 ns
Power (workload, typical)       118.6 mW           119.0 mW
Static IR drop VDD / VSS        3.21 / 3.28 mV     3.26 / 3.30 mV
Placed cells                    75,218             75,333
Cells added / removed / moved   n/a                373 / 258 / 0
Nets rerouted                   n/a                1,192 (goal 1,200)
Router violations, DRC markers  0, 0               0, 0
LVS                             23 of 23           23 of 23
Metal2 / Metal3 density         48.3 / 52.8%       48.3 / 52.8%
Coverage, lines / branches      98.6 / 97.8%       98.6 / 97.8%
Mutants                         28 of 30, 20 of 20 28 of 30, 20 of 20
Largest memory read-data load   8.31 fF            8.31 fF
==============================  =================  =================

The worst path through the new logic, from the ECO stage's extraction at
the slow corner without derates, runs from a coefficient index register
through the release's read mux and four patch gates into read-data bit 2,
with 1.409 ns of slack. The shortest is the first address stage behind
the bus register, with 0.274 ns of hold slack at the slow corner; at the
fast corner the command's hold figure above covers it.

The project's own checks passed on the ECO's database in the same clean
checkout: frozen table against the build (258 swept cells, 56 registers,
8 leaf buffers), scan shift through all eight chains (chain 4 now 1,201
flops), four-state reset check, skew, region density (pin channels 79.3%
as before), floorplan and scan check, memory wells (11 of 11, no marker),
memory loads and the SRAM model comparison of the ECO's model.

6  Tests of the change
======================

The diagnosis test checks memory, element and address exactly, with
MBIST_FAIL and STATUS.mbist_fail, for: a mid address in each of elements
1 to 5, the first and last reads of every element (element 1 at 511,
element 3 at 0, element 5 at 511, the tap store at 63 in element 5), a
fault that no read sees, same-cycle failures of memories 4 and 8 and of
6, 9 and 10, failures of memories 7, 9 and 10 one or two cycles before a
lower-numbered memory, a start during a run, a clean run after a failing
one, rst_n during a run, and a read of MBIST_DIAG as the first access
after each reset. Coverage of the patched RTL was 98.649% of lines and
97.802% of branches, and the mutants 28 of 30 and 20 of 20, the survivors
being the two of release 1.0; no mutant fell in the new logic.

A capture one stage short (d3 in place of d4) was made in a scratch copy.
The bench failed it in the diagnosis run only, with five errors, all in
element 5 (for example the tap store at 63 read as 64). Elements 1 to 4
cannot show it, because each address there is read and then written.
Five more wrong versions (priority reversed, no clear on start, capture
on every failing cycle, no rst_n clear, capture one cycle late) were each
caught by the test run alone. These runs were made in scratch copies and
are not kept.

7  Not checked
==============

An element field taken one stage early in the capture cannot be seen at
the register: in elements 1 to 4 every read is followed by the write of
the same address in the same element, and element 5, which only reads,
ends the run. A capture one stage short is seen through the address in
element 5 (section 6). The bench's twelve runs took 42 s of simulation
on release 1.0 and 48 s on the ECO in sign-off run 8, over the 40 s after
which the command notes that gate-level simulation and mutants grow slow;
further tests must take time from other runs. The chain file that the ECO
stage wrote for run 7 had Tcl braces round the port names of chain 4's
header, which the scan shift simulation does not read; from commit
``6dcda41`` the stage edits the flop count as text and the header keeps
the stitching stage's format.

8  Sign-off run 8: both releases in one run
===========================================

Sign-off run 8 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit ``6dcda41``, with the default thread counts (12 for the
command, 8 for the back end). It rebuilt release 1.0 from synthesis and
the ECO on it, ran the command with the release bars on
``signoff/ovada_tdfe.toml`` and then on ``signoff/ovada_tdfe_eco.toml``,
and the project's own checks after each. A first invocation in the same
checkout with ``--release --record`` built the views (27 minutes) and was
refused by the command, which writes the record only in a run of its own;
the run proper, from the built views, took 205 minutes and exited 0
(excerpt in ``runs/signoff8_report.txt``)::

    SIGNOFF PASS ovada_tdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ovada_tdfe_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks passed (20 of 20 figures each): release 1.0's figures
equal those of sign-off run 5 and the ECO's those of run 7. The rebuilt
release 1.0 routed DEF is byte-equal to that of runs 5 to 7, the ECO's
routed DEF to run 7's, and the ECO's abstract LEF to release 1.0's. The
own checks passed on both databases: scan shift on all eight chains
(chain 4 1,145 flops in release 1.0, 1,201 in the ECO), the four-state
reset check, skew (clk_core 0.558 / 0.238 ns and 0.561 / 0.237 ns, slow /
fast), region density, floorplan and scan check, the congestion map and
memory well checks with their tests, memory loads, and the ECO's frozen
table against the build (258 removed cells, 56 registers, 8 leaf
buffers).
