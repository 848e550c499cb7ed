# terrapin-gmc: the planted faults of the three builds, each a patch of rtl/ in a copy
# of the project.

# Faults of the second plan review, each planted by its patch in a copy of the project.
# Each must fail the bench run that was written to show it.
[[fault]]
patch = "tests/faults/map_wait_removed.patch"
fails = "bench:run/test=map_late"

[[fault]]
patch = "tests/faults/reset_async_ports.patch"
fails = "bench:run/test=reset_traffic,seed=1"

[[fault]]
patch = "tests/faults/frame_end_guard_old.patch"
fails = "bench:run/test=frame_end"

[[fault]]
patch = "tests/faults/accum_no_forward.patch"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/faults/serializer_no_hold.patch"
fails = "bench:run/test=limits"

# A mutant survivor of the fifth sign-off: the FIFO believes at a pass start that the
# whole map fits, never stalls, and overflows under a sink held low in mid-frame.
[[fault]]
patch = "tests/faults/fifo_room_at_start.patch"
fails = "bench:run/test=frame_end"

# A clock gate held open changes no output, so each of these is caught by the gate's own
# assertion alone: a bank's macro clock rising without an access, and the accumulator's
# clock rising inside a verify pass.
[[fault]]
patch = "tests/faults/bank_gate_open.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/accum_gate_in_verify.patch"
fails = "bench:run/test=workload"

# Faults of the map-out FIFO's drop at a new pass, the refusal behind a held beat and
# STATUS.MAP_HELD (the release 1.3 change), each planted in rtl/ of a copy of the
# project. The directed runs are not judged by the bench check, so each fault must fail
# the named run of make check-directed-runs on the RTL, which runs at two lanes here for
# every build. Three faults of this set in tests/faults/ are no longer planted
# (encode_keeps_ring, count_held_lost, count_taken_kept): each needs an encode command
# taken while beats of an earlier pass wait, which the pass flag's refusal now rules out,
# so no run can show them.
[[fault]]
name = "drop_on_verify"
patch = "tests/faults/drop_on_verify.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_verify_tail FAIL"

[[fault]]
name = "ring_kept"
patch = "tests/faults/ring_kept.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "read_pointer_kept"
patch = "tests/faults/read_pointer_kept.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_drop_edge FAIL"

[[fault]]
name = "stored_kept"
patch = "tests/faults/stored_kept.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "held_beat_withdrawn"
patch = "tests/faults/held_beat_withdrawn.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "taken_beat_kept"
patch = "tests/faults/taken_beat_kept.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_drop_edge FAIL"

[[fault]]
name = "refill_on_drop"
patch = "tests/faults/refill_on_drop.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_drop_edge FAIL"

[[fault]]
name = "count_not_dropped"
patch = "tests/faults/count_not_dropped.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "refusal_removed"
patch = "tests/faults/refusal_removed.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "refusal_every_pass"
patch = "tests/faults/refusal_every_pass.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "status_bit7"
patch = "tests/faults/status_bit7.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "held_reset_zero"
patch = "tests/faults/held_reset_zero.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held_reg_reset FAIL"

[[fault]]
name = "held_first_stage_zero"
patch = "tests/faults/held_first_stage_zero.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held_reg_reset FAIL"

# Faults of the pass flag, which holds BUSY and refuses a START while the pixel side
# still holds a pass, each planted in rtl/ of a copy of the project. Each must fail the
# named directed run on the RTL at two lanes and 943 ps; the flag taken from
# pass_active shows only at that period.
[[fault]]
name = "pass_flag_gates_config"
patch = "tests/faults/pass_flag_gates_config.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_config FAIL"

[[fault]]
name = "pass_sync_reset_zero"
patch = "tests/faults/pass_sync_reset_zero.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_config FAIL"

[[fault]]
name = "pass_refusal_silent"
patch = "tests/faults/pass_refusal_silent.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_config FAIL"

[[fault]]
name = "pass_refusal_encode_only"
patch = "tests/faults/pass_refusal_encode_only.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_config FAIL"

[[fault]]
name = "pass_flag_cleared_when_drained"
patch = "tests/faults/pass_flag_cleared_when_drained.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_reg_reset FAIL"

[[fault]]
name = "pass_flag_cleared_when_idle"
patch = "tests/faults/pass_flag_cleared_when_idle.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_reg_reset FAIL"

[[fault]]
name = "busy_without_pass_flag"
patch = "tests/faults/busy_without_pass_flag.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_reg_reset FAIL"

[[fault]]
name = "pass_mask_removed"
patch = "tests/faults/pass_mask_removed.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_pix_reset FAIL"

[[fault]]
name = "pass_flag_from_pass_active"
patch = "tests/faults/pass_flag_from_pass_active.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_sweep FAIL"

[[fault]]
name = "pass_flag_not_on_verify"
patch = "tests/faults/pass_flag_not_on_verify.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_reg_reset FAIL"

# Faults of the register-side reset's first edges, planted in rtl/ of a copy of the
# project. Each must fail the named directed run on the RTL at two lanes.
[[fault]]
name = "cmd_request_when_closed"
patch = "tests/faults/cmd_request_when_closed.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=reg_reset_start_edge FAIL"

[[fault]]
name = "results_ack_next_edge"
patch = "tests/faults/results_ack_next_edge.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=reg_reset_results_edge FAIL"

[[fault]]
name = "results_ack_gate_ignored"
patch = "tests/faults/results_ack_gate_ignored.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=reg_reset_results_edge FAIL"

[[fault]]
name = "take_before_settled"
patch = "tests/faults/take_before_settled.patch"
command = "make check-directed-runs GRADE=gmc DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=pass_held_pix_reset FAIL"
