s08: release 1.5
================

A fresh clone of commit d0f1709, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release``: the 800 MHz base from
synthesis to GDS with its views, then its metal-only ECO and views, and
beside them the 900 MHz grade from synthesis to GDS with its views; then
the sign-off command's whole run with the release bars on each of the three
configurations, one after another, each followed by the project's own
checks and the floorplan check on its layout, the ECO equivalence run and
the grade's abstract comparison. The two 800 MHz DEFs are byte-identical to
release 1.4's (run s07), and the grade's DEF to trial t6 of run r14, on
which its rows of ``runs/signoff.csv`` were renewed. The record check passed
26 of 26 on each configuration.

====================================  ==============================================
Configuration                         Verdict
====================================  ==============================================
``signoff/jacamar_dsra.toml``         SIGNOFF PASS, 31 passed; frozen, antenna and
                                      levels N/A; record 26/26
``signoff/jacamar_dsra_eco1.toml``    SIGNOFF PASS, 32 passed, frozen 7/7; antenna
                                      and levels N/A; record 26/26
``signoff/jacamar_dsra_900.toml``     SIGNOFF PASS, 31 passed; frozen, antenna and
                                      levels N/A; record 26/26
====================================  ==============================================

The 900 MHz grade (``signoff/jacamar_dsra_900.toml``)::

  signoff 1.6d: jacamar_dsra_900 (block, asap7); logs in /var/cache/jacamar_dsra/rel15/signoff/jacamar_dsra_900
  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 45 s
  PASS  structure    7 of 7 items passed, 49 s
  N/A   antenna      the kit has no antenna rules
  PASS  crossings    14 of 14 items passed, 156 s
  PASS  placement    4 of 4 items passed, 182 s
  PASS  design       14 of 14 items passed, 186 s
  PASS  grid         7 of 7 items passed, 221 s
  PASS  bench        17 of 17 items passed, 370 s
  PASS  coverage     3 of 3 items passed, 371 s
  PASS  lvs          7 of 7 items passed, 386 s
  PASS  equiv        6 of 6 items passed, 464 s
  PASS  parasitics   3 of 3 items passed, 750 s
  PASS  electrical   19 of 19 items passed, 750 s
  PASS  slack        63 of 63 items passed, 754 s
  PASS  corners      14 of 14 items passed, 754 s
  PASS  rtl          7 of 7 items passed, 926 s
  PASS  routing      6 of 6 items passed, 1548 s
  PASS  power        5 of 5 items passed, 1812 s
  PASS  macros       19 of 19 items passed, 1819 s
  PASS  exceptions   3 of 3 items passed, 1908 s
  PASS  constrained  26 of 26 items passed, 1909 s
  PASS  clocks       21 of 21 items passed, 1909 s
  PASS  sdc          34 of 34 items passed, 1910 s
  PASS  gatesim      24 of 24 items passed, 2122 s
  PASS  ir           2 of 2 items passed, 2186 s
  PASS  drc          3 of 3 items passed, 2198 s
  PASS  mutants      2 of 2 items passed, 2383 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 187 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS jacamar_dsra_900: 31 passed; not applicable: frozen, antenna, levels

The project's own checks, the floorplan check and the abstract comparison on
the grade's layout (``make GRADE=900 own-checks check-floorplan
check-abstract``)::

  check_scan_shift: PASS 16 of 16 chains shift 805 to 808 flops (12925 in all)
  check_scan_capture: PASS 197771 bits compared in 16 patterns, 0 mismatches, 9029 unknown, 0 load faults, 18 s
  check_reset_x: PASS 0 of 10 control outputs unknown after reset, all known from 5.30 ns
  check_clock_slew: PASS 0 clock pins within 10 ps of their slew limit or over it in 9 mode and corner pairs, worst margin 13.5 ps
  check_clock_skew: FAIL skew 69.2 ps (limit 60), port registers within 36.8 ps of the mean (limit 50), over: skew at slow
  check_utilization: PASS utilization 53.0% with decaps as fill (limit 53%, 65.0% with decaps as logic), aspect 1.507
  check_vt_mix: PASS SLVT 2.8% of 48034 cells (limit 35%)
  check_clock_gating: PASS 99.1% of 12973 flops behind clock gates (limit 90%)
  check_macro_idle: PASS 0 of 15 macro clock pins toggle at idle, 0 faults in their gating
  check_power_ratio: PASS idle 7.7% (limit 15%), quarter load 33.6% (limit 40%) of 7.630 mW at full load
  check_ir_drop: PASS worst drop 1.57% of the supply at 1.25 times full-load power (limit 3.0%)
  own-checks: failed: none; open, on the pending list: clock-skew
  10 passed, 1 open, 0 failed
  16 passed, 0 failed
  check_abstract: PASS build/jacamar_dsra_900/views/jacamar_dsra.lef has the outline and pins of views/jacamar_dsra.lef

The 800 MHz layouts passed 11 of 11 own checks each and 16 of 16 items of
the floorplan check each, and the ECO equivalence run found exactly one
differing point, ``u_steering.r[37]$_SDFFE_PP0P_:data``, as in run s07.

=====================================  =======================  =======================
Figure                                 800 MHz (ECO)            900 MHz grade
=====================================  =======================  =======================
setup at SS, func / shift / bist (ps)  +61.4 / +1172.0 / +61.4  +31.1 / +1013.6 / +31.1
setup at TT / FF, func (ps)            +241.2 / +326.3          +168.9 / +234.4
hold at SS, func / shift / bist (ps)   +36.5 / +26.2 / +36.5    +31.2 / +18.5 / +31.2
hold at TT, func / shift / bist (ps)   +23.5 / +19.0 / +23.5    +23.6 / +13.7 / +23.6
hold at FF, every mode (ps)            +6.9                     +7.9
cells (SLVT / LVT)                     47,503 (3.5% / 6.3%)     48,034 (2.8% / 7.7%)
cell area                              8,549.6 um2              8,646.5 um2
utilization, decaps as fill / logic    52.7% / 63.7%            53.0% / 65.0%
hold buffers (on shift paths)          1,487 (111)              1,106 (29)
clock buffers                          850                      873
skew at SS / TT / FF (ps)              50.7 / 37.1 / 36.3       69.2 / 53.1 / 47.4
insertion at SS, mean / max (ps)       431.4 / 455.0            460.6 / 493.0
least clock slew margin                11.5 ps                  13.5 ps
clock power at full load               2.58 mW                  2.93 mW (2.926)
idle / quarter of full load            7.4% / 33.5%             7.7% / 33.6%
standard-cell power at full load       6.79 mW                  7.63 mW
full-load power (sign-off)             64.03 mW                 71.77 mW
static IR drop at 1.25 x               1.40%                    1.57%
decaps                                 14,503, 71.9 pF          15,959, 78.7 pF
abstract against release 1.4's         the same file            426 of 426 items
=====================================  =======================  =======================

Not run in this release run: ``make own-checks-bad`` and ``make
views-check-bad`` (the refusals of bad inputs, which CI and earlier runs
cover in part), and the ECO's bad equivalence case.
