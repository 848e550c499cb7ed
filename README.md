# terrapin-gmc

gmc is the gain-map composer of a phone camera ISP. For each still photo it reads the
HDR and SDR renders of the scene and writes the 8-bit gain map that is stored beside
the SDR image. Software runs three passes over the photo (measure, encode, verify), each
at two pixels per cycle. The block is one flat ASAP7 design of about 44,600 standard
cells around five single-port SRAMs, in two speed grades of the same RTL and outline:
`gmc` with a 1.06 GHz pixel clock (943 ps) and `gmc_fast` with 1.15 GHz (870 ps).
`gmc3` is the three-lane derivative at 1.06 GHz, three pixels per cycle in about 58,400
cells and an outline of its own. Release 1.4 is a new spin of all three: the map-out
FIFO change of 1.3 is in the RTL, and clock gates stop each SRAM's clock between its
accesses and the units that a verify pass does not use.

![routed layout of gmc_fast](doc/layout_fast.png)

The picture is the 1.15 GHz grade; `doc/layout.png` is the 1.06 GHz one and
`doc/layout_gmc3.png` the three-lane derivative.

## Status

**Release 1.4** is a new spin of the three builds from one RTL, which now holds the
map-out FIFO change of 1.3, with clock gates on every SRAM and on the units that a verify
pass does not use, a new hold repair and an area recovery step. Pins, outline, periods
and behaviour at the ports are those of 1.3. Its code is commit 572fe6a (the repository
has no tags); the commits after it add the records, the docs and comments in `tools/`.

- Release run: one clean checkout of 572fe6a beside the locked limits, `make signoff
  GRADE=<build> THREADS=4 SIGNOFF_ARGS=--record` once for each build, side by side
  (`runs/spin_1_4.rst`, section "gmc_fast's two open items").
- All three builds are closed: **SIGNOFF PASS** for `gmc`, `gmc_fast` and `gmc3`, each in
  one call, with every own check passing. `signoff/pending` is empty.
- A first release run, of 153b712, had left `gmc_fast` open on its port budgets (4.75 ps
  off the mean clock arrival at SS) and its starting utilization (54.21%). The budgets now
  carry the reference register's offset from the mean, and `gmc_fast` is synthesized with
  the area goal (54.16%).
- Power at TT, sign-off `power`, is 35.07 / 38.02 / 49.57 mW against 1.3's 44.6 /
  48.3 / 59.4 mW and the targets of 40.1 / 43.4 / 53.4 mW; standard-cell area is
  7,193.7 / 7,179.8 / 9,215.8 um2 against 1.3's 7,288.8 / 7,273.7 / 9,276.9.

The release notes (`doc/release_notes_1.4.rst`, with those of 1.3 to 1.0) list what
changed and every known weakness. CI (`.ci/run` on a clean clone with an empty HOME) passed on d7e7f61, the release record, in 839 s, with a measurement of at most four threads beside it for its first five minutes; it had passed on da61105 in 690 s with nothing beside it.

| Target | Specification | `gmc`, 943 ps | `gmc_fast`, 870 ps | `gmc3`, 943 ps | Run |
|---|---|---|---|---|---|
| Pixel clock, setup (func, SS) | the period | +25.8 ps | +18.6 ps | +33.3 ps | sign-off `slack` |
| Hold (all modes, FF and SS) | met | +6.4 ps | +3.9 ps | +7.7 ps | sign-off `slack` |
| Workload power at TT (1.3; target) | at least 10% below 1.3 | **35.07 mW** (44.6; at most 40.1) | **38.02 mW** (48.3; 43.4) | **49.57 mW** (59.4; 53.4) | sign-off `power` |
| Power by kind: sequential, combinational, clock, macros (Liberty + fixed estimate), leakage | | 8.22, 4.12, 2.73, 20.00 (1.00 + 19.0), 0.71 | 8.98, 4.47, 2.96, 21.62 (1.03 + 20.59), 0.73 | 10.33, 6.24, 3.34, 29.65 (1.15 + 28.5), 0.74 | sign-off `power` |
| Standard-cell area (1.3) | no more than 1.3's | 7,193.7 um2 (7,288.8) | 7,179.8 um2 (7,273.7) | 9,215.8 um2 (9,276.9) | sign-off `size` |
| Hold buffers: scan, functional, port (1.4 baseline) | | 1,699: 28, 1,160, 511 (2,849) | 1,296: 29, 963, 304 (2,586) | 1,727: 35, 901, 791 (3,211) | `scripts/hold_buffers.tcl` |
| Throughput | at least 1.98 pixels a cycle (2.96 for gmc3) | 1.9978 | 1.9978 | 2.9719 (ideal 2.9767) | bench `+test=workload` |
| Latency, input register to accumulator | at most 12 cycles | 8 cycles | 8 cycles | 8 cycles | bench assertion `gain_latency` |
| Cells | about 48,000 planned (limit 96,000; 112,000 for gmc3) | 46,526 in the reference netlist | 46,298 | 60,443 | sign-off `size` |
| Outline | 1.6:1 at 54% starting utilization, fixed at RTL freeze | die 192.24 x 120.15 um (locked goal), 54.11% | same die, 54.16% | die 207.36 x 129.60 um (locked goal), 54.10% | sign-off `goals`, `make check-utilization` |
| Routing layers | signals M1 to M7, supply M8 and M9 | as specified | same | same | sign-off `routing` |
| SLVT share | at most 28% of cells | 2.34% | 5.61% | 4.25% | `make check-vt` |
| pix_clk insertion, skew | at most 350 ps, 80 ps | 313.8 / 32.1 ps (SS), 191.4 / 26.3 ps (FF) | 309.4 / 38.4 ps (SS), 184.3 / 18.7 ps (FF) | 333.5 / 32.8 ps, 201.4 / 19.7 ps | `make check-clock` |
| Static IR drop | 2% per rail | 0.98% | 0.98% | 0.56% | sign-off `ir` |
| Stage balance after routing | within 60 ps | 36.5 ps | 38.7 ps | 40.4 ps | `make check-stages` |
| Enable and constant fanout | at most 24 flops | 24 | 24 | 24 | `make check-fanout` |
| Scan | 8 chains within one flop, full scan | 8 chains of 1,016 to 1,017, flush passes | same | 8 chains of 1,234 to 1,235, flush passes | `make check-scan` |
| Four-state reset | no control output unknown | met on the RTL and the final netlist | met | met | `make check-xreset` |
| Hand-off constraints | readable outside this machine; budgets against the mean arrival | OpenSTA reads both modes clean; every endpoint within 0.1 ps of the flow; budgets at the mean at SS | same | same | `make check-sdc`, sign-off `sdc` |
| Bench at the build's period | | 12 of 12 runs at 943 ps, and the 5 directed runs on RTL and netlist | 12 of 12 at 870 ps, and the 5 | 12 of 12 at 943 ps, and the 5 | `make check-bench-period`, `make check-directed-runs` |
| Testbench, coverage, mutants | all pass; 90%; 26 of 30 | 12 of 12; 99.2% lines, 96.7% branches; 27 of 30 (19 of 20 control) | 12 of 12; 99.2%, 96.7%; 27 of 30 (19 of 20 control) | 12 of 12; 99.6%, 97.3%; 28 of 30 (18 of 20) | sign-off `bench`, `coverage`, `mutants` |
| Planted faults | each caught | 24 of 24 | 24 of 24 | 24 of 24 | sign-off `faults` |
| Equivalence, gate simulation, crossings, LVS | pass | pass | pass | pass | sign-off |
| DRC | no class beyond a stock block's | none beyond the stock rules | same | same | sign-off `drc` |

Each figure comes from the release run of 572fe6a (`runs/spin_1_4.rst`): its sign-off and
the own checks that each `make signoff` ran there. The 1.3 figures are those of its
release run (97a99cb). The block is flat, so flat timing across a hierarchy does not
apply to it. Figures through the SRAMs rest on their typical-only timing view with a 10%
derate, and the macros' power is their Liberty model plus the specification's fixed
estimate (scaled by the clock for `gmc_fast`, and by 3/2 for `gmc3`, an upper bound),
so those are estimates. The DRC deck runs on a sample of the die's 10 um windows, as the
sign-off command chooses, and the SRAM macros are judged as black boxes drawn from their
LEF pins, because the kit ships no layout for them.

Open: about 600 of the hold buffers are needed by the final timing (counted on the first
release run's `gmc`), with the accumulator's clock group left up to 19 ps early and the
line buffers' gates 6 to 15 ps late; `gmc_fast`'s hold margin is +3.9 ps; the hand-off
views carry the budgets' offset from the mean as the flow's extraction gives it at SS, so
on the sign-off's parasitics they stand up to 1.24 ps off the mean at SS and, for
`gmc_fast`'s `pix_clk`, 4.38 ps at FF (integration notes, Port budgets); the sign-off's mutants run
without assertions, so the gates' assertions kill their enable mutants only in the
bench; a macro's held read data would hide a capture a cycle late; the five directed
runs stand in a second bench, which the sign-off's bench check does not judge; the
project's own equivalence run proves the placed netlists but ends undecided on the final
ones (the complement lead tried once); and the weaknesses of 1.0 to 1.3 that the release
notes list stand.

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
| `.ci/run` | the test command: everything CI runs, three builds side by side at four threads each: `make ci` for `gmc` and for `gmc3` (model, bench with mutants and coverage over its twelve runs and the five directed runs, the directed runs judged on the RTL, synthesis, placement, equivalence, early sign-off, floorplan check, at two and at three lanes) and `make ci-layout GRADE=gmc_fast`, with the ECO patch script's test beside them. CI's time is given under Status |
| `make synth` | synthesis to `build/GRADE/synth/gmc.v` |
| `make place` | floorplan, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fill, and every hand-off view (GDS, LEF, netlist, SPEF, Liberty, SDC, slack reports) |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-final` | the same on the final netlist; it has ended undecided on every build it was run on (see the release notes) |
| `make congestion-map` | the router's first global-route pass on the clock-tree database, as a map of the edges over capacity |
| `make bench` | the testbench, mutants and coverage through `signoff` |
| `make check-directed-runs` | the five directed runs of the map-out FIFO at the build's lane count and period, on the RTL and the final netlist (`DIRECTED_NETLIST=none`: the RTL only) |
| `make eco-patch-test` | the ECO flow's patch script on small netlists in `tests/cases/eco_patch/`, against its expected patch |
| `make signoff` | the whole flow, the sign-off command and the own checks; `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv` |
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
`final_stage_slack.rpt`, `final_port_slack.rpt`). `doc/integration.rst` describes them;
those of `gmc3` name the block `gmc3`, and the Liberty libraries of every build are named
by build and corner (`gmc_ss`, `gmc_fast_ff`, `gmc3_ss` and so on).

## Earlier releases

The repository has no tags. Each release builds from its own commit with the tools named
in `tools/README.rst`:

| Release | Commit | Builds | Commands in a checkout of that commit |
|---|---|---|---|
| 1.0 | 1ee862c | `gmc` | `make signoff THREADS=4` |
| 1.1 | 4bd27a7 | `gmc`, `gmc_fast` | `make signoff GRADE=gmc THREADS=4`, `make signoff GRADE=gmc_fast THREADS=4` |
| 1.2 | 7740f0c | `gmc`, `gmc_fast`, `gmc3` | `make signoff GRADE=gmc THREADS=4` and the same for `gmc_fast` and `gmc3`, side by side |
| 1.3 | 97a99cb | `gmc_eco`, `gmc_fast_eco`, `gmc3_eco` on the layouts of 1.2 | `make signoff GRADE=gmc THREADS=4` (and `gmc_fast`, `gmc3`), then, each once its base's call has ended, `make signoff GRADE=gmc_eco THREADS=4` (and `gmc_fast_eco`, `gmc3_eco`) |
| 1.4 | 572fe6a | `gmc`, `gmc_fast`, `gmc3` | `make signoff GRADE=gmc THREADS=4 SIGNOFF_ARGS=--record` and the same for `gmc_fast` and `gmc3`, side by side, in a clean clone with `build/` linked to an empty folder |

A checkout of 1.3 rebuilds the 1.2 layouts byte for byte before it patches them
(`runs/release_1_3.rst` at that commit). Release 1.4 is built, as its release run was,
from a clean clone of 572fe6a with the locked limits of 1.4 beside the checkout, where the
sign-off's `lock` check looks for them (`git clone REPOSITORY gmc-1.4 && cd gmc-1.4 &&
git checkout 572fe6a`, then the commands in the table); `runs/spin_1_4.rst` at that commit
records that run. The sign-off's `lock` check of an earlier commit
compares it with the limits locked for the current release, so it fails there once the
bench or limits have changed since; every other check is that release's own.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gmc.sv` (two lanes) and `gmc3.sv` (three) are the tops, around the shared `gmc_ports.svh` and `gmc_body.svh` |
| `tb/` | the testbench and the macros' simulation models |
| `model/` | the bit-exact reference model and its generators |
| `tests/` | the model's self-test, the generated cases (`_l3` at three lanes), the ECO patch script's test netlists and the planted faults |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing, timing ECO and the functional ECO's scripts |
| `scripts/` | the project's own measurements |
| `designs/` | the design descriptions of `gmc_fast` and `gmc3` (`gmc`'s is `design.json`) |
| `signoff/` | the sign-off configuration of each build, their common part, the locked limits and the open items |
| `doc/` | the specification, interface, design review, integration notes, release notes, the floorplan of `gmc3` and layout pictures |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names a particular tool |
