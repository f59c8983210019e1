Jacamar-DSRA interface
======================

This document gives everything that can be seen at the ports and through the
configuration registers of ``jacamar_dsra``. A testbench written from it alone
must be able to predict every grant, every drop counter and every register
read. Where two requests can meet on one address or resource, the outcome is
given, or the order is stated to be free.

Cycles are cycles of the core clock ``clk``, 1.25 ns in the 800 MHz grade
and 1.111 ns in the 900 MHz grade. Every rule below counts cycles and holds
in both grades. A time in ns that comes from a count of cycles is 8/9 as long
in the 900 MHz grade (section Re-credit timer gives the re-credit period of
each grade). An *edge* is a rising edge of ``clk``. A transfer on a
valid/ready interface happens at an edge at which both valid and ready are 1.
The edge at which a descriptor is transferred is called ``D`` below, and the
edge at which a command is transferred is called ``A``.

Ports
-----

===================  =====  ======  ==========  ==========================================
Port                 Dir    Width   Clock       Use
===================  =====  ======  ==========  ==========================================
``clk``              in     1                   core clock, 800 or 900 MHz
``rst_n``            in     1                   core reset, asserted low, asynchronous
``ring_clk``         in     1                   ring clock, 100 MHz, asynchronous to ``clk``
``ring_rst_n``       in     1                   ring reset, asserted low, asynchronous
``desc_valid``       in     1       clk         descriptor valid
``desc_ready``       out    1       clk         descriptor ready (registered)
``desc_data``        in     128     clk         descriptor
``gntN_valid``       out    1       clk         grant valid, channel N = 0, 1, 2
``gntN_ready``       in     1       clk         grant ready from channel N's scheduler
``gntN_data``        out    32      clk         grant word
``upd_valid``        in     1       clk         update beat valid
``upd_ready``        out    1       clk         update beat ready (registered)
``upd_first``        in     1       clk         first beat of an update message
``upd_data``         in     64      clk         update beat
``ring_in_valid``    in     1       ring_clk    ring beat valid, from the previous node
``ring_in_ready``    out    1       ring_clk    ring beat ready (registered)
``ring_in_first``    in     1       ring_clk    first beat of a ring frame
``ring_in_data``     in     32      ring_clk    ring beat
``ring_out_valid``   out    1       ring_clk    ring beat valid, to the next node
``ring_out_ready``   in     1       ring_clk    ring beat ready from the next node
``ring_out_first``   out    1       ring_clk    first beat of a ring frame
``ring_out_data``    out    32      ring_clk    ring beat
``scan_clk``         in     1                   scan clock, 100 MHz
``test_mode``        in     1                   selects ``scan_clk`` for every register, disables the macros
``scan_en``          in     1       scan_clk    scan shift enable
``scan_in``          in     16      scan_clk    scan chain inputs
``scan_out``         out    16      scan_clk    scan chain outputs
``bist_mode``        in     1                   memory BIST owns the macros
``bist_start``       in     1       async       starts the memory BIST (synchronized)
``bist_done``        out    1       clk         memory BIST finished
``bist_fail``        out    1       clk         memory BIST found a fault
===================  =====  ======  ==========  ==========================================

Every output is driven by a register. The ready and valid outputs and
``ring_out_first`` are also forced to 0 from the moment the reset pin of their
domain falls (section Resets). The ready inputs ``gntN_ready`` and
``ring_out_ready`` are not registered: a grant or ring beat is taken in the
same cycle in which ready is seen. A source may raise valid at any time and
must hold valid and data until the transfer. ``desc_ready`` and ``upd_ready``
never depend combinationally on an input.

In functional mode ``test_mode``, ``scan_en`` and ``bist_mode`` are 0. The
scan ports are inert in the RTL, where ``scan_out`` reads 0.

Descriptors
-----------

=========  =======  ==================================================
Bits       Field    Meaning
=========  =======  ==================================================
9:0        flow     service flow, 0 to 1,023
23:10      length   bytes to grant, 0 to 16,383
126:24     tag      classifier's own bits, covered by parity only
127        parity   set so that the XOR of all 128 bits is 0
=========  =======  ==================================================

Each accepted descriptor either gets exactly one grant on one channel or is
dropped and counted. It is dropped for the first of these causes that holds:

1. a parity error (the XOR of all 128 bits is 1), counted in ``DROP_PARITY``;
2. an invalid steering entry or a length of 0, counted in ``DROP_INVALID``.
   An entry is invalid when its valid bit is 0, its reserved bits are not
   all 0, or its queue is ``QUEUES`` or more. A descriptor of length 0 is
   dropped whatever its entry holds, and counted once. This holds from
   release 1.2. Releases 1.0 and 1.1 grant a descriptor of length 0 like
   any other, and ``INFO`` reads the same in all three;
3. no usable channel, counted in ``DROP_UNUSABLE``.

Every accepted descriptor is counted in ``ACCEPTED``.

The core reset ends inside the block at the second ``clk`` edge after ``rst_n``
rises. ``desc_ready`` and ``upd_ready`` rise at the third, so the first
transfer can take place at the fourth (one edge later when ``rst_n`` rises
close to an edge). From then on, while every ``gntN_ready`` is 1,
``desc_ready`` stays 1 and one descriptor is taken every cycle. The grant of a
descriptor transferred at edge ``D`` is presented in the cycle after edge
``D+5`` when its channel holds no older grant, and is taken at edge ``D+6`` if
``gntN_ready`` is 1. Descriptor to grant is therefore six cycles.

Each channel holds grants in order in an output queue of eight entries.
``desc_ready`` falls when some channel could not take every descriptor that
may already be in the pipeline. It is 1 at edge ``n`` whenever no output queue
held more than one grant after edge ``n - 2``. No grant is ever lost or
repeated, and grants on one channel leave in the order of their descriptors.

Steering
--------

The steering table has two banks, one active and one shadow. Each bank holds
1,024 entries of 32 bits, stored two to a 64-bit row. Row ``r`` (0 to 511) holds
flow ``2r`` in bits 31:0 and flow ``2r+1`` in bits 63:32.

=========  ==========  ===================================================
Bits       Field       Meaning
=========  ==========  ===================================================
0          valid       entry in use
5:1        group       transmission group, 0 to 31
13:6       queue       bonded queue, 0 to ``QUEUES`` - 1
16:14      chan_en     bit N enables channel N
18:17      profile0    profile used on channel 0
20:19      profile1    profile used on channel 1
22:21      profile2    profile used on channel 2
31:23      reserved    must be 0, or the entry is invalid
=========  ==========  ===================================================

A lookup reads the active bank. ``STEER_WRITE`` messages write whole rows of
the shadow bank. The steering macros are not reset, so you must write every
entry that traffic will use, in both banks if you swap them.

Sub-band masks
--------------

Each group has a 24-bit downstream mask, held twice (active and shadow). Bit
``8c + s`` gives the group sub-band ``s`` (0 to 7) of channel ``c``. A sub-band
is 512 subcarriers, which is 16 bit-loading rows. ``MASK_WRITE`` writes the
shadow mask of one group. Both copies are 0 after a core reset.

Bit loading and capacities
--------------------------

Bit loading is held for four profiles on each of three channels, 4 bits per
subcarrier, 4,096 subcarriers per channel and profile. A bit-loading row holds
32 subcarriers: nibble ``i`` (bits ``4i+3:4i``) is subcarrier ``32r + i``. Rows are
written by ``BITLOAD_WRITE`` into macro ``m`` at row ``a``. Macro ``m`` holds channel
``m / 2``. Its rows 0 to 127 hold profile ``2(m mod 2)`` and rows 128 to 255
profile ``2(m mod 2) + 1``. Profile ``p`` of channel ``c`` is therefore in macro
``2c + p / 2``, rows ``128 (p mod 2)`` to ``128 (p mod 2) + 127``.

A recalculation computes, for every group ``g``, profile ``p`` and channel ``c``::

  capacity[g][p][c] = sum over rows r = 0..127 with active_mask[g] bit (8c + r/16) set
                      of the sum of the 32 nibbles of row r of profile p, channel c

The result is at most 61,440 and takes 16 bits. The active mask is the one in
force when the recalculation runs. The capacities are kept in registers, which
the sweep reads, and written to the capacity memory, which you can read through
the ``CAPACITY`` registers. Capacity row ``{g, p}`` (7 bits, group in the upper
five) holds channel 0 in bits 15:0, channel 1 in 31:16, channel 2 in 47:32,
and 0 in 63:48. A ``CAPACITY`` read during a command run returns the row from
before or after the run, and never the old row after the new one. While
``bist_mode`` is 1 it returns undefined data.

``found[g][p][c]`` is 1 when the last recalculation gave ``capacity[g][p][c]``
other than 0. All found flags are 0 after a core reset.

Usable channels
---------------

Each bank of masks has a *pending* flag. It is set for the bank that becomes
active at a swap, and cleared for the active bank when a recalculation's
results take effect. Both flags are 1 after a core reset.

For a descriptor that looked up bank ``b``, with entry group ``g`` and profile
``pc`` on channel ``c``, channel ``c`` is usable when all of these hold:

- ``chan_en`` bit ``c`` of the entry is 1;
- mask ``b`` of group ``g`` has at least one sub-band on channel ``c``;
- ``found[g][pc][c]`` is 1, or the pending flag of bank ``b`` is 1.

A descriptor uses one steering bank and the mask bank of the same number. A
descriptor transferred at or after edge ``A + 1`` of a switch uses the new
copies of both, and every earlier one the old copies of both.
The found and pending flags are those in force during the descriptor's cycle 3
(between edges ``D+3`` and ``D+4``).

Channel choice
--------------

Each group has a rotating pointer, 0 after a core reset. Among the usable
channels the descriptor takes the first at or after the pointer, in the order
pointer, pointer + 1, pointer + 2 (modulo 3). The group's pointer then moves to
the chosen channel plus one, modulo 3. Dropped descriptors leave the pointer
alone. Descriptors are handled strictly in order.

Credit windows
--------------

Each queue has a granted count (32 bits), an allowance (32 bits) and a window
flag. All window flags are set after a core reset. For a descriptor on queue
``q`` that will be granted:

- ``base`` is 0 if the window flag of ``q`` is set, else the granted count of ``q``;
- ``new = min(base + length, 2^32 - 1)``;
- the granted count of ``q`` becomes ``new``, and the window flag is cleared;
- the grant is conforming when ``new`` is at most the allowance of ``q``.

A dropped descriptor changes neither the count nor the flag. The allowance is
undefined until the first sweep after a core reset, and so is the conformance
bit of a grant on a queue that has not been swept since the reset.

Timing against the sweep. The sweep writes the allowance of queue ``q`` and sets
its window flag at one edge ``W``. A descriptor transferred at ``D`` reads the flag
in its cycle 3: it sees the flag set when ``W <= D+3``. It compares against the
allowance written at or before ``D+4``. When ``W = D+4`` it therefore continues
the old window but is judged against the new allowance. A set and a clear
of one flag at the same edge leave the flag set, so the next descriptor on that
queue starts the new window.

Grants
------

==========  ===========  ==================================================
Bits        Field        Meaning
==========  ===========  ==================================================
13:0        length       the descriptor's length
21:14       queue        the entry's queue
23:22       profile      the entry's profile on the chosen channel
24          conforming   1 when the queue stayed within its allowance
31:25       sequence     per-channel count of grants, modulo 128
==========  ===========  ==================================================

The sequence number of the first grant on each channel after a core reset is 0.

Update messages
---------------

Update messages arrive on the 64-bit update port. The first beat of a message
(the header) has ``upd_first`` = 1, and its data beats have 0. The opcode is in
header bits 63:60. Header bits that the table does not name must be 0.

======  ==================  ===================================  ==========
Opcode  Message             Header fields                        Data beats
======  ==================  ===================================  ==========
0x1     ``STEER_WRITE``     8:0 shadow row                       1: the row
0x2     ``BITLOAD_WRITE``   2:0 macro (0 to 5), 10:3 row         2: row bits 63:0, then 127:64
0x3     ``MASK_WRITE``      4:0 group, 28:5 mask                 0
0x4     ``PROFILE_UPDATE``  none                                 0
0x5     ``SWITCH``          none                                 0
0x6     ``ARM``             none                                 0
======  ==================  ===================================  ==========

A message takes effect after its last beat. Messages take effect in order.

- ``ARM`` sets the armed flag. A ``SWITCH`` that finds it set swaps the
  steering banks and the mask banks at edge ``A + 2`` and clears it.
- ``PROFILE_UPDATE`` and ``SWITCH`` start a recalculation followed by a sweep,
  called a command run. ``SWITCH`` starts one whether or not it swaps.

A message is malformed when its opcode is not in the table, a named-zero bit is
1, the macro number is 6 or 7, or a new first beat arrives before its data
beats are complete. A malformed message is dropped and counted once in
``MALFORMED``. A beat with ``upd_first`` = 0 that arrives when a header is
expected is dropped without being counted; after a core reset the decoder
therefore waits for the next first beat.

``upd_ready`` is 0 while the core is in reset. It falls in the cycle after a
well-formed ``PROFILE_UPDATE`` or ``SWITCH`` header is transferred and stays 0
until that command run has ended, so a command is never accepted while
another command run is in progress. A malformed ``PROFILE_UPDATE`` or
``SWITCH`` starts no run. ``upd_ready`` is 1 at all other times. Because no
update can be accepted during a command run, bit-loading rows never change
while a recalculation reads them, and shadow copies are never written while
descriptors from before a swap are in flight.

Command run schedule
--------------------

For a command transferred at edge ``A``:

==============================================  =====================
Event                                           Edge
==============================================  =====================
banks swapped (``SWITCH`` when armed)           ``A + 2``
new found flags in force, pending cleared       ``A + 264``
allowance of queue ``q`` written, flag set      ``A + 280 + (q | 1)``
last allowance written                          ``A + 280 + QUEUES - 1``
``upd_ready`` back to 1                         at most ``A + 280 + QUEUES + 2``
==============================================  =====================

The sweep writes two queues of one row together, so queues ``2k`` and ``2k+1``
get their allowance at the same edge. For queue ``q`` it computes::

  total     = sum over channels c with the queue's chan_en bit c set
              of capacity[group][profile_c][c]            (18 bits)
  allowance = (total * weight) >> SHIFT

with ``group``, ``chan_en``, ``profile_c`` and ``weight`` from ``QUEUE_CFG[q]``. The
configuration and ``SHIFT`` are read during the sweep, so a write that meets
the sweep may take effect in this sweep or the next: the order is free.

The recalculation and sweep take ``280 + QUEUES`` cycles against the
specification's limit of ``450 + QUEUES``.

Re-credit timer
---------------

When ``TIMER`` is not 0, the timer counts the cycles that begin at an edge at
which no run is in progress, adding one at the edge that ends each such cycle.
A command accepted at edge ``A`` is in progress from edge ``A + 2`` up to the
edge before its last allowance write (``A + 278 + QUEUES``), so the cycles that
begin at ``A`` and ``A + 1`` are still counted, unless a timer sweep is in
progress in them.

When the count reaches ``TIMER`` at edge ``E``, it restarts from 0 and a timer
sweep starts. The timer sweep writes queue ``q`` at edge ``E + 17 + (q | 1)`` with
the capacities of the last recalculation, and is in progress from edge ``E`` up
to the edge before its last write (``E + 15 + QUEUES``). While it runs, the count
stays where it is.

The re-credit period, from the start of one timer sweep to the next while no
command runs, is therefore ``TIMER + 16 + QUEUES`` cycles. With 256 queues
that is ``TIMER + 272`` cycles, at most 65,807, which is 82.3 us in the
800 MHz grade and 73.1 us in the 900 MHz grade. The 272 cycles do not scale
with ``TIMER``, so to keep the period of an 800 MHz setting in the 900 MHz
grade you write::

  TIMER900 = 9/8 (TIMER800 + 272) - 272 = 9/8 TIMER800 + 34

rounded to the nearest integer. This is exact when ``TIMER800`` is a multiple
of 8, and it stays within 16 bits up to ``TIMER800`` = 58,223.

A command accepted at edge ``A`` abandons the timer sweep, since the command
run re-credits every queue: no timer sweep writes a queue at edge ``A + 2`` or
later, even where that would be its last write. If the count reaches
``TIMER`` at edge ``A + 2`` itself, it restarts from 0 and no timer sweep
starts.

Writing ``TIMER`` with a value other than the one it holds restarts the count
from 0, and writing 0 stops the count. A timer sweep in progress runs to its
end either way. Writing the value that it already holds changes nothing.

Configuration ring
------------------

The ring carries frames of two 32-bit beats. The first beat, marked by
``ring_*_first`` = 1, is the header. The second carries data.

========  ==========  ============================================================
Bits      Field       Meaning
========  ==========  ============================================================
7:0       hop         nodes still to pass; 0 addresses this node
8         write       1 for a write, 0 for a read
9         response    0 for a request, 1 for a response
10        error       set in a response that failed
15:11     tag         the requester's own bits, returned unchanged
31:16     address     register address
========  ==========  ============================================================

A node forwards a response unchanged and a request with ``hop`` other than 0
with ``hop`` decremented. A request with ``hop`` = 0 is carried out, and its
frame leaves as a response with ``response`` = 1, the same hop, write bit, tag
and address, the error flag, and the read data (for a write, the write data). A
beat with ``ring_in_first`` = 0 where a header is expected is dropped, and a
frame cut by a new first beat is dropped. Frames leave the node in the order
in which they arrived.

The node takes each access into the core domain and waits for the answer, with
``ring_in_ready`` at 0 meanwhile. While the core is in reset the node answers at
once with ``error`` = 1 and data 0, and an access still pending when the core
enters reset is answered the same way. An access to an unmapped address, or a
write to a read-only register, is answered with ``error`` = 1 and changes
nothing; a read of an unmapped address returns 0.

Registers
---------

Every register is 32 bits. Unnamed bits read 0 and ignore writes.

=============  =================  ====  =========  =============================================
Address        Name               Type  Reset      Contents
=============  =================  ====  =========  =============================================
0x0000         ``INFO``           RO    see text   31:16 0x0D5A, 15:0 ``QUEUES``
0x0001         ``STATUS``         RO    0          0 active bank, 1 armed, 2 run in progress
                                                   (a command run or a timer sweep),
                                                   3 BIST running, 4 BIST finished
0x0002         ``TIMER``          RW    0          15:0 cycles counted between timer sweeps,
                                                   0 off
0x0003         ``SHIFT``          RW    0          3:0 allowance shift
0x0004         ``BIST``           RO    0          12:0 fail bit of each macro, 16 finished
0x0008         ``ACCEPTED``       RW    0          descriptors accepted
0x0009         ``DROP_PARITY``    RW    0          descriptors dropped for parity
0x000A         ``DROP_INVALID``   RW    0          descriptors dropped for an invalid entry
                                                   or a length of 0
0x000B         ``DROP_UNUSABLE``  RW    0          descriptors dropped for no usable channel
0x000C-0x000E  ``GRANTS0-2``      RW    0          grants issued into the output queue of
                                                   channel 0, 1, 2
0x000F         ``MALFORMED``      RW    0          malformed update messages
0x1000 + q     ``QUEUE_CFG``      RW    0          4:0 group, 7:5 chan_en, 13:8 profiles
                                                   (2 bits per channel, channel 0 lowest),
                                                   21:14 weight
0x2000 + 2r    ``CAPACITY``       RO    memory     bits 31:0 of capacity row r (0 to 127)
0x2001 + 2r    ``CAPACITY``       RO    memory     bits 63:32 of capacity row r
=============  =================  ====  =========  =============================================

Counters wrap at 2^32. A write sets a counter to the written value; an event in
the same cycle as the write is lost. ``QUEUE_CFG`` addresses with ``q`` of
``QUEUES`` or more are unmapped. A queue's group, profiles and weight may be
changed only while no valid steering entry of the active bank names the queue.

Memory BIST
-----------

With ``bist_mode`` = 1 the BIST owns all 13 macros, and descriptors and update
messages must not be sent. A rising edge on ``bist_start`` (synchronized into
the core domain) starts a March C- test of every macro in parallel, with solid
backgrounds. An edge on ``bist_start`` while ``bist_mode`` is 0 is ignored.
``bist_done`` falls within four cycles after ``bist_start`` rises, rises when
the test ends, and stays 1 until the next start or reset. ``bist_fail`` is
then 1 if any macro failed, and the ``BIST`` register gives one fail bit per
macro.

=====  =================================
Bit    Macro
=====  =================================
0-3    steering, bank 0 low and high, bank 1 low and high
4-9    bit loading 0 to 5
10     capacity
11     queue state, granted
12     queue state, allowance
=====  =================================

The test takes fewer than 3,000 cycles. It ends on the all-zero background,
so every macro holds zeros afterwards and every steering entry reads as
invalid until it is written again.

Resets
------

Each reset is asserted asynchronously at its pin and released synchronously
inside the block. While a reset is in force, from the moment its pin falls,
its interfaces accept nothing and offer nothing. ``desc_ready``, ``upd_ready``
and ``gntN_valid`` are 0 from the fall of ``rst_n``, and ``ring_in_ready``,
``ring_out_valid`` and ``ring_out_first`` from the fall of ``ring_rst_n``.
They follow the pin through the reset synchronizer's asynchronous clear,
buffers and one gate, so a transfer can still take place at an edge that
comes sooner after the pin falls than the delay of that path, which
*Jacamar-DSRA integration notes*, section Resets, gives for each layout.

========  =======================================  ===================================
Reset     Minimum length                           Reason
========  =======================================  ===================================
rst_n     64 core cycles and 4 ring_clk cycles     synchronizer, gate latches, the
                                                   longest pipeline, and the ring
                                                   node's view of the core reset
ring_rst  8 ring_clk cycles                        synchronizer and the handshake into
                                                   the core domain
========  =======================================  ===================================

A core reset alone clears every core register: queue state flags, queue
configuration, counters, masks, bank, armed flag, pointers, sequence numbers
and the grant queues. Grants not yet taken are lost. The macros keep their
contents but are not trusted. An update message cut by the reset is lost, and
the decoder waits for the next first beat. The ring keeps working: accesses
during the core reset get ``error`` = 1.

A ring reset alone clears the ring node, and frames inside the node are lost.
A ring write is lost when ``ring_rst_n`` falls before the first ``ring_clk``
edge that follows the transfer of its data beat, and takes effect when
``ring_rst_n`` falls after the second ``ring_clk`` edge that follows it.
Between the two edges it may take effect or be lost. The response of a read
or write in the node is lost in every case. The core is not disturbed.
``ring_in_ready`` rises at the fourth ``ring_clk`` edge after ``ring_rst_n``
rises, so the first beat can be transferred at the fifth (one edge later when
``ring_rst_n`` rises close to an edge).

The outputs that fall with the reset pin, and the rule for a ring write, are
those of engineering change 2, which both shipping configurations carry. The
800 MHz base layout, built from the frozen RTL of release 1.1, does not have
the change. There ``gntN_valid``, ``ring_in_ready``, ``ring_out_valid``,
``ring_out_first`` and the ring node's access request fall only at a clock
edge after the reset pin falls, and ``ring_in_ready`` rises one ``ring_clk``
edge earlier after the ring reset ends.

Ordering and collisions
-----------------------

========================================================  ==================================================
Case                                                      Outcome
========================================================  ==================================================
descriptor and sweep on one queue                         by the edge rule in Credit windows
back-to-back descriptors on one queue or on the           each sees the count of the one before,
two queues of one queue-state row                         as if handled one at a time
steering shadow write and a switch                        messages take effect in order; the write
                                                          lands in whichever bank is shadow then
switch or profile update while a command run goes on      not accepted until the run ends
switch or profile update during a timer sweep             accepted; the timer sweep is abandoned (Re-credit
                                                          timer)
bit-loading write during a recalculation                  impossible: ``upd_ready`` is 0
ring access during a core reset                           answered at once with ``error`` = 1
ring reset during a ring write                            lost or taken by the edge rule in Resets;
                                                          no response
ring access in the first cycle after a core reset         carried out normally once the core is out of
                                                          reset; if it reaches the node before then,
                                                          it gets ``error`` = 1
message cut by either reset                               lost; the next message with a first beat
                                                          applies
grant back-pressure                                       grants wait in order; ``desc_ready`` falls;
                                                          nothing is lost
ring write of ``QUEUE_CFG`` or ``SHIFT`` during a sweep   order is free
========================================================  ==================================================
