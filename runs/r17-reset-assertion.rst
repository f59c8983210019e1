r17: engineering change 2, handshake outputs under an asserted reset
=====================================================================

Each reset pin clears its synchronizer at once, but the ready, valid and
request signals that a domain presents across its boundary came from
registers that take the reset only at the next edge. In release 1.7
``ring_in_ready``, ``ring_out_valid`` and ``ring_out_first``, the ring
node's access request into the core and ``gntN_valid`` all stayed up until
that edge, and in silicon a reset that arrives inside a flop's setup window
can clear some bits of a word and not others. Only ``desc_ready`` and
``upd_ready`` were gated with the reset.

Test first
----------

The bench test ``reset_offsets`` (``eco/tb2.patch``, run with ``resets``)
drops each pin at 16 points of a clock period while a ring beat, a
forwarded frame, a ring write or grants wait, and checks every handshake
output 1 ps after each fall and at every edge while the pin is low. On the
RTL of release 1.7 with the new bench it failed at every offset:

::

  ERROR: ring_in_ready is 1 at 268.714 ns, 0.001 ns after ring_rst_n fell at 268.713 ns
  ERROR: ring_in beat transferred at the edge at 278.400 ns, 9.687 ns after ring_rst_n fell at 268.713 ns
  ERROR: gnt0 grant transferred at the edge at 21788.225 ns, 1.211 ns after rst_n fell at 21787.014 ns
  213 errors
  BENCH FAIL

Sign-off's design check refuses a bench that reads a signal inside the
design, so the access request is covered by a formal proof of the ring node,
the grant queue and their synchronizers (``make prove-reset-outputs``): no
handshake output and no access request is 1 while its reset pin is low or
its synchronizer still holds the domain in reset. ``make
prove-reset-outputs-bad`` shows it refusing the frozen ring node, the
frozen grant queue and a ring node without the gate on its request.

First fix and layouts (t1)
--------------------------

The first patch gated the outputs with the reset and left the ring node's
header and data registers without reset, so that the core could still
latch an access after the request was withdrawn. Both layouts failed:

- The 900 MHz grade's global route stage stopped at 53.04% of the core
  against the outline's 53%. Release 1.7's inputs, rebuilt beside it, ended
  at 52.97% with 177 hold buffers at that stage; the patched netlist needed
  590 there and 1,225 at the clock tree stage (925 in release 1.7). The
  paths from ``ring_in_data`` to the header and data registers had lost the
  reset gate in front of them, and the clock tree stage put 220 hold buffers
  on the ring node's data pins where release 1.7 had 17.
- The 800 MHz hand-off, now laid out from the patched RTL, reached global
  route at 52.71%, but the decap stage stopped on the base's plan:
  ``bitload_channel_0 cannot reach the planned capacitance`` (8,685.3 of
  10,004.3 fF).

Second fix
----------

The ring node now passes the ring reset through one more register and
clears every register at the edge after the one that first sees the reset,
all bits at one timed edge, while the gates still drop its outputs and the
request as soon as the pin falls. The frame buffer keeps a withdrawn access
for at least a ring cycle (10 ns), and the core latches an access within
four core cycles of the request, so the buffer needs no exemption from the
reset and the header and data paths keep their reset gate. The grant
queues need no such step: their valid output stays gated for the whole
reset, and they are cleanly reset before the synchronizer releases it.

Each layout then got a decap plan of its own from a trial routed without
decaps (t2 for the hand-off, t3 for the grade), by ``make decap-budget`` on
that trial and its full-load activity, as the grade's first plan was made
in run r14.

==============================  ================  ===============
Global route stage              800 MHz hand-off  900 MHz grade
==============================  ================  ===============
release 1.7 inputs              -                 52.97%
t1, frame buffer without reset  52.71%            53.04%, stopped
second fix (t2, t3)             52.78%            52.97%
planned decaps (t2, t3)         82.0 pF           81.5 pF
==============================  ================  ===============

Sign-off and own checks of the new layouts
------------------------------------------

A whole sign-off run of the hand-off with ``--record`` renewed its rows of
``runs/signoff.csv`` (setup +69.2 ps, hold +8.9 ps, 63.93 mW). For the
grade, a first whole run stopped at once because the grade's design file
(``make GRADE=900 build/jacamar_dsra_900/design.json``) had not been made,
and a run of the checks that give the recorded figures (``--only
design,bench,size,placement,routing,power,slack,constrained,exceptions``)
renewed its rows: setup +15.6 ps, hold +7.9 ps, 71.78 mW, all nine checks
passed. The release run signs both off in full. The hand-off's run passed
every check but crossings, which found the synchronized ring reset reaching
the core's request synchronizer through the new gate:

::

  fail unlisted/func: 1 crossings with no [[crossing]] entry: u_ring_reset_sync.r[1] (ring_clk)
       to u_config_regs.u_request_sync.r[0] (clk)

The request's synchronizer entry names the reset as the gate that it may
have, and the reset's own path into that synchronizer is now listed as a
reset crossing. The crossings check then passed on the hand-off.

The project's own checks, without the IR drop and test coverage, which
follow sign-off and the fault simulation:

==========================  ===================  ===================
Check                       800 MHz hand-off     900 MHz grade
==========================  ===================  ===================
clock skew at SS            52.1 ps              55.4 ps (release 1.7:
                                                 69.2 ps, open)
port registers to the mean  20.2 ps              27.0 ps
clock slew, least margin    12.0 ps              1.5 ps at TT, fails
clock power at full load    2.571 mW (2.6)       2.996 mW (2.93), fails
hold buffers (shift paths)  1,207 (97)           1,209 (25)
utilization                 52.8%                53.0%
SLVT share                  4.4% of 47,263       4.0% of 48,404
idle / quarter load         8.1% / 34.8%         7.7% / 34.7%
decap cells                 16,455, 82.0 pF      15,850, 81.6 pF
==========================  ===================  ===================

On the grade the tree builder put 901 buffers in the clock trees of the new
placement where release 1.7's layout had 812 (counted on the clock tree
stage's databases of both), which took the skew under its target and the
clock power over its own, where release 1.7 had 0.005 mW left. The slew
margin falls short on one net: the clock tree stage put a ``BUFx2`` delay
buffer (``clock_delay5883``) in front of three early registers that lie far
apart, ``u_mbist.r[1]`` and two ingress port registers, and it sizes delay
buffers by their pin count alone. Both stand in ``signoff/pending`` as the
project's own rows, and the skew row goes. A bound on the tree builder, or
delay buffers sized by the length of their net, was not tried in this run.
