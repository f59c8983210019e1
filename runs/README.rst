Runs
====

Each row is a layout or sign-off run that decided something. Slack is at the
slow corner in mode ``func`` unless the record says otherwise. A dash means
that the run did not reach or did not report the figure. The records beside
this file give the cause and the fix for each run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Router DRC
     - Area (um2)
     - Record
   * - r01
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 19,127 (40,441 cells)
     - trial synthesis
   * - r02
     - GDS (test netlist)
     - -
     - -
     - -
     - -
     - -
     - -
     - first layout on a test netlist
   * - r03
     - GDS, sign-off subset
     - +55
     - 0
     - -76.8 (shift)
     - 0
     - 0
     - 21,331
     - shift-mode hold
   * - r04
     - GDS
     - +59.8
     - 0
     - +11.7
     - 0
     - 0
     - 21,331
     - routed block
   * - s01
     - whole sign-off
     - +71.1
     - 0
     - +1.6
     - 0
     - 0
     - 21,331
     - first whole sign-off run
   * - r05
     - sign-off electrical and slack
     - +71.1
     - 0
     - +1.5
     - 0
     - 0
     - 21,331
     - slew at the ring clock multiplexer
   * - s02
     - whole sign-off, SIGNOFF PASS
     - +71.1
     - 0
     - +1.5
     - 0
     - 0
     - 21,331
     - whole sign-off run
   * - r06
     - whole sign-off (rebuilt failed: old views)
     - +70.2
     - 0
     - +7.3
     - 0
     - 0
     - 21,407
     - timer sweep abort
   * - r07
     - measurement on the final layout
     - -
     - -
     - +8.2 (shift, flow parasitics)
     - -
     - -
     - 21,407
     - hold buffers by path class
   * - s03
     - release run, SIGNOFF PASS
     - +70.2
     - 0
     - +7.3
     - 0
     - 0
     - 21,407
     - release 1.0
   * - r08
     - GDS, power-ratio check
     - -
     - -
     - -
     - -
     - -
     - 21,067
     - leaf gate limits
   * - r09
     - GDS, sign-off timing
     - +55.3
     - 0
     - -2.4 (shift SS)
     - -
     - -
     - 20,773
     - chain order and hold padding
   * - r10
     - GDS, sign-off timing
     - +72.5
     - 0
     - +9.7
     - 0
     - 0
     - 20,720
     - outline and scan input hold
   * - s04
     - release run, SIGNOFF PASS
     - +52.5
     - 0
     - +9.1
     - 0
     - 0
     - 20,724
     - release 1.1
   * - r11
     - ECO trials, whole sign-off
     - +53.2
     - 0
     - +9.1
     - 0
     - 0
     - 20,725
     - ECO trials on the release 1.1 block
   * - r12
     - spare-cell base and metal-only ECO trials, whole sign-off of the base
     - +61.9
     - 0
     - +9.8
     - 0
     - 0
     - 20,868
     - spare cells and the metal-only ECO, trials
   * - r13
     - clock trunk and decap trials to GDS (trial t15, flow's own timing), and
       partial sign-off of commit 76b691f (slack, power, placement, routing)
     - +61.4
     - 0
     - +6.9
     - 0
     - 0
     - 20,846
     - clock trunk and decap cells, trials
   * - r14
     - 900 MHz grade: two layouts and trials t1, t3 to t6 to GDS, whole
       sign-off of the second layout, slack, power, placement and clocks of
       trial t6 (the grade's flow)
     - +63.0 (second layout)
     - 0
     - -4.7 (second layout, shift at SS); met on t6
     - 0
     - 0
     - 20,943 (t6)
     - the 900 MHz grade, first layouts and trials
   * - r15
     - stuck-at fault simulation of the release 1.5 netlists, three
       pattern attempts on the 800 MHz ECO netlist (no layout run)
     - -
     - -
     - -
     - -
     - -
     - -
     - stuck-at patterns, three attempts
   * - r16
     - trial of a macro bypass in test mode, both grades through placement
       and to the global route stage's utilization stop
     - +10.9 (800 MHz), +35.9 (900 MHz), at placement
     - -
     - -
     - -
     - -
     - 21,095 and 21,202 (53.35%, 53.62%)
     - macro bypass, a trial
   * - s05
     - release run, SIGNOFF PASS on both configurations
     - +53.2
     - 0
     - +9.1
     - 0
     - 0
     - 20,725
     - release 1.2
   * - s06
     - release run, SIGNOFF PASS on both configurations
     - +45.7
     - 0
     - +9.6
     - 0
     - 0
     - 20,824
     - release 1.3
   * - s07
     - release run, SIGNOFF PASS on both configurations
     - +61.4
     - 0
     - +6.9
     - 0
     - 0
     - 20,846
     - release 1.4
   * - s08
     - release run, SIGNOFF PASS on all three configurations
     - +61.4 (800 MHz ECO), +31.1 (900 MHz grade)
     - 0
     - +6.9, +7.9
     - 0
     - 0
     - 20,846 and 20,943
     - release 1.5
   * - s09
     - release run, SIGNOFF PASS on all three configurations; stuck-at
       patterns of both shipping netlists, cross-check failed on the ECO
       netlist's stopped clocks
     - +61.4 (800 MHz ECO), +31.1 (900 MHz grade)
     - 0
     - +6.9, +7.9
     - 0
     - 0
     - 20,846 and 20,943
     - release 1.6
   * - s10
     - release run, SIGNOFF PASS on all three configurations; stuck-at
       coverage with the chain test and every fault queried, cross-check
       passed on both shipping netlists
     - +61.4 (800 MHz ECO), +31.1 (900 MHz grade)
     - 0
     - +6.9, +7.9
     - 0
     - 0
     - 20,846 and 20,943
     - release 1.7
   * - r17
     - GDS of the hand-off and the grade with engineering change 2, whole
       sign-off of the hand-off (crossings failed, then listed and passed);
       the first fix stopped the grade at 53.04% at global route
     - +69.2 (800 MHz hand-off)
     - 0
     - +8.9
     - 0
     - 0
     - 20,869 and 20,946
     - engineering change 2
   * - s11
     - release run, SIGNOFF PASS on the hand-off and the grade; the base
       failed crossings on an entry meant for the patched netlists, which
       de674b5 moved, and its second run passed
     - +69.2 (800 MHz hand-off), +15.6 (900 MHz grade)
     - 0
     - +8.9, +7.9
     - 0
     - 0
     - 20,869 and 20,946
     - release 1.8
   * - r18
     - eight clock tree trials on the 900 MHz grade, trials t1, t6 and t7
       to GDS, none
       taken; sign-off's bench, faults and gate-level runs of the patched
       bench that times the first ready edge after each reset; reset gate
       delays on the three rebuilt layouts
     - +8.42 (grade trial t1, flow parasitics)
     - 0
     - +6.59
     - 0
     - 0
     - 20,947
     - first ready edge, reset gate delays, clock tree trials
