# Router options beyond OpenROAD's commands

# Pad only the ends that miss the hold margin
# Without this the router also pads ends that meet the margin narrowly,
# which put a hold buffer on about one shift path in ten.
set router_options(repair_timing_hold) {-hold_missed_only}
