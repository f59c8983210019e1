r08: leaf clock gates of 4 to 64 bits
=====================================

Release 1.0 spent 5.46 mW of its 10.98 mW of standard-cell power at full load
in the clock network (s03). A per-instance breakdown of that figure on the s03
layout, with the workload's activity, put 4.03 mW in the tree buffers and
1.42 mW in the 1,929 clock gates. The tree buffers' switching power was 2.93
mW, and of the capacitance they drive at full rate, 4.4 pF were the clock
pins of the 1,929 gates, 1.2 pF register clock pins, 0.8 pF buffer inputs and
2.2 pF wire. Synthesis had split every enable into gates of five or six bits:
the queue configuration alone had 1,023 gates, four for each queue, and 1,230
gates never opened during the workload.

Trial syntheses with other gate limits gave:

=========================  =====  ===========  ==============
Limits (bits)              Gates  Gated bits   Cells
=========================  =====  ===========  ==============
none (release 1.0)         1,910  10,694       40,712
at most 24                 594    12,238       39,598
at most 32                 482    11,614       39,673
at most 64                 439    12,238       38,995
at least 4, at most 64     428    12,121       39,137
at most 128                364    10,701       -
at least 24, at most 64    128    5,625        -
=========================  =====  ===========  ==============

Above 64 bits the share of gated bits falls again, and a lower bound of 24
leaves half the registers on multiplexers. The limits of 4 and 64 were taken
and laid out with the release 1.0 scan order and floorplan. The power-ratio
check on that layout gave:

=============  =================  ========  ============
Load           Release 1.0 (s03)  r08       Change
=============  =================  ========  ============
Full, clock    5.459 mW           2.407 mW  -56%
Full, total    10.978 mW          6.725 mW  -39%
Idle           5.6%               7.9%      of full load
Quarter        32.2%              33.1%     of full load
=============  =================  ========  ============

The clock tree step reported 716 buffers, 11 levels and 34.5 mm of wire
against 574, 11 and 30.4 mm before, because the gates of more than 24
registers drive leaf buffers of their own. Those buffers switch only while
their gate is open. The layout needed about 5,600 hold buffers, more than
release 1.0, and run r09 deals with them. Timing was not signed off on this
layout.
