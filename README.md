# Ovada-TDFE

Ovada-TDFE is a two-port VDSL2 time-domain front-end chip in IHP SG13G2. It
sits between a central-office line card's analog front end (AFE) and its
vectoring DSP, and carries both ports' profile 8b streams. It adds the
transmit cyclic extension with its raised-cosine overlap, resamples by 4:5
and 5:4 in polyphase filters, equalizes each received port with 8 taps,
removes the extension and trains the equalizer by averaging and sign-error
LMS. The core runs at 117.5 MHz, the AFE bus at 44.16 MHz and the SPI port
at 20 MHz, on one flat level, `ovada_tdfe`, a 2,880 um square die with 96
pads and eleven single-port SRAMs.

Release 3.1 is release 3.0's function on a layout built again, with the
power grid's top metals mended: each supply pad's feed to the core ring is
drawn as pieces of at most 25 um, and the core ring's and keep-out strap
pairs' VDD and VSS lines keep 5 um apart, so that the GDS meets the kit's
slit rules Slt.c.TM1 and Slt.c.TM2 and its wide-line rule TM2.bR, which
release 3.0's broke (Ovada-TDFE plan, section 14). Release 3.0 is a new
layout with release 2.1's function and five mends of faults that every
earlier release had against the Ovada-TDFE interface specification: tap
writes and tap set commands are kept while the training port is in soft
reset or MBIST runs, a reference load that ends inside a four-sample word
is stored in full, TRAIN_MU is taken once per LMS step, STATUS shows
train_done and mbist_done in the cycle in which busy falls, and rst_n no
longer changes a memory's enable, write enable or address inside its hold
window. REVISION reads 0x0300 in both. The picture is release 3.1's routed
layout from sign-off run 20.

![Routed layout](doc/layout.png)

**Release 3.1 is commit `2217eee`. Sign-off run 21 ended `SIGNOFF PASS
ovada_tdfe: 29 passed` with the release bars, and one own check is open.**
Run 21, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
that commit, rebuilt run 20's routed DEF byte for byte, passed the record
check 21 of 21, and ran every own check. All of them passed but the corner
check: the southwest corner carries the kit's fill, because the kit's
density windows over it fail when it is left empty (`signoff/pending`), so
make ended at 2. Its checkout had no locked limits beside it to compare,
so the command's lock check was not applicable there; it passed in run 20
(3 of 3). The new top-metal check (the kit's extra rules on the layers
from Metal4 up) and the own TM2.bR deck that the command runs find nothing
on release 3.1's GDS; on release 3.0's they found 23 slit markers and 3
wide-line markers. The figures below are those of sign-off run 20
(`--record` on the build of commit `36a8149`), which run 21 gave again.
Release 3.0 is commit `8b57ecd`, signed off by sign-off run 19, release
2.1 is commit `935601f`, signed off by run 17, and release 2.0 is commit
`43e8af3`, signed off by run 15.

## 1 Targets and goals

Every target of the specification (`signoff/ovada_tdfe.limits.toml`) and
every goal follow, with release 3.1's figures from run 20 beside release
3.0's from run 18.

| Target or goal | Bound | Release 3.1 (run 20) | Release 3.0 (run 18) |
|---|---|---|---|
| Core clock clk_core in func, mbist and shift | 117.5 MHz (8.51 ns) with 0.26 ns setup uncertainty and 5% OCV, shift at 40 ns | met in every mode and corner, slack 63 of 63, worst setup +0.253 ns | met, worst setup +0.795 ns |
| Hold | 50 ps uncertainty, every corner | +0.071 ns | +0.070 ns |
| Other clocks | DSP clock 25.53 ns, AFE line clock 22.64 ns, SPI clock 50 ns | met, slack 63 of 63 and clocks 27 of 27 | met |
| Port budgets | AFE 9.0 ns, DSP 11 ns in with 2 ns hold and 12 ns out into 10 pF, SPI 20 ns | met, sdc 31 of 31 and slack 63 of 63 | met |
| clk_core skew, slow corner, own script, routed | at most 0.45 ns (release 2.0 goal), limit 0.6 ns | 0.371 ns | 0.361 ns |
| clk_core mean insertion from the port, same | at most 2.2 ns (release 2.0 goal) | 2.182 ns | 2.190 ns |
| Core power, workload window (`core_power_mw`) | at most 55.0 mW (release 2.0 goal) | 44.21 mW | 44.24 mW |
| Clock network power (`clock_power_mw`) | at most 11.0 mW (release 2.0 goal) | 10.88 mW | 10.90 mW |
| Power in all, pads included | the workload's activity, annotated | 97.68 mW, 53.47 mW of it in the pads | 97.71 mW |
| Electrical limits, memory inputs and outputs included | Liberty and SDC limits, 64 fF on memory outputs | 28 of 28 | 28 of 28 |
| Static IR drop, worst rail | 1.6% at the workload (2%, 24 mV, at 1.25 times it) | 0.245% (2.94 mV, VSS) | 0.215% (2.58 mV, VSS) |
| AFE throughput (`bench_afe_msps`) | at least 44.16 MS/s | 44.162 MS/s | 44.162 MS/s |
| DSP throughput (`bench_dsp_msps`) | at least 32.768 MS/s | 32.769 MS/s | 32.769 MS/s |
| LMS step (`bench_lms_step_cycles`) | at most 12 core cycles | 8.02 cycles | 8.02 cycles |
| Die area | at most 8,294,400 um2 (2,880 um square) | 8,294,400 um2 | 8,294,400 um2 |
| Cells | ceiling of 64,000, twice the plan's 32,000 | 50,025 at synthesis, 48,197 by the size check (buffers and ties aside) | 50,025 at synthesis |
| Utilization | 54% of the area left by macros, halos and corner | 51.6% by the floorplan check | 51.7% |
| Routing, design rules, density after fill | no router marker, no waiver, the kit's density rules | routing 6 of 6, drc 4 of 4 (the own TM2.bR deck among them) | routing 6 of 6, drc 3 of 3 |
| The kit's extra rules on the top metals, slits among them | no marker outside the kit's cells (own check, the kit's deck) | 0 (1,032 in the kit's pad and bond pad cells, not counted) | 23: 11 Slt.c.TM1, 12 Slt.c.TM2 |
| TopMetal2 space beside wide lines (TM2.bR) | 5 um over runs of more than 50 um (own deck in the command's drc) | 0 | 3 |
| LVS | clean | 23 of 23 | 23 of 23 |
| MBIST on the final netlist | passes in simulation | gatesim 24 of 24 | gatesim 24 of 24 |
| Coverage | 90% of lines and branches | 98.7% and 97.9% | 98.7% and 97.9% |
| Mutants | the locked bars | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| Memory inputs under rst_n | no enable, write enable or address register with an asynchronous clear (own check) | 0 of 72 registers, the MBIST controller's 14 excused | 0 of 72 |
| Southwest corner | empty on all layers (own check of the GDS) | **open**: no cell, wire or supply shape, but 196,385 fill shapes | 196,748 fill shapes |

Release 3.0's top-metal figures were taken on its GDS rebuilt from its
commit, before the layout changed (run record *Release 3.1: the top metals
under the kit's slit and wide-line rules*, section 1).

## 2 Open items

The items below are open, each with its figure.

- The southwest corner carries the kit's fill on Activ, GatPoly and every
  metal (`signoff/pending`). Left empty, it covers 60.3% of the kit's
  800 um density window at (400, 400) um, which then reads 13.7% Activ and
  11.9 to 16.5% on Metal1 to Metal5 against a 25% minimum, and no fill
  outside the corner can raise it above 17.2% Activ and 22.9% Metal1
  (run record *Release 3.0: five mends on a new layout*, section 3). `scripts/gds_merge.py
  --empty-corner` builds the empty corner for the next revision.
- A control mutant survives runs 18 and 20: the reference store accepting samples
  while training is in reset (`rtl/train.sv`, line 348). The DSP interface
  already drops every reference sample of a port in reset, and the one
  sample the mutant keeps, taken one core cycle before the reset takes
  effect, lies within the specification's 5 cycles of reset latency, so no
  check at the pins can ask for it to be dropped (by reading the RTL, not
  simulated). Two mutants of
  the draw stay within the bars as before: the clear of port 1's transmit
  ring reader on its word-release pulse (`rtl/tx_ring_reader.sv`, line
  260), which no input sequence shows, and the scan output multiplexer's
  tie.
- The new tests leave out the end of LMS and the end after a stop in
  done_edges, a tap apply that replaces a pending one in the port's reset,
  a partial reference word followed by a reset of training, reference
  samples written while LMS runs, and the place of a TRAIN_MU write inside
  a step (run record *Release 3.0: five mends on a new layout*, section 5).
- The memory reset check excuses the MBIST controller's 14 registers on the
  logic that holds every functional request at 0 while MBIST runs, which it
  cannot prove itself. It reads only the enable, write enable, read enable
  and address pins.
- A write that sets TRAIN_CTRL.start and changes port is judged by the
  port before the write, so a start onto a port in soft reset begins
  training for one core cycle (Ovada-TDFE interface specification, section
  11.1).
- The bench's twelve runs took 73 s of simulation in run 20 (50 s in run
  18), over the 40 s at which the command notes that gatesim and mutants
  grow slow. This is a note, not a failed item.
- The kit's extra rules run only on the GDS's layers from Metal4 up
  (`make top-metal-drc`); those that read a lower layer, and the lower
  layers' own extra rules, are not run at this size. The check takes the
  kit's pad, bond pad, SRAM and standard cells as right and lists their
  1,032 markers (Pad.gR, Pad.kR).
- The own deck mends the kit's TM2.bR alone; other rules of the kit's main
  deck that measure a space to a derived layer were not examined for the
  same shielding.
- IR is judged from one feed point per supply pad, on one piece of its
  feed.
- The skew report at the clock tree stage (`make skew-cts`) gives no
  verdict, since its estimates lack the bond pad's 1.2 pF.
- An MBIST_DIAG element field taken one stage early cannot be told apart
  at the register.
- The design-rule ECO judges memory inputs on the route stage's extraction
  with a 16% margin, not on sign-off's.

Open against the plan, not sign-off items: 50,025 cells at synthesis
against the plan's estimate of 32,000, pin channels at 79.0% against 54%,
resampler rejection of 4.3 and 3.4 dB at 8.5 MHz for the AFE to make up
(Ovada-TDFE integration notes, section 11), and three memories not written
in the power window.

## 3 Building, testing and signing off

The flow reads the kit from `PDK_ROOT` (`/opt/pdk` in CI) and the OpenROAD
platform from `FLOW_HOME` (`/opt/orfs/flow`). Build results go to `build/`,
which may be a link to a folder elsewhere. The default thread counts, 12 for
synthesis, placement and the command and 8 for the back end, are those of
the signed-off databases. The commands are these.

| Command | What it does |
|---|---|
| `make views` | builds release 3.1 from synthesis through placement, spare cells, scan stitching, the clock tree stage, routing, the clock ECO and the design-rule ECO to the final views and GDS, and copies the hand-off set with its `SHA256SUMS` into `build/views` |
| `make signoff SIGNOFF_FLAGS=--release` | the whole sign-off from a clean checkout: `make views`, the bench patched under `build/bench`, the command on `signoff/ovada_tdfe.toml` with the release bars and a comparison with `runs/signoff.csv`, and the project's own checks (scan shift simulation, four-state reset and gate checks, the skew script with its bad-input test, region density, the floorplan and scan check, the congestion map and memory well checks with their tests, the memory-load report, the memory reset check, the corner check and the top-metal check of the GDS with their tests; the command's drc runs the own TM2.bR deck `rules/wide_metal_spacing.drc`) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the figures to `runs/signoff.csv` instead, in a run of its own |
| `.ci/run` | CI from a clean clone, which installs make, Python 3 and NumPy where missing, checks the tools, links `build` to a temporary folder and runs `make ci` |
| `make ci` | the test command: the command's lock, design, bench, coverage and mutant checks (with the extra testbench `tests/gating_tb.sv`), the flow through scan stitching with its equivalence proof, the command's early check of the constraints on the stitched layout, the memory reset check on the stitched netlist, the four-state gate check, and the tests of the memory reset check, the corner check, the top-metal check, the own TM2.bR deck, the floorplan check, the IR hot-spot script, the SRAM models against the kit's, the enable activity script and the gate check |
| `make clock-map`, `make ir-maps`, `make doc-picture`, `make feed-picture` | the clock distribution, IR, layout and pad feed pictures of the records and this page |

The testbench in `tb/` is the locked one of release 2.0;
`eco/release_2_1_tb.patch` and `eco/release_3_0_tb.patch` bring it to
releases 3.0 and 3.1 under `build/bench`. Release 2.1's metal-only ECO
(`eco/release_2_1_rtl.patch`, `eco/design.json`,
`signoff/ovada_tdfe_eco.toml`, `flow/eco_metal.tcl`,
`scripts/eco_spares.py`, `scripts/spare_map.py`,
`scripts/compare_gds_layers.py`), release 1.1's functional ECO
(`flow/eco.tcl`, `scripts/eco_cones.py`) and the proof of release 2.0's
gated RTL against release 1.1's (`baseline/`, `make equiv-gating`) stay in
the tree outside the build and CI, and run at commit `935601f` (`make
eco-views`, `make signoff`). The commands that rebuild each release are in
the Ovada-TDFE releases document.

CI (`.ci/run` from a clean clone with an empty HOME) passed at commit
`2217eee` in 29.4 minutes on 3 cores beside the release run.

## 4 Tools

The project needs the installed `signoff` command, which is the project's
sign-off. Only a run that ends `SIGNOFF PASS` is signed off. It also needs
the synthesis, layout, simulation and equivalence tools, OpenROAD, KLayout,
Verilator, Yosys, Python 3 with NumPy, and the IHP SG13G2 kit with its
OpenROAD platform. `tools/check_tools.sh` checks that they are on the path.
Tools of the flow (`tools/README.rst`) gives the tool versions in section 1
and which tool runs each step in section 2.

## 5 Documents and folders

- `doc/`: the releases (`releases.rst`), the interface specification, the integration notes, the plan and the design review
- `runs/`: the run table (`table.rst`), run records, report excerpts, `signoff.csv` and pictures
- `rtl/`, `tb/`, `model/`, `tests/`: RTL, testbench, bit-exact model and vectors, tests of the checks
- `constraints/`, `flow/`, `scripts/`, `rules/`, `tools/`: SDC by mode, layout stages, own checks, the own KLayout deck, tool commands
- `signoff/`: sign-off configurations, locked limits and the pending list
- `eco/`, `baseline/`: the bench patches of releases 2.1 and 3.0, release 2.1's RTL patch, and what rebuilds release 1.1's RTL for the gating proof
