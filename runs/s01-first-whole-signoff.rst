s01: first whole sign-off run
=============================

The first whole run of the sign-off command on the routed block of r04 passed
27 checks and failed two. Timing, DRC, LVS, equivalence, crossings, gate-level
simulation, power, IR drop and every goal passed.

================================  ===========================
Figure                            s01
================================  ===========================
setup slack (func, SS)            +71.1 ps
hold slack (shift, FF)            +1.6 ps
clock skew / port skew            49.4 ps / 27.7 ps
power at full load                68.8 mW (58.5 mW macros)
IR drop at the workload's power   1.14% (8.0 mV)
router violations / DRC           0 / 0
utilization                       52.8%
================================  ===========================

The first failure was electrical, 11 pins over the slew limit at the slow
corner in every mode::

  fail slew/func/SS: 11 pins over; worst rebuffer4412/A 0.3353 ns (at most 0.32),
                     u_ring_clock_mux._03_/B1 0.3353 ns (at most 0.32)

All 11 pins hang on one net, the inverted ``test_mode`` inside the ring clock
multiplexer, which synthesis shares with other logic. It is driven by an x1
inverter with a fanout of 10. Case analysis holds ``test_mode`` at a constant
in every mode, so the flow's repair never looked at the net. The fix is in
r05.

The second failure was the pending row for ``record``, which this run made
obsolete by writing ``runs/signoff.csv``. The row was removed.
