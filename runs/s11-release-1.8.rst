s11: release 1.8
================

A fresh clone of commit bf356e3, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release`` (173 minutes). The three
layouts were built side by side, and their DEFs are byte-identical to the
development layouts of run r17 (sha256 694c096a... for the base, 6b2d836b...
for the hand-off, a6a2e553... for the grade). The base's DEF is also the
same as one built from release 1.7's inputs (commit 467c581) beside run
r17, so the base did not move.

The base's sign-off failed one item. The crossing entry that engineering
change 2 needs, for the synchronized ring reset's path into the core's
request synchronizer, stood in the settings that all three configurations
share, and the base has no such path:

::

  FAIL  crossings    14 of 15 items passed, 463 s
        fail reset/u_ring_reset_sync.r[1]: u_ring_reset_sync.r[1], u_config_regs.u_request_sync.*:
             matches no crossing that an earlier entry has not taken

Commit de674b5 moved the entry into the hand-off's and the grade's
configurations. The crossings check alone then passed on the base's and the
hand-off's layouts, and the base's whole sign-off run with the release bars, from a clone of
de674b5 with ``build/`` linked to this run's build folder (``signoff run
signoff/jacamar_dsra.toml --release -j 3 --out
build/signoff/jacamar_dsra.rerun``), ended in SIGNOFF PASS, 31 passed; frozen, antenna and levels N/A; record 26/26.

====================================  ==============================================
Configuration                         Verdict
====================================  ==============================================
``signoff/jacamar_dsra.toml``         SIGNOFF FAIL at bf356e3, 30 passed, crossings
                                      failed (14 of 15); record 26/26. At de674b5:
                                      SIGNOFF PASS, 31 passed; frozen, antenna and levels N/A; record 26/26
``signoff/jacamar_dsra_eco1.toml``    SIGNOFF PASS, 31 passed; frozen, antenna and
                                      levels N/A; record 26/26
``signoff/jacamar_dsra_900.toml``     SIGNOFF PASS, 31 passed; frozen, antenna and
                                      levels N/A; record 26/26
====================================  ==============================================

Every other step of the script ended with status 0; ``make signoff`` exited
with 2 because of the base's verdict. After the run began, two files of the
release clone were changed for the hand-off pages (the recipe of ``make
eco-handoff-docs``, which now draws the layout picture first, and a column
label of the coverage table), and those pages were made in the clone after
the run. No step of the run used them.

The project's own checks on the hand-off, with its floorplan check and the
IR drop check after its sign-off run::

  check_clock_skew: PASS skew 52.1 ps (limit 60), port registers within 20.2 ps of the mean (limit 50)
  check_clock_power: PASS clock power at full load 2.571 mW (limit 2.6 mW)
  check_hold_buffers: PASS 1207 hold buffers, 97 of them on shift paths (limit 1736)
  check_test_coverage: FAIL test coverage 91.52% (target 98%), fault coverage 86.84%, 2502 patterns
  own-checks: failed: none; open, on the pending list: test-coverage
  12 passed, 1 open, 0 failed
  16 passed, 0 failed
  check_ir_drop: PASS worst drop 1.40% of the supply at 1.25 times full-load power (limit 3.0%)

The grade's, with its floorplan check, abstract comparison and IR drop
check::

  check_clock_slew: FAIL 12 clock pins within 10 ps of their slew limit or over it in 9 mode and corner pairs, worst margin 1.5 ps
  check_clock_skew: PASS skew 55.4 ps (limit 60), port registers within 27.0 ps of the mean (limit 50)
  check_clock_power: FAIL clock power at full load 2.996 mW (limit 2.93 mW)
  check_hold_buffers: PASS 1209 hold buffers, 25 of them on shift paths (limit 1859)
  check_test_coverage: FAIL test coverage 91.27% (target 98%), fault coverage 85.89%, 2615 patterns
  own-checks: failed: none; open, on the pending list: clock-slew clock-power test-coverage
  10 passed, 3 open, 0 failed
  16 passed, 0 failed
  check_abstract: PASS build/jacamar_dsra_900/views/jacamar_dsra.lef has the outline and pins of views/jacamar_dsra.lef
  check_ir_drop: PASS worst drop 1.57% of the supply at 1.25 times full-load power (limit 3.0%)

The base passed 13 of 13 own checks (clock power 2.591 mW, 1,487 hold
buffers, IR drop 1.46%) and its floorplan check 16 of 16, as in release
1.7. The bad-input cases that need a whole build were each refused
(``own-checks-bad`` 13 of 13, ``views-check-bad`` 5 of 5, the reset output
proof's three bad units, and on the hand-off's patterns a flipped STIL bit
and the cross-check's three planted errors).

Stuck-at coverage
-----------------

The fault simulation ran at six processes on each shipping netlist (48 and
58 minutes), then the STIL read-back and the cross-check of 100 faults
drawn by class with seed 1:

======================================  ================  ================
Figure                                  800 MHz hand-off  900 MHz grade
======================================  ================  ================
stuck-at faults, uncollapsed            419,794           427,136
detected by the flush                   64,134            63,567
detected by the chain test              30,974            31,362
detected by a capture pattern           269,462           271,949
untestable (tied, unused, redundant)    2,482 / 4,180 /   2,483 / 4,220 /
                                        14,767            18,452
macro inputs / outputs                  6,096 / 16,893    6,162 / 17,002
test setup                              1,470             1,555
scan path, unproven                     4,193             5,262
aborted queries                         5,143             5,122
fault coverage                          86.84%            85.89%
test coverage (target 98%)              91.52%            91.27%
bound of the design as built            93.86%            93.85%
patterns after the flush                2,502             2,615
test time at 100 MHz shift              20.27 ms          21.18 ms
STIL read-back                          0 mismatches in   0 mismatches in
                                        31,610,418        33,089,111
                                        strobes           strobes
cross-check                             PASS, 99 of 100   PASS, 99 of 100
                                        agree, 1 scan     agree, 1 scan
                                        path fault shown  path fault shown
cross-check time                        68 min            59 min
======================================  ================  ================

Against release 1.7's netlists (91.50% and 91.63%, run s10) the hand-off
gains a little and the grade loses a little. The grade's new netlist has
1,416 more faults, 280 more counted redundant and 1,046 more unproven scan
path faults (5,262 against 4,216).
Both coverage rows stay open in ``signoff/pending`` with the new figures.

Not run or not checked
----------------------

- The hand-off's and the grade's sign-off ran at commit bf356e3, whose
  configurations hold the crossing entry in the shared settings. Commit
  de674b5 holds the same entries in each configuration, so the checks that
  they feed are the same, but those two sign-off runs were not repeated at
  de674b5.
- The gated outputs follow a reset pin through the synchronizer's
  asynchronous clear and one gate. The bench and the proof check that with
  zero delay, and the routed delay of that path was not read.
- The bench does not drop a pin exactly on an edge, both pins at once at an
  offset, or check the two edges of the synchronized release.
