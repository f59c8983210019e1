s03: release 1.0
================

A fresh clone of commit c2a4345, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release``: every stage from synthesis to
GDS and the views, the sign-off command's whole run with the release bars,
then ``make own-checks`` and the floorplan check. The final DEF is identical
to that of r06, so the hold measurement of r07 holds for this layout. The
committed views equalled the rebuilt ones, and the planted fault (the
sweep's old start-over-abort priority) failed the bench as it must.

::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  structure    7 of 7 items passed, 48 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 88 s
  PASS  bench        17 of 17 items passed, 119 s
  PASS  coverage     3 of 3 items passed, 175 s
  PASS  crossings    14 of 14 items passed, 187 s
  PASS  placement    4 of 4 items passed, 285 s
  PASS  equiv        6 of 6 items passed, 335 s
  PASS  grid         7 of 7 items passed, 380 s
  PASS  lvs          7 of 7 items passed, 455 s
  PASS  electrical   19 of 19 items passed, 526 s
  PASS  parasitics   3 of 3 items passed, 527 s
  PASS  corners      14 of 14 items passed, 528 s
  PASS  slack        63 of 63 items passed, 530 s
  PASS  rtl          7 of 7 items passed, 1130 s
  PASS  routing      6 of 6 items passed, 1223 s
  PASS  macros       19 of 19 items passed, 1236 s
  PASS  drc          3 of 3 items passed, 1259 s
  PASS  power        5 of 5 items passed, 1268 s
  PASS  mutants      2 of 2 items passed, 1373 s
  PASS  gatesim      24 of 24 items passed, 1392 s
  PASS  ir           2 of 2 items passed, 1476 s
  PASS  exceptions   3 of 3 items passed, 1526 s
  PASS  clocks       21 of 21 items passed, 1526 s
  PASS  constrained  26 of 26 items passed, 1526 s
  PASS  sdc          34 of 34 items passed, 1527 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 80 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS jacamar_dsra: 31 passed; not applicable: frozen, antenna, levels

================================  ==============  ==============
Figure                            s02             s03
================================  ==============  ==============
synthesized cells                 40,441          40,712
placed cells                      50,106          51,297
setup slack (func, SS)            +71.1 ps        +70.2 ps
hold slack (shift, FF)            +1.5 ps         +7.3 ps
clock skew / port skew            49.4 / 27.7 ps  57.1 / 29.3 ps
power at full load                68.8 mW         68.9 mW
IR drop at the workload's power   1.14%           1.14%
router violations / DRC           0 / 0           0 / 0
utilization                       52.8%           53.0%
================================  ==============  ==============

The project's own checks then passed on the same layout (11 of 11): scan
shift through 16 chains of 805 to 808 flops, scan capture of 16 patterns
with 201,700 bits compared and none differing (5,100 bits behind disabled
macros unknown), no unknown control output after reset, clock slew with
11.2 ps to spare, skew 62.8 ps, utilization 53.0% at 3:2, SLVT 3.3%, 99.5%
of flops gated, no macro clock at idle, idle power 5.6% and quarter-load
power 32.2% of 10.98 mW, and IR drop 1.42% at 1.25 times full-load power.
The floorplan check passed 9 of 9. On the same build, ``make
own-checks-bad`` saw every own check refuse its bad input (11 of 11, the
netlist with a cut capture path among them), and ``make views-check-bad``
saw the read-back refuse all five bad views.

Not applicable in this run: frozen (no ECO), antenna (ASAP7 has no antenna
rules) and levels (flat block). The record check compared the figures with
those of s02 and passed; runs/signoff.csv was then renewed with this
layout's figures by ``--record`` on the groups that make them.
