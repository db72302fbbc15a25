# Ovada-TDFE

Ovada-TDFE is a two-port VDSL2 time-domain front-end chip in IHP SG13G2. It
sits between a central-office line card's analog front end (AFE) and its
vectoring DSP, and carries both ports' profile 8b streams. It adds the
transmit cyclic extension with its raised-cosine overlap, resamples by 4:5
and 5:4 in polyphase filters, equalizes each received port with 8 taps,
removes the extension and trains the equalizer by averaging and sign-error
LMS. The core runs at 117.5 MHz, the AFE bus at 44.16 MHz and the SPI port
at 20 MHz, on one flat level, `ovada_tdfe`, a 2,880 um square die with 96
pads and eleven single-port SRAMs. Release 2.0
carries release 1.1's MBIST first-failure diagnosis, gates the datapath
clocks by their load conditions and drives them from a planned clock
distribution. Release 2.1 is a metal-only revision of release 2.0, made on
24 of its spare cells. It holds TRAIN_CTRL.port while training runs, flags a
held port change in STATUS bit 10 (train_ctrl_held), adds the REVISION
register at 0x23, which reads 0x0201, and sets train_done on a stop, which
earlier releases did not (Ovada-TDFE interface specification, sections 7.3,
7.4, 7.9 and 11.1). The picture is release 2.0's routed layout from
sign-off run 14, which release 2.1 changes only in the wires of 118 nets
(runs/eco_spares.png shows them).

![Routed layout](doc/layout.png)

**Release 2.1 is commit `935601f`, signed off by sign-off run 17.** Run
17, `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that
commit, rebuilt both routed DEFs byte for byte and ended `SIGNOFF PASS
ovada_tdfe: 30 passed` and `SIGNOFF PASS ovada_tdfe_eco: 31 passed` with
the release bars, record 21 of 21 on each, the pending list empty and every
own check passing on both layouts (make exit 0, 95 minutes). Release 2.1's
figures below are those of sign-off run 16 (`--record` at commit
`30e8310`), which run 17 gave again. Release 2.0 is commit `43e8af3`,
signed off by sign-off run 15. Each release, its sign-off run, its figures
and its routed DEF's SHA-256 are given in the Ovada-TDFE releases document.

## 1 Targets and goals

Every target of the specification (`signoff/ovada_tdfe.limits.toml`) and
every goal of the current release follow, release 2.1's figures beside
release 2.0's from run 14, which run 15 gave again.

| Target or goal | Bound | Release 2.1 (run 16) | Release 2.0 (run 14) |
|---|---|---|---|
| Core clock clk_core in func, mbist and shift | 117.5 MHz (8.51 ns) with 0.26 ns setup uncertainty and 5% OCV, shift at 40 ns | met in every mode and corner, slack 63 of 63, worst setup +0.169 ns | met in every mode and corner, slack 63 of 63, worst setup +0.185 ns |
| Hold | 50 ps uncertainty, every corner | +0.069 ns | +0.069 ns |
| Other clocks | DSP clock 25.53 ns, AFE line clock 22.64 ns, SPI clock 50 ns | met, slack 63 of 63 and clocks 27 of 27 | met, slack 63 of 63 and clocks 27 of 27 |
| Port budgets | AFE 9.0 ns, DSP 11 ns in with 2 ns hold and 12 ns out into 10 pF, SPI 20 ns | met, sdc 31 of 31 and slack 63 of 63 | met, sdc 31 of 31 and slack 63 of 63 |
| clk_core skew, slow corner, own script, routed | at most 0.45 ns (release 2.0 goal), limit 0.6 ns | 0.381 ns (0.180 ns at the fast corner) | 0.381 ns (0.180 ns at the fast corner) |
| clk_core mean insertion from the port, same | at most 2.2 ns (release 2.0 goal) | 2.186 ns | 2.186 ns |
| Core power, workload window (`core_power_mw`) | at most 55.0 mW (release 2.0 goal) | 43.82 mW | 43.82 mW |
| Clock network power (`clock_power_mw`) | at most 11.0 mW (release 2.0 goal) | 10.39 mW | 10.38 mW |
| Power in all, pads included | the workload's activity, annotated | 97.29 mW, 53.47 mW of it in the pads | 97.29 mW, 53.47 mW of it in the pads |
| Electrical limits, memory inputs and outputs included | Liberty and SDC limits, 64 fF on memory outputs | 28 of 28 | 28 of 28 |
| Static IR drop, worst rail | 1.6% at the workload (2%, 24 mV, at 1.25 times it) | 0.205% (2.46 mV, VSS) | 0.205% (2.46 mV, VSS) |
| AFE throughput (`bench_afe_msps`) | at least 44.16 MS/s | 44.162 MS/s | 44.162 MS/s |
| DSP throughput (`bench_dsp_msps`) | at least 32.768 MS/s | 32.769 MS/s | 32.769 MS/s |
| LMS step (`bench_lms_step_cycles`) | at most 12 core cycles | 8.02 cycles | 8.02 cycles |
| Die area | at most 8,294,400 um2 (2,880 um square) | 8,294,400 um2 | 8,294,400 um2 |
| Cells | ceiling of 64,000, twice the plan's 32,000 | 49,989 at synthesis of the patched RTL, 69,456 placed (no cell added) | 50,040 at synthesis, 69,456 placed |
| Utilization | 54% of the area left by macros, halos and corner | 52.1% by the floorplan check on run 16's build (same cells and places) | 52.2% (run 12), 1.149 mm2 of standard cells |
| Routing, design rules, density after fill | no router marker, no waiver, the kit's density rules | routing 6 of 6, drc 3 of 3 | routing 6 of 6, drc 3 of 3 |
| LVS | clean | 23 of 23 | 23 of 23 |
| MBIST on the final netlist | passes in simulation | gatesim 24 of 24 | gatesim 24 of 24 |
| Coverage | 90% of lines and branches | 98.7% and 97.7% | 98.7% and 97.7% (run 12, the same RTL) |
| Mutants | the locked bars | 28 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Cells added, removed, moved and resized (release 2.1 goals) | 0 of each | 0, 0, 0 and 0 | n/a |
| Nets rerouted, release 2.1 goal | at most the plan's count, 128 (64 touched and as many for the router's shifts) | 118 | n/a |
| Frozen release 2.0 database | base layers, clock tree, pins, pin order and outline kept | frozen 9 of 9, 0 changes | n/a |

## 2 Open items

The items below are open, each with its figure. Those of release 2.1
come first.

- Release 2.1's goal on rerouted nets was 60 in the first plan, for a patch
  of 14 spares and 42 touched nets. The train_done repair grew the patch to
  24 spares and 64 nets, and the plan was written again with 128 before
  sign-off run 16, which rerouted 118. The router moves release wires
  beside the new pins (54 nets in run 16), and none of three ways to keep
  them held (runs/14_release_2_1.rst, section 2).
- The training controller's done flag takes a cone of seven spare gates,
  since no smaller form of release nets met its function on both random
  draws. The patch forms rest on random words, and the command's
  equivalence and RTL checks prove the result.
- Two cases of the plan cannot be made at the SPI pins and are not covered:
  a W1C of bit 10 in the same core cycle as a new set, which needs two
  register writes in one cycle, and a port write in the first cycle after
  train_busy falls (the bench reaches the third).
- Two mutants of the revision's RTL stay within the bars: the clear of port
  1's transmit ring reader on its word-release pulse
  (`rtl/tx_ring_reader.sv`, line 260), which no input sequence shows, and
  the scan output multiplexer's tie. The release 2.1 bench kills port 1's
  alignment index mutant with a short port 1 training.
- Release 2.1's bench took 38.1 s of simulation in run 16.

- The skew report at the clock tree stage (`make skew-cts`, 0.530 and
  1.956 ns in run 14) gives no verdict, since its estimates lack the bond
  pad's 1.2 pF; the goals are judged routed, and the mean insertion meets
  its goal by 0.014 ns.
- The locked bench misses three mutants of release 2.0's RTL within the
  bars: the two above and port 1's alignment index.
- An MBIST_DIAG element field taken one stage early cannot be told apart
  at the register.
- The gating proof's bad-copy test takes ten minutes and runs by hand
  (`make test-equiv-gating`), not in CI.
- The design-rule ECO judges memory inputs on the route stage's extraction
  with a 16% margin, not on sign-off's.

Open against the plan, not sign-off items: 50,040 cells at synthesis
against the plan's estimate of 32,000, pin channels at 81.7% against 54%,
resampler rejection of 4.3 and 3.4 dB at 8.5 MHz for the AFE to make up
(Ovada-TDFE integration notes, section 11), and three memories not written
in the power window. The kit's extra design rules are not run at this size.

## 3 Building, testing and signing off

The flow reads the kit from `PDK_ROOT` (`/opt/pdk` in CI) and the OpenROAD
platform from `FLOW_HOME` (`/opt/orfs/flow`). Build results go to `build/`,
which may be a link to a folder elsewhere. The default thread counts, 12 for
synthesis, placement and the command and 8 for the back end, are those of
the signed-off databases. The commands are these.

| Command | What it does |
|---|---|
| `make views` | builds release 2.0 from synthesis through placement, spare cells, scan stitching, the clock tree stage, routing, the clock ECO and the design-rule ECO to the final views and GDS, and copies the hand-off set with its `SHA256SUMS` into `build/views` |
| `make signoff SIGNOFF_FLAGS=--release` | the whole sign-off from a clean checkout: `make views` and `make eco-views`, then the command on `signoff/ovada_tdfe.toml` (release 2.0) and on `signoff/ovada_tdfe_eco.toml` (release 2.1), each with the release bars and a comparison with `runs/signoff.csv`, and the project's own checks on both layouts (scan shift simulation, four-state reset and gate checks, the skew script with its bad-input test, region density, the floorplan and scan check, the congestion map and memory well checks with their tests, the memory-load report, and for release 2.1 the comparison of both GDS files on every layer but the routing metals, with its test) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, writing the figures to `runs/signoff.csv` instead, in a run of its own |
| `.ci/run` | CI from a clean clone, which installs make, Python 3 and NumPy where missing, checks the tools, links `build` to a temporary folder and runs `make ci` |
| `make ci` | the test command: the command's lock, design and bench checks on release 2.0 and its lock, design, bench, coverage and mutant checks on release 2.1's patched RTL (with the extra testbench `tests/gating_tb.sv`), the flow through scan stitching with its equivalence proof, the gated RTL's proof against release 1.1's (`make equiv-gating`), the command's early check of the constraints on the stitched layout, the four-state gate check on both RTLs, and the tests of the floorplan check, the IR hot-spot script, the SRAM models against the kit's, the enable activity script, the gate check and the GDS layer comparison |
| `make eco-views` | release 2.1: applies the patches in `eco/` to copies of `rtl/` and `tb/` under `build/eco/src`, synthesizes them, finds the changed registers and their patches, maps them onto the spare cells of release 2.0's routed database (`build/drv_eco`), rewires them, reroutes the touched nets and writes the views into `build/eco/views` |
| `make eco-signoff-run`, `make eco-picture` | the command on release 2.1's configuration alone (the `eco-*` targets run the own checks), and the map of the spares used (`runs/eco_spares.png`) |
| `make eco-route ECO_KIND=cells ECO_BASE=<base build> ECO_PATCH_DIR=<patch folder>` | a functional change that adds cells beside their loads, as release 1.1 did, with `make eco-frozen-list-write` for the frozen table of its configuration (Ovada-TDFE plan, section 11.7) |
| `make clock-map`, `make ir-maps` | the clock distribution and IR pictures of the run records |

CI (`.ci/run` from a clean clone with an empty HOME) passed at commit
`bf4d37c` in 7.3 minutes with the default thread counts, at `935601f` in
14.7 minutes on 3 cores beside the release run, and at `30e8310` in 16.8
minutes beside run 16. The commands that rebuild each
release are in the Ovada-TDFE releases document.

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
- `constraints/`, `flow/`, `scripts/`, `tools/`: SDC by mode, layout stages, own checks, tool commands
- `signoff/`: sign-off configurations, locked limits and the pending list
- `eco/`, `baseline/`: release 2.1's patches, and what rebuilds release 1.1's RTL for the gating proof
