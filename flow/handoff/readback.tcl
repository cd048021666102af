# ============================================================================
# readback.tcl : a configuration's LEF, netlist and one corner's SPEF read back
# ============================================================================

# The router reads the cell's abstract and its netlist as a block user would,
# links the netlist against the kit's cells, and every port of the linked
# design must be a pin of the abstract with the same direction, and every pin
# of the abstract a port. The timer then reads the corner's parasitics (for
# the top, its own and each partition's under the partition's instance) and
# every driver of the linked design must be annotated. Any failure ends the
# session with an error.
source [file join [file dirname [info script]] libraries.tcl]

set dir    $::env(HANDOFF_DIR)
set cell   $::env(HANDOFF_CELL)
set corner $::env(HANDOFF_CORNER)
set kit    $::env(PLATFORM_DIR)

# Partition instances of the top and the configuration folders of their views
set parts {}
if {[info exists ::env(HANDOFF_PARTS)]} {
  set parts $::env(HANDOFF_PARTS)
}

proc fail {text} {
  puts "FAIL $::cell $::corner: $text"
  exit 1
}

# ----------------------------------------------------------------------------
# Abstract and netlist, read by the router
# ----------------------------------------------------------------------------
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit/lef/fakeram_256x64.lef
read_lef $kit/lef/fakeram_256x128.lef
read_lef $dir/$cell.lef
read_corner_libraries $corner 1 {}

set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} {
  fail "$dir/$cell.lef has no master $cell"
}
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
}

read_verilog $dir/$cell.v
if {$parts eq ""} {
  link_design $cell
} else {
  link_design -hier $cell
}

set ports {}
foreach port [get_ports *] {
  dict set ports [get_full_name $port] [get_property $port direction]
}
set missing [lmap name [dict keys $ports] {expr {[dict exists $pins $name] ? [continue] : $name}}]
set extra   [lmap name [dict keys $pins]  {expr {[dict exists $ports $name] ? [continue] : $name}}]
set turned  [lmap name [dict keys $ports] {
  expr {[dict exists $pins $name] && [dict get $pins $name] ne [dict get $ports $name] ? $name : [continue]}
}]
if {[llength $missing] || [llength $extra] || [llength $turned]} {
  fail "ports and abstract pins differ: [llength $missing] ports without a pin ([lrange $missing 0 3]),\
[llength $extra] pins without a port ([lrange $extra 0 3]), [llength $turned] of other direction ([lrange $turned 0 3])"
}
set leaves [llength [get_cells -hierarchical * -filter "is_hierarchical == false"]]
puts [format "abstract %s: %.3f x %.3f um, %d pins, each a port of the netlist with its direction" $cell \
  [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [dict size $pins]]
puts [format "netlist %s: linked, %d leaf cells" $cell $leaves]

# ----------------------------------------------------------------------------
# Parasitics of the corner, read by the timer
# ----------------------------------------------------------------------------
set files [list $dir/${cell}_$corner.spef]
set paths [list {}]
foreach {instance part_dir} $parts {
  set level [dict get {u_slice pme_slice u_front pme_front} [string trimright $instance 0123456789]]
  lappend files $part_dir/${level}_$corner.spef
  lappend paths $instance
}
foreach file $files path $paths {
  if {![file exists $file]} {
    fail "no $file"
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
  fail "no count of unannotated drivers in the annotation report"
}
if {![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
  fail "no count of partially unannotated drivers in the annotation report"
}

# A driver without parasitics counts only where its net has a load: spare
# cells, unused SRAM read bits and unused carry outputs drive nothing
set listed 0
set loaded {}
foreach line [split $report \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "annotation report names $name, which the design does not hold"
  }
  incr listed
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] + [llength $outputs] > 0} {
    lappend loaded $name
  }
}
if {$listed != $unannotated + $partial} {
  fail "annotation report lists $listed drivers against its count of [expr {$unannotated + $partial}]"
}
if {[llength $loaded] > 0} {
  fail "[llength $loaded] drivers with loads have no parasitics: [lrange $loaded 0 4]"
}
puts [format "parasitics: %d files, %d drivers without parasitics, none of them with a load" \
  [llength $files] $listed]
puts "PASS $cell $corner: abstract, netlist and [llength $files] parasitics files read back, every driver with a load annotated"
