s10: release 1.7
================

A fresh clone of commit 275b2f2, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` (171 minutes). The script
now runs three lanes side by side after the builds: the sign-off command's
whole run with the release bars on the three configurations one after
another, each followed by the IR drop check on its maps; a test lane with
the fault simulation of each shipping netlist, then its STIL read-back and
cross-check, and the pattern checks' bad-input cases on the ECO's patterns;
and an own-check lane with the base's own and floorplan checks, the
bad-input cases that need a whole build, then the ECO's and the grade's
checks once their coverage is known. The three DEFs are byte-identical to
release 1.6's (run s09), so the layouts, and every figure of runs s08 and
s09 that comes from them, are unchanged. Every step of the script ended
with status 0, and ``make signoff`` passed.

====================================  ==============================================
Configuration                         Verdict
====================================  ==============================================
``signoff/jacamar_dsra.toml``         SIGNOFF PASS, 31 passed; frozen, antenna and
                                      levels N/A; record 26/26
``signoff/jacamar_dsra_eco1.toml``    SIGNOFF PASS, 32 passed, frozen 7/7; antenna
                                      and levels N/A; record 26/26
``signoff/jacamar_dsra_900.toml``     SIGNOFF PASS, 31 passed; frozen, antenna and
                                      levels N/A; record 26/26
====================================  ==============================================

The project's own checks, the floorplan check and the ECO equivalence run
on the ECO layout, with the IR drop check after its sign-off run::

  check_clock_power: PASS clock power at full load 2.581 mW (limit 2.6 mW)
  check_hold_buffers: PASS 1487 hold buffers, 111 of them on shift paths (limit 1736)
  check_test_coverage: FAIL test coverage 91.50% (target 98%), fault coverage 86.78%, 2632 patterns
  own-checks: failed: none; open, on the pending list: test-coverage
  12 passed, 1 open, 0 failed
  16 passed, 0 failed
  eco_equiv: PASS, the netlists differ at exactly u_steering.r[37]$_SDFFE_PP0P_
  check_ir_drop: PASS worst drop 1.40% of the supply at 1.25 times full-load power (limit 3.0%)

The grade's, with its abstract comparison::

  check_clock_skew: FAIL skew 69.2 ps (limit 60), port registers within 36.8 ps of the mean (limit 50), over: skew at slow
  check_clock_power: PASS clock power at full load 2.925 mW (limit 2.93 mW)
  check_hold_buffers: PASS 1106 hold buffers, 29 of them on shift paths (limit 1859)
  check_test_coverage: FAIL test coverage 91.63% (target 98%), fault coverage 86.28%, 2672 patterns
  own-checks: failed: none; open, on the pending list: clock-skew test-coverage
  11 passed, 2 open, 0 failed
  16 passed, 0 failed
  check_abstract: PASS build/jacamar_dsra_900/views/jacamar_dsra.lef has the outline and pins of views/jacamar_dsra.lef
  check_ir_drop: PASS worst drop 1.57% of the supply at 1.25 times full-load power (limit 3.0%)

So the ECO passed 13 of 14 own checks with the test coverage open, the
grade 12 of 14 with its clock skew and test coverage open, and the base
13 of 13 (clock power 2.591 mW, 1,487 hold buffers, IR drop 1.46%). The
floorplan check passed 16 of 16 items on each layout. The figures of the
layouts (slack, hold, cells, power, clocks) are those of run s08.

Stuck-at coverage
-----------------

Every fault of each netlist was simulated at six processes with seed 1
(no sample, so no interval). The fault simulation of the ECO netlist
repeats exactly: a development run on release 1.6's netlist at the same
commit gave the same fault list and the same patterns. The flush decided
99,406 faults of the ECO netlist that can change the shift (99,638 on the
grade): 56,088 by first change and 2,939 by lone register (57,503 and
2,117), 30,983 by the chain test's held element (31,039), and stepping the
faulty circuit through the setup and the flush showed 4,892 of the 9,396
left (4,763 of 8,979). The aimed step sent 33,203 queries (36,213), and
8,381 faults (8,497) took the verdict of an equivalent fault's query. Every
answer of the solver detected its target in simulation.

=====================================  ================  ================
Class                                  800 MHz (ECO)     900 MHz grade
=====================================  ================  ================
faults (Liberty pins, uncollapsed)     419,680           425,720
detected by the flush                  63,919            64,383
detected by the chain test             30,983            31,039
detected by a capture pattern          269,290           271,874
untestable, tied                       2,456             2,482
untestable, unused                     4,142             4,236
untestable, redundant                  15,054            18,172
not detected, scan path                4,504             4,216
not detected, macro inputs             6,092             6,110
not detected, macro outputs            16,784            17,127
not detected, test setup               1,526             1,530
not detected, aborted                  4,930             4,551
fault coverage                         86.78%            86.28%
test coverage (target 98%)             91.50%            91.63%
bound of the design as built           93.87%            93.82%
patterns after the flush               2,632 (1,035      2,672 (978
                                       random, 1,597     random, 1,694
                                       aimed)            aimed)
patterns before compaction             3,485             3,286
test cycles at 100 MHz                 2,131,716         2,164,076
test time                              21.32 ms          21.64 ms
fault simulation time                  51 min            58 min
=====================================  ================  ================

The bound counts every fault but the macro classes and test setup as
detectable. Against release 1.6 (run s09, 78.25% and 77.63% with its
corrected classes), the chain test counts the 30,983 (31,039) faults that
were not detected as clock stopped, the queries of the 32,328 (35,839)
faults that were not targeted add aimed patterns and move 13,369 (16,328)
faults to redundant, and the stepped scan path faults add 4,892 (4,763).
The aimed patterns raise the test time from 15.41 and 14.01 ms.

The largest groups of undetected faults, by the unit of the first register,
macro or port that they reach:

==========================================  ==============  ==============
Class and unit                              800 MHz (ECO)   900 MHz grade
==========================================  ==============  ==============
macro outputs, memory BIST controller       10,722          10,719
aborted, credit engine                      1,703           1,562
macro inputs, bit-loading lane 0            1,538           1,724
macro outputs, steering                     1,456           1,448
aborted, capacity store                     1,260           1,299
macro inputs, bit-loading lane 1            1,168           928
macro inputs, capacity store                942             932
macro inputs, credit allowance              882             790
scan path, queue configuration              -               946
==========================================  ==============  ==============

The memory BIST controller's data path is observed only through the macros'
read data, which is unknown in test mode, so the macro bypass of run r16
would reach most of it.

Read-back and cross-check
-------------------------

Both STIL files were read back in the gate-level simulator on their final
netlists with zero delay, every vector applied and every strobe compared:

====================================  ==================  ==================
Read-back                             800 MHz (ECO)       900 MHz grade
====================================  ==================  ==================
cycles                                2,131,716           2,164,076
strobes compared                      33,290,999          33,768,706
mismatches, unknown where 0/1 due     0, 0                0, 0
time                                  25 min (4 threads)  26 min (4 threads)
====================================  ==================  ==================

The cross-check drew 100 faults of each netlist by class (seed 1, four
replays side by side) and passed on both::

  cross_check: PASS 99 of 100 faults agree, 0 disagree, 1 scan path faults counted not detected show in the replay, 0 did not finish, 4297 s
  cross_check: PASS 99 of 100 faults agree, 0 disagree, 1 scan path faults counted not detected show in the replay, 0 did not finish, 3256 s

=======================  =====================  =====================
Class                    800 MHz (ECO): drawn,  900 MHz grade: drawn,
                         agreed, replay time    agreed, replay time
=======================  =====================  =====================
detected by the flush    16, 16, 34 s           16, 16, 53 s
detected by the chain    8, 8 (24 replays),     8, 8 (24 replays),
test                     52 s                   86 s
detected by a pattern    68, 68, 8,039 s        68, 68, 4,078 s
scan path                1, 0 (1 shown), 6 s    1, 0 (1 shown), 4 s
macro inputs             1, 1, 1,021 s          1, 1, 964 s
macro outputs            4, 4, 4,354 s          4, 4, 3,881 s
test setup               1, 1, 1,128 s          1, 1, 971 s
aborted                  1, 1, 1,018 s          1, 1, 1,034 s
untestable               0 (not drawn)          0 (not drawn)
whole check              72 min                 54 min
=======================  =====================  =====================

Each chain-test fault gave a mismatch from all 0, all 1 and the seeded
draw, and the fault-free netlist gave none from each of them. Every other
detected fault gave a mismatch from the unknown start, and every drawn not
detected fault gave none through every pattern, except one scan path fault
on each netlist, which the replay shows and which stays counted as not
detected (the stated exception)::

  cross_check: line 334700: u_capacity_engine.r[853]$_SDFF_PP0_/SE stuck-at-0 is not detected (scan_path) by the fault simulator, whose flush rules cannot prove it, and the replay shows it (p2, load_unload cycle 594, first in 0); it stays counted as not detected
  cross_check: line 354700: u_credit_engine.g_channel[2].u_grant_queue.r[24]$_SDFFE_PP0P_/SE stuck-at-0 is not detected (scan_path) by the fault simulator, whose flush rules cannot prove it, and the replay shows it (p1, capture cycle 0, first in 0); it stays counted as not detected

Before the release run, seven faults that only the stepping through the
setup and the flush detects on the ECO netlist (three register ``SE`` pins
stuck at 0, two ``scan_en`` buffers and both pins of ``scan_en``'s input
buffer ``input172`` stuck at 0) were replayed from the unknown start on
release 1.6's netlist with these patterns, and each gave a mismatch in the
flush.


Bad-input cases
---------------

Every bad-input case that needs a whole build ran in this release run, in
the release clone. ``make own-checks-bad`` (13 of 13 checks refused their
bad inputs), ``make views-check-bad`` (5 of 5 cases refused) and ``make
eco-equiv-bad`` (a wrong register named, refused) ran in the own-check
lane, and ``make eco-bad-cases`` (``check-patterns-bad`` and the three
planted errors of ``cross-check-bad`` on the ECO's patterns) in the test
lane. The check of the patterns refused a STIL file with one expected bit
flipped (1 mismatch in 33,290,999 strobes), and the cross-check refused
each planted error: a capture-pattern detection listed as a chain-test
detection gave no mismatch from start 0, 1 or the seeded draw
(``_53046_/Y`` stuck at 0), an unused pin's fault listed as a flush
detection gave none from the unknown start (``spare_10_OAI21x1_0/Y`` stuck
at 1), and a pattern detection listed as not detected gave one in pattern
5 (``_54105_/C1`` stuck at 1). CI runs the fault simulator's hand-judged case with its
three planted errors and the coverage check's refusal.

Notes
-----

The fault simulator of this commit was run on release 1.6's netlists before
the release run (a development run at six processes on the ECO netlist,
which this run repeated exactly, and on the grade's netlist as far as the
aimed step). A review of the held-element rule before the fault simulator
took it gave findings F10 to F15 (design review, section Review of the
held-element rule). Two of them
behave in this run otherwise than the review rows first said: the fix of
F15 does not reach ``scan_lockup_15`` ``CLK`` stuck at 0, which stays
untestable (redundant), and the four faults of F12 are counted by the chain
test. Both are one or a few faults of each netlist, and the chapter
Manufacturing test and the review now say what the simulator does. The
macro bypass of run r16 was not simulated with this commit's fault
simulator, so its expected coverage with these classes is an estimate.

CI
--

After the release run, with nothing else on the machine, ``make ci`` in a
fresh clone of commit 6762ad2 with an empty ``HOME`` passed 17 of 17 steps
in 347 s. The steps now run in three lanes side by side, each step timed:

=========================================  =========  ===================
Lane and steps                             Time       Longest step
=========================================  =========  ===================
layout (synthesis to the floorplan and     325 s      early, 189 s
abstract checks)
sign-off's RTL checks, base and ECO        346 s      ci-signoff, 297 s
small cases and the grade's early run      293 s      grade-early, 281 s
=========================================  =========  ===================

Release 1.6's CI ran the same 17 steps one after another in 26.0 minutes
under load. The shared rule of the bad-input cases now prints the name of
its own target (``cross-check-bad: refused, as it must``).
