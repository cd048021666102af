# ============================================================================
# sdc.tcl : flat constraints of one mode on a routed level
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

set work $::env(HANDOFF_WORK)
file mkdir $work

# ----------------------------------------------------------------------------
# Routed database at the slow corner
# ----------------------------------------------------------------------------
read_corner_libraries slow $::env(HANDOFF_SRAMS) $::env(HANDOFF_VIEWS)
read_db $::env(HANDOFF_DB)

# The port delays count from the mean clock arrival of the routed tree, so
# the wires are needed before the constraints are read
extract_routed $work/sdc_$::env(PME_MODE).spef

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -map_hpins $::env(HANDOFF_SDC_OUT)
puts "wrote $::env(HANDOFF_SDC_OUT) in mode $::env(PME_MODE)"

# Slack as the source constraints give it, for the check of the written file
set slack [open $work/sdc_$::env(PME_MODE)_slack.txt w]
puts $slack [format "setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]]
close $slack
