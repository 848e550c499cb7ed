# terrapin-gmc: the planted faults of the released levels, each a patch of rtl/ in a copy
# of the project. The ECO levels plant the same faults in their own file, since their
# bench reads the patched copy of the RTL.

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
