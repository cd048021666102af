# ============================================================================
# regions.tcl : the top's own units guided into their channels
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set front [[$block findInst u_front] getBBox]
set south [[$block findInst u_slice0] getBBox]
set north [[$block findInst u_slice2] getBBox]

proc guide {block name boxes instances} {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set held 0
  foreach instance $instances {
    if {[$instance getGroup] eq "NULL"} {
      $group addInst $instance
      incr held
    }
  }
  puts "Region $name holds $held cells"
}

proc cells_under {block prefixes} {
  set cells {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first "$prefix." [$instance getName]] == 0} {
        lappend cells $instance
        break
      }
    }
  }
  return $cells
}

proc is_logic {instance} {
  set master [$instance getMaster]
  return [expr {![$master isBlock] && ![regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC)} [$master getName]]}]
}

# Logic cells reached from a net, forward through loads or back through
# drivers, a few levels deep and never through a register
proc logic_cone {net direction depth} {
  set found [dict create]
  set nets [list $net]
  for {set level 0} {$level < $depth && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        set io [[$iterm getMTerm] getIoType]
        if {($direction eq "forward" && $io ne "INPUT") || ($direction eq "back" && $io ne "OUTPUT")} {
          continue
        }
        if {![is_logic $instance] || [dict exists $found [$instance getName]]} {
          continue
        }
        dict set found [$instance getName] $instance
        set want [expr {$direction eq "forward" ? "OUTPUT" : "INPUT"}]
        foreach pin [$instance getITerms] {
          if {[[$pin getMTerm] getIoType] eq $want && [$pin getNet] ne "NULL" && ![$pin isSpecial]} {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Logic that computes the next state of a unit's registers, which keeps
# no unit name after synthesis
proc unit_logic {block prefixes} {
  set found [dict create]
  foreach instance [cells_under $block $prefixes] {
    set data [$instance findITerm D]
    if {$data ne "NULL" && [$data getNet] ne "NULL"} {
      set found [dict merge $found [logic_cone [$data getNet] back 8]]
    }
  }
  return [dict values $found]
}

# Density mux and its FIFO at the north end of the west channel, under the
# solver link pins. Without the FIFO's own logic the region held only its
# registers, and 900 pins of that logic crowded the corner of the north
# edge channel east of the region, where global routing overflowed.
set west_middle [expr {([$north yMin] + [$north yMax]) / 2}]
guide $block density_region [list [list [$front xMax] $west_middle [$north xMin] [$die yMax]]] \
  [lsort -unique [concat [cells_under $block {u_density_mux u_density_fifo}] \
                    [unit_logic $block {u_density_fifo}]]]

# Register port and reset at the south end, beside the clock pin, with the
# logic of the register port's registers, which crowded the south edge
# channel's corner as the density FIFO's did the north one
set south_middle [expr {([$south yMin] + [$south yMax]) / 2}]
guide $block register_region [list [list [$front xMax] [$die yMin] [$south xMin] $south_middle]] \
  [lsort -unique [concat [cells_under $block {u_control u_reset_sync}] [unit_logic $block {u_control}]]]

# Head of the output FIFO in the west channel, level with the force pins.
# force_ready enables every head register, and with the head spread along
# the central channel it arrived 177 um from its pin. The head registers,
# out_valid and the logic between force_ready and their D pins move here,
# while the entries stay with the adder tree.
# The pins are not placed yet, so the span is that of pins.tcl.
set force_center [expr {([$south yMax] + [$north yMin]) / 2}]
set force_span   [expr {round(30.0 * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
set force_bottom [expr {$force_center - $force_span}]
set force_top    [expr {$force_center + $force_span}]

set head_cells {}
set head_inputs {}
foreach instance [$block getInsts] {
  if {[regexp {^u_force_fifo\.(out_data\\?\[|out_valid)} [$instance getName]]} {
    lappend head_cells $instance
    lappend head_inputs [[$instance findITerm D] getNet]
  }
}
set ready_cone [logic_cone [[$block findBTerm force_ready] getNet] forward 8]
set head_cone  [dict create]
foreach net $head_inputs {
  set head_cone [dict merge $head_cone [logic_cone $net back 8]]
}
dict for {name instance} $ready_cone {
  if {[dict exists $head_cone $name] && [$instance getGroup] eq "NULL"} {
    lappend head_cells $instance
  }
}
guide $block force_head_region [list [list [$front xMax] $force_bottom [$south xMin] $force_top]] $head_cells
