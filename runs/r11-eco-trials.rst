r11: ECO trials on the release 1.1 block
========================================

Three versions of the ECO stage ran on the routed release 1.1 block, each in
under a minute, before the one that release 1.2 uses. All three changed the
same register, ``u_steering.r[37]``, and all three passed the equivalence
run against the release 1.1 netlist with exactly that register differing.

=====  ==========================================  =====  =======  ======
Trial  How the cone's inputs joined the layout     Added  Removed  Nets
=====  ==========================================  =====  =======  ======
1      at the driving register's or macro's own    52     35       168
       net
2      gates of the start layout reused where      44     35       155
       alike through buffers; other inputs at the
       nearest copy through buffers
3      as 2, seen through inverters as well, with  40     31       154
       each signal's polarity
=====  ==========================================  =====  =======  ======

Trial 1 copied the cone as synthesis wrote it. Its reset input landed on the
root net of the core reset tree, driven by the synchronizer 105 um from the
register, which would have slowed every reset path (design review, finding
E3). Trial 2 reused the three reset inverters of the start layout, but the
reset then joined an inverter output 91 um away, because the reset tree is
built from inverters as much as from buffers. Trial 3 traces signals through
both and joins the reset at an inverter of the tree 1 um from the register.
It also reuses four select decoders, and no net outside the changed ones
gets new wires. Trial 3 is the ECO of release 1.2.

A first sign-off run of trial 1, with the bench not yet patched, passed
every layout, timing, logic and deck check, and failed power and IR because
the workload run on the ECO netlist met a grant of length 0 that the old
model expected::

  ERROR power  0 of 1 items passed
    error run: the workload test=workload fails on the final netlist: BENCH FAIL,
    after: ERROR: channel 1 grant at edge 3247 is 0126739e, expected 013a4000
    (flow 60, descriptor at edge 3238; length 13214/0 queue 153/233 )

With the patched bench, a whole run of trial 2 failed only the record check,
which had no rows for the change's configuration yet. Trial 3's run with
``--record`` then passed (SIGNOFF PASS, 31 passed) and wrote those rows.

The timing models of trial 1 differed from release 1.1's in up to 26
entries a corner, on scan inputs 13 and 14 (capacitance up to 2.2% higher),
and those of trial 3 in 13 entries a corner, among them scan input 13's
capacitance (2.1% higher), whose wire runs past the new cells. The release 1.1 views therefore stay committed beside
the ECO's, one set for each configuration's rebuilt check.
