r10: smaller outline, steering banks in the south-west, scan input hold
=======================================================================

The clock plan's netlist routed to 8,614 um2 of standard cells in r09, so
the outline was derived again at 53% and 3:2 (*Jacamar-DSRA specification*,
section Floorplan). The layouts below had a core of 241.92 x 162.00 um, the
grid size nearest to the derived area. The own utilization check then failed
on them, because their die was 1.481 and the check holds core and die within
1% of 3:2::

  check_utilization: FAIL utilization 52.9% (limit 53%), aspect 1.493 (aspect out of bounds)

The outline was therefore widened by one grid step to a core of 244.08 x
162.00 um and a die of 248.40 x 166.32 um (41,314 um2 against the frozen
42,214 um2), which the release run s04 uses. On the release 1.0
layout the corner west of the bit-loading row held almost no cells. A trial
that only moved the descriptor pins down into that corner left it as empty,
because the ingress is small. The steering banks now fill that corner, with
their channel opening north, and the descriptor pins stand on the west edge
above them.

Sign-off's timing (``--only slack,electrical``) on the layouts of this run:

=====================================  ==========  ==========  =================================
Layout                                 Setup (ps)  Hold (ps)   Worst hold end
=====================================  ==========  ==========  =================================
new outline, r09 chain order           +74.6       +9.5        met
chain heads at the earliest flop       +73.5       -2.5        shift FF, ``scan_in[1]`` to a
                                                               chain head in the capacity store
scan inputs repaired 20 ps earlier     +72.5       +9.7        met
=====================================  ==========  ==========  =================================

Starting each chain at its earliest clocked flop was not enough. The
earliest flop of chain 1 was still 40 ps later than the register from which
the scan ports count, and its port wire ran from the south edge to the
capacity store below the north edge. The flow's timing read +2.5 ps on that
path after detailed routing, where the global routes had given more than
the 15 ps margin. The route stage now times the scan inputs 20 ps earlier
for its hold repair and reads the constraints again afterwards.
