record-13: release 1.0.4 from a clean checkout
================================================

``make signoff THREADS=8``, then ``make views THREADS=8``, ``signoff run
signoff/binner.toml --release`` and ``signoff run signoff/binner.toml
--record``, in a fresh clone of commit 9a01f81 with an empty build
folder. The run started at 15:16 and ``make signoff`` ended at 17:21 UTC.
Run record-12, a fresh clone of commit 32aeea0 with the same flow up to the
Liberty views, ran beside it, and CI ran for part of the time, so the
fifteen cores were shared and the times below are longer than a run alone.

Results
-------

=================================================  ==========================
Step                                               Result
=================================================  ==========================
``signoff run`` verdict (in ``make signoff``)      SIGNOFF PASS, 29 checks
                                                   pass, 5 have nothing to
                                                   judge
own scripts (``make checks``)                      every one passes, the view
                                                   check judging the views
                                                   with the variation
``make views``                                     passes
``signoff run ... --release``                      SIGNOFF PASS
``signoff run ... --record``                       SIGNOFF PASS, 15 figures
                                                   written to runs/signoff.csv
``make checks-selftest`` on this build             22 of 22 cases pass
=================================================  ==========================

The lines of the log are in runs/record-13/excerpt.txt and
release_excerpt.txt, the self-test in selftest.txt. The record check in
``make signoff`` compared the figures with the runs/signoff.csv of 1.0.3
and passed (17 of 17 within 2%). The file written by ``--record`` is
committed after the release commit, and it changes no input of the flow.

Against record-11
-----------------

==================================  ===============  ===============
Figure                              record-11        record-13
==================================  ===============  ===============
setup, func, SS                     +30.1 ps         +30.0 ps
setup, shift, SS                    +369.9 ps        +370.4 ps
hold, func, SS / TT / FF            +11.7 / +9.3 /   +20.0 / +11.9 /
                                    +5.0 ps          +7.0 ps
hold, shift, SS / TT / FF           +9.4 / +9.3 /    +7.8 / +11.4 /
                                    +5.0 ps          +7.0 ps
cells added by the ECO              280              604
hold buffers (clock report)         2,897            3,218
placed cells                        48,013           48,337
cell area                           6,894.1 um2      6,917.7 um2
wire length                         385,186 um       385,394 um
clock skew (own report, SS)         58.5 ps          58.8 ps
port registers, SS                  19.7 ps          19.6 ps (sign-off:
                                                     ``port_skew``)
clock pin slew, TT                  45.75 ps         45.77 ps
power                               129.95 mW        129.96 mW
IR drop, VDD / VSS                  1.89 / 2.18%     1.89 / 2.18%
decap cells kept, capacitance       58,588,          58,269,
                                    219.1 pF         218.2 pF
Liberty views against the derated   up to +24.1 ps   within 0.34 ps
flat block                          (reported)       (judged)
ECO time                            1,573 s          3,042 s (shared)
==================================  ===============  ===============

The layout up to detailed routing is byte for byte record-11's: record-12's
databases from placement to ``10_detail_route`` equal record-11's, and
record-13's equal record-12's (runs/record-13/repeat.txt). The differences
come from the ECO's 7 ps margin and its sessions of one corner.

Flow timing against sign-off
----------------------------

runs/record-12/agreement.py read the final summary (one session a mode
and corner), the last ECO session of each mode and corner and the sign-off
figures. Every worst setup and hold slack agrees within 0.1 ps
(runs/record-13/agreement.txt). The ECO times SS and FF only.

=====  ======  =====  ========  ========  ========
Mode   Corner  Check  Sign-off  Final     ECO
=====  ======  =====  ========  ========  ========
func   SS      setup  +30.0     +30.0     +30.0
func   SS      hold   +20.0     +20.0     +20.0
func   TT      setup  +175.1    +175.0    n/a
func   TT      hold   +11.9     +11.9     n/a
func   FF      setup  +235.4    +235.4    +235.4
func   FF      hold   +7.0      +7.0      +7.0
shift  SS      setup  +370.4    +370.4    +370.4
shift  SS      hold   +7.8      +7.8      +7.8
shift  TT      setup  +560.6    +560.6    n/a
shift  TT      hold   +11.4     +11.4     n/a
shift  FF      setup  +673.5    +673.5    +673.5
shift  FF      hold   +7.0      +7.0      +7.0
=====  ======  =====  ========  ========  ========

Worst paths
-----------

From the final summary's sessions (runs/record-13/worst_paths.txt). The
start and end points of each are also those of the path with the least
slack in the sign-off command's reports of that mode and corner.

Functional setup at SS, +30.0 ps: ``u_coverage_walker.credit_count[7]_reg``
to the enable of the crossbar's broadcast clock gate
(``u_bank_crossbar.u_broadcast_gate.u_icg/ENA``). The data path takes
525 ps over 21 pins. An OR4x2 (81.3 ps), an AND5x1 (55.2 ps) and an
OR2x2 (54.0 ps) take a third of it: the credit count is decoded through
wide gates into the gate's enable, which has a clock gate's setup ahead
of the clock edge.

Functional hold at FF, +7.0 ps, and shift hold at FF, +7.0 ps:
``g_bank[3].u_bank.request_stipple[1]_reg`` to
``g_bank[3].u_bank.pending_data[53]_reg/D`` through three gates (OA21x2,
AO31x2, INVx1, 8.4, 7.7 and 6.5 ps). The ECO stopped at its margin here.

Functional hold at SS, +20.0 ps: a scan link,
``g_bank[2].u_bank.request_stipple[10]_reg`` into
``g_bank[0].u_bank.forward_reg/SI``, clock-to-output and 7.7 ps of wire.

Shift hold at SS, +7.8 ps: ``scan_in[9]`` into
``g_bank[6].u_bank.request_word[1]_reg/SI`` through its input buffer
(41.6 ps) and 32.3 ps of wire. The port's minimum input delay counts from
the register nearest the mean arrival, and this flop is clocked later.

At TT the worst hold paths are a scan link in bank 1 (+11.9 ps, through
two hold buffers) and ``scan_in[13]`` (+11.4 ps). The worst setup at TT
and FF in the functional mode is ``u_output_packer.head_reg`` to
``lw_data[183]`` against the 500 ps output budget (+175.0 and +235.4 ps),
and in shift mode a register-port address flop to a counter's clock gate
enable, with 370 ps or more.

Next steps for margin
---------------------

- Setup at SS: the broadcast gate's enable path. Cells of SLVT are allowed
  up to 25% and the block uses none, so the OR4, AND5 and OR2 on this path
  could be swapped for SLVT or the decode split into two levels ahead of a
  register. Useful skew on the gate is another way, at the cost of hold.
- Hold at FF: raising the ECO's margin buys hold for cells. From 5 to 7 ps
  it took 324 more cells and 0.1 ps of setup. The worst paths are short logic
  paths inside a bank, and a lower skew between the bank's leaves would
  serve all of them at once.
- Shift hold at SS: the scan inputs' minimum budget of 0 ps from the
  reference register. A budget that the tester can keep, or a later
  reference, would give it room without buffers.
- Skew: 1.2 ps under the 60 ps goal. The 5% of groups later than the
  target set it. Delaying every group to the latest costs hold at FF
  (cts-3), so the late groups' own subtrees are where to gain.

Not run
-------

Dynamic drop and the decap cells' leakage were not measured. The flow's
stages before the ECO still time both corners in one session.
