# ============================================================================
# sdc_check.tcl : written constraints give the source's slack
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

set work $::env(HANDOFF_WORK)
set mode $::env(PME_MODE)

read_corner_libraries slow $::env(HANDOFF_SRAMS) $::env(HANDOFF_VIEWS)
read_db $::env(HANDOFF_DB)
read_spef $work/sdc_$mode.spef

# The file must stand alone, without the procedures of the flow or any variable
read_sdc $::env(HANDOFF_SDC_OUT)

set source [open $work/sdc_${mode}_slack.txt]
scan [gets $source] "setup %f hold %f" source_setup source_hold
close $source

set written_setup [worst_slack -max]
set written_hold  [worst_slack -min]
puts [format "%-6s %-6s %10s %10s" $mode slack source written]
puts [format "%-6s %-6s %10.2f %10.2f" $mode setup $source_setup $written_setup]
puts [format "%-6s %-6s %10.2f %10.2f" $mode hold $source_hold $written_hold]

# Both files print slack to 0.01 ps, so a difference of more than one unit
# in the last place is a change in the constraints
if {abs($written_setup - $source_setup) > 0.011 || abs($written_hold - $source_hold) > 0.011} {
  puts "FAIL $::env(HANDOFF_SDC_OUT): slack differs from the source constraints"
  exit 1
}
puts "PASS $::env(HANDOFF_SDC_OUT): same setup and hold slack as the source constraints"
