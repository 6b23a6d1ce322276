Run record-14: release 1.1, the counter-clear ECO from a clean checkout
=======================================================================

The run started as a fresh clone of commit 58f228b with an empty build
folder, on eight threads, and ``make signoff`` built and signed off release
1.0.4 (SIGNOFF PASS, 29 checks, every own check, 8,388 s). Its final
database has record-13's md5 sum, 6df99d8f6e5b1db95426844e3ff20237, so
the layout repeats exactly on this machine. The clone was then moved
forward with ``git pull`` to the ECO's commits, and make reran only what
the changed files feed, by content. The last ECO commit, 0e9d180, ran
``make eco1-signoff`` from the patched sources to the ECO's sign-off, and
``make signoff-1.0.4`` ran beside it at commit 243e020 (its new views and
the view check at the largest load, then the sign-off of 1.0.4 again).
Every file that the two runs read is the same at commit e02943b, the
release commit, apart from runs/signoff.csv, which the record run wrote.

Release 1.0.4 again
-------------------

``make signoff-1.0.4`` gave SIGNOFF PASS (29 checks) and every own check
(excerpt_1.0.4.txt). The views now carry the derate at every load of the
clock-to-output tables, and the view check found them within 0.79 ps of the
flat block at the largest load (SS, ``lw_data[255]``).

The ECO
-------

=========================================  ===============  =================
Step                                       Time (s)         Result
=========================================  ===============  =================
synthesis of the patched RTL               about 60         42,084 cells
changed registers (equiv)                  about 600        10 inputs
patch and its routing                      513              104 added,
                                                            40 removed,
                                                            0 violations
repair, eight sessions                     1,592            11 added
fill, final database, timing summary       about 240
views, GDS, bench, sign-off, own checks    about 1,500      SIGNOFF FAIL on
                                                            record only
=========================================  ===============  =================

The first plain sign-off of the ECO failed one check, record, because
runs/signoff.csv had no row for binner-eco1 yet::

  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for binner-eco1: run once with --record, and commit it
  SIGNOFF FAIL binner-eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/binner_eco1.toml --record`` on the same build gave
SIGNOFF PASS and wrote the rows, which commit e02943b holds. On that
commit, ``signoff run signoff/binner_eco1.toml --release`` gave SIGNOFF
PASS with 30 checks, record among them (release_eco1.txt), and
``signoff run signoff/binner.toml --release`` gave SIGNOFF PASS for 1.0.4
with its new views (release_1.0.4.txt). After that, ``make eco1-signoff``
on commit f07e6f3 in the same build gave SIGNOFF PASS (30 checks) and
every own check, and exited 0 in 1240 s, since every stage was up to date
(excerpt_eco1_final.txt).

The repairs added two buffers for a slew miss at SS on a new net (func),
eight hold buffers at FF in func, five of them ahead of the input queue
macro's write data, and one at FF in shift. The second pass found nothing
to fix. repair_timing -hold had stopped with RSZ-3009 at a start-cell
driver in the first try of this run, and a placement of the new cells at
the mean of their start drivers and the changed registers gave 16 slew
misses at SS and 27.9 ps of setup. Both were changed before the run that
this record gives.

================================  ===========  ===========
Figure (sign-off)                 1.0.4        1.1
================================  ===========  ===========
setup, func SS                    +30.0 ps     +30.4 ps
setup, shift SS                   +370.4 ps    +363.8 ps
hold, func SS / TT / FF           +20.0 /      +20.1 /
                                  +11.9 /      +12.0 /
                                  +7.0 ps      +7.0 ps
hold, shift SS / TT / FF          +7.8 /       +8.9 /
                                  +11.4 /      +12.0 /
                                  +7.0 ps      +7.0 ps
placed cells                      48,337       48,412
cell area                         6,917.7 um2  6,924.0 um2
wire length                       385,394 um   385,976 um
power                             130.0 mW     129.9 mW
static drop (worst rail)          2.18%        2.18%
skew (sign-off)                   42.4 ps      42.3 ps
port registers                    22.0 ps      21.8 ps
clock slew at TT                  45.8 ps      45.8 ps
coverage, lines / branches        99.78% /     99.78% /
                                  99.44%       99.44%
mutants                           30 of 30,    30 of 30,
                                  20 of 20     20 of 20
================================  ===========  ===========

The frozen check found no change of ports, pins, pin order, outline, clock
tree or placement, and every name under ``except`` matched a removed cell.
Its figures are 115 cells added, 40 removed, none moved or resized and 267
nets rerouted. All 14 goals passed, the ECO's own among them
(frozen_goals.txt). Equiv proved the ECO's netlist against the patched
RTL's netlist, and the testbench's runs on both netlists passed from three
random starts and from all ones (gatesim, 24 items). The own checks on the
ECO's database, with the patched four-state bench, passed (excerpt_eco1.txt).

Not checked, or open
--------------------

- The layers that the release run changed, and the own clock and decap
  reports on the ECO's database, were measured after the run
  (eco_layers.rst). The decaps under new cells (90 in the patch, 11 in the
  repairs) are gone, and sign-off's drop is the same to 0.01%.
- The layout picture (route.png) is the ECO's final GDS, which cannot be
  told from 1.0.4's at this scale.
