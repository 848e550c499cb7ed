# terrapin-gmc

gmc is the gain-map composer of a phone camera ISP. For each still photo it reads the
HDR and SDR renders of the scene and writes the 8-bit gain map that is stored beside
the SDR image. Software runs three passes over the photo (measure, encode, verify), each
at two pixels per cycle, on a 1.06 GHz pixel clock. The block is one flat ASAP7 design
of about 44,500 standard cells around five single-port SRAMs.

![routed layout](doc/layout.png)

## Status

The block is **not signed off**. The RTL and the outline are frozen (commit 27882b7,
die 192.24 x 120.15 um). The whole flow runs from the RTL to a routed layout, its GDS
and the hand-off views, and the sign-off command passes every check but those listed
in `signoff/pending`. The figures below come from commit @COMMIT@ unless a row says
otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
@TABLE@

The block is flat, so flat timing across a hierarchy does not apply to it. Figures
through the SRAMs rest on their typical-only timing view with a 10% derate, and the
macros' power is the specification's estimate, so those are estimates.

## Building

The build needs the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, Verilator, Yosys, OpenROAD, KLayout, Python 3 and the machine's
sign-off command `signoff`. The ASAP7 platform is read from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `.ci/run` | the test command: everything CI runs (`make ci`) |
| `make synth` | synthesis to `build/gmc/synth/gmc.v` |
| `make place` | floorplan, power grid, placement and scan stitching |
| `make handoff` | clock trees, routing, ECO, fill, GDS, LEF, netlist, SPEF and Liberty |
| `make equivalence` | the placed netlist against the RTL |
| `make bench` | the testbench, mutants and coverage through `signoff` |
| `make signoff` | the whole flow, the sign-off command and the own checks |
| `make -k checks` | the own measurements on the final layout |
| `make model`, `make cases` | the coefficient tables and test cases from the model |

`build/` is a scratch folder and is not committed. The hand-off views land in
`build/gmc/` (`final.gds`, `final.lef`, `final.v`, `final_slow.lib`, `final_fast.lib`,
`final_slow.spef`, `final_fast.spef`), with the constraints in `constraints/` and the
per-stage slack report in `build/gmc/checks/stage_balance.txt`.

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
