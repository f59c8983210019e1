r15: stuck-at patterns of the shipping netlists, three attempts
===============================================================

The fault simulator (``scripts/fault_sim.py``) ran on the final netlists of
release 1.5 (run s08), which release 1.6 rebuilds byte for byte: the 800 MHz
ECO layout and the 900 MHz grade. Each has 419,680 stuck-at faults on the
logic pins of its 47,503 or 48,034 standard cells. Every run used seed 1,
and the figures repeat at any number of processes.

Flush
-----

The first version judged the flush by the first changed cycle alone and
passed 56,088 of the 99,406 faults that can change the shift. The
reviewer's cases (design review F1 to F3) showed why: a stopped clock first
changes the upstream register of its group, and early in the first load a
gate's enable is unknown, so the first change is often to unknown. Two more
rules, a held register and a lone register, brought the flush to 90,010 on
the ECO netlist. The held-register rule counted a register whose clock the
fault stops as detected, since its one value meets both values of the
flush at the scan output. The gate-level cross-check of run s09 refused it:
from the unknown start the stopped register stays unknown in simulation, so
no replay shows a value there. From commit 3ea51ad those faults form the
not detected class clock stopped, and the figures below are of that commit
(the capture patterns are the same, because these faults never reached the
capture steps):

==========================  =======
Rule                        Faults
==========================  =======
first change                56,088
lone register               2,939
not detected, clock         30,983
stopped
not detected, scan path     9,396
==========================  =======

Of the 9,396, 7,560 are a register's ``SE`` stuck at 0. In 5,735 of them
the register's own output (2,203) or that of a later register on its chain
(3,532) reaches its data input, so its next state in the faulty circuit
depends on faulty state and no rule applies. In the other 1,825 the data
input never takes a known value opposite to the scan input in any flush
cycle, and they were not examined further. 431 are clock gates' ``SE`` stuck at 0, and
the remaining 1,405 sit on the ``scan_en`` tree and the links, where the
shift stops on whole chains and every register stays unknown.

Attempts
--------

The three attempts on the ECO netlist add one well-founded step each. All
three carry the same flush.

==========================  ============  ============  ============
Figure                      1: random     2: + aimed    3: + reset
                            with gate     patterns      captures
                            loads
==========================  ============  ============  ============
detected by the flush       59,027        59,027        59,027
detected by a pattern       234,092       254,172       262,891
untestable, redundant       0             1,514         1,685
not detected, clock         30,983        30,983        30,983
stopped
not detected, macro inputs  (not sorted)  6,092         6,092
not detected, macro         (not sorted)  13,435        10,258
outputs
not detected, test setup    (not sorted)  530           176
not detected, aborted       -             240           246
not detected, not targeted  79,584        37,693        32,328
patterns                    1,777         2,145         2,247
test coverage               70.96%        76.10%        78.25%
fault coverage              69.84%        74.63%        76.71%
==========================  ============  ============  ============

The runs of the attempts counted the stopped clocks as detected (by the
held-register rule), and the table moves those 30,983 faults to their
class; no other figure changes with it. Compaction, added after these
runs, keeps 1,902 of attempt 3's 2,247 patterns with the same coverage.

Attempt 1 draws random loads and inputs with the loads that open the 327 of
342 rarely open clock gates that a proof could open. Before the gate loads
were found from the cone of the gate's pulse alone, they fixed the data
registers behind the gate too, so the 256 queue configuration gates always
loaded ones, and 5,599 data-pin faults of those registers were missed. With
the pulse cone only, that group is detected.

Attempt 2 adds aimed patterns. 4,096 faults are queried in the seeded order
(512 at a time, eight processes, about two minutes a round on the shared
machine). About one query in four is answered. The answers, merged and
filled at random, detect far more than their targets: the first round's 203
answers took the undetected faults from 64,077 to 53,019, because an answer
sets whole cones of registers and gate enables that random fill rarely
reaches.

Attempt 3 adds captures that hold a reset low (one in sixteen for each
reset), as the reviewer proposed (design review F4). The faults on the
``core_rst`` and ``ring_rst`` trees at their inactive value are then
detected, and 2.15 points of test coverage return.

A fourth idea, captures with ``bist_mode`` at 1 to step the memory BIST
controller, was tried with random patterns alone and left 70,587 faults
against 70,169 without it, so it was dropped.

Limits
------

The test coverage stays under the 98% target. What limits it, on the ECO
netlist after attempt 3 (undetected faults by the unit of the first
register, macro or port that they reach):

==========================  ==================================  =======
Cause                       Largest units                       Faults
==========================  ==================================  =======
not targeted                memory BIST controller, capacity    32,328
                            engine, credit engine, capacity
                            store
clock stopped               every unit, the clock pins and      30,983
                            gates of the chains' registers
macro outputs               capacity engine and its lanes,      10,258
                            memory BIST, credit engine,
                            steering
scan path                   queue configuration, capacity       9,396
                            engine, its lanes
macro inputs                lanes 0 and 1, capacity store,      6,092
                            allowance and granted macros
==========================  ==================================  =======

The macro classes (16,350 faults, 3.9% of all) need a test change: a bypass
of each macro in test mode that passes its write data to its read data
would make the read data known and the address, data and enable logic
observable. The not targeted faults are the ones that the query budget
did not reach. A larger budget detects more of them at about 1,000 faults
for each 512 queries in the last rounds, so the budget, not the design,
bounds that part.

Not run
-------

The gate-level cross-check and the STIL read-back of these runs are in run
s09. The 900 MHz grade's attempts were not run separately; run s09 gives
its figures with the steps of attempt 3.
