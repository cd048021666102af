# ============================================================================
# sdc_check.tcl : written constraints give the source's slack
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

set work    $::env(HANDOFF_WORK)
set mode    $::env(PME_MODE)
set corner  $::env(HANDOFF_CORNER)
set written $::env(HANDOFF_SDC_OUT)

# The source's slack comes from the session that wrote the constraints at
# this corner
set slack_file $work/sdc_${mode}_${corner}_slack.txt
if {![file exists $slack_file] || ![file exists $written]} {
  puts "FAIL $written: no source slack or written file at the $corner corner"
  exit 1
}
set source [open $slack_file]
set fields [scan [gets $source] "setup %f hold %f" source_setup source_hold]
close $source
if {$fields != 2} {
  puts "FAIL $written: unreadable source slack in $slack_file"
  exit 1
}

read_corner_libraries $corner $::env(HANDOFF_SRAMS) $::env(HANDOFF_VIEWS)
read_db $::env(HANDOFF_DB)
read_spef $work/sdc_${mode}_$corner.spef

# The file must stand alone, without the procedures of the flow or any variable
read_sdc $written

set written_setup [worst_slack -max]
set written_hold  [worst_slack -min]
puts [format "%-6s %-8s %-6s %10s %10s" $mode corner slack source written]
puts [format "%-6s %-8s %-6s %10.2f %10.2f" $mode $corner setup $source_setup $written_setup]
puts [format "%-6s %-8s %-6s %10.2f %10.2f" $mode $corner hold $source_hold $written_hold]

# Both files print slack to 0.01 ps, so a difference of more than one unit
# in the last place is a change in the constraints
if {abs($written_setup - $source_setup) > 0.011 || abs($written_hold - $source_hold) > 0.011} {
  puts "FAIL $written: slack at the $corner corner differs from the source constraints"
  exit 1
}
puts "PASS $written: same setup and hold slack as the source constraints at the $corner corner"
