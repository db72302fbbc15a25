# Ovada-TDFE

Ovada-TDFE is a two-port VDSL2 time-domain front-end chip in IHP SG13G2. It
sits between a central-office line card's analog front end (AFE) and its
vectoring DSP, and carries both ports' profile 8b streams: the transmit
cyclic extension with its raised-cosine overlap, 4:5 and 5:4 polyphase
resampling, an 8-tap receive equalizer per port, extension removal, and
training by averaging and sign-error LMS. The core runs at 117.5 MHz, the
AFE bus at the 44.16 MHz line clock and the SPI register port at 20 MHz. The
chip is one flat level, `ovada_tdfe`, on a 2,880 um die with 96 pads, eleven
single-port SRAMs. Release 1.1 adds MBIST first-failure diagnosis
(register MBIST_DIAG) as an ECO on the routed release 1.0 database.
Release 2.0, on the main line, is a new base with release 1.1's function
that gates the datapath clocks by their load conditions and replaces the
stock clock tree with a planned distribution, to recover power. The
picture is release 2.0's routed layout of sign-off run 14.

![Routed layout](doc/layout.png)

**Release 1.0 is the design database of commit `fd8aa3c`, and it is
signed off: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of that commit (sign-off run 6) ended `SIGNOFF PASS` at `ovada_tdfe`
with the release bars, 30 checks passed and the pending list empty.**
Later commits leave release 1.0's database as it was: a clean checkout of
commit `6dcda41` rebuilt its routed DEF byte for byte, and sign-off run 8
there ended `SIGNOFF PASS` at `ovada_tdfe` with the release bars again,
every recorded figure equal to run 5's (record 20 of 20).

**Release 1.1 is the ECO of commit `6dcda41` on that database, and it is
signed off: one `make signoff SIGNOFF_FLAGS=--release` from a clean
checkout of that commit (sign-off run 8) rebuilt release 1.0 and the ECO,
ended `SIGNOFF PASS` at `ovada_tdfe` (30 checks passed) and then at
`ovada_tdfe_eco` (31 checks passed, the frozen check included), both with
the release bars and the pending list empty, and the project's own checks
passed on both databases.** The ECO's configuration
(`signoff/ovada_tdfe_eco.toml` at that commit) holds the same locked
limits with a frozen table and the ECO's own goals; its figures equal
those recorded by sign-off run 7 (commit `1ec41b7`, the same routed DEF).

**Release 2.0 is the design database of commit `43e8af3`, with the
core clock sized on the routed database, and it is signed off: `make
signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit
(sign-off run 15) ended `SIGNOFF PASS` at `ovada_tdfe` with the release
bars, 30 checks passed (record 21 of 21) and the pending list empty, and
the project's own checks passed in the same `make signoff` (exit 0).**
Its routed DEF equals that of sign-off run 14 (`make signoff
SIGNOFF_FLAGS=--record` at commit `ba53cea`, which wrote the recorded
figures), since the commit after it changed only documents. Both release 2.0
goals of the command are met: the core draws 43.82 mW under the power
virus against 55.0 mW (65.5 mW in release 1.1) and the clock network
10.38 mW against 11.0 mW (15.68 mW). The project's own skew script now
meets both of its goals on the routed layout at the slow corner: 0.381 ns
of skew against 0.45 ns and 2.186 ns of mean insertion against 2.2 ns.
The first signed-off database of release 2.0, commit `026be52` (sign-off
run 13), missed them (0.545 and 2.401 ns) and is replaced.

## Release 2.0

Release 2.0 keeps release 1.1's function, outline, pads and pin order,
macro placement, supply grid, modes, scan plan and every limit. The table
holds its goals and the specification's targets that moved, against
sign-off run 14 at commit `ba53cea`
([runs/13_routed_clock_eco.rst](runs/13_routed_clock_eco.rst),
excerpt in [runs/signoff14_report.txt](runs/signoff14_report.txt)),
whose figures the release run 15 at commit `43e8af3` gave again on the
same routed DEF (excerpt in
[runs/signoff15_report.txt](runs/signoff15_report.txt)), and release
1.1's run 8.

| Target or goal | Bound | Release 1.1 (run 8) | Release 2.0 (run 14) | Met |
|---|---|---|---|---|
| Core power, workload window (`power_mw - pad_power_mw`) | at most 55.0 mW | 65.5 mW | 43.82 mW | yes |
| Clock network power (`clock_power_mw`) | at most 11.0 mW | 15.68 mW | 10.38 mW | yes |
| clk_core skew, slow corner, own script, routed | at most 0.45 ns (limit 0.6) | 0.561 ns | 0.381 ns (0.180 at the fast corner) | yes |
| clk_core mean insertion from the port, slow corner, own script, routed | at most 2.2 ns | 3.245 ns | 2.186 ns | yes |
| Cell levels from the clock pad to the core registers | none | 17 to 20 | 8 to 11 (13 and 14 behind the test clock multiplexers) | |
| Setup, every mode and corner | met | +0.922 ns | +0.185 ns (slack 63 of 63) | yes |
| Hold, every mode and corner | met | +0.058 ns | +0.069 ns | yes |
| Electrical limits, memory inputs included | met | 28 of 28 | 28 of 28 | yes |
| Power in all, pads included | the workload's activity | 119.0 mW | 97.29 mW (pads 53.47 mW) | |
| Sequential and combinational power | none | 36.89 and 10.22 mW | 20.88 and 10.23 mW | |
| Static IR drop, worst rail | 1.6% at the workload | 0.275% (3.30 mV) | 0.205% (2.46 mV, VSS) | yes |
| Cells at synthesis, pads and memories included | an estimate | 58,752 | 50,040 (252 clock gates, 363 with copies) | |
| Standard-cell area, placed cells | 54% planned | 1.196 mm2 | 1.149 mm2, 69,456 cells | |
| Design rules, LVS | clean | drc 3 of 3, lvs 23 of 23 | drc 3 of 3, lvs 23 of 23 | yes |
| MBIST on the final netlist | passes | gatesim 24 of 24 | gatesim 24 of 24 | yes |
| RTL read by the sign-off reader | passes | rtl 7 of 7 | rtl 7 of 7 | yes |

The gated RTL is proved equal to release 1.1's register by register, with
the gates read as enables (`make equiv-gating`, in CI). The locked
testbench alone meets the mutant bars (27 of 30, 19 of 20 controls), and
an extra testbench of line clock stalls catches one more survivor. Spare
cells (88 groups of 13, 1,144 cells) are spread over the core for
metal-only changes. A design-rule ECO on the routed database
(`flow/drv_eco.tcl`, `make drv-eco`) buffers any memory input that the
route stage's extraction leaves above 0.50 ns of slew, 16% inside its
limit, and any pin over a limit; sign-off run 10 had failed one such
input. A clock ECO before it (`flow/clock_eco.tcl`,
`make clock-eco`) sizes the regional drivers, free leaves, the tree
builder's upper cells and the middle buffers behind gates again on the
router's extraction, each region as early as the skew goal allows. The plan gives the analysis, the gating and the distribution
([doc/plan.rst](doc/plan.rst), section 11), and the design review its
findings ([doc/design_review.rst](doc/design_review.rst), section 4,
G1 to G20). The IR maps of both releases at the same scale are
`runs/ir_*_release_1_1.png` and `runs/ir_*_release_2_0.png` (run 14), and
the clock distribution's picture is
[runs/clock_distribution.png](runs/clock_distribution.png).

## Targets and results of releases 1.0 and 1.1

The table holds each target of the specification against the figures of
sign-off run 6, the release run, made from a clean checkout of commit
`fd8aa3c` ([runs/09_fourth_fill_and_release.rst](runs/09_fourth_fill_and_release.rst)).
Its layout equals that of run 4 ([runs/08_final_signoff.rst](runs/08_final_signoff.rst))
but for the fill, and every figure of the command's report but the drc
check's came out as in runs 4 and 5. The RTL is frozen at commit
`536b67c`. The run table is in [runs/table.rst](runs/table.rst), the
run's check lines in [runs/signoff6_report.txt](runs/signoff6_report.txt),
and `runs/signoff.csv` holds the main figures, written by run 5 and
matched by run 6's record check.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns), 0.26 ns setup uncertainty, 5% OCV, slow corner | met in func, mbist and shift at every corner (slack 63 of 63), worst setup slack +0.929 ns (flow +0.839 ns) | sign-off run 6 |
| Hold | 50 ps uncertainty, fast corner too | met at every corner, worst hold slack +0.059 ns (flow +0.070 ns) | sign-off run 6 |
| Port budgets | AFE 9.0 ns; DSP 11 ns in, 2 ns hold, 12 ns out into 10 pF; SPI 20 ns | met (sdc 31 of 31, slack, clocks 27 of 27) | sign-off run 6 |
| Core skew | at most 0.6 ns | met (clocks 27 of 27); clk_core 0.558 ns at the slow corner over 8,513 registers | sign-off run 6, skew report |
| Electrical | Liberty and SDC limits, memory outputs 64 fF | met (28 of 28); largest memory read-data load 8.31 fF | sign-off run 6, memory-load report |
| Power | the workload's activity, annotated | 118.6 mW in all, 65.1 mW in the core, 53.5 mW in the pads; 100% of 263,784 pins annotated | sign-off run 6 |
| Static IR drop | 2% (24 mV) at 1.25 times the workload, so 1.6% at it | 0.268% VDD (3.21 mV), 0.273% VSS (3.28 mV) at 65.1 mW of core power, so 4.01 and 4.10 mV (0.33%, 0.34%) at 1.25 times it, fed from the twelve core pads alone | sign-off run 6 |
| AFE throughput | at least 44.16 MS/s | 44.162 MS/s | bench, workload run |
| DSP throughput | at least 32.768 MS/s | 32.769 MS/s | bench, workload run |
| LMS step | at most 12 core cycles | 8.02 cycles | bench, workload run |
| Die | at most 8,294,400 um2 (2,880 um square) | 8,294,400 um2 | floorplan, sign-off goals |
| Cells | about 32,000, an estimate of the plan | the plan's estimate corrected to 58,510 at synthesis (pads and memories included) at the shortest equalizer length of 8, because a 16x16 multiplier maps to about 1,225 cells; per-unit table in [doc/plan.rst](doc/plan.rst), section 2; nothing padded or cut | synthesis |
| Utilization | 54% of the area left by macros, halos and corner | 54.1% after routing (49.9% at placement); pin channels 79.3%, other regions 47 to 59% | floorplan check and region report, final layout |
| Router and DRC | no marker, no waiver | router 0; drc 3 of 3, no marker counted; the command does not look inside the kit's pad, memory and bond pad cells, and the kit's back-end tables on the whole GDS found no fill, metal or via marker there; the kit's extra rules are not run at this size | sign-off run 6; kit deck, run record 9 |
| Density | the kit's density rules after fill | all pass: Activ 37.5%, GatPoly 19.1%, Metal1 38.7%, Metal2 48.3%, Metal3 52.8%, Metal4 51.1%, Metal5 52.8%, TopMetal1 46.5%, TopMetal2 41.0%; no 800 um window under 25% or over 75% | sign-off run 6 |
| LVS | clean | passed, 23 of 23 items | sign-off run 6 |
| MBIST on the final netlist | passes in simulation | passes (gatesim 24 of 24), with the testbench's own memory models | sign-off run 6 |
| Coverage, mutants | 90% lines and branches; mutants at the locked bars | 98.6% of lines, 97.8% of branches; mutants 28 of 30 and 20 of 20 | sign-off run 6 |

Release 1.1 is held to the same targets and to the ECO's own goals, set
from its plan before its first run. The table gives the figures of
sign-off runs 7 and 8, which are equal, where they differ from release
1.0's, and the ECO's goals
([runs/10_release_1_1_eco.rst](runs/10_release_1_1_eco.rst), excerpts in
[runs/signoff7_eco_report.txt](runs/signoff7_eco_report.txt) and
[runs/signoff8_report.txt](runs/signoff8_report.txt)). Every other row
above holds for release 1.1 with the same figure, in run 8 as well.

| Target | Specification or goal | Release 1.1 result | Source |
|---|---|---|---|
| Core clock | as above | met (slack 63 of 63), worst setup slack +0.922 ns | sign-off runs 7, 8 |
| Hold | as above | met, worst hold slack +0.058 ns | sign-off runs 7, 8 |
| Core skew | at most 0.6 ns | clk_core 0.561 ns slow, 0.237 ns fast, over 8,569 registers (clocks 27 of 27) | sign-off runs 7, 8, skew report |
| Power | the workload's activity | 119.0 mW in all, 53.5 mW in the pads | sign-off runs 7, 8 |
| Static IR drop | 1.6% at the workload | 0.272% VDD (3.26 mV), 0.275% VSS (3.30 mV) | sign-off runs 7, 8 |
| Frozen release | ports, pins, pin order, outline, placement, clock tree kept | 7 of 7; 258 swept cells and 56 registers with 8 leaf buffers listed by name | sign-off runs 7, 8 |
| Cells added | at most 600 (ECO goal) | 373, of them 56 registers, 8 leaf buffers and 229 copied gates | sign-off runs 7, 8 |
| Cells removed | at most 400 (ECO goal) | 258 | sign-off runs 7, 8 |
| Start cells moved | none (ECO goal) | 0 | sign-off runs 7, 8 |
| Nets rerouted | at most 1,200 (ECO goal) | 1,192 | sign-off runs 7, 8 |
| Equivalence | final netlist against the patched RTL's synthesis and the RTL | equiv 6 of 6, rtl 7 of 7 | sign-off runs 7, 8 |
| MBIST on the final netlist | passes, with MBIST_DIAG | passes (gatesim 24 of 24), the diagnosis test included | sign-off runs 7, 8 |
| Coverage, mutants | 90%; the locked bars | 98.6% of lines, 97.8% of branches of the patched RTL; mutants 28 of 30 and 20 of 20 | sign-off runs 7, 8 |
| Scan | every new flop a scan flop on a chain | all 56 in chain 4 (1,201 flops); shift simulation passes on all eight chains | scan shift report |

## What is closed and what is open

Closed for release 2.0 by sign-off run 15 (the release run at commit
`43e8af3`, with the release bars) and run 14 (the record run at commit
`ba53cea`, on the same routed DEF), each with the project's own checks
in the same `make signoff`: the
fold of release 1.1 into the main line, with the routed DEFs of releases
1.0 and 1.1 rebuilt byte for byte from commit `6dcda41`; the activity
analysis and the plan; the gated RTL with its equivalence proof against
release 1.1, the locked testbench, coverage, mutants and the four-state
gate check; the planned clock distribution with its floorplan rule and
fanout guard; the clock ECO and the design-rule ECO on the routed
database; spare cells; both release 2.0 goals of the command (core power
and clock network) and both goals of the project's skew script on the
routed layout; timing in every mode and corner, electrical limits,
crossings, clocks, power, static IR, routing, design rules, LVS, MBIST on
the final netlist; scan shift through all eight chains, the four-state
reset check, region density, the floorplan check and the memory well
check on the routed layout. CI (`.ci/run` from a clean clone with an
empty HOME) passed at commit `172a579` in 6.4 minutes with the default
thread counts, at commit `43e8af3` in 14.5 minutes on 3 cores
beside the release run, at commit `ba53cea` in 30.2 minutes on 3 cores
beside a sign-off run, and at commit `4eda2a4` in 13.4 minutes with the
default thread counts.

Open for release 2.0, each with its figure:

- the clock tree stage's skew report (`make skew-cts`) gives its figures
  on a global route without a verdict (0.530 ns and 1.956 ns in run 14),
  because neither estimate there holds the bond pad's 1.2 pF on the clock
  port, and the global route read the AFE region 0.4 ns slower than
  routed; the goals are judged on the routed layout only
  ([runs/13_routed_clock_eco.rst](runs/13_routed_clock_eco.rst)). The
  mean insertion meets its goal by 0.014 ns.
- three mutants that the locked testbench does not catch, within the
  bars: port 1's receive alignment index (`u_rx_align1.out_index[8]`),
  since the bench trains port 0 only; the clear of port 1's transmit ring
  reader on its word-release pulse (`rtl/tx_ring_reader.sv`, line 260),
  which no input sequence shows, since the ring writer reloads its count
  on the second cycle of every clear (run record, section 4); and the scan
  output multiplexer's tie of release 1.0
  ([runs/08_final_signoff.rst](runs/08_final_signoff.rst), section 5).
- the bench's twelve runs took 57 s of simulation in CI at commit
  `2d36341` (81 s before the packed arrays), over the 40 s after which the
  command notes that gate-level simulation and mutants grow slow.
- the test that the gating proof fails on a bad copy takes ten minutes
  and is run by hand (`make test-equiv-gating`), not in CI.
- the design-rule ECO judges memory inputs on the route stage's own
  extraction with a 16% margin, not on sign-off's extraction.

Closed by sign-off run 6 and the project's own checks on the same
database: the RTL with its eleven memories, scan and clock gating; the
specification, model and testbench (12 runs, all passing); equivalence of
the stitched and final netlists with the RTL; timing in every mode and
corner; electrical limits, the memory outputs included; crossings; the
supply grid fed from the twelve core pads and its static IR; scan shift
through all eight chains and the four-state reset check on the final
netlist; routing without router markers, opens or shorts; design rules
and density after the fourth fill; LVS; the pad exits; the hand-off views
(`make views`); the memory read data captured at the pin edges (largest
load 8.31 fF); the memory well check (11 of 11 at no marker); coverage in
CI. Two mutants of the draw survive, for the reasons in
[runs/08_final_signoff.rst](runs/08_final_signoff.rst), section 5, within
the locked bars.

Closed for release 1.1 by sign-off run 8 and the project's own checks in
the same clean checkout: MBIST_DIAG specified (interface specification,
section 7.8; integration notes, section 9.4), modelled in the bench and
tested in elements 1 to 5, at the ends of elements, on ties and after
resets; the bench's SRAM model shown equal to the kit's over 40,000 random
cycles; the thread defaults that rebuild release 1.0 byte for byte; the
ECO as a script on release 1.0's routed database with its frozen table,
goals, equivalence, timing, IR, DRC and LVS; both configurations signed
off by one `make signoff`; CI with coverage and mutants on the ECO
(`.ci/run` from a clean clone with an empty HOME passed at commit
`c28aef8` in 14 minutes on 7 cores, at commit `6dcda41` in 29 minutes
on 3 cores beside a layout build and sign-off run, and at commit `b0311d7`
in 13.7 minutes with the default thread counts). At commit `6dcda41`
nothing stood in `signoff/pending`.

Open for release 1.1: the bench's twelve runs took 42 s of simulation on release 1.0 and
48 s on the ECO in sign-off run 8, over the 40 s after which the command
notes that gate-level simulation and mutants grow slow (a note, not a
failed item); further tests must take time from other runs. An element
field taken one stage early in the capture cannot be told apart at the
register, since every element's last read is followed by its write in
the same element and element 5 ends the run
([runs/10_release_1_1_eco.rst](runs/10_release_1_1_eco.rst), section 7).

Not sign-off items, and open against the plan: the cell count (58,510 at
synthesis in release 1.0 and 49,983 in release 2.0, against the planned
estimate of 32,000, with the plan corrected), the pin channels at 79.3%
(81.1% in release 2.0) against their 54% budget, and the resampler
rejection of 4.3 and 3.4 dB at 8.5 MHz, which the AFE must make up
([doc/integration.rst](doc/integration.rst), section 11). In the power
window three memories are read but not written (the two average stores and
the second reference memory), for the reasons given in the plan, section
9.3. The command runs the kit's design rules without its extra rules at
this size, and does not check inside the kit's cells; a direct run of the
kit's full deck on the chip GDS had not ended after four hours
([runs/09_fourth_fill_and_release.rst](runs/09_fourth_fill_and_release.rst),
section 8).

## Building and testing

The test command that CI runs is `make ci` (through `.ci/run`): the sign-off
command's lock, design, bench, coverage and mutant checks on the main
line (the extra testbench `tests/gating_tb.sv` included), the flow through
global placement, spare cells and scan stitching with its equivalence
proof, the proof of the gated RTL against release 1.1's
(`make equiv-gating`), the early sign-off check of the constraints on the
stitched layout, the floorplan and scan check with its bad-input test, the
test of the IR hot-spot script, the comparison of the testbench's SRAM
models with the kit's behavioural models with its bad-input test, the test
of the enable activity script, and the four-state gate check with its
test.

The whole sign-off of the main line is

    make signoff SIGNOFF_FLAGS=--release

from a clean checkout, with the default thread counts (12 for synthesis,
placement and the command, 8 for the back end). It builds the design from
synthesis through the route stage and the design-rule ECO on the routed
database (`make drv-eco`) to the GDS and the hand-off views (`make views`, into
`build/views`), runs the command on `signoff/ovada_tdfe.toml`, and then the
project's own checks: scan shift simulation, four-state reset and gate
checks, the skew script at the clock tree stage and on the routed layout
with its bad-input test, region density, floorplan and scan check,
congestion map, the memory well check with its test, and the memory-load
report. `make clock-map` and `make ir-maps` draw the pictures of the run
record from the routed layout and the run's voltage files. `--release` applies the
release bars and compares the figures with those in `runs/signoff.csv`;
`SIGNOFF_FLAGS=--record`, in a run of its own, writes them there instead
(the command refuses both in one run). Build results go to `build/`, which
may be a link to a folder elsewhere.

### Releases 1.0 and 1.1

Releases 1.0 and 1.1 are built from commit `6dcda41`, where release 1.1
is still an ECO on release 1.0's routed database:

    git checkout 6dcda41
    make route                              # release 1.0, build/route/ovada_tdfe.def
    make eco-route                          # release 1.1, build/eco/route/ovada_tdfe.def
    make signoff SIGNOFF_FLAGS=--release    # both, with their sign-off (sign-off run 8)

with the default thread counts. A clean checkout of that commit rebuilt
both routed DEFs on 2026-12-21 in 8 minutes, and each equals, byte for
byte, the DEF that sign-off run 8 signed off:

| Release | Routed DEF | SHA-256 |
|---|---|---|
| 1.0 | `build/route/ovada_tdfe.def` | `9e6526b2823757aed7262749e575c0f399ebdec53a9c2d13c8e1c750a74c462c` |
| 1.1 | `build/eco/route/ovada_tdfe.def` | `b324c01013c49b64d2dce2ac054ceded30fbed56c6bbb4fc7f8f2c70a22e4a93` |

Equal DEFs show that the committed RTL, constraints and scripts, with the
tool versions of [tools/README.rst](tools/README.rst) and those thread
counts, still give the signed-off netlist, placement, clock trees and
routing. Such a rebuild does not repeat the sign-off. It does not compare
the GDS, its fill or the hand-off views, and another thread count or tool
version gives a different layout, which would need a sign-off of its own.

### Functional ECO

A functional change on a routed base is made as release 1.1 was made on
release 1.0. The patches (for `patch -p1`, against `rtl/` and `tb/`) go in
a folder, and

    make eco-route ECO_BASE=<base build> ECO_PATCH_DIR=<patch folder>

applies them to copies under `build/eco/src`, synthesizes the patched RTL,
writes the database edit with `scripts/eco_cones.py` and applies it to the
base's routed database (the design-rule ECO's, `ECO_BASE_ROUTED`, which
defaults to `<base build>/drv_eco`) with `flow/eco.tcl`. `make eco-frozen-list-write`
writes the frozen table for the ECO's configuration (`ECO_CONFIG`,
`ECO_FROZEN`), and `make eco-views eco-signoff-run` and the `eco-*` checks
sign it off ([doc/plan.rst](doc/plan.rst), section 11.7).

The project needs the installed `signoff` command, which is the project's
sign-off; only its SIGNOFF PASS is signed off. It also needs the synthesis,
layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 kit with its OpenROAD platform.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | self-checking top-level testbench and its memory models |
| `model/` | bit-exact Python model, shipped coefficients, vector generator |
| `tests/` | generated vectors (`tests/cases/`), the extra testbench and tests of the project's own checks |
| `baseline/` | reverse patch and sums that rebuild release 1.1's RTL for the gating proof |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist` |
| `flow/` | layout stages from floorplan to final views |
| `scripts/` | the project's own checks and reports, GDS merge and fill |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, design review, integration notes |
| `runs/` | run table, records, sign-off figures and excerpts |
