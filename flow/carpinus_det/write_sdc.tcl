# Carpinus-DET top constraints of one mode, written out for the SoC

# The SDC picks its mode from SIGNOFF_MODE and counts port budgets from the built trees
set ::clock_tree_built 1
source $::env(TOP_SCRIPTS)/open.tcl
write_sdc -no_timestamp $::env(TOP_OUT)
puts "views: $::env(TOP_OUT) for mode $::env(SIGNOFF_MODE)"
