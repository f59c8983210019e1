r16: macro bypass for manufacturing test, a trial
=================================================

About 16,000 stuck-at faults of each shipping netlist stay undetected
because they reach only the macros' input pins (class macro inputs) or sit
where the macros' read data, unknown in test mode, masks every register
that they reach (class macro outputs). Run r16 tried a bypass of every
macro in test mode on both grades, through placement and on to the global
route stage's utilization check, and measured its cost and the coverage
that it gives. The change is a trial and stays out of the RTL.
``runs/r16-macro-bypass.patch`` holds it as a patch against commit c5861ae,
so that ``git apply`` makes it again.

Bypass
------

While ``test_mode`` is 1, each wrapper's read data comes from the bypass
and not from the macro, which stays disabled as before. The bypass carries
the write data after the BIST multiplexer, with the chip enable, the write
enable and the address folded into its lowest bits by exclusive OR. The
enables are taken before the test-mode gate, so their logic is observed
too. In functional and BIST mode the read data is the macro's own, and the
BIST compares it after the multiplexer.

=======================  ======  =========  ====================================  =========
Wrapper                  Macros  Read bits  Folded into the low bits              Register
=======================  ======  =========  ====================================  =========
SRAM 256 x 128           6       128        chip enable, write enable, address    none
                                            (10 bits)
SRAM 256 x 64            4       64         the same (10 bits)                    none
SRAM 128 x 64            1       64         the same (9 bits)                     none
register file 128 x 64   2       64         read enable and address, write        64 bits
                                            enable and address (16 bits)
=======================  ======  =========  ====================================  =========

A capture pattern has one capture cycle. A combinational bypass uses it
fully: the loaded registers drive the write side, the fold and the
multiplexer pass the values on, and the registers behind the read data
capture them at the same edge, so both the write-side logic and the
read-side logic are tested by one capture. The SRAM bypasses therefore have
no register. A register that only imitated the macro's one-cycle read
latency would add nothing unless it were on the chains, and on the chains
it would cost a scan flop per read bit.

The register file bypass does need a register. The credit engine computes
the granted macro's write data from its read data in the same cycle (the
credit loop), so a combinational bypass would close a loop through it. The
register, like every register of the block, becomes a scan flop on the
chains. The shift loads it, so it controls the read data in the capture,
and the capture stores the folded write side in it, which the unload
observes.

Two forms of that register were built. In the first, the bypass bits load
under ``test_mode`` on the wrapper's own clock. Synthesis keeps a
multiplexer for a load enable that case analysis holds constant, so the
128 bits took every edge of the credit engine's clock in functional use,
where the ECO layout of run s09 has 2.581 mW of clock power against a
target of 2.6 mW. In the second, which the patch holds, the wrapper's
registers sit behind a clock gate of their own that opens in BIST, in test
mode and in reset. With that gate, synthesis gave 1,441 bits of the
capacity engine's register no leaf gate (387 leaf gates against 428 in
release 1.6), in each of three ways of writing it. The first form kept 430
leaf gates. The figures below are of the second form unless the text says
otherwise.

All 12 runs of the bench passed on both forms, and the workload, BIST and
error runs passed on the 900 MHz grade's patched RTL and bench. The bench
holds ``test_mode`` at 0, so these runs check that the function is
unchanged and do not exercise the bypass.

Cost
----

``make place`` and ``make GRADE=900 place`` built both grades in the
trial's own build folder, and ``make groute`` took them on until the global
route stage stopped at its utilization check, as intended:

::

  groute: utilization 53.35% of the core
  Error: global_route.tcl, 76 groute: the cells fill 53.35% of the core, over the 53% of the outline
  groute: utilization 53.62% of the core
  Error: global_route.tcl, 76 groute: the cells fill 53.62% of the core, over the 53% of the outline

The unchanged figures are release 1.6's layouts of run s09, whose flow
scripts are those of commit c5861ae. Utilization is the area of the
standard cells, taps and macros over the core (244.08 x 162.00 um,
39,541 um2), as in the project's utilization check and the global route
stage. Decap cells count as fill and are left out. They are placed only
after global routing, so neither layout has any at these stages. Cell
counts and areas are the standard cells of the placed DEF, taps left out.

====================================  ===========  ===========  ===========  ===========
Figure                                800 MHz,     800 MHz,     900 MHz,     900 MHz,
                                      run s09      run r16      run s09      run r16
====================================  ===========  ===========  ===========  ===========
cells after synthesis                 39,137       41,545       40,556       42,655
leaf clock gates after synthesis      428          387          428          387
cells at placement                    45,106       47,855       45,906       49,427
cells added                                        +2,749                    +3,521
cell area at placement (um2)          8,271.1      8,533.8      8,388.7      8,670.2
cell area added (um2)                              +262.7                    +281.5
                                                   (+3.2%)                   (+3.4%)
registers                             12,973       13,101       12,973       13,101
utilization at placement              52.0%        52.7%        52.3%        53.0%
hold buffers, clock tree and global   1,492        1,308        1,116        1,028
route stages
utilization at global route           52.72%       53.35%       52.97%       53.62%
cell area at global route (um2)       8,549.7      8,798.8      8,648.6      8,905.6
====================================  ===========  ===========  ===========  ===========

The 128 register bits take 46.7 um2. The rest is the multiplexers of the
1,216 read bits, the 141 folded bits, the buffers of ``test_mode``, and the
changes that synthesis made around them. The cell areas at global route
follow from the stage's utilization. Release 1.6's routed layouts have
8,549.6 and 8,646.5 um2, within 2.1 um2 of that stage's figure, so the
stage gives the final area. The hold repair placed fewer buffers than in
release 1.6 on both grades.

The floorplan check (``make check-floorplan``) passed 13 of 13 items on
release 1.6's placed layouts. On the trial it failed the scan chains on
both grades, and on the 900 MHz grade the utilization as well:

::

  check_floorplan: scan chains: FAIL, 16 chains of 814 to 816 cells; chain 15 ends on u_ring_node.u_core_sync.r[0]$_DFF_P_
  check_floorplan: utilization: FAIL, 20967 of 39541 um2 is 53.0% (at most 53%)

That register is the synchronizer first stage that takes ``core_rst`` into
the ring clock, and no chain may end on one (*Jacamar-DSRA specification*,
section Test). The stitching step
counts a register as a first stage only when its source is a port or a
chain register of the other clock, and ``core_rst`` comes from the reset
synchronizer, which is off the chains. The trial's new register order put
it last on chain 15. The first form's placement and release 1.6's chains
end elsewhere, so the fault lies in the stitching step and not in the
bypass, but it must be mended before the change goes in.

Outline
~~~~~~~

The present outline holds 20,956.7 um2 at 53%. At global route the trial
uses 138.4 um2 more than that on the 800 MHz grade and 245.2 um2 more on
the 900 MHz grade. The one group of cells that could go without a change of
function or test is the spare cells (968 cells, 106.5 um2). Without them
the trial is still 31.9 and 138.7 um2 over, and a late change could no
longer be made in metal alone (*Jacamar-DSRA specification*, section
Metal-only change). Area recovered elsewhere therefore cannot keep the
outline.

The specification's rule (chapter Floorplan) takes the smallest core at
53% with both sides on the 2.16 um grid and core and die within 1% of 3:2.
Both grades then need the same outline:

=====================  ============================  ============================
Item                   Present                       With the bypass (run r16)
=====================  ============================  ============================
core                   244.08 x 162.00 um, 39,541    246.24 x 164.16 um, 40,423
                       um2 (113 x 75 steps)          um2 (114 x 76 steps)
die                    248.40 x 166.32 um, 41,314    250.56 x 168.48 um, 42,214
                       um2                           um2 (+900 um2, +2.2%)
aspect, core and die   1.507, 1.494                  1.500, 1.487
utilization            52.7% (800), 53.0% (900),     52.2% (800), 52.5% (900),
                       run s09                       estimate
=====================  ============================  ============================

The estimate takes the cell area at global route and the taps scaled with
the core. A core of 114 x 75 steps would have the area for the 800 MHz
grade but has an aspect of 1.520. The larger outline is release 1.0's. The
pins keep their sides (descriptors west, grants east, ring and update port
north, test access south), and each edge grows by one 2.16 um step. The
block's abstract then changes for both grades, so the 900 MHz grade can no
longer be held to release 1.4's abstract. The first form needed the same
outline (53.43% and 53.76% at global route).

Timing of the macro read paths
------------------------------

The placed databases were timed by a short script outside the project,
which loads each one with the flow's own setup, in mode ``func`` at SS with
ideal clocks and the placement parasitics estimate (``estimate_parasitics
-placement`` with the flow's layer resistance and capacitance), as in the
flow's placement report. ``test_mode`` is held at 0 by case analysis, so the paths
run from the macros' clock pins through the bypass multiplexer.

==================================  ========  ========  ========  ========
Worst setup slack at SS (ps)        800 MHz,  800 MHz,  900 MHz,  900 MHz,
                                    run s09   run r16   run s09   run r16
==================================  ========  ========  ========  ========
bit-loading macros to lane          +865.3    +791.1    +728.3    +659.3
registers
steering macros to the lookup       +513.6    +395.5    +270.2    +341.8
capacity macro to the ring          +710.7    +609.3    +572.4    +513.6
response
queue-state macros to registers     +115.3    +96.0     +37.3     +43.6
credit loop, queue-state read to    +137.1    +156.5    +179.1    +145.2
its write
bit-loading macros to a BIST        +373.5    +285.7    +389.2    +193.7
compare
whole block (placement report)      +20.4     +10.9     +31.2     +35.9
==================================  ========  ========  ========  ========

Every macro read path keeps a positive slack. On the bit-loading and
steering paths the multiplexer is one ``AO21`` gate behind the macro's pin.
The least margin is on the queue-state paths into the grant queues
(+43.6 ps on the 900 MHz grade), and the credit loop keeps 145.2 ps there.
The worst path of the block does not pass the bypass on either grade (the
sweep and the capacity engine). In shift mode, where the bypass is timed at
the 10 ns tester period, the worst setup slack is 1,137.4 ps (800 MHz) and
950.4 ps (900 MHz) on paths from the test inputs, against 1,147.5 and
977.2 ps on release 1.6's layouts. After the clock tree stage the flow
reported +34.92 ps setup and +9.14 ps hold on the 800 MHz trial (release
1.6: +43.29, +9.37) and +15.53 and +9.30 ps on the 900 MHz trial (+12.45,
+8.63).

Expected coverage
-----------------

The fault simulator of commit c5861ae (``scripts/fault_sim.py``, with the
options of ``scripts/faults.mk``: seed 1, ``--reset-captures``, and four
processes) ran on each placed netlist with its placement chains
(``3_place.v``, ``3_scan_chains.txt``), the trial's and release 1.6's
alike. These are not the shipping netlists: they have no clock tree or hold
buffers, and the 800 MHz netlist is the base without the metal-only change,
so the figures differ a little from run s09's.

::

  fault_sim: fault coverage 77.06%, test coverage 78.67% of 409740 faults, 1886 patterns, 15282.0 us at 100 MHz, 1923 s
  fault_sim: fault coverage 81.83%, test coverage 83.48% of 429092 faults, 2115 patterns, 17304.1 us at 100 MHz, 1752 s
  fault_sim: fault coverage 76.84%, test coverage 78.45% of 416724 faults, 1864 patterns, 15104.0 us at 100 MHz, 1864 s
  fault_sim: fault coverage 82.56%, test coverage 84.18% of 438692 faults, 2224 patterns, 18194.6 us at 100 MHz, 1837 s

==============================  ==========  ==========  ==========  ==========
Class                           800 MHz,    800 MHz,    900 MHz,    900 MHz,
                                run s09     run r16     run s09     run r16
                                layout      layout      layout      layout
==============================  ==========  ==========  ==========  ==========
faults                          409,740     429,092     416,724     438,692
detected by the flush           61,940      62,697      62,340      63,350
detected by a pattern           253,817     288,429     257,867     298,851
untestable, tied                2,482       2,482       2,482       2,482
untestable, unused              4,174       4,176       4,180       4,198
untestable, redundant           1,733       1,815       1,883       1,724
not detected, clock stopped     27,601      27,713      27,601      27,733
not detected, scan path         8,929       8,349       8,421       8,274
not detected, macro inputs      5,668       1,772       5,728       1,660
not detected, macro outputs     10,686      1,617       10,401      1,716
not detected, test setup        160         489         150         480
not detected, aborted           268         274         207         253
not detected, not targeted      32,282      29,279      35,464      27,971
fault coverage                  77.06%      81.83%      76.84%      82.56%
test coverage                   78.67%      83.48%      78.45%      84.18%
patterns (random, aimed)        1,886       2,115       1,864       2,224
                                (1,541,     (1,270,     (1,507,     (1,307,
                                345)        845)        357)        917)
test time at 100 MHz shift      15.28 ms    17.30 ms    15.10 ms    18.19 ms
==============================  ==========  ==========  ==========  ==========

The bypass takes the two macro classes from 16,354 to 3,389 faults on the
800 MHz grade and from 16,129 to 3,376 on the 900 MHz grade, so it recovers
12,965 and 12,753 of them. The test coverage rises by 4.81 and 5.73 points.
The detected faults grow by 35,369 and 41,994, more than the 19,352 and
21,968 faults that the new cells bring. Most of the gain comes in the aimed
step: the solver answered 1,511 of the 4,096 queries on the 800 MHz trial
against 785 on release 1.6's layout (1,635 against 788 on the 900 MHz
grade), and 845 and 917 aimed patterns were kept against 345 and 357. Each
load is 8 cycles longer (816 registers on the longest chain), and the test
time grows by 13% and 20%, most of it from the extra patterns.

The 1,772 macro-input faults left on the 800 MHz grade (1,660 on the
900 MHz grade) sit where no bypass can see them: 1,356 (1,240) on the last
buffer or inverter in front of a macro pin, 168 (172) on the test-mode
gates of the chip enables and on the enables of the macro clock gates, 128
on the tie cells of the register files' write masks, and 120 on the 15
macro clock gates. The test setup class grows from 160 to 489 faults (150
to 480), and 407 (396) of them sit on the cells that take the macros' read
data, whose macro side only ``test_mode`` at 0 selects. The memory BIST
covers that side, because each wrapper compares its read data after the
multiplexer.

The faults left in class macro outputs are not masked by the macros. A
short check outside the project drew 1,024 random captures with the
simulator's own model and the read data unknown: no register of the trial
captured an unknown value, where 924 registers of release 1.6's layouts
did. The class rule counts a fault there when one of
1,024 random patterns with the read data given values detects it. On the
trial those patterns are ordinary patterns, but the simulator does not keep
them, and the query budget of 4,096 ended before these faults' turn.
Keeping such patterns would raise the test coverage to at most 83.86%
(800 MHz) and 84.58% (900 MHz). Either way the target of 98% stays out
of reach: the clock stopped, scan path and not targeted classes keep
65,341 faults on the 800 MHz grade and 63,978 on the 900 MHz grade.

The first form of the bypass gave 82.74% and 82.48% test coverage on its
own placed netlists, with 4,645 and 4,674 faults left in the two macro
classes.

The trial was not simulated again with release 1.7's fault simulator,
which queries every fault, steps the scan path faults and counts the chain
test. A run on the 800 MHz trial at two processes beside release 1.7's
sign-off run reached 32,387 faults left after 1,308 s of queries, at about
290 s a round of 512, which would have taken about five hours, and it was
stopped. As an estimate only, if the bypass removes the same share of the
macro classes (79%) from run s10's 22,876 faults on the 800 MHz netlist,
about 4,800 would be left and the test coverage would rise from 91.50% to
about 96%.

Not run
-------

Detailed routing, the finished layouts, sign-off and the project's own
checks on the trial (clock power among them, which the leaf gates lost in
synthesis bear on), the equivalence run, the STIL patterns with their
read-back and cross-check, and a layout at the larger outline were not run,
so the utilizations there are estimates. The stitching fault above was
found and not mended. The fault simulator's classes are those of commit
c5861ae. The macro read path figures come from placement with ideal clocks
and are not sign-off timing.
