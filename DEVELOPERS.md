# Working on Jacamar-DSRA

This page is for you if you change the block. The README says how to build
it and what is signed off.

## Build folder

Every generated file goes under `build/`. Make `build` a link to a folder on a
large, fast disk before your first build, and never commit it:

    mkdir -p /var/cache/jacamar_dsra/build
    ln -sfn /var/cache/jacamar_dsra/build build

CI and a release run start from an empty `build/`. `make ci` runs its steps
in four lanes side by side (layout, sign-off's RTL checks, small cases and
the reset proof, the hand-off's placed design), each stopping at its first
failure, and prints every step's time. The lanes are listed in `CI_LANES` in
the Makefile. `make signoff` runs the three sign-off runs one after another
and, beside them, a test lane (fault simulation, STIL read-back and
cross-check of each shipping netlist) and an own-check lane, with the IR
drop check after each sign-off run, because it reads that run's maps.

## Stages

`make synth`, `floorplan`, `place`, `cts`, `route` and `finish` each save a
database in `build/jacamar_dsra`. A stage is redone only when the content of
one of its inputs changed, not its date, so a fresh checkout rebuilds nothing
that is already built. The router runs at four threads in every stage, and a
stage repeats exactly at that count. Keep it when you compare runs.

Judge a change to the floorplan or the flow at placement or global routing.
Start detailed routing only once global routing has no overflow and setup is
nearly met.

## Locked files

The customer's lock holds the limits (`signoff/jacamar_dsra.limits.toml` and
`signoff/jacamar_dsra_eco1.limits.toml`) and, since release 1.1 was frozen,
the RTL in `rtl/` and the bench in `tb/`. Never edit them. When the customer
issues a new lock, copy it in unchanged, leaving out its own pending list:

    rsync -rl --exclude pending LOCK/ .
    signoff lock

Project settings go in `signoff/jacamar_dsra.toml` and
`signoff/jacamar_dsra_eco1.toml`, which include the locked files, and open
items go in `signoff/pending`, one row each with its reason.

## Engineering changes

A change after the freeze goes into `eco/` as a patch against the frozen RTL
and one against the bench (`rtl.patch` and `tb.patch` for engineering change
1, `rtl2.patch` and `tb2.patch` for change 2). Add a new pair to
`ECO_PATCHES` in `eco/eco.mk`, and never edit `rtl/` or `tb/`. `make
eco-sources` applies every patch in order to copies of them in
`build/jacamar_dsra_eco1/src`, and both shipping configurations are
synthesized and laid out from that copy: the 800 MHz hand-off with
`HANDOFF=1` (or `make eco`, `eco-views`, `eco-own-checks` and the other
`eco-*` targets) into `build/jacamar_dsra_eco1`, and the 900 MHz grade with
`GRADE=900`. The base stays as it was. The hand-off and the grade each have
a decap plan of their own (`flow/decap_plan_handoff.json`,
`flow/decap_plan_900.json`), made by `make HANDOFF=1 decap-budget` or `make
GRADE=900 decap-budget` on a trial routed without decaps. Make them again
when a change moves the clock root or the trunks.

A metal-only change is still possible on the spare groups that every layout
carries (the specification's sections Spare cells and Metal-only change).
The rules for it are kept in `eco/metal.mk`, outside the build and CI. They
run as they stand at commit 275b2f2 (release 1.7), where `eco/eco.mk` held
them: `make eco` wired the patch of `eco/eco1.tcl` from spare gates on the
routed base and routed the changed nets again, and `make eco-equiv` showed
that the netlist differed from the base's at exactly the registers that the
ECO file names. Such a change needs a sign-off configuration with a frozen
table of the layout that it changes.

## Speed grades

`GRADE=800` (the default) builds the base into `build/jacamar_dsra`,
`HANDOFF=1` builds the 800 MHz hand-off from the patched RTL into
`build/jacamar_dsra_eco1`, and `GRADE=900` builds the 900 MHz grade from the
patched RTL into `build/jacamar_dsra_900`, each with every other target as
it is (`make GRADE=900 finish views own-checks`). Each configuration's
settings stand together at the top of the `Makefile`: the core period
(`CORE_PERIOD_PS`, which the constraints read), the design file, the views
and hand-off folders, the decap plan, the abstract whose pins the floorplan
keeps, and the grant inputs' hold margin. A setting that the base does not
need is an exported variable that the base leaves unset, so that its layout
stays as it was.

A project check that fails and cannot be closed goes in `signoff/pending`
with its reason, and `make own-checks` then counts it as open. Its key has
no colon, since sign-off reads a key with a colon as one of its own checks.
The key is the configuration's short name and the check's name, joined by
underscores, with the dashes of the check's name turned into underscores:

| Configuration | Short name | Example key |
|---|---|---|
| `jacamar_dsra` | `base800` | `base800_power_ratio` |
| `jacamar_dsra_eco1` | `eco800` | `eco800_hold_buffers` |
| `jacamar_dsra_900` | `grade900` | `grade900_clock_skew` |

`make own-checks` finds the configuration from the name of the layout's
folder (`OWN_CONFIG` overrides it) and stops on one that has no short name.

## Stuck-at patterns

`make eco-test-patterns` and `make GRADE=900 test-patterns` simulate every
stuck-at fault of a shipping netlist (`scripts/fault_sim.py`, about 25
minutes at eight processes), write its STIL file, replay it on the final
netlist and cross-check 100 faults, drawn by class, in the gate-level
simulator (about an hour at six replays side by side, most of it the full
replays of the not detected faults). The cross-check writes its table by
class to `cross_check.json` beside its log in the layout's `checks/`
folder, and `make cross-check-bad` shows it refusing three planted errors
in a few minutes.
The fault simulator takes every random choice from `FAULT_SIM_SEED` and
gives the same figures at any `FAULT_SIM_JOBS`, and its solver queries stop
at a resource count, not a time. After changing it, run `make
fault-sim-case fault-sim-case-bad`: a two-chain netlist in
`tests/cases/fault_sim/` whose faults are judged by hand, and two planted
errors that must change verdicts. A run of `--no-aimed` (random patterns
only) takes about five minutes and is the quick way to judge a change to
the random step.

## Sign-off runs

A sign-off run empties its output folder first, so give every partial run
its own folder:

    signoff run signoff/jacamar_dsra.toml --only slack,electrical --out build/signoff/slack

`make signoff` rebuilds the three layouts side by side from an empty folder
(the 800 MHz base, the 800 MHz hand-off and the 900 MHz grade), and runs the
whole sign-off of the three configurations one after another, each followed
by the project's own checks on its layout. Record a whole run in `runs/` (a
row in `runs/README.rst` and a short record), and renew `runs/signoff.csv`
with `--record` when its figures moved.

## Commits

Keep each commit to one change, and say in its message what changed and what
it gained. Files that name the synthesis, place-and-route, simulation or
equivalence tool, or hold their commands, go in `tools/` and in commits of
their own. Committed generated files (`views/`, the pictures and tables in
`doc/`) name their generator in their first lines; rebuild them with their
make target, never by hand.
