r14: the 900 MHz grade, first layouts and trials
================================================

The grade synthesizes the patched RTL of engineering change 1 at 1.111 ns
and runs the base's stages into ``build/jacamar_dsra_900``. Release 1.4's
ECO layout, timed again at 1.111 ns at SS, misses on 124 ends by up to
89 ps (``make path-classes``), and that was the start.

First layout
------------

Synthesis gave 40,552 cells and 18,857.4 um2 (39,023 cells and 18,734.2 um2
for the same RTL at 1.25 ns), 3.7% SLVT. Placed with the base's stages
unchanged, the grade read as follows, by the flow's own timing:

=============  =============  ==========  ===============
Stage          Setup (ps)     Hold (ps)   Utilization
=============  =============  ==========  ===============
placement      -8.8 (1 end)   +9.2        52.4%
clock tree     +19.2          +9.3        52.97%
global route   +15.9          +15.1       52.99%
=============  =============  ==========  ===============

At placement the one miss ran from the sweep into the capacity engine. The
global route stage's repair swapped 5,862 cells to a faster flavour and
sized 966 up, and the layout kept 5.0% SLVT. The timing closed without a
change of structure, as the specification's budget expected.

Two things failed. The pin placer placed each edge's pins by the grade's
netlist, and 386 of 414 pins stood elsewhere than in release 1.4 (design
review G1). The decap stage, run with the base's plan, stopped at the clock
root region, whose free sites held 2,572.9 of 2,957.1 fF (G3).

Trial t1 routed that layout without decaps. Sign-off's slack, clocks,
electrical, power, IR and placement checks passed on it, and its full-load
activity at 900 MHz gave the grade's decap plan (``make decap-budget
GRADE=900``, ``flow/decap_plan_900.json``): 78.7 pF in the base's nine
regions, each at the three quarters of its free sites that the plan allows.

Second layout: the released pins
--------------------------------

The floorplan stage now places every signal pin from release 1.4's abstract.
The floorplan's pins equal the base's, and the routed abstract passes ``make
check-abstract GRADE=900``. The decap stage placed the plan in full (15,949
cells, 78.7 pF). A whole sign-off run on this layout failed only its slack
check, on hold in shift mode:

::

  fail hold/shift/SS: -0.004664 ns (at least 0), gnt2_ready to u_credit_engine.g_channel[2].u_grant_queue.r[0]$_SDFF_PP0_/D; 2 of 40988 endpoints miss, by 0.00488 ns in all
  fail hold/shift/TT: -0.001027 ns (at least 0), gnt2_ready to u_credit_engine.g_channel[2].u_grant_queue.r[0]$_SDFF_PP0_/D; 1 of 40988 endpoints miss, by 0.001027 ns in all

Setup was +63.0 ps at SS, the clock power 2.92 mW and the static drop 1.26%
at the workload's power. The project's clock checks failed on two counts.
Two clock pins came within 9 ps of the 60 ps slew limit at TT (a leaf gate
``ICGx4`` driving five buffers over 118 um, 51.3 ps, and a ``BUFx4`` on the
root's net driving three over 95 um, 50.9 ps), and the skew at SS was
69.7 ps against 60. The latest 409 sinks, up to 34 ps after the mean, are
registers of bit-loading lanes 0 to 3, where the tree builder spent skew on
the lane paths; the earliest are a few registers 25 to 36 ps ahead.

The grant inputs' paths had been sped up to meet the absolute 625 ps budget
in the shorter cycle, and in shift mode the tester drives them with no
minimum delay, against registers whose clock comes late there.

Fixes and trials
----------------

Each trial ran the clock tree stage to finish on the second layout's
placement, in a folder of its own.

=====  =========================================  ==========  ========  ===========  ===========
Trial  Change                                     Setup (ps,  Skew SS   Least slew   Utilization
                                                  flow)       (ps)      margin (ps)  at groute
=====  =========================================  ==========  ========  ===========  ===========
-      second layout as built                     +47.9       69.7      8.7          52.96%
t3     grant inputs 20 ps earlier in shift for    +14.6       -         -            52.97%
       hold repair
t4     t3 at 10 ps, weak drivers of long clock    +11.6       83.7      -            52.96%
       nets to ``ICGx5`` and ``BUFx12f``
t5     t4 with one size step, leaf nets more      -           -         -            53.04%,
       than 10 ps ahead of the mean delayed                                          stopped
t6     t4 with one size step                      +11.8       69.2      13.5         52.97%
=====  =========================================  ==========  ========  ===========  ===========

A margin on every tester input (the first try of t3) took 482 hold buffers
and the block to 53.03%, and the global route stage stopped it. On the
grant inputs alone, 20 ps cost their setup paths 33 ps, so the grade takes
10 ps. Sizing the root's own branch buffers up to ``BUFx12f`` (t4) moved the
registers that hang on the root, such as the BIST controller's, 16 ps
earlier, and the skew grew to 83.7 ps, so drivers now go one size up. A
delay buffer on every leaf net more than 10 ps ahead of the estimated mean
(t5) put 146 buffers in front of 2,376 clock pins, and the block reached
53.04% at global route and stopped. It would also have added clock power
where the grade has 0.01 mW left.

Trial t6 is the grade's flow. The weak-driver step sized three drivers (two
leaf gates to ``ICGx5``, the root's ``BUFx4`` to ``BUFx6f``), and the
global route stage's hold repair added 177 buffers with the grant inputs
10 ps earlier in shift mode. Its layout has 1,106 hold buffers, 2.8% SLVT
cells, 15,959 decap cells (78.7 pF) and 52.96% utilization. The skew at SS
stays at 69.2 ps (53.1 ps at TT, 47.4 ps at FF), with the port registers
within 36.8 ps of the mean. The tree builder spends the skew on lanes 0 to
3, and the two ways to take it back cost what the grade does not have: more
delay buffers took the block past the outline (t5), and a bound on the
builder cost the base about a fifth more clock and hold buffers in run r13.
The skew target is therefore open for the grade, with the figure of t6, as
the project's own row in ``signoff/pending``.

Sign-off's slack, power, placement and clocks checks passed on t6 and
renewed the grade's rows of ``runs/signoff.csv`` (``--record``):

============================  ====================  ====================
Figure                        Second layout         t6
============================  ====================  ====================
setup slack at SS             +63.0 ps              +31.1 ps
hold slack, worst             -4.7 ps (shift, SS)   +7.9 ps
clock power at full load      2.92 mW               2.93 mW (2.926)
sign-off clock skew           63.6 ps               63.1 ps
full-load power               71.78 mW              71.77 mW
cell area                     8,642.8 um2           8,646.5 um2
============================  ====================  ====================

The grant inputs' hold margin cost 32 ps of setup at sign-off and leaves
the clock power 0.004 mW under its 2.93 mW target.

What was not run: a bound on the tree builder for the grade itself, and any
change of the builder's own settings.
