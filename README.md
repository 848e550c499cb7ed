# terrapin-gmc

gmc is the gain-map composer of a phone camera ISP. For each still photo it reads the
HDR and SDR renders of the scene and writes the 8-bit gain map that is stored beside
the SDR image. Software runs three passes over the photo (measure, encode, verify), each
at two pixels per cycle. The block is one flat ASAP7 design of about 44,600 standard
cells around five single-port SRAMs, in two speed grades of the same RTL and outline:
`gmc` with a 1.06 GHz pixel clock (943 ps) and `gmc_fast` with 1.15 GHz (870 ps).
`gmc3` is the three-lane derivative at 1.06 GHz, three pixels per cycle in about 58,400
cells and an outline of its own. Release 1.5 is a spin of all three whose layouts carry
spare cells, and a metal-only build on each layout, `gmc_metal`, `gmc_fast_metal` and
`gmc3_metal`, that wires an interface fix through those spares.

![routed layout of gmc_fast](doc/layout_fast.png)

The picture is the 1.15 GHz grade, with the spare cells in yellow; `doc/layout.png` is
the 1.06 GHz one and `doc/layout_gmc3.png` the three-lane derivative, and
`doc/layout_gmc_metal.png`, `doc/layout_gmc_fast_metal.png` and
`doc/layout_gmc3_metal.png` the metal builds.

## Status

**Release 1.5** is a spin of the three builds with the RTL, bench, constraints and
targets of 1.4, whose layouts carry a designed spare population (about 1% of the
cells), and a metal-only ECO on each of those layouts, `gmc_metal`, `gmc_fast_metal` and
`gmc3_metal`, that refuses a `START` while the pixel side still holds a pass. The base
builds' pins, outline, periods and behaviour at the ports are those of 1.4; the metal
builds differ from their bases in wires and vias on M1 to M7 alone. Its code is commit
7a12b09 (the repository has no tags); the commits after it add the records, the docs,
the pictures and, in 72bfe07, the picture script's marking of the spares that a patch
took.

- Release run: one clean checkout of 7a12b09 beside the locked limits, `make signoff
  GRADE=<build> THREADS=4 SIGNOFF_ARGS=--record` once for each base build, side by
  side, and for each metal level once its base had ended, at most three at once
  (`runs/spin_1_5.rst`, section Release run).
- All six are closed: **SIGNOFF PASS** for `gmc`, `gmc_fast` and `gmc3` (29 checks each)
  and for `gmc_metal`, `gmc_fast_metal` and `gmc3_metal` (30 each, `frozen` among
  them), each in one call, with every own check passing. `signoff/pending` is empty.
- Every 1.4 target holds on every build, workload power within 1% of 1.4 (35.21 /
  38.12 / 49.57 mW against at most 35.42 / 38.40 / 50.07), standard-cell area without
  the spares below 1.3's. Each metal build used 11, 26 and 11 spares, changed 12 masks
  (V1 to V6 and M2 to M7) and kept every cell, fill, base layer and supply layer.
- The spares: 461 cells on `gmc` and `gmc_fast` (0.95% of the cells, 0.84% of the
  standard-cell area), 601 on `gmc3` (0.95%, 0.86%), in 23 and 30 clusters; `make
  check-spares` passes on every build and fails on each of its 13 planted faults.
- Ten lines of this README, the plan, the 1.4 release notes and the run table read
  "6.6z" for "GHz" from 80f30c5 until this release; `make check-docs`, now part of CI, judges every figure's unit.

The release notes (`doc/release_notes_1.5.rst`, with those of 1.4 to 1.0) list what
changed and every known weakness. CI (`.ci/run` on a clean clone with an empty HOME)
passed on 72bfe07 in 1,150 s, with the three metal levels' sign-offs running beside it,
and on f39c942 in 553 s with nothing beside it.

Base builds, against 1.4:

| Target | Specification | `gmc`, 943 ps (1.4) | `gmc_fast`, 870 ps (1.4) | `gmc3`, 943 ps (1.4) | Run |
|---|---|---|---|---|---|
| Pixel clock, setup (func, SS) | the period | +27.0 ps (+25.8) | +25.2 ps (+18.6) | +26.0 ps (+33.3) | sign-off `slack` |
| Hold (all modes, FF and SS) | met | +6.0 ps (+6.4) | +5.9 ps (+3.9) | +5.8 ps (+7.7) | sign-off `slack` |
| Workload power at TT | at most 1% above 1.4 | **35.21 mW** (35.07; at most 35.42) | **38.12 mW** (38.02; 38.40) | **49.57 mW** (49.57; 50.07) | sign-off `power` |
| Power by kind: sequential, combinational, clock, macros, leakage | | 8.28, 4.14, 2.79, 20.00, 0.71 | 9.07, 4.50, 2.93, 21.62, 0.73 | 10.38, 6.19, 3.35, 29.65, 0.73 | sign-off `power` |
| Standard-cell area with spares; without (limit, 1.3's) | without spares at most 1.3's | 7,255.5; 7,194.3 um2 (7,288.8) | 7,257.2; 7,196.0 um2 (7,273.7) | 9,324.0; 9,244.2 um2 (9,276.9) | sign-off `size`, `make check-spares` |
| Spare cells: count, share of cells, share of area | about 1%, at most 1.5% of the area | 461, 0.95%, 0.84% | 461, 0.96%, 0.84% | 601, 0.95%, 0.86% | `make check-spares` |
| Hold buffers: scan, functional, port (1.4) | | 1,707: 30, 1,158, 519 (1,699) | 1,597: 34, 940, 623 (1,296) | 2,170: 39, 1,389, 742 (1,727) | `scripts/hold_buffers.tcl` |
| Throughput | at least 1.98 pixels a cycle (2.96 for gmc3) | 1.9978 | 1.9978 | 2.9719 | bench `+test=workload` |
| Latency, input register to accumulator | at most 12 cycles | 8 cycles | 8 cycles | 8 cycles | bench assertion `gain_latency` |
| Cells | about 48,000 planned (limit 96,000; 112,000 for gmc3) | 46,939 in the reference netlist, 48,564 placed | 46,690; 48,214 | 61,027; 63,064 | sign-off `size` |
| Outline | 1.6:1 at 54% starting utilization, fixed at RTL freeze | die 192.24 x 120.15 um, 54.11% | same die, 54.16% | die 207.36 x 129.60 um, 54.10% | sign-off `goals`, `make check-utilization` |
| Routing layers | signals M1 to M7, supply M8 and M9 | as specified | same | same | sign-off `routing` |
| SLVT share | at most 28% of cells | 2.48% | 5.83% | 2.67% | `make check-vt` |
| pix_clk insertion, skew | at most 350 ps, 80 ps | 317.2 / 34.8 ps (SS), 190.4 / 20.3 ps (FF) | 295.8 / 38.2, 182.7 / 29.4 ps | 339.4 / 30.9, 207.0 / 22.1 ps | `make check-clock` |
| Static IR drop | 2% per rail | 0.71% | 1.15% | 0.67% | sign-off `ir` |
| Stage balance after routing | within 60 ps | 40.5 ps | 49.4 ps | 43.2 ps | `make check-stages` |
| Enable and constant fanout | at most 24 flops | 24 | 24 | 24 | `make check-fanout` |
| Scan | 8 chains within one flop, full scan | 8 chains of 1,024, flush passes | 1,024 to 1,025, passes | 8 of 1,244, passes | `make check-scan` |
| Four-state reset | no control output unknown | met on the RTL and the final netlist | met | met | `make check-xreset` |
| Hand-off constraints | readable outside this machine | OpenSTA reads both modes clean, every endpoint within 0.1 ps of the flow | same | same | `make check-sdc`, sign-off `sdc` |
| Bench at the build's period | | 12 of 12 runs at 943 ps, and the 5 directed runs on RTL and netlist | 12 of 12 at 870 ps, and the 5 | 12 of 12 at 943 ps, and the 5 | `make check-bench-period`, `make check-directed-runs` |
| Testbench, coverage, mutants | all pass; 90%; 26 of 30 | 12 of 12; 99.2% lines, 96.7% branches; 27 of 30 (19 of 20 control) | same | 12 of 12; 99.6%, 97.3%; 28 of 30 (18 of 20) | sign-off `bench`, `coverage`, `mutants` |
| Planted faults | each caught | 24 of 24 | 24 of 24 | 24 of 24 | sign-off `faults` |
| Equivalence, gate simulation, crossings, LVS, DRC | pass | pass | pass | pass | sign-off |

Metal-only ECO levels, against their bases:

| Figure | `gmc_metal` (base `gmc`) | `gmc_fast_metal` (`gmc_fast`) | `gmc3_metal` (`gmc3`) | Run |
|---|---|---|---|---|
| Sign-off | **SIGNOFF PASS**, 30 passed, `frozen` among them | **SIGNOFF PASS**, 30 passed | **SIGNOFF PASS**, 30 passed | `make signoff` |
| Setup func SS; hold, worst | +27.0; +5.6 ps (+27.0; +6.0) | +25.2; +5.9 ps (+25.2; +5.9) | +26.0; +5.8 ps (+26.0; +5.8) | sign-off `slack` |
| Workload power at TT, by kind as the base | 35.21 mW (35.21) | 38.12 mW (38.12) | 49.57 mW (49.57) | sign-off `power` |
| Cells added, removed, resized, moved | 0, 0, 0, 0 | 0, 0, 0, 0 | 0, 0, 0, 0 | sign-off `frozen` |
| Nets rerouted | 26 | 65 | 23 | sign-off `frozen` |
| Spares used: gates, flops; left | 8 (AND2, 2 INV, NAND2, NOR2, OAI21, 2 OR2), 3; 404 | 23 (7 AND2, 2 AOI22, INV, NAND2, 6 NOR2, 2 OAI21, 4 OR2), 3; 389 | 8 (AND2, 2 INV, 2 NAND2, NOR2, OAI21, OR2), 3; 530 | `reports/metal_patch.txt` |
| Farthest spare from the logic it joins | 23.1 um | 73.4 um | 25.0 um | `reports/metal_patch.txt` |
| Masks changed | 12: V1, M2 to M7 and V2 to V6; every base layer, M1, V7, M8, V8 and M9 unchanged | the same 12 | the same 12 | `scripts/gds_layers.py` |
| Standard-cell area, spares included | 7,255.5 um2, as the base | 7,257.2 um2 | 9,324.0 um2 | sign-off `size` |
| Directed runs (9) on the patched RTL and the final netlist | pass | pass | pass | `make check-directed-runs` |
| Every base target | holds | holds | holds | `make -k checks` |

Each figure comes from the release run of 7a12b09 (`runs/spin_1_5.rst`): its sign-off and
the own checks that each `make signoff` ran there, except the hold buffers by class,
which `scripts/hold_buffers.tcl` counted on a development build whose final DEF is byte
for byte the release run's. The 1.4 figures are those of its release run (572fe6a).
The block is flat, so flat timing across a hierarchy does not apply to it. Figures
through the SRAMs rest on their typical-only timing view with a 10% derate, and the
macros' power is their Liberty model plus the specification's fixed estimate, so those
are estimates. The DRC deck runs on a sample of the die's 10 um windows, as the sign-off
command chooses, and the SRAM macros are judged as black boxes drawn from their LEF
pins, because the kit ships no layout for them.

Open: review rows S9 (no run puts a verify pass across a register reset) and S10 (no
constraint holds the order of the flag, the map valid bit and the results' request
across the crossing); the fault of row S2 shows only at 943 ps, so not on
`gmc_fast_metal`; the patched bench changes the model of three existing runs and leaves
out the last part of `map_held_reg_reset`, and with it three base faults; the ECO stage
has no spare-buffer repair yet (none was needed); `gmc_fast` and `gmc3` need 301 and 443
more hold buffers than in 1.4; spare flops carry no `dont_touch`, so a repair may resize
one; and the weaknesses of 1.0 to 1.4 that the release notes list stand.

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

The metal-only ECO levels take `GRADE=gmc_metal`, `GRADE=gmc_fast_metal` or
`GRADE=gmc3_metal`. Each reads the patched copy of `rtl/` and `tb/` that `make
eco-source` writes to `build/eco/src` from the patches in `eco/`, and patches the final
layout of its base build, `build/gmc`, `build/gmc_fast` or `build/gmc3` of the same
checkout, which its make builds first if it is missing or stale. Start a metal level's
make only once its base's make has ended, and never two makes that build one base.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI runs, three builds side by side at four threads each: `make ci` for `gmc` and for `gmc3` (the document check, model, bench with mutants and coverage over its twelve runs and the five directed runs, the directed runs judged on the RTL, synthesis, placement with the spares, equivalence, early sign-off, floorplan check and the spare check on the placed layout, at two and at three lanes), `make ci-layout GRADE=gmc_fast` and then `make ci-metal GRADE=gmc_metal` (the patched bench with mutants and coverage, and its nine directed runs on the patched RTL), with the ECO patch script's test beside them. CI's time is given under Status |
| `make synth` | synthesis to `build/GRADE/synth/gmc.v` |
| `make place` | floorplan, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fill, and every hand-off view (GDS, LEF, netlist, SPEF, Liberty, SDC, slack reports) |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-final` | the same on the final netlist; it has ended undecided on every build it was run on (see the release notes) |
| `make congestion-map` | the router's first global-route pass on the clock-tree database, as a map of the edges over capacity |
| `make bench` | the testbench, mutants and coverage through `signoff` |
| `make check-directed-runs` | the directed runs of the extra benches at the build's lane count and period, on the RTL and the final netlist (`DIRECTED_NETLIST=none`: the RTL only): the five of the map-out FIFO, and at a metal level also the four of the pass-held refusal |
| `make check-spares`, `make check-spare-faults` | the spare cells of the final layout against the spare rule (part of `make checks`), and the same check on 13 planted faults, each of which it must fail |
| `make check-docs` | the units of every figure in the README and the documents |
| `make eco-source` | the patched copy of `rtl/` and `tb/` that the metal levels read |
| `make eco-patch-test` | the ECO flow's patch script on small netlists in `tests/cases/eco_patch/`, against its expected patch |
| `make signoff` | the whole flow, the sign-off command and the own checks; `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv` |
| `make -k checks` | the own measurements on the final layout |
| `make check-sdc-faults` | the SDC read-back on five planted faults in the func SDC, each of which it must fail on |
| `make picture` | the layout picture, `doc/layout.png`, `doc/layout_fast.png` or `doc/layout_gmc3.png`, and `doc/layout_gmc_metal.png` and so on for the metal levels, with the spares in yellow |
| `make model`, `make cases` | the coefficient tables and test cases at two and three lanes from the model |

So `make signoff` builds and signs off the 1.06 GHz grade, `make signoff GRADE=gmc_fast`
the 1.15 GHz one and `make signoff GRADE=gmc3` the derivative; the three can run side
by side. Once each has ended, `make signoff GRADE=gmc_metal` (and `gmc_fast_metal`,
`gmc3_metal`) builds and signs off its metal level, at most three sign-offs at once.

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
| `tests/` | the model's self-test, the generated cases (`_l3` at three lanes), the ECO patch script's test netlists, the bad inputs of the own checks, and the planted faults (`tests/faults/metal/` for the metal levels) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement with the spare cells, scan, clock tree, routing, timing ECO, the functional ECO's scripts of 1.3 and the metal-only ECO stage |
| `scripts/` | the project's own measurements, the ECO patch scripts and the mask comparison |
| `designs/` | the design descriptions of `gmc_fast` and `gmc3` (`gmc`'s is `design.json`) and of the metal levels, written by `scripts/metal_designs.py` |
| `eco/` | the RTL and bench patches of the metal levels, which `make eco-source` applies to a copy |
| `signoff/` | the sign-off configuration of each build, their common part, the locked limits and the open items |
| `doc/` | the specification, interface, design review, integration notes, release notes, the floorplan of `gmc3` and layout pictures |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names a particular tool |
