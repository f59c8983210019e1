r02: first layout on a test netlist
===================================

The flow was first taken to GDS on a small test netlist while the RTL was
being written, to shake out the floorplan, the grid and the clock tree. It is
not a result of the design. The project's clock checks failed on it for real:
91 tree pins were over the slew limit (121 ps at the macro gate outputs at the
typical corner) and skew was 138 ps at the slow corner.

The macro clock gates had been left at their synthesis place, far from the
macro clock pins, and the 25 fF pin gave them a 200 ps slew. The fix moves
each macro's gate next to its clock pin and sizes it up. The routed block of
r04 has a tightest tree pin of 55.1 ps against 60 ps and 70.3 ps of skew.

The first IR estimate on this grid was 3.8%. Three grid changes brought it to
1.73%: a seven-row bump array, finer M5 straps over the macros and M7 straps
at 5.4 um. Sign-off then measured 2.20%, and 1.14% after the M8 and M9 mesh
was made 1.4 um wide every 5 um.
