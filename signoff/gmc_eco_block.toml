# terrapin-gmc: what the ECO levels gmc_eco, gmc_fast_eco and gmc3_eco add to
# signoff/gmc_block.toml. Their configurations include this file beside it.

# The register side sees the map-out FIFO's output register through a two-flop
# synchronizer, for STATUS.MAP_HELD and the refusal of an encode START behind a held beat.
[[crossing]]
scheme = "synchroniser"
from = ["u_encode.u_fifo.out_valid_q"]
reason = "the map-out FIFO's valid bit into STATUS.MAP_HELD through a two-flop synchronizer on reg_clk"

# The faults of the released levels' plan review, each planted by its patch in rtl/ of a
# copy of the project. The copy's patched sources are then made again, so that the ECO
# bench reads the fault. Each must fail the bench run that was written to show it.
[[fault]]
patch = "tests/faults/map_wait_removed.patch"
build = "make eco-source"
fails = "bench:run/test=map_late"

[[fault]]
patch = "tests/faults/reset_async_ports.patch"
build = "make eco-source"
fails = "bench:run/test=reset_traffic,seed=1"

# The released patch of the frame-end guard no longer applies over the ECO's change of
# the same file, so the same fault is written against the patched copy.
[[fault]]
patch = "tests/faults/eco_frame_end_guard_old.patch"
fails = "bench:run/test=frame_end"

[[fault]]
patch = "tests/faults/accum_no_forward.patch"
build = "make eco-source"
fails = "bench:run/test=limits"

[[fault]]
patch = "tests/faults/serializer_no_hold.patch"
build = "make eco-source"
fails = "bench:run/test=limits"

# A mutant survivor of the fifth sign-off: the FIFO believes at a pass start that the
# whole map fits, never stalls, and overflows under a sink held low in mid-frame.
[[fault]]
patch = "tests/faults/fifo_room_at_start.patch"
build = "make eco-source"
fails = "bench:run/test=frame_end"
