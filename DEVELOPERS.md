# Working on Jacamar-DSRA

This page is for you if you change the block. The README says how to build
it and what is signed off.

## Build folder

Every generated file goes under `build/`. Make `build` a link to a folder on a
large, fast disk before your first build, and never commit it:

    mkdir -p /var/cache/jacamar_dsra/build
    ln -sfn /var/cache/jacamar_dsra/build build

CI and a release run start from an empty `build/`.

## Stages

`make synth`, `floorplan`, `place`, `cts`, `route` and `finish` each save a
database in `build/jacamar_dsra`. A stage is redone only when the content of
one of its inputs changed, not its date, so a fresh checkout rebuilds nothing
that is already built. The router runs at four threads in every stage, and a
stage repeats exactly at that count. Keep it when you compare runs.

Judge a change to the floorplan or the flow at placement or global routing.
Start detailed routing only once global routing has no overflow and setup is
nearly met.

## Locked limits

`signoff/jacamar_dsra.limits.toml` holds the customer's limits and is locked.
Never edit it. When the customer issues a new copy, put it in place unchanged
and run

    signoff run signoff/jacamar_dsra.toml --only lock --out build/signoff/lock

Project settings go in `signoff/jacamar_dsra.toml`, which includes the locked
file, and open items go in `signoff/pending`, one row each with its reason.

## Sign-off runs

A sign-off run empties its output folder first, so give every partial run
its own folder:

    signoff run signoff/jacamar_dsra.toml --only slack,electrical --out build/signoff/slack

`make signoff` rebuilds every stage from an empty folder, runs the whole
sign-off and then the project's own checks (`make own-checks`). Record a
whole run in `runs/` (a row in `runs/README.rst` and a short record), and
renew `runs/signoff.csv` with `--record` when its figures moved.

## Commits

Keep each commit to one change, and say in its message what changed and what
it gained. Files that name the synthesis, place-and-route, simulation or
equivalence tool, or hold their commands, go in `tools/` and in commits of
their own. Committed generated files (`views/`, the pictures and tables in
`doc/`) name their generator in their first lines; rebuild them with their
make target, never by hand.
