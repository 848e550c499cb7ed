# Tied gate inputs timed one at a time

# laypnr times the inputs of a gate that carry one net as switching together, which
# OpenSTA can't model. The SDC read-back sources this hook after its own figures, so
# that the gap between the two timers can be split into this share and the rest.
set_joint_inputs 0
