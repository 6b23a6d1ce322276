Record-8: the bin word check, signed off again from a clean checkout
====================================================================

``make signoff`` in a fresh clone of commit 90d42d5 with an empty build
folder, eight threads, then ``make views`` and ``signoff run
signoff/binner.toml --release`` in the same folder, and last ``signoff run
--record``, which wrote runs/signoff.csv. Commit 90d42d5 adds the
testbench's bin word check to record-7's commit and changes neither the RTL
nor the flow. The sign-off command passed 29 checks (5 had nothing to
judge), the release run passed, and every own check passed. excerpt.txt and
release_excerpt.txt hold the lines of the two logs, and clock_final_SS.txt
and clock_final_TT.txt the clock report on the final database.

::

    PASS  mutants      2 of 2 items passed, 149 s
    SIGNOFF PASS binner: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS   clock_skew        clk over 7185 pins: 56.7 ps at SS, limit 60 ps, SPEF
    release rc=0

The mutant check now catches 30 of the 30 mutants drawn over all modules
and 20 of 20 in control logic. Bank 7's ``request_prim[13]`` inverted, the
one survivor of record-7, fails ``test=primitives`` at its third list write.

The layout is not record-7's. Every stage up to the clock tree gave the
same logs as record-7, but the detailed placement after the tree's hold
repair mirrored 17,650 instances where record-7 mirrored 17,646, and the
runs differ from there by a few cells and ps. Run-to-run repeatability at
eight threads therefore holds only up to that step.

The router stopped once in the ECO, in the first functional pass, on the
error that record-5 met:

::

    [ERROR DRT-1231] Pin u_input_queue.buffer\[127\]_reg/SE does not have access point
    DRT-1231 on u_input_queue.buffer\[127\]_reg/SE: its net net3739 loses its wire in the next try

The stage's retry took the saved ECO database, destroyed that net's wire and
routed the pass again in a new session, which ended with 0 violations. This
is the first clean-checkout run in which the retry was needed. The stopped
attempt cost about 200 s (from its log's times). Most of the ECO's 2,252 s,
against record-7's 1,051 s, went to the two second passes, which still found
hold misses at FF here and were routed again, about 470 s each, where
record-7's second passes had nothing to fix.

=====================  ==================  ==================  ===========
Pass                   Before (ps)         After (ps)          Cells added
=====================  ==================  ==================  ===========
func                   hold FF -7.0        hold FF -3.0        363
shift                  hold SS -33.3,      hold SS +5.1,       23
                       FF -3.7             FF -3.7
func, second           hold FF -3.0        hold FF +5.0        4
shift, second          hold FF -3.7        hold FF +5.0        1
=====================  ==================  ==================  ===========

Sign-off figures of the final database, against record-7's:

=====================================  ===============  ===============  ============
Figure                                 Record-8         Record-7         Limit
=====================================  ===============  ===============  ============
setup, func, SS                        +33.0 ps         +38.4 ps         0
hold, func, SS / TT / FF               +13.6 / +8.5 /   +13.9 / +8.5 /   0
                                       +5.0 ps          +2.0 ps
hold, shift, SS / FF                   +4.8 / +5.0 ps   +10.5 / +2.0 ps  0
port registers from the mean, SS       21.6 ps          21.0 ps          50 ps
clock pin slew, TT                     41.1 ps          40.3 ps          60 ps
static drop VDD / VSS                  1.90% / 2.18%    1.90% / 2.18%    3%
power, TT, workload                    130.0 mW         130.0 mW         none
DRC, LVS, router                       0, 0, 0          0, 0, 0          0
cell area                              7,120 um2        7,123 um2        none
=====================================  ===============  ===============  ============

The worst shift hold is ``scan_in[17]`` into the scan input of
``u_edge_setup.product_q[23]_reg`` at SS. The project's clock report on the
extracted final database: clk insertion 396.0 ps mean at SS, skew 56.7 ps
over 7,185 pins (the goal is 60 ps), clock pin slew 41.1 ps at TT, 5,995
hold buffers (4,011 on scan inputs, 1,658 on logic gate inputs, 213 on
macro inputs, 113 on D pins).

Unchecked here: the run does not say why the mirroring step differs between
two runs at the same thread count. The skew goal is met with 3.3 ps to
spare here against 0.5 ps in record-7, a spread that comes from that
difference and not from a change of the tree.
