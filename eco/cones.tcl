# ============================================================================
# cones.tcl : fan-in cones of the changed registers of a netlist
# ============================================================================

set platform $::env(PLATFORM_DIR)
foreach lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeram_256x64.lef \
    $platform/lef/fakeram_256x128.lef] {
  read_lef $lef
}
read_verilog $::env(ECO_NETLIST)
link_design $::env(ECO_TOP)

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Cone boundary
# ----------------------------------------------------------------------------
# A cone ends at a register, clock gate or macro output, or at a port.
proc is_boundary {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} [$master getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Changed registers
# ----------------------------------------------------------------------------
set registers {}
foreach inst [$block getInsts] {
  # The database escapes the brackets of bus bits
  set name [string map {\\ {}} [$inst getName]]
  if {[is_boundary $inst] && [regexp -- $::env(ECO_REGISTERS) $name]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  error "no register matches ECO_REGISTERS"
}

# ----------------------------------------------------------------------------
# Walk back from each data pin
# ----------------------------------------------------------------------------
set cone_cells [dict create]
set net_keys   [dict create]
set loads      {}

# Key of a net: a new net of the cone, an output pin of a boundary cell, or a port
proc net_key {net} {
  global cone_cells net_keys stack
  set name [$net getName]
  if {[dict exists $net_keys $name]} {
    return [dict get $net_keys $name]
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} {
      error "net $name has no driver"
    }
    set key [list port [[lindex $bterms 0] getName]]
  } elseif {[is_boundary [$driver getInst]]} {
    set key [list pin [[$driver getInst] getName] [[$driver getMTerm] getName]]
  } else {
    set key [list net $name]
    set inst [$driver getInst]
    if {![dict exists $cone_cells [$inst getName]]} {
      dict set cone_cells [$inst getName] $inst
      lappend stack $inst
    }
  }
  dict set net_keys $name $key
  return $key
}

set stack {}
foreach register $registers {
  foreach iterm [$register getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {CLOCK POWER GROUND}
        || [$mterm getName] eq "CLK"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    lappend loads [list [$register getName] [$mterm getName] [net_key $net]]
  }
}

set connections {}
while {[llength $stack] > 0} {
  set inst  [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lappend connections [list [$inst getName] [[$iterm getMTerm] getName] [net_key $net]]
  }
}

# ----------------------------------------------------------------------------
# Cone file
# ----------------------------------------------------------------------------
set out [open $::env(ECO_CONES) w]
puts $out "# fan-in cones of [llength $registers] registers of $::env(ECO_NETLIST)"
puts $out "set eco_cells {"
dict for {name inst} $cone_cells {
  puts $out "  [list $name [[$inst getMaster] getName]]"
}
puts $out "}"
puts $out "set eco_connections {"
foreach connection $connections {
  puts $out "  [list $connection]"
}
puts $out "}"
puts $out "set eco_loads {"
foreach load $loads {
  puts $out "  [list $load]"
}
puts $out "}"
close $out

utl::report "cones: [llength $registers] registers, [dict size $cone_cells] cells, [llength $connections] cell pins"
