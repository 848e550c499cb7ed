# terrapin-gmc

gmc is the gain-map composer of a phone camera ISP. For each still photo it reads the
HDR and SDR renders of the scene and writes the 8-bit gain map that is stored beside
the SDR image. Software runs three passes over the photo (measure, encode, verify), each
at two pixels per cycle, on a 1.06 GHz pixel clock. The block is one flat ASAP7 design
of about 44,800 standard cells around five single-port SRAMs.

![routed layout](doc/layout.png)

## Status

This is **release 1.0**, at commit 1ee862c, and the block is **signed
off**. The figures below come from `make signoff THREADS=8` run in one call on a clean
checkout of that commit (`runs/release.rst`, 26 minutes): it rebuilt every view, the
sign-off command ended SIGNOFF PASS with 30 checks passed and none open (the lock,
goals and record checks among them), and every target of `make -k checks` passed. The
layout is the one of the recorded sign-off of commit 23d113c, file for file. Later
commits change documents only. The release notes
(`doc/release_notes.rst`) list what the release holds and every known weakness, and
`runs/closure_frozen_outline.rst` has the figures before and after the last changes.
`signoff/pending` is empty.

The outline is the one frozen with the RTL at commit 27882b7 (die 192.24 x 120.15 um,
23,097.6 um2), and the locked limits hold it as a goal. The RTL changed twice after the
freeze, each time for a report: at commit 7ebbf89 for two cases of a second review of the
plan, and at commit 40bd8b1 to put the reset bypass behind one kit cell a domain. Both
fit the same outline.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock, setup (func, SS) | 943 ps | +32.3 ps, no failing endpoint | sign-off `slack` |
| Hold (all modes, FF and SS) | met | +12.9 ps worst | sign-off `slack` |
| Throughput | at least 1.98 pixels a cycle | 1.9978 | bench `+test=workload` |
| Latency, input register to accumulator | at most 12 cycles | 8 cycles (assertion `gain_latency`) | bench, every run |
| Cells | about 48,000 planned (limit 96,000) | 44,844 after synthesis, 46,661 in the reference netlist | `make synth`, sign-off `size` |
| Outline | die 23,097.0 to 23,098.5 um2 (locked goal), 1.6:1 at 54% starting utilization | die 192.24 x 120.15 um, 1.600, 54.15% | sign-off `goals`, `make check-utilization` |
| Routing layers | signals M1 to M7, supply M8 and M9 | as specified, 0 router violations | sign-off `routing` |
| SLVT share | at most 28% of cells | 1.96% | `make check-vt` |
| pix_clk insertion, skew | at most 350 ps, 80 ps | 291.5 / 30.2 ps (SS), 181.9 / 24.1 ps (FF) | `make check-clock` |
| Static IR drop | 2% per rail | 0.86% (6.0 mV) at 44.6 mW, macro power estimated | sign-off `power`, `ir` |
| Stage balance after routing | within 60 ps | 39.7 ps | `make check-stages` |
| Enable and constant fanout | at most 24 flops | 24, met | `make check-fanout` |
| Scan | 8 chains within one flop, full scan | 8 chains of 1,016 to 1,017, every flop on a chain, flush passes | `make check-scan` |
| Four-state reset | no control output unknown | met, both release orders | `make check-xreset` |
| Hand-off constraints | readable outside this machine | both modes read back clean, setup within 0.12 ps of the flow | `make check-sdc` |
| Testbench, coverage, mutants | all pass; 90%; 26 of 30 | 12 of 12; 99.2% lines, 96.6% branches; 27 of 30 (18 of 20 control) | sign-off `bench`, `coverage`, `mutants` |
| Planted faults | each caught | 6 of 6 | sign-off `faults` |
| Equivalence, gate simulation, crossings, LVS | pass | pass | sign-off |
| DRC | no class beyond a stock block's | none beyond the stock rules | sign-off `drc` |

The block is flat, so flat timing across a hierarchy does not apply to it. Figures
through the SRAMs rest on their typical-only timing view with a 10% derate, and the
macros' power is the specification's estimate, so those are estimates. The DRC deck
runs on a sample of 52 of the die's 260 windows of 10 um, as the sign-off command
chooses, and the SRAM macros are judged as black boxes drawn from their LEF pins,
because the kit ships no layout for them.

## Building

The build needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, Yosys, OpenROAD, KLayout, Python 3 and the machine's
sign-off command `signoff`. The ASAP7 platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI runs (`make ci`) |
| `make synth` | synthesis to `build/gmc/synth/gmc.v` |
| `make place` | floorplan, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fill, and every hand-off view (GDS, LEF, netlist, SPEF, Liberty, SDC, slack reports) |
| `make equivalence` | the placed netlist against the RTL |
| `make bench` | the testbench, mutants and coverage through `signoff` |
| `make signoff` | the whole flow, the sign-off command and the own checks |
| `make -k checks` | the own measurements on the final layout |
| `make model`, `make cases` | the coefficient tables and test cases from the model |

`build/` is a scratch folder and is not committed. The hand-off views land in
`build/gmc/` (`final.gds`, `final.lef`, `final.v`, `final_slow.lib`, `final_fast.lib`,
`final_slow.spef`, `final_fast.spef`, `final_func.sdc`, `final_shift.sdc`,
`final_stage_slack.rpt`, `final_port_slack.rpt`). `doc/integration.rst` describes them.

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
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names a particular tool |
