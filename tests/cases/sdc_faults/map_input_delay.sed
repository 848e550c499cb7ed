# map stream input delay 5 ps longer
# Each command is joined with its continuation lines first, because the line
# breaks of the written SDC follow the length of the reference pin's name.
:join
/\\$/ {
  N
  b join
}
# The budget is written with the reference register's offset from the mean, so
# the fault adds to whatever figure stands there.
/^set_input_delay .*-max [0-9.]* .*map_in_tdata/ s/-max \([0-9.]*\) /-max [expr {\1 + 5}] /
