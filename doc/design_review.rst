Design review
=============

Before design work, an independent review of the plan against the
requirements reported only faults that it could show with a failing case. A
second reading of the plan against the requirements added S1 to S3. Each row
gives the fix now in the design, or the reason for none, and the testbench
run or flow run that covers it. Runs named ``test=...`` are the
testbench's, described in the Verification document.

=====  ==========================================  ========  =================================================  ==================================
Id     Failing case                                Severity  Fix                                                Covered by
=====  ==========================================  ========  =================================================  ==================================
R1     A large smooth point fills whole beats.     serious   The output queue holds one 125-bit record per      ``test=backpressure`` (one-cycle
       After one ``lw_ready`` stall every beat               group, alternately in macro A and B, and the       stall behind a fully covered
       needs a write and a read of two macros                packer sits after the queue.                       primitive, cycle count checked),
       used as one word, so the queue passes                                                                    ``test=workload`` second window
       half a beat a cycle and credit holds the
       walker near 500 groups per kcycle.
R2     A polyline of eight short segments in one   serious   The walker drops a tile that is a certain merge    ``test=latency`` (single-bin
       tile idles before each segment: 8 groups              with the group it issued last. The idle cycle      polyline in 8 cycles),
       take 15 cycles.                                       remains only for another shared bank.              ``test=workload``
R3     The cycle column added to 18 before the     moderate  The packer's register is the output register:      ``test=latency`` (plain and idle
       output register, so the plan's 18 was 19              18 cycles, 19 with the idle cycle.                 cases)
       and 20 with the idle cycle.
R4     ``rst_n`` falls 0.3 ns into a cycle with    moderate  Superseded by S3: the ports are gated by the       ``test=core_reset``
       a vertex handshake. The ready flop stays              registered, synchronously asserted reset.
       high and the beat is lost at the edge
       where the skid register resets.
R5     A last-primitive field of 18 bits merges    serious   A separate empty bit after a clear, and the whole  ``test=frames`` (primitive 0 after
       primitive p + 2^18 into a bin last touched            17-bit per-frame index in the field. Index         a clear), ``test=prim_limit``
       by p, and a clear value of 0 merges                   0x1FFFF is the overflow index, never merged, and
       primitive 0 of every frame.                           flagged in ``STATUS.PRIM_LIMIT``.
R6     ``CAP`` or ``LIST_BASE`` written in         moderate  Frame-scoped registers are copied into working     ``test=overflow``
       mid-frame splits a bin's list.                        copies when the bins are initialized.
R7     One feed point per bump gives 20.6 mV on    serious   Each bump feeds every strap of its net under its   Drop analysis at placement
       VDD and 29.4 mV on VSS against 21 mV.                 16 x 16 um footprint, and the bump columns         (place-1, place-3), sign-off
                                                             feed the west edge from both sides.                ``ir`` (record-9)
R8     ``LANES`` of 5 and 6 add lanes that never   moderate  The RTL offers 2 to 4 lanes. The conflict with     Cell counts of the first synthesis
       carry a request.                                      the requirement's 2 to 6 is recorded in the        at ``LANES`` 2, 3 and 4 (synth-1)
                                                             specification.
R9     ``cells = 100000`` admits 150,000 cells.    moderate  No change. The ceiling allows for synthesis        Cell count by unit of the first
                                                             settings, and the planned size is held by our      synthesis (synth-1)
                                                             own count against the 50,000 estimate.
R10    The bank read to pending-write path         moderate  Bank logic within about 20 um of its macro,        Placed timing of every bank's read
       estimates 830 ps in LVT and 980 ps in RVT             LVT and SLVT allowed there.                        path (place-1, place-3)
       against 970 ps.
R11    ``lw_ready`` fans out after its 500 ps      moderate  ``lw_ready`` and ``vtx_tvalid`` go into one flop   Placed timing of the port paths
       input delay.                                          each before any fan-out. Two output beat           (place-1, place-3)
                                                             registers keep one beat a cycle.
R12    The output queue's 534 pins meet a 5 um     moderate  A 10 um channel.                                   RUDY and a trial global route
       channel with about 280 free tracks.                                                                      around the output queue (place-1,
                                                                                                                place-3), global-route congestion
                                                                                                                map (record-1)
R13    The kit's SRAM model ORs writes and reads   moderate  Our simulations use plain-write macro models.      ``test=frames`` (cleared bins read
       X with ``ce_in`` low, so a clear writes                                                                  back clean), four-state Icarus run
       0 OR X.
S1     Frame n's header records are still queued   serious   The packer keeps its own bases and loads them      ``test=frames`` (``HEADER_BASE``
       when software writes frame n+1's                      from a marker record queued behind the last        changed while headers are held
       ``HEADER_BASE``. The packer added the                 header record.                                     back)
       working base after the queue, so frame n's
       table went to the new base.
S2     The first frame after reset used the        serious   Registers accept writes before initialization.     ``test=frames`` (first frame after
       reset values of the addresses, capacity               ``CTRL.START`` copies them and clears the bins,    reset), ``test=registers``
       and screen size, and an empty first frame             and ``vtx_tready`` stays low until that is done.
       wrote 4,096 headers at the reset
       ``HEADER_BASE``.
S3     An asynchronously asserted reset reaches    moderate  The reset synchronizer's output is registered, so  ``test=core_reset`` (reset falling
       the stream handshakes in mid-cycle, so the            assertion is synchronous too, and the port gates   mid-cycle during a handshake)
       other side can count a transfer into                  and the logic are driven from that flop.
       logic being reset, and ``lw_valid`` can
       fall inside the merger's setup window.
=====  ==========================================  ========  =================================================  ==================================

Floorplan at the frozen outline
-------------------------------

The frozen outline is about 10 um narrower than the first-cut core, so the
bank rows moved west and the floorplan section of the specification was
rewritten. A review of the new floorplan against the requirements worked
the cases below through it, with figures from the first placement at the
outline (place-2). Each row gives what holds, the fix where one was needed,
and the run that covers it.

=====  ==========================================  ========  =================================================  ==================================
Id     Case and finding                            Verdict   Fix                                                Covered by
=====  ==========================================  ========  =================================================  ==================================
F1     Area: 21,855 um2 of cells, taps and         holds     None. The specification now says that edge setup   Floorplan check (utilization) and
       macros is 53.0% of the 41,263 um2 core.               sits at the west end of the band.                  density map (place-3)
       The west part holds 4,949 um2 free for
       about 1,800 um2 of front end, but the
       placer put edge setup into the west end
       of the middle band.
F2     Pin counts: 6.9 to 27 pin-layer tracks a    holds     None.                                              Floorplan check (pin sides and
       pin on every edge span, including the 77                                                                 spans, place-3), detailed route
       register pins between the input queue                                                                    with 0 router violations
       and bank 0. 18 register and 7 scan pins                                                                  (record-9)
       meet an M5 strap and jog in the margin,
       as in record-1.
F3     Channels: 442 to 451 free vertical tracks   marginal  The south row is mirrored top to bottom (R180 and  Bank rows of the placement report
       for 278 pins in each bank channel, but the            MX). The second M7 strap set no longer covers the  and its trial global route
       south row had its read data at the far                output queue and its channel.                      (place-3), global route without
       end of the channel (24 to 42 um). The                                                                    overflow (record-4), detailed
       output queue channel had 525 free tracks                                                                 route (stopped at the mirrored
       for 534 pins, because the doubled M7                                                                     pins in route-2, clean in
       straps covered it.                                                                                       record-9)
F4     Straps over the middle band: M6 18.4% and   holds     The denser M7 straps in the east now cover only    Strap shares over the middle band
       M7 18.3% of tracks against 20%. The east              the east strip, as the specification says.         and drop at placement (place-3)
       M7 densification covered 58 um, not the
       9 um east strip.
F5     Short edges: the list-write outputs missed  fails     The list-write pins span 70 um centred on the      Port paths of the placement report
       setup by 22.1 ps at placement, through a              output queue. The vertex pins moved to y 6 to 56.  (place-3), sign-off setup
       head-register fan-out tree spread over                                                                   (record-9)
       130 um of pins; nine vertex pins sat
       beside the input queue.
F6     Data flow, clock pin and drop: front end    marginal  None beyond F3 to F5.                              Placed setup and drop (place-3),
       to banks 94 ps, record queue to packer                                                                   routed setup, clock report and
       +19.7 ps, clock pin 7 um from the flop                                                                   sign-off ``ir`` (record-9)
       centroid, drop 2.59% and 2.65% at
       placement against 3%.
=====  ==========================================  ========  =================================================  ==================================

Release 1.1 ECO
---------------

The plan of the counter-clear ECO (Release 1.1 ECO in the specification)
was read against the requirements by a reviewer who had no part in it,
with the patch applied to a copy of the routed database. The findings are
E1 to E13, most serious first.

=====  ==========================================  ========  =================================================  ==================================
Id     Finding                                     Severity  Fix                                                Covered by
=====  ==========================================  ========  =================================================  ==================================
E1     The ECO's routing changes nets whose pins   serious   From the final database and with leaf nets taken   The frozen check's layer items
       did not change and reaches M6, M7 and V6,             from the nearest buffered copy, the rerouted nets  on the ECO (record-14), and
       so the planned untouched layers do not                fell from 1,363 to 240 and M7 to one via. The      run eco1-1
       hold.                                                 layers were measured, and the configuration
                                                             holds none. A held-net route is not done.
E2     dont_touch given to ``get_cells`` as a      serious   Start cells are held on the database objects,      The count in each repair summary;
       list of bracketed names misses 7,691                  and the session stops unless every start cell is   the frozen check's
       start cells, so repairs could buffer or               held. Resizes and removals of start cells stop     ``cells_resized`` and
       swap pins of registers.                               the session too.                                   ``cells_moved`` goals (record-14)
E3     The configuration was not runnable: no      serious   The design file, the removed gates with their      ``signoff run`` on the ECO
       design file, no ``except`` for the 40 old             cone, the goals, the make rules and the own        (record-14)
       cone gates, no goals, no make rules for               checks on the ECO are in.
       the own checks.
E4     The start is whatever make rebuilds, which  serious   make checks the start database against the md5     The check in ``make eco1-patch``,
       may differ from the released database.                sum of record-13's final database before the       seen to fail on a wrong sum
                                                             patch.                                             (run eco1-1)
E5     The 7 ps hold margin is not enforced, and   serious   The configuration holds the hold slack of each     The goals of the ECO's
       a shift session at FF stops when the SS               mode at SS and FF to 7 ps. Every SS session        configuration (record-14)
       session had nothing to fix, since only                writes the setup guard before it can exit.
       routing wrote the setup guard.
E6     New cells start next to the driver of a     moderate  Leaf nets now come from the nearest buffered       Slew in the patch routing's
       long leaf net, 106 um from their loads,               copy. Starting each cell at the mean of its start  summary, sign-off ``electrical``
       and break the slew limit.                             drivers and the registers it feeds was tried and   (record-14)
                                                             gave 16 slew violations at SS against 1, so the
                                                             mean of the placed pins stays.
E7     The cones copy shared decode and read       moderate  Kept: the copy is what synthesis of the new RTL    The cell goals (record-14)
       multiplexer logic, 104 cells for 40                   gives, and reuse of inner points was not tried.
       removed, and load long start nets.                    The budget counts the 104, and leaves come from
                                                             nearby buffered copies.
E8     The cell budget had no measured basis.      moderate  It now counts the cones, the measured hold         The ``cells_added`` goal
                                                             endpoints that the rerouting pushes under the      (record-14)
                                                             margin, and an allowance of three times those.
E9     The changed-register search is not          moderate  make fails unless both views have the same         The check in ``make eco1-cones``,
       checked: a register that the new                      register, clock gate and macro pins.               seen to fail on a renamed register
       synthesis renames would be skipped.                                                                      (run eco1-1)
E10    The sweep would remove a cell with two      minor     A cell with any loaded output stays. Port leaves   None on this netlist, which has no
       outputs if one was dead, and a port leaf              take the port buffer's output, the nearest         multi-output cell and no port leaf
       would load the port ahead of its buffer.              buffered copy.
E11    The testbench must check each clear case,   serious   The patched testbench checks every clear case      ``test=registers``,
       bits 0 and 1 of every register, and that              from the ports by replays, and the ID in three     ``test=workload``,
       other writes clear no counter.                        runs. The register reads of 1.0.4's                ``test=cfg_reset``,
                                                             ``test=registers`` stay. No case was added for     ``test=core_reset``, gate-level
                                                             writes elsewhere leaving the counters (open).      runs on the ECO netlist
E12    Decaps under new cells go, which changes    minor     Kept. Sign-off's placement comparison leaves       Sign-off ``ir`` on the ECO
       the decap and drop figures.                           decaps and fillers out, and the drop is measured   (record-14)
                                                             again.
E13    The new cells change the base layers, so    moderate  Stated in the specification and the integration    None: a statement for the chip
       the chip needs a full mask set.                       notes.
=====  ==========================================  ========  =================================================  ==================================


Release 1.2, the 1.1 GHz grade
------------------------------

The grade's plan (Release 1.2 in the specification) was read against the
requirements by a reviewer who had no part in it. The reviewer timed the
released databases again at 909 ps, with the plan's swap lists in memory,
to work the cases through. The findings are F1 to F6, most serious first.

=====  ==========================================  ========  =================================================  ==================================
Id     Finding                                     Severity  Fix                                                Covered by
=====  ==========================================  ========  =================================================  ==================================
F1     A second Vt pass after the timing ECO has   moderate  One swap only, on the routed design before the     The hold goals of binner_fast at
       no hold repair after it. 1,000 more                   ECO, whose hold repair then sees every swapped     SS and FF in both modes (run
       cells on top of the 1,274-cell trial                  cell. Recovery only slows cells.                   fast-2)
       leave 9 endpoints under the 7 ps margin
       at FF in both modes.
F2     The frozen settings keep SLVT out by        moderate  The grade reads all three flavours and puts SLVT   Synthesis gives release 1.1's
       reading only LVT and RVT. A session                   on the dont-use list. Only the swap stage lifts    netlist with no SLVT cell (run
       without SLVT Liberty times the trial at               it.                                                fast-1); sign-off timing on the
       +22.1 ps with 514 unconstrained                                                                          grade reads every flavour
       endpoints, against +11.0 ps.
F3     Only release 1.0.4's database is checked    moderate  make also checks release 1.1's final database      ``make eco1-release-check``, seen
       byte for byte. A variable exported by the             and netlist against record-14's md5 sums, and      to fail on a wrong sum, and on a
       grade's make file would reach release                 its GDS with the write dates left out against      GDS with one coordinate changed
       1.1's recipes unnoticed.                              run record-15's sum. fast.mk exports nothing.      or cut short (run record-15)
F4     The plan's port window (50 ps) and mean     minor     Restated: 45.5 ps, 369 ps, 190 to 220 ps. The      Sign-off's port skew and clock
       arrival (398 ps) are 1.0 GHz and late-                conclusion on useful skew stands.                  checks on the grade
       arrival figures. Gate enables lose 190 to
       220 ps, not 235 to 260.
F5     The class budgets rest on release 1.1's     minor     The swap stage holds only the total and its 15%    The swap report of the grade's
       wires. Placement already orders the                   stop. The classes are read again on the grade's    routed design (run fast-2)
       classes differently (assembly -34.0 ps                routed design.
       against -12.0 ps).
F6     Clock gates are never given another         minor     Kept, with the reason stated: a gate's delay is    None: no gate is swapped
       flavour, with no reason given. An LVT                 part of the gated clock, so a faster gate moves
       broadcast gate alone takes its enable                 its registers against the rest of the tree.
       from -60.6 to -46.2 ps.
=====  ==========================================  ========  =================================================  ==================================
