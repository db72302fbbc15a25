# Ovada-TDFE

Ovada-TDFE is a two-port VDSL2 time-domain front-end chip in IHP SG13G2. It
sits between a central-office line card's analog front end (AFE) and its
vectoring DSP, and carries both ports' profile 8b streams: the transmit
cyclic extension with its raised-cosine overlap, 4:5 and 5:4 polyphase
resampling, an 8-tap receive equalizer per port, extension removal, and
training by averaging and sign-error LMS. The core runs at 117.5 MHz, the
AFE bus at the 44.16 MHz line clock and the SPI register port at 20 MHz. The
chip is one flat level, `ovada_tdfe`, on a 2,880 um die with 96 pads, eleven
single-port SRAMs and 75,218 placed standard cells after routing.

![Routed layout](doc/layout.png)

**Release 1.0 is the design database of commit `fd8aa3c`, and it is
signed off: `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of that commit (sign-off run 6) ended `SIGNOFF PASS` at `ovada_tdfe`
with the release bars, 30 checks passed and the pending list empty.**
The plain whole run before it (sign-off run 5, `make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit `e18ac79`, whose
layout differs only by narrow Metal2 fill bars since dropped) also ended
`SIGNOFF PASS`. Later commits change only records and documents.

## Targets and results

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

## What is closed and what is open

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

Nothing stands in `signoff/pending`.

Not sign-off items, and open against the plan: the cell count (58,510 at
synthesis against the planned estimate of 32,000, with the plan corrected),
the pin channels at 79.3% against their 54% budget, and the resampler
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
command's lock, design, bench, coverage and mutant checks, the flow through
global placement and scan stitching with its equivalence proof, the early
sign-off check of the constraints on the stitched layout, the floorplan and
scan check with its bad-input test, and the test of the IR hot-spot
script. `make signoff` rebuilds every stage from synthesis to the GDS and
the hand-off views, runs the whole sign-off, and then the project's own
checks and reports: scan shift simulation, four-state reset check, skew,
region density, floorplan and scan check, congestion map, the memory well
check with its test, and the memory-load report. `make views` builds the
hand-off set in `build/views` ([doc/integration.rst](doc/integration.rst),
section 12). Build results go to `build/`, which may be a link to a folder
elsewhere.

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
| `tests/` | generated vectors (`tests/cases/`) and tests of the project's own checks |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist` |
| `flow/` | layout stages from floorplan to final views |
| `scripts/` | the project's own checks and reports, GDS merge and fill |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, design review, integration notes |
| `runs/` | run table, records, sign-off figures and excerpts |
