eco1-2: release 1.1 rebuilt from the grade's commit
===================================================

Commit 8d248e8, in a fresh clone whose build folder held copies of
record-14's build/flow and build/eco1. ``make eco1-final`` and then
``make eco1-signoff`` with 8 threads. Release 1.0.4's stages were up to
date by their stamps, and the ECO's patch stage ran again because
signoff/binner_eco1.toml, one of its inputs, now includes the platform and
modes from signoff/binner_release.toml. The patch, repair, final, GDS and
views stages all ran again.

::

    md5sum --quiet -c eco/counter_clear/release.md5     (1.0.4's start, before the patch)
    SIGNOFF PASS binner-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    build/eco1/flow/final/binner.odb: OK
    build/eco1/flow/final/binner.gds: OK
    build/eco1/flow/final/binner.v: OK

The rebuilt ECO gave release 1.1's final database, GDS and netlist byte
for byte as in record-14 (``make eco1-release-check``), so the configuration
split and the grade's files changed nothing that release 1.1 builds. Every
own check passed on it, now with the clock and decap reports and the skew
judged with the final SPEF (excerpt.txt).

Not run here: release 1.0.4's stages, which were taken from record-14's
build by their stamps, and the grade.

Correction (run record-15): the GDS stage cannot have run again here, as
said above. The GDS writer stores the time of writing in the file, and a
GDS written in run record-15 from a final database with the same md5 sum
failed record-14's sum on its dates alone. The stage is stamped by the
content of flow/gds.py, the final DEF and the layer list, which came from a
final database identical to record-14's, so make kept the GDS that the
copied build folder held and the OK above compared record-14's own file.
This is inferred from the stamps and the dates; the build folder of this
run is no longer there to show it. ``make eco1-release-check`` now compares
the GDS with its dates left out.
