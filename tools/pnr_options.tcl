# Router options beyond OpenROAD's

# Pad only the ends that miss the hold margin. By default the router's hold
# repair also keeps slack in hand at ends that meet it: after the clock tree
# it found 1,918 failing ends and added 3,084 cells, and on the global
# routes 27 failing ends took 2,526 cells.
set hold_repair_options {-hold_missed_only}

# Time the inputs of a gate that share a net one by one, as sign-off does.
# Timed as switching together, an AO331 stage with two inputs on one net read
# 4.9 ps slower on route 03 (runs/correlation-01.rst).
set_joint_inputs 0
