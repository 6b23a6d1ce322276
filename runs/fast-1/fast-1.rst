fast-1: the release 1.1 RTL placed for 1.1 GHz
==============================================

Commit: the commit that adds this record. ``make fast-place`` with 6
threads: the release 1.1 RTL (the patched copy under build/eco1) through the
frozen synthesis, floorplan, power grid, scan and placement scripts with the
grade's settings (fast/flow/grade.tcl) and constraints (fast/constraints/,
``clk`` at 909 ps). Ideal clocks, placement parasitics, SS with 5% OCV and
30 ps setup uncertainty, scan flops and clock gates in place. The class
table and histogram come from fast/flow/slack_report.tcl
(slack_7_place.txt).

Synthesis gave a netlist byte-identical to release 1.1's at 1.0 GHz
(build/eco1/flow/synth/binner.v): the ABC script maps for delay by its own
fixed steps and does not read the clock period, so the grade starts from the
same 42,182 cells.

::

    setup WNS -68.1 ps, TNS -2510.3 ps
    hold WNS -10.2 ps, TNS -526.2 ps
    lw_out max                 -22.8 ps  u_output_packer.head_reg/QN -> lw_data[92]
    vtx_out max                 -9.0 ps  u_core_reset_sync.reset_reg/QN -> vtx_tready
    utilization 53.0% of 41263 um2 core (cells 41723, 6209 um2; taps 7493, 218 um2; macros 19, 15449 um2)
    Vt mix of cells: LVT 35.8%, RVT 64.2%, SLVT 0.0% (limit 25%)
    global route (25% reserve): no overflow

==================  =========  =======  ========  ==================================================================
Class               Endpoints  Failing  Worst     Worst path
                    < 200 ps            (ps)
==================  =========  =======  ========  ==================================================================
output packer       589        122      -68.1     u_record_queue.queue_record[124]_reg -> u_output_packer.beat_first[158]_reg/D
list-write outputs  261        1        -22.8     u_output_packer.head_reg -> lw_data[92]
primitive assembly  44         1        -34.0     u_core_reset_sync.reset_reg -> u_primitive_assembly.prim_limit_event_reg/D
vertex ready        1          1        -9.0      u_core_reset_sync.reset_reg -> vtx_tready
register file       246        0        +10.7     u_core_reset_sync.reset_reg -> u_register_file.counter_value[83]_reg/D
coverage walker     272        0        +38.7     u_edge_setup.setup_data[102]_reg -> u_coverage_walker.walk_corner_high[73]_reg/D
expander            88         0        +42.2     u_core_reset_sync.reset_reg -> u_expander.shape_valid_reg/D
crossbar            29         0        +89.5     u_coverage_walker.previous_covered[2]_reg -> u_bank_crossbar.lane_word[24]_reg/D
bank forwarding     44         0        +153.9    g_bank[10].u_bank.forward_reg -> g_bank[10].u_bank.pending_valid_reg/D
bank macro reads    16         0        +171.6    bank11 rd_out -> pending_data[25]_reg/D (worst of the 16 banks)
==================  =========  =======  ========  ==================================================================

Endpoint slack histogram (20 ps bins): 2 below -60 ps, 2 in -60 to -40,
54 in -40 to -20, 67 in -20 to 0, 201 in 0 to 20, 199 in 20 to 40.

With ideal clocks 125 endpoints fail, 122 of them in the output packer,
where the record queue's head register fans out through two placement
buffers (47 and 35 loads) into the beat selection. The reset synchronizer's
output reaches the assembly and the vertex ready port through a chain of six
placement buffers. Both are fan-out trees that resizing shortens. The
list-write outputs lose the 91 ps directly, since their 500 ps budget stays
in nanoseconds while the period shrinks.

Ideal clocks hide the class that binds once the tree is built, the clock
gates' enables. The frozen clock-tree stage run by hand on this placement
(log kept outside the repository, summary below) started its repair at
-265.7 ps with the worst endpoints at the edge setup skid gate, the
crossbar's broadcast gate and the output packer's pending gates, since a
gate sits early in the tree and its enable gets less than a period. Its
repair with LVT and RVT alone met setup:

::

    slow   setup WNS  -265.7 ps TNS  -41591.1 ps, hold WNS   -35.9 ps TNS   -2760.4 ps
    [INFO RSZ-0051] Resized 247 instances: 107 up, 0 up match, 0 down, 140 VT
    [INFO RSZ-0032] Inserted 2569 hold buffers.
    slow   setup WNS     9.9 ps TNS       0.0 ps, hold WNS     9.7 ps TNS       0.0 ps
    fast   setup WNS   175.4 ps TNS       0.0 ps, hold WNS     3.9 ps TNS       0.0 ps

Decision on the Vt method. The frozen repairs close the grade at placement
parasitics without SLVT, so SLVT stays out of every frozen stage (dont-use)
and is placed by one scripted stage after detailed routing
(fast/flow/vt_swap.tcl), on the cells of paths that still fail with
extracted wires, worst paths first, in batches with the share measured after
each and a budget of 15% of the cells. The frozen timing ECO then repairs
with LVT and RVT and fixes hold, and a recovery stage swaps SLVT back to LVT
where the slack allows. Mapping into SLVT at synthesis was not tried: it
would change every path's cells where only a few hundred endpoints need it.

Not checked here: routed timing, hold at FF after the swap, and the drop at
1.1 GHz.
