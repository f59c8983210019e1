r12: spare cells and the metal-only ECO, trials
===============================================

The spare-cell stage ran on the release 1.1 flow, then the whole flow to
GDS, and the metal-only ECO stage on the result. The trials below led to the
base and the ECO of release 1.3.

Spare stage
-----------

The stage placed 44 groups of 22 cells, 968 cells and 106.5 um2, 1.34% of
the other standard cells at that stage. Ten of the 54 grid points fell over
macros and were served by a group nearby. The farthest register lay 28.4 um
from the middle of its nearest group after scan insertion, and 27.6 um after
placement (floorplan check). With the spares fixed, placement ended at
+20.4 ps of setup slack (release 1.1: -12.2 ps at that stage) and the block
routed with no violation.

A first sign-off run of that base failed the structure check on one net::

  FAIL  structure    6 of 7 items passed, 32 s
          fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": rebuffer6097.A

Placement's repair had put an inverter pair on the path from a lockup latch
to the next scan input. When the clock tree stage takes the chains apart to
stitch them again by subtree, it removed the latch and its net, and then
only buffers left without loads, so the pair stayed with an undriven input.
The stage now removes inverters left without loads as well, never a
don't-touch cell. It removed 90 buffers and inverters in the next build, and
the structure check passed (7 of 7).

=================================  ==============  ==============
Flow figure (the flow's own        Release 1.1     Base with
timing, SS and FF)                 (run s05)       spares
=================================  ==============  ==============
setup slack after placement        -12.2 ps        +20.4 ps
setup slack of the final block      +35.3 ps        +54.8 ps
hold slack of the final block       +10.9 ps        +12.0 ps
design area after routing          20,724 um2      20,868 um2
=================================  ==============  ==============

The whole sign-off run of the rebuilt base, with ``--record``, then ended in
SIGNOFF PASS (30 passed; frozen, antenna and levels not applicable), and
wrote the base's rows of ``runs/signoff.csv``: setup +61.9 ps at SS, hold
+9.8 ps at FF, cell area 8,571.3 um2, signal wire 432.7 mm and 64.69 mW at
full load, against +52.5 ps, +9.1 ps, 8,427.4 um2, 426.9 mm and 64.51 mW for
release 1.1 (run s04). The spare flops' clock pins are held at 0, and the
structure, clocks, constrained, sdc and equivalence checks accepted them.

The project's own checks on that base then failed three of eleven::

  check_scan_shift: chain 15 position 698: scan_lockup_15 is DLLx3_ASAP7_75t_L, the list says DLLx1_ASAP7_75t_R
  check_clock_slew:        60.0 ps > 60 ps  buffer   clkbuf_2_2__f_clk_core/A
  own-checks: failed: scan-shift scan-capture clock-slew

Repair after the clock tree stage had sized up the lockup latch of chain 15,
which the chain list, written by that stage, names at its first size. The
scan checks now compare a chain cell's function and leave out its drive
strength and threshold flavour, and still fail their bad inputs. The slew
miss was at the far end of a trunk of 283 um on M6 and M7, driven by a
``BUFx24`` from (100, 104) um to buffers as far as (29, 122) um. The tree
builder now keeps every tree wire within 60 um between two cells. On the
rebuilt base the highest slew at TT was 45.7 ps (14.3 ps of margin), the
skew at SS 73.2 ps against 80 (60.7 before) and the port registers within
34.4 ps of the mean, and the flow's own setup slack fell from +54.8 to
+32.0 ps with hold at +9.2 ps. Runs of sign-off's slack, clocks,
power, placement and routing checks passed on the rebuilt base and on its
ECO, and wrote their rows of ``runs/signoff.csv`` again (``--record
--only``): setup +45.7 ps at SS, hold +9.6 ps at FF, cell area 8,528.1 um2,
signal wire 428.0 mm, and 64.55 mW at full load (63.81 mW on the ECO).

ECO stage
---------

All trials used group 20, 6.7 um from ``u_steering.r[37]``.

=====  ==================================================  ===========
Trial  What happened                                        Nets that
                                                            changed
=====  ==================================================  ===========
1      stopped: the lookup's valid bit has no copy in       -
       true polarity (design review, finding M1)
2      patch with a spare inverter for the valid bit;       30
       plain incremental route
3      as 2, with the 10,106 nets that have a pin in the    30
       change's box routed first (``-first_nets``)
4      as 2, with every other net marked special during     29
       the detailed route
=====  ==================================================  ===========

In trials 2 and 3 the detailed router moved one neighbouring net,
``_14591_``, by a short jog on M3 and M4 near the group, although no pin of
it changed. Marking every other net special made the router take their
wires as fixed, and trial 4 changed the wires of exactly the 29 nets whose
pins changed, with no violation left. Trial 4 is the ECO stage of release
1.3. The changed path had +473.4 ps of setup slack at SS and +68.4 ps of
hold slack at FF, and the equivalence run against the base netlist showed
exactly ``u_steering.r[37]`` differing.

The abstract of the ECO layout equals the base's. Their timing models
differ in many entries, by hundredths of a picosecond in those compared at
the slow corner (one arc 1,195.17 ps on the base and 1,195.12 ps on the ECO,
a clock-to-output table 440.36 and 440.39 ps at its first point), and some
tables list their index points in another order, so both sets are committed.
