r18: first ready edge after a reset, reset gate delays, clock tree trials
=========================================================================

First ready edge after a reset
------------------------------

*Jacamar-DSRA interface* gives the edge at which each port is first ready
after its reset ends: ``desc_ready`` and ``upd_ready`` rise at the third
``clk`` edge after ``rst_n`` rises, and ``ring_in_ready`` at the fourth
``ring_clk`` edge after ``ring_rst_n`` rises (sections Descriptors and
Resets). The bench carried an access in the first cycle after each reset,
but it judged ``desc_ready`` only from the fifth edge on and did not judge
``ring_in_ready`` after a release at all, so a port that became ready late
passed.

A zero-delay simulation of the RTL alone (a small harness outside the
repository, ring reset released 0.001, 1, 5, 9, 9.9 and 9.999 ns after a
``ring_clk`` edge) gave ``ring_in_ready`` first 1 before the fifth edge on
the patched RTL of both shipping configurations and before the fourth on
the base's frozen RTL, at every offset.

The patched bench (``eco/tb2.patch``) now times the first ready edge after
every reset that it releases at a falling clock edge: ``desc_ready`` and
``upd_ready`` 0 after the first two ``clk`` edges and 1 after the third,
``ring_in_ready`` 0 at the first four ``ring_clk`` edges and 1 at the fifth.
The ``resets`` test must time at least 59 core and 3 ring releases, the
number it makes. Bad inputs, run by hand on ``+test=resets,reset_offsets``:

::

  reset synchronizers that release one edge late (tests/faults/late_reset_release.patch)
    37 ERROR: desc_ready 0 upd_ready 0 after the third clk edge from the rise of rst_n
     3 ERROR: ring_in_ready is 0 at the fifth ring_clk edge from the rise of ring_rst_n
    BENCH FAIL
  frozen ring node (ready one edge earlier)
     9 ERROR: ring_in_ready is 1 at ring_clk edge 4 from the rise of ring_rst_n, before the fifth
    BENCH FAIL

The bench of the previous commit passed on the first of them. Sign-off now
plants it as the fault ``late_reset_release`` in both patched
configurations. ``signoff run --only lock,design,bench,coverage,mutants,faults``
on both (``-j 4`` each, side by side): PASS, faults 4 of 4; the bench's
load windows are those of run s11. The base's bench is frozen and does not
have the check.

Both pins at once
-----------------

``reset_offsets`` dropped one pin at a time. It now also drops ``rst_n`` and
``ring_rst_n`` in the same instant at 16 offsets from a ``clk`` edge, the
j-th after 40 + j cycles of full traffic so that the fall meets the ring
clock at several phases, with the ring node idle and ready, and releases
both after their minimum lengths. Every fall found ``desc_ready`` and
``ring_in_ready`` at 1 (the bench reports an error otherwise), and the
monitors of both pins judged every output. ``+test=resets,reset_offsets``
passed at 1.25 ns and at 1.111 ns: 144 falls and 3,911 later edges checked
at 1.25 ns, where 112 falls were checked before.

Delay of the reset gates
------------------------

The outputs that fall with a reset pin follow it through the reset
synchronizer's asynchronous clear, buffers and a gate. The flow's timing
stops at the synchronizer's clear pin, so that path was not timed.
``make reset-gate-report`` (``scripts/measure_reset_gates.tcl``) times the
fall of each pin to the fall of each output that it gates on the final
layout, with the registers' clear arcs turned on and the check extraction's
parasitics, in one session for each corner. All three layouts had been
rebuilt from the current commit first (their DEFs byte-identical to run
s11's). Longest delays:

================  ==========================  ====================  ==================
Layout            Core outputs at SS          Ring outputs at SS    At FF (core, ring)
================  ==========================  ====================  ==================
800 MHz hand-off  543.3 ps, ``upd_ready``     278.3 ps              272.0, 128.5 ps
900 MHz grade     457.0 ps, ``desc_ready``    270.9 ps              233.9, 124.8 ps
800 MHz base      505.9 ps, ``desc_ready``    not gated             267.0 ps
================  ==========================  ====================  ==================

The core outputs' paths run through 7 to 12 cells, most of them buffers
that the repair put on the synchronizer's output, and the ring outputs'
through 4. Asked for a pair that has no such path (``gnt0_valid`` on the
base), the report stops: ``no path from the fall of rst_n to the fall of
gnt0_valid``, ``FAIL (could not run)``.

Clock tree trials on the 900 MHz grade
--------------------------------------

Two of the grade's own targets are open in release 1.8: clock power at full
load, 2.996 mW against 2.93 mW, and the clock slew margin at TT, 1.5 ps
against 10 ps on the three registers behind the delay buffer
``clock_delay5883`` (``u_mbist.r[1]`` at (92.0, 90.5) um and two ingress
port registers at (31.0, 105.6) and (46.0, 112.1) um). Each trial ran the
clock tree stage from the grade's placement of run s11, at 4 threads.
``make GRADE=900 CLOCK_DELAY_REACH=20`` or ``CLOCK_TREE_OPTIONS=...``
repeats one (``Makefile``); no configuration sets either. The clock power
column is an estimate on the clock tree stage's database with placement
parasitics, at TT with the grade's full-load activity of run s11; the same
estimate gives 3.092 mW for the layout whose routed figure is 2.996 mW.
Skew is over the core clock's register pins at SS, on the same estimate
(63.6 ps for the layout whose routed skew is 55.4 ps).

=====  =================================  ===========  =========  ========  =============================
Trial  Settings                           Clock cells  Power      Skew      Outcome
=====  =================================  ===========  =========  ========  =============================
t0     none                               953          3.092 mW   63.6 ps   DEF byte-identical to s11's
t1     reach 20 um                        955          3.091 mW   63.4 ps   routed, see below
t2     reach 20 um, ``-may_skew 0``       955          3.091 mW   63.4 ps   same tree as t1
t3     reach 20 um, clusters of 28        928          2.935 mW   49.0 ps   global route stopped: 53.04%
t4     reach 20 um, clusters of 32        926          3.086 mW   39.0 ps   not routed
t5     reach 20 um, clusters of 30        959          3.114 mW   49.2 ps   not routed
t6     reach 20 um, ``-max_slew 50``      655          2.865 mW   -         routed, see below
t7     reach 20 um, ``-max_slew 60``      616          2.763 mW   47.2 ps   routed, see below
=====  =================================  ===========  =========  ========  =============================

With no setting the changed clock tree stage gives DEFs byte-identical to
those of run s11 on all three configurations (clock tree stage run from
each placement and compared).

t1, routed to the final stage: the three delayed registers now stand behind
two buffers, and the clock slew check passes with 13.1 ps of margin at TT
(``check-clock-slew`` on the trial's layout), skew 55.2 ps at SS. But the
flow's setup slack fell from +16.75 to +8.42 ps (``gnt2_ready`` to a grant
queue register) and hold from +9.71 to +6.59 ps, with 1,076 hold buffers
at global route and utilization 52.98%. Clock power was not measured on
the routed trial; its estimate is that of t0.

t3's estimate is 5% lower, but the saving comes from the sizes that the
tree builder and the repair picked (466 cells of ``BUFx10`` to ``BUFx24``
where t0 has 186, 330 of ``BUFx2`` to ``BUFx6f`` where t0 has 642, and 48
``ICGx5`` in SLVT where t0 has 180), not from the cluster size as
such: clusters of 30 and 32 saved nothing. Its larger buffers took the
cells over the 53% ceiling at global route.

t6 and t7 raise the slew that the builder aims at on the register pins
from 37.5 ps, its default from the libraries, to 50 and 60 ps, so that each
of its cells drives more. Routed, t6 measured 2.766 mW of clock power at
full load (``check-clock-power`` on the trial's layout with its own
activity runs: PASS against 2.93 mW; the power ratio check passed, idle
7.9%, quarter load 33.9%), skew 50.8 ps at SS, setup +13.77 ps and hold
+10.83 ps in the flow, and 52.82% of the core at global route. But its
clock slew margin at TT is 4.9 ps (t7: 5.3 ps), against 10 ps: the
builder now drives eleven clock gates and three of its buffers straight
from the trunk tap ``clock_trunk_capacity5863`` (55.1 ps at
``clockgate$_371/CLK``), and four leaf buffers from the gate
``clockgate$_14`` (50.1 ps). Both nets are shorter than the span at which
the stage sizes up weak drivers, and a tap is already the trunk cell.

None of the settings was taken. The grade keeps release 1.8's layout, and
its clock slew and clock power rows stay in ``signoff/pending``. t1 gives
up half the setup margin to gain the slew margin. t3 does not fit the
outline. t6 closes the clock power row but misses the slew margin on two
nets, which a step that splits or buffers those nets would have to mend
before a release takes it.
