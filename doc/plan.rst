Jacamar-DSRA specification
==========================

Jacamar-DSRA is the downstream rate adapter of a DOCSIS 4.0 CMTS MAC chip. The
chip carries eight copies, one for each group of fiber nodes. Each copy takes
one 128-bit descriptor per cycle from the classifier, looks up its service
flow, charges the flow's bonded queue, and issues a 32-bit grant to one of
three channel schedulers. A capacity engine turns the sounding-derived bit
loading into capacities per transmission group, and a credit engine turns those
capacities into allowances per queue. Software configures the block over a
register ring and fills the shadow tables over an update port.

The block is one flat ASAP7 layout, ``jacamar_dsra``, with a core clock of
800 MHz. Everything that can be seen at the ports and registers, with the
formats, the register map and the outcome of every collision, is given in the
companion document *Jacamar-DSRA interface*. This document explains how the
block works inside, how it is clocked, reset and tested, and how it is laid
out.

Parameters
----------

============  =======  ==================================================
Name          Value    Meaning
============  =======  ==================================================
``QUEUES``    256      bonded queues; 192 to 256 fit this memory layout
============  =======  ==================================================

The specification accepts 192 to 320 queues. The queue state is held in two
128-row register files with two 32-bit fields a row, so this layout stops at
256 queues, and the grant word's queue field has 8 bits.

At 256 queues the block synthesizes to 40,428 cells (sign-off run s01),
below the estimate of 50,000, mainly because the capacity engine keeps one
sum per sub-band instead of one accumulator per group. Since 256 is the most
that this memory layout holds, the queue count stays at 256 and 40,428 cells
is the planned size.

Units
-----

=======================  =======================================================
Unit                     Function
=======================  =======================================================
ingress                  descriptor port register, parity over all 128 bits
steering                 flow lookup in the active bank, shadow-row writes, bank
                         swap (four 256x64 macros in two banks)
update decoder           update port register, message parsing, armed flag,
                         commands
capacity engine          bit loading (six 256x128 macros), masks, recalculation,
                         capacity registers, capacity memory (one 128x64 macro),
                         channel-usable flags, run control and re-credit timer
credit engine            descriptor pipeline cycles 3 to 5, credit loop,
                         queue state (two 128x64 register files), window flags,
                         channel choice, grant queues, sweep, queue configuration
ring node                ring frames on ``ring_clk``, four-phase crossing into the
                         core domain
configuration registers  register map, counters, response register
memory BIST              March C- on all 13 macros
wrappers                 every macro, clock gate, clock multiplexer and
                         synchronizer
=======================  =======================================================

Descriptor pipeline
~~~~~~~~~~~~~~~~~~~

A descriptor passes through six register stages, so a grant leaves six cycles
after its descriptor when its channel is free.

=====  ==========================================================================
Cycle  Work
=====  ==========================================================================
0      descriptor in the port register (ungated clock, load enable)
1      parity registered; steering address to the active bank
2      steering entry read from the macro
3      entry decoded and registered with its bank number; window flag read;
       channel-usable flags; queue-state read addresses
4      credit loop, conformance, channel choice; granted count written back
5      grant in the channel's output register
=====  ==========================================================================

The credit loop is the tightest path of the block. In one cycle it compares
the row of this descriptor with the row written in the previous cycle, selects
the macro's data or the forwarded row, adds the length into 32 bits, saturates
and compares with the allowance. The two queues of one row are forwarded as
one, because the register file gives undefined data when a row is read at the
edge at which it is written. The sweep's allowance writes are forwarded in the
same way.

Only a descriptor that will be granted clears its window flag and writes a
count, so a drop never consumes a new window. Channel choice takes the channels
that the entry enables and that are usable for its group and profile, and
picks among them with a rotating pointer per group.

Each channel has an output queue of eight grants whose head is the port
register. ``desc_ready`` is computed from registered state: it stays 1 while
every queue has room for every descriptor that could still be in the pipeline.

Recalculation and sweep
~~~~~~~~~~~~~~~~~~~~~~~

A ``PROFILE_UPDATE`` or ``SWITCH`` starts a command run. A switch that finds the
swap armed exchanges the steering banks and the mask banks two cycles after it
is accepted. The run reads rows 0 to 255 of all six bit-loading macros in
lockstep, 768 bits a cycle. Each macro's row is summed over its 32 nibbles in a
pipelined adder tree. The row sums are accumulated per sub-band: each of the
six lanes keeps one 13-bit sum for each of its 8 sub-bands and each half of
the macro (one profile each), 96 sums in all. A capacity is formed when it is
needed, as the sum of the 8 sub-band sums of its channel and profile that the
group's active mask selects. This gives the same result as accumulating per
group, with 96 adders' worth of state instead of 384 accumulators of 16 bits.
The sweep, the write-back to the capacity memory and the found flags all use
the same masked sum.

The sweep then takes one queue a cycle. It reads the queue's configuration and
its group's twelve capacities (one masked sum each), adds the capacities of the enabled channels at
their profiles into 18 bits, multiplies by the 8-bit weight, shifts by
``SHIFT`` and writes the allowance, two queues of a row at one edge, setting
their window flags at the same edge.

=====================================================  ===================
Phase                                                  Cycles
=====================================================  ===================
command decoded, reads of rows 0 to 255                258
adder tree and accumulation drain, flags updated       6
sweep pipeline fill                                    16
sweep, one queue a cycle                               ``QUEUES``
total from acceptance to the last allowance write      280 + ``QUEUES``
=====================================================  ===================

The specification allows 450 + ``QUEUES``. No update is accepted while a
command run goes on, which keeps the bit-loading rows and the shadow copies
stable during the run and ensures that every command's run finishes.

The re-credit timer starts a sweep alone, with the last capacities, only
while no run goes on. A command abandons a timer sweep at once.

Configuration ring
~~~~~~~~~~~~~~~~~~

The ring node runs on ``ring_clk``. It forwards frames that are not for it and
carries out those whose hop count is 0. Each access crosses into the core
domain by a four-phase request and acknowledge, with two-register
synchronizers both ways and the address and data held stable while the request
is up. The registers live in the core domain. The core's response register is
not reset and loads only when the acknowledge rises, so a core reset can never
change the response while the ring samples it.

Clocks
------

=============  ========  ==========================================================
Clock          Period    Registers
=============  ========  ==========================================================
``clk``        1.25 ns   everything but the ring node
``ring_clk``   10 ns     ring node
``scan_clk``   10 ns     every register while ``test_mode`` is 1
=============  ========  ==========================================================

The three clocks are asynchronous to one another. A multiplexer at the root of
the core tree and another at the root of the ring tree select ``scan_clk``
while ``test_mode`` is 1, so scan shift and capture both run on one clock.

Clock gating
~~~~~~~~~~~~

The core clock is gated at two levels below the root multiplexer, and each
macro has a gate of its own.

============  =====  ============================================  ===========================================
Gate          Count  Registers behind it                           Open while
============  =====  ============================================  ===========================================
unit gate     4      one unit each: ingress and steering,          the unit has work, the memory BIST runs
                     capacity engine with the update decoder,      (all but the configuration registers), or
                     credit engine, configuration registers        the core reset is in force
leaf gate     about  4 to 64 register bits that share one enable   the registers load (reset included where
              430                                                  they have one)
macro gate    15     one macro's clock pins, under the gate of     the macro is accessed
                     its unit
============  =====  ============================================  ===========================================

The port registers, the synchronizers, the memory BIST controller and the
gate enables hang on the root without a gate, so at idle only they and the
ring node are clocked. While ``TIMER`` is not 0, the re-credit timer keeps
the capacity engine's unit gate open in every cycle.

Synthesis infers the leaf gates. Registers whose load enable is the same
signal share their gates, and a gate takes at most 64 of them, so a larger
set gets several gates side by side. An enable of fewer than 4 bits keeps its
load multiplexer, because a gate costs more than the clock pins it stops.
Nearly every register behind a unit gate then sits behind a leaf gate as well
(12,121 of 12,925 scan registers in synthesis).

The limits follow from the load on the tree. A leaf gate's clock pin is about
2.3 fF and toggles at 800 MHz whenever its unit gate is open, whether the leaf
gate is open or not. With the limits of release 1.0, synthesis gave each
enable gates of five or six bits, 1,910 in all, whose clock pins were half of
the load that the tree drives at full rate. A queue's configuration word (22
bits) now takes one gate instead of four, and the tree has about 430 leaf
gates to drive instead of 1,910.

Resets
------

Each reset is asserted asynchronously at its pin, synchronized into its own
domain by two registers, and used as a synchronous reset. The synchronized
reset is ORed into the enable of every unit gate, and a leaf gate opens
whenever its registers load, which includes the reset for registers that
have one. Every register with a reset therefore sees edges while the reset
is in force. The ready outputs of the input ports are gated with the
synchronized reset, and in the shipping configurations every other handshake
output is too (section Engineering change 2). The response register has no
reset, so its gate opens only as the acknowledge rises. The minimum lengths
and the effect of each reset alone are given in *Jacamar-DSRA interface*,
section Resets. The core reset must last 64 core cycles because it has to
clear the synchronizer (2), the gate latch (1), the sweep pipeline (16), and
be seen by the ring node through its own synchronizer (4 ring cycles, 40 ns,
which is 32 core cycles).

Test
----

The scan ports are declared in the RTL, and the scan outputs read 0 there.
After the floorplan, registers are swapped for scan registers and stitched into
16 chains by location after a first global placement, so that placement and
the checks before the clock tree see a complete scan netlist. Once the tree is
built, the chains are stitched again by clock subtree. The tree is walked from
the root, depth first. The registers on one leaf net form a group, ordered by
location, and the branches under a net follow in the location order of their
drivers. The core registers in this order, then the ring registers, are cut
into 16 chains of equal length, so consecutive registers share a leaf net
except where the order passes to the next leaf. The core part of each chain
is turned round to start at its earliest clocked register, so that a scan
input never has to be held back for a late leaf. A lockup latch stands only
where the last chain passes from the core tree to the ring tree. The reset
synchronizer registers keep their asynchronous clear and stay out of the
chains. No chain ends on the first stage of a synchronizer. While
``test_mode`` is 1 every macro is disabled.

With ``bist_mode`` at 1 the memory BIST owns all 13 macros and runs a March C-
at 800 MHz on every macro in parallel. Each macro wrapper compares its own
read data, and the controller keeps one fail bit per macro.

Timing modes
------------

=======  ===============================================  ======================
Mode     Case analysis                                    Clocks
=======  ===============================================  ======================
func     ``test_mode`` 0, ``scan_en`` 0, ``bist_mode`` 0  clk, ring_clk
shift    ``test_mode`` 1, ``bist_mode`` 0                 scan_clk
bist     ``bist_mode`` 1, ``test_mode`` 0, ``scan_en`` 0  clk, ring_clk
=======  ===============================================  ======================

In shift mode ``scan_en`` is left free, so both shift and capture paths are
timed, including those between core and ring registers, which share
``scan_clk`` in that mode.

Floorplan
---------

The block is a 3:2 rectangle sized so that the routed block fills 53% of its
core with standard cells, taps and macros (fill excluded). Both sides are
multiples of 2.16 um, so that rows (0.27 um) and M4 tracks (0.048 um) repeat
at the core edges.

Release 1.1 derives the outline again from the clock plan's netlist. Its
routed standard-cell area in trial run r09 was 8,614 um2, taps included, and
the macros take 12,159 um2, so the core needs (8,614 + 12,159) / 0.53 =
39,194 um2. The core is the smallest on the 2.16 um grid with that area whose
core and die are both within 1% of 3:2. That is 113 by 75 steps (core 1.507,
die 1.494). The nearest area, 112 by 75 steps, would give a die of 1.481.

=====================  ==============================  ============
Item                   Size                            Area
=====================  ==============================  ============
core                   244.08 x 162.00 um              39,541 um2
die                    248.40 x 166.32 um              41,314 um2
core to die margin     2.16 um on every side
macros                 13                              12,159 um2
=====================  ==============================  ============

Release 1.0 had a core of 246.24 x 164.16 um (die 250.56 x 168.48 um, 42,214
um2), derived from 9,030 um2 of standard cells.

The macros have their pins on M4 along their left edge, so each is placed R0
(pins west) or MY (pins east), flush with the core edge.

- The six bit-loading macros stand along the south edge as three pairs, from
  the east edge westwards. In each pair an MY macro and an R0 macro face one
  25.92 um channel, which holds the row-sum trees and the registers on their
  256 outputs. The accumulation and masks sit above the pairs.
- The four steering macros form a 2 x 2 block in the south-west corner around
  a 20.52 um channel that opens north towards the descriptor port on the west
  edge. The row of bit-loading macros is 178.08 um long, so it leaves 66.00 um
  at the west end of the south edge. The steering block is 53.96 um wide and
  fills that corner. In release 1.0 it stood in the north-west corner, and
  the corner west of the bit-loading row held almost no cells.
- The two queue-state register files face each other across a 19.44 um
  channel in the north-east corner, next to the grant ports on the east edge.
  The channel holds the credit loop.
- The capacity macro stands on the north edge between the capacity engine and
  the credit engine.
- Each macro has a halo of 2.16 um in x and 1.08 um in y for the hold buffers
  on its pins.

The macros then fill the south band of the core up to 85 um, and the logic
lies in one band above them, with the channels between the macros. The free
area that 53% utilization leaves lies in that band, next to the logic that
may need it, most of it in the north-west above the descriptor pins.

Pins follow the data flow: descriptors on the west edge above the steering
block, grants on the east, the update port, the ring, the clocks and the
resets on the north, and the test access on the south edge in the 12.04 um gap
between the steering block and the bit-loading row, where no row is cut.

Signals are routed on M1 to M7. The grid has M1 and M2 rails, M5, M6 and M7
straps at 5.4 um pitch with finer M5 straps over the macros, and an M8 and M9
mesh of 1.4 um straps every 5 um. Each rail is fed from bumps at a 50 um
pitch, VSS offset from VDD by 25 um, each modeled as the M9 straps under a
16 um pad.

Spare cells
~~~~~~~~~~~

From release 1.3 every layout carries spare cells, so that a late logic
change can be made in the metal layers alone (section Metal-only change).
The spares stand in groups spread over the standard-cell rows. Each group
holds one set of the kinds below, with a tie-high and a tie-low cell that
hold all its inputs. Their outputs are open.

=================  =====  ===========================================================
Cell               Count  Use in a change of the control logic
=================  =====  ===========================================================
``INVx1``          3      polarity of a register's output or of a joined term
``BUFx2``          1      a long connection, or delay on a short path (see hold below)
``NAND2x1``        2      qualifiers and enables
``NOR2x1``         2      qualifiers and enables
``NAND3x1``        2      decode of a small field
``NOR3x1``         1      decode of a small field
``AND4x1``         2      decode of a wide field, and a 4-input NAND with an inverter
``OR4x1``          1      a 4-input NOR with an inverter
``AOI21x1``        1      a term joined into an existing next state
``OAI21x1``        1      a term joined into an existing next state
``AOI22x1``        1      a two-way select
``OAI22x1``        1      a two-way select
``XNOR2x1``        1      an equality compare, one bit a cell
``DFFHQNx1``       1      a new state bit, such as a sticky status flag or a one-cycle delay
``TIEHIx1``        1      holds the inputs of the NAND and AND cells
``TIELOx1``        1      holds every other input
=================  =====  ===========================================================

The kit's 4-input NAND and NOR exist only in the fractional drive strengths
that synthesis and repair never use in this block, so the group has
``AND4x1`` and ``OR4x1`` in their place. The NAND and AND inputs sit on the
tie-high net and all others on the tie-low net, so that a spare used with
fewer inputs than it has leaves the rest where they are. The spare flop's
clock and data sit on the tie-low net. It is in no scan chain and on no
clock tree, and it has no reset. A change that uses it joins its clock pin
to a leaf clock net whose gate opens at the right edges, which the ECO's
frozen table must then name under its clock tree, builds any reset from the
group's gates, and leaves the new bit unscanned. The ECO stage (section
Metal-only change) takes its
inputs from registers, gates of the patch and the old next state only, so
such a change must first give it a clock net as a source.

Reach. A spare path is timed between two of the block's scan flops, at the
slow corner with the constraints' 5% derate and the platform's average
signal wire (``make spare-reach``). The long path has five spare levels,
with a wire of length *L* from the launching register to the group and
another from the group to the capturing register. The join path is a term
joined in front of a register, as engineering change 1 does (an inverter
and an ``OAI21x1``), with a wire of length *L* each way, and its cost is
taken against the two registers joined directly.

========  ===========  ============  ===========  ============
*L* (um)  Long path    Added by the  Join path    Added by the
          (ps)         wires (ps)    (ps)         join (ps)
========  ===========  ============  ===========  ============
0         260.8        0             147.7        35.7
20        345.2        84.4          225.9        113.8
30        384.2        123.4         260.4        148.3
40        418.4        157.6         289.8        177.8
========  ===========  ============  ===========  ============

The wires to and from a group may take at most a tenth of the period
(125 ps) at SS, so that a spare path costs little more than its gates. That
allows 30 um, and every register must lie within 30 um (Manhattan) of the
middle of a group. A term joined in front of a register then costs up to
148 ps. A register with less setup slack than that, plus the ECO's setup
margin, takes the term further up its cone, where the slack is larger, or
needs a change in the base layers. On the trial base about 150 register data
inputs have less than 150 ps of setup slack at SS (*Design review*, finding
M2).

The reach holds for one change in each group. A group is used up by a
change of the size of engineering change 1, and the next group can be up to
55 um away from a register (*Design review*, finding M5), so a second change
beside the first pays the longer wire. The ECO stage fails where the group
that it picks lies beyond the reach.

Hold. One spare inverter between two scan flops with no wire has 36.4 ps of
hold slack at FF with ideal clocks and the derate, and 27.2 ps into the
spare flop. Less the 8 ps hold uncertainty and the ECO's hold margin of
10 ps, that covers 18.4 ps of clock skew into a scan flop and 9.2 ps into
the spare flop. The registers' arrivals spread over 34 ps at FF (run s04),
so a short spare path between registers on distant leaves needs the spare
buffer, about 11 ps at FF, and where that is not enough, spare inverters in
pairs.

Groups. A grid of 9 by 6 cells covers the core, each cell at most 30 um on
a side (27.12 by 27.00 um), so that every point of a cell lies within 27 um
of its middle. A group stands at each cell's middle, on the nearest free
rows. Where the middle lies over a macro the group moves to the macro's
edge, and a group that would then stand within 15 um of another one is left
out. The stage places 44 groups of 22 cells (trial run r12).

Area. A group takes 2.42 um2, so 44 groups take 106.5 um2, 1.3% of the
block's other standard cells against at most 2%. They raise the routed
block's utilization by 0.27 points, which must stay at most 53%, in the
outline of release 1.1.

Flow. The spares are placed after scan insertion, so that no spare flop
joins a chain, and before placement, so that the placer and the
legalizer work around them. The stage reads the rows, taps and blockages of
the floorplan. Every spare cell and tie net is don't-touch and every spare
is fixed, so that no later stage resizes, buffers, moves or removes it. The
floorplan check holds the placed block to this plan: the number of each
kind in every group, the fixed placement, the area, and the largest
distance from any register to the middle of its nearest group.

Decoupling capacitance
~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 the block carries decap cells where the clock and the
busiest logic draw their charge. They are placed after the clock tree and
the last hold repair, which ends on global routes, and before the final
global route and the detailed route, so that they never take a site that
repair needs and the router sees them from the start. Fill after routing
stays as it was.

Cells. The kit's decap cells hold a cross-coupled transistor pair whose gates
sit between the rails. Their capacitance and leakage were measured by a
transistor-level simulation of the kit's own cell netlists with the kit's
models (``make decap-cells``, which writes ``flow/decap_cells.json``).

=============  ==========  ===============  ========  ======================
Cell           Area (um2)  Capacitance      fF/um2    Leakage at TT, SS, FF
                           at TT (fF)                 (pW)
=============  ==========  ===============  ========  ======================
``DECAPx1``    0.058       0.56             9.6       1.7, 2.0, 1.9
``DECAPx2``    0.087       1.13             13.0      3.3, 4.0, 3.9
``DECAPx4``    0.146       2.19             15.0      6.7, 7.5, 7.7
``DECAPx6``    0.204       3.25             15.9      9.6, 12.0, 11.9
``DECAPx10``   0.321       5.36             16.7      17.8, 20.1, 19.6
=============  ==========  ===============  ========  ======================

The simulation uses the cells' extracted netlists, with the layout's own
resistors and capacitors, at 0.7 V and 25 C, and each corner's own voltage
and temperature for leakage. Small-signal and transient (a 1% supply step)
capacitance agree within 0.1%, and the figure is flat from 100 MHz to 2 GHz.
The schematic netlists give 26 to 30% less. Leakage is gate tunnelling
alone, because every transistor of a decap cell is on with no voltage
across it, so a decap cell leaks about a thirtieth of an ``INVx1``. The
capacitance of the rails themselves is not in the netlists and is left out.

Budget. In each region the standard cells and the clock tree draw a charge
*Q* from the supply in every cycle at full load, taken from their dynamic
power with the bench's full-load activity at the typical corner,
*Q* = *P* / (*f* *V*) at 800 MHz and 0.7 V. A quiet net holds one rail
through its driver, and about half of its capacitance lies towards the
other rail, so the region's own capacitance between the rails is taken as
half the capacitance of the nets driven from it that do not switch in the
cycle (their total capacitance less *Q* / *V*). The decap capacitance that
a region needs is what holds the droop across a cell within 4% of the
supply when that capacitance and the decaps deliver one cycle's charge
alone, with no help from the grid:

*C*\ :sub:`decap` = *Q* / (0.04 *V*) - *C*\ :sub:`own`

The 4% is a 10% dynamic budget less the 3% static limit on each of the two
rails, whose drops add across a cell. The model ignores the grid's supply
during the cycle and the cells' junction capacitance, which lower the
droop, and takes half of every quiet net, which can count wire that lies
outside the region or couples to other signals. The droop figures that rest
on it are rough estimates whose error can go either way.

The budget below comes from the finished layout of trial t11 of run r13,
whose trunks are those of this release, and its full-load activity (``make
decap-budget``, which writes ``flow/decap_plan.json``). The hand-off and the
900 MHz grade take plans of their own, made in the same way (chapter
Engineering changes, and chapter Speed grades, section Power and IR). *Q* is
the charge of one cycle, own is the region's own capacitance, and the droop
columns give the estimate without decaps and with the planned ones.

======================  ========  ========  ==========  ==========  ==========  ==========  ==============
Region                  Q (fC)    Own (pF)  Needed      Free (um2)  Planned     Droop (%)   Droop (%)
                                            (pF)                    (pF)        without     with decaps
======================  ========  ========  ==========  ==========  ==========  ==========  ==============
clock root              573       3.42      17.03       262         2.96        23.9        12.8
steering trunk          594       9.77      11.44       827         9.32        8.7         4.4
capacity trunk          1849      9.00      57.02       1157        13.05       29.4        12.0
credit trunk            1305      9.35      37.25       937         10.57       19.9        9.4
config trunk            119       1.02      3.23        47          0.53        16.6        11.0
bit-loading channel 0   1049      5.44      32.01       887         10.00       27.5        9.7
bit-loading channel 1   717       1.12      24.48       1125        12.69       91.1        7.4
bit-loading channel 2   338       0.73      11.36       1226        11.36       66.5        4.0
credit loop             304       0.67      10.17       122         1.38        64.3        21.1
all regions             6846      40.53     203.99      6590        71.86       24.1        8.7
======================  ========  ========  ==========  ==========  ==========  ==========  ==============

Regions. Decaps stand first where the clock draws its charge on every edge
and where the logic is busiest:

- next to the root multiplexer and the unit gates (within 10 um of them)
- next to each unit's trunk cells (within 10 um)
- in the three bit-loading channels, over the row-sum adder trees
- in the credit loop channel between the two queue-state register files

A cell or a free site counts in the first region of this list that holds
it. A region gets at most three quarters of its free sites, planned at nine
tenths of what ``DECAPx10`` cells would give there, because the gaps
between placed cells are seldom whole multiples of it. Repair has ended
before the decaps are placed, so the rest stays for fill and later
engineering changes, and no decap stands in a spare group's box or within
0.5 um of it. Where the share cannot hold the budget, the region gets what
fits, and the table gives the droop that follows. In most regions the
budget is not met, so the block's droop at full load may exceed the 4% that
the budget allows, by the estimate up to the figure in the last column.

Utilization. Decap cells hold no logic and the kit gives them the class of
spacers, so they count as fill. The routed utilization held to 53% leaves
them out, and the figure with them counted as logic is reported beside it.
The planned 71.9 pF takes about 4,300 um2 of decap cells, so that figure is
about 11 points higher.

Flow. The decap stage reads the regions by query of the root, the gates, the
trunk cells and the macros, and places decap cells largest first, each fixed
and named after its region. The floorplan check holds every region's
capacitance to this plan, and checks that each decap lies inside its region
and outside every spare group. Decap leakage is added to every power figure
of the project's own checks. Sign-off's power check reads Liberty, which has
no view of the decap cells, so its figure leaves their leakage out (about
0.3 uW). No installed tool analyses dynamic voltage
drop, so the droop figures above stay estimates. Static drop is checked as
before.

Clock trees
-----------

The core clock enters at ``clk`` on the north edge, the ring clock at
``ring_clk`` beside it, and the shift clock at ``scan_clk`` on the south edge
in the gap between the steering block and the bit-loading row. Each reaches
its root multiplexer through its input buffer. From release 1.4 the top of the
core tree is designed, and the tree builder builds only below it.

Core trunk
~~~~~~~~~~

The root multiplexer stands at the middle of the core clock's 12,836 clock
pins (the mean of their places), and the four unit gates stand beside it in
the row above. Each unit's trunk therefore runs behind its unit gate, so an
idle unit stops its trunk as well as its tree, which the idle power target
needs. The tree below each gate is the unit's own.

A unit's loads are the registers, leaf gates and macro gates on its gate's
net, each weighted by the clock pins behind it. They are grouped into sink
clusters, and clusters are added until no load lies farther than half the
trunk spacing (57.5 um) from the middle of its cluster. From the unit gate a
trunk runs to the middle of each cluster, the tap, where the tree builder
starts that cluster's tree. Trunk cells are ``BUFx16f``. The first stands
beside the gate, the last at the tap, and the others evenly spaced between
them, at most the trunk spacing apart, so every trunk wire is driven by a
trunk cell. Trunk wires are routed on the clock layers (M4 to M7) at twice
the width and twice the spacing of the layer.

=========  ===========  ========  ==============  ============
Unit       Clock pins   Taps      Trunks (um)     Trunk cells
=========  ===========  ========  ==============  ============
steering   98           3         79 to 211       8
capacity   4,961        6         22 to 179       13
credit     7,154        5         41 to 126       11
config     375          1         33              2
=========  ===========  ========  ==============  ============

The root stands at (136, 113) um. The far taps of the steering and capacity
units serve the macro gates of the south-west steering block and the
south-east bit-loading pair. The figures are the base's, from run s07.
The stage finds the root, the gates and the clusters by query, so they
follow the placement.

Shift clock entry
~~~~~~~~~~~~~~~~~

``scan_clk`` enters on the south edge, 183 um from the root multiplexer and
238 um from the ring multiplexer. Its input buffer stands beside the pin,
and a trunk of the same cells and spacing runs from there to each
multiplexer (three and four cells). ``clk`` enters 57 um from the root and
``ring_clk`` beside its multiplexer, and the tree builder buffers those
wires itself. The two trees in shift mode are balanced by the tree builder
below each multiplexer, and shift hold is repaired as before.

Trunk spacing
~~~~~~~~~~~~~

A trunk wire of length *L* ends at one trunk cell input. Its far-end slew at
the slow corner is taken as the driver's own slew for the wire's whole load,
with the wire's RC step added in quadrature:

* driver slew *S*\ :sub:`d` = 7.7 ps + 0.98 ps/fF x (*c* *L* + *C*\ :sub:`in`),
  the ``BUFx16f`` output slew of the slow Liberty at 10 ps input slew
  (19.3 ps at 11.5 fF, 30.4 ps at 23.0 fF, 52.9 ps at 46.1 fF)
* wire step *S*\ :sub:`w` = 2.2 *r* *L* (*c* *L* / 2 + *C*\ :sub:`in`)
* *r* = 5.9 ohm/um (M6, 11.9 ohm/um at single width, halved at double width),
  *c* = 0.20 fF/um (0.18 fF/um at single width and spacing, raised for the
  wider wire), *C*\ :sub:`in` = 2.18 fF

The slew target at a trunk cell input is 40 ps, which leaves 20 ps below
sign-off's 60 ps clock slew limit for the difference between the estimate
and the extracted wire and for the 10 ps margin that no clock pin may come
within.
The longest wire that meets it is 115 um (*S*\ :sub:`d` 32.4 ps,
*S*\ :sub:`w` 20.5 ps, 38.3 ps together), which the stage derives from these
figures. The slew target is set at the slow corner, where the edges are
slowest, and so holds at the typical corner, where sign-off applies the
60 ps limit, with room to spare.

Unit trees
~~~~~~~~~~

Below each tap the tree builder builds the unit's tree through its leaf
gates and macro gates to every register clock pin and macro clock pin, and
the ring tree from its own multiplexer. Clock wires are estimated on M5,
whose resistance is a third of the average.

- A leaf net drives at most 24 clock pins and aims at a 37.5 ps slew at the
  slow corner. A leaf gate with more than 24 registers drives a level of leaf
  buffers of its own.
- The tree uses the regular-Vt buffers of the family of ``BUFx10``, from
  ``BUFx2`` to ``BUFx24``. The upper half of the levels is routed at double
  spacing.
- The tree builder is not bounded in skew. Bounded to 40 ps it met 31 ps
  but put 1,478 clock buffers into the tree and took the clock power to
  2.78 mW (trial t2 of run r13).
- The tree builder places its own cells without a bound on wire length.
  Release 1.3 bounded every tree wire at 60 um after a 283 um trunk from the
  root to the unit gates reached the slew limit at TT (run r12), but the
  trunks are now designed, and no load lies more than 57.5 um from its tap.
- The tree builder balances the units against one another and against the
  ungated registers at the root by delay ahead of the faster units' gates.
  The stage fails when the units' mean arrivals at the slow corner differ by
  more than 20 ps.
- Each macro gate is moved next to its macro's clock pin at placement and
  sized to ``ICGx5``, because the pin alone is 25 fF, and its output net is
  left out of the tree builder, so the gate drives the pin alone. Built by
  the tree builder, the gates were resized down to ``ICGx1`` with a buffer
  behind them, and the macro pins arrived up to 33 ps after the mean.
- The tree builder puts a few registers on small leaf nets of their own,
  which arrive 20 to 35 ps before the rest. The stage puts a ``BUFx2`` in
  front of the clock pins of any leaf net that arrives more than 20 ps
  ahead of the core clock's mean at the slow corner.
- Leaf gates stand beside their registers.

The ring multiplexer stands beside ``ring_clk``, within 31 um of all 109 ring
registers, and the tree builder builds the ring tree from it.

The tree is balanced to a skew within 60 ps over all registers and macro
clock pins at every corner, which is tighter than the specification's 80
ps, and port registers are held within 50 ps of the mean arrival, which is
tighter than sign-off's 62.5 ps. Every port delay counts from that mean
arrival. No clock pin may come within 10 ps of its slew limit, at any corner
and in any mode. The 800 MHz layout of release 1.4 gave 50.7 ps of skew, an
insertion delay of 404 to 455 ps at the slow corner and 204 to 240 ps at
the fast corner, and 1,487 hold buffers (run s07). Hold is
repaired after the tree in all three modes at both corners, with the
constraints' derates, clock reconvergence pessimism removal and the 8 ps
uncertainty. The margin of 10 ps on placement wires and 15 ps on global
routes covers the wire estimate, and only ends that miss it get hold
buffers. The scan inputs get 20 ps more on global routes, because their
long wires to the chain heads came out up to 15 ps faster after detailed
routing. The chains are stitched again before the first repair.

In shift mode ``scan_en`` opens every unit and leaf gate, so the whole tree
runs on ``scan_clk``. Synthesis ties the test enable of the leaf gates low,
and scan insertion moves it to ``scan_en``. The chains are stitched again once the tree exists
(section Test), so that a shift path joins registers on one leaf net or on
neighbouring leaves.

RTL freeze
----------

The RTL is frozen as of the routed block of release 1.0. The outline below
was derived from that block at 53% utilization and a 3:2 aspect, and is a
goal on die area in the limits: no later outline may be larger. From here on,
an RTL change needs a reason from a sign-off report, a review finding or a
failing test, and is made as an engineering change (chapter Engineering
changes). Release 1.1 changes no RTL. Its clock plan changes synthesis and
layout settings only, and its outline (section Floorplan) is smaller than
the frozen one. Releases 1.3 and 1.4 change the layout only, with the spare
cells (section Spare cells), the designed top of the core clock tree
(section Clock trees) and the decap cells (section Decoupling capacitance).

One change was made between the freeze and release 1.0. The sweep now lets a command
abandon a timer sweep whose start pulse it meets (*Design review*, finding
C6). Synthesis then gives 40,725 cells, against 40,441 before,
with 2 um2 more cell area, and the block still fits the frozen outline.

===========  ===========  ===========  ==============
Outline      Width (um)   Height (um)  Area (um2)
===========  ===========  ===========  ==============
frozen die   250.56       168.48       42,214
frozen core  246.24       164.16       40,423
===========  ===========  ===========  ==============

The block is flat, so no timing across a hierarchy of hardened blocks is
needed, and the project has no script for it.

Engineering changes
-------------------

A change after the freeze is kept in ``eco/`` as a patch against the frozen
RTL and another against the frozen bench. The frozen files stay as they
are, so that make still rebuilds the 800 MHz base (``jacamar_dsra``) from
them. The base carries no engineering change. It is rebuilt and signed off
in every release run, and its abstract fixes the pins of the layouts that
ship.

``make eco-sources`` applies the patches of every change, in order, to a
copy of ``rtl/`` and ``tb/`` in ``build/jacamar_dsra_eco1/src``. Both
shipping configurations are synthesized from that copy and laid out anew,
and sign-off runs the patched bench on them.

======================  ===============================  ================================
Configuration           Build                            Decap plan
======================  ===============================  ================================
``jacamar_dsra``        ``make finish``, ``make views``  ``flow/decap_plan.json``
(800 MHz base)          and the other targets
``jacamar_dsra_eco1``   ``make HANDOFF=1`` with any      ``flow/decap_plan_handoff.json``
(800 MHz hand-off)      target, or ``make eco``,
                        ``eco-views``,
                        ``eco-own-checks`` and the
                        other ``eco-*`` targets
``jacamar_dsra_900``    ``make GRADE=900`` with any      ``flow/decap_plan_900.json``
(900 MHz grade)         target
======================  ===============================  ================================

From release 1.8 the hand-off is laid out in the base's outline with the
base's floorplan, spare, clock trunk and decap stages, and every signal pin
is placed from the base's abstract
(``views/base-with-spares/jacamar_dsra.lef``), as for the 900 MHz grade (chapter Speed grades, section Floorplan). The
hand-off's abstract therefore equals the base's, and its sign-off
configuration has no frozen table. Its root and trunks follow its own
placement, so it takes a decap plan of its own, made by ``make HANDOFF=1
decap-budget`` on a trial of the hand-off routed without decaps, for the
same reason as the grade's (chapter Speed grades, section Power and IR).

Every layout still carries the spare cells (section Spare cells), so that a
later change can be made in the metal layers alone (section Metal-only
change).

Engineering change 1
~~~~~~~~~~~~~~~~~~~~

From release 1.2 a descriptor whose length is 0 is dropped and counted in
``DROP_INVALID``, so that the channel schedulers never receive a grant of
length 0. *Jacamar-DSRA interface*, section Descriptors, gives the rule and
the order of the drop causes. The patches are ``eco/rtl.patch`` and
``eco/tb.patch``.

Where the test is made. The steering unit makes it in descriptor cycle 2,
from the length that its lookup register holds beside the lookup's bank and
the flow's bits 9 and 0, while the entry is read out of the macro. A length
of 0 joins the three tests of the entry (valid bit, reserved bits, queue
range) in the entry-invalid flag of the steering result, which is loaded at
edge ``D+3``. From cycle 3 on, a descriptor of length 0 is handled exactly as
one with an invalid entry, and its entry is never used. Whether that entry
was ever written does not matter.

Changed registers. One register's next state changes: the entry-invalid flag
of the steering result (bit 37 of the steering unit's pipeline register, in
the netlists ``u_steering.r[37]``). On a core reset it clears, as before. At
any other edge at which the lookup register holds a descriptor, it loads the
old entry test OR (length = 0), and otherwise it holds. The change adds no
register and removes none, and every other register keeps its next-state
function. Other registers take other values in a run only because this flag
does.

What follows from the flag, with the units as they stand:

- Order of the causes. The credit engine sorts the drops in cycle 3 with
  the parity error first and the invalid flag before the usable channels.
- Credit loop. The descriptor is no candidate: the queue-state macros are not
  read for it and no count is written. The charge register keeps the fields
  of the last candidate, with its grant bit at 0, so the next descriptor's
  row forwarding forwards nothing, which is right since nothing was written.
- Window flags. A clear needs a candidate, so the queue's flag is left as it
  was, set or clear. A sweep write of the same queue's row at edge ``D+4``
  sets the flag as always.
- Channel choice. The group's pointer does not move, no grant is pushed into
  any output queue, and no channel's sequence number advances.
- ``desc_ready``. The look-ahead counts one descriptor for each edge at which
  ready was offered, granted or not. A drop makes that count too high for
  five cycles at most, as any other drop does, so the readiness rule and the
  throughput are as before.
- Bank switch. The test reads no bank. A descriptor of length 0 is dropped
  whether it looked up the old bank or the new one, around edge ``A + 1``
  of a switch as anywhere else.
- Core reset. The lookup and result registers clear on a core reset, as
  before, so a descriptor of length 0 in flight is lost with the rest of the
  pipeline, and the counters clear with it.
- Timing. The fourteen length bits come from registers loaded at ``D+2``
  and are reduced to one bit early in the cycle. That bit enters the OR at
  the end of the entry decode, whose inputs come late, from the macro's read
  data and the lookup's select bits. The credit loop in cycle 4 does not
  change.
- Power. Fewer grants mean fewer queue-state reads and grant-queue writes.
  The power figures of the shipping configurations come from the patched
  bench's activity.

Engineering change 2
~~~~~~~~~~~~~~~~~~~~

From release 1.8 every handshake output of a domain drops as soon as that
domain's reset pin falls, and a ring write that meets a ring reset is lost
or taken by an edge rule. *Jacamar-DSRA interface*, section Resets, gives the
behaviour. The patches are ``eco/rtl2.patch`` and ``eco/tb2.patch``.

The frozen RTL drives ``gnt0_valid`` to ``gnt2_valid``, ``ring_in_ready``,
``ring_out_valid``, ``ring_out_first`` and the ring node's access request
into the core straight from registers. These take the synchronous reset only
at the first edge after the reset synchronizer asserts it, so a transfer can
be taken while the domain is already in reset. The pin falls at any time
between edges, so that first edge can also come inside the setup window of
some flops, and a word can be left half cleared and still valid.

Gates. Each of these outputs is ANDed with the inverse of the synchronizer's
output, which the pin clears asynchronously, as ``desc_ready`` and
``upd_ready`` already are. The outputs then follow the pin through the
synchronizer's clear and one gate. The grant queues change in nothing else.

Ring node. The node takes the ring reset through one more register and
clears all its registers at the edge after the one that first sees the
reset. The clear then comes from a register that has held the reset for a
whole ring cycle, so every bit of a word clears at the same edge. The delay
also keeps a withdrawn access in the frame buffer. The gate drops the access
request at once, but the request reaches the core through a synchronizer,
so the core may still latch the address and data for a few core cycles
after that. The buffer holds them until the delayed clear, at least one ring
cycle (eight core cycles at 800 MHz) after the pin falls. A frame buffer
without reset would keep the access as well, but it shortened the paths
from ``ring_in_data`` and put 220 hold buffers on them on the 900 MHz
grade's first layout, where release 1.7 had 17.

Test and proof. The bench test ``reset_offsets``, run together with
``resets``, drops each reset pin at 16 points of a clock period while beats,
frames, a ring write or grants wait, and both pins together at 16 points in
full traffic, and checks every handshake output 1 ps after each fall and at
every edge while the pin is low. Sign-off plants the
frozen ring node and the frozen grant queue as faults in both patched
configurations, and the bench must fail on each. After each reset that it
releases at a falling clock edge, the patched bench also checks the first
ready edge: ``desc_ready`` and ``upd_ready`` are 0 after the first two
``clk`` edges from the rise of ``rst_n`` and 1 after the third, and
``ring_in_ready`` is 0 at the first four ``ring_clk`` edges from the rise of
``ring_rst_n`` and 1 at the fifth (*Jacamar-DSRA interface*, sections
Descriptors and Resets). ``resets`` times 59 core and 3 ring releases.
Sign-off also plants reset synchronizers that release one edge late
(``tests/faults/late_reset_release.patch``), on which the bench fails. The
access request cannot
be seen at the ports, so a formal proof of the patched units (``make
prove-reset-outputs``, ``tests/formal/``) shows that the request and the
ring and grant handshake outputs are 0 whenever the reset pin is low or the
synchronizer holds the domain in reset. ``make prove-reset-outputs-bad``
shows the proof refusing the frozen ring node, the frozen grant queue and a
ring node without the request gate. CI runs both.

Metal-only change
~~~~~~~~~~~~~~~~~

A later change can be made in the metal layers alone, from the spare cells
of a routed layout. Engineering change 1 was made this way on the routed
base up to release 1.7, and its flow is kept as the method for the next
such change: the ECO file ``eco/eco1.tcl``, the ECO stage
``flow/eco_metal.tcl``, the equivalence run ``make eco-equiv`` and the rules
in ``eco/metal.mk``. They are outside the build and CI, and run as they
stand at commit 275b2f2 (release 1.7), whose ``eco/eco.mk`` holds those
rules. A new change takes them onto the layout that it changes.

The ECO file names the changed registers, gives the patch as spare gates,
and gives the margins that the changed path must keep (setup at SS, hold at
FF). The patch is derived from the mapped netlist, as for engineering
change 1. There the flag's load enable is the enable of its leaf clock gate
(a valid lookup or the core reset), and its synchronous reset is part of its
data logic, because the scan flop has neither pin. A term joined behind the
reset would set the flag during a reset, when the gate is open. The patch
therefore repeats the reset, and it repeats the valid bit too, so that the
term acts only on a valid lookup at any edge at which the gate opens, and a
stale length of 0 in the lookup register never reaches the flag. With *D*
the flag's old data input as the layout has it, *Z* the test that all
fourteen length bits are 0, *V* the lookup's valid bit and *R* the core
reset, the new data input is

    *D'* = *D* OR (*Z* AND *V* AND NOT *R*)

During a reset *D* is 0 and the term is 0. Without a valid lookup or a
reset the gate stays closed and the flag holds. With a valid lookup *D* is
the old entry test and the term is *Z*. The length registers drive their
complement, so the patch takes the length bits inverted. The layout has the
valid bit only inverted, so one more spare inverter turns it back:

=====  ===========  ===========================  ====================================
Gate   Spare        Inputs                       Output
=====  ===========  ===========================  ====================================
a      ``AND4x1``   length 0 to 3, inverted      1 when bits 0 to 3 are 0
b      ``AND4x1``   length 4 to 7, inverted      1 when bits 4 to 7 are 0
c      ``NAND3x1``  length 8 to 10, inverted     0 when bits 8 to 10 are 0
d      ``NAND3x1``  length 11 to 13, inverted    0 when bits 11 to 13 are 0
e      ``NOR3x1``   c, d, *R*                    1 when bits 8 to 13 are 0, no reset
f      ``NAND2x1``  a, b                         0 when bits 0 to 7 are 0
v      ``INVx1``    *V*, inverted                *V*
g      ``NAND2x1``  e, v                         0 when bits 8 to 13 are 0, no reset,
                                                 valid lookup
h      ``INVx1``    *D*                          NOT *D*
y      ``OAI21x1``  f and g (OR inputs), h       *D'*, to the flag's data pin
=====  ===========  ===========================  ====================================

The ECO stage takes the spares from the nearest group to the changed
register that has all the kinds unused. Each input joins the copy of its
signal, in the polarity that the gate needs, whose driver lies nearest the
gate, traced from the register through the layout's buffers and inverters,
so that a reset tree gets its new load at a leaf. The register's data pin
moves from the old cone's last gate to the patch's output, and the old cone
stays as it stands. Inputs of the used spares leave the tie nets, and a tie
cell left with no load stays where it is.

No cell is added, removed, resized or moved, and the taps and fill stay.
Only the nets whose pins changed are routed again, incrementally. Every
other net is marked special for the detailed route, so that the router
takes its wires as fixed and cannot move them to make way. The stage fails
if the changed path misses its margins. The ECO's sign-off configuration
has a frozen table that keeps the ports, pins, pin order, outline, clock
tree, placement and base layers of the layout that it changes, with no
exception. ``make eco-equiv`` then shows that the ECO netlist differs from
the start netlist at exactly the registers that the ECO file names, and
sign-off proves the ECO netlist against the patched RTL's synthesis
(``make eco-synth``) and runs the patched bench on it.

Speed grades
------------

From release 1.5 the block comes in two speed grades. Both have the same
outline, pins, pin order, pin layers and edges, so that either grade drops
into the same place on the chip without a change to the chip's floorplan.

============  ==========  =========================================  =============================
Grade         Core clock  Design                                     Sign-off configuration
============  ==========  =========================================  =============================
800 MHz       1.25 ns     RTL with engineering changes 1 and 2,      ``jacamar_dsra_eco1``
(hand-off)                synthesized and laid out in the base's
                          outline with the base's pins
900 MHz       1.111 ns    RTL with engineering changes 1 and 2,      ``jacamar_dsra_900``
                          synthesized and laid out in the base's
                          outline with the base's pins
800 MHz base  1.25 ns     frozen RTL of release 1.1, no change,      ``jacamar_dsra``
                          not shipped
============  ==========  =========================================  =============================

Both grades run ``ring_clk`` and ``scan_clk`` at 100 MHz and have the modes
func, shift and bist. Both synthesize the patched copy of the RTL (chapter
Engineering changes), so their netlists hold the changes from the start and
their bench is the patched bench. No RTL is changed for speed.

The grades differ for software only in time. Every count of cycles in
*Jacamar-DSRA interface* is a count of the grade's core clock. The re-credit
period is ``TIMER + 16 + QUEUES`` cycles (``TIMER`` + 272), at most 65,807
cycles, which is 82.3 us on the 800 MHz grade and 73.1 us on the 900 MHz
grade. The 272 cycles of the sweep do not scale with ``TIMER``, so to keep a
period software writes 9/8 ``TIMER`` + 34, rounded, on the 900 MHz grade in
place of the 800 MHz grade's ``TIMER`` (*Jacamar-DSRA interface*, section
Re-credit timer). The core reset's 64 cycles last 71.1 ns, and they still
cover the ring node's 40 ns.

Core period
~~~~~~~~~~~

Both grades read the same constraint files. The core period in ps comes from
the variable ``CORE_PERIOD_PS``: ``make GRADE=800`` (the default) sets 1250,
``make GRADE=900`` sets 1111, for synthesis, every layout stage and every
check, and each sign-off configuration sets it in its modes. The constraints
stop with an error when the variable is missing, and so does the synthesis
script, since synthesis only warns on a constraint line that it cannot run.
Each configuration builds in its own folder (``build/jacamar_dsra``,
``build/jacamar_dsra_eco1`` with ``HANDOFF=1``, and
``build/jacamar_dsra_900``), and the period is an input of synthesis and of
every stage, so a stage runs again when it changes.

============================================  ==============  ===========  ===========
Constraint                                    Rule            800 MHz      900 MHz
============================================  ==============  ===========  ===========
``clk`` period                                period          1,250 ps     1,111 ps
wire bound on ``rst_n``, ``ring_rst_n``,      one period      1,250 ps     1,111 ps
``bist_start`` (every mode)
bound between ``clk`` and ``ring_clk``        one period      1,250 ps     1,111 ps
``scan_in``, ``scan_out``, ``bist_done``,     half a period   625 ps       555.5 ps
``bist_fail`` in func and bist
``desc_*``                                    absolute        500 ps       500 ps
``upd_*``                                     absolute        560 ps       560 ps
``gnt*``                                      absolute        625 ps       625 ps
ring ports, and every port in shift           absolute        4,000 ps     4,000 ps
============================================  ==============  ===========  ===========

The port budgets stay absolute because the classifier's and the schedulers'
own delays do not shrink with this block's clock. The half-period budgets
of the test ports are given to sign-off as 50% of the period
(``input_pct``, ``output_pct``) in the settings that all configurations
share, so they follow the grade as the constraints do. The bound between the core
and the ring stays one core cycle. Every path that it covers enters a
two-register synchronizer or is data that the four-phase handshake holds
while the request is up, and a ring cycle (10 ns) lasts nine core cycles at
900 MHz, so the shorter bound only tightens the wires.

Timing budget
~~~~~~~~~~~~~

A path between two registers of the core has the period less 38 ps of
uncertainty and the capture register's setup time (17 to 30 ps at SS) for
clock to output, logic and wire. Cells and wires are derated by 5% either
way, and the macros, which have a typical view only, by 10%, so a
bit-loading macro's 218 ps clock to output in the kit's view counts as
240 ps. The 139 ps that the faster clock takes away applies to every core
path in full. The start is release 1.4's 800 MHz layout (run s07) timed at
1.111 ns at SS in mode func (``make path-classes``, which reports the worst
path of each class):

====================================  ==============  ==============  =========
Class                                 Slack at        Slack at        Ends that
                                      1.25 ns (ps)    1.111 ns (ps)   miss
====================================  ==============  ==============  =========
credit loop (queue-state read,        +157            +18             0
index compare, select, 32-bit add
and saturation, write back)
capacity formation (sweep's group     +50             -89             64
to the masked sum of 8 sub-band
sums)
capacity store                        +55             -84             14
sweep                                 +75             -64             14
grant queues (``gnt*_ready`` at       +74             -65             31
625 ps)
clock gate enables                    +131            -8              1
descriptor pipeline, credit engine    +178            +39             0
update decoder (``upd_*`` at 560 ps)  +188            +49             0
output ports                          +206            +67             0
configuration registers               +216            +77             0
lane sums                             +237            +98             0
descriptor pipeline, ingress          +265            +126            0
steering lookup                       +366            +227            0
into the other macros                 +376            +237            0
queue configuration                   +384            +245            0
bit-loading macros to adder trees     +841            +702            0
input ports (the ``gnt*_ready`` ends  +74             -65             7
above)
every end, each counted once          +50             -89             124
====================================  ==============  ==============  =========

Release 1.4 misses 1.111 ns on 124 ends, by at most 89 ps (-4.98 ns in
total), 123 of them in four classes. The last is the enable of the credit
unit's gate, which the core reset drives through twelve buffers and
inverters and three OR gates. The gate's clock arrives 312 ps before the
launching register's and its setup time is 60 ps, so an enable's budget is
the period less that clock difference, the setup time and the
uncertainty. The capacity formation path starts in
the sweep in the credit engine and ends in the capacity engine, so it also
crosses from one unit's clock tree to another's. The capacity store's and
the sweep's worst paths are carry chains of full-adder cells. The grant
queues' worst path starts at ``gnt2_ready``, whose 625 ps budget leaves
486 ps for the block at 900 MHz, and it carries two hold buffers that repair
put on the port. Every other class has 18 ps or more at 1.111 ns. The grade
therefore needs faster cells on a few thousand paths, and no change of
structure, clock tree or floorplan.

Threshold voltage
~~~~~~~~~~~~~~~~~

Speed comes from threshold voltage rather than cell size, so that the cell
area, and with it the outline, holds. Synthesis maps at SS with RVT, LVT and
SLVT cells at the grade's period, and setup repair in layout swaps flavours
as well as sizes (on the first layout the global route stage's repair made
5,862 flavour swaps against 966 larger cells). SLVT is needed only where
LVT leaves a path short, so its share follows the missing ends above: a few
percent of the cells, against a ceiling of 35%.

Leakage at TT grows about tenfold from one flavour to the next (``INVx1``
51 pW, 503 pW and 5.1 nW, ``SDFHx1`` 271 pW, 2.6 nW and 26 nW in the kit's
typical Liberty). Release 1.4's 1,670 SLVT cells leak 35 uW, about 21 nW
each. The idle and quarter-load ratios rise with any leakage that the grade
adds beyond 12.5% of the block's own (5.7 uW of 45.7 uW), because the
dynamic part of every load grows by the same 900/800 and leakage does not.
At ten percent SLVT, about 100 uW more, the idle ratio comes to about 8.1%
and the quarter ratio to 34.0%, and at the 35% ceiling to 11.0% and 36.1%,
against 7.4% and 33.5% in release 1.4. The targets stay at 15% for idle and
40% for quarter load, decap leakage included, so the SLVT ceiling and not
the ratios limits the flavour mix.

The outline is held at 53% utilization with decaps counted as fill. With
the taps (137.5 um2) and macros (12,158.8 um2) in the 39,541 um2 core, that
leaves 8,660 um2 for standard cells. Release 1.4's base holds 8,550 um2, so
the grade has 110 um2 (1.3%) to spend, and the cells that synthesis adds at
the faster clock count against it. Synthesis of the patched RTL at 1.111 ns
alone gives 123 um2 more than at 1.25 ns (18,857.7 against 18,734.5 um2), and
the first trial reached global route with 8,656.1 um2 of standard cells,
52.99% of the core. The cell area is therefore the binding limit of the
grade. The global route stage, after the last hold repair, fails when the
cells, taps and macros fill more than 53% of the core, and the hold
buffers and any later repair must fit in what is left.

Hold
~~~~

Faster cells shorten the short paths too, so hold at FF gets worse where
setup repair swaps a flavour. Hold repair keeps its margins (10 ps after the
tree and 15 ps on global routes, the scan inputs 20 ps earlier) and its
placement behind setup repair. Release 1.4 needed 1,487 hold buffers (111
in shift). The grade may need at most 125% of that, 1,859, and the run
record reports the count with the share in shift mode. The outline binds
first: at 0.073 um2 a ``BUFx2``, the 4 um2 that the first trial left under
53% hold about 60 buffers beyond its 1,245.

The grant inputs need a hold margin of their own in shift mode. The grade
speeds up the paths from ``gnt*_ready`` to meet their absolute 625 ps budget
in the shorter cycle, and in shift mode, where the tester drives them on
``scan_clk`` with no minimum delay, ``gnt2_ready`` missed hold by 4.7 ps at
SS after routing on the second layout. The global route stage's hold repair
therefore sees the grant inputs ``GRANT_HOLD_MARGIN`` (10 ps) earlier in
shift mode. A 20 ps margin cost the grant paths 33 ps of setup, and a margin
on every tester input took 482 hold buffers and the block past 53%.

Clocks
~~~~~~

The grade keeps the designed clock trunk and the unit gates of chapter
Clock trees. The stage derives the trunks from the grade's own placement,
so their sink clusters and lengths differ from the base's. One step acts on
the grade's tree and leaves the base's as it was. After the repairs, a leaf
gate below x5 or a buffer below x6 that drives a clock net spanning more
than three quarters of the trunk spacing (86 um) goes one size up. On the
grade's second layout (run r14) a leaf gate driving five buffers over
118 um and a ``BUFx4`` driving three over 95 um came within 9 ps of the
60 ps slew limit at TT. The base has no such net (its longest is 79 um), so
its tree is unchanged.

The targets are those of the base: skew at most 60 ps at SS, port registers
within 50 ps of the mean arrival, and no clock pin within 10 ps of its slew
limit at any corner and mode. The clock power at full load may be at most
2.93 mW, release 1.4's 2.6 mW target scaled by 900/800. Release 1.4's tree
draws 2.58 mW at 800 MHz, which gives 2.90 mW at 900 MHz, so the grade's
tree may not draw more than 1% above the base's per cycle.

The grade misses the skew target. Its tree spreads 69.2 ps at SS (53.1 ps
at TT), because the tree builder, which is not bounded, spends skew on the
bit-loading lanes 0 to 3, whose registers come up to 33 ps after the mean.
The base's delay buffers in front of early leaf nets cannot close the gap
here. Taken at 10 ps ahead of the mean instead of 20 ps, they went in front
of 2,376 clock pins, and the hold buffers that followed took the block past
53% of the core. On the base, a 70 ps bound on the tree builder took 19%
more clock buffers and 19% more hold buffers (run r13, trials t1 and t4),
and the grade has neither the area nor the clock power for that. The miss
stands in ``signoff/pending`` as the project's own row.

Power and IR
~~~~~~~~~~~~

Activity comes from the patched bench at ``+period_ns=1.111`` (workload,
idle and quarter load), so every figure of power is one at 900 MHz. Static IR
drop must stay within 3% per rail at 1.25 times full-load power, with the
macros at the grade's figures (4.5 mW per ``fakeram_256x128``, 2.8125 mW per
other macro). Release 1.4 drops 1.40% at 1.25 times. The macros' and cells'
currents both grow by 900/800, so the grade should drop about 1.6%.

The decap budget is derived again from the grade's own full-load charge
(``make decap-budget GRADE=900``, into ``flow/decap_plan_900.json``). The
stage needs the plan before the layout exists, so the plan comes from a
trial of the grade with both engineering changes, routed without decaps, and
that trial's full-load activity, as the base's came from a trial of run r13.
The regions are the base's, but the grade's root and trunks stand where its
own placement puts them, so their free sites, and with them the planned
capacitance, differ from the base's. With the base's plan the trial's clock
root region could take only 2,572.9 of 2,957.1 fF, so the base's plan cannot
serve. *Q* = *P* / (*f* *V*) stays nearly the same, since the power grows
with the clock, so the regions and cell counts should come out close to the
base's and stay limited by the free sites. The estimate of the dynamic drop
uses the same method as the base's and is listed as before, since no
installed tool analyses dynamic drop.

Floorplan
~~~~~~~~~

The grade uses the base's floorplan, spare, clock trunk and decap stages, so
its outline (248.40 x 166.32 um), macro places and spare groups are the
base's. The pins are not left to the pin placer, which places each edge's
pins by the wire length of the netlist at hand and moved 386 of 414 pins in
the first trial (by up to 51.2 um). The floorplan stage of the grade, and of
the hand-off, places every signal pin with its layer, shape and position
from the base's abstract (``views/base-with-spares/jacamar_dsra.lef``, named
by ``PIN_ABSTRACT``) and stops if any pin stands elsewhere. The floorplan
check and the own checks run on its layout as on the others, and ``make
check-abstract GRADE=900`` compares its abstract with the hand-off's
(``views/jacamar_dsra.lef``) and fails on any difference in the outline, a
pin's name, direction, use, layer or shapes, or the pin order. The macros
stay where they are, because no class that they take part in is short at
1.111 ns.

The spare cells keep the base's groups. Their reach rule (section Spare
cells) keeps a spare path within a tenth of the period, 123.4 ps for a 30 um
reach. At 900 MHz a tenth is 111.1 ps, so a later change on the 900 MHz grade
must time its changed path, as the ECO stage does with its margins, and not
rely on the reach alone.

Manufacturing test
------------------

From release 1.6 each netlist that ships comes with a stuck-at pattern set
for the chip's tester, its fault coverage, and the faults that it leaves
undetected, sorted by cause. Two netlists ship: the 800 MHz hand-off
(``jacamar_dsra_eco1``) and the 900 MHz grade (``jacamar_dsra_900``). The
patterns use the scan chains and test mode as built (section Test). No logic
was added for them.

Test procedure
~~~~~~~~~~~~~~

Every pattern is applied at the tester period of 10 ns (``scan_clk`` at
100 MHz). Inputs change at 0 ns, outputs are strobed at 4 ns, and
``scan_clk`` is high from 5 to 9 ns, so an output is read before the edge
that changes it. Every input is held as follows.

=================  ==========  ===============  ===============  ===============
Input              Setup       Flush            Load/unload      Capture
                   (4 cycles)  (1,616 cycles)   (808 cycles)     (1 cycle)
=================  ==========  ===============  ===============  ===============
``test_mode``      1           1                1                1
``bist_mode``      0           0                0                0
``clk``,           0           0                0                0
``ring_clk``
``scan_clk``       pulse       pulse            pulse            pulse
``scan_en``        1           1                1                0
``rst_n``,         0, then 1   1                1                pattern
``ring_rst_n``
``scan_in``        0           0011 repeated    load data        0
other inputs       0           0                last capture's   pattern
=================  ==========  ===============  ===============  ===============

The unload of one pattern is the load of the next, so a pattern costs 809
cycles. The short chain 15 (805 registers and the lockup latch) takes three
fill bits at the start of each load. The reset synchronizers are cleared in
the first setup cycle and released by the next two pulses, so ``core_rst``
and ``ring_rst`` are 0 in every capture unless the pattern holds a reset
low. A reset held low in the capture clears its synchronizer at once, so its
domain captures with its reset in force, and the 808 pulses of the next load
release it again.

In the capture every clock gate follows its functional enable, because its
test enable is ``scan_en``. A register behind a closed gate keeps the bit
that was shifted in, and that bit is then its expected value. The macros are
disabled while ``test_mode`` is 1 and are neither read nor written, so their
read data is unknown. Every register bit that this unknown reaches is masked
in the expected unload.

Fault model
~~~~~~~~~~~

A fault is a stuck-at-0 or stuck-at-1 on one logic pin of one standard cell
instance of the final routed netlist, inputs and outputs alike. The pins
are those of the cell's Liberty view, so an output that the netlist leaves
open (a spare cell's output, a spare flop's ``QN``, an unused ``FAx1``
output) is a fault site as well. Spare cells, hold buffers, tie cells and the
clock tree are included. Tap, decap and fill cells have no logic pins. The
macros' pins are not fault sites, because the memory BIST tests the macros,
but the cells that drive and load them are. Faults are not collapsed: an
output pin and the input pin that it drives are two faults, so every count
below is a count of pin faults.

Classes
~~~~~~~

=====================  ===============================================================
Class                  Rule
=====================  ===============================================================
detected, by the       the chain flush, simulated with the fault, gives a known value
flush                  at a scan output that differs from the fault-free one
detected, by the       the fault holds the last register or latch that it reaches on
chain test             a chain at one value through the flush, for every start state
                       (rule Held element below), so the unload differs from the
                       fault-free flush whatever the power-up state
detected, by a         a capture pattern, simulated with the fault, gives a known value
pattern                at a scan output or a strobed output that differs from the
                       fault-free one, which is known there
untestable, tied       the pin's net is driven by a tie cell, and the fault holds it at
                       the tied value
untestable, unused     the pin drives nothing, or is an input of a cell whose outputs
                       drive nothing (such as a spare flop's clock or an unused
                       ``FAx1`` output)
untestable, redundant  a proof that no value of the registers, the inputs and the
                       macros' read data can make the fault visible at a register, a
                       clock gate, a macro pin or an output, in any mode
not detected           every other fault, in the named classes of the report
=====================  ===============================================================

Fault coverage is the detected faults over all faults. Test coverage is the
detected faults over all faults less the untestable ones. A fault that no
step detects gets the first of these causes that applies:

- scan path: the fault changes the shift, and the flush does not show it;
- macro inputs: the fault can reach no register and no output, only the
  address, data, enable or clock pins of a macro;
- macro outputs: a pattern detects the fault once the macros' read data
  is given values (one of 1,024 random patterns so drawn, or a proof with
  the read data free), and no pattern with the read data unknown was found;
- test setup: a proof finds a pattern only with ``test_mode``, ``scan_en``,
  ``bist_mode`` or a clock at a value that the test setup does not give;
- redundant (untestable): no proof finds a pattern in any mode;
- aborted: a proof did not finish within its resource limit.

How a fault is simulated
~~~~~~~~~~~~~~~~~~~~~~~~

The fault simulator (``scripts/fault_sim.py``) reads the final netlist and
takes every cell's function from the kit's Liberty files at the typical
corner: the ``function`` of each output pin, the ``ff`` and ``latch`` groups of
the registers and latches, and the ``clock_gating_integrated_cell`` type of
the clock gates. Nothing about a cell's logic is typed in. Values are 0, 1
and unknown, and an unknown is carried pessimistically. One simulation step
gives, from the registers' state and the inputs, each register's next state
at the ``scan_clk`` edge: the edge reaches a register when its clock pin is
low with ``scan_clk`` low and high with ``scan_clk`` high, and every clock gate
on the way holds its enable or test enable from the low phase. The lockup
latch passes its input while its clock is low. The reset synchronizers are
not on the chains, so their state in a capture is found by stepping them from
their cleared state through the setup's pulses with the fault in place.

A fault that can change the shift is decided by the flush alone. These are
the faults that reach a register's scan input, scan enable or clock pin, the
lockup latch or a scan output, through pins that the shift values leave
sensitive, except a stuck-at at the value that its net already holds in shift
(such as a stuck-at-1 on a scan enable). Every other fault leaves the load and
unload exactly as they are, so a capture pattern detects it when one
register's captured bit or one strobed output differs.

The flush shifts 0011 repeated through every chain for two loads (1,616
cycles), which makes every fault-free value known after the first load. The
fault-free state of each cycle is known from the chain order, and the
simulator steps the faulty circuit from it, one cycle at a time in parallel.
A fault is detected by the flush under one of two rules, each of which
holds exactly, and by the chain test under a third.

- First change. In the first cycle in which the fault changes a known next
  state or scan output, whether to the opposite value or to unknown, the
  faulty circuit still holds the fault-free state. A known opposite value in
  that cycle, at a scan output or at a register from which the bit leaves
  by stages that the fault does not reach, is a detection.
- Lone register. The last register that the fault reaches on a chain sees,
  at its own pins, no register that the fault can reach or that lies after
  one on its chain, and gets a clock edge in every cycle. Its next state
  computed from the fault-free state is then exact in every cycle, and a
  known opposite value in any cycle leaves through clean stages to the scan
  output before the flush ends.

Held element. This rule is the chain test's detection by implication. Let
E be the last register that the fault reaches on a chain, with d stages
after it. The rule applies when both of these hold in the faulty circuit in
shift (``scan_en``, ``test_mode`` and the resets as in the flush, the data
inputs at 0, every scan input unknown):

- E holds its value. With E's own state set to 0 and then to 1 and every
  other register and latch unknown, E gets no clock edge or its next state
  equals its state, and its asynchronous pins are known inactive.
- Every stage after E shifts. The fault does not reach it, its clock edge
  is known to be 1 and it passes its scan input (or its complement) with
  every register unknown, and the lockup latch, where it stands after E,
  has a known enable in both phases of the clock.

Three-valued simulation is monotone, so a value that it finds with every
other register unknown is the value for every state of those registers.
By induction over the cycles, E keeps its start value s in every cycle for
every start state, and from cycle d on the scan output shows s, or its
complement where the path from E inverts, at every strobe. The fault-free
unload is known from cycle n of the flush on (n is the chain's length) and
carries the flush word 0011, so any four strobes from there on hold both
values. The flush lasts two loads of the longest chain (1,616 cycles), so
every chain has at least 808 such strobes, and at least one of them
differs, whichever value E started with.

The rule covers a stuck clock pin or clock net that stops the last
affected register of a chain, also where the same net stops registers on
other chains (one chain is enough), with the last stopped register first,
last or anywhere on its chain, and with an inverted scan output (every
chain register drives its scan path from ``QN``). It covers a clock gate
output stuck at 0, or its clock input stuck at either value, and a scan
enable pin stuck at 0 where the register's data input then returns its own
output in shift, for example through an enable that the flush holds (no
register of either netlist has such a data input). It does not cover the
following faults, which stay not detected (scan path) unless another rule
or a pattern shows them:

- a clock that stops only for some register states, whose edge is then
  unknown with the other registers unknown, such as a clock gate's test
  enable stuck at 0. A gate that closes on its own register's value is
  among them, although the flush soon loads that value;
- any fault on the lockup latch's clock. Stuck at 0 leaves it transparent,
  which changes only the timing of the shift. Stuck at 1 closes it, but the
  fault then reaches the register after it, and a clock gate's output
  with its clock stuck at 1 keeps the start value of the gate's own latch,
  which the model does not know, so the lockup latch is never taken as E;
- ``scan_en`` stuck at 0 at its root or on a branch of its tree. With
  ``scan_en`` at 0 every clock gate follows its functional enable, so the
  registers take their reset values in the setup, and the faulty circuit
  then shows known differences in the flush (below).

The model evaluates the lockup latch only while ``scan_clk`` is low, when
its clock is 0, so a stuck-at-0 on its clock or on the nets above it
changes nothing that the model sees there. The four faults that stop the
register before the latch in this way (``clockgate$_276`` output or clock,
and the leaf buffer above it, stuck at 0) are therefore counted by the
chain test with the latch taken as a clean stage. The latch is then open in
both phases and passes the held value on, so the detection holds for every
start state, but it rests on that and not on the rule's second condition.
The latch's own clock stuck at 0 is counted untestable (redundant), because
the proof with the zero-delay model finds no difference.

Every fault that the three rules leave in scan path is then stepped cycle
by cycle, with the fault in place, from every register and latch unknown
through the setup and the whole flush, exactly as the tester applies them,
in three values. A scan output that is known and opposite to a known value
of the expected unload is a detection by the flush. The faults are stepped
side by side, one to a bit of each word, with the fault-free circuit in bit
0, whose scan outputs must agree with the expected unload wherever both
are known.

The figures are meant to repeat. Every random choice takes a fixed seed, the
work is split over a fixed number of processes (four in the release run),
and the results are merged in fault order, so they do not depend on that
number either.

Pattern set
~~~~~~~~~~~

The steps run in this order, and each fault is dropped from the list as soon
as it is detected.

1. The chain flush.
2. Capture patterns with random loads and inputs, drawn in blocks of 64.
   Before the first block is drawn, each clock gate that passes a pulse in
   fewer than one in eight of 256 random probe patterns gets a load, found
   by a proof on the cone of its pulse alone, that opens it and every gate
   above it. For each
   pattern the gates are taken in a fresh random order, each with a chance
   of one half, and a gate's load is applied only if it agrees with the
   loads already taken, so gates that decode the same registers take turns.
   Each reset is held low in one capture of sixteen on average. The step
   stops after the block in which fewer than 0.05% of all faults are newly
   detected. Only patterns that detect at least one new fault are kept.
3. Aimed patterns. The faults left that reach only macro pins are set
   aside first, and 1,024 random patterns with the macros' read data given
   random values mark the faults that the unknown read data hides. Then,
   for each fault left, in an order fixed by the seed with the marked
   faults last, a query to the solver Z3 asks for register and input
   values, with both resets at 1, that make the fault visible with the
   read data unknown. Each query has the same fixed resource limit
   (1,000,000 of the solver's resource units), so its answer does not
   depend on the machine's load. A query longer than 1,500,000 characters
   is not sent, because in trials every such query ran out of resources
   after seconds of reading. Both count as aborted. Faults whose faulty circuits are the same
   share one query: a stuck input that forces its cell's output whatever
   the other inputs is that output stuck, and a net whose only load is one
   logic pin is that pin stuck. The answers are merged into patterns
   where they agree (at most 16 to a pattern), filled at random and
   simulated against every fault left. A fault without an answer is
   classified by the further queries of section Classes. The rounds of
   queries between two simulations grow from 512 to 4,096 faults as the
   answers thin out. Every fault that the earlier steps leave gets its
   query, so no fault ends the steps untargeted.
4. Compaction. The kept patterns are simulated again in reverse order, and
   only those that detect some fault first in that order stay, so every
   fault detected by a pattern keeps one that detects it.

Every fault of each shipping netlist is simulated. No sample is drawn, so
the figures carry no interval.

Targets
~~~~~~~

==========================  ================================================
Figure                      Target
==========================  ================================================
test coverage, stuck-at     at least 98% on each shipping netlist
fault coverage              reported beside the test coverage
patterns                    reported, with the test time at 100 MHz shift
==========================  ================================================

The test time is the setup (4 cycles), the flush (1,616), and 809 cycles per
pattern with one more unload (808), at 10 ns a cycle. ``make signoff`` runs
the fault simulation on both shipping layouts, and the own check
``test-coverage`` fails below 98%, or when the simulation cannot run, reads
a cell that it cannot model, or does not finish.

The target is not reachable in the test mode as built. On release 1.7's
800 MHz netlist, with every fault queried (run s10), 6,092 faults reach
only macro pins, 16,784 are detected only once the macros' read data is
given values, and 1,526 need a test control at a value that the test setup
does not give. Of the 398,028 faults that are not untestable these left at
most 93.87% (93.82% on the grade), before any scan path or aborted fault
was counted.
The macro classes need the test change of section Macro bypass. The figures
of the release run and what limits them are in the record of the run.

Hand-off and checks
~~~~~~~~~~~~~~~~~~~

``make patterns`` writes each netlist's patterns into the build folder in
STIL (IEEE 1450), with the chains and their scan pins, the setup, the
load/unload and capture procedures, and each pattern's loads and expected
unloads. A masked bit is an ``X`` in the expected data. The file is generated
and is not committed. It is read back by the gate-level simulator on the final
netlist with zero delay (the cells' timing is off), applying every vector and
comparing every strobe, and the read-back passes only with zero mismatches.

The simulator's verdicts are cross-checked in the same gate-level simulation.
At least 100 faults of each netlist are drawn with a fixed seed, each class
in proportion to its size and every class that has faults at least once.
The untestable classes are not drawn. Each fault is put into a copy of the
netlist by tying the faulty pin to its stuck value, and the patterns are
replayed from the STIL file as follows.

=======================  ======================  ===================  ==================
Class                    Start state of the      Cycles replayed      Agrees when
                         registers and latches
=======================  ======================  ===================  ==================
detected, chain test     all 0, all 1 and one    setup and flush      every replay gives
                         seeded draw                                  a mismatch
detected, by the flush   unknown                 setup and flush      a mismatch
detected, by a pattern   unknown                 every pattern        a mismatch
not detected             unknown                 every pattern        no mismatch
=======================  ======================  ===================  ==================

A replay stops at its first mismatch. A chain-test fault holds the last
register that it reaches on a chain at its start value through the flush,
so it shows only from a known start, and then from every one. Its replays
end with the flush, because past it a stopped clock replays slowly even
from a known start (49 cycles a second from all 0 on one). Before those
replays a probe run reads every flop and latch output just after the first
input vector from each start state, and the check fails unless every flop
output is at the start value (at both values in the seeded draw) and every
latch output is known. The latches are transparent while ``scan_clk`` is
low, so they take their data at once. The fault-free netlist is replayed
from each start state as well and must give no mismatch and no unknown
output.

Any disagreement fails the run, with one stated exception: a scan path fault
that the replay shows is reported and stays counted as not detected, because
the flush rules are exact but not complete, and a later load can show such a
fault from a known state. The count of those goes into the record. A replay
is stopped after 120 s plus its cycles at 700 cycles a second (39 minutes
for every pattern of the 800 MHz netlist, 2 minutes for the flush), and a
stopped replay fails the check. A full replay ran at 1,500 to 2,800 cycles a
second, by the machine's load, and the check with six replays side by side
took 54 minutes on the 800 MHz netlist and 38 on the grade's, beside other
jobs, most of it the replays of the not detected faults. A stopped clock
replayed from the unknown start ran at 50 to 140 cycles a second, because
its unknowns spread through the block, so such a fault cannot be judged in a
release run from the unknown start.

The check prints a table of the drawn, agreeing and failing faults and their
replay times by class, and writes it as ``cross_check.json`` beside its log.
``make cross-check-bad`` runs it on three lists of two faults, each with one
planted error (a capture-pattern detection listed as a chain-test detection,
an unused pin's fault listed as a flush detection, and an early pattern
detection listed as not detected), and each must fail.

The fault simulator is itself seen to fail on small netlists in
``tests/cases/``, whose faults' detection is known by hand, once with a
planted error in a cell function, once in the unload comparison and once
in the held-element rule.

Macro bypass
~~~~~~~~~~~~

A later release can give every macro wrapper a bypass for test mode,
which recovers most of the macro classes. While ``test_mode`` is 1 the macro stays disabled, as now, and the
wrapper's read data comes from the bypass instead. The bypass carries the
wrapper's write data after the BIST multiplexer, with the chip enable, the
write enable and the address exclusive-ORed into its lowest bits. The
enables are taken before the gate that holds the macro off, so their logic
is seen as well. In functional and BIST mode the read data is the macro's,
and the memory BIST still tests every macro through the same multiplexer.

=======================  ======  =========  ===================================  ========
Wrapper                  Macros  Read bits  Folded into the low bits             Register
=======================  ======  =========  ===================================  ========
SRAM 256 x 128           6       128        chip enable, write enable, address   none
SRAM 256 x 64            4       64         chip enable, write enable, address   none
SRAM 128 x 64            1       64         chip enable, write enable, address   none
register file 128 x 64   2       64         read enable and address, write       64 bits
                                            enable and address
=======================  ======  =========  ===================================  ========

Each pattern has one capture cycle, and the SRAM bypasses use it without a
register: the loaded registers drive the write side, and the registers
behind the read data capture the result at the same edge. The logic in
front of the macro is then observed, and the logic behind it is
controlled, in one capture. The register file bypass has a register,
because the credit engine computes the granted macro's write data from its
read data in the same cycle, and a bypass without a register would close
that loop. The register is on the scan chains like every other, so the
shift sets the read data and the capture stores the write side. The
wrapper's registers sit behind a clock gate of their own that opens only in
BIST, test mode and reset, so the bypass takes no clock in functional use.

With the bypass no bit of the expected unload is masked for the macros.
The test procedure keeps its steps, but the 128 register bits join the
chains, so a load takes 816 cycles instead of 808 and the flush 1,632
instead of 1,616.

Cost
^^^^

Run r16 built both grades with the bypass through placement and on to the
global route stage, and compared them with release 1.6's layouts at the
same stages. Utilization counts standard cells, taps and macros, with decap
cells as fill. The slack figures are from placement at SS with ideal
clocks and the placement parasitics estimate, so you must confirm them on
the routed layouts.

=================================  ======================  ======================
Figure (run r16)                   800 MHz                 900 MHz
=================================  ======================  ======================
cells added at placement           2,749                   3,521
cell area added at placement       262.7 um2 (3.2%)        281.5 um2 (3.4%)
utilization at global route,       53.35% (52.72%          53.62% (52.97%
present outline                    without)                without)
worst setup slack, macro read      +96.0 ps (+115.3 ps     +43.6 ps (+37.3 ps
to register                        without)                without)
worst setup slack, credit loop     +156.5 ps (+137.1 ps    +145.2 ps (+179.1 ps
                                   without)                without)
=================================  ======================  ======================

Both grades then exceed the 53% of the present outline, and the spare
cells (106.5 um2) are too small to make up the difference, so the outline
grows by one 2.16 um step each way:

=====  ===================================  ===================================
Item   Present                              With the bypass
=====  ===================================  ===================================
core   244.08 x 162.00 um (39,541 um2)      246.24 x 164.16 um (40,423 um2)
die    248.40 x 166.32 um (41,314 um2)      250.56 x 168.48 um (42,214 um2)
=====  ===================================  ===================================

The pins keep their sides and their order. Because the outline changes,
both grades get a new abstract, and the 900 MHz grade can no longer be
held to release 1.4's abstract.

Two things must be settled before the change goes in. With the wrapper's
clock gate in place, synthesis gave 1,441 bits of the capacity engine no
leaf clock gate (387 leaf gates against 428). Those bits then take the
capacity engine's clock whenever its unit gate is open, and the clock power
of the trial was not measured. The scan stitching must also keep the ring
node's first synchronizer stage for ``core_rst`` off the chain ends, since
the new register order put it last on chain 15 of the placed layout.

Expected coverage
^^^^^^^^^^^^^^^^^

On the placed netlists (run r16, fault simulator of commit c5861ae, seed 1,
captures with the resets held low):

=================================  ======================  ======================
Figure                             800 MHz                 900 MHz
=================================  ======================  ======================
macro inputs and macro outputs     16,354 to 3,389         16,129 to 3,376
faults
test coverage                      78.67% to 83.48%        78.45% to 84.18%
fault coverage                     77.06% to 81.83%        76.84% to 82.56%
patterns                           1,886 to 2,115          1,864 to 2,224
test time at 100 MHz shift         15.28 to 17.30 ms       15.10 to 18.19 ms
=================================  ======================  ======================

The bypass recovers 12,965 and 12,753 of these faults and adds 4.8 and
5.7 points of test coverage with that simulator. The macro input faults
left are on the last buffers in front of macro pins, the macro clock gates
and their enables, and the tie cells of the register files' write masks.
With the bypass no register sees the macros' read data in a capture.

The trial was not simulated with release 1.7's fault simulator, which
queries every fault and counts the chain test: a run at two processes
beside the release run would have taken about five hours and was stopped.
As an estimate only, if the bypass removes the same share (79%) of the
macro classes as above, the 22,876 faults of those classes on the 800 MHz
netlist of run s10 would leave about 4,800, and the test coverage would
rise from 91.50% to about 96%, still under the 98% target.

At-speed test
~~~~~~~~~~~~~

The block offers no at-speed (transition) test. In test mode both tree roots
select ``scan_clk``, which the tester drives at 100 MHz, so the launch and the
capture are 10 ns apart, and the core clock gives no pulses while
``test_mode`` is 1. A transition test would need a launch and a capture pulse
at 800 or 900 MHz in test mode: an on-chip clock controller on the core
tree's root, which passes two pulses of ``clk`` when the tester asks for
them, with the shift left on ``scan_clk``. It would also need the
multicycle and false paths of the functional mode in the test mode's
constraints, since the capture would then run at the core period.
