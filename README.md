# terrapin-gmc

gmc is the gain-map composer of a phone camera ISP. For each still photo it reads the
HDR and SDR renders of the scene and writes the 8-bit gain map that is stored beside
the SDR image. Software runs three passes over the photo (measure, encode, verify), each
at two pixels per cycle. The block is one flat ASAP7 design of about 44,600 standard
cells around five single-port SRAMs, in two speed grades of the same RTL and outline:
`gmc` with a 1.06 GHz pixel clock (943 ps) and `gmc_fast` with 1.15 GHz (870 ps).
`gmc3` is the three-lane derivative at 1.06 GHz, three pixels per cycle in about 58,400
cells and an outline of its own. Release 1.6 is a new run of all three from RTL that
carries the pass flag of the 1.5 metal-only builds and four mends around the resets, and
release 1.6.1 signs off the same layouts again with more tests and an order check.

![routed layout of gmc_fast](doc/layout_fast.png)

The picture is the 1.15 GHz grade, with the spare cells in yellow; `doc/layout.png` is
the 1.06 GHz one and `doc/layout_gmc3.png` the three-lane derivative.

## Status

**Release 1.6.1** signs off the layouts of 1.6 again, with new directed trials and a
planted fault for review row S9, the order check `make check-sync-order` for row S10,
and the CI fix of `make check-vt-faults`. The RTL, constraints, flow and synthesis
settings are those of 1.6, and the final DEFs are byte for byte 1.6's, so every view is
unchanged. Its code is commit 870144c.

- Release run: one clean checkout of 870144c beside the locked limits, `make signoff
  GRADE=<build> THREADS=4 SIGNOFF_ARGS=--record` once for each build, side by side
  (`runs/spin_1_6.rst`, section Release 1.6.1).
- All three are closed: **SIGNOFF PASS** for `gmc`, `gmc_fast` and `gmc3` (29 checks
  each), 35 of 35 planted faults caught, with every own check passing, the order check
  included. `signoff/pending` is empty.
- `make check-random-start` (row S8, 92481bf, after the release commit) passed every
  bench and directed run of `gmc` and `gmc3` from 32 random start states, run on its own.

**Release 1.6** was a new run of `gmc`, `gmc_fast` and `gmc3` with the pins, outlines,
periods, constraints and targets of 1.5. `STATUS.BUSY` also reads 1 while the pixel side
holds a pass and such a `START` is refused, in every build; a register request whose
`cfg_ack` a register-side reset hides has no effect that outlives that reset; results
that load in the first three edges of a register-side reset load again after it; and
the pixel side takes a command only from the 16th edge after its reset, so that two
close pixel resets cannot lose it. There is no metal-only build: a parent that took one
of 1.5 takes the 1.6 build of the same base. Its code is commit 6b79d06 (the repository
has no tags); the commits after it add the records, the docs and the pictures.

- Release run: one clean checkout of 6b79d06 beside the locked limits, `make signoff
  GRADE=<build> THREADS=4 SIGNOFF_ARGS=--record` once for each build, side by side
  (`runs/spin_1_6.rst`, section Release run).
- All three are closed: **SIGNOFF PASS** for `gmc`, `gmc_fast` and `gmc3` (29 checks
  each) in one call each, with every own check passing. `signoff/pending` is empty.
- The first release run, of 08ad1f8, also ended SIGNOFF PASS on all three but missed the
  starting utilization (54.37 / 54.26 / 54.33% against 54.0 +- 0.2). 6b79d06 sets the
  synthesis goal and effort per build; the record gives the trials.
- Every 1.5 target holds on every build: workload power within 1% of 1.4 (35.38 / 38.12
  / 49.55 mW against at most 35.42 / 38.40 / 50.07), standard-cell area without the
  spares below 1.3's. `make check-vt` now fails a layout over the SLVT cap; before, it
  passed whatever the share.

The release notes (`doc/release_notes_1.6.1.rst`, with those of 1.6 to 1.0) list what
changed and every known weakness. CI (`.ci/run` on a clean clone with an empty HOME)
failed on 4f52c0c, where its two builds shared the folder of `make check-vt-faults`;
it passed on 773b40c, which mends that, in 981 s, and on 106a86d in 1,214 s with nothing
beside it.

Against 1.5:

| Target | Specification | `gmc`, 943 ps (1.5) | `gmc_fast`, 870 ps (1.5) | `gmc3`, 943 ps (1.5) | Run |
|---|---|---|---|---|---|
| Pixel clock, setup (func, SS) | the period | +22.1 ps (+27.0) | +11.4 ps (+25.2) | +26.3 ps (+26.0) | sign-off `slack` |
| Hold (all modes, FF and SS) | met | +7.0 ps (+6.0) | +5.8 ps (+5.9) | +6.7 ps (+5.8) | sign-off `slack` |
| Workload power at TT | at most 1% above 1.4 (35.42 / 38.40 / 50.07 mW) | 35.38 mW (35.21) | 38.12 mW (38.12) | 49.55 mW (49.57) | sign-off `power` |
| Power by kind: sequential, combinational, clock, macros, leakage |  | 8.26, 4.10, 3.02, 20.00, 0.71 | 9.00, 4.43, 3.06, 21.62, 0.72 | 10.38, 6.16, 3.36, 29.65, 0.73 | sign-off `power` |
| Standard-cell area with spares; without (1.3's) | without spares at most 1.3's | 7,191.0; 7,132.4 um2 (7,288.8) | 7,185.4; 7,124.3 um2 (7,273.7) | 9,298.2; 9,218.5 um2 (9,276.9) | sign-off `size`, `make check-spares` |
| Spare cells: count, share of cells, share of area | about 1%, at most 1.5% of the area | 441, 0.93%, 0.81% | 461, 0.97%, 0.85% | 601, 0.96%, 0.86% | `make check-spares` |
| Hold buffers: scan, functional, port (1.5) |  | 1,608: 35, 1,058, 515 (1,707) | 1,275: 23, 754, 498 (1,597) | 1,587: 26, 947, 614 (2,170) | `scripts/hold_buffers.tcl` |
| Throughput | at least 1.98 pixels a cycle (2.96 for gmc3) | 1.9978 | 1.9978 | 2.9719 | bench `+test=workload` |
| Latency, input register to accumulator | at most 12 cycles | 8 cycles | 8 cycles | 8 cycles | bench assertion `gain_latency` |
| Cells | about 48,000 planned (limit 96,000; 112,000 for gmc3) | 45,899 in the reference netlist, 47,398 placed | 46,295; 47,597 | 61,101; 62,595 | sign-off `size` |
| Outline | 1.6:1 at 54% starting utilization, fixed at RTL freeze | die 192.24 x 120.15 um, 53.83% | same die, 53.96% | die 207.36 x 129.60 um, 54.12% | sign-off `goals`, `make check-utilization` |
| Routing layers | signals M1 to M7, supply M8 and M9 | as specified | same | same | sign-off `routing` |
| SLVT share | at most 28% of cells | 2.45% | 4.52% | 2.54% | `make check-vt` |
| pix_clk insertion, skew | at most 350 ps, 80 ps | 309.7 / 51.8 ps (SS), 187.0 / 37.4 ps (FF) | 308.0 / 43.4, 186.8 / 24.3 ps | 329.7 / 49.5, 197.5 / 25.5 ps | `make check-clock` |
| Static IR drop | 2% per rail | 0.87% | 1.40% | 0.83% | sign-off `ir` |
| Stage balance after routing | within 60 ps | 48.2 ps | 45.7 ps | 42.6 ps | `make check-stages` |
| Enable and constant fanout | at most 24 flops | 24 | 24 | 24 | `make check-fanout` |
| Scan | 8 chains within one flop, full scan | 8 chains of 1,025 to 1,026, flush passes | 1,025 to 1,026, passes | 8 of 1,245 to 1,246, passes | `make check-scan` |
| Four-state reset | no control output unknown | met on the RTL and the final netlist | met | met | `make check-xreset` |
| Hand-off constraints | readable outside this machine | OpenSTA reads both modes clean, every endpoint within 0.1 ps of the flow | same | same | `make check-sdc`, sign-off `sdc` |
| Bench at the build's period |  | 12 of 12 runs at 943 ps, and the 12 directed runs on RTL and netlist | 12 of 12 at 870 ps, and the 12 | 12 of 12 at 943 ps, and the 12 | `make check-bench-period`, `make check-directed-runs` |
| Testbench, coverage, mutants | all pass; 90%; 26 of 30 | 12 of 12; 99.2% lines, 96.8% branches; 27 of 30 (19 of 20 control) | same | 12 of 12; 99.6%, 97.4%; 27 of 30 (19 of 20) | sign-off `bench`, `coverage`, `mutants` |
| Planted faults | each caught | 35 of 35 | 35 of 35 | 35 of 35 | sign-off `faults` |
| Synchronizer order | each pair in order | least margin 645.1 ps (SS), 781.9 ps (FF) | 692.9, 766.1 ps | 783.3, 849.4 ps | `make check-sync-order` |
| Equivalence, gate simulation, crossings, LVS, DRC | pass | pass | pass | pass | sign-off |

Each figure comes from the release run of 870144c (`runs/spin_1_6.rst`, section Release
1.6.1): its sign-off and the own checks that each `make signoff` ran there. Its layouts
are those of the release run of 6b79d06 (section Second release run), whose figures are
equal, and the hold buffers by class were counted by `scripts/hold_buffers.tcl` on those
layouts. The 1.5 figures
are those of its release run (7a12b09).
The block is flat, so flat timing across a hierarchy does not apply to it. Figures
through the SRAMs rest on their typical-only timing view with a 10% derate, and the
macros' power is their Liberty model plus the specification's fixed estimate, so those
are estimates. The DRC deck runs on a sample of the die's 10 um windows, as the sign-off
command chooses, and the SRAM macros are judged as black boxes drawn from their LEF
pins, because the kit ships no layout for them.

Open: the three planted faults of the map-out FIFO that the pass flag makes unreachable
are no longer planted; the order check's pairs and edge counts are kept by hand in its
script; no planted fault fails the waiting-`START` trials of row S9 alone; the fault of
row S2 shows only at 943 ps; the
two-pulse sweep and the first-edge runs rest on simulators without metastable stages;
`gmc_fast`'s setup margin is +11.4 ps, down from +25.2; spare flops carry no
`dont_touch`; and the weaknesses of 1.0 to 1.5 that the release notes list stand.

## Building

The build needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, Yosys, OpenROAD, KLayout, Python 3 and the machine's
sign-off command `signoff`. The ASAP7 platform is read from `$FLOW_HOME`.

Every target takes `GRADE=gmc` (the default, 1.06 GHz), `GRADE=gmc_fast` (1.15 GHz) or
`GRADE=gmc3` (three lanes, 1.06 GHz). The build's sign-off configuration,
`signoff/GRADE.toml`, sets its pixel clock period and names its design description
(`design.json`, `designs/gmc_fast.json`, `designs/gmc3.json`), which gives the top and
the bench's lane count; the build reads both from there and works in `build/GRADE/`.
The three builds share the RTL, the one func SDC, the flow and the own checks; their
synthesis goal and effort are set per build, so that each lands in its outline's starting
utilization (`tools/flow.mk`).

The metal-only levels of release 1.5 and the ECO scripts of 1.3 stay in the tree
(`eco/`, `scripts/metal_patch.py`, `flow/metal_eco.tcl`, `scripts/eco_patch.py`,
`flow/eco_reference.tcl`, `flow/eco_layout.tcl`, the `*_metal` configurations in
`signoff/` and `designs/`), outside the build and CI. They build at 7a12b09, where `make
signoff GRADE=gmc_metal` (and `gmc_fast_metal`, `gmc3_metal`) and `make eco-patch-test`
run them; `eco/README.rst` says how.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI runs, three builds side by side at four threads each: `make ci` for `gmc` and for `gmc3` (the document check, the check of `make check-vt` on a layout over the cap, model, bench with mutants and coverage over its twelve runs and the twelve directed runs, the directed runs judged on the RTL, synthesis, placement with the spares, equivalence, early sign-off, floorplan check, the spare check and the order check's planted faults on the placed layout, at two and at three lanes) and `make ci-layout GRADE=gmc_fast`. CI's time is given under Status |
| `make synth` | synthesis to `build/GRADE/synth/gmc.v` |
| `make place` | floorplan, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fill, and every hand-off view (GDS, LEF, netlist, SPEF, Liberty, SDC, slack reports) |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-final` | the same on the final netlist; it has ended undecided on every build it was run on (see the release notes) |
| `make congestion-map` | the router's first global-route pass on the clock-tree database, as a map of the edges over capacity |
| `make bench` | the testbench, mutants and coverage through `signoff` |
| `make check-directed-runs` | the twelve directed runs of the extra bench at the build's lane count and period, on the RTL and the final netlist (`DIRECTED_NETLIST=none`: the RTL only): five of the map-out FIFO, four of the pass flag and three of the register-side reset's first edges |
| `make check-spares`, `make check-spare-faults` | the spare cells of the final layout against the spare rule (part of `make checks`), and the same check on 13 planted faults, each of which it must fail |
| `make check-random-start` | every bench run and directed run of `gmc` and `gmc3` from 16 random start states of the top (`RANDOM_SEEDS=N`), in about 8 minutes; not part of CI or `make checks` |
| `make check-docs` | the units of every figure in the README and the documents |
| `make check-sync-order`, `make check-sync-order-faults` | the launch order of the pass flag, the results' request, the last map beat and the end of a pixel reset at their synchronizers on the final layout at both corners (part of `make checks`), and that check on the placed layout with a long wire planted on the flag and on the map-out valid bit, each of which it must fail |
| `make check-vt`, `make check-vt-faults` | the SLVT share of the final layout against the 28% cap (part of `make checks`), and that check on `tests/cases/vt_faults/over_cap.def`, which it must fail |
| `make signoff` | the whole flow, the sign-off command and the own checks; `SIGNOFF_ARGS=--record` records the run's figures in `runs/signoff.csv` |
| `make -k checks` | the own measurements on the final layout |
| `make check-sdc-faults` | the SDC read-back on five planted faults in the func SDC, each of which it must fail on |
| `make picture` | the layout picture, `doc/layout.png`, `doc/layout_fast.png` or `doc/layout_gmc3.png`, with the spares in yellow |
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
| 1.5 | 7a12b09 | `gmc`, `gmc_fast`, `gmc3` with spares, and `gmc_metal`, `gmc_fast_metal`, `gmc3_metal` on their layouts | as 1.4 for the three builds, then, each once its base's call has ended, `make signoff GRADE=gmc_metal THREADS=4 SIGNOFF_ARGS=--record` (and `gmc_fast_metal`, `gmc3_metal`), at most three at once |

A checkout of 1.3 rebuilds the 1.2 layouts byte for byte before it patches them
(`runs/release_1_3.rst` at that commit). Release 1.4 is built, as its release run was,
from a clean clone of 572fe6a with the locked limits of 1.4 beside the checkout, where the
sign-off's `lock` check looks for them (`git clone REPOSITORY gmc-1.4 && cd gmc-1.4 &&
git checkout 572fe6a`, then the commands in the table); `runs/spin_1_4.rst` at that commit
records that run. Release 1.5 is built the same way from 7a12b09 (`runs/spin_1_5.rst`). The sign-off's `lock` check of an earlier commit
compares it with the limits locked for the current release, so it fails there once the
bench or limits have changed since; every other check is that release's own.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gmc.sv` (two lanes) and `gmc3.sv` (three) are the tops, around the shared `gmc_ports.svh` and `gmc_body.svh` |
| `tb/` | the testbench and the macros' simulation models |
| `model/` | the bit-exact reference model and its generators |
| `tests/` | the model's self-test, the generated cases (`_l3` at three lanes), the bad inputs of the own checks, the planted faults, and the test netlists of the 1.3 ECO patch script and the faults of the 1.5 metal levels (`tests/faults/metal/`), which run at 7a12b09 |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement with the spare cells, scan, clock tree, routing, timing ECO, and the functional ECO's scripts of 1.3 and the metal-only ECO stage of 1.5, which run at 7a12b09 |
| `scripts/` | the project's own measurements, and the ECO patch scripts and the mask comparison of 1.3 and 1.5 |
| `designs/` | the design descriptions of `gmc_fast` and `gmc3` (`gmc`'s is `design.json`), and those of the 1.5 metal levels, written by `scripts/metal_designs.py` at 7a12b09 |
| `eco/` | the RTL and bench patches of the 1.5 metal levels, which build at 7a12b09 |
| `signoff/` | the sign-off configuration of each build, their common part, the locked limits and the open items; the `*_metal` configurations run at 7a12b09 |
| `doc/` | the specification, interface, design review, integration notes, release notes, the floorplan of `gmc3` and layout pictures |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names a particular tool |
