# Router options beyond OpenROAD's

# Pad only the ends that miss the hold margin. By default the router's hold
# repair also keeps slack in hand at ends that meet it, which after the
# functional repair padded about 1,900 scan shift paths again.
set hold_repair_options {-hold_missed_only}
