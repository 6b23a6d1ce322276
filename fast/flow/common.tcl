# Shared set-up of the 1.1 GHz grade's OpenROAD stages: release 1.1's, then
# the grade's settings and constraints. fast.mk links this file as
# common.tcl beside the frozen stage scripts, which source it from there.
source flow/common.tcl
source fast/flow/grade.tcl

# A mode's constraints default to the grade's file for that mode.
rename read_constraints read_release_constraints
proc read_constraints {{mode func} {path ""}} {
  if {$path eq ""} { set path $::constraints_dir/$mode.sdc }
  read_release_constraints $mode $path
}
