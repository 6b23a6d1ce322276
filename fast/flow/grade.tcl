# Settings of the 1.1 GHz speed grade (binner_fast), applied over the frozen
# flow/settings.tcl. Only what differs from release 1.1 is set here.

# core clock: 1.1 GHz
set clock_period_ps 909

# All three flavours are read, so that every stage times SLVT cells where
# the grade's Vt stages have put them. The frozen stages' synthesis and
# repairs keep to LVT and RVT: SLVT stays in their dont-use list, and only
# fast/flow/vt_swap.tcl places it, within the share below. The flops and
# clock buffers come from the first flavour, as in release 1.1.
set vt_list {LVT RVT SLVT}
set slvt_pattern *_ASAP7_75t_SL
lappend dont_use_cells $slvt_pattern
set slvt_share_limit 0.25

# the grade's constraints
set constraints_dir fast/constraints

# the macros' power at 1.1 GHz, for the drop analysis
set macro_power_mw {fakeram_256x64 3.3 fakeram_256x128 5.5}
