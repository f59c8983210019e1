s05: release 1.2
================

A fresh clone of commit 69e63f4, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release``: every stage of the release 1.1
block from synthesis to GDS and its views, then the ECO of engineering
change 1 on that routed block and its views, then the sign-off command's
whole run with the release bars on each configuration, the project's own
checks and the floorplan check on each layout, and the ECO equivalence run.
The rebuilt release 1.1 DEF is identical to that of run s04, and the ECO
DEF is identical to that of the build that recorded the change's rows of
``runs/signoff.csv``.

Release 1.1 block (``signoff/jacamar_dsra.toml``)::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  lock         3 of 3 items passed, 2 s
  PASS  size         2 of 2 items passed, 42 s
  PASS  structure    7 of 7 items passed, 46 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 108 s
  PASS  bench        17 of 17 items passed, 155 s
  PASS  crossings    14 of 14 items passed, 184 s
  PASS  coverage     3 of 3 items passed, 204 s
  PASS  placement    4 of 4 items passed, 320 s
  PASS  lvs          7 of 7 items passed, 414 s
  PASS  grid         7 of 7 items passed, 419 s
  PASS  equiv        6 of 6 items passed, 435 s
  PASS  parasitics   3 of 3 items passed, 655 s
  PASS  electrical   19 of 19 items passed, 655 s
  PASS  slack        63 of 63 items passed, 660 s
  PASS  corners      14 of 14 items passed, 660 s
  PASS  power        5 of 5 items passed, 1225 s
  PASS  rtl          7 of 7 items passed, 1548 s
  PASS  exceptions   3 of 3 items passed, 1610 s
  PASS  clocks       21 of 21 items passed, 1612 s
  PASS  constrained  26 of 26 items passed, 1612 s
  PASS  sdc          34 of 34 items passed, 1612 s
  PASS  ir           2 of 2 items passed, 1741 s
  PASS  macros       19 of 19 items passed, 1903 s
  PASS  routing      6 of 6 items passed, 2022 s
  PASS  drc          3 of 3 items passed, 2136 s
  PASS  gatesim      24 of 24 items passed, 2163 s
  PASS  mutants      2 of 2 items passed, 2308 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 85 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS jacamar_dsra: 31 passed; not applicable: frozen, antenna, levels

Its ECO (``signoff/jacamar_dsra_eco1.toml``)::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 60 s
  PASS  structure    7 of 7 items passed, 69 s
  N/A   antenna      the kit has no antenna rules
  PASS  bench        17 of 17 items passed, 199 s
  PASS  crossings    14 of 14 items passed, 199 s
  PASS  design       14 of 14 items passed, 241 s
  PASS  coverage     3 of 3 items passed, 306 s
  PASS  frozen       7 of 7 items passed, 312 s
          note: placement: frozen.except allows 31 changes
  PASS  grid         7 of 7 items passed, 336 s
  PASS  placement    4 of 4 items passed, 385 s
  PASS  lvs          7 of 7 items passed, 490 s
  PASS  parasitics   3 of 3 items passed, 532 s
  PASS  electrical   19 of 19 items passed, 533 s
  PASS  corners      14 of 14 items passed, 537 s
  PASS  slack        63 of 63 items passed, 539 s
  PASS  equiv        6 of 6 items passed, 836 s
  PASS  rtl          7 of 7 items passed, 1207 s
  PASS  exceptions   3 of 3 items passed, 1490 s
  PASS  constrained  26 of 26 items passed, 1491 s
  PASS  clocks       21 of 21 items passed, 1491 s
  PASS  sdc          34 of 34 items passed, 1492 s
  PASS  routing      6 of 6 items passed, 1538 s
  PASS  power        5 of 5 items passed, 1676 s
  PASS  macros       19 of 19 items passed, 1677 s
  PASS  gatesim      24 of 24 items passed, 2093 s
  PASS  ir           2 of 2 items passed, 2102 s
  PASS  drc          3 of 3 items passed, 2116 s
  PASS  mutants      2 of 2 items passed, 2268 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 82 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS jacamar_dsra_eco1: 32 passed; not applicable: antenna, levels

The ECO
-------

The stage started from the routed release 1.1 database and changed one
register's cone. The equivalence run of ``make eco-equiv`` compared the ECO
netlist with the release 1.1 netlist register by register and listed the
points that differ::

  eco_equiv: whole netlists, register by register
  eco_equiv: with the data inputs of u_steering.r[37]$_SDFFE_PP0P_ cut
  eco_equiv: 1 points differ: u_steering.r[37]$_SDFFE_PP0P_:data
  eco_equiv: PASS, the netlists differ at exactly u_steering.r[37]$_SDFFE_PP0P_

``build/jacamar_dsra_eco1/equiv/changed.txt`` holds that one point, the data
input of the steering result's entry-invalid flag, which is the register
that the specification names. Sign-off's equivalence checks proved the ECO
netlist against the patched RTL's synthesis and against the patched RTL.

============================================  ==================
ECO figure                                    s05
============================================  ==================
cells added / removed / resized / moved       40 / 31 / 0 / 0
nets routed again by the stage                154
nets whose wires differ (sign-off's count)    185
gates of the start layout used as they stand  4
router run time of the stage                  59.7 s at 4 threads
============================================  ==================

The stage routed the 40 new nets and the 114 start nets that gained or lost
a pin. Sign-off's count adds the 31 nets that went with the removed gates.
No other net's wires changed. Of the stage's 59.7 s, the incremental global
routing took 5.9 s and detailed routing 5.6 s. Reading the libraries and
the database, writing the outputs and extracting the parasitics took the
rest.

Release 1.1 against release 1.2
-------------------------------

Sign-off rows come from each run's report, the other rows from ``make
clock-report`` and ``make hold-report`` on each layout. Power in the lower
rows is standard-cell power at the typical corner with each release's bench
activity. Release 1.2's workload drops its descriptors of length 0, so it
makes fewer grants than release 1.1's.

====================================  ========================  ========================
Figure                                s04 (1.1)                 s05 (1.2)               
====================================  ========================  ========================
setup slack at SS, func               +52.5 ps                  +53.2 ps
setup slack at SS, shift              +1160.5 ps                +1160.5 ps
setup slack at SS, bist               +52.5 ps                  +53.2 ps
hold slack at FF, func                +12.3 ps                  +12.3 ps
hold slack at FF, shift               +9.1 ps                   +9.1 ps
hold slack at FF, bist                +12.3 ps                  +12.3 ps
sign-off clock skew / port skew       49.8 / 35.0 ps            51.4 / 36.6 ps
cells after routing                   46,239                    46,248
standard-cell area (taps, fill out)   8,427.4 um2               8,428.5 um2
signal wire / vias                    426.88 mm / 543,861       427.58 mm / 544,130
sign-off power at full load           64.51 mW                  63.77 mW
  of it macros / clock                58.54 / 2.37 mW           57.86 / 2.36 mW
IR drop at the workload's power       1.17%                     1.12%
hold buffers, of them on shift paths  1,275 / 104               1,275 / 104
clock gates / clock buffers           447 / 783                 447 / 783
insertion delay at SS, mean / max     384.0 / 416.9 ps          384.0 / 418.5 ps
insertion delay at FF, mean / max     210.1 / 229.6 ps          210.1 / 230.4 ps
arrival spread at SS / FF             49.4 / 34.3 ps            51.1 / 35.1 ps
full load: seq. / comb. / clock       2.796 / 1.44 / 2.367 mW   2.768 / 1.415 / 2.355 mW
full load: standard cells             6.603 mW                  6.537 mW
quarter load: seq. / comb. / clock    0.804 / 0.31 / 1.097 mW   0.782 / 0.296 / 1.069 mW
quarter: standard cells               2.212 mW (33.5%)          2.147 mW (32.8%)
idle: seq. / comb. / clock            0.251 / 0.022 / 0.281 mW  0.251 / 0.022 / 0.281 mW
idle: standard cells                  0.554 mW (8.4%)           0.554 mW (8.5%)
====================================  ========================  ========================

Every target of the specification still holds on the ECO layout. Setup
slack at SS rose by 0.7 ps in func and bist, and hold slack at FF is
unchanged in every mode. The clock tree's cells, places and wires are those
of release 1.1 (frozen check), but one leaf of the steering unit, next to
the new cells, arrives up to 1.7 ps later at SS, as the only clock pins to
move by more than 0.4 ps. Its own wires did not change, so the extra delay
comes from the coupling of the new wires beside it. That raises the arrival
spread from 49.4 to 51.1 ps and the port skew from 35.0 to 36.6 ps, both
well within their limits of 80 and 50 ps. Signal wire grew by 0.7 mm
(0.16%), because the new cone reaches the read data of all four steering
macros and the lookup registers. Full-load power fell by 0.7 mW, mostly in
the macros, because the patched workload drops its descriptors of length 0
and reads the queue state less often.

The project's own checks passed on both layouts (11 of 11 each) and the
floorplan check on both (9 of 9). On the ECO layout: scan shift through 16
chains of 805 to 808 flops, scan capture of 16 patterns with 200,077 bits
compared and none differing (6,723 bits behind disabled macros unknown), no
unknown control output after reset, clock slew with 8.7 ps to spare, skew
51.1 ps with port registers within 22.3 ps of the mean, utilization 52.4%,
SLVT 3.2% of 46,248 cells, 99.5% of flops gated, no macro clock at idle,
idle power 8.5% and quarter-load power 32.8% of 6.54 mW (the patched bench's
activity), and IR drop 1.40% at 1.25 times full-load power (1.47% in
s04). The release
1.1 layout gave the figures of run s04 again.

On the same build, ``make own-checks-bad`` on the ECO layout saw every own
check refuse its bad input (11 of 11), ``make views-check-bad`` on the ECO
layout's views saw the read-back refuse all five bad views, and ``make
eco-equiv-bad`` saw the ECO equivalence run refuse a wrong register.

Not applicable: antenna (ASAP7 has no antenna rules) and levels (flat block)
in both configurations, and frozen in the release 1.1 block's, which freezes
nothing.

A first attempt of this run ran both sign-off runs at once. The second was
killed for want of memory 6 minutes in, and ``make signoff`` now runs them
one after the other. This run was then started again from a fresh clone.
