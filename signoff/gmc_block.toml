# terrapin-gmc: what the builds of the block share. Each build's configuration (gmc.toml
# for 1.06 GHz, gmc_fast.toml for 1.15 GHz, gmc3.toml for the three-lane derivative)
# includes this file beside its locked limits, and adds its design description, files
# and modes. The names below hold at both lane counts.



# The specification gives the scan ports a budget in shift mode alone. In functional
# mode they are idle, and the constraints give them the budget of the stream ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# The kit's simulation model ORs each write into the old word, so both macros use our own.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the layout swaps every flop for its scan twin, stitches the chains by location after the first global placement and again by clock leaf once the clock trees stand; the reference netlist is written after that second stitch and holds the final chains"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock's flops to the other's; they are transparent only in shift"

# Bits [1:0] of the byte address are ignored, and no register has a writable field
# above bit 19.
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the interface description ignores address bits [1:0], and the widest writable field, MAP_MIN and MAP_MAX, ends at bit 19"

# Clock-domain crossings

# Each reset pin reaches only the first stage of its own synchronizer, which takes both
# edges on the clock.
[[crossing]]
scheme = "reset"
from = ["pix_rst_n"]
to = ["u_pix_reset_sync.sync1_q"]
modes = ["func"]
reason = "asynchronous pixel-side reset into its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.sync1_q"]
modes = ["func"]
reason = "asynchronous register-side reset into its two-flop synchronizer"

# The register side follows the pixel-side reset register through a synchronizer of
# its own.
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cross.req_q", "u_cmd_cross.ack_q", "u_status_cross.req_q", "u_status_cross.ack_q", "u_pix_reset_sync.reset_q"]
reason = "request and acknowledge of the command and status handshakes, and the pixel-side reset state, each through a two-flop synchronizer"

# The register side sees the map-out FIFO's output register through a two-flop
# synchronizer, for STATUS.MAP_HELD and the refusal of an encode START behind a held beat.
[[crossing]]
scheme = "synchroniser"
from = ["u_encode.u_fifo.out_valid_q"]
reason = "the map-out FIFO's valid bit into STATUS.MAP_HELD through a two-flop synchronizer on reg_clk"

# The register side sees the pixel side's pass flag through a two-flop synchronizer, for
# STATUS.BUSY and the refusal of a START while the pixel side still holds a pass.
[[crossing]]
scheme = "synchroniser"
from = ["u_pass_ctrl.pass_held_q"]
reason = "the pixel side's pass-held flag into STATUS.BUSY and the START refusal through a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cross.pass_q", "u_cmd_cross.width_q", "u_cmd_cross.height_q", "u_cmd_cross.map_min_q", "u_cmd_cross.map_max_q"]
reason = "command word held from the request until the acknowledge returns, and taken on the pixel side on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status_cross.pass_q", "u_status_cross.errors_q", "u_status_cross.pixels_q", "u_status_cross.min_q", "u_status_cross.max_q", "u_status_cross.max_error_q", "u_status_cross.hist_q"]
reason = "pass results held from the request until the acknowledge returns, and taken on the register side on the synchronized request"

# The layout hands the loads of each unit's enable leaves, and the leaves of its
# middle copies, to the nearest copy by placed location. The copies are equal
# registers fed from the same root, so the stage registers behind them are judged
# by simulation rather than matched to one copy by name.
[[retimed]]
registers = ["*en_middle_q*", "*en_leaf_q*"]
reason = "the layout reassigns the loads of the pipeline enable's middle and leaf copies by placed location; the copies are equal registers of one root"
