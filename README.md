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

**Release 1.0 is the design database of commit `6ad907b`, and the design is not signed off.** Later commits change only records and documents.
The last whole sign-off run, `make signoff` from a clean checkout of
commit `647eaa6` (sign-off run 4), ended `SIGNOFF FAIL` with 28 checks
passed and one failed, drc, on four rules. Three of them, global Metal2
density and four Metal2 and one Metal3 density windows, stand in
`signoff/pending`. The fourth, four GFil.d markers where the fill met the
seal ring's corners, was mended by commit `6ad907b`, whose only change to
the layout is that fill. A drc run of the command on the new GDS found no
front-end marker and no new back-end or well marker before it was stopped
in its density rules. No whole run was made at `6ad907b`.

## Targets and results

The table holds each target of the specification against the figures of
sign-off run 4, made from a clean checkout of commit `647eaa6`, whose
layout differs from the release's only in the fill at the die's four
corners ([runs/08_final_signoff.rst](runs/08_final_signoff.rst)). The
RTL is frozen at commit `536b67c`. The run table is in
[runs/table.rst](runs/table.rst), and `runs/signoff.csv` holds the run's
main figures for the command's record check.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns), 0.26 ns setup uncertainty, 5% OCV, slow corner | met in func, mbist and shift at every corner (slack 63 of 63), worst setup slack +0.929 ns (flow +0.839 ns) | sign-off run 4 |
| Hold | 50 ps uncertainty, fast corner too | met at every corner, worst hold slack +0.059 ns (flow +0.070 ns) | sign-off run 4 |
| Port budgets | AFE 9.0 ns; DSP 11 ns in, 2 ns hold, 12 ns out into 10 pF; SPI 20 ns | met (sdc 31 of 31, slack, clocks 27 of 27) | sign-off run 4 |
| Core skew | at most 0.6 ns | met (clocks 27 of 27); clk_core 0.558 ns at the slow corner over 8,513 registers | sign-off run 4, skew report |
| Electrical | Liberty and SDC limits, memory outputs 64 fF | met (28 of 28); largest memory read-data load 8.31 fF | sign-off run 4, memory-load report |
| Power | the workload's activity, annotated | 118.6 mW in all, 65.1 mW in the core, 53.5 mW in the pads; 100% of 263,784 pins annotated | sign-off run 4 |
| Static IR drop | 2% (24 mV) at 1.25 times the workload, so 1.6% at it | 0.268% VDD (3.21 mV), 0.273% VSS (3.28 mV) at 65.1 mW of core power, so 4.01 and 4.10 mV (0.33%, 0.34%) at 1.25 times it, fed from the twelve core pads alone | sign-off run 4 |
| AFE throughput | at least 44.16 MS/s | 44.162 MS/s | bench, workload run |
| DSP throughput | at least 32.768 MS/s | 32.769 MS/s | bench, workload run |
| LMS step | at most 12 core cycles | 8.02 cycles | bench, workload run |
| Die | at most 8,294,400 um2 (2,880 um square) | 8,294,400 um2 | floorplan, sign-off goals |
| Cells | about 32,000, an estimate of the plan | the plan's estimate corrected to 58,510 at synthesis (pads and memories included) at the shortest equalizer length of 8, because a 16x16 multiplier maps to about 1,225 cells; per-unit table in [doc/plan.rst](doc/plan.rst), section 2; nothing padded or cut | synthesis |
| Utilization | 54% of the area left by macros, halos and corner | 54.1% after routing (49.9% at placement); pin channels 79.3%, other regions 47 to 59% | floorplan check and region report, final layout |
| Router and DRC | no marker, no waiver | router 0; deck: four GFil.d markers at the die corners in run 4, mended by `6ad907b` (drc run on the new GDS: front end clean); the rest clean; NW.b1 inside the memories no longer counted by the command | sign-off run 4 |
| Density | the kit's density rules after fill | Activ 37.5%, GatPoly 19.1%, Metal1 38.7%, Metal3 to TopMetal2 pass; Metal2 32.75% against 35%, four Metal2 windows at 21.5 to 24.4% and one Metal3 window at 23.9% against 25%: **open** after three fills | sign-off run 4 |
| LVS | clean | passed, 23 of 23 items | sign-off run 4 |
| MBIST on the final netlist | passes in simulation | passes (gatesim 24 of 24), with the testbench's own memory models | sign-off run 4 |
| Coverage, mutants | 90% lines and branches; mutants at the locked bars | 98.6% of lines, 97.8% of branches; mutants 28 of 30 and 20 of 20 | sign-off run 4 |

## What is closed and what is open

Closed, each by sign-off run 4 or the project's own checks on the same
database: the RTL with its eleven memories, scan and clock gating; the
specification, model and testbench (12 runs, all passing); equivalence of
the stitched and final netlists with the RTL; timing in every mode and
corner; electrical limits, the memory outputs included; crossings; the
supply grid fed from the twelve core pads and its static IR; scan shift
through all eight chains and the four-state reset check on the final
netlist; routing without router markers, opens or shorts; the pad exits;
the hand-off views (`make views`); the memory read data captured at the
pin edges (largest load 8.31 fF); new tests for the
mutants that survived run 3, of which two still survive for the reasons in
[runs/08_final_signoff.rst](runs/08_final_signoff.rst), section 5;
coverage in CI.

Open, each listed in `signoff/pending` with its figure and cause:

- global Metal2 density, 32.75% against 35% (M2.j), after three fills;
- four 800 um windows of Metal2 at 21.5 to 24.4% and one of Metal3 at
  23.9%, against 25% (M2Fil.h, M3Fil.h), all over the densest logic of the
  middle column and the south band.

Also open: the GFil.d fix of commit `6ad907b` is checked by the kit's rules
on clips of the four corners and by the command's front-end deck, but not
yet by a whole run.

Not sign-off items, and open against the plan: the cell count (58,510 at
synthesis against the planned estimate of 32,000, with the plan corrected),
the pin channels at 79.3% against their 54% budget, and the resampler
rejection of 4.3 and 3.4 dB at 8.5 MHz, which the AFE must make up
([doc/integration.rst](doc/integration.rst), section 11). In the power
window three memories are read but not written (the two average stores and
the second reference memory), for the reasons given in the plan, section
9.3.

`signoff run --release` was not run, because items stand in the pending
list, and the release bars allow none: it would fail on M2.j, M2Fil.h and
M3Fil.h. Its other bars are those of run 4 (the kit's extra rules are left
out at this size either way).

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
