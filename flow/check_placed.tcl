# ============================================================================
# check_placed.tcl : constraint, macro and supply checks on a placement
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CHECK_ODB) 2_floorplan.sdc

set failures 0
set checks   $::env(CHECKS)

proc report_check {name count detail} {
  upvar 1 failures failures
  if {$count > 0} {
    puts "FAIL $name: $detail"
    incr failures
  } else {
    puts "check $name: clean"
  }
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$tech getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Scan inputs are open until the chains are stitched, so this check starts
# at global placement.
if {"constraints" in $checks} {
  sta::redirect_string_begin
  check_setup -unconstrained_endpoints
  set setup_report [sta::redirect_string_end]
  set unconstrained 0
  regexp {There are (\d+) unconstrained endpoints} $setup_report -> unconstrained
  report_check unconstrained_endpoints $unconstrained "$unconstrained endpoints"
  if {$unconstrained > 0} {
    report_checks -unconstrained -format end -group_path_count 20
  }
}

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------
# Cells are legal only from detailed placement on, so a global placement
# is held to the macro checks below.
if {"legal" in $checks} {
  set placement_errors [catch {check_placement -verbose} message]
  report_check placement $placement_errors $message
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Inside the core, fixed, on the manufacturing grid, with pins on the M4
# tracks, and clear of each other (abutting is allowed).
set grid         [$tech getManufacturingGrid]
set track_layer  [$tech findLayer M4]
set track_grid   [[$block findTrackGrid $track_layer] getGridY]
set core         [$block getCoreArea]
set macros       {}
set macro_errors {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend macro_errors "$name outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend macro_errors "$name is [$inst getPlacementStatus]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend macro_errors "$name off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[lsearch -exact -integer $track_grid $pin_y] < 0} {
      lappend macro_errors "$name pin [[$iterm getMTerm] getName] off the M4 tracks"
    }
    break
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend macro_errors "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
report_check macros [llength $macro_errors] [join $macro_errors "; "]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
report_check supply_pins [llength $unconnected] [join [lrange $unconnected 0 9] ", "]

# Cells off their rows after global placement would show as open, so the
# grid is checked on the floorplan, with taps and macros in place.
if {"grid" in $checks} {
  foreach net_name {VDD VSS} {
    set grid_errors [catch {check_power_grid -net $net_name} message]
    report_check "power_grid_$net_name" $grid_errors $message
  }
}

# ----------------------------------------------------------------------------
# Netlist for equivalence, DEF for the early sign-off
# ----------------------------------------------------------------------------
if {[info exists ::env(NETLIST_OUT)] && $::env(NETLIST_OUT) ne ""} {
  write_verilog -remove_cells {TAPCELL*} $::env(NETLIST_OUT)
}
if {[info exists ::env(DEF_OUT)] && $::env(DEF_OUT) ne ""} {
  write_def $::env(DEF_OUT)
}

if {$failures > 0} {
  puts "FAIL: $failures checks"
  exit 1
}
puts "PASS: every check clean"
