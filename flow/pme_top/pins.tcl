# ============================================================================
# pins.tcl : top ports fixed from the release pin map
# ============================================================================

# Integration abuts the solver on the north edge and the controller on the
# west edge, so every port keeps exactly the place, layer and shape it had
# in release 1.0. pin_map.csv is generated from that build, and its header
# gives the command. The placer is left no port to order. TOP_PIN_MAP names
# another map, such as a speed grade's.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

proc microns {value} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  return [format %.3f [expr {double($value) / $units}]]
}

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------
set map_file [file join [file dirname [info script]] pin_map.csv]
if {[info exists ::env(TOP_PIN_MAP)]} {
  set map_file $::env(TOP_PIN_MAP)
}
set channel [open $map_file]
set lines [split [read $channel] \n]
close $channel

set fields {}
set mapped [dict create]
foreach line $lines {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set values [split $line ,]
  if {$fields eq {}} {
    set fields $values
    continue
  }
  if {[llength $values] != [llength $fields]} {
    utl::error FLW 980 "pins.tcl: $map_file: a record of [llength $values] fields: $line"
  }
  set record [dict create]
  foreach field $fields value $values {
    dict set record $field $value
  }
  switch [dict get $record record] {
    die {
      set wanted [list [dict get $record x] [dict get $record y] [dict get $record width] [dict get $record height]]
      set actual [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die dx]] [microns [$die dy]]]
      foreach a $wanted b $actual {
        if {abs($a - $b) > 0.0005} {
          utl::error FLW 981 "pins.tcl: die $actual differs from the map's $wanted"
        }
      }
    }
    pin {
      dict set mapped [dict get $record name] $record
    }
    default {
      utl::error FLW 982 "pins.tcl: $map_file: unknown record $line"
    }
  }
}

# ----------------------------------------------------------------------------
# Ports against the map
# ----------------------------------------------------------------------------
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend ports [$bterm getName]
}
set unmapped {}
foreach name $ports {
  if {![dict exists $mapped $name]} {
    lappend unmapped $name
  }
}
set stale {}
foreach name [dict keys $mapped] {
  if {$name ni $ports} {
    lappend stale $name
  }
}
if {[llength $unmapped] || [llength $stale]} {
  utl::error FLW 983 "pins.tcl: [llength $unmapped] ports off the map ([lrange $unmapped 0 4]),\
    [llength $stale] mapped pins not in the netlist ([lrange $stale 0 4])"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
dict for {name record} $mapped {
  place_pin -pin_name $name -layer [dict get $record layer] \
    -location [list [dict get $record x] [dict get $record y]] \
    -pin_size [list [dict get $record width] [dict get $record height]] \
    -force_to_die_boundary
}
puts "Fixed [dict size $mapped] ports from [file tail $map_file]"
