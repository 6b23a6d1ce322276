# Shared set-up of the grade's final stage: the grade's, with SLVT fillers
source fast/flow/common.tcl

# The filler placer fills beside each cell with a filler of its implant, and
# stops (DPL-0050) where SLVT cells stand and no SLVT filler is offered.
# Only the final stage needs them: detailed routing fills, and removes the
# fillers again, before the Vt swap has placed any SLVT cell.
lappend filler_masters FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
