r07: hold buffers by path class
===============================

``make hold-report`` traced every hold buffer of the final layout (the
layout of r06 and s03, whose DEF files are identical) to the registers,
ports and macros at its ends, and timed hold in each mode at the FF corner
with the router's parasitics, one mode a session. A buffer whose nets feed
several classes is counted once, under the class of the tightest hold path
through it. This is a measurement only, and nothing was changed.

==========  =======  =====  ======  ==========  ===========  ===========
Class       Buffers  Share  Shared  Area (um2)  Worst func   Worst shift
==========  =======  =====  ======  ==========  ===========  ===========
shift       3,299    66.4%  3       249.0       13.09 ps     13.09 ps
port        1,182    23.8%  962     96.6        18.49 ps     8.18 ps
macro       261      5.3%   23      21.5        25.38 ps     25.38 ps
crossing    203      4.1%   192     17.9        21.96 ps     17.13 ps
functional  20       0.4%   1       1.5         18.30 ps     18.30 ps
total       4,965    100%   1,181   386.5
==========  =======  =====  ======  ==========  ===========  ===========

The buffers take 386.5 um2, 4.25% of the 9,092 um2 of standard cells (taps
and fill left out). Shift means a buffer between one chain member's output
and the next member's scan input, or the lockup latch. Port means a path
from an input or to an output port; most of these buffers sit on nets that
also feed functional paths from the ports. Mode bist gives the same figures
and paths as func. Against s02 the count rose from 4,554 to 4,965, mostly on
port and crossing paths, and the worst slack rose from +0.17 to +8.18 ps.

The ten worst hold paths of mode shift at FF:

==  ==========  =====  ============================================  ============================================
#   Slack (ps)  Class  Start                                         End
==  ==========  =====  ============================================  ============================================
1   8.18        port   scan_in[2]                                    u_capacity_engine.g_lane[3].u_lane.r[62]/SI
2   10.87       port   scan_in[6]                                    u_credit_engine.r[134]/SI
3   13.09       shift  u_capacity_engine.u_store.r[68]/QN            u_capacity_engine.r[2167]/SI
4   13.25       port   scan_in[4]                                    u_capacity_engine.r[895]/SI
5   13.26       shift  u_capacity_engine.g_lane[1].u_lane.r[368]/QN  u_capacity_engine.g_lane[4].u_lane.r[210]/SI
6   13.59       shift  u_credit_engine.u_queue_config.r[3485]/QN     u_credit_engine.u_queue_config.r[1368]/SI
7   13.72       shift  u_config_regs.response[26]/QN                 u_config_regs.response[21]/SI
8   13.76       shift  u_credit_engine.r[156]/QN                     u_credit_engine.u_queue_config.r[4763]/SI
9   13.94       shift  u_mbist.r[21]/QN                              u_credit_engine.u_queue_config.r[1085]/SI
10  14.12       shift  u_credit_engine.u_queue_config.r[2572]/QN     u_credit_engine.u_queue_config.r[1161]/SI
==  ==========  =====  ============================================  ============================================

The ten worst of mode func (mode bist gives the same ten):

==  ==========  =====  ============================================  ============================================
#   Slack (ps)  Class  Start                                         End
==  ==========  =====  ============================================  ============================================
1   13.09       shift  u_capacity_engine.u_store.r[68]/QN            u_capacity_engine.r[2167]/SI
2   13.26       shift  u_capacity_engine.g_lane[1].u_lane.r[368]/QN  u_capacity_engine.g_lane[4].u_lane.r[210]/SI
3   13.59       shift  u_credit_engine.u_queue_config.r[3485]/QN     u_credit_engine.u_queue_config.r[1368]/SI
4   13.72       shift  u_config_regs.response[26]/QN                 u_config_regs.response[21]/SI
5   13.76       shift  u_credit_engine.r[156]/QN                     u_credit_engine.u_queue_config.r[4763]/SI
6   13.94       shift  u_mbist.r[21]/QN                              u_credit_engine.u_queue_config.r[1085]/SI
7   14.12       shift  u_credit_engine.u_queue_config.r[2572]/QN     u_credit_engine.u_queue_config.r[1161]/SI
8   14.31       shift  u_credit_engine.u_queue_config.r[842]/QN      u_credit_engine.u_queue_config.r[5071]/SI
9   14.49       shift  u_credit_engine.u_queue_config.r[3818]/QN     u_credit_engine.u_queue_config.r[4523]/SI
10  14.56       shift  u_credit_engine.u_queue_config.r[1438]/QN     u_credit_engine.u_queue_config.r[1794]/SI
==  ==========  =====  ============================================  ============================================

The worst path here (+8.18 ps) differs from sign-off's hold slack of the same
layout (+7.3 ps in r06), because sign-off extracts its own parasitics.
Reordering the chains by clock subtree, which would remove most shift
buffers, changes the routed area and with it the frozen outline, so it is
left as area recovery after release 1.0.
