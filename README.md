# terrapin-gmc

gmc is the gain-map composer of a phone camera ISP. For each still photo it reads the
HDR and SDR renders of the scene and writes the 8-bit gain map that is stored beside
the SDR image. Software runs three passes over the photo (measure, encode, verify), each
at two pixels per cycle. The block is one flat ASAP7 design of about 44,800 standard
cells around five single-port SRAMs, in two speed grades of the same RTL and outline:
`gmc` with a 1.06 GHz pixel clock (943 ps) and `gmc_fast` with 1.15 GHz (870 ps).
`gmc3` is the three-lane derivative at 1.06 GHz, three pixels per cycle in about 58,400
cells and an outline of its own. Release 1.3 delivers all three as functional ECOs on
their 1.2 layouts, `gmc_eco`, `gmc_fast_eco` and `gmc3_eco`, in which a new pass drops
the map beats that an earlier pass left in the map-out FIFO.

![routed layout of gmc_fast](doc/layout_fast.png)

The picture is the 1.15 GHz grade; `doc/layout.png` is the 1.06 GHz one and
`doc/layout_gmc3.png` the three-lane derivative.

## Status

**Release 1.3** is commit 97a99cb (the repository has no tags). Its deliverables are the
three ECO builds `gmc_eco`, `gmc_fast_eco` and `gmc3_eco`: the routed layouts of release
1.2 with the map-out FIFO change of `eco/rtl.patch` patched into their databases, with
the same pins, outline, cell places and clock trees. All six builds are closed:

- From one clean checkout of 97a99cb beside the locked limits, `make signoff` at
  `THREADS=4` ended **SIGNOFF PASS** for each of the six builds in one call, with every
  own check passing and exit 0: `gmc`, `gmc_fast` and `gmc3` with 30 checks, `gmc_eco`,
  `gmc_fast_eco` and `gmc3_eco` with 31 (lock, frozen, equiv, rtl, goals, faults and record
  among them). Each ECO build started after its base's call had ended
  (`runs/release_1_3.rst`, 1 h 56 min in all).
- The 1.2 builds came out byte for byte as in release 1.2 (the GDS but for its time
  stamps), and the ECO builds' views equal those of their recorded sign-off (bc149a3).
- A first release run of df227c3, six sign-offs side by side, lost four of them to the
  out-of-memory killer; it is kept in the same record.

`signoff/pending` is empty. The release notes (`doc/release_notes_1.3.rst`, with those of
1.2, 1.1 and 1.0) list what changed and every known weakness.

In 1.3 a measure or encode command drops the map beats left behind the FIFO's output
register, a beat already presented stays until the sink takes it and shows as
`STATUS.MAP_HELD`, and an encode `START` behind it is refused with `CMD_ERR`. The rule of
1.2 that software must take every map beat before the next `START` is gone.

| Target | Specification | `gmc_eco`, 943 ps | `gmc_fast_eco`, 870 ps | `gmc3_eco`, 943 ps | Run |
|---|---|---|---|---|---|
| Pixel clock, setup (func, SS) | the period | +35.5 ps | +14.4 ps | +19.1 ps | sign-off `slack` |
| Hold (all modes, FF and SS) | met | +12.3 ps | +12.2 ps | +11.4 ps | sign-off `slack` |
| Throughput | at least 1.98 pixels a cycle (2.96 for gmc3) | 1.9978 | 1.9978 | 2.9719 (ideal 2.9767) | bench `+test=workload` |
| Latency, input register to accumulator | at most 12 cycles | 8 cycles | 8 cycles | 8 cycles | bench assertion `gain_latency` |
| Cells | about 48,000 planned (limit 96,000; 112,000 for gmc3) | 46,735 in the reference netlist | 46,458 | 60,563 | sign-off `size` |
| ECO against the 1.2 layout | ports, pins, outline, placement and clock trees kept | 280 cells added (80 of them hold buffers), 132 removed, 9 resized, 0 moved; 835 nets routed again | 219, 138, 3, 0; 705 nets | 200, 128, 1, 0; 664 nets | sign-off `frozen` |
| Outline | 1.6:1 at 54% starting utilization, fixed at RTL freeze | die 192.24 x 120.15 um (locked goal), 54.15%, LEF byte-equal to 1.2 | same die, 54.17%, same LEF | die 207.36 x 129.60 um (locked goal), 54.08%, same LEF | sign-off `goals`, `make check-utilization` |
| Routing layers | signals M1 to M7, supply M8 and M9 | as specified, 0 router violations | same | same | sign-off `routing` |
| SLVT share | at most 28% of cells | 2.20% | 6.03% | 2.18% | `make check-vt` |
| pix_clk insertion, skew | at most 350 ps, 80 ps | 291.5 / 29.1 ps (SS), 181.5 / 23.5 ps (FF) | 292.4 / 26.1 ps, 182.9 / 19.8 ps | 313.8 / 37.1 ps, 192.0 / 23.7 ps | `make check-clock` |
| Workload power, leakage | | 44.6 mW, 0.71 mW leakage | 48.3 mW, 0.73 mW | 59.4 mW, 0.73 mW | sign-off `power` (TT) |
| Static IR drop | 2% per rail | 1.08% | 1.08% | 0.90% | sign-off `ir` |
| Stage balance after routing | within 60 ps | 50.8 ps | 45.1 ps | 42.3 ps | `make check-stages` |
| Enable and constant fanout | at most 24 flops | 24 | 24 | 24 | `make check-fanout` |
| Scan | 8 chains within one flop, full scan | 8 chains of 1,016 to 1,017 with the two new flops, flush passes | same | 8 chains of 1,234 to 1,235, flush passes | `make check-scan` |
| Four-state reset | no control output unknown | met on the patched RTL and the final netlist | met | met | `make check-xreset` |
| Hand-off constraints | readable outside this machine | OpenSTA reads both modes clean; every endpoint within 0.1 ps of the flow in the router | same | same | `make check-sdc` |
| Bench at the build's period | | 12 of 12 runs at 943 ps, and the 5 directed runs | 12 of 12 at 870 ps, and the 5 | 12 of 12 at 943 ps, and the 5 | `make check-bench-period`, `make check-eco-runs` |
| Testbench, coverage, mutants | all pass; 90%; 26 of 30 | 12 of 12 and 5 directed runs; 99.2% lines, 96.7% branches; 27 of 30 (18 of 20 control) | same, at 870 ps | 12 of 12 and 5; 99.5% lines, 97.3% branches; 28 of 30 (18 of 20) | sign-off `bench`, `coverage`, `mutants` |
| Planted faults | each caught | 22 of 22 (16 on the patched lines) | 22 of 22 | 22 of 22 | sign-off `faults` |
| Equivalence, gate simulation, crossings, LVS | pass | pass, `equiv` against the patched reference netlist and `rtl` against the patched RTL | pass | pass | sign-off |
| DRC | no class beyond a stock block's | none beyond the stock rules | same | same | sign-off `drc` |

Each figure comes from the release run of 97a99cb (`runs/release_1_3.rst`): its
sign-off and the own checks that each `make signoff` ran there, which gave the same
figures as the recorded sign-off of the ECO builds (bc149a3) and the development runs
(`runs/eco_1_3.rst`) on the same views. The block is flat, so flat timing across
a hierarchy does not apply to it. Figures through the SRAMs rest on their typical-only
timing view with a 10% derate, and the macros' power is the specification's estimate
(scaled by the clock for `gmc_fast`, and by 3/2 for `gmc3`, an upper bound), so those are
estimates. The DRC deck runs on a sample of the die's 10 um windows, as the sign-off
command chooses, and the SRAM macros are judged as black boxes drawn from their LEF pins,
because the kit ships no layout for them.

The 1.2 builds, rebuilt byte for byte in the release run, keep the figures of release 1.2:

| Build | Setup, SS | Hold | Power | IR drop | Cells, reference netlist |
|---|---|---|---|---|---|
| `gmc`, 943 ps | +41.3 ps | +12.3 ps | 44.6 mW | 1.08% | 46,667 |
| `gmc_fast`, 870 ps | +31.0 ps | +12.2 ps | 48.3 mW | 1.07% | 46,386 |
| `gmc3`, 943 ps | +58.8 ps | +11.4 ps | 59.4 mW | 0.90% | 60,496 |

Open, though no check of `make signoff` fails on them: the ECO's setup margin is below the 1.2 builds' (the copied cones between the command word and the FIFO, see
`runs/eco_1_3.rst`), and its patch copies the command word's capture muxes whole, about
200 gates a build where a cut at the acceptance net would take far fewer; the project's
own equivalence run proves the placed netlists but ends undecided on the final ones,
with the resets named too (`make equivalence-final`); the router's first global-route
pass still leaves 34 tracks over capacity on gmc3 (85 on gmc), which its extra rounds
clear; the SDC read-back shows the two timers' own clock-tree lines without judging them;
the fast grade has one build; the 1.2 builds keep view names in which `gmc_fast` is also a
library; and the weaknesses of 1.0 (mutant survivors, the reset-window metastability case
reasoned only, typical-only SRAM views, hold buffers left on scan paths) stand.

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

`GRADE=gmc_eco`, `gmc_fast_eco` and `gmc3_eco` are the ECO builds of release 1.3. Each reads
the patched copy of the sources that `make eco-source` writes into `build/eco/src/` (the
released `rtl/`, `tb/` and `model/` with `eco/*.patch` applied), synthesizes it, derives
the netlist patch and applies it to its base, the released build of the same name less
`_eco` in the same checkout, which a make of that build makes first if it is missing.
Start an ECO build's make once its base's layout stands, never beside a make that builds
that base. `GRADE=gmc_respin` takes the patched sources through `gmc`'s whole flow; it is
no release build.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI runs, four builds side by side: `make ci` for `gmc` and for `gmc3` (model, bench, mutants and coverage at two and at three lanes, synthesis, placement, equivalence, early sign-off, floorplan check) and `make ci-layout GRADE=gmc_fast`, four threads each, and `make eco-ci GRADE=gmc_eco` (the patched bench with mutants and coverage, the directed runs and the patch script's test) at three. CI's run on 97a99cb passed in 10 min 54 s (654 s), against CI's aim of 20 min; at 89b839d, without the ECO job, it took 10 min 3 s |
| `make synth` | synthesis to `build/GRADE/synth/gmc.v` |
| `make place` | floorplan, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fill, and every hand-off view (GDS, LEF, netlist, SPEF, Liberty, SDC, slack reports) |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-final` | the same on the final netlist; it has ended undecided on every build it was run on (see the release notes) |
| `make congestion-map` | the router's first global-route pass on the clock-tree database, as a map of the edges over capacity |
| `make bench` | the testbench, mutants and coverage through `signoff` |
| `make eco-source` | the patched copy of the sources for the ECO builds |
| `make check-eco-runs GRADE=gmc_eco` | the ECO's five directed runs on the patched copy as it stands |
| `make eco-patch-test` | the patch script on small netlists in `tests/cases/eco_patch/`, against its expected patch |
| `make signoff` | the whole flow, the sign-off command and the own checks |
| `make -k checks` | the own measurements on the final layout |
| `make check-sdc-faults` | the SDC read-back on five planted faults in the func SDC, each of which it must fail on |
| `make picture` | the layout picture, `doc/layout.png`, `doc/layout_fast.png` or `doc/layout_gmc3.png` |
| `make model`, `make cases` | the coefficient tables and test cases at two and three lanes from the model |

So `make signoff` builds and signs off the 1.06 GHz grade, `make signoff GRADE=gmc_fast`
the 1.15 GHz one and `make signoff GRADE=gmc3` the derivative; the three can run side
by side, and each ECO build's `make signoff` can join them once its base's layout stands.

`build/` is a scratch folder and is not committed. The hand-off views land in
`build/GRADE/` (`final.gds`, `final.lef`, `final.v`, `final_slow.lib`, `final_fast.lib`,
`final_slow.spef`, `final_fast.spef`, `final_func.sdc`, `final_shift.sdc`,
`final_stage_slack.rpt`, `final_port_slack.rpt`). `doc/integration.rst` describes them
for all six builds; those of `gmc3` name the block `gmc3`, and the Liberty libraries of
the ECO builds are named by build and corner (`gmc_eco_ss`, `gmc_eco_ff`).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gmc.sv` (two lanes) and `gmc3.sv` (three) are the tops, around the shared `gmc_ports.svh` and `gmc_body.svh` |
| `tb/` | the testbench and the macros' simulation models |
| `eco/` | the patches of release 1.3 to the RTL and the testbench |
| `model/` | the bit-exact reference model and its generators |
| `tests/` | the model's self-test, the generated cases (`_l3` at three lanes), the patch script's test netlists and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, timing ECO and the functional ECO's scripts |
| `scripts/` | the project's own measurements |
| `designs/` | the design descriptions of `gmc_fast`, `gmc3` and the ECO builds (`gmc`'s is `design.json`) |
| `signoff/` | the sign-off configuration of each build, their common part, the locked limits and the open items |
| `doc/` | the specification, interface, design review, integration notes, release notes, the floorplan of `gmc3` and layout pictures |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names a particular tool |
