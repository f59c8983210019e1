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

Each unit has a clock gate at its root: ingress and steering, capacity engine
(with the update decoder), credit engine, and configuration registers. Each
macro has its own gate, open only for an access. Synthesis infers leaf gates
for registers with a load enable. At idle only the port registers, the
synchronizers, the memory BIST controller, the ring node and the gate enables
are clocked.

Resets
------

Each reset is asserted asynchronously at its pin, synchronized into its own
domain by two registers, and used as a synchronous reset. The synchronized
reset is ORed into the enable of every clock gate, so every register sees
edges while the reset is in force. The minimum lengths and the effect of each
reset alone are given in *Jacamar-DSRA interface*, section Resets. The core
reset must last 64 core cycles because it has to clear the synchronizer (2),
the gate latch (1), the sweep pipeline (16), and be seen by the ring node
through its own synchronizer (4 ring cycles, 40 ns, which is 32 core cycles).

Test
----

The scan ports are declared in the RTL, and the scan outputs read 0 there.
After the floorplan, registers are swapped for scan registers and stitched into
16 chains by location after a first global placement. The reset synchronizer
registers keep their asynchronous clear and stay out of the chains. No chain
ends on the first stage of a synchronizer. While ``test_mode`` is 1 every macro
is disabled.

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
core with standard cells, taps and macros (fill excluded). The routed
standard-cell area of the first full layout was 9,030 um2 and the macros take
12,159 um2, so the core needs about 40,100 um2.

=====================  ==============================  ============
Item                   Size                            Area
=====================  ==============================  ============
core                   246.24 x 164.16 um              40,423 um2
die                    250.56 x 168.48 um              42,214 um2
core to die margin     2.16 um on every side
macros                 13                              12,159 um2
=====================  ==============================  ============

The macros have their pins on M4 along their left edge, so each is placed R0
(pins west) or MY (pins east), flush with the core edge.

- The six bit-loading macros stand along the south edge as three pairs. In
  each pair an MY macro and an R0 macro face one 25.92 um channel, which holds
  the row-sum trees and the registers on their 256 outputs. The accumulation
  and masks sit above the pairs.
- The four steering macros form a 2 x 2 block in the north-west corner around
  a 20.52 um channel that opens south towards the descriptor port on the west
  edge.
- The two queue-state register files face each other across a 19.44 um
  channel in the north-east corner, next to the grant ports on the east edge.
  The channel holds the credit loop.
- The capacity macro stands on the north edge between the capacity engine and
  the credit engine.
- Each macro has a halo of 2.16 um in x and 1.08 um in y for the hold buffers
  on its pins.

Pins follow the data flow: descriptors on the west edge, grants on the east,
the update port, the ring, the clocks and the resets on the north, and the test
access in the west part of the south edge.

Signals are routed on M1 to M7. The grid has M1 and M2 rails, M5, M6 and M7
straps at 5.4 um pitch with finer M5 straps over the macros, and an M8 and M9
mesh of 1.4 um straps every 5 um. Each rail is fed from bumps at a 50 um
pitch, VSS offset from VDD by 25 um, each modeled as the M9 straps under a
16 um pad.

Clock trees
-----------

The core tree is built from the root multiplexer through the four unit root
gates to every register and every macro clock pin, and is balanced to a skew
within 80 ps over all of them. The macro clock gates are placed next to their
macro's clock pin. Port registers are held within 50 ps of the mean arrival,
which is tighter than sign-off's 62.5 ps. Hold is repaired at the fast corner
after the tree in all three modes.

RTL freeze
----------

The RTL is frozen as of the routed block of this release. The outline below
is derived from that block at 53% utilization and a 3:2 aspect, and is a goal
on die area in the limits. From here on, an RTL change needs a reason from a
sign-off report, a review finding or a failing test.

One change has been made since the freeze. The sweep now lets a command
abandon a timer sweep whose start pulse it meets (*Design review*, finding
C6). Synthesis then gives 40,725 cells, against 40,441 before,
with 2 um2 more cell area, and the block still fits the frozen outline.

===========  ===========  ===========  ==============
Outline      Width (um)   Height (um)  Area (um2)
===========  ===========  ===========  ==============
die          250.56       168.48       42,214
core         246.24       164.16       40,423
===========  ===========  ===========  ==============

The block is flat, so no timing across a hierarchy of hardened blocks is
needed, and the project has no script for it.
