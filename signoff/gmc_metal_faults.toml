# terrapin-gmc: the planted faults of signoff/gmc_faults.toml at the metal levels.
# Written by scripts/metal_designs.py from that file; do not edit.
# Each fault patches rtl/, so the patched copy under build/eco/src is made again first.

[[fault]]
patch = "tests/faults/map_wait_removed.patch"
fails = "bench:run/test=map_late"
build = "make eco-source"

[[fault]]
patch = "tests/faults/reset_async_ports.patch"
fails = "bench:run/test=reset_traffic,seed=1"
build = "make eco-source"

[[fault]]
patch = "tests/faults/metal/frame_end_guard_old.patch"
fails = "bench:run/test=frame_end"

[[fault]]
patch = "tests/faults/accum_no_forward.patch"
fails = "bench:run/test=limits"
build = "make eco-source"

[[fault]]
patch = "tests/faults/serializer_no_hold.patch"
fails = "bench:run/test=limits"
build = "make eco-source"

[[fault]]
patch = "tests/faults/fifo_room_at_start.patch"
fails = "bench:run/test=frame_end"
build = "make eco-source"

[[fault]]
patch = "tests/faults/bank_gate_open.patch"
fails = "bench:run/test=workload"
build = "make eco-source"

[[fault]]
patch = "tests/faults/accum_gate_in_verify.patch"
fails = "bench:run/test=workload"
build = "make eco-source"

[[fault]]
name = "drop_on_verify"
patch = "tests/faults/drop_on_verify.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_verify_tail FAIL"

# encode_keeps_ring is left out: only the last part of map_held_reg_reset caught it, an encode START accepted after a register-side reset in mid-encode, which the fix refuses.

[[fault]]
name = "ring_kept"
patch = "tests/faults/ring_kept.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "read_pointer_kept"
patch = "tests/faults/read_pointer_kept.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_drop_edge FAIL"

[[fault]]
name = "stored_kept"
patch = "tests/faults/stored_kept.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "held_beat_withdrawn"
patch = "tests/faults/held_beat_withdrawn.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "taken_beat_kept"
patch = "tests/faults/taken_beat_kept.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_drop_edge FAIL"

[[fault]]
name = "refill_on_drop"
patch = "tests/faults/refill_on_drop.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_drop_edge FAIL"

[[fault]]
name = "count_not_dropped"
patch = "tests/faults/count_not_dropped.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

# count_held_lost is left out: as encode_keeps_ring: an encode command is now taken only with the FIFO empty.

# count_taken_kept is left out: as encode_keeps_ring: an encode command is now taken only with the FIFO empty.

[[fault]]
name = "refusal_removed"
patch = "tests/faults/metal/refusal_removed.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "refusal_every_pass"
patch = "tests/faults/metal/refusal_every_pass.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "status_bit7"
patch = "tests/faults/metal/status_bit7.patch"
command = "make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held FAIL"

[[fault]]
name = "held_reset_zero"
patch = "tests/faults/held_reset_zero.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held_reg_reset FAIL"

[[fault]]
name = "held_first_stage_zero"
patch = "tests/faults/held_first_stage_zero.patch"
command = "make eco-source && make check-directed-runs GRADE=gmc_metal DIRECTED_NETLIST=none"
says = "directed_runs: rtl test=map_held_reg_reset FAIL"
