# ============================================================================
# regions.tcl : the top's own units guided into their channels
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]
set front [[$block findInst u_front] getBBox]
set south [[$block findInst u_slice0] getBBox]
set north [[$block findInst u_slice2] getBBox]

proc guide {block name boxes prefixes} {
  set region [odb::dbRegion_create $block $name]
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      continue
    }
    set cell [$instance getName]
    foreach prefix $prefixes {
      if {[string first "$prefix." $cell] == 0} {
        $group addInst $instance
        incr count
        break
      }
    }
  }
  puts "Region $name holds $count cells"
}

# Density mux and its FIFO at the north end of the west channel, under the
# solver link pins
set west_middle [expr {([$north yMin] + [$north yMax]) / 2}]
guide $block density_region [list [list [$front xMax] $west_middle [$north xMin] [$die yMax]]] \
  {u_density_mux u_density_fifo}

# Register port and reset at the south end, beside the clock pin
set south_middle [expr {([$south yMin] + [$south yMax]) / 2}]
guide $block register_region [list [list [$front xMax] [$die yMin] [$south xMin] $south_middle]] \
  {u_control u_reset_sync}
