Jacamar-DSRA integration notes
==============================

``jacamar_dsra`` is a routed, flat ASAP7 block. The chip carries eight copies,
one for each group of fiber nodes. This guide gives you what you need to place
the copies, connect them, time them and test them. What the block does at its
ports is given in *Jacamar-DSRA interface*, and how it works inside in
*Jacamar-DSRA specification*.

The block
---------

============================  ==========================================
Item                          Value
============================  ==========================================
Die (outline)                 248.40 x 166.32 um, 41,314 um2
Core                          244.08 x 162.00 um, 2.16 um inside the die
Macros                        13 (11 SRAMs, 2 register files)
Signal layers                 M2 to M7
Supply layers                 M1 and M2 rails, M5 to M9 straps
Top layers offered to you     M8 and M9 (supply straps only)
Core clock                    800 MHz, or 900 MHz in the 900 MHz grade
Supply                        0.7 V, one domain (VDD, VSS)
============================  ==========================================

The block has no power switch, no retention and no second supply. Every
output is driven by a register, so no path runs from a data input to an
output without passing a register. The ready and valid outputs also fall
with the reset pin of their domain, through the reset synchronizer's
asynchronous clear (section Resets).

Place each copy in orientation R0, so that the descriptor port faces the
classifier on the west. This is the orientation in which the block's drop
was analysed. The block's cells and wires fill M1 to M7, and its supply mesh
takes M8 and M9, so chip wires must not cross it on any layer.

Views
-----

The hand-off is the 800 MHz layout of the frozen RTL with engineering
changes 1 and 2, synthesized and laid out in the base's outline with the
base's pins, and with spare cells, a designed clock trunk and decap cells
of its own (*Jacamar-DSRA specification*, chapter Engineering changes). ``make
eco-views`` builds every view from the hand-off's layout into
``build/jacamar_dsra_eco1/views``, and ``make views`` builds the same set
from the 800 MHz base, which carries neither change, into
``build/jacamar_dsra/views``. The abstract and the timing models of both are
committed, and each sign-off configuration checks that its committed copies
equal the rebuilt ones. Each build reads every view back once with the open
tools (LEF and Liberty in OpenROAD, each SDC on the final netlist, the GDS
in KLayout) and fails if one cannot be read.

=====================================  ==============  ========================================
View                                   Committed       Contents
=====================================  ==============  ========================================
``jacamar_dsra.gds``                   no              the whole layout; the four memory cells
                                                       are empty and come from the kit
``views/jacamar_dsra.lef``             yes             abstract: size, 412 signal pins on M4
                                                       and M5, VDD and VSS as the M8 and M9
                                                       straps, obstructions on M1 to M9
``views/jacamar_dsra_slow.lib``,       yes             timing models of mode ``func`` at SS,
``_typical.lib``, ``_fast.lib``                        TT and FF with extracted wires
``jacamar_dsra.v``                     no              the routed netlist, fill and taps
                                                       included
``jacamar_dsra.spef``                  no              parasitics extracted by the router
``jacamar_dsra_func.sdc``,             no              constraints of each mode, written by the
``_shift.sdc``, ``_bist.sdc``                          timer with every clock reference resolved
``jacamar_dsra_scan_chains.txt``       no              the scan chain order, as the layout flow
                                                       stitched it
=====================================  ==============  ========================================

=================================  =================================================
Committed views                    Layout
=================================  =================================================
``views/*.lef``, ``views/*.lib``   the 800 MHz hand-off
``views/base-with-spares/``        the 800 MHz base, whose pins the hand-off and
                                   the 900 MHz grade take
=================================  =================================================

The hand-off's pins are placed from the base's abstract, so both abstracts
are the same file. The timing models differ, since the two layouts differ
inside the outline. To rebuild the views, run ``make eco-views`` (``make
finish views`` for the base). From a clean checkout this builds every stage
first. ``make eco-views-commit`` and ``make views-commit`` copy the rebuilt
abstract and timing models into ``views/`` and ``views/base-with-spares/``.

The block carries 44 groups of spare cells for later metal-only changes.
Their inputs are tied inside the block and their outputs are open, so they
add nothing to the views, and a change made from them keeps the abstract.
It also carries decap cells, which have only supply pins. They appear in
the routed netlist with the fill and tap cells but in no timing view.

The Liberty models describe mode ``func`` only. They hold the
block's ports with their capacitance, a setup and hold check for every input
against its clock, and clock-to-output arcs for every output, with the
insertion delay of the block's clock tree included. They leave out:

- modes ``shift`` and ``bist``, which you time with the netlist, the
  parasitics and the mode's SDC. ``test_mode``, ``scan_en`` and ``bist_mode``
  must be 0, and these pins and ``scan_clk`` have a capacitance but no arcs;
- the bounds of one core cycle on paths between ``clk`` and ``ring_clk`` and
  their hold exceptions, which concern paths inside the block only;
- the bound on the asynchronous inputs. ``rst_n`` and ``bist_start`` become a
  setup check against ``clk``, and ``ring_rst_n`` against ``ring_clk``, with
  no hold check, so bound their wire delay at the chip level.

Each clock-to-output arc has an early and a late group. The early one carries
an ``sdf_cond`` and OpenSTA reads the pair as the minimum and maximum. The
macros' views are typical only, so every corner carries a 10% derate on them.

Speed grades
------------

From release 1.5 the block comes in two grades that share one abstract.
Place either in the same site of the chip's floorplan: the outline, every
pin's name, direction, layer, shape and position, the pin order and the
supply straps are the same (``make check-abstract GRADE=900`` compares the
900 MHz grade's abstract with ``views/jacamar_dsra.lef`` and fails on any
difference). The grades differ in everything inside the outline.

===========================  ==================================  ==================================
Item                         800 MHz grade (hand-off)            900 MHz grade
===========================  ==================================  ==================================
core clock ``clk``           1.25 ns                             1.111 ns
port budgets                 500 ps ``desc_*``, 560 ps           the same, absolute
                             ``upd_*``, 625 ps ``gnt*``, 4 ns
                             ring
test ports in func and bist  625 ps (half a period)              555.5 ps (half a period)
abstract                     ``views/jacamar_dsra.lef``          ``views/grade-900/jacamar_dsra.lef``,
                                                                 the same pins and outline
timing models                ``views/jacamar_dsra_*.lib``        ``views/grade-900/jacamar_dsra_*.lib``
layout, netlist, SPEF, SDC   ``build/jacamar_dsra_eco1/views``   ``build/jacamar_dsra_900/views``
power and IR pages           ``doc/power.rst``,                  ``doc/grade-900/power.rst``,
                             ``doc/ir_drop.rst``                 ``doc/grade-900/ir_drop.rst``
engineering changes 1 and 2  synthesized in                      synthesized in
===========================  ==================================  ==================================

Use the timing models and the constraints of the grade that you place, and
time the chip at that grade's core period. The function at the ports is
the same in both grades, but every count of cycles in *Jacamar-DSRA
interface* counts the grade's core clock. The re-credit period is
``TIMER`` + 272 cycles, at most 82.3 us on the 800 MHz grade and 73.1 us on
the 900 MHz grade, so to keep a period software writes 9/8 ``TIMER`` + 34,
rounded, on the 900 MHz grade in place of the 800 MHz grade's ``TIMER``
(*Jacamar-DSRA interface*, section Re-credit timer). The 900 MHz grade draws more power
at full load, since its macros and cells switch 12.5% more often, and its
static IR drop is larger for the same reason. ``make GRADE=900 views``
builds its views, and ``make GRADE=900 views-commit`` copies the abstract
and timing models into ``views/grade-900/``.

Pins
----

The pins follow the data flow: descriptors on the upper half of the west
edge, grants on the east edge, the update port, the ring, the clocks and the
resets on the north edge, and the test access on the south edge in the gap
between the steering macros and the bit-loading row. Horizontal pins
are on M4 and vertical pins on M5. The abutting classifier drives the
descriptor port, so place each copy with its west edge towards it.

The table in *Jacamar-DSRA pins* lists every pin with its edge, layer and
position. It is generated from the final layout by ``make doc/pins.rst``.

Clocks
------

=============  ========  =====================================================
Clock          Period    Use
=============  ========  =====================================================
``clk``        1.25 ns   every register but the ring node, and every macro
``ring_clk``   10 ns     the ring node
``scan_clk``   10 ns     every register while ``test_mode`` is 1
=============  ========  =====================================================

The three clocks are asynchronous to one another. A clock multiplexer at the
root of the core tree selects ``scan_clk`` instead of ``clk`` while
``test_mode`` is 1, and another at the root of the ring tree selects
``scan_clk`` instead of ``ring_clk``. Every crossing between ``clk`` and
``ring_clk`` goes through a two-register synchronizer or is held stable by the
four-phase handshake of the ring node, so you need no timing between the two
clocks at the chip level beyond the bound of one core cycle that the block's
SDC sets.

The clock tables of ``make eco-own-checks`` give the core tree's insertion
delay from the ``clk`` pin to the registers at SS, TT and FF. The Liberty
models carry it in their arcs, so time the chip's paths to the block with
the models and a propagated chip clock.

Each mode needs the test pins held as follows.

=======  =============  ============  =============  ==============================
Mode     ``test_mode``  ``scan_en``   ``bist_mode``  Clocks running
=======  =============  ============  =============  ==============================
func     0              0             0              ``clk``, ``ring_clk``
shift    1              1             0              ``scan_clk``
capture  1              0             0              ``scan_clk``
bist     0              0             1              ``clk`` (``ring_clk`` to read
                                                     the result over the ring)
=======  =============  ============  =============  ==============================

Tie ``test_mode``, ``scan_en`` and ``bist_mode`` low in functional use, and
``scan_in`` to any constant. In test mode every macro is disabled.

Resets
------

Both resets are active low, asserted asynchronously and released through a
two-register synchronizer inside the block. You need not align their release
to a clock.

================  =======================================  ==============================================
Reset             Minimum length                           What it alone does
================  =======================================  ==============================================
``rst_n``         64 ``clk`` cycles and 4 ``ring_clk``     clears every core register (queue state,
                  cycles (80 ns and 40 ns)                 configuration, counters, masks, bank, grant
                                                           queues); grants not yet taken are lost; the
                                                           macros keep their contents but are not
                                                           trusted; ring accesses meanwhile are
                                                           answered with an error
``ring_rst_n``    8 ``ring_clk`` cycles (80 ns)            clears the ring node; frames inside it are
                                                           lost; the core is not disturbed
================  =======================================  ==============================================

``clk`` must run during the core reset and ``ring_clk`` during both resets,
because the synchronizers and clock gates need edges to clear. Hold both
resets inactive (high) through scan shift and capture.

The ready and valid outputs fall with the reset pin of their domain through
the synchronizer's asynchronous clear, buffers and a gate, so a transfer can
still take place at a clock edge that comes sooner after the pin falls than
the delay of that path. The flow's timing stops at the synchronizer's
clear pin and does not cover it. ``make reset-gate-report`` times it
on the final layout with the registers' clear arcs, one corner at a time.
The longest delay from the pin's fall to an output's fall, run r18:

================  =============================================  =====================  ========  ========
Layout            Outputs                                        SS                     TT        FF
================  =============================================  =====================  ========  ========
800 MHz hand-off  ``desc_ready``, ``upd_ready``, ``gntN_valid``  543.3 ps (upd_ready)   370.0 ps  272.0 ps
800 MHz hand-off  ``ring_in_ready``, ``ring_out_*``              278.3 ps               182.0 ps  128.5 ps
900 MHz grade     ``desc_ready``, ``upd_ready``, ``gntN_valid``  457.0 ps (desc_ready)  314.2 ps  233.9 ps
900 MHz grade     ``ring_in_ready``, ``ring_out_*``              270.9 ps               176.9 ps  124.8 ps
800 MHz base      ``desc_ready``, ``upd_ready``                  505.9 ps (desc_ready)  349.2 ps  267.0 ps
================  =============================================  =====================  ========  ========

The base gates only ``desc_ready`` and ``upd_ready``; its other handshake
outputs fall at the first clock edge after the pin falls.

Port budgets
------------

Each synchronous port has a share of the clock period for the logic and wires
outside the block. Budgets are counted from the mean clock arrival at the
block's port registers, so the block's own insertion delay is not part of
them. For an input, a budget of 500 ps means that the data may
reach the pin up to 500 ps after the edge as it arrives, on average, at the
block's port registers. For an output, it means that the logic outside may
take 500 ps, so the block presents the data at the pin within the rest of the
period after that arrival.

=============================================  ============  ======  ===========================
Ports                                          Clock         Budget  Neighbour
=============================================  ============  ======  ===========================
``desc_valid``, ``desc_data``, ``desc_ready``  ``clk``       500 ps  abutting classifier
``upd_valid``, ``upd_first``, ``upd_data``,    ``clk``       560 ps  update source
``upd_ready``
``gntN_valid``, ``gntN_data``, ``gntN_ready``  ``clk``       625 ps  channel schedulers across
                                                                     the die
``ring_in_*``, ``ring_out_*``                  ``ring_clk``  4 ns    neighbouring ring nodes
``scan_in``, ``scan_out``, ``bist_done``,      ``clk``       625 ps  quiet in functional use
``bist_fail``
=============================================  ============  ======  ===========================

The port registers are held within 50 ps of the mean arrival of the core
tree, and the clock check of ``make eco-own-checks`` gives the figure.
``gntN_ready`` and ``ring_out_ready`` are used in the cycle in which they
arrive, so their budgets are the tightest to meet on the chip's side.
``rst_n``, ``ring_rst_n`` and ``bist_start`` are asynchronous and bounded
only to one core cycle of wire delay.

Power hookup
------------

The block has one supply, VDD at 0.7 V, and ground VSS. Its grid ends in an M8
and M9 mesh of 1.4 um straps every 5 um, VSS 2.5 um after VDD, over the whole
core. M8 runs horizontally and M9 vertically. The straps are placed so that a
bump array at 50 um per rail, with the VSS bumps offset from the VDD bumps by
25 um in x and y, puts a VDD strap through the centre of every VDD bump and two
or more straps of each rail under every 16 um pad. The block's own bump array,
for which its IR drop was computed, has VDD bumps at x = 10.62 + 50i um and y =
8.16 + 50j um from the die's lower left corner (i from 0 to 4, j from 0 to 3),
and VSS bumps at x = 35.62 + 50i um and y = 33.16 + 50j um (i from 0 to 4, j
from 0 to 2). Because the straps repeat every 5 um, a copy whose origin lies on
a 5 um grid measured from the chip's bump array keeps a strap of each rail
under every pad.

*Jacamar-DSRA static IR drop* gives the block's full-load power from the
sign-off power analysis, and the drop maps of both rails at 1.25 times that
power with the bumps above as the only sources, with the worst drop and its
place, against a limit of 3% of the supply. That analysis counts every
macro at the specification's power for an active macro on top of its own
view, so its power is an upper estimate, and it leaves out the decaps'
leakage, because they have no timing view. *Jacamar-DSRA power* gives
standard-cell and macro power at full load, quarter load and idle. Both
pages are estimates, because the macro power rests on the specification's
figures and the macros' typical-only views.

Scan
----

Every register but the two-register reset synchronizers is a scan register
(ASAP7 ``SDFHx1``). The registers are stitched into 16 chains in the order
of the clock tree, so that neighbours on a chain share a leaf of the tree.

=========  ==========================  ==========================================
Chains     Length                      Clock tree
=========  ==========================  ==========================================
0 to 14    808 registers each          core
15         806 registers               699 on the core tree, one lockup latch,
                                       107 on the ring tree
=========  ==========================  ==========================================

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The scan register has
only an inverted output and each register drives the next one's scan input from
it, so a bit is inverted at every step along the chain. The chain order file
``jacamar_dsra_scan_chains.txt`` among the views lists each chain's registers
in shift order with their cell and clock tree, and is written by the layout
flow. In shift and capture both trees run on ``scan_clk``, and the lockup latch
(``scan_lockup_15``) holds the last core bit for half a cycle before the ring
part of chain 15.

Shift at up to 100 MHz with ``scan_en`` at 1, then capture with one pulse of
``scan_clk`` and ``scan_en`` at 0. The same chains and test mode serve both
grades.

Stuck-at patterns
~~~~~~~~~~~~~~~~~

Each shipping netlist comes with its own stuck-at pattern set in STIL
(IEEE 1450), which ``make patterns`` builds into the layout's ``test``
folder: ``build/jacamar_dsra_eco1/test/jacamar_dsra_eco1.stil`` for the
800 MHz hand-off (``make eco-test-patterns`` builds it with its checks) and
``build/jacamar_dsra_900/test/jacamar_dsra_900.stil`` for the 900 MHz grade
(``make GRADE=900 test-patterns``). The patterns are generated and not
committed. Each file holds the 16 chains with their scan pins, the test
setup, the ``load_unload`` and ``capture`` procedures, a chain test (the
flush) and each pattern's loads, capture inputs, expected outputs and
expected unloads. A bit that the disabled macros leave unknown is an ``X``
in the expected data and must not be compared. Retarget the file to the
chip's scan ports in your pattern tool. The test setup, the timing of a
tester cycle and the value of every input in each step are given in
*Jacamar-DSRA specification*, chapter Manufacturing test.

Every pattern was simulated on the final netlist with zero delay before it
shipped, the file was read back in the gate-level simulator with no
mismatch, and 100 faults of each netlist, drawn by class, were replayed
from it against the fault simulator's verdicts. The chain test (the flush)
also detects faults that stop a register's clock, whatever the registers'
power-up state. The coverage of each netlist is given below, and the
undetected faults by cause in the run record named there.

.. include:: test_coverage.rst

At-speed (transition) test is not offered: in test mode both tree roots
select ``scan_clk``, so launch and capture are one tester cycle apart.

Memory BIST
-----------

The memory BIST tests all 13 macros with a March C- at the core clock, every
macro in parallel.

1. Hold ``test_mode`` and ``scan_en`` at 0, release both resets, and set
   ``bist_mode`` to 1. Send no descriptors or update messages from now on.
2. Raise ``bist_start``. Its rising edge is synchronized into the core
   domain, so it can come at any time.
3. Wait for ``bist_done`` to rise. The test takes 2,565 core cycles from the
   synchronized start in either grade (bench run ``bist``), which is about
   3.2 us at 1.25 ns and about 2.85 us at 1.111 ns in the 900 MHz grade.
   *Jacamar-DSRA interface* bounds it at 3,000 cycles.
4. Read ``bist_fail``. If it is 1, read the ``BIST`` register over the ring
   for the fail bit of each macro.
5. Set ``bist_mode`` to 0. Every macro then holds zeros, so rewrite the
   steering tables, bit loading and queue state before traffic.

Known limits of this release
----------------------------

- The memory macros are the kit's fake SRAMs with typical timing views
  only. Every path through them is timed with a 10% derate at every corner,
  and their power, and with it the power and IR figures above, are
  estimates.
- The timing models describe mode ``func`` alone, and drop the bounds on
  the asynchronous inputs (section Views).
- The stuck-at test coverage is under the 98% target on both shipping
  netlists (section Stuck-at patterns). The faults that reach only the
  macros' pins, and those that the macros' unknown read data hides, need a
  test change to the design, such as a macro bypass in test mode. No
  transition patterns are offered.
- A core reset shorter than its minimum length has not been simulated.
- Static IR drop is computed, dynamic drop and electromigration are not.
- Shift paths still need some hold buffers, although the chains have
  followed the clock tree since release 1.1 (section Scan). ``make
  eco-hold-report`` and ``make GRADE=900 hold-report`` count each layout's
  hold buffers by path class, shift paths among them.
