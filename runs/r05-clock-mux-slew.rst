r05: slew at the ring clock multiplexer
=======================================

Two routes were tried from the clock-tree database of r04, each judged by
sign-off's electrical and slack checks.

A 10% slew and capacitance margin on the repair after global routing did not
help, because repair does not visit a net that case analysis holds constant,
and it cost a hold miss of 0.05 ps on a shift path. That change was dropped.

The route stage now sizes the inverters inside the root clock multiplexers up
to x3 before legalization. Only ``u_ring_clock_mux._02_`` matched.

=========================  ==========  ===========  ==========
Figure                     r04 / s01   margin       resize
=========================  ==========  ===========  ==========
worst slew, SS (ps)        335.3       326.8        under 320
pins over the limit        11          11           0
setup slack (ps)           +71.1       +75.1        +71.1
hold slack (ps)            +1.6        -0.05        +1.5
=========================  ==========  ===========  ==========

The same run showed that the GDS rule depended on the DEF, which make took
for unchanged after the new route, so an old GDS was kept. The rule now
depends on the database.
