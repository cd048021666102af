# ============================================================================
# outline.tcl : top die and core from the partition outlines
# ============================================================================

source [file join [file dirname [info script]] geometry.tcl]

set outline "0 0 [microns $die_width] [microns $die_height]"
set ::env(DIE_AREA)  $outline
set ::env(CORE_AREA) $outline
puts "Top outline $outline, edge channels [microns $west_margin] [microns $south_margin]\
  [microns $east_margin] [microns $north_margin] um (west, south, east, north)"

# The floorplan step repairs timing before it applies the barred cells
set_dont_use $::env(DONT_USE_CELLS)
