s09: release 1.6
================

A fresh clone of commit 795fb5c, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` (247 minutes): the
800 MHz base with its views, its metal-only ECO and views, and beside them
the 900 MHz grade with its views; the stuck-at fault simulation of the two
shipping netlists beside the sign-off runs, then their STIL read-back and
cross-check; the sign-off command's whole run with the release bars on each
of the three configurations, one after another, each followed by the
project's own checks and the floorplan check on its layout, the ECO
equivalence run and the grade's abstract comparison. The three DEFs are
byte-identical to release 1.5's (run s08), so the layouts, and every
figure of run s08 that comes from them, are unchanged.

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
on the ECO layout (``make eco-own-checks eco-check-floorplan eco-equiv``)::

  check_scan_capture: PASS 203195 bits compared in 16 patterns, 0 mismatches, 3605 unknown, 0 load faults, 53 s
  check_power_ratio: PASS idle 7.4% (limit 15%), quarter load 33.5% (limit 40%) of 6.789 mW at full load
  check_clock_power: PASS clock power at full load 2.581 mW (limit 2.6 mW)
  check_hold_buffers: PASS 1487 hold buffers, 111 of them on shift paths (limit 1736)
  check_ir_drop: PASS worst drop 1.40% of the supply at 1.25 times full-load power (limit 3.0%)
  check_test_coverage: FAIL test coverage 85.78% (target 98%), fault coverage 84.09%, 1902 patterns
  own-checks: failed: none; open, on the pending list: test-coverage
  13 passed, 1 open, 0 failed
  16 passed, 0 failed
  eco_equiv: PASS, the netlists differ at exactly u_steering.r[37]$_SDFFE_PP0P_

The coverage check read the release commit's classes (stopped clocks
counted as detected). With commit 3ea51ad's classes the figure is 78.25%,
and the check stays open on the pending list either way. The base passed
13 of 13 own checks (clock power 2.591 mW, 1,487 hold buffers) and 16 of 16
floorplan items.

The grade's own checks, floorplan check and abstract comparison (``make
GRADE=900 own-checks check-floorplan check-abstract``)::

  check_clock_skew: FAIL skew 69.2 ps (limit 60), port registers within 36.8 ps of the mean (limit 50), over: skew at slow
  check_clock_power: PASS clock power at full load 2.925 mW (limit 2.93 mW)
  check_hold_buffers: PASS 1106 hold buffers, 29 of them on shift paths (limit 1859)
  check_test_coverage: FAIL test coverage 85.07% (target 98%), fault coverage 83.36%, 1729 patterns
  own-checks: failed: none; open, on the pending list: clock-skew test-coverage
  12 passed, 2 open, 0 failed
  16 passed, 0 failed
  check_abstract: PASS build/jacamar_dsra_900/views/jacamar_dsra.lef has the outline and pins of views/jacamar_dsra.lef

Every step of the script ended with status 0 but the pattern checks
(status 2), so ``make signoff`` failed. The layout figures (slack, hold,
cells, power, IR, clocks) are those of run s08, from the same DEFs, and
the record check passed 26 of 26 on each configuration.

Stuck-at patterns
-----------------

Every fault of each netlist was simulated (no sample, so no interval), with
seed 1 at six processes. The ECO netlist's figures equal those of attempt 3
of run r15 with compaction, which ran at eight processes, so they repeat.
The release commit counted a fault that stops a register's clock as
detected by the flush (the held-register rule), and the cross-check refused
that (below). Commit 3ea51ad moved those faults to the not detected class
clock stopped; the table gives the classes of that commit. The flush of
the fault simulation at that commit, on the s09 netlists, gives exactly
30,983 and 31,039 such faults (56,088 + 2,939 and 57,503 + 2,117 detected by
the first-change and lone-register rules), and the capture steps never see
them, so the other classes and the patterns are those of s09.

=====================================  ================  ================
Class                                  800 MHz (ECO)     900 MHz grade
=====================================  ================  ================
faults (Liberty pins, uncollapsed)     419,680           425,720
detected by the flush                  59,027            59,620
detected by a capture pattern          262,891           264,229
untestable, tied                       2,456             2,482
untestable, unused                     4,142             4,236
untestable, redundant                  1,685             1,844
not detected, clock stopped            30,983            31,039
not detected, scan path                9,396             8,979
not detected, macro inputs             6,092             6,110
not detected, macro outputs            10,258            11,007
not detected, test setup               176               135
not detected, aborted                  246               200
not detected, not targeted             32,328            35,839
fault coverage                         76.71%            76.07%
test coverage (target 98%)             78.25%            77.63%
as released (stopped clocks detected)  84.09%, 85.78%    83.36%, 85.07%
patterns after the flush               1,902 (1,508      1,729 (1,350
                                       random, 394       random, 379
                                       aimed)            aimed)
patterns before compaction             2,247             1,934
test cycles at 100 MHz                 1,541,146         1,401,189
test time                              15.41 ms          14.01 ms
fault simulation time                  24 min            27 min
=====================================  ================  ================

Every answer of the solver detected its target fault in simulation (0 of
each netlist's answers did not), so the query encoding and the simulator
agree. The largest groups of undetected faults, by the unit of the first
register, macro or port that they reach:

==========================================  ==============  ==============
Class and unit                              800 MHz (ECO)   900 MHz grade
==========================================  ==============  ==============
clock stopped, the chains' clock pins and    30,983          31,039
the tree above them
not targeted, memory BIST controller        9,947           10,056
not targeted, capacity engine               9,574           9,900
not targeted, credit engine                 5,987           8,880
scan path, queue configuration              3,011           3,003
macro outputs, capacity engine              2,153           2,662
not targeted, capacity store                2,045           2,085
scan path, capacity engine                  1,889           2,203
macro inputs, bit-loading lane 0            1,538           1,724
macro outputs, memory BIST controller       1,164           1,041
macro outputs, steering                     1,133           1,166
==========================================  ==============  ==============

The macro classes need a test change to reach: a bypass of each macro in
test mode that passes its write data and address to its read data. The
not targeted faults lie beyond the query budget, and their causes were not
examined further. The scan path faults
are mostly a register's scan enable stuck at 0 whose data input sees its
own output or that of a later register on its chain (run r15).

Read-back and cross-check
-------------------------

Both STIL files were read back in the gate-level simulator on their final
netlists with zero delay, every vector applied and every strobe compared.
The release script reads the grade's file only after the ECO's
cross-check, which failed, so the grade's read-back ran by hand in the same
clone (``make GRADE=900 patterns check-patterns``):

====================================  ==================  ==================
Read-back                             800 MHz (ECO)       900 MHz grade
====================================  ==================  ==================
cycles                                1,541,146           1,401,189
strobes compared                      24,069,218          21,853,679
mismatches, unknown where 0/1 due     0, 0                0, 0
time                                  28 min (4 threads)  20 min (4 threads)
====================================  ==================  ==================

The ECO netlist's cross-check (85 detected and 15 not detected faults,
seed 1, six replays side by side) failed::

  cross_check: line 418192: u_update_decoder.r[26]$_SDFF_PP0_/CLK stuck-at-0 is detected (detected_flush) by the fault simulator, and the replay gives no mismatch, 2898215 unknown
  cross_check: line 354174: u_credit_engine.r[504]$_SDFF_PP1_/SE stuck-at-0 is not detected (scan_path) by the fault simulator, whose flush rules cannot prove it, and the replay shows it (p3, load_unload cycle 737); it stays counted as not detected
  cross_check: FAIL 93 of 100 faults agree, 5 disagree, 1 scan path faults counted not detected show in the replay, 1 replays did not finish, 7939 s

79 detected faults gave a mismatch and 14 not detected faults gave none.
The five that disagree are all stopped clocks (four register clock pins and
``clockgate$_421`` output stuck), which the held-register rule counted as
detected and the replay, started unknown, shows only as unknown. The one
that did not finish is a sixth (``u_credit_engine.u_queue_config.r[1064]``
clock stuck at 1), whose replay was stopped by hand after 78 minutes so
that the release run could end: the check's time-out, 300 s plus one
second for each 100 cycles, would have let it run 4.4 hours. The replay
had not hung. With that clock stuck the gate-level run carries unknowns
through much of the block and ran at 50 to 100 cycles a second, alone on
one CPU, against about 2,000 for a fault-free replay, so it would have
needed five hours or more and hit the time-out. A draw that takes such a
fault cannot finish in a release run, which the next cross-check must
allow for. Commit
3ea51ad makes all six not detected (clock stopped), against which the five
replays agree. A fresh draw against the corrected list was not replayed in
this session, and the grade's cross-check did not run, because the
release script runs it after the ECO's, which failed. Both stay open.


Not run in this release run: ``make own-checks-bad``, ``make
views-check-bad``, the ECO's bad equivalence case, ``make check-patterns-bad``
and ``make cross-check-bad`` (the refusals of bad inputs; CI covers the
fault simulator's and the coverage check's).
