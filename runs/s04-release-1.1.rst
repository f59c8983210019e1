s04: release 1.1
================

A fresh clone of commit b5ee9a1, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release``: every stage from synthesis to
GDS and the views, the sign-off command's whole run with the release bars,
then ``make own-checks`` and the floorplan check on the final chain order.
The final DEF is identical to that of the build that recorded
``runs/signoff.csv`` for this commit, and the record check held the run to
those figures. The committed views equalled the rebuilt ones.

::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 45 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 51 s
  PASS  placement    4 of 4 items passed, 113 s
  PASS  design       14 of 14 items passed, 116 s
  PASS  bench        17 of 17 items passed, 130 s
  PASS  grid         7 of 7 items passed, 160 s
  PASS  coverage     3 of 3 items passed, 163 s
  PASS  equiv        6 of 6 items passed, 312 s
  PASS  crossings    14 of 14 items passed, 374 s
  PASS  lvs          7 of 7 items passed, 464 s
  PASS  electrical   19 of 19 items passed, 521 s
  PASS  parasitics   3 of 3 items passed, 525 s
  PASS  corners      14 of 14 items passed, 531 s
  PASS  slack        63 of 63 items passed, 532 s
  PASS  macros       19 of 19 items passed, 685 s
  PASS  power        5 of 5 items passed, 919 s
  PASS  gatesim      24 of 24 items passed, 1124 s
  PASS  drc          3 of 3 items passed, 1212 s
  PASS  rtl          7 of 7 items passed, 1230 s
  PASS  routing      6 of 6 items passed, 1272 s
  PASS  ir           2 of 2 items passed, 1289 s
  PASS  exceptions   3 of 3 items passed, 1319 s
  PASS  clocks       21 of 21 items passed, 1319 s
  PASS  constrained  26 of 26 items passed, 1320 s
  PASS  sdc          34 of 34 items passed, 1320 s
  PASS  mutants      2 of 2 items passed, 1329 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 73 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS jacamar_dsra: 31 passed; not applicable: frozen, antenna, levels

Release 1.0 against release 1.1
-------------------------------

The clock, cell and power rows come from ``make clock-report`` on each
layout, which reads the final DEF, the clock tables and power reports of
``make own-checks`` and the summary of ``make hold-report``. Power is
standard-cell power at the typical corner with the bench's activity, split
as in *Jacamar-DSRA power*. The s03 hold figures are those of run r07 on the
same layout. The sign-off rows come from each run's report.

=======================================  =================  =================
Figure                                   s03 (1.0)          s04 (1.1)
=======================================  =================  =================
clock gates, of them leaf gates          1,929 / 1,910      447 / 428
clock buffers (all three trees)          602                783
levels, deepest / median                 11 / 10            11 / 10
routed clock wire                        31.0 mm            33.8 mm
insertion delay at SS, mean / max        400.5 / 430.5      384.0 / 416.9
insertion delay at FF, mean / max        216.9 / 236.8      210.1 / 229.6
register arrival spread, SS / FF         62.1 / 39.1 ps     49.4 / 34.3 ps
sign-off clock skew / port skew          57.1 / 29.3 ps     49.8 / 35.0 ps
synthesized cells                        40,712             39,124
cells after routing                      51,297             46,239
standard-cell area (taps, fill out)      9,092 um2          8,427 um2
die area                                 42,214 um2         41,314 um2
hold buffers, of them on shift paths     4,965 / 3,299      1,275 / 104
full load: sequential                    4.034 mW           2.796 mW
full load: combinational                 1.484 mW           1.440 mW
full load: clock                         5.459 mW           2.367 mW
full load: standard cells                10.978 mW          6.603 mW
quarter load: seq. / comb. / clock       0.775 / 0.328      0.804 / 0.310
                                         / 2.427 mW         / 1.097 mW
quarter load: standard cells             3.530 mW (32.2%)   2.212 mW (33.5%)
idle: seq. / comb. / clock               0.249 / 0.024      0.251 / 0.022
                                         / 0.338 mW         / 0.281 mW
idle: standard cells                     0.611 mW (5.6%)    0.554 mW (8.4%)
setup slack (func, SS)                   +70.2 ps           +52.5 ps
hold slack (shift, FF)                   +7.3 ps            +9.1 ps
sign-off power at full load              68.9 mW            64.5 mW
IR drop at the workload's power          1.14%              1.17%
=======================================  =================  =================

Both targets of the release are met: clock power at full load 2.37 mW
against at most 4.4 mW, and 104 hold buffers on shift paths against at most
825. The clock tree has more buffers and wire than before, because a leaf
gate of more than 24 registers drives leaf buffers of its own. Those switch
only while their gate is open, and the gates' clock pins, which switch
whenever a unit works, dropped from 1,929 to 447. Setup slack fell by 18 ps
and stays met. The idle ratio rose from 5.6% to 8.4% because full-load power
fell more than idle power (design review D7).

The project's own checks then passed on the same layout (11 of 11): scan
shift through 16 chains of 805 to 808 flops, scan capture of 16 patterns
with 200,077 bits compared and none differing (6,723 bits behind disabled
macros unknown), no unknown control output after reset, clock slew with 8.7
ps to spare, skew 49.4 ps, utilization 52.4% at a core of 1.507 and a die of
1.494, SLVT 3.2%, 99.5% of flops gated, no macro clock at idle, idle power
8.4% and quarter-load power 33.5% of 6.60 mW, and IR drop 1.47% at 1.25 times
full-load power. The floorplan check passed 9 of 9 on the final chain order.
On the same build, ``make own-checks-bad`` saw every own check refuse its bad
input (11 of 11), and ``make views-check-bad`` saw the read-back refuse all
five bad views. ``make hold-report`` and ``make clock-report`` gave the
figures of the table above. CI (``.ci/run`` with an empty ``HOME``) passed 7
of 7 steps on commit b5ee9a1 in 645 s.

Not applicable in this run: frozen (no ECO), antenna (ASAP7 has no antenna
rules) and levels (flat block).
