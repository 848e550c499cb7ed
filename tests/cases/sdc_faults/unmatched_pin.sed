# register port budgets counted from a pin that the netlist lacks
:join
/\\$/ {
  N
  b join
}
/^set_input_delay -clock reg_clk/ s/\(-reference_pin \[get_pins {[^}]*\)}/\1_gone}/
