# terrapin-gmc

gmc is the gain-map composer of a phone camera ISP. For each still photo it reads the
HDR and SDR renders of the scene and writes the 8-bit gain map that is stored beside
the SDR image. Software runs three passes over the photo (measure, encode, verify), each
at two pixels per cycle, on a 1.06 GHz pixel clock. The block is one flat ASAP7 design
of about 44,000 standard cells around five single-port SRAMs.

![placed layout](doc/layout.png)

## Status

The block is **not signed off**. The RTL, its reference model and testbench, the
constraints, and the flow through placement are in place and run in CI. Clock trees,
routing and the GDS are being brought up; the open items stand in `signoff/pending`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Pixel clock | 943 ps | placed WNS +19.4 ps, TNS 0 (func, slow corner) | `make place`, see `runs/` |
| Throughput | at least 1.98 pixels a cycle | 1.9978 | bench `+test=workload` |
| Latency, input register to accumulator | at most 12 cycles | 12 (stage 0 to the lane-sum register) | `doc/plan.rst`, Pipeline |
| Cells | about 48,000 | 43,894 after synthesis | `make synth`, `runs/lanes.rst` |
| Utilization, aspect | 54%, 1.6:1 | 54.0%, core 184.6 x 115.6 um | `scripts/check_floorplan.py` |
| SLVT share | at most 28% of cells | 2.1% after synthesis | `scripts/vt_mix.py` |
| Insertion delay, skew | at most 350 ps, 80 ps | not yet measured (no clock tree) | |
| Stage balance | within 60 ps after routing | not yet measured | |
| Static IR drop | 2% per rail | not yet measured | |
| Testbench | every run passes | 12 of 12 | `signoff --only bench` |
| Mutants | 26 of 30 caught | 25 of 30 | `signoff --only mutants` |
| Coverage | 90% of lines and branches | passed | `signoff --only coverage` |

The block is flat, so flat timing across a hierarchy does not apply to it.

## Building

The tools that the build needs are the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, Verilator, Yosys, OpenROAD, KLayout, Python 3 and the
machine's sign-off command `signoff`. The ASAP7 platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI runs (`make ci`) |
| `make synth` | synthesis to `build/gmc/synth/gmc.v` |
| `make place` | floorplan, power grid, placement and scan stitching |
| `make equivalence` | the placed netlist against the RTL |
| `make bench` | the testbench, mutants and coverage through `signoff` |
| `make signoff` | the whole flow and the sign-off command |
| `make model`, `make cases` | the coefficient tables and test cases from the model |

`build/` is a scratch folder and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `gmc.sv` is the top |
| `tb/` | the testbench and the macros' simulation models |
| `model/` | the bit-exact reference model and its generators |
| `tests/` | the model's self-test and the generated cases |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, power grid, placement, scan, clock tree and routing scripts |
| `scripts/` | the project's own measurements |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | the table of runs and their records |
| `tools/` | everything that names a particular tool |
