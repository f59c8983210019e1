r03: shift-mode hold
====================

The first sign-off subset on the full netlist failed hold in mode ``shift`` at
every corner, while ``func`` and ``bist`` passed::

  fail hold/shift/SS: -0.076759 ns (at least 0), scan_en to u_mbist.u_start_sync.r[0]/SE; 50 of 43952 endpoints miss
  fail hold/shift/TT: -0.050873 ns, u_ring_node.r[99]/QN to u_config_regs.r[334]/D; 51 of 43952 endpoints miss

The flow repaired timing in mode ``func`` only. In ``shift`` every register runs
on ``scan_clk``, so the capture paths from the ring node into the core
registers, and ``scan_en`` itself, are timed there and nowhere else. Synthesis
also tied the test enable of the 2,000 inferred clock gates to 0, which would
have kept their registers from shifting at all.

The fix times all three modes as scenes during repair, at both corners, and
connects the inferred gates' test enable to ``scan_en``. Repair then also gave
``scan_en`` a buffer tree (752 buffers, largest fanout 64). The scan chains put
the ring registers last, behind a lockup latch, because with the ring
registers first the ``scan_in[0]`` hold path missed by 4 ps.

=========================  ==========  =========
Figure                     r03         r04
=========================  ==========  =========
hold, shift, SS (ps)       -76.8       met
hold, shift, TT (ps)       -50.9       met
hold endpoints missed      50          0
=========================  ==========  =========
