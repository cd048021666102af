# ============================================================================
# sdc.tcl : flat constraints of one mode and corner on a routed level
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

set work   $::env(HANDOFF_WORK)
set mode   $::env(PME_MODE)
set corner $::env(HANDOFF_CORNER)
file mkdir $work

# ----------------------------------------------------------------------------
# Routed database at the corner alone
# ----------------------------------------------------------------------------
# Sign-off times each corner in a session of its own, and the port delays
# refer to the register nearest that corner's mean clock arrival. Loading
# one corner here picks the same register, so each corner gets its own file.
read_corner_libraries $corner $::env(HANDOFF_SRAMS) $::env(HANDOFF_VIEWS)
read_db $::env(HANDOFF_DB)

# The port delays count from the mean clock arrival of the routed tree, so
# the wires are needed before the constraints are read
extract_routed $work/sdc_${mode}_$corner.spef

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC_IN)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -map_hpins $::env(HANDOFF_SDC_OUT)
puts "wrote $::env(HANDOFF_SDC_OUT) in mode $mode at the $corner corner"

# Slack as the source constraints give it, for the check of the written file
set slack [open $work/sdc_${mode}_${corner}_slack.txt w]
puts $slack [format "setup %.2f hold %.2f" [worst_slack -max] [worst_slack -min]]
close $slack
