# terrapin-gmc: what the metal-only ECO levels gmc_metal, gmc_fast_metal and gmc3_metal
# add to signoff/gmc_block.toml. Their configurations include this file beside it.

# The register side sees the pixel side's pass-held flag through a two-flop synchronizer
# on a pair of spare flops, for STATUS.BUSY and the refusal of a START. The flag's own
# spare flop has its output net named after the register of the patched RTL.
[[crossing]]
scheme = "synchroniser"
from = ["u_pass_ctrl.pass_held_q_qn"]
reason = "the pixel side's pass-held flag into STATUS.BUSY and the START refusal through a two-flop synchronizer on reg_clk"

# The five directed runs of the map-out FIFO at a new pass and the four of the pass-held
# START refusal, all from the patched bench, whose register model follows the fix. As
# at the base builds, the sign-off counts them for coverage and mutants, and make
# check-directed-runs judges them on the RTL and on the final netlist at the level's
# lane count and period.
[[extra_bench]]
top = "gmc_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv",
         "tb/models/AO22x1_ASAP7_75t_L.sv", "build/eco/src/tb/gmc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=map_drop_edge", "+test=map_held", "+test=map_verify_tail", "+test=map_drop_reset", "+test=map_held_reg_reset",
            "+test=pass_held_reg_reset", "+test=pass_held_sweep", "+test=pass_held_config", "+test=pass_held_pix_reset"]

# Faults on the lines that the ECO's RTL patch changes, each planted in the patched copy
# under build/eco/src. Each must fail the named directed run.

[[fault]]
name = "pass_flag_gates_config"
patch = "tests/faults/metal/pass_flag_gates_config.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_config FAIL"

[[fault]]
name = "pass_sync_reset_zero"
patch = "tests/faults/metal/pass_sync_reset_zero.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_config FAIL"

[[fault]]
name = "pass_refusal_silent"
patch = "tests/faults/metal/pass_refusal_silent.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_config FAIL"

[[fault]]
name = "pass_refusal_encode_only"
patch = "tests/faults/metal/pass_refusal_encode_only.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_config FAIL"

[[fault]]
name = "pass_flag_cleared_when_drained"
patch = "tests/faults/metal/pass_flag_cleared_when_drained.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_reg_reset FAIL"

[[fault]]
name = "pass_flag_cleared_when_idle"
patch = "tests/faults/metal/pass_flag_cleared_when_idle.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_reg_reset FAIL"

[[fault]]
name = "busy_without_pass_flag"
patch = "tests/faults/metal/busy_without_pass_flag.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_reg_reset FAIL"

[[fault]]
name = "pass_mask_removed"
patch = "tests/faults/metal/pass_mask_removed.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_pix_reset FAIL"

[[fault]]
name = "pass_flag_from_pass_active"
patch = "tests/faults/metal/pass_flag_from_pass_active.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_sweep FAIL"
