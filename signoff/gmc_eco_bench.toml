# terrapin-gmc: the runs that the ECO levels add to their bench for the map-out FIFO at
# a new pass. The design's bench already has twelve runs, so these stand as a second
# bench of the same file. It takes the lane count and top from the design's defines
# (designs/gmc3_eco.json gives GMC_LANES and GMC_TOP at its top level for this).
[[extra_bench]]
top = "gmc_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv",
         "tb/models/AO22x1_ASAP7_75t_L.sv", "build/eco/src/tb/gmc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=map_drop_edge", "+test=map_held", "+test=map_verify_tail", "+test=map_drop_reset", "+test=map_held_reg_reset"]

# Faults of the lines that the ECO patches, each planted in the patched copy under
# build/eco/src. The extra bench's runs are not judged by the bench check, so each fault
# must fail the named run of make check-eco-runs, which runs on that copy as it stands.
[[fault]]
name = "eco_drop_on_verify"
patch = "tests/faults/eco_drop_on_verify.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_verify_tail FAIL"

[[fault]]
name = "eco_encode_keeps_ring"
patch = "tests/faults/eco_encode_keeps_ring.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held_reg_reset FAIL"

[[fault]]
name = "eco_ring_kept"
patch = "tests/faults/eco_ring_kept.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held FAIL"

[[fault]]
name = "eco_read_pointer_kept"
patch = "tests/faults/eco_read_pointer_kept.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_drop_edge FAIL"

[[fault]]
name = "eco_stored_kept"
patch = "tests/faults/eco_stored_kept.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held FAIL"

[[fault]]
name = "eco_held_beat_withdrawn"
patch = "tests/faults/eco_held_beat_withdrawn.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held FAIL"

[[fault]]
name = "eco_taken_beat_kept"
patch = "tests/faults/eco_taken_beat_kept.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_drop_edge FAIL"

[[fault]]
name = "eco_refill_on_drop"
patch = "tests/faults/eco_refill_on_drop.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_drop_edge FAIL"

[[fault]]
name = "eco_count_not_dropped"
patch = "tests/faults/eco_count_not_dropped.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held FAIL"

[[fault]]
name = "eco_count_held_lost"
patch = "tests/faults/eco_count_held_lost.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held_reg_reset FAIL"

[[fault]]
name = "eco_count_taken_kept"
patch = "tests/faults/eco_count_taken_kept.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held_reg_reset FAIL"

[[fault]]
name = "eco_refusal_removed"
patch = "tests/faults/eco_refusal_removed.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held FAIL"

[[fault]]
name = "eco_refusal_every_pass"
patch = "tests/faults/eco_refusal_every_pass.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held FAIL"

[[fault]]
name = "eco_status_bit7"
patch = "tests/faults/eco_status_bit7.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held FAIL"

[[fault]]
name = "eco_held_reset_zero"
patch = "tests/faults/eco_held_reset_zero.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held_reg_reset FAIL"

[[fault]]
name = "eco_held_first_stage_zero"
patch = "tests/faults/eco_held_first_stage_zero.patch"
command = "make check-eco-runs GRADE=gmc_eco"
says = "eco_runs: test=map_held_reg_reset FAIL"
