r09: scan chains by clock subtree, and hold padding
===================================================

With the leaf gates of r08 the chains were still stitched by location before
the clock tree existed, and about 5,600 hold buffers went in. The clock tree
stage now takes the chains apart and stitches them again along the tree
(*Jacamar-DSRA specification*, section Test). On the netlist of r08:

==================================  ===========  ============  ============
Figure                              By location  By subtree    By subtree,
                                                               padding cut
==================================  ===========  ============  ============
Steps between different leaf nets   8,410        827           787
Hold buffers in all                 about 5,600  2,954         1,401
Hold buffers on shift paths         -            1,188         91
==================================  ===========  ============  ============

Of the 1,188 shift buffers of the second layout, 1,069 sat between two flops
on one leaf net. A trial that stopped the flow before the route stage's hold
repair read the hold slack of every scan input on global routes: 33 were
under the 15 ps margin, and the inputs that later got buffers had about 21
ps. The router's hold repair also pads ends that meet the margin narrowly.
Its own option to pad only ends under the margin (see the tools' README)
cut the route stage's buffers from 1,717 to 183, and the third layout kept
91 on shift paths.

Sign-off's timing on the third layout (``--only slack,electrical``) gave
+55.3 ps of setup and one hold miss:

::

  fail hold/shift/SS: -0.002389 ns (at least 0), scan_in[1] to u_capacity_engine.r[104]$_SDFFE_PP0P_/SI; 1 of 40988 endpoints miss

The chain began on a register behind a leaf gate and a leaf buffer, 89 ps
after the register from which sign-off counts the scan ports. The repair had
padded the long port wire to the 15 ps margin on global routes, and detailed
routing took that back. Each chain now starts at its earliest clocked flop,
so that no scan input has to be held back for a late leaf (run r10).

The third layout's power-ratio check gave 6.713 mW at full load (clock 2.462
mW), idle 8.1% and quarter load 32.9%.
