# Engineering change 1: zero-length descriptors dropped

# Registers whose next state changes, by their RTL names
set eco_registers {u_steering.r[37]}

# Names of new nets
set eco_prefix eco1_

# Patch in spare cells
# Each gate names its spare kind and the source of each input pin that it
# uses: another gate, a register's value (reg:NAME) or its complement
# (!reg:NAME), or the register's old next state (old). Pins left out stay
# on their tie nets. The last gate drives the register's data pin. The
# length bits are r[53:40], the lookup's valid bit r[58], and the core reset
# is the complement of the second stage of its synchronizer. The layout has
# the valid bit only inverted, so gate v turns it back.
set eco_gates {
  a AND4x1  {A !reg:u_steering.r[40] B !reg:u_steering.r[41] C !reg:u_steering.r[42] D !reg:u_steering.r[43]}
  b AND4x1  {A !reg:u_steering.r[44] B !reg:u_steering.r[45] C !reg:u_steering.r[46] D !reg:u_steering.r[47]}
  c NAND3x1 {A !reg:u_steering.r[48] B !reg:u_steering.r[49] C !reg:u_steering.r[50]}
  d NAND3x1 {A !reg:u_steering.r[51] B !reg:u_steering.r[52] C !reg:u_steering.r[53]}
  e NOR3x1  {A c B d C !reg:u_core_reset_sync.r[1]}
  f NAND2x1 {A a B b}
  v INVx1   {A !reg:u_steering.r[58]}
  g NAND2x1 {A e B v}
  h INVx1   {A old}
  y OAI21x1 {A1 f A2 g B h}
}

# Margins that the changed path must keep, in ps
# Setup is taken at SS and hold at FF, in every mode.
set eco_setup_margin 20
set eco_hold_margin 10
