# Settings of the 1.1 GHz grade for the scripts that read settings.tcl
# alone (synthesis, technology set-up): release 1.1's, then the grade's.
# fast.mk links this file as settings.tcl beside the frozen stage scripts.
source flow/settings.tcl
source fast/flow/grade.tcl
