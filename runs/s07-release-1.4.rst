s07: release 1.4
================

A fresh clone of commit 005995c, with ``build/`` a link to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--release``: every stage of the base from
synthesis to GDS, with the designed clock trunk and the decap stage, and its
views, then the metal-only ECO of engineering change 1 on that routed base
and its views, then the sign-off command's whole run with the release bars
on each configuration, the project's own checks and the floorplan check with
the spare and decap plans on each layout, and the ECO equivalence run. The
rebuilt base DEF and ECO DEF are byte-identical to those of the build that
wrote the rows of ``runs/signoff.csv`` (run r13), and the record check
passed 26 of 26 on both.

Base (``signoff/jacamar_dsra.toml``)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  PASS  size         2 of 2 items passed, 34 s
  PASS  structure    7 of 7 items passed, 38 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 97 s
  PASS  crossings    14 of 14 items passed, 134 s
  PASS  equiv        6 of 6 items passed, 267 s
  PASS  placement    4 of 4 items passed, 307 s
  PASS  grid         7 of 7 items passed, 350 s
  PASS  lvs          7 of 7 items passed, 350 s
  PASS  bench        17 of 17 items passed, 351 s
  PASS  parasitics   3 of 3 items passed, 452 s
  PASS  electrical   19 of 19 items passed, 453 s
  PASS  slack        63 of 63 items passed, 456 s
  PASS  corners      14 of 14 items passed, 456 s
  PASS  coverage     3 of 3 items passed, 476 s
  PASS  rtl          7 of 7 items passed, 913 s
  PASS  routing      6 of 6 items passed, 956 s
  PASS  power        5 of 5 items passed, 1175 s
  PASS  exceptions   3 of 3 items passed, 1189 s
  PASS  constrained  26 of 26 items passed, 1190 s
  PASS  clocks       21 of 21 items passed, 1190 s
  PASS  sdc          34 of 34 items passed, 1191 s
  PASS  ir           2 of 2 items passed, 1453 s
  PASS  macros       19 of 19 items passed, 1752 s
  PASS  drc          3 of 3 items passed, 1801 s
  PASS  gatesim      24 of 24 items passed, 1826 s
  PASS  mutants      2 of 2 items passed, 1965 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 70 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS jacamar_dsra: 31 passed; not applicable: frozen, antenna, levels

Its metal-only ECO (``signoff/jacamar_dsra_eco1.toml``)::

  PASS  lock         3 of 3 items passed, 2 s
  PASS  rebuilt      4 of 4 items passed, 2 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 61 s
  PASS  structure    7 of 7 items passed, 78 s
  PASS  design       14 of 14 items passed, 175 s
  PASS  frozen       7 of 7 items passed, 234 s
  PASS  equiv        6 of 6 items passed, 259 s
  PASS  placement    4 of 4 items passed, 299 s
  PASS  grid         7 of 7 items passed, 301 s
  PASS  crossings    14 of 14 items passed, 380 s
  PASS  parasitics   3 of 3 items passed, 440 s
  PASS  electrical   19 of 19 items passed, 441 s
  PASS  lvs          7 of 7 items passed, 443 s
  PASS  corners      14 of 14 items passed, 446 s
  PASS  slack        63 of 63 items passed, 447 s
  PASS  rtl          7 of 7 items passed, 776 s
  PASS  coverage     3 of 3 items passed, 859 s
  PASS  routing      6 of 6 items passed, 908 s
  PASS  bench        17 of 17 items passed, 1023 s
  PASS  power        5 of 5 items passed, 1026 s
  PASS  ir           2 of 2 items passed, 1571 s
  PASS  macros       19 of 19 items passed, 1743 s
  PASS  exceptions   3 of 3 items passed, 1758 s
  PASS  constrained  26 of 26 items passed, 1759 s
  PASS  clocks       21 of 21 items passed, 1759 s
  PASS  sdc          34 of 34 items passed, 1760 s
  PASS  drc          3 of 3 items passed, 1876 s
  PASS  gatesim      24 of 24 items passed, 1952 s
  PASS  mutants      2 of 2 items passed, 2054 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       1 of 1 items passed, 91 s
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF PASS jacamar_dsra_eco1: 32 passed; not applicable: antenna, levels

No ``[[allow]]`` entry names a decap cell or a trunk cell: the structure,
placement, grid, LVS and DRC checks accepted the decaps as cells with
supply pins only. Sign-off's power check reads Liberty, which has no view of
the decaps, so its figures leave their leakage (0.24 uW at TT) out.

The new base
------------

The clock tree stage placed the root multiplexer at (136.2, 113.3) um with
the four unit gates beside it, and laid 15 trunks of ``BUFx16f`` cells, at
most 115 um between cells, from the gates to the units' sink clusters::

  cts: clock_trunk_steer trunk to (36.1, 2.7), 3 loads, 210.8 um, 3 cells
  cts: clock_trunk_credit trunk to (217.7, 108.7), 326 loads, 86.0 um, 2 cells
  cts: clock_trunk_capacity trunk to (58.0, 110.4), 300 loads, 81.1 um, 2 cells
  cts: 15 macro clock nets left to their gates
  cts: unit mean arrivals within 11.5 ps

It delayed 16 early leaf nets, sized 7 of their delay buffers for their
loads and split the shift clock's long wire. The decap stage placed 14,503
cells (71.9 pF, 4,328 um2), each region at least at its plan::

  decaps: clock_root         1 boxes,  654 cells (414 DECAPx10, 202 DECAPx6, 38 DECAPx4),  2958.8 of  2957.1 fF
  decaps: trunk_capacity     13 boxes, 2441 cells (2426 DECAPx10, 15 DECAPx6), 13052.1 of 13050.6 fF
  decaps: bitload_channel_1  1 boxes, 2368 cells (2366 DECAPx10, 2 DECAPx6), 12688.3 of 12687.0 fF
  decaps: block 14503 cells, 71872.5 of 71858.1 fF planned, 4328.25 um2

Detailed routing ended with no violation. ``doc/clock_trunk.png`` shows
the root, the trunks and the decap regions.

The ECO
-------

The stage started from the routed base and wired the same ten spares of
group 20 as in release 1.3, whose middle lies 6.7 um from
``u_steering.r[37]``, and routed again the same 29 nets, with the 50,218
others held. It took 49.9 s at 4 threads (global route 4.2 s, detailed
route 5.5 s). The changed path keeps +504.2 ps of setup at SS and +68.5 ps
of hold at FF by the stage's own timing, against the ECO file's margins of
20 and 10 ps. Sign-off's frozen check passed 7 of 7 with no exception and
counted 29 rerouted nets, and ``make eco-equiv`` found exactly one point
that differs::

  eco_equiv: 1 points differ: u_steering.r[37]$_SDFFE_PP0P_:data
  eco_equiv: PASS, the netlists differ at exactly u_steering.r[37]$_SDFFE_PP0P_

Before and after
----------------

Release 1.3 (s06) and release 1.4 (s07), each on its ECO layout unless the
row names the base. Skew, port offsets, insertion delay and clock slew are
the project's clock checks and clock report, power ratios and clock power
the project's power check at TT with the bench's activity, hold buffers
``make eco-hold-report``, and the rest sign-off's figures.

=============================================  ====================  ====================
Figure                                         s06 (1.3)             s07 (1.4)
=============================================  ====================  ====================
core-clock skew at SS / TT / FF                74.3 ps at SS         50.7 / 37.1 / 36.3 ps
port registers to mean arrival                 34.4 ps               22.7 ps
sign-off clock skew / port skew                54.0 / 31.8 ps        42.6 / 22.5 ps
insertion delay at SS, mean / max              409.2 / 430.6 ps      431.4 / 455.0 ps
insertion delay at FF, mean / max              221.7 / 232.8 ps      224.2 / 236.8 ps
least clock slew margin (any corner, mode)     14.3 ps               11.5 ps
clock buffers / clock wire                     787 / 34.6 mm         850 / 34.5 mm
clock power at full load                       2.37 mW               2.58 mW
worst setup at SS, func / shift / bist         +45.7 / +1173.1 /     +61.4 / +1172.0 /
                                               +45.7 ps              +61.4 ps
worst hold at FF, func / shift / bist          +10.2 / +9.6 /        +6.9 / +6.9 /
                                               +10.2 ps              +6.9 ps
hold buffers (on shift paths)                  1,389 (106)           1,487 (111)
decap cells / capacitance at TT                none                  14,503 / 71.9 pF
decap area / leakage at TT                     none                  4,328 um2 / 0.24 uW
utilization, decaps as fill / as logic         52.67% / 52.67%       52.72% / 63.7%
cells after routing / cell area                47,380 / 8,528.0 um2  47,503 / 8,549.6 um2
signal wire of the base / of the ECO           428.01 / 428.38 mm    428.58 / 428.99 mm
vias of the base / of the ECO                  546,935 / 547,176     545,201 / 545,453
sign-off power at full load                    63.81 mW              64.03 mW
standard cells at full load                    6.574 mW              6.789 mW
idle / quarter load of full load               8.2% / 32.6%          7.4% / 33.5%
static IR drop at the workload's power         1.12%                 1.12%
static IR drop at 1.25 x full load             1.40%                 1.40%
ECO cells added / removed / resized / moved    0 / 0 / 0 / 0         0 / 0 / 0 / 0
nets whose wires changed (sign-off's count)    29                    29
changed path setup at SS / hold at FF          +455.0 / +69.3 ps     +504.2 / +68.5 ps
ECO stage run time (4 threads)                 38.6 s                49.9 s
=============================================  ====================  ====================

The trunk moved the skew's outliers back into the band: release 1.3's
macro clock pins came 20 to 33 ps after the mean through a downsized gate
and a buffer, and a few registers on small leaf nets came up to 36 ps
before it (run r13). The insertion delay grew by 22 ps at SS, the trunk
cells and the cells beside the gates, and the clock power by 0.21 mW, which
stays within the release's 2.6 mW. The setup slack at SS rose by 15.7 ps.
The worst hold path at FF now runs from the update decoder into a
bit-loading macro (+6.9 ps in every mode), because the macro gate drives
the macro's clock pin alone and its clock arrives earlier. The hold buffers
rose by 98 (7%, within the 25% that the release allows).

Project checks
--------------

Every project check passed on both layouts (11 of 11 each), and the
floorplan check with the spare and decap plans passed on both (16 of 16
each). On the ECO layout::

  check_scan_shift: PASS 16 of 16 chains shift 805 to 808 flops (12925 in all)
  check_scan_capture: PASS 203195 bits compared in 16 patterns, 0 mismatches, 3605 unknown, 0 load faults, 16 s
  check_reset_x: PASS 0 of 10 control outputs unknown after reset, all known from 5.30 ns
  check_clock_slew: PASS 0 clock pins within 10 ps of their slew limit or over it in 9 mode and corner pairs, worst margin 11.5 ps
  check_clock_skew: PASS skew 50.7 ps (limit 60), port registers within 22.7 ps of the mean (limit 50)
  check_utilization: PASS utilization 52.7% with decaps as fill (limit 53%, 63.7% with decaps as logic), aspect 1.507
  check_vt_mix: PASS SLVT 3.5% of 47503 cells (limit 35%)
  check_clock_gating: PASS 99.1% of 12973 flops behind clock gates (limit 90%)
  check_macro_idle: PASS 0 of 15 macro clock pins toggle at idle, 0 faults in their gating
  check_power_ratio: PASS idle 7.4% (limit 15%), quarter load 33.5% (limit 40%) of 6.789 mW at full load
  check_ir_drop: PASS worst drop 1.40% of the supply at 1.25 times full-load power (limit 3.0%)
  check_floorplan: decap capacitance: ok, 71872.5 fF in 14503 decap cells over 9 regions
  check_floorplan: decap placement: ok, 14503 decap cells, 9 of 9 regions found, 44 spare groups 0.5 um clear
  check_floorplan: decap area: ok, 4328.2 um2 of decap cells, utilization 52.7% with them as fill (at most 53%), 63.7% with them as logic

On the base the clock check gave the same skew and a port offset of
22.9 ps, the power check 7.3% and 34.2% of 6.850 mW (the unpatched
workload) and the IR check 1.46%. ``make eco-hold-report`` counted 1,487
hold buffers, 111 of them on shift paths, and ``make eco-clock-report``
850 clock buffers and 2.58 mW of clock power at full load. The hand-off
views, the layout picture, the power table, the IR maps, the picture of the
spare groups and the new picture of the clock trunk (``doc/clock_trunk.png``)
were made again from the ECO layout of this run, after two fixes to their
generators that the release run does not use: the power table's rule now
passes the decap cell table, and the trunk picture draws each trunk wire
from its driving cell. The run took 111 minutes.

Not checked: dynamic voltage drop, which no installed tool analyses (the
decap plan's estimate is in the specification), and the decap cells'
leakage in sign-off's power figure, which has no view of them.
