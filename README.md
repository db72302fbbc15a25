# Ovada-TDFE

Ovada-TDFE is a two-port VDSL2 time-domain front-end chip in IHP SG13G2. It
sits between a central-office line card's analog front end (AFE) and its
vectoring DSP, and carries both ports' profile 8b streams: the transmit
cyclic extension with its raised-cosine overlap, 4:5 and 5:4 polyphase
resampling, an 8-tap receive equalizer per port, extension removal, and
training by averaging and sign-error LMS. The core runs at 117.5 MHz, the
AFE bus at the 44.16 MHz line clock and the SPI register port at 20 MHz. The
chip is one flat level, `ovada_tdfe`, on a 2,880 um die with 96 pads, eleven
single-port SRAMs and about 67,000 placed cells.

![Routed layout](doc/layout.png)

**The design is not signed off.** The whole sign-off run 3 passed every check
but three: one memory output over its capacitance limit, NWell spacing
markers inside the memories' areas, and the density check, which had not
ended when this README was written.

## Targets and results

The table holds each target of the specification against the latest
figures. The layout is that of commit `a68fa32`, which the outline freeze of
commit `b1eae74` reproduces exactly; the RTL is frozen at commit `536b67c`.
Sign-off figures come from the whole `signoff` run 3 on that layout
([runs/04_first_signoff.rst](runs/04_first_signoff.rst),
[runs/05_static_ir.rst](runs/05_static_ir.rst)); the run table is in
[runs/table.rst](runs/table.rst).

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 117.5 MHz (8.51 ns), 0.26 ns setup uncertainty, 5% OCV, slow corner | met in func, mbist and shift at every corner (63 of 63 slack items); flow's own extraction +0.950 ns | sign-off run 3 |
| Hold | 50 ps uncertainty, fast corner too | met at every corner; flow +0.051 ns | sign-off run 3 |
| Port budgets | AFE 9.0 ns; DSP 11 ns in, 2 ns hold, 12 ns out into 10 pF; SPI 20 ns | met (sdc 31 of 31, slack, clocks 27 of 27) | sign-off run 3 |
| Core skew | at most 0.6 ns | met (clocks check); 0.482 ns on the route of run 5 | sign-off run 3, skew report |
| Static IR drop | 2% at 1.25 times the workload, so 1.6% at it | 0.235% VDD (2.82 mV), 0.280% VSS (3.36 mV), twelve pads as sources | sign-off run 3 |
| AFE throughput | at least 44.16 MS/s | 44.162 MS/s | bench, workload run |
| DSP throughput | at least 32.768 MS/s | 32.769 MS/s | bench, workload run |
| LMS step | at most 12 core cycles | 7.98 cycles (8 at every length from 8 to 16) | bench, workload run |
| Cells | about 32,000 | 58,510 at synthesis, pads and memories included, at the shortest equalizer length of 8: **missed**, since a multiplier maps to about 1,225 cells | synthesis |
| Utilization | 54% of the area left by macros, halos and corner | placement sized at 54%; pin channels reach 70.5% after routing, other regions 23 to 59% | region report, run 3 layout |
| Die | about 2.8 mm | 2,880 um, 28 pad slots an edge | floorplan |
| Electrical | Liberty and SDC limits | one memory output at 65.87 fF against 64 fF: **open** | sign-off run 3 |
| Router and DRC | no marker, no waiver | router 0; deck: NW.b1 2,580 markers inside the memory areas: **open** | sign-off run 3 |
| LVS | clean | passed, 23 of 23 items | sign-off run 3 |
| Density | the kit's density rules after fill | not finished when this README was written | sign-off run 3 |
| MBIST on the final netlist | passes in simulation | passes (gatesim 22 of 22) | sign-off run 3 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | pass, pass | sign-off run 3 |

## What is closed and what is open

Closed: the RTL with its eleven memories, scan and clock gating; the
specification, model and testbench (11 runs, all passing, with the review
findings' cases); equivalence of the stitched and the final netlist with the
RTL; timing in every mode and corner; crossings; the supply grid fed from the
twelve core pads and its static IR; scan shift through all eight chains and
the four-state reset check on the final netlist; routing without router
markers, opens or shorts.

Open, each listed in `signoff/pending` with its figure:

- one tap-store output (`A_DOUT[46]`) over its 64 fF limit by 1.87 fF;
- 2,580 NW.b1 markers inside the memory areas, which the kit's memory GDS
  alone does not show;
- the density result of run 3, whose deck run had not ended when this
  README was written;
- the cell count, 58,510 against the planned 32,000 (an estimate of the plan,
  not a sign-off limit), and the pin channels' density of 70.5% against their
  54% budget.

## Building and testing

The test command that CI runs is `make ci` (through `.ci/run`): the sign-off
command's lock, design, bench and mutant checks, the flow through global
placement and scan stitching with its equivalence proof, the early sign-off
check of the constraints on the stitched layout, and the floorplan and scan
check with its bad-input test. `make signoff` rebuilds every stage from
synthesis to the GDS and the hand-off views (GDS, LEF, Liberty, netlist,
SPEF, SDC in `build/final` and `build/gds`) and runs the whole sign-off and
the project's own checks (scan shift simulation, four-state reset check,
skew, region density, floorplan). Build results go to `build/`, which may be
a link to a folder elsewhere.

The project needs the installed `signoff` command (the project's sign-off),
the synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), OpenROAD, KLayout, Verilator, Python 3
with NumPy, and the IHP SG13G2 kit with its OpenROAD platform.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | self-checking top-level testbench |
| `model/` | bit-exact Python model, shipped coefficients, vector generator |
| `tests/` | generated vectors (`tests/cases/`) and tests of the project's own checks |
| `constraints/` | SDC by mode: `func`, `shift`, `mbist` |
| `flow/` | layout stages from floorplan to final views |
| `scripts/` | the project's own checks and reports, GDS merge |
| `tools/` | tool commands, synthesis script and tool notes |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification, plan, design review, integration notes |
| `runs/` | run table and records |
