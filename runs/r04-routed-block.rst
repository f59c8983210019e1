r04: routed block
=================

The full netlist with scan was placed, given its clock trees, routed and
merged to GDS with the flow as committed.

======================  =========  ========  ============
Stage                   Setup WNS  Hold WNS  Utilization
======================  =========  ========  ============
placed                  +37.9 ps   +12.7 ps  51.6%
clock tree              +59.7 ps   +10.0 ps  52%
routed, extracted       +59.8 ps   +11.7 ps  52.8%
======================  =========  ========  ============

Detailed routing left no violation. About 4,570 hold buffers were added,
mostly on scan shift paths. The spread of clock arrival over every register
and macro clock pin was 62 ps against the 80 ps target. The worst placed path
is the sweep's adder chain in the credit engine.

Two findings forced changes on the way. Every input, clocks included, now has
a buffer of its own, because sign-off's port-buffer check failed on ``clk``,
``ring_clk``, ``scan_en`` and ``scan_in[0]``. Mirrored macros are moved to a fixed
offset from the M5 tracks, because the granted register file otherwise kept 9
spacing faults that the router could not close.

Not run on this block: DRC, LVS and crossings, which the whole sign-off run
covers.
