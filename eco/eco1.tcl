# Engineering change 1: zero-length descriptors dropped

# Registers whose next state changes, by their RTL names
set eco_registers {u_steering.r[37]}

# Names of new cells and nets
set eco_prefix eco1_

# Placement of the new cells
# Legalization may move a new cell this far from the mean of its pins.
set eco_max_displacement 40

# Hold and setup margins of the new paths, in ps
set eco_hold_margin 10
set eco_setup_margin 20
