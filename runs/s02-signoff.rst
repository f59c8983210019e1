s02: whole sign-off run
=======================

The whole run of the sign-off command on the block rebuilt from commit
106436e, with the ring clock multiplexer's inverter sized up
(r05), passed every check that applies. It wrote runs/signoff.csv.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 41 s
  PASS  structure    7 of 7 items passed, 63 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  bench        17 of 17 items passed, 116 s
  PASS  coverage     3 of 3 items passed, 152 s
  PASS  equiv        6 of 6 items passed, 267 s
  PASS  lvs          7 of 7 items passed, 382 s
  PASS  crossings    14 of 14 items passed, 410 s
  PASS  grid         7 of 7 items passed, 468 s
  PASS  parasitics   3 of 3 items passed, 710 s
  PASS  electrical   19 of 19 items passed, 711 s
  PASS  slack        63 of 63 items passed, 713 s
  PASS  corners      14 of 14 items passed, 713 s
  PASS  rtl          7 of 7 items passed, 741 s
  PASS  placement    4 of 4 items passed, 1247 s
  PASS  power        5 of 5 items passed, 1325 s
  PASS  macros       19 of 19 items passed, 1411 s
  PASS  routing      6 of 6 items passed, 1414 s
  PASS  drc          3 of 3 items passed, 1420 s
  PASS  gatesim      24 of 24 items passed, 1506 s
  PASS  ir           2 of 2 items passed, 1547 s
  PASS  mutants      2 of 2 items passed, 1559 s
  PASS  exceptions   3 of 3 items passed, 1561 s
  PASS  clocks       21 of 21 items passed, 1561 s
  PASS  constrained  26 of 26 items passed, 1561 s
  PASS  sdc          34 of 34 items passed, 1562 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS jacamar_dsra: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================  ==============================
Figure                            s02
================================  ==============================
setup slack (func, SS)            +71.1 ps
hold slack (shift, FF)            +1.5 ps
clock skew / port skew            49.4 ps / 27.7 ps
power at full load                68.8 mW (58.5 mW macros)
IR drop at the workload's power   1.14% (8.0 mV)
router violations / DRC           0 / 0
utilization                       52.8%
placed cells                      50,106
================================  ==============================

The project's own checks (``make own-checks``) then passed on the same layout:
scan shift through 16 chains, no unknown control output after reset, clock
slew with 8.8 ps to spare, skew 58.8 ps, utilization 52.8% at 3:2, SLVT 4.3%,
99.5% of flops gated, no macro clock at idle, idle power 5.7% and quarter-load
power 31.9% of full load, and IR drop 1.43% at 1.25 times full-load power.

Not applicable in this run: frozen (no ECO), antenna (ASAP7 has no antenna
rules), rebuilt (no committed view), levels (flat block), faults (no
project-specific fault planted), record (written, not compared).
