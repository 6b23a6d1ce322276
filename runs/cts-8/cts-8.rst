cts-8: scan chains reordered by clock leaf
==========================================

Placement of record-9 (commit 31ba1a0, ``7_place.odb`` of its build), then
flow/cts.tcl with the chain reordering, flow/shift_hold.tcl and
flow/route.tcl, and the clock report at global route, at eight threads in
a scratch build folder. The script was a draft of commit 63ebea6's that
lacked its count of removed buffers and the check that such a buffer
drives the net. Its databases after the tree, the shift-mode repair and
global route are byte-equal to those of record-10, the clean-checkout run
of 63ebea6, whose own ``7_place.odb`` is byte-equal to record-9's.
Detailed routing was not run here.

At global route, 3,847 of record-9's 5,606 hold buffers served scan
inputs. cts-4 had named the cause: a scan input is fed straight from its
chain neighbour's QN, the chains were stitched by placement before the tree
existed, and 4,133 of the 7,214 links joined flops on two different leaves.
Every such link whose capture leaf is clocked later than its launch leaf
is a hold path with that skew, the 5% derate on both clock branches and the
10 ps uncertainty against a clock-to-QN of about 38 ps at FF.

Fix: after the tree is balanced and before any timing repair, each chain
keeps its flops, its scan ports and its two end flops, and is rewired in
between. It runs through the first flop's leaf, then through the other
leaves from the latest clock arrival at SS to the earliest, nearest flop
first within a leaf, and ends in the last flop's leaf. The tree itself is
not touched. The stage prints:

::

    scan links across two leaves: 4133 before, 1061 after; flop to flop
    length 11609 um before, 31758 um after

The chains grow by about 20 mm of wire in all, which global route took
without overflow.

=====================================  ==================  ==================
Figure                                 record-9 (before)   cts-8 (after)
=====================================  ==================  ==================
hold TNS after the tree, SS / FF       -9,503.7 /          -2,481.7 /
                                       -22,517.8 ps        -7,811.8 ps
functional hold buffers (tree stage)   5,061               2,268
shift-mode hold cells                  196                 151
setup WNS after repair, SS             +13.9 ps            +10.7 ps
global route setup WNS, SS             +7.3 ps             +8.7 ps
global route hold WNS, SS / FF         +14.5 / +3.4 ps     +15.4 / +4.5 ps
overflow, worst tile usage             none, 0.88          none, 0.88
clk skew at global route, SS           55.2 ps             55.1 ps
clock pin slew at global route, TT     53.8 ps             56.2 ps
hold buffers at global route           5,606               2,621
  on scan inputs                       3,847               566
  on logic gate inputs                 1,435               1,729
  on macro inputs                      213                 204
  on D pins                            111                 122
instances at global route              58,231              55,245
=====================================  ==================  ==================

Of the 566 scan input buffers left, 16 follow a scan port's input buffer
and 550 sit on 441 links between two leaves, of the 1,061 left. No link
within one leaf needed a buffer. The order by arrival at SS does not take
the derate on the two branches into account, so a link to a slightly
earlier leaf can still miss hold at FF.

The largest group is now the buffers on logic gate inputs. Followed forward
through logic from the first buffer of each chain, 461 of the 1,137 chains
reach a macro input within eight levels and 673 reach flops only (3 more a
clock gate). The macros' Liberty asks 50 ps of hold on every input, which a
register one or two gates away cannot give at FF. The others end on
flops only, and 436 of all 1,137 chains start at a bank's register.

Unchecked here: detailed routing, the ECO and extraction. record-10 gives
those figures.
