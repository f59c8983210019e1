r13: designed clock trunk and decap cells, trials
=================================================

The new clock tree stage ran on the placement of release 1.3 (the same
synthesized netlist, spare cells and placement), and each trial went on
through global routing, routing and finishing in a build folder of its own.
The figures are the project's clock checks on the extracted layout (skew and
port offset at SS in mode func, slew at every pin, mode and corner, clock
power at full load), the hold buffers that the flow inserted, and the
flow's own worst setup slack after extraction. Release 1.3's base (run s06)
had 74.3 ps of skew, 2.37 mW of clock power, 1,389 hold buffers and
+32.0 ps by the same flow figure (+45.7 ps at sign-off).

=====  ====================================  =======  ========  ======  ========  ========
Trial  Clock stage                           Skew     Clock     Hold    Setup     Clock
                                             (ps)     (mW)      bufs    (ps)      buffers
=====  ====================================  =======  ========  ======  ========  ========
t1     root and unit gates at the middle,    68.3     2.476     1,503   +42.0     759
       one trunk a unit, no skew bound
t2     t1, builder bounded to 40 ps          31.2     2.783     1,700   +51.2     1,471
t4     t1, builder bounded to 70 ps          57.4     -         1,793   +66.8     901
t5     t1, macro gates kept ``ICGx5``        55.5     2.556     1,404   +36.1     907
       and left out of the builder
t7     t5, a tap for every sink cluster      57.2     -         1,518   +51.4     718
t8     t7, trunk cell beside each gate,      50.6     2.577     1,447   +39.4     795
       early leaf nets delayed
t9     t8, trunks from ``clk`` and           59.3     2.614     1,778   +69.8     724
       ``scan_clk`` to the multiplexers
t10    t8, trunk from ``scan_clk`` only      52.1     2.531     1,301   +48.8     -
t11    t8, long clock wires repaired         49.4     2.584     1,533   +55.7     -
t12    t11, shift clock buffer sized up      49.4     2.591     1,539   +27.3     -
       before the repairs
t13    t11, shift clock buffer sized up      49.5     2.584     1,530   +50.9     -
       after the repairs
t14    t13, the shift clock's long wire      49.7     -         1,500   +46.3     -
       split, delay buffers sized before
       the repairs
t15    t13, the shift clock's long wire      50.7     2.591     1,492   +49.8     -
       split and delay buffers sized,
       both after the repairs
=====  ====================================  =======  ========  ======  ========  ========

Without a bound the tree builder spent skew on timing. In t1 the macro clock
pins arrived up to 33 ps after the mean and a few registers on small leaf
nets of their own up to 36 ps before it. Bounded, it pulled every sink
into a narrow band but added 700 delay buffers, and the clock power and
hold buffers went over their targets, so the bound was dropped. The macro
pins came late because the builder resized their gates down to ``ICGx1``
and drove the pin through a buffer, and t5 keeps the gates at ``ICGx5``
driving their pins alone. Sink clusters (t7) shortened the builder's own
wires, the trunk cell beside each gate (t8) gave every trunk wire a strong
driver, and a buffer in front of early leaf nets took the skew to about
50 ps.

Two wires stayed near the 60 ps slew limit at the typical corner. The
shift clock ran from the south edge on the builder's cells
(``clkbuf_leaf_0_scan_clk/A``, 50.5 to 52.2 ps), and a delay buffer
(``BUFx2``) in front of 16 registers gave 49.7 to 50.2 ps. A trunk from
``clk`` and ``scan_clk`` built before the tree (t9) moved the whole tree
and cost hold buffers, and a trunk from ``scan_clk`` alone (t10) left a
leaf net at 67 ps. The trials show how much the tree builder's result moves
with any change made ahead of it, so the final fixes come after the repairs
and touch the shift clock and the delay buffers only: the shift clock's long
wires are split by trunk cells and delay buffers in front of more than four
pins are sized up.

Trial t15 is the stage as committed. Its highest clock slew at the typical
corner is 48.5 ps (a leaf gate's clock pin), 11.5 ps below the limit in
every mode, and the skew, port offsets, clock power and hold buffers meet
the release's targets. The clock power of 2.591 mW leaves only 0.009 mW to
the 2.6 mW target.

Decap cells
-----------

The decap stage first ran after the clock tree, before global routing. Hold
repair on global routes then inserted 1,669 buffers for the same 101
failing ends where it had inserted 120 without decaps, because the decaps
had taken the free sites next to those ends. The stage now runs after that
repair (``flow/global_route.tcl`` ends with the repaired block), and the
routing stage routes globally once more around the decaps. On trial t8 with
the plan of trial t11 (14,477 decap cells, 71.9 pF, 4,327 um2), detailed
routing ended with no violation and no antenna violation, and the flow's
setup slack stayed at +39.4 ps.

The budget in the specification comes from trial t11's finished layout and
its full-load activity. The review's findings D1 to D4 changed it from a
7% to a 4% droop target, counted half of the quiet capacitance, and raised
the share of free sites from a half to three quarters.
