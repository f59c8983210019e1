Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan, and the signed-off block once more
from its documents, constraints, scripts and sign-off records. The clock plan
of release 1.1 was reviewed by two more reviewers, again from the
requirements and the plan alone. They worked concrete cases through it
and reported faults that they could show. The table keeps each failing case,
its severity, the fix now in the specification, and the bench run or sign-off
run that covers it. Bench runs are named by their ``+test=`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``gnt0_ready`` lets the output stage see a transfer one
       cycle late, so a flow on one channel gets a grant every second cycle
       and ``desc_ready`` drops to half rate.
     - serious
     - ``gntN_ready`` and ``ring_out_ready`` drive their output stage directly.
     - ``backpressure``: one flow on channel 0 at full rate, latency 6; random
       ready on all channels with no grant lost or repeated
   * - R2
     - A group on three channels at 12 bits per subcarrier totals 147,456,
       which a 16-bit saturating total stores as 65,535.
     - serious
     - Capacities stay per channel (16 bits each); the sweep adds them into
       18 bits.
     - ``capacity``: groups on one, two and three channels at 12 bits
   * - R3
     - A queue with a descriptor every cycle never starts a new window, or a
       late clear restarts the following descriptor from 0 as well.
     - serious
     - The flag is read and cleared in cycle 3, a sweep set wins over a clear
       in the same cycle, a set flag gives base 0 ahead of forwarding, and the
       allowance is written at the same edge as the flag.
     - ``windows``: allowance 12,000, two descriptors of 9,000, the sweep
       landing at ``D+2``, ``D+3`` and ``D+4``
   * - R4
     - After a switch moving group 3 from channel 0 to channels 1 and 2, its
       flows kept channel 0 until the write-back.
     - serious
     - A channel is usable only while the active mask gives the group a
       sub-band on it, and its capacity flag is set or a recalculation is
       pending since the swap.
     - ``switch``: that switch at full load, no grant on channel 0 after the
       swap, no drop
   * - R5
     - A command held behind a timer sweep or another command missed the
       bound of 450 cycles plus one per queue.
     - serious
     - A command abandons a timer sweep at once. A command is not accepted
       during another command run (see S3), so each command's bound counts
       from its own acceptance.
     - ``switch``: a switch one cycle after a timer sweep starts, and a profile
       update followed 10 cycles later by a switch
   * - R6
     - A bit-loading write during a recalculation corrupted the row being read.
     - serious
     - No update is accepted during a command run, so rows never change while
       the recalculation reads them.
     - ``switch``: rows streamed around a recalculation
   * - R7
     - Clock gates whose enable comes from idle state pass no edge in reset,
       so registers keep random values and ``gnt0_valid`` stays unknown.
     - serious
     - The synchronized reset is ORed into every gate enable: root, macro and
       leaf gates.
     - gate-level bench runs from random starts and all ones (sign-off
       ``gatesim``); the four-state run of ``make signoff``
   * - R8
     - A core reset in the middle of an update message made the decoder take
       a data beat for a header.
     - serious
     - ``upd_first``, ``ring_in_first`` and ``ring_out_first`` mark first beats;
       a decoder out of reset waits for one.
     - ``resets``: a core reset after a bit-loading header, a ring reset in the
       middle of a frame, each followed by a message that applies
   * - R9
     - The first descriptor after an idle spell was lost behind the ingress
       root gate.
     - serious
     - The descriptor and update port registers sit on the ungated branch with
       a load enable.
     - ``quarter``: idle gaps of 1 to 20 cycles, in RTL and at gate level
   * - R10
     - IR drop was judged at a power that the workload does not reach.
     - serious
     - The limits add the specification's macro powers to every macro and take
       power only in the workload's full-load window.
     - sign-off ``power`` and ``ir`` with that window; the README gives the
       drop scaled to 1.25 times
   * - R11
     - A core reset during a ring read could clear the response while the ring
       samples it.
     - minor
     - The response register is not reset and loads only when the
       acknowledge rises; a pending access is answered with the error flag.
     - ``resets``: a core reset in each cycle of a ring read's handshake
   * - R12
     - With fewer than 256 queues an 8-bit queue field can name a queue that
       does not exist.
     - minor
     - Such an entry is invalid.
     - ``errors`` (where the build has fewer than 256 queues)
   * - R13
     - A queue's group and profile are not shadowed.
     - minor
     - They may change only while no valid entry names the queue.
     - stated in the interface specification
   * - R14
     - Sign-off holds port registers within 62.5 ps of the mean arrival,
       tighter than the 80 ps skew target.
     - minor
     - Port registers within 50 ps of the mean.
     - sign-off ``clocks``; the skew script of ``make signoff``
   * - R15
     - The core was sized from the scan netlist, so the routed block would
       exceed 53%.
     - minor
     - Utilization is judged on the routed block.
     - the utilization script of ``make signoff``
   * - R16
     - The credit loop's margin was about 265 ps once hold buffers and the
       BIST multiplexer are counted.
     - minor
     - The timing budget counts them.
     - placed timing at the slow corner
   * - R17
     - ``QUEUES`` cannot exceed 256 in this layout of the queue-state memories.
     - minor
     - Stated as the layout's limit.
     - trial synthesis
   * - R18
     - The skew target covered only the port registers.
     - minor
     - 80 ps across every core-clock sink, macro clock pins included.
     - the skew script at each corner

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A switch pairs old steering entries with new masks for descriptors in
       flight, so a flow moved from channel 0 to channel 1 loses two
       descriptors.
     - serious
     - Each descriptor carries the bank number of its lookup and selects the
       mask copy and pending flag of that bank. Shadow copies cannot be
       written during the command run that follows a switch.
     - ``switch``: descriptors transferred at ``A`` and ``A+1``
   * - S2
     - A descriptor dropped for no usable channel cleared its queue's window
       flag, so the next descriptor continued the old window.
     - serious
     - Only a descriptor that will be granted clears the flag or writes a
       count.
     - ``windows``: a dropped descriptor right after a sweep
   * - S3
     - Restarting the run on every command let a steady stream of commands
       stop re-credit of the high queues.
     - serious
     - ``upd_ready`` falls after a command header and stays low until that
       command run ends. Each command therefore completes in 280 cycles plus
       one per queue from its acceptance.
     - ``switch``: a steady stream of updates and commands
   * - S4
     - Queue allowances used one profile for all three channels, although a
       flow has a profile per channel.
     - serious
     - Each queue has a profile and an enable per channel. The sub-band
       sums are kept in registers and all twelve capacities of a group are
       formed from them in one cycle, so the sweep still takes one queue a
       cycle.
     - ``capacity``: queues with different profiles per channel
   * - S5
     - Two queues share a queue-state row, and a read of that row at the edge
       of its write gives undefined data in a two-port register file.
     - serious
     - The behavioural models give unknown data in that case. The pipeline
       compares rows, not queues, and forwards the whole merged row. The sweep
       writes both queues of a row together and that row is forwarded too.
     - ``windows``: the two queues of one row back to back, and with the sweep
   * - S6
     - With the clock muxes following ``test_mode`` and ``scan_en`` together,
       capture ran on the functional clocks, so full scan could not work.
     - serious
     - The muxes and the macro disables follow ``test_mode`` alone. The shift
       constraints leave ``scan_en`` free, so capture paths are timed, core and
       ring registers included.
     - sign-off timing in mode ``shift``; the scan simulation of
       ``make signoff``

Review of the signed-off block
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Full scan was shown for shift only. A chain that shifts can still
       capture wrongly, for example through a wrong test-mode clock, a capture
       path through a gate that test mode holds, or a lockup latch on the
       wrong phase.
     - serious
     - A capture simulation on the final netlist loads pseudo-random patterns
       through all 16 chains, pulses ``scan_clk`` once with ``scan_en`` at 0,
       unloads, and compares every bit with the response of the same netlist
       with the patterns deposited straight into the registers.
     - ``make own-checks`` (check-scan-capture) on the final netlist, run s03;
       a netlist with one cut capture path is refused
   * - C2
     - Five mutants of clock-gate enables and a bit-loading chip enable
       survived, so a gate left open at idle would pass the bench.
     - moderate
     - None: the design and the draw stay as they are. The bench may not reach
       inside the design, and each mutant only opens a clock gate or enables
       a macro that no access uses, which no port shows.
     - open, listed in the README; a probe bound to the gate outputs outside
       the bench saw each of the five
   * - C3
     - The bench took each timer sweep's start from what it saw, so a sweep
       that started early, late or not at all would pass.
     - moderate
     - The reference model predicts every timer sweep from ``TIMER``, the run
       in progress and the rule in *Jacamar-DSRA interface*, section Re-credit
       timer, and the bench checks each allowance write against it.
     - ``switch`` and ``random``: probe queues charged through the predicted
       sweeps; a start moved one edge either way fails both runs
   * - C4
     - Hold at FF in mode ``shift`` was +1.5 ps, with about 4,550 hold
       buffers in the routed block and no account of where they sit.
     - minor
     - Measured by path class on the final layout. Reordering the chains by
       clock subtree is left as area recovery after release 1.0, because it
       changes the routed area and with it the frozen outline.
     - run r07 (``make hold-report``) on the final layout
   * - C5
     - The landing target ended by printing a fixed count of passed steps.
     - minor
     - ``make ci`` runs its steps in order, stops at the first failure and
       counts the steps that passed, failed and did not run.
     - ``make ci``, also run with a step that cannot be made
   * - C6
     - Found while making the model predict the timer: a command accepted so
       that the timer sweep's start pulse met the command's abort kept that
       sweep running, and it wrote allowances during the command run. The
       timer's counting around a command and a rewrite of ``TIMER`` with the
       same value were not stated exactly.
     - moderate
     - The sweep takes an abort over a start in the same cycle. *Jacamar-DSRA
       interface*, section Re-credit timer, now states which cycles are
       counted, the edge of every timer-sweep write, which sweep a command
       abandons, and the effect of a rewrite of ``TIMER``.
     - ``switch``: commands that meet the count at ``A - 1`` to ``A + 3`` and
       the sweep's first and last writes; sign-off fault
       ``sweep_start_kept`` fails the bench

Review of the release 1.1 clock plan
------------------------------------

Both reviewers reported the first four cases. Run s04 is the release 1.1
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The plan said that the reset is ORed into the enable of every clock
       gate. The response register has no reset, so it would reload from the
       read multiplexer during a core reset, and the ring could answer
       error 0 with data 0.
     - high (wording)
     - None in the design. The reset is ORed into the unit gates only, and a
       leaf gate takes the load enable of its registers, which holds the
       reset only where the registers have one. The response register's gate
       opens only as the acknowledge rises. The plan now says so.
     - ``resets``: ring reads of ``INFO`` across a core reset, on the RTL and
       in sign-off's gate-level runs; equivalence of the placed netlist
   * - D2
     - The hold margins of 10 and 15 ps are below the 18 ps that 5% OCV costs
       on a path whose clock paths share only the root, for example from a
       port register into a register behind a leaf buffer.
     - medium
     - The repair times every mode with the constraints' derates, clock
       reconvergence pessimism removal and the 8 ps uncertainty, so the
       margins cover the wire estimate alone. The chains are stitched again
       before the repair. The plan now says so.
     - s04: hold at SS, TT and FF in func, shift and bist
   * - D3
     - No step was named that connects the test enable of the inferred leaf
       gates to ``scan_en``, so the chains could stop shifting.
     - medium (wording)
     - None in the design. Scan insertion moves the test enable of every
       inferred gate from its tie cell to ``scan_en``. The plan now says so.
     - ``make own-checks`` (scan shift, 16 chains, and scan capture) on the
       final netlist, run s04
   * - D4
     - The plan gave the macro gates no place in the tree. Under the unit
       gates BIST would get no clock, and on the root 15 gate clock pins
       would toggle at idle.
     - medium (wording)
     - None in the design. Each macro gate hangs under its unit's gate, and
       the enables of the three units with macros take the BIST controller's
       running flag. The plan's gate table now says so.
     - ``bist`` on the RTL and in sign-off's gate-level runs; macro idle and
       power ratio in ``make own-checks``, run s04
   * - D5
     - A leaf gate of up to 24 registers drives its pins itself, no step
       sizes it, and a larger gate has a larger clock pin than the 2.3 fF
       counted in the plan.
     - medium
     - The tree builder and the repair size the gates, and the clock slew
       check reads every gate output. The power figure in the plan is a
       motivation, and the clock power is measured on the final layout.
     - ``make own-checks`` (clock slew at every tree pin, every mode and
       corner) and ``make clock-report``, run s04
   * - D6
     - With ``TIMER`` other than 0 the re-credit timer keeps the capacity
       engine's unit gate open in every cycle, which the idle list left out.
     - low
     - None in the design. The plan now lists it. The idle and quarter-load
       benches leave ``TIMER`` at 0, as after reset.
     - ``idle`` and ``quarter`` through the power-ratio check, run s04
   * - D7
     - The idle ratio rises, because the rework lowers full-load power and
       leaves idle power as it was. At quarter load the 256 gates of the
       queue configuration still see every edge of the credit engine's gate.
     - medium
     - Measured, and both ratios stay within the specification. A gate of
       its own for the queue configuration would save more, but needs an
       RTL change, which the targets do not call for.
     - power-ratio check, run s04
   * - D8
     - The ring tree has no insertion target. In shift mode the capture
       paths from ring registers into core registers see the whole
       difference between the two trees, and need hold padding.
     - medium
     - None. The repair pads those paths, which are asynchronous in the
       functional modes. The hold measurement counts their buffers.
     - s04 hold in mode shift; ``make hold-report`` (class crossing)
   * - D9
     - The port budgets did not say what they count from. Counted from the
       clock pin, a grant output would keep only 62 ps for clock-to-output
       and wire.
     - medium (wording)
     - The constraints count every port delay from the mean clock arrival at
       the registers, and port registers are held within 50 ps of it. The
       plan now says so.
     - s04: port budgets and port register skew
   * - D10
     - An enable into a gate that drives leaf buffers has one cell less of
       time than before.
     - low
     - None. The gating checks are setup checks of every mode, which the
       repair and sign-off time.
     - s04: setup at SS in func, shift and bist
   * - D11
     - Sixteen chains of 12,925 registers cannot be equal, and a cut can land
       on a synchronizer first stage.
     - low
     - None in the design. Chains differ by at most one register, and the
       stitch moves a first stage away from a chain end.
     - sign-off floorplan check (scan chains) on the final order, run s04
   * - D12
     - Capture loads the outputs of the disabled macros, so registers fed by
       them capture unknown values.
     - low
     - Not fixed. A bypass needs an RTL change. The scan capture check counts
       these bits as unknown, and the README lists the weakness.
     - ``make own-checks`` (scan capture), run s04

Review of engineering change 1
------------------------------

A reviewer who had no part in the change worked cases through the plan's
section Engineering change 1, the interface and the RTL patch, with the
release 1.1 netlists and layout. Its findings and the fixes follow. Run s05
is the sign-off run of release 1.2, on both configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bench was not yet patched. Its random lengths are 0 for one
       descriptor in ten, so the workload, quarter, backpressure and random
       runs would fail on the patched RTL, and the quarter and backpressure
       runs also count grants that the change drops. The model looked the
       entry up before it could drop a length of 0.
     - high
     - The bench patch drops a length of 0 in the model after the parity
       test and before the entry lookup. The quarter and backpressure runs
       keep their stimulus and count the drops that the rule makes. A new
       test, ``zero_length``, runs after the windows test.
     - every run of the patched bench on the patched RTL; the fault that
       puts the frozen RTL back (10 of 12 runs then fail)
   * - E2
     - The plan gave the flag's next state as the old one OR a length of 0
       under the lookup's load enable. During a core reset the lookup length
       is 0, so read literally the flag would be 1 after a reset.
     - medium (wording)
     - None in the design. The plan now says that the flag clears on a core
       reset, loads the new test when the lookup holds a descriptor and
       holds otherwise. Its clock gate opens on a valid lookup or the reset,
       as before.
     - sign-off equivalence and RTL checks of the ECO netlist; the ECO
       equivalence run against the release 1.1 netlist; reset check of the
       ECO netlist in ``make eco-own-checks``
   * - E3
     - Copying the cone joined its inputs at the drivers' own nets. The core
       reset input landed on the root net of the reset tree, 105 um from
       the register, and every reset path would slow down.
     - medium
     - The ECO sees through the layout's buffers and inverters. It uses a
       gate of the start layout where one has the same function on the same
       signals (four select decoders), and joins every other input at the
       copy of its signal, in the polarity that it needs, that lies nearest
       the register. The reset now joins an inverter of the reset tree 1 um
       from the register. The plan now says so.
     - run s05: setup, hold, slew and capacitance of the ECO layout; the
       run record's list of changed cells and nets
   * - E4
     - The plan's timing note was not quantified, and the cone's latest
       inputs are the lookup's select bits as well as the macro data. The
       length registers are clocked about 44 ps before the flag at FF.
     - low
     - The plan names the select bits. The run record gives the flag's setup
       and hold slack before and after the change.
     - run s05: setup at SS and hold at FF in every mode
   * - E5
     - The register map still described ``DROP_INVALID`` as drops for an
       invalid entry.
     - low (wording)
     - The register map now says "an invalid entry or a length of 0".
     - ``zero_length``: ``DROP_INVALID`` read after each case
   * - E6
     - The plan restated the order of the drop causes and other rules that
       the interface gives, and nothing tells release 1.2 from 1.1.
     - low (wording)
     - The plan refers to the interface for the rule. The interface says
       that ``INFO`` reads the same in releases 1.0 to 1.2. No version field
       is added, because it would change another register.
     - none needed
   * - E7
     - Three wording slips: the lookup register holds the bank and flow bits
       9 and 0, the charge register keeps the last candidate's fields, and
       the sweep write that matters is at edge ``D+4``.
     - low (wording)
     - Corrected in the plan.
     - ``zero_length``: a sweep write of the same queue around the
       descriptor
   * - E8
     - Fewer grants change the power and the idle and quarter-load ratios.
     - low
     - The plan says that the power figures of release 1.2 come from the
       patched bench's activity. The own checks of the ECO layout use it.
     - ``make eco-own-checks``, power ratio and IR drop

The reviewer found these cases to hold as the plan states: a granted
descriptor, a length of 0 and a third descriptor on the same queue row in
every order; the ready look-ahead; the output queues, sequence numbers and
group pointer; a set and a clear window flag with a sweep write at each edge
from ``D+2`` to ``D+5``; a length of 0 at edges ``A`` and ``A + 1`` of a
switch; a core reset with such a descriptor in flight; a length of 0 with a
parity error, an invalid entry, no usable channel or a never-written entry;
the queue-state read enables and macro gates; and the scan chain, pins and
clock tree.

Review of the spare cells and the metal-only change
---------------------------------------------------

A reviewer who had no part in release 1.3 worked cases through the plan's
sections Spare cells and Metal-only change, with the spare-cell stage, the
ECO file and a trial base layout with spares (run r12), and timed paths
from that layout. Its findings and the fixes follow. Run s06 is the
sign-off run of release 1.3, on both configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The patch took the lookup's valid bit in true polarity, but that
       register drives only its complement and the layout has no inverted
       copy, so the ECO stage stopped. The plan also said that the load
       enable sits in the flag's data logic, where it is the enable of the
       flag's leaf clock gate (valid lookup or reset).
     - serious
     - The patch takes the valid bit through one more spare inverter (gate
       v, ten spares in all). The plan now says where the enable and reset
       are after mapping, and why the patch repeats both.
     - ``make eco`` in run s06; sign-off's equivalence of the ECO netlist
       with the patched RTL's synthesis and ``make eco-equiv`` in run s06
   * - M2
     - The reach rule bounded only the wire delay. A term joined in front
       of a register costs about 148 ps at 30 um, and about 150 register
       data inputs of the trial base have less than 150 ps of setup slack
       at SS (estimated from the base layout, 21 would go negative through
       their nearest group).
     - moderate
     - The plan gives the join's cost (``make spare-reach``) and says that
       such a register takes the term further up its cone or needs a base
       layer change. Not covered by a check; listed in the README.
     - ``make spare-reach``
   * - M3
     - The hold argument left out the derate, the ECO's 10 ps hold margin
       and the real clock skew. Into the spare flop one inverter covers
       9.2 ps of skew, not 20.
     - minor
     - The plan derives the skew that a short spare path covers into each
       flop type with the derate and both margins, and gives the buffer and
       inverter pairs as the remedy.
     - ``make spare-reach``; the ECO stage fails on a hold slack below the
       margin
   * - M4
     - The reach table timed plain flops, while every functional register
       is a scan flop, so the 30 um wire cost 118 ps and not 106.
     - minor
     - The table is timed between scan flops with the derate; 30 um costs
       123.4 ps against 125.
     - ``make spare-reach``
   * - M5
     - Each group holds one set of cells, so the first change uses it up.
       The next group from the flag is 30.5 um away, and 932 registers have
       only one group within 30 um (the farthest second group is 54.6 um).
     - minor
     - The plan says that the reach holds for one change a group. The ECO
       stage fails where the group that it picks lies beyond the reach.
     - ``make eco`` in run s06 (group line)
   * - M6
     - The ECO file cannot name a clock net, so a change cannot use the
       spare flop, which also has no reset.
     - minor
     - The plan says what such a change needs (a clock source in the ECO
       stage, the frozen table's clock tree, a reset from the group's
       gates). Not done, because engineering change 1 needs no flop; listed
       in the README.
     - none
   * - M7
     - The plan cited run r12, which had no record.
     - minor
     - ``runs/r12-spare-cells.rst`` records the trials.
     - ``runs/README.rst``

Review of the clock trunk and the decap plan
--------------------------------------------

A reviewer who had no part in release 1.4 worked cases through the plan's
chapter Clock trees and its section Decoupling capacitance, with the first
two trial layouts of the new clock stage (run r13: one without a bound on
the tree builder's skew, one with the builder bounded to 40 ps), their
per-pin clock tables and the decap budget. Its findings and the fixes
follow. Run s07 is the sign-off run of release 1.4, on both configurations.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The trunk spacing was derived for a ``BUFx16f`` driver, but the only
       trunk cell stood at the tap, so the unit gate (``ICGx5``, 2.8 ps/fF
       against 0.98) drove the first wire. The 57 um capacity trunk reached
       47.6 ps at SS against the 40 ps target, and the builder buffered the
       115 um steering trunk at single width.
     - major
     - Every trunk now has a trunk cell at its start, beside the gate, and
       evenly spaced cells up to the tap, so each wire has a ``BUFx16f``
       driver and the rule of the trunk.
     - run s07, ``make own-checks`` (clock slew)
   * - T2
     - The checkout built the unbounded tree (68.3 ps of skew, over 60),
       and the bounded one met skew (31.2 ps) with 1,478 clock buffers and
       2.78 mW of clock power, over 2.6.
     - major
     - No bound on the builder. The skew came from the macro pins, which
       the builder drove through an ``ICGx1`` and a buffer, and from small
       leaf nets that arrived early. Macro gates now stay ``ICGx5`` and
       drive their pins alone, each unit has a tap for every sink cluster,
       and leaf nets more than 20 ps ahead of the mean get a buffer. Trial
       r13-t8 gave 50.6 ps. The skew check now holds 60 ps.
     - run s07, ``make own-checks`` (clock skew, clock power)
   * - T3
     - Clock pins at SS reached 64.9 ps (a macro gate), 64.2 ps (the
       ``clk`` input buffer, which had moved to the root and left 57 um of
       wire behind the pin) and 60.7 ps (the ring multiplexer output), and
       the slew check held 60 ps at the typical corner only.
     - major
     - The 60 ps limit is sign-off's limit at the typical corner, and the
       slow and fast corners are held to Liberty's, so the check's corners
       stand. It now fails any pin within 10 ps of its limit. The ``clk``
       input buffer stands beside its pin with a trunk to the multiplexer,
       and the macro gates drive their pins directly.
     - run s07, ``make own-checks`` (clock slew)
   * - T4
     - The shift clock ran 137 to 145 um from the south edge on one
       unbuffered wire (55.5 to 66.2 ps at SS), and nine buffers beside the
       root delayed it to the ring multiplexer, so the two trees did not
       differ only below their multiplexers.
     - major
     - The stage builds trunks from the ``scan_clk`` input buffer to both
       multiplexers at the trunk spacing. The plan no longer claims equal
       arrival at the two multiplexers. Shift hold is repaired as before.
     - run s07 (shift mode in the clock slew check and sign-off)
   * - T5
     - The skew check and the plan allowed 80 ps while the release aims at
       60 ps.
     - minor
     - The check holds 60 ps, and the plan states it.
     - ``make own-checks`` (clock skew)
   * - T6
     - The plan said that each macro gate was sized to ``ICGx5``, but the
       builder resized them to ``ICGx1`` to ``ICGx4`` and put a buffer
       behind each, about 40 ps, which made the macro pins the latest sinks.
     - minor
     - The stage sizes the macro gates to ``ICGx5`` and leaves their output
       nets out of the tree builder, so each gate drives its pin alone.
     - run s07 (clock tables)
   * - T7
     - The plan cited trial run r13 without a record, mixed figures of two
       layouts, and kept the insertion delay of run s04.
     - minor
     - ``runs/r13-clock-trunk.rst`` records the trials, and the plan's
       figures name the run they come from.
     - ``runs/README.rst``
   * - D1
     - The 7% droop target counted the 3% static limit once, but the droop
       across a cell adds both rails' drops, which leaves 4% of a 10%
       budget.
     - major
     - The budget uses 4%.
     - ``make decap-budget``
   * - D2
     - The budget counted every quiet net's whole capacitance as capacitance
       between the rails, so the droop figures were low, not high.
     - major
     - Half of the quiet capacitance counts, since a quiet net holds one
       rail and about half of its capacitance lies towards the other. The
       plan calls the droop figures rough estimates whose error can go
       either way.
     - ``make decap-budget``
   * - D3
     - In every region the plan reached only the space limit, and the
       droop with decaps stayed over the target everywhere.
     - major
     - The decaps now take three quarters of the free sites, since repair
       ends before them, and the clock regions reach 10 um round their
       cells. The budget is still not met in most regions. The plan and
       the README say so, with the droop estimate of each region, and no
       installed tool can analyse dynamic drop.
     - ``make decap-budget``, README open list
   * - D4
     - The capacity trunk's box overlapped bit-loading channel 0, and the
       budget counted that strip's cells and sites in both regions.
     - minor
     - Cells and free sites count in the first region of the plan that
       holds them. The stage already places later regions around the
       decaps of earlier ones.
     - ``make decap-budget``

The reviewer found these cases to hold as the plan states: the arithmetic
of the trunk spacing for a ``BUFx16f`` driver; the nearest and farthest
sink of every unit on the bounded tree; the unit gates' enable paths at
the root (197.5 to 493.9 ps of setup slack at SS); hold at FF in every
mode; the ring tree, whose registers all lie within 30.5 um of its
multiplexer; the trunk wires in the macro channels; decap leakage against
the idle ratio (0.12 uW against 549 uW); counting decaps as fill; and the
spare cells and engineering change 1, which need no site that a decap takes.

Review of the speed grades
--------------------------

A reviewer who had no part in the 900 MHz grade read the chapter Speed
grades with the chapters that it relies on (Clocks, Timing modes,
Floorplan, Spare cells, Decoupling capacitance and Clock trees), the
constraints with the core period taken from ``CORE_PERIOD_PS``, and the
grade's limits. The cases were worked on release 1.4's routed base and ECO
layouts, timed again at 1.111 ns at SS with their extracted parasitics, on
the kit's Liberty views, and on the first trial build of the grade, which
reached global route and stopped in the decap stage.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The grade runs the base's pin placement, which places the pins of
       each edge's region by the wire length of the netlist at hand. In the
       trial build 386 of the 414 pins stand elsewhere than in release 1.4,
       by up to 51.2 um (``upd_data[55]``, median 2.6 um), and the pin order
       differs on all four edges. Sides and layers match, and the macros and
       spare cells stand where they did. ``make check-abstract GRADE=900``
       would fail, and the grade would not drop into the base's place.
     - major
     - The grade's floorplan stage places every signal pin with
       ``place_pin`` at the layer, shape and position of release 1.4's
       abstract (``PIN_ABSTRACT``) instead of running the pin placer, and
       stops if a pin stands elsewhere. The second layout of run r14 has
       all 412 signal pins where the base has them.
     - run r14, run s08 (``make check-abstract GRADE=900``)
   * - G2
     - Synthesis of the patched RTL at 1.111 ns gives 18,857.7 um2, against
       18,734.5 um2 at 1.25 ns, so synthesis alone adds 123 um2 of the
       110 um2 that the chapter leaves. The trial reached global route with
       8,656.1 um2 of standard cells (52.99%), 4.3 um2 under the 8,660.4 um2
       ceiling, after 1,245 hold buffers. The section Hold allows 1,859. The
       614 more at 0.073 um2 (``BUFx2``) would add about 45 um2 and take the
       block to about 53.1%, so the two limits cannot both be met, and no
       stage stops when the cells pass 53%.
     - major
     - The cell area is the binding limit in the chapter. The global
       route stage prints the utilization and fails above 53% of the core,
       after the last hold repair. No area recovery was added. A power
       recovery pass of the repair on the first trial's global-route
       database changed no cell, and synthesis at a higher effort saved
       41 um2 for 1 ps of estimated slack, so neither was taken. The
       layout with the released pins reached 52.96% at global route.
     - run r14, run s08 (``make own-checks GRADE=900``, utilization)
   * - G3
     - The grade's decap plan is to come from ``make decap-budget GRADE=900``
       on the grade's finished layout, but that layout needs the decap
       stage, which reads the plan. The trial ran the stage with the base's
       plan and stopped, because the clock root region reached 2,572.9 of
       2,957.1 fF in 223.5 um2 of free sites (262 um2 in the base). The
       root stands at (113.0, 115.4) um in the trial against (136.2, 113.3)
       um in release 1.4, since the stage derives it from the grade's own
       placement.
     - major
     - The chapter says how the first plan was made: from trial t1 of
       run r14, routed without decaps, with its full-load activity
       (``make decap-budget GRADE=900``). The plan holds 78.7 pF in the
       base's nine regions, and the stage placed every region at its plan
       on the layout with the released pins.
     - run r14, run s08 (floorplan check with ``flow/decap_plan_900.json``)
   * - G4
     - Release 1.4 misses 124 ends at 1.111 ns, but the ends of the table's
       four classes add up to 123. The 124th is the enable of the credit
       unit gate (``u_credit_root_gate.u_gate/ENA``) at -7.9 ps. Its path
       runs from the core reset synchronizer through twelve buffers and
       inverters and three OR gates to a gate whose clock arrives 312 ps
       before the register's (127.6 against 439.2 ps at SS) and whose setup
       time is 60.2 ps. ``make path-classes`` times register data pins,
       macro inputs and ports only, so no class covers a clock gate
       enable, and the statements that all misses lie in four classes and
       that every other class keeps 18 ps are not shown. The table also
       leaves out two classes that the command prints, queue configuration
       (+245 ps) and input ports (-65 ps, 7 ends).
     - major
     - ``make path-classes`` now reports the clock gate enables and every
       end counted once, and the chapter's table lists every class that it
       prints, with the enable's budget in the text.
     - run r14 (release 1.4 at 1.111 ns), run s08
   * - G5
     - *Jacamar-DSRA interface* gives the core clock as 800 MHz with
       1.25 ns cycles, and ``TIMER`` counts cycles. With the same ``TIMER``
       the 900 MHz grade renews every allowance 12.5% more often (the
       16-bit maximum falls from 82.3 us to 73.1 us), and the core reset's
       64 cycles last 71.1 ns instead of 80 ns. The chapter calls the
       grades interchangeable on the chip, but software and the bench's
       reader are not told that register values depend on the grade.
     - major
     - The chapter and *Jacamar-DSRA interface*, section on cycles, say
       that every count is one of the grade's core clock. The interface's
       section Re-credit timer gives the period, ``TIMER`` + 16 + ``QUEUES``
       cycles, and the ``TIMER`` that keeps a period on the 900 MHz grade,
       9/8 ``TIMER`` + 34. The hand-off guide names the grade.
     - documents
   * - G6
     - The chapter's leakage figures are half of the kit's typical Liberty
       (``INVx1`` 51.2 pW, 503 pW and 5.10 nW, ``SDFHx1`` 271 pW, 2.61 nW
       and 26.4 nW). Release 1.4's 1,670 SLVT cells leak 35.0 uW, 21 nW
       each, so ten percent SLVT leaks about 100 uW, not 25 uW. The ratios
       rise, not fall, once leakage grows by more than 12.5% of the block's
       own (5.7 uW of 45.7 uW), because the dynamic part of each load grows
       by the same 12.5%. At ten percent SLVT the idle ratio comes to about
       8.1% and the quarter ratio to 34.0%, and at the 35% ceiling to 11.0%
       and 36.1%, against 7.4% and 33.5% in release 1.4. The targets hold,
       but the chapter's figures and direction do not.
     - minor
     - The chapter takes the leakage from the kit's Liberty, states that
       the ratios rise beyond 5.7 uW of added leakage, and gives the
       expected ratios at ten percent SLVT and at the ceiling.
     - run s08 (``make own-checks GRADE=900``, power ratio)
   * - G7
     - The half-period budgets of ``scan_in``, ``scan_out``, ``bist_done``
       and ``bist_fail`` stand in the sign-off configuration (0.625 ns in
       ``signoff/jacamar_dsra.toml``), not in the limits. Sign-off requires
       the constraints' ``-max`` to be at least the configured figure, so a
       900 MHz configuration that keeps 0.625 ns fails against the 555.5 ps
       that the constraints now set. The chapter names only
       ``CORE_PERIOD_PS`` as what each configuration sets, and the grade's
       limits file says that its budgets are those of the 800 MHz grade.
     - minor
     - The test ports' budgets moved into the settings that every
       configuration shares as ``input_pct`` and ``output_pct`` of 50, so
       they follow the grade's period.
     - run s08 (sign-off ``sdc`` on all three configurations)

The reviewer found these cases to hold as the chapter states. Every core
path loses 139 ps, and the class slacks at both periods match the command's
output. A bit-loading macro's 218 ps clock to output counts as 239.8 ps, and
the 50 ps macro setup time is not derated. The credit loop runs from a
queue-state macro's read data to its write data with 17.9 ps of slack at
1.111 ns, and 19 of its 24 cells are already SLVT. The trial has 3.7% SLVT
cells (1,809 of 48,606) and 1,245 hold buffers, and with placement estimates
every class, the gate enables included, meets 1.111 ns (worst +22.3 ps). On
release 1.4 at 1.111 ns the crossing bounds keep 785.7 ps of slack into the
ring node and 186.2 ps out of it, the reset and ``bist_start`` wires
1,032 ps, and the scan ports at half a period 58.5 ps. Shift mode keeps its
clock, and the core reset's 64 cycles cover the 55 that it needs at
900 MHz. Static IR drop scales from 1.12% to 1.26% at the workload's power
(1.58% at 1.25 times). With every gate open at the same period, the trial's
tree draws 6.588 mW against release 1.4's 6.603 mW from the same clock pin
load, so the clock power target holds on the trial. The utilization
arithmetic (8,660.4 um2 for cells, 110.8 um2 to spend) is right, all 981
macros and spare cells of the trial stand where they did in release 1.4,
and the spare reach falls to 26.8 um at a tenth of 1.111 ns, which is why
the chapter asks a later change to time its path.

Review of the manufacturing test plan
-------------------------------------

A reviewer who had no part in release 1.6 worked cases through the chapter
Manufacturing test of the specification with the final netlist of the
800 MHz ECO layout of release 1.5, its chain order and the kit's Liberty
views, using a three-valued simulator of its own for the flush and 1,024
random captures. Its findings and the fixes follow. Run s09 is the sign-off
run of release 1.6, and run r15 holds the pattern attempts.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A clock stop, such as ``clkbuf_leaf_12__14540_`` (a ``CKINVDCx8``
       clocking ``g_lane[4].u_lane.r[222]`` and ``r[225]`` at chain 2
       positions 803 and 804) or ``test_mode`` stuck at 0, which stops both
       trees. The first changed cycle always falls on the upstream register
       of the stopped group, so the flush rule gave not detected, while the
       last stopped register holds one value through the flush and is
       certain to show. 5,088 clock-network faults were affected.
     - major
     - The reviewer's fix, counting such a fault as detected when the last
       stopped register sees both values in the fault-free flush, was taken
       first as a held-register rule, and the gate-level cross-check of run
       s09 refused it: started from unknown, the stopped register stays
       unknown, so no replay shows a value there. Such faults now form the
       not detected class clock stopped, reported beside the coverage, and
       the flush detects by the first-change and lone-register rules
       alone (section How a fault is simulated).
     - run s09 (cross-check disagreements on stopped clocks); ``make
       fault-sim-case`` (``r1`` clock stuck at 0 is clock stopped)
   * - F2
     - ``scan_en`` stuck at 0 at its input buffer and on the branches of its
       tree, and a gate's ``SE`` stuck at 0 (``clockgate$_1``), came out not
       detected for the same reason.
     - major
     - Branches that reach one register are decided by the lone-register
       rule, which needs an edge in every cycle and no reached register in
       the cone of that register's pins. Faults that stop the shift on
       every register stay not detected (scan path): from the unknown start
       state every register stays unknown, so no bit can be shown to differ.
     - run s09 (scan path class)
   * - F3
     - ``clockgate$_101`` ``SE`` stuck at 0. Early in the first load the
       gate's enable is unknown, so the faulty state leaves the fault-free
       one before the first known change at cycle 634, and the chapter did
       not say whether a change to unknown counts.
     - major
     - A change from a known value to unknown is a change. The first-change
       rule stops at it, and the lone-register rule requires a clock edge in
       every cycle, so neither rests on a state that has already left the
       fault-free one.
     - ``make fault-sim-case``; run s09
   * - F4
     - The 98% target. 6,109 faults reach only macro pins, about 12,090 sit
       where the macros' unknown read data masks every register, and 5,469
       sit on the ``core_rst`` and ``ring_rst`` trees at the value that the
       setup holds, which bounds the test coverage near 94.3%.
     - major
     - The target stays at 98%, as the specification sets it, and the
       chapter states the bound. Captures now hold a reset low in one of
       sixteen patterns, which clears the synchronizers at once. The miss
       stands in ``signoff/pending`` with its figure and cause, and a
       macro bypass in test mode is named as the test change.
     - run r15 (three attempts); run s09
   * - F5
     - The 256 queue configuration gates decode the same nine registers, so
       in one pattern the loads of about 128 of them disagree and at most
       one can hold. No rule said which.
     - minor
     - For each pattern the gates are taken in a fresh order drawn from the
       seed, and a load is applied only if it agrees with those already
       taken. The load of a gate is found from the cone of its clock pulse
       alone, so it fixes no data bit of the registers behind it.
     - run r15
   * - F6
     - The data inputs during the load, unload and flush, and the test
       controls in the capture, were not given, and the flush verdicts of
       ``clockgate$_1``, ``$_285`` and ``$_295`` depend on them.
     - minor
     - One table gives every input for each step. Data inputs are 0 in the
       setup and flush and keep the last capture's values in a load.
     - ``make patterns`` (STIL test setup and procedures)
   * - F7
     - ``_43337_.A`` stuck at 1 (``test_mode`` into a read enable) fits
       both macro inputs and test setup.
     - minor
     - The causes are taken in a stated order, macro inputs before test
       setup, because the structure alone decides it.
     - run s09
   * - F8
     - 877 logic pins that the netlist leaves open (spare outputs, 44 spare
       flop ``QN`` pins, 7 ``FAx1`` ``CON`` pins) change the fault count
       by 1,754 depending on the source of the pin list.
     - minor
     - The pins are those of the Liberty view, and the open ones are
       untestable (unused).
     - run s09
   * - F9
     - With ``RESETN`` stuck at 1 a synchronizer is never cleared.
     - minor
     - The synchronizers start unknown and are cleared by the setup's
       first cycle only where the fault lets them. The verdict is the same.
     - run s09

The reviewer found these cases to hold as the chapter states. A register
behind a closed gate keeps its shifted bit, and no gate enable depends on
macro data. Clock gate ``ENA`` stuck at 0 or 1 and ``SE`` stuck at 1 are
decided exactly by the capture. ``scan_en`` stuck at 1 is detected by any
capture, and ``test_mode`` stuck at 1 is a test setup fault. The chip-enable
loads reach only macro pins. ``scan_lockup_15`` is clocked by the output of
``clockgate$_276``, its ``D`` and ``Q`` faults and its clock stuck at 1 are
detected through ``u_ring_node.r[16]``, and its clock stuck at 0 leaves it
transparent, which the zero-delay model cannot see. ``u_steering.r[14]``
captures an unknown bit, and the faults on its pins get the right causes.
The spare flops' clock and data sit on the tie-low net. The cycles per
pattern (809), the flush (1,616), the three fill bits of chain 15 and the
test time are right.

Review of the held-element rule
-------------------------------

Before the fault simulator took the held-element rule of release 1.7 (the
chain test's detection by implication), a reviewer who had no part in it
worked the cases of the chapter Manufacturing test through the rule on the
final netlist of the 800 MHz ECO layout of release 1.6, its chain order
and the kit's Liberty views, using the project's fault model. It applied the
rule as the chapter words it to the 40,379 faults that release 1.6 put into
the classes clock stopped and scan path, and stepped single faults cycle by
cycle through the setup and 1,000 flush cycles, in one three-valued lane
from the unknown start and in 63 lanes from random power-up states of every
register and the lockup latch. None of its findings makes the rule count
a fault that some power-up state would not show. Run s10 is the sign-off
run of release 1.7.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F10
     - ``scan_en`` stuck at 0 at its root (``input172`` ``A`` or ``Y``,
       ``rebuffer5194``) does not leave every register unknown, as the
       chapter says. In the first setup cycle the reset synchronizers are
       cleared, and with ``scan_en`` at 0 every gate follows its functional
       enable, which includes the reset, so the registers take their reset
       value during the setup. Stepped from the all-unknown start through the
       setup, every scan output is known in every flush cycle and differs
       from the fault-free unload on all 16 chains from cycle 804 (807 on
       chain 15). Started at the flush instead, with the synchronizers
       released, no scan output is known in 300 cycles, so the setup is the
       cause. A branch shows a known difference as well. ``rebuffer6576``
       ``Y`` stuck at 0 (23 registers and 9 gates on chains 13 to 15) differs
       on chain 14 from cycle 809. The release run puts all of these into
       scan path, because the flush rules start from the fault-free state
       after the setup and never step the faulty circuit through it.
     - major
     - Taken. The sentence is gone, and every fault that the flush rules
       leave in scan path is stepped cycle by cycle with the fault in place
       from the all-unknown state through the setup and the whole flush, in
       three values, and a known difference at a strobe counts as detected
       by the flush (section How a fault is simulated).
     - run s10 (faults detected by stepping, and the cross-check's replays of
       the flush class)
   * - F11
     - The lockup latch's clock stuck at 1 is listed as covered, but the
       rule does not reach it as worded. The reach of a fault passes through
       the latch's output, so for ``scan_lockup_15`` ``CLK`` stuck at 1 the
       last element reached on chain 15 is ``u_ring_node.r[16]`` at position
       699, which shifts, and the rule fails. The same holds for
       ``clockgate$_276`` ``GCLK`` and ``CLK`` stuck at 1 and
       ``clkbuf_leaf_10_clock_trunk_credit7004`` ``A`` and ``Y`` stuck at 1,
       all scan path today. From 63 random power-up states,
       ``scan_lockup_15`` ``CLK``, ``clockgate$_276`` ``GCLK`` and the
       buffer's ``Y`` stuck at 1 are each seen on chain 15 every time.
     - minor
     - The lockup latch is never taken as E. The chapter lists every fault
       on the latch's clock among the faults that the rule does not cover,
       and these six stay scan path.
     - run s10 (scan path class)
   * - F12
     - The second condition does not say what the lockup latch must do when
       it stands after E. ``clockgate$_276`` ``GCLK`` and ``CLK`` stuck at 0
       and ``clkbuf_leaf_10_clock_trunk_credit7004`` ``A`` and ``Y`` stuck at
       0 stop ``u_credit_engine.u_queue_config.r[5473]`` (chain 15, position
       697) and leave ``scan_lockup_15`` open in both phases. The latch
       then has neither an edge nor a scan enable, so the rule as written
       cannot count these four, although every random power-up state shows
       ``GCLK`` stuck at 0 on chain 15. The condition also says "known"
       where it means an edge and a scan enable that are known to be 1.
     - minor
     - The condition now asks for a clock edge known to be 1 and a scan
       input that is passed, and for a known enable of the lockup latch in
       both phases where it stands after E. The model evaluates the latch
       only while its clock is low, so it sees no change at the latch from
       these four faults, and release 1.7 counts them by the chain test with
       the latch as a clean stage. The latch is open in both phases and
       passes the held value, so the count holds for every start state, as
       the reviewer's 63 random states show, but it rests on the model and
       not on the rule's condition. The chapter says so.
     - run s10 (the four faults in class detected by the chain test)
   * - F13
     - The model takes a clock gate's output as ``CLK`` and (``ENA`` or
       ``SE``), but the gate holds a latch of its own that only opens while
       ``CLK`` is low. With ``CLK`` held at 1 (``clockgate$_276`` ``CLK``
       stuck at 1, or any clock net above a gate stuck at 1) the output
       keeps the power-up value of that latch, 0 or 1, while the three-valued
       check says 1. For a register this makes no difference, since either
       value stops it. For ``scan_lockup_15`` it does, because with the gate
       powered up at 0 the latch is transparent, not closed. The verdict
       survives only because the register before the latch sits behind the
       same clock (``r[5473]`` on ``clockgate$_276``, and ``r[1226]`` on
       ``clknet_leaf_21_clock_trunk_capacity5928`` in the 900 MHz grade).
     - minor
     - Taken: since the lockup latch is never taken as E (F11), the
       unknown start value of a gate's own latch can no longer make a
       latch count as held. A register behind such a gate is stopped
       whichever value the gate keeps.
     - ``make fault-sim-case`` (register cases); run s10
   * - F14
     - A gate that closes for one value of its own register is missed
       although every power-up state shows it. ``clockgate$_285`` ``SE``
       stuck at 0 leaves ``u_credit_engine.g_channel[2].u_grant_queue.r[266]``
       (chain 7, position 765) and the 32 registers before it behind the
       same gate without an edge while the state of ``r[266]`` is 0, and
       lets all of them shift while it is 1. ``r[266]`` takes a 0 from the
       flush within four cycles of its arrival and keeps it, and all 63
       random power-up states show the fault. The fault stays scan path.
     - minor
     - Not made in release 1.7. The chapter lists a gate that closes on its
       own register's value among the faults that the rule does not cover,
       and such a fault stays scan path.
     - run s10 (scan path class)
   * - F15
     - ``scan_lockup_15`` ``CLK`` stuck at 0 is listed in the release's
       fault list as untestable (redundant). The chapter says it stays not
       detected (scan path), since a transparent lockup latch changes the
       timing of the shift between the core and ring trees and the
       zero-delay proof cannot show that. As untestable it leaves the
       denominator of the test coverage.
     - minor
     - Not mended in release 1.7. A stuck-at on a pin of the lockup latch
       that changes its value in shift now reaches the latch's place on its
       chain, but the model evaluates the latch only while its clock is low,
       where a stuck-at-0 on the clock changes nothing, so run s10 still
       counts ``scan_lockup_15`` ``CLK`` stuck at 0 as untestable
       (redundant). It is one fault of each netlist, and the chapter says
       so. Taking every fault on the latch's pins to its chain place would
       mend it.
     - run s10 (fault list entry of ``scan_lockup_15``)

The reviewer found these cases to hold as the chapter states. A clock buffer stuck at
either value that stops registers on two chains is covered through either
chain (``clkbuf_leaf_0__14156_`` ``Y`` stuck at 1, chains 6 and 7), and a gate
output stuck at 0 over several chains is covered as well (``clockgate$_101``
``GCLK``, chains 13 and 14). A stopped register first on its chain
(``u_capacity_engine.g_lane[5].u_lane.r[357]``, chain 0, position 0) and last
on it (``u_update_decoder.r[166]``, chain 1, position 807) are covered.
Every chain register is an ``SDFH`` cell with only ``QN``, so every stopped
register has an inverted scan output, and the rule, stated on the cell's own
state, holds for all of them. For the buffer, the gate and the first
register, all 63 random power-up states show a difference and the unknown
start shows none, which is what the chapter's argument predicts. Of the 30,983 faults in class clock stopped,
30,979 meet both conditions exactly, and the other four are those of F12.
Clocks that stop only for some states (``clockgate$_276`` ``SE`` stuck at 0)
are left out, as the chapter says. The edge model is safe for this netlist,
because no stuck-at on the clock muxes (``AO32``) or on the inverter pairs of the
trees can invert a clock. The case of a register that returns its own
output through an enable that the flush holds is sound, but in this netlist
it applies to no register, because none of the 12,925 ``SE`` stuck-at-0
faults holds both start values. No chain register has an asynchronous pin,
and the four reset synchronizers, the only registers that do, are off the
chains and are cleared by the setup's first cycle for every power-up state.
Chain 15 (805 registers and the lockup latch) is read correctly with three
fill bits. The flush of 1,616 cycles gives every chain at least 808 strobes
with a known fault-free value, and a held register at position 0 reaches
the scan output by cycle 807.
