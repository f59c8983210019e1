r01: trial synthesis
====================

The first synthesis of the full RTL at ``QUEUES`` = 256 gave 40,441 cells and
19,127 um2 including the 13 macros (12,159 um2), at the slow corner with
registers kept as written and leaf clock gates inferred.

========================  ==========
Unit                      Cells
========================  ==========
capacity engine           21,373
credit engine             16,011
ingress, steering,        2,089
update decoder
ring node, registers,     2,521
BIST
========================  ==========

Unit figures come from unit synthesis runs and overlap with the top's
wrappers, so they do not add up to the top's count.

The count is below the planned 50,000 even at the layout's largest queue
count, so ``QUEUES`` stays at 256 and the measured size becomes the planned
size (see the specification, section Parameters). The capacity engine would
have been over 30,000 cells with 384 accumulators of 16 bits. Keeping one sum
per sub-band and profile and forming each capacity as a masked sum when it is
needed brought it to 21,373.
