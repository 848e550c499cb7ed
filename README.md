# terrapin-gmc

gmc is the gain-map composer of a phone camera ISP. For each still photo it reads the
HDR and SDR renders of the scene and writes the 8-bit gain map that is stored beside
the SDR image. Software runs three passes over the photo (measure, encode, verify), each
at two pixels per cycle. The block is one flat ASAP7 design of about 44,700 standard
cells around five single-port SRAMs, in two speed grades of the same RTL and outline:
`gmc` with a 1.06 GHz pixel clock (943 ps) and `gmc_fast` with 1.15 GHz (870 ps).

![routed layout of gmc_fast](doc/layout_fast.png)

The picture is the 1.15 GHz grade; `doc/layout.png` is the 1.06 GHz one.

## Status

This is **release 1.1**, at commit 4bd27a7 (the repository has no tags). Both grades
are **signed off**: `make signoff` and `make signoff GRADE=gmc_fast`, each in one call
at `THREADS=8` on one clean checkout of that commit, ended SIGNOFF PASS with 30 checks
passed and none open (lock, goals and record among them), and every target of `make -k
checks` passed (`runs/release_1_1.rst`). Later commits change documents and tool notes,
and add a guard to the synthesis rule; no view changes. The release notes
(`doc/release_notes_1.1.rst`) list what changed and every known weakness; those of 1.0
(`doc/release_notes.rst`, commit 1ee862c) still stand for both grades.
`signoff/pending` is empty.

- `gmc` (1.06 GHz) is the layout of release 1.0: the 1.1 flow rebuilds it with the same
  DEF, netlist, LEF, SPEF and Liberty, byte for byte; the GDS differs only in its time
  stamps and the functional SDC view in four comment lines.
- `gmc_fast` (1.15 GHz) is new. It is the same RTL synthesized and laid out at 870 ps in
  the same outline and closed by the flow of 1.0 at that period, in its first layout run
  (`runs/fast_grade_plan.rst`, `runs/fast_grade_closure.rst`).

The outline is the one frozen with the RTL at commit 27882b7 (die 192.24 x 120.15 um,
23,097.6 um2), and the locked limits of both grades hold it as a goal.

| Target | Specification | `gmc`, 943 ps | `gmc_fast`, 870 ps | Run |
|---|---|---|---|---|
| Pixel clock, setup (func, SS) | the grade's period | +32.3 ps | +33.2 ps | sign-off `slack` |
| Hold (all modes, FF and SS) | met | +12.9 ps | +12.8 ps | sign-off `slack` |
| Throughput | at least 1.98 pixels a cycle | 1.9978 | 1.9978 | bench `+test=workload` |
| Latency, input register to accumulator | at most 12 cycles | 8 cycles | 8 cycles | bench assertion `gain_latency` |
| Cells | about 48,000 planned (limit 96,000) | 44,844 after synthesis, 46,661 in the reference netlist | 44,574 and 46,380 | `make synth`, sign-off `size` |
| Outline | die 23,097.0 to 23,098.5 um2 (locked goal), 1.6:1 at 54% starting utilization | 192.24 x 120.15 um, 54.15% | same die, 54.17% | sign-off `goals`, `make check-utilization` |
| Routing layers | signals M1 to M7, supply M8 and M9 | as specified, 0 router violations | as specified, 0 router violations | sign-off `routing` |
| SLVT share | at most 28% of cells | 1.96% | 5.78% | `make check-vt` |
| pix_clk insertion, skew | at most 350 ps, 80 ps | 291.5 / 30.2 ps (SS), 181.9 / 24.1 ps (FF) | 292.3 / 24.9 ps (SS), 182.1 / 19.0 ps (FF) | `make check-clock` |
| Workload power, leakage | | 44.6 mW, 0.71 mW leakage | 48.4 mW, 0.73 mW leakage | sign-off `power` (TT) |
| Static IR drop | 2% per rail | 0.86% (6.0 mV) | 0.98% (6.8 mV) | sign-off `ir` |
| Stage balance after routing | within 60 ps | 39.7 ps | 49.8 ps | `make check-stages` |
| Enable and constant fanout | at most 24 flops | 24 | 24 | `make check-fanout` |
| Scan | 8 chains within one flop, full scan | 8 chains of 1,016 to 1,017, every flop on a chain, flush passes | same | `make check-scan` |
| Four-state reset | no control output unknown | met, both release orders | met | `make check-xreset` |
| Hand-off constraints | readable outside this machine | read back clean, setup within 0.12 ps of the flow | within 0.10 ps | `make check-sdc` |
| Bench at the grade's period | | 12 of 12 runs at 943 ps | 12 of 12 runs at 870 ps | `make check-bench-period` |
| Testbench, coverage, mutants | all pass; 90%; 26 of 30 | 12 of 12; 99.2% lines, 96.6% branches; 27 of 30 (18 of 20 control) | same | sign-off `bench`, `coverage`, `mutants` |
| Planted faults | each caught | 6 of 6 | 6 of 6 | sign-off `faults` |
| Equivalence, gate simulation, crossings, LVS | pass | pass | pass | sign-off |
| DRC | no class beyond a stock block's | none beyond the stock rules | same | sign-off `drc` |

Each figure comes from the release run at commit 4bd27a7. The block is flat, so flat
timing across a hierarchy does not apply to it. Figures through the SRAMs rest on their
typical-only timing view with a 10% derate, and the macros' power is the specification's
estimate (scaled by the clock for `gmc_fast`), so those are estimates. The DRC deck runs
on a sample of 52 of the die's 260 windows of 10 um, as the sign-off command chooses, and
the SRAM macros are judged as black boxes drawn from their LEF pins, because the kit
ships no layout for them. The sign-off's RTL-to-netlist check rests some compare points
of the map-out FIFO's remaining count on random simulation rather than a proof; the
release notes give the counts and what the project's own equivalence run proves.

Open, though no check fails on them (the release notes give each in full): the
project's own equivalence run proves the placed netlists but ends undecided on the final
ones (`make equivalence-final`); the sign-off runs the bench at 943 ps for both grades,
except the faster grade's power workload (`make check-bench-period` runs every bench run
at 870 ps); the faster grade has one build, with no second seed or placement tried; and
the weaknesses of 1.0 (mutant survivors, one lane count laid out, the reset-window
metastability case reasoned only, typical-only SRAM views, FIFO pointers not cleared by
`START`, hold buffers left on scan paths) stand for both grades.

## Building

The build needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, Yosys, OpenROAD, KLayout, Python 3 and the machine's
sign-off command `signoff`. The ASAP7 platform is read from `$FLOW_HOME`.

Every target takes `GRADE=gmc` (the default, 1.06 GHz) or `GRADE=gmc_fast` (1.15 GHz).
The grade's sign-off configuration, `signoff/GRADE.toml`, sets its pixel clock period;
the build reads it from there and works in `build/GRADE/`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI runs (`make ci`, and `make ci-layout GRADE=gmc_fast`) |
| `make synth` | synthesis to `build/GRADE/synth/gmc.v` |
| `make place` | floorplan, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fill, and every hand-off view (GDS, LEF, netlist, SPEF, Liberty, SDC, slack reports) |
| `make equivalence` | the placed netlist against the RTL |
| `make equivalence-final` | the same on the final netlist; it ends undecided (see the release notes) |
| `make bench` | the testbench, mutants and coverage through `signoff` |
| `make signoff` | the whole flow, the sign-off command and the own checks |
| `make -k checks` | the own measurements on the final layout |
| `make picture` | the layout picture, `doc/layout.png` or `doc/layout_fast.png` |
| `make model`, `make cases` | the coefficient tables and test cases from the model |

So `make signoff` builds and signs off the 1.06 GHz grade, and `make signoff
GRADE=gmc_fast` the 1.15 GHz one; the two can run side by side.

`build/` is a scratch folder and is not committed. The hand-off views land in
`build/GRADE/` (`final.gds`, `final.lef`, `final.v`, `final_slow.lib`, `final_fast.lib`,
`final_slow.spef`, `final_fast.spef`, `final_func.sdc`, `final_shift.sdc`,
`final_stage_slack.rpt`, `final_port_slack.rpt`). `doc/integration.rst` describes them
for both grades.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gmc.sv` is the top |
| `tb/` | the testbench and the macros' simulation models |
| `model/` | the bit-exact reference model and its generators |
| `tests/` | the model's self-test and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree, routing and ECO scripts |
| `scripts/` | the project's own measurements |
| `signoff/` | the sign-off configuration of each grade, their common part, the locked limits and the open items |
| `doc/` | the specification, interface, design review, integration notes, release notes and layout pictures |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names a particular tool |
