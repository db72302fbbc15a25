==========================================
Ovada-TDFE releases
==========================================

1  Releases
===========

Ovada-TDFE is a two-port VDSL2 time-domain front-end chip in IHP SG13G2.
It is one flat level, ``ovada_tdfe``, on a 2,880 um square die with 96 pads
and eleven single-port SRAMs, and its core runs at 117.5 MHz. Four releases
are all-layer databases built from the RTL, and two are changes made on the
routed database of the release before them. A release is signed off only by
a run of the installed sign-off command that ends ``SIGNOFF PASS`` with the
release bars (``--release``), in a clean checkout of the release commit,
followed by the project's own checks in the same ``make signoff``.

The releases are listed below.

=======  ========  ============================================  ============  ===========
Release  Commit    Kind                                          Sign-off run  Rebuilt at
=======  ========  ============================================  ============  ===========
1.0      fd8aa3c   all layers, first release                     6             6dcda41
1.1      6dcda41   functional ECO on release 1.0's routed        8             6dcda41
                   database (MBIST_DIAG)
2.0      43e8af3   all layers, new base with release 1.1's       15            43e8af3
                   function, gated clocks, planned distribution
2.1      935601f   metal-only ECO on release 2.0's spare cells   17            935601f
3.0      8b57ecd   all layers, new base with release 2.1's       19            8b57ecd
                   function and five mends
3.1      2217eee   all layers, release 3.0's function with the   21            2217eee
                   top metals under the slit and wide-line
                   rules
=======  ========  ============================================  ============  ===========

Every figure below names the sign-off run that gave it. Setup and hold
slack are the worst over every mode and corner of the command's slack
check. Power is the command's power check at the typical corner over the
workload's power window (780,325 to 950,525 ns). Skew and mean insertion
of clk_core are those of the project's own skew script on the routed
layout, at the slow corner unless a row says otherwise. The run table is
in Ovada-TDFE runs, section 1, and each run has a record of its own.

2  Release 1.0
==============

2.1  Database
-------------

Release 1.0 is the design database of commit ``fd8aa3c``. Its RTL was
frozen at commit ``536b67c``. The last two changes before the release
were made to the fill. Commit ``5753d37`` brought the fourth fill, which
fills Metal2 into the I/O cells and fits the Metal2 and Metal3 fill to each
free area, and closed the three density items that sign-off run 4 had
left. Commit ``fd8aa3c`` then dropped the 0.8 x 2.4 um Metal2 bars of the
last fill pass, which break the 1 um minimum width of metal fill (M2Fil.a1)
in the kit's extra rules (run record *Sign-off runs 5 and 6: the fourth
fill and the release run*, sections 2 and 6).

2.2  Sign-off
-------------

Sign-off run 6 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit ``fd8aa3c``. It rebuilt every stage from synthesis to
the GDS and the hand-off views and took 102 minutes with 12 threads for the
command and 8 for the layout. Its record check found 20 of 20 figures equal
to those recorded by sign-off run 5, and the run ended as follows.

.. code-block:: text

   SIGNOFF PASS ovada_tdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed on the same build with run 5's figures.
Together they closed the RTL with its eleven memories, scan and clock
gating, the specification, model and testbench (12 runs, all passing),
equivalence of the stitched and final netlists with the RTL, timing in
every mode and corner, electrical limits with the memory outputs, crossings,
the supply grid fed from the twelve core pads and its static IR, scan shift
through all eight chains and the four-state reset check on the final
netlist, routing without router markers, opens or shorts, design rules and
density after the fourth fill, LVS, the pad exits, the hand-off views, the
memory read data captured at the pin edges and the memory well check (11 of
11 memories at no marker). Two mutants of the draw survive within the
locked bars.

A clean clone of commit ``fd8aa3c`` with an empty HOME passed ``.ci/run``
in 21 minutes 36 seconds on three cores while run 6 was running. Sign-off
run 8 (section 3.2) later rebuilt the same routed DEF at commit
``6dcda41`` and signed it off again with every recorded figure equal to
run 5's.

2.3  Figures
------------

Release 1.0 has no earlier release, so the table gives its main figures
against the specification's targets. They are those of sign-off run 6
unless the row names another run.

==================================  ==============================  =====================================
Figure                              Target                          Release 1.0
==================================  ==============================  =====================================
Setup slack, every mode and corner  met at 117.5 MHz (8.51 ns)      +0.929 ns, slack 63 of 63
Hold slack, every mode and corner   met                             +0.059 ns
clk_core skew, slow and fast        at most 0.6 ns                  0.558 and 0.238 ns over 8,513
                                                                    registers
clk_core mean insertion, slow       none                            3.241 ns (sign-off run 8)
Electrical limits                   Liberty and SDC limits          28 of 28, largest memory read-data
                                                                    load 8.31 fF against 64 fF
Power in all, core, pads            the workload's activity         118.6, 65.1 and 53.5 mW
Static IR drop, VDD and VSS         1.6% at the workload            3.21 mV (0.268%), 3.28 mV (0.273%)
AFE and DSP throughput              44.16 and 32.768 MS/s at least  44.162 and 32.769 MS/s
LMS step                            at most 12 core cycles          8.02 cycles
Die area                            at most 8,294,400 um2           8,294,400 um2
Cells at synthesis                  ceiling of 64,000               58,740
Placed cells, standard-cell area    none                            75,218, 1.192 mm2
Routing, design rules, LVS          clean                           routing 6 of 6, drc 3 of 3, lvs 23 of
                                                                    23
Metal2 density                      35 to 60% globally              48.29%
MBIST on the final netlist          passes                          gatesim 24 of 24
Coverage, lines and branches        90%                             98.6%, 97.8%
Mutants, all and control            the locked bars                 28 of 30, 20 of 20
Pin channel density                 54% planned                     79.3%
==================================  ==============================  =====================================

2.4  Routed DEF
---------------

The routed DEF of release 1.0 is ``build/route/ovada_tdfe.def``. Its
SHA-256 was recorded from the rebuild at commit ``6dcda41`` (section 2.5),
whose DEF equals byte for byte the one that sign-off runs 5 to 8 judged.

.. code-block:: text

   9e6526b2823757aed7262749e575c0f399ebdec53a9c2d13c8e1c750a74c462c

2.5  Rebuild
------------

Runs 5 and 6 were built with 12 threads for synthesis, placement and the
command and 8 for the back end, while the make includes of commit
``fd8aa3c`` defaulted to 8 and 4. Commit ``6dcda41`` makes 12 and 8 the
defaults, so release 1.0 is rebuilt there with the default thread counts.

.. code-block:: text

   git checkout 6dcda41
   make route                              # build/route/ovada_tdfe.def
   make views                              # hand-off views in build/views

A clean checkout of commit ``6dcda41`` rebuilt the routed DEFs of releases
1.0 and 1.1 in 8 minutes.

3  Release 1.1
==============

3.1  Change
-----------

Release 1.1 adds MBIST first-failure diagnosis. The read-only register
MBIST_DIAG at address 0x22 holds the memory, March element and address of
the first failing read of an MBIST run (Ovada-TDFE interface
specification, section 7.8, and Ovada-TDFE integration notes, section
9.4). The frozen RTL and testbench of release 1.0 stay as they are. The
change is two patches in ``eco/`` at commit ``6dcda41``. The RTL patch
changes the MBIST controller and the register read path and adds 56 flops.
The testbench patch gives the bench's memory model a single-cell fault and
adds the diagnosis test.

Release 1.1 is an ECO on release 1.0's routed database. ``flow/eco.tcl``
copies the fan-in cones of the 72 changed registers into the routed layout,
sweeps the gates that lost every load, places and legalizes the new cells
with every start cell locked, clocks the new registers from eight new leaf
buffers and splices them into scan chain 4. Its configuration
(``signoff/ovada_tdfe_eco.toml`` at commit ``6dcda41``) holds the locked
limits with a frozen table and the ECO's own goals, set from its plan
before the first run (run record *Release 1.1: MBIST first-failure
diagnosis as an ECO (runs 7 and 8)*).

3.2  Sign-off
-------------

Sign-off run 7 is ``make eco-signoff-run SIGNOFF_FLAGS=--record`` in a
clean checkout of commit ``1ec41b7``, after ``make eco-views`` had rebuilt
release 1.0 and the ECO there. It signed the ECO's configuration off and
wrote the figures that the release run compares.

.. code-block:: text

   SIGNOFF PASS ovada_tdfe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

Sign-off run 8, the release run, is ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of commit ``6dcda41`` with
the default thread counts. At that commit the target builds
``views`` and ``eco-views``, runs the command with the release bars on
``signoff/ovada_tdfe.toml`` and on ``signoff/ovada_tdfe_eco.toml``, and
runs the project's own checks after each. The run took 205 minutes, exited
0 and ended with the two lines below.

.. code-block:: text

   SIGNOFF PASS ovada_tdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ovada_tdfe_eco: 31 passed; not applicable: rebuilt, levels, faults

Both record checks passed with 20 of 20 figures, release 1.0's equal to
those of sign-off run 5 and the ECO's to those of run 7. The rebuilt
release 1.0 routed DEF is byte-equal to that of runs 5 to 7, and the ECO's
routed DEF to run 7's. The own checks passed on both databases, with the
ECO's frozen table checked against the build. Nothing stood in the pending
list at commit ``6dcda41``. The bench's SRAM model was shown equal to the
kit's behavioural model over 40,000 random cycles, and the diagnosis test
covers a mid address in each of elements 1 to 5, the first and last reads
of every element, same-cycle failures and resets. ``.ci/run`` from a clean
clone with an empty HOME passed at commit ``c28aef8`` in 14 minutes on 7
cores, at commit ``6dcda41`` in 29 minutes on 3 cores beside a layout
build and sign-off run, and at commit ``b0311d7`` in 13.7 minutes with the
default thread counts.

3.3  Figures
------------

The table gives the figures of release 1.1 that differ from release 1.0's,
with the ECO's goals. Sign-off runs 7 and 8 gave the same figures for the
ECO, and release 1.0's are those of sign-off run 6. Every other figure of
section 2.3 holds for release 1.1 unchanged.

===================================  =================  =====================  =====================
Figure                               Goal or target     Release 1.0 (run 6)    Release 1.1 (run 8)
===================================  =================  =====================  =====================
Cells added                          at most 600        n/a                    373 (56 registers, 8
                                                                               leaf buffers, 229
                                                                               copied gates)
Cells removed                        at most 400        n/a                    258
Start cells moved                    none               n/a                    0
Nets rerouted                        at most 1,200      n/a                    1,192
Frozen release                       kept               n/a                    7 of 7
Setup slack, every mode and corner   met                +0.929 ns              +0.922 ns
Hold slack, every mode and corner    met                +0.059 ns              +0.058 ns
clk_core skew, slow and fast         at most 0.6 ns     0.558 and 0.238 ns     0.561 and 0.237 ns
                                                        (8,513 registers)      (8,569 registers)
clk_core mean insertion, slow        none               3.241 ns (run 8)       3.245 ns (run 8)
Power in all                         the workload       118.6 mW               119.0 mW
Static IR drop, VDD and VSS          1.6%               3.21 and 3.28 mV       3.26 mV (0.272%) and
                                                                               3.30 mV (0.275%)
Cells at synthesis                   ceiling of 64,000  58,740                 58,752
Placed cells, standard-cell area     none               75,218, 1.192 mm2      75,333, 1.196 mm2
Scan chain 4                         every new flop     1,145 flops (run 8)    1,201 flops (run 8)
                                     on a chain
===================================  =================  =====================  =====================

3.4  Routed DEF
---------------

The routed DEF of release 1.1 is ``build/eco/route/ovada_tdfe.def``. Its
SHA-256 was recorded from the rebuild at commit ``6dcda41``, whose DEF
equals byte for byte the one that sign-off run 8 signed off.

.. code-block:: text

   b324c01013c49b64d2dce2ac054ceded30fbed56c6bbb4fc7f8f2c70a22e4a93

3.5  Rebuild
------------

Release 1.1 is rebuilt from commit ``6dcda41`` with the default thread
counts. ``make eco-views`` builds release 1.0's routed database as its
base and the ECO on it, and ``make eco-signoff-run`` runs the command on
the ECO's configuration alone. ``make signoff`` at that commit signs off both
releases, as sign-off run 8 did.

.. code-block:: text

   git checkout 6dcda41
   make eco-route                          # build/eco/route/ovada_tdfe.def
   make eco-views                          # hand-off views in build/eco/views
   make eco-signoff-run SIGNOFF_FLAGS=--release
   make signoff SIGNOFF_FLAGS=--release    # releases 1.0 and 1.1, as sign-off run 8

3.6  Open at the release
------------------------

The bench's twelve runs took 42 s of simulation on release 1.0 and 48 s on
the ECO in sign-off run 8. That is over the 40 s after which the command
notes that gate-level simulation and mutants grow slow, which is a note and
not a failed item. An element field taken one stage early in the capture
cannot be told apart at the register, since every element's last read is
followed by its write in the same element and element 5 ends the run. Both
still hold in release 2.0, where the twelve runs took 57 s in CI.

4  Release 2.0
==============

4.1  Change
-----------

Release 2.0 is a new all-layer base with release 1.1's function, made to
recover power. It keeps release 1.1's outline, pads and pin order, macro
placement, supply grid, modes, scan plan and every limit. The changes are
these:

- Release 1.1 was folded into the main line at commit ``5445795``, with
  the MBIST_DIAG RTL in ``rtl/``, the locked testbench in ``tb/`` and one
  sign-off configuration.
- The datapath clocks are gated by their load conditions (commit
  ``7dd72a8``). The activity analysis found 148 groups of 4,828 flops at
  a mean enable duty of 0.173 in the power window. All were gated, and
  synthesis gives 252 clock gates. Commit ``2d36341``, which declares five
  register arrays as packed vectors, is release 2.0's RTL freeze. The gated RTL is proved
  equal to release 1.1's register by register, with the gates read as
  enables (``make equiv-gating``).
- A planned clock distribution replaces the stock clock tree. A trunk,
  branches and regional drivers feed the regions, and each gate is copied
  for every 400 um cluster (363 gates and copies), with middle and leaf
  buffers below (Ovada-TDFE plan, section 11.5).
- Spare cells, 88 groups of 13 cells (1,144 in all), are spread over the
  core on a 200 um grid for metal-only changes (Ovada-TDFE plan, section
  11.6).
- A design-rule ECO on the routed database (``make drv-eco``) buffers every
  memory input that the route stage's extraction leaves above 0.50 ns of
  slew, 16% inside its limit, and every pin over a limit.
- A clock ECO before it (``make clock-eco``, commits ``a93f410`` and
  ``ba53cea``) sizes the regional drivers, free leaves, the tree builder's
  upper cells and the middle buffers behind gates again on the router's
  extraction, each region as early as the skew goal allows.

The locked testbench alone meets the mutant bars on the gated RTL, and an
extra testbench of line clock stalls (``tests/gating_tb.sv``, counted in CI
but not at a release) catches one more survivor. The design review's
findings G1 to G20 (Ovada-TDFE design review, section 4) record what the
builds of release 2.0 showed. The IR maps of releases 1.1 and 2.0 at one
scale are ``runs/ir_*_release_1_1.png`` and ``runs/ir_*_release_2_0.png``,
the latter from sign-off run 14, and the clock distribution is drawn in
``runs/clock_distribution.png``.

Release 2.0 has four goals of its own, set before its first run. The
command judges the core power (``power_mw - pad_power_mw``, at most
55.0 mW) and the clock network power (``clock_power_mw``, at most 11.0 mW).
The project's skew script judges clk_core on the routed layout at the slow
corner (skew at most 0.45 ns, mean insertion at most 2.2 ns).

4.2  Sign-off
-------------

The first database of release 2.0 that was signed off, commit ``026be52``
(sign-off run 13, ``SIGNOFF PASS ovada_tdfe: 30 passed``, routed DEF
SHA-256 ``2e5634ed147745f6c86bafaf119e02ca3b9995a50c85c2aa784cf8d7ad83d14a``),
missed both goals of the skew script with 0.545 ns of skew and 2.401 ns of
mean insertion. It is replaced by the database of commit ``43e8af3``, in
which the clock is sized on the routed database (run record *Release 2.0:
the core clock sized on the routed database (runs 14 and 15)*).

Sign-off run 14 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean
checkout of commit ``ba53cea`` with the default thread counts. It met
every goal, wrote the figures that ``runs/signoff.csv`` holds, and every
own check of the same make passed. It ended as follows.

.. code-block:: text

   SIGNOFF PASS ovada_tdfe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Sign-off run 15, the release run, is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean checkout of commit ``43e8af3`` with
the default thread counts. Commit ``43e8af3`` adds only documents and the
recorded figures to commit ``ba53cea``. The run rebuilt run 14's routed DEF
byte for byte, found the pending list empty and 21 of 21 figures equal in
its record check, passed every own check with run 14's figures (make exit
0) and ended as follows.

.. code-block:: text

   SIGNOFF PASS ovada_tdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

Runs 14 and 15 with the project's own checks closed the fold of release
1.1, the activity analysis and the plan, the gated RTL with its
equivalence proof, the locked testbench, coverage, mutants and the
four-state gate check, the planned clock distribution with its floorplan
rule and fanout guard, the clock ECO and the design-rule ECO, the spare
cells, all four goals of release 2.0, and timing, electrical limits,
crossings, clocks, power, static IR, routing, design rules, LVS, MBIST on
the final netlist, scan shift, the reset check, region density, the
floorplan check and the memory well check.

``.ci/run`` from a clean clone with an empty HOME passed at commit
``4eda2a4`` in 13.4 minutes with the default thread counts, at commit
``ba53cea`` in 30.2 minutes on 3 cores beside a sign-off run, at commit
``43e8af3`` in 14.5 minutes on 3 cores beside the release run, and at
commit ``172a579`` in 6.4 minutes with the default thread counts.

4.3  Figures
------------

The table gives the figures of release 2.0 that differ from release 1.1's,
with release 2.0's goals. Release 2.0's figures are those of sign-off run
14, which run 15 gave again on the same routed DEF, and release 1.1's are
those of sign-off run 8, unless a cell names another run.

==================================  ====================  =====================  ======================
Figure                              Goal or target        Release 1.1 (run 8)    Release 2.0 (run 14)
==================================  ====================  =====================  ======================
Core power (``core_power_mw``)      at most 55.0 mW       65.5 mW                43.82 mW
Clock network (``clock_power_mw``)  at most 11.0 mW       15.68 mW               10.38 mW
clk_core skew, slow corner          at most 0.45 ns       0.561 ns               0.381 ns
clk_core skew, fast corner          none                  0.237 ns               0.180 ns
clk_core mean insertion, slow       at most 2.2 ns        3.245 ns               2.186 ns
Cell levels from the clock pad      none                  17 to 20               8 to 11, 13 and 14
                                                                                 behind the test clock
                                                                                 multiplexers
Clock gates                         none                  104                    252 in the RTL, 363
                                                                                 with copies
Clock-pin slew, typical corner      at most 150 ps        59.5 ps                113.2 ps
Setup slack, every mode and corner  met                   +0.922 ns              +0.185 ns
Hold slack, every mode and corner   met                   +0.058 ns              +0.069 ns
Power in all                        the workload          119.0 mW               97.29 mW
Static IR drop, worst rail          1.6%                  3.30 mV (0.275%),      2.46 mV (0.205%),
                                                          VSS                    VSS
Cells at synthesis                  ceiling of 64,000     58,752                 50,040
Placed cells, standard-cell area    none                  75,333, 1.196 mm2      69,456, 1.149 mm2
Pin channel density                 54% planned           79.3%                  82.6% (run 12, before
                                                                                 the clock ECO)
Coverage, lines and branches        90%                   98.6%, 97.8%           98.7%, 97.7% (run 12,
                                                                                 the same RTL)
Mutants, all and control            the locked bars       28 of 30, 20 of 20     27 of 30, 20 of 20
==================================  ====================  =====================  ======================

The levels and gate count of release 1.1 are those of ``make clock-map``
on run 8's layout. Electrical limits (28 of 28), routing, design rules (3 of
3), LVS (23 of 23), MBIST on the final netlist (24 of 24), the throughput
goals and the die area came out as in release 1.1.

4.4  Routed DEF
---------------

The routed DEF of release 2.0 is ``build/drv_eco/ovada_tdfe.def``, the
design-rule ECO's, which sign-off runs 14 and 15 both gave with the
SHA-256 below.

.. code-block:: text

   b105cdd4ccf7f4cab6063e8828a571a888638246bc56050c1499bd6a2b4786d1

4.5  Rebuild
------------

Release 2.0 is rebuilt from the main line with the default thread counts.
Its RTL stays in ``rtl/``, and release 2.1's change is held as a patch in
``eco/`` that only the ``eco-`` targets apply.

.. code-block:: text

   git checkout 43e8af3
   make views                              # hand-off views in build/views
   make signoff SIGNOFF_FLAGS=--release    # as sign-off run 15

5  Release 2.1
==============

5.1  Change
-----------

Release 2.1 is a metal-only functional revision of release 2.0. It keeps
TRAIN_CTRL.port while training runs, reports a port change held off in
that time, and gives the chip a revision register (Ovada-TDFE interface
specification, sections 7.3, 7.4 and 7.9).

- A TRAIN_CTRL write in a core cycle in which train_busy is 1 still acts
  through stop and still writes lms_enable, but leaves port unchanged.
  Training therefore always ends with the result of the port it started
  on. Release 2.0 writes port on every TRAIN_CTRL write.
- STATUS bit 10, train_ctrl_held (W1C), is set by such a write with stop
  at 0 whose port field differs from the port held. Release 2.0 reads 0
  there.
- REVISION, a read-only register at address 0x23, reads 0x0201, the
  release (2) in bits 15:8 and its metal revision (1) in bits 7:0. Release
  2.0 reads 0 at that address, so a host tells the releases apart by one
  read.
- A stop that ends training sets train_done, as section 11.1 of the
  interface specification gives it. Releases 1.0 to 2.0 end training on a
  stop without setting it. The release 2.1 bench found this with its check
  of a stop that carries another port.

5.2  How it is made
-------------------

Release 2.1 is made as an ECO on release 2.0's routed database, the
design-rule ECO's (``build/drv_eco``), by rewiring its spare cells. No cell
is added, removed, moved or resized. The base layers and their fill stay as
in release 2.0, the clock tree keeps its cells, places and sinks, and the
supply grid on the two top metals is not touched, so that only nets on
Metal1 to Metal5 are rerouted. The RTL change is a patch in ``eco/``,
applied to copies of ``rtl/`` and ``tb/`` under ``build/eco/src``.
``make eco-views`` synthesizes the patched RTL, finds the changed
registers, maps their patches onto 24 spare cells, rewires them on the
routed database and writes the final views, the GDS and the hand-off set
into ``build/eco/views`` (Ovada-TDFE plan, section 12). ``make signoff
SIGNOFF_FLAGS=--release`` in a clean checkout of its commit signs off
release 2.0 and release 2.1, each with its own configuration and own
checks.

Release 2.1 is held to every limit of release 2.0, to release 2.0's four
goals, and to goals of its own set from the plan. No cell may be added,
removed, moved or resized, and at most 128 nets may be rerouted: the 64
that the edit touches and as many again for the router's shifts of release
wires beside them. The first plan, without the train_done repair, touched
42 nets with a goal of 60.

5.3  Sign-off
-------------

Sign-off run 16 is ``make eco-signoff-run SIGNOFF_FLAGS=--record`` at
commit ``30e8310``, followed by the project's own checks on the ECO's
layout, which wrote release 2.1's figures. Sign-off run 17 is ``make
signoff SIGNOFF_FLAGS=--release`` in a clean checkout of commit
``935601f`` with the default thread counts. It rebuilt release 2.0 and the
ECO, both routed DEFs byte for byte, signed off both configurations and
ran the project's own checks on both layouts, with make ending at 0 after
95 minutes (excerpt in ``runs/signoff17_report.txt``). It ended as follows.

.. code-block:: text

   SIGNOFF PASS ovada_tdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS ovada_tdfe_eco: 31 passed; not applicable: rebuilt, levels, faults

5.4  Figures
------------

The figures of release 2.1 and its goals follow, beside release 2.0's
from sign-off run 14. Release 2.1's are those of sign-off run 16, ``make
eco-signoff-run SIGNOFF_FLAGS=--record`` at commit ``30e8310``, which ended
``SIGNOFF PASS ovada_tdfe_eco: 30 passed`` and wrote them to
``runs/signoff.csv``.

==================================  ===============  ======================  ========================
Figure                              Goal or target   Release 2.0 (run 14)    Release 2.1 (run 16)
==================================  ===============  ======================  ========================
Cells added                         0                n/a                     0
Cells removed                       0                n/a                     0
Cells moved                         0                n/a                     0
Cells resized                       0                n/a                     0
Nets rerouted                       at most 128      n/a                     118 (64 touched)
Frozen release 2.0 database         kept             n/a                     frozen 9 of 9
Core power                          at most 55.0 mW  43.82 mW                43.82 mW
Clock network                       at most 11.0 mW  10.38 mW                10.39 mW
clk_core skew, slow corner          at most 0.45 ns  0.381 ns                0.381 ns
clk_core mean insertion, slow       at most 2.2 ns   2.186 ns                2.186 ns
Setup slack, every mode and corner  met              +0.185 ns               +0.169 ns
Hold slack, every mode and corner   met              +0.069 ns               +0.069 ns
Power in all                        the workload     97.29 mW                97.29 mW
Static IR drop, worst rail          1.6%             2.46 mV (0.205%)        2.46 mV (0.205%)
Equivalence                         passes           equiv 6 of 6            equiv 6 of 6
==================================  ===============  ======================  ========================

5.5  Routed DEF
---------------

The routed DEF of release 2.1 is ``build/eco/route/ovada_tdfe.def``, with
the SHA-256 below from sign-off runs 16 and 17.

.. code-block:: text

   59e551f5468adb494ee7fc31201c4a659e03558e5f07d2c39cac5c838dd1b4b7

5.6  Rebuild
------------

Release 2.1 is rebuilt from its commit with the default thread counts.
``make eco-views`` builds release 2.0's routed database as its base and the
ECO on it.

.. code-block:: text

   git checkout 935601f
   make eco-views                          # hand-off views in build/eco/views
   make signoff SIGNOFF_FLAGS=--release    # both releases, as sign-off run 17

6  Release 3.0
==============

6.1  Change
-----------

Release 3.0 is a new layout built from the RTL, with release 2.1's function
and five mends of faults that every earlier release had against the
Ovada-TDFE interface specification (Ovada-TDFE plan, section 13.1):

- TAP_DATA writes and TAP_CMD save, load and apply are kept while the
  training port is in soft reset, and TAP_DATA writes while MBIST runs.
- A reference load that ends inside a four-sample word is stored in full.
- TRAIN_MU is taken once per LMS step.
- STATUS shows train_done and mbist_done in the core cycle in which their
  busy bits fall.
- rst_n no longer changes a memory's enable, write enable or address
  inside its hold window, so a chip reset during a tap set save cannot
  damage another set.

REVISION reads 0x0300. The middle column's clock is fed as two regions
from the trunk's end, and the clock tree stage removes single-load tree
buffers where the skew bound allows (plan, section 13.2). The southwest
corner holds no cell, wire or supply shape but carries the kit's fill,
which its requirement to stay empty on all layers does not allow; the item
is open (plan, section 13.4).

6.2  Sign-off
-------------

Sign-off run 18 is ``make signoff-run SIGNOFF_FLAGS=--record`` on the build
of commit ``a6ba7ea`` with the default thread counts, followed by the
project's own checks on the same build. It ended ``SIGNOFF PASS
ovada_tdfe: 29 passed`` (excerpt in ``runs/signoff18_report.txt``) and
wrote release 3.0's figures to ``runs/signoff.csv``. Every own check passed
but the corner check, whose failure stands in ``signoff/pending``.

Sign-off run 19 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit ``8b57ecd`` with the default thread counts. It rebuilt
run 18's routed DEF byte for byte, and the command ended as below, with the
record check 21 of 21 (excerpt in ``runs/signoff19_report.txt``). The
project's own checks of the same make passed with run 18's figures, but
the corner check, so make ended at 2 after 46 minutes.

.. code-block:: text

   SIGNOFF PASS ovada_tdfe: 30 passed; not applicable: frozen, rebuilt, levels, faults

6.3  Figures
------------

The figures of release 3.0 are those of sign-off run 18, beside release
2.1's from run 16. The last two rows are the project's new checks, which
were also run on release 2.1's final netlist and GDS rebuilt at commit
``935601f``.

==================================  ===============  ======================  ========================
Figure                              Goal or target   Release 2.1 (run 16)    Release 3.0 (run 18)
==================================  ===============  ======================  ========================
Core power                          at most 55.0 mW  43.82 mW                44.24 mW
Clock network                       at most 11.0 mW  10.39 mW                10.90 mW
clk_core skew, slow corner          at most 0.45 ns  0.381 ns                0.361 ns
clk_core mean insertion, slow       at most 2.2 ns   2.186 ns                2.190 ns
Setup slack, every mode and corner  met              +0.169 ns               +0.795 ns
Hold slack, every mode and corner   met              +0.069 ns               +0.070 ns
Power in all                        the workload     97.29 mW                97.71 mW
Static IR drop, worst rail          1.6%             2.46 mV (0.205%)        2.58 mV (0.215%)
Equivalence                         passes           equiv 6 of 6            equiv 6 of 6
Memory inputs under rst_n           no async clear   40 registers            0 (14 MBIST excused)
Southwest corner                    empty            196,410 fill shapes     196,748 fill shapes
==================================  ===============  ======================  ========================

6.4  Routed DEF
---------------

The routed DEF of release 3.0 is ``build/drv_eco/ovada_tdfe.def``, with the
SHA-256 below from sign-off runs 18 and 19.

.. code-block:: text

   b0bd6d2f246447816bdf0c588190c53e0c370f4abfe739d12f63619189494f3c

6.5  Rebuild
------------

Release 3.0 is rebuilt from its commit with the default thread counts.

.. code-block:: text

   git checkout 8b57ecd
   make views                              # hand-off views in build/views
   make signoff SIGNOFF_FLAGS=--release    # as sign-off run 19

7  Release 3.1
==============

7.1  Change
-----------

Release 3.1 is release 3.0's RTL and flow, laid out again from synthesis
with the power grid's top metals mended (Ovada-TDFE plan, section 14).
Release 3.0's GDS broke the kit's slit rules Slt.c.TM1 and Slt.c.TM2 at
every supply pad's 65 um feed plate (23 markers) and its wide-line rule
TM2.bR at the 4 um gaps of the ring and keep-out strap pairs (3 markers),
which the command's drc check did not report: it leaves the kit's extra
rules out at this size, and the kit's main deck measures TM2.bR with
shielding on. Each feed is now drawn as pieces of at most 25 um, 5 um
apart, and the ring and keep-out pairs keep 5 um. An own check runs the
kit's extra rule deck on the GDS's layers from Metal4 up
(``scripts/top_metal_drc.py``), and an own deck in the command's drc check
measures TM2.bR with shielding off (``rules/wide_metal_spacing.drc``).
REVISION still reads 0x0300.

7.2  Sign-off
-------------

Sign-off run 20 is ``make signoff-run SIGNOFF_FLAGS=--record`` on the build
of commit ``36a8149`` with the default thread counts, followed by the
project's own checks on the same build. It ended ``SIGNOFF PASS
ovada_tdfe: 29 passed`` (excerpt in ``runs/signoff20_report.txt``) and
wrote release 3.1's figures to ``runs/signoff.csv``. Every own check passed
but the corner check, whose failure stands in ``signoff/pending``, and the
first run of the TM2.bR deck's test, which passed once its relative report
path was mended; the top-metal check found no marker outside the kit's
cells.

Sign-off run 21 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean
checkout of commit ``2217eee`` with the default thread counts. It rebuilt
run 20's routed DEF byte for byte, and the command ended as below, with
the record check 21 of 21 (excerpt in ``runs/signoff21_report.txt``). Its
checkout had no locked limits beside it to compare, so the lock check was
not applicable there; it passed in run 20. The project's own checks of the
same make passed with run 20's figures, but the corner check, so make
ended at 2 after 101 minutes.

.. code-block:: text

   SIGNOFF PASS ovada_tdfe: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

7.3  Figures
------------

The figures of release 3.1 are those of sign-off run 20, beside release
3.0's from run 18. The last two rows were taken on release 3.0's GDS
rebuilt from commit ``5d248c0``, whose routed DEF is release 3.0's.

==================================  ===============  ======================  ========================
Figure                              Goal or target   Release 3.0 (run 18)    Release 3.1 (run 20)
==================================  ===============  ======================  ========================
Core power                          at most 55.0 mW  44.24 mW                44.21 mW
Clock network                       at most 11.0 mW  10.90 mW                10.88 mW
clk_core skew, slow corner          at most 0.45 ns  0.361 ns                0.371 ns
clk_core mean insertion, slow       at most 2.2 ns   2.190 ns                2.182 ns
Setup slack, every mode and corner  met              +0.795 ns               +0.253 ns
Hold slack, every mode and corner   met              +0.070 ns               +0.071 ns
Power in all                        the workload     97.71 mW                97.68 mW
Static IR drop, worst rail          1.6%             2.58 mV (0.215%)        2.94 mV (0.245%)
Equivalence                         passes           equiv 6 of 6            equiv 6 of 6
Southwest corner                    empty            196,748 fill shapes     196,385 fill shapes
Extra rules, Metal4 and up          no marker        23 (Slt.c.TM1, TM2)     0
TM2.bR, own deck                    no marker        3                       0
==================================  ===============  ======================  ========================

7.4  Routed DEF
---------------

The routed DEF of release 3.1 is ``build/drv_eco/ovada_tdfe.def``, with the
SHA-256 below from sign-off runs 20 and 21.

.. code-block:: text

   e6951c5451b401144cbbff5bf1957cf65bbc3b655a12dfc5ccb4746eb8839406

7.5  Rebuild
------------

Release 3.1 is rebuilt from its commit with the default thread counts.

.. code-block:: text

   git checkout 2217eee
   make views                              # hand-off views in build/views
   make signoff SIGNOFF_FLAGS=--release    # as sign-off run 21

8  Rebuilds and their limits
============================

A rebuild whose routed DEF equals the recorded sum shows that the committed
RTL, constraints and scripts, with the tool versions of the tool notes
(Tools of the flow, section 1) and the default thread counts, still give
the signed-off netlist, placement, clock trees and routing. Such a rebuild
does not repeat the sign-off. It does not compare the GDS, its fill or the
hand-off views, and another thread count or tool version gives a different
layout, which needs a sign-off of its own. Build results go to ``build/``,
which may be a link to a folder elsewhere.
