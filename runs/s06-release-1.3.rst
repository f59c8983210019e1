s06: release 1.3
================

A fresh clone of commit f8d2a58, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release``: every stage of the base with
spare cells from synthesis to GDS and its views, then the metal-only ECO of
engineering change 1 on that routed base and its views, then the sign-off
command's whole run with the release bars on each configuration, the
project's own checks and the floorplan check on each layout, and the ECO
equivalence run. The rebuilt base DEF and ECO DEF are identical to those of
the build that wrote the rows of ``runs/signoff.csv`` (run r12).

Base with spare cells (``signoff/jacamar_dsra.toml``)::

  N/A   frozen       the configuration freezes nothing
  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 31 s
  PASS  structure    7 of 7 items passed, 34 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 102 s
  PASS  crossings    14 of 14 items passed, 127 s
  PASS  bench        17 of 17 items passed, 135 s
  PASS  coverage     3 of 3 items passed, 167 s
  PASS  grid         7 of 7 items passed, 205 s
  PASS  placement    4 of 4 items passed, 224 s
  PASS  equiv        6 of 6 items passed, 261 s
  PASS  lvs          7 of 7 items passed, 351 s
  PASS  parasitics   3 of 3 items passed, 395 s
  PASS  electrical   19 of 19 items passed, 396 s
  PASS  slack        63 of 63 items passed, 399 s
  PASS  corners      14 of 14 items passed, 399 s
  PASS  rtl          7 of 7 items passed, 555 s
  PASS  macros       19 of 19 items passed, 653 s
  PASS  routing      6 of 6 items passed, 975 s
  PASS  exceptions   3 of 3 items passed, 1100 s
  PASS  clocks       21 of 21 items passed, 1100 s
  PASS  constrained  26 of 26 items passed, 1100 s
  PASS  sdc          34 of 34 items passed, 1101 s
  PASS  power        5 of 5 items passed, 1177 s
  PASS  ir           2 of 2 items passed, 1449 s
  PASS  gatesim      24 of 24 items passed, 1610 s
  PASS  drc          3 of 3 items passed, 1640 s
  PASS  mutants      2 of 2 items passed, 1761 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 71 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS jacamar_dsra: 31 passed; not applicable: frozen, antenna, levels

Its metal-only ECO (``signoff/jacamar_dsra_eco1.toml``)::

  PASS  rebuilt      4 of 4 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    7 of 7 items passed, 58 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 218 s
  PASS  bench        17 of 17 items passed, 238 s
  PASS  design       14 of 14 items passed, 246 s
  PASS  grid         7 of 7 items passed, 266 s
  PASS  coverage     3 of 3 items passed, 282 s
  PASS  frozen       7 of 7 items passed, 291 s
  PASS  equiv        6 of 6 items passed, 319 s
  PASS  crossings    14 of 14 items passed, 342 s
  PASS  parasitics   3 of 3 items passed, 437 s
  PASS  electrical   19 of 19 items passed, 438 s
  PASS  slack        63 of 63 items passed, 441 s
  PASS  corners      14 of 14 items passed, 441 s
  PASS  lvs          7 of 7 items passed, 445 s
  PASS  rtl          7 of 7 items passed, 813 s
  PASS  routing      6 of 6 items passed, 994 s
  PASS  exceptions   3 of 3 items passed, 1171 s
  PASS  clocks       21 of 21 items passed, 1172 s
  PASS  constrained  26 of 26 items passed, 1172 s
  PASS  sdc          34 of 34 items passed, 1173 s
  PASS  macros       19 of 19 items passed, 1385 s
  PASS  power        5 of 5 items passed, 1388 s
  PASS  ir           2 of 2 items passed, 1670 s
  PASS  gatesim      24 of 24 items passed, 1677 s
  PASS  drc          3 of 3 items passed, 1716 s
  PASS  mutants      2 of 2 items passed, 1852 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 84 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS jacamar_dsra_eco1: 32 passed; not applicable: antenna, levels

No ``[[allow]]`` entry names a spare cell: the structure, clocks,
constrained and equivalence checks accepted the tied inputs, the open
outputs and the spare flops' clock pins held at 0.

The ECO
-------

The stage started from the routed base and wired ten spares of group 20,
whose middle lies 6.7 um from ``u_steering.r[37]``. The equivalence run of
``make eco-equiv`` compared the ECO netlist with the base netlist register
by register and listed the points that differ::

  eco_equiv: whole netlists, register by register
  eco_equiv: with the data inputs of u_steering.r[37]$_SDFFE_PP0P_ cut
  eco_equiv: 1 points differ: u_steering.r[37]$_SDFFE_PP0P_:data
  eco_equiv: PASS, the netlists differ at exactly u_steering.r[37]$_SDFFE_PP0P_

``build/jacamar_dsra_eco1/equiv/changed.txt`` holds that one point, the data
input of the steering result's entry-invalid flag, which is the register
that the specification names. Sign-off's equivalence checks proved the ECO
netlist against the patched RTL's synthesis and against the patched RTL,
and its gate-level runs passed the patched bench on the ECO netlist.

=====  ======================  ==========  ===========================
Gate   Spare                   Kind        Distance from the flag (um)
=====  ======================  ==========  ===========================
a      ``spare_20_AND4x1_0``   AND4x1      8.7
b      ``spare_20_AND4x1_1``   AND4x1      9.1
c      ``spare_20_NAND3x1_0``  NAND3x1     7.1
d      ``spare_20_NAND3x1_1``  NAND3x1     7.7
e      ``spare_20_NOR3x1_0``   NOR3x1      8.3
f      ``spare_20_NAND2x1_0``  NAND2x1     5.6
v      ``spare_20_INVx1_0``    INVx1       6.0
g      ``spare_20_NAND2x1_1``  NAND2x1     6.0
h      ``spare_20_INVx1_1``    INVx1       5.8
y      ``spare_20_OAI21x1_0``  OAI21x1     5.6
=====  ======================  ==========  ===========================

The 29 nets that the stage routed again (``build/jacamar_dsra_eco1/eco_nets.txt``)
are the ten patch nets, the flag's old data net, the group's two tie nets,
and 16 nets that carry a copy of a length bit, the valid bit or the core
reset, 13 of them register outputs and three the outputs of inverters
nearer the group. No other net's wires changed, and
sign-off's frozen check counted 29 rerouted nets and no cell added, removed,
resized or moved. The patch uses every NAND and AND input of group 20, so
the group's tie-high cell now drives nothing; it stays in place with its
net, as the plan asks, and the structure check accepted it.

Before (release 1.2, s05) and after (release 1.3, s06), each on its ECO
layout unless the row names the base:

=============================================  ====================  ====================
Figure                                         s05 (1.2)             s06 (1.3)
=============================================  ====================  ====================
ECO cells added / removed / resized / moved    40 / 31 / 0 / 0       0 / 0 / 0 / 0
nets whose wires changed (sign-off's count)    185                   29
signal wire of the base / of the ECO           426.88 / 427.58 mm    428.01 / 428.38 mm
vias of the base / of the ECO                  543,861 / 544,130     546,935 / 547,176
changed path setup at SS (stage's timing)      +443.2 ps             +455.0 ps
changed path hold at FF (stage's timing)       +105.2 ps             +69.3 ps
worst setup at SS, func / shift / bist         +53.2 / +1160.5 /     +45.7 / +1173.1 /
                                               +53.2 ps              +45.7 ps
worst hold at FF, func / shift / bist          +12.3 / +9.1 /        +10.2 / +9.6 /
                                               +12.3 ps              +10.2 ps
sign-off power at full load                    63.77 mW              63.81 mW
cells after routing / cell area                46,248 / 8,428.5 um2  47,380 / 8,528.0 um2
spare cells / their area                       none                  968 / 106.5 um2
sign-off utilization                           52.41%                52.67%
sign-off clock skew / port skew                51.4 / 36.6 ps        54.0 / 31.8 ps
static IR drop at the workload's power         1.12%                 1.12%
ECO stage run time (4 threads)                 59.7 s                38.6 s
global / detailed route in the stage           5.9 / 5.6 s           3.4 / 3.9 s
=============================================  ====================  ====================

The changed path's hold slack is lower than in release 1.2, because it now
starts at the length registers, which are loaded one stage earlier than the
flag and lie 21 to 26 um from the group, through three spare levels. It
keeps 69 ps against the ECO file's margin of 10 ps. The setup slack of the block falls
from +53.2 to +45.7 ps because the base was placed and routed again around
the spares and with the clock tree's wires bounded (run r12). The worst
path lies inside the capacity store and is not the changed one.

Project checks
--------------

Every project check passed on both layouts (11 of 11 each), and the
floorplan check with the spare plan passed on both (13 of 13 each, on the
placed base and on the ECO layout, where it counted 10 spares in use). On
the ECO layout::

  check_scan_shift: PASS 16 of 16 chains shift 805 to 808 flops (12925 in all)
  check_scan_capture: PASS 202301 bits compared in 16 patterns, 0 mismatches, 4499 unknown, 0 load faults, 16 s
  check_reset_x: PASS 0 of 10 control outputs unknown after reset, all known from 5.30 ns
  check_clock_slew: PASS 0 clock pins over their slew limit in 9 mode and corner pairs, worst margin 14.3 ps
  check_clock_skew: PASS skew 74.3 ps (limit 80), port registers within 34.4 ps of the mean (limit 50)
  check_utilization: PASS utilization 52.7% (limit 53%), aspect 1.507
  check_vt_mix: PASS SLVT 2.8% of 47380 cells (limit 35%)
  check_clock_gating: PASS 99.1% of 12973 flops behind clock gates (limit 90%)
  check_macro_idle: PASS 0 of 15 macro clock pins toggle at idle, 0 faults in their gating
  check_power_ratio: PASS idle 8.2% (limit 15%), quarter load 32.6% (limit 40%) of 6.574 mW at full load
  check_ir_drop: PASS worst drop 1.40% of the supply at 1.25 times full-load power (limit 3.0%)

On the base the clock skew was 73.2 ps, idle and quarter load 8.1% and
33.2% of 6.637 mW, and the scaled drop 1.46%; every other line was the same.
The clock gating check now counts the 44 spare flops, which no gate clocks.
``make eco-hold-report`` on the ECO layout counted 1,389 hold buffers, 106
of them on shift paths (release 1.2: 1,275 and 104), and ``make
eco-clock-report`` 787 clock buffers and 2.37 mW of clock power at full
load (release 1.2: 783 and 2.36 mW). The hand-off views, the layout
picture, the pin table, the power table, the IR maps and the picture of
the spare groups were made again from the ECO layout of this run.

What was not run or stays open: the spare flops have never been used by an
ECO (design review M6), no check lists the registers whose setup slack is
too small for a term joined in front of them (M2), and the block has no
decap cells and no dynamic drop analysis. CI (``.ci/run``, empty HOME) passed
9 of 9 steps on commit f8d2a58 in 10 min 7 s, with the new step that must
see the floorplan check refuse a layout without its western spare groups.


