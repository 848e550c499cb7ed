# map stream input delay 5 ps longer
# Each command is joined with its continuation lines first, because the line
# breaks of the written SDC follow the length of the reference pin's name.
:join
/\\$/ {
  N
  b join
}
/^set_input_delay .*-max 470 / s/-max 470 /-max 475 /
