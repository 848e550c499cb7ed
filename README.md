# terrapin-gmc

gmc is the gain-map composer of a phone camera ISP. For each still photo it reads the
HDR and SDR renders of the scene and writes the 8-bit gain map that is stored beside
the SDR image. Software runs three passes over the photo (measure, encode, verify), each
at two pixels per cycle. The block is one flat ASAP7 design of about 44,800 standard
cells around five single-port SRAMs, in two speed grades of the same RTL and outline:
`gmc` with a 1.06 GHz pixel clock (943 ps) and `gmc_fast` with 1.15 GHz (870 ps).
`gmc3` is the three-lane derivative at 1.06 GHz, three pixels per cycle in about 58,400
cells and an outline of its own.

![routed layout of gmc_fast](doc/layout_fast.png)

The picture is the 1.15 GHz grade; `doc/layout.png` is the 1.06 GHz one and
`doc/layout_gmc3.png` the three-lane derivative.

## Status

**Release 1.2** is commit 7740f0c (the repository has no tags), and all three builds are
**signed off**. From one clean checkout of that commit beside the locked limits, `make
signoff GRADE=gmc`, `GRADE=gmc_fast` and `GRADE=gmc3`, each in one call at `THREADS=4`,
ended SIGNOFF PASS with the lock, goals and record checks passed, and every target of
`make -k checks` passed (`runs/release_1_2.rst`). gmc3's die, 207.36 x 129.60 um, is a
locked goal since its RTL freeze, and its SDC read-back passes in both modes.
`signoff/pending` is empty. The release notes (`doc/release_notes_1.2.rst`, with
`doc/release_notes_1.1.rst` and `doc/release_notes.rst` for the earlier releases) list
what changed and every known weakness.

The closure work on gmc3 changed the flow for all three builds (two-cut supply stacks,
the routing capacity at the macro pins, `reg_clk`'s root delay for capture, reference
pins outside the clock gates), so the layouts of `gmc` and `gmc_fast` are not those of
1.1. Their RTL, pins and rules for software are.

| Target | Specification | `gmc`, 943 ps | `gmc_fast`, 870 ps | `gmc3`, 943 ps | Run |
|---|---|---|---|---|---|
| Pixel clock, setup (func, SS) | the period | +41.3 ps | +31.0 ps | +58.8 ps | sign-off `slack` |
| Hold (all modes, FF and SS) | met | +12.3 ps | +12.2 ps | +11.4 ps | sign-off `slack` |
| Throughput | at least 1.98 pixels a cycle (2.96 for gmc3) | 1.9978 | 1.9978 | 2.9719 (ideal 2.9767) | bench `+test=workload` |
| Latency, input register to accumulator | at most 12 cycles | 8 cycles | 8 cycles | 8 cycles | bench assertion `gain_latency` |
| Cells | about 48,000 planned (limit 96,000; 112,000 for gmc3) | 44,839 after synthesis, 46,667 in the reference netlist | 44,569 and 46,386 | 58,371 and 60,496 | `make synth`, sign-off `size` |
| Outline | 1.6:1 at 54% starting utilization, fixed at RTL freeze | die 192.24 x 120.15 um (locked goal), 54.15% | same die, 54.17% | die 207.36 x 129.60 um (locked goal), 54.08% | sign-off `goals`, `make check-utilization` |
| Routing layers | signals M1 to M7, supply M8 and M9 | as specified, 0 router violations | same | same | sign-off `routing` |
| SLVT share | at most 28% of cells | 2.21% | 6.04% | 2.17% | `make check-vt` |
| pix_clk insertion, skew | at most 350 ps, 80 ps | 290.6 / 28.4 ps (SS), 181.4 / 23.5 ps (FF) | 292.9 / 27.0 ps (SS), 182.7 / 19.8 ps (FF) | 312.1 / 35.6 ps (SS), 190.9 / 22.6 ps (FF) | `make check-clock` |
| Workload power, leakage | | 44.6 mW, 0.71 mW leakage | 48.3 mW, 0.73 mW | 59.4 mW, 0.73 mW | sign-off `power` (TT) |
| Static IR drop | 2% per rail | 1.08% (7.6 mV) | 1.07% (7.5 mV) | 0.90% (6.3 mV) | sign-off `ir` |
| Stage balance after routing | within 60 ps | 50.8 ps | 44.7 ps | 42.4 ps | `make check-stages` |
| Enable and constant fanout | at most 24 flops | 24 | 24 | 24 | `make check-fanout` |
| Scan | 8 chains within one flop, full scan | 8 chains of 1,016 to 1,017, every flop on a chain, flush passes | same | 8 chains of 1,234 to 1,235, flush passes | `make check-scan` |
| Four-state reset | no control output unknown | met on the RTL and the final netlist, both release orders | met | met | `make check-xreset` |
| Hand-off constraints | readable outside this machine | OpenSTA reads both modes clean; every endpoint within 0.1 ps of the flow in the router | same | same | `make check-sdc` |
| Bench at the build's period | | 12 of 12 runs at 943 ps | 12 of 12 runs at 870 ps | 12 of 12 runs at 943 ps | `make check-bench-period` |
| Testbench, coverage, mutants | all pass; 90%; 26 of 30 | 12 of 12; 99.2% lines, 96.6% branches; 27 of 30 (18 of 20 control) | same, at 870 ps | 12 of 12; 99.5% lines, 97.3% branches; 27 of 30 (18 of 20) | sign-off `bench`, `coverage`, `mutants` |
| Planted faults | each caught | 6 of 6 | 6 of 6 | 6 of 6 | sign-off `faults` |
| Equivalence, gate simulation, crossings, LVS | pass | pass | pass | pass | sign-off |
| DRC | no class beyond a stock block's | none beyond the stock rules | same | same | sign-off `drc` |

Each figure comes from the release run at commit 7740f0c (`runs/release_1_2.rst`). The
block is flat, so flat timing across a hierarchy does not apply to it. Figures through
the SRAMs rest on their typical-only timing view with a 10% derate, and the macros'
power is the specification's estimate (scaled by the clock for `gmc_fast`, and by 3/2
for `gmc3`, an upper bound), so those are estimates. The DRC deck runs on a sample of the
die's 10 um windows, as the sign-off command chooses, and the SRAM macros are judged as
black boxes drawn from their LEF pins, because the kit ships no layout for them. The
sign-off's RTL-to-netlist check rests some compare points of the map-out FIFO's
remaining count on random simulation rather than a proof (43 for `gmc`, 48 for `gmc3`).

Open, though no check of `make signoff` fails on them: the project's own equivalence
run proves the placed netlists but ended undecided on the final ones wherever it was run
(`make equivalence-final`: the two grades at 1.1, gmc3 at 25d8ce7 and at 1.2); the router's first global-route pass still leaves 34 tracks
over capacity on gmc3 (85 on gmc), which its extra rounds clear; the SDC read-back shows
the two timers' own clock-tree lines without judging them; the fast grade has one build;
and the weaknesses of 1.0 (mutant survivors, the reset-window metastability case
reasoned only, typical-only SRAM views, FIFO pointers not cleared by `START`, hold
buffers left on scan paths) stand for all three builds.

## Building

The build needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, Yosys, OpenROAD, KLayout, Python 3 and the machine's
sign-off command `signoff`. The ASAP7 platform is read from `$FLOW_HOME`.

Every target takes `GRADE=gmc` (the default, 1.06 GHz), `GRADE=gmc_fast` (1.15 GHz) or
`GRADE=gmc3` (three lanes, 1.06 GHz). The build's sign-off configuration,
`signoff/GRADE.toml`, sets its pixel clock period and names its design description
(`design.json`, `designs/gmc_fast.json`, `designs/gmc3.json`), which gives the top and
the bench's lane count; the build reads both from there and works in `build/GRADE/`.
The three builds share the RTL, the one func SDC, the flow and the own checks.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI runs, three builds side by side with four threads each: `make ci` for `gmc` and for `gmc3` (model, bench, mutants and coverage at two and at three lanes, synthesis, placement, equivalence, early sign-off, floorplan check) and `make ci-layout GRADE=gmc_fast`; 10 min 3 s on this machine at commit 89b839d (8 min 36 s at 9fce4c9 with nothing beside it), against CI's aim of 20 |
| `make synth` | synthesis to `build/GRADE/synth/gmc.v` |
| `make place` | floorplan, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fill, and every hand-off view (GDS, LEF, netlist, SPEF, Liberty, SDC, slack reports) |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-final` | the same on the final netlist; it has ended undecided on every build it was run on (see the release notes) |
| `make congestion-map` | the router's first global-route pass on the clock-tree database, as a map of the edges over capacity |
| `make bench` | the testbench, mutants and coverage through `signoff` |
| `make signoff` | the whole flow, the sign-off command and the own checks |
| `make -k checks` | the own measurements on the final layout |
| `make check-sdc-faults` | the SDC read-back on five planted faults in the func SDC, each of which it must fail on |
| `make picture` | the layout picture, `doc/layout.png`, `doc/layout_fast.png` or `doc/layout_gmc3.png` |
| `make model`, `make cases` | the coefficient tables and test cases at two and three lanes from the model |

So `make signoff` builds and signs off the 1.06 GHz grade, `make signoff GRADE=gmc_fast`
the 1.15 GHz one and `make signoff GRADE=gmc3` the derivative; the three can run side
by side.

`build/` is a scratch folder and is not committed. The hand-off views land in
`build/GRADE/` (`final.gds`, `final.lef`, `final.v`, `final_slow.lib`, `final_fast.lib`,
`final_slow.spef`, `final_fast.spef`, `final_func.sdc`, `final_shift.sdc`,
`final_stage_slack.rpt`, `final_port_slack.rpt`). `doc/integration.rst` describes them
for all three builds; those of `gmc3` name the block `gmc3`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gmc.sv` (two lanes) and `gmc3.sv` (three) are the tops, around the shared `gmc_ports.svh` and `gmc_body.svh` |
| `tb/` | the testbench and the macros' simulation models |
| `model/` | the bit-exact reference model and its generators |
| `tests/` | the model's self-test, the generated cases (`_l3` at three lanes) and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `scripts/` | the project's own measurements |
| `designs/` | the design descriptions of `gmc_fast` and `gmc3` (`gmc`'s is `design.json`) |
| `signoff/` | the sign-off configuration of each build, their common part, the locked limits and the open items |
| `doc/` | the specification, interface, design review, integration notes, release notes, the floorplan of `gmc3` and layout pictures |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names a particular tool |
