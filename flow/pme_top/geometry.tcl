# ============================================================================
# geometry.tcl : top outline and partition slots from the partition masters
# ============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [[$db getTech] getDbUnitsPerMicron]

proc microns {value} {
  set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
  return [format %.3f [expr {double($value) / $units}]]
}

set edge_channel  [expr {round(6.0 * $dbu)}]
set inner_channel [expr {round(12.0 * $dbu)}]

set slice_master [$db findMaster pme_slice]
set front_master [$db findMaster pme_front]
if {$slice_master eq "NULL" || $front_master eq "NULL"} {
  error "geometry.tcl: the pme_slice and pme_front views are not loaded"
}
set slice_width  [$slice_master getWidth]
set slice_height [$slice_master getHeight]
set front_width  [$front_master getWidth]
set front_height [$front_master getHeight]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The die is exactly twice as wide as it is high. The side that the
# partitions leave short takes the difference in its edge channels, which
# the check below holds to the channel limit.
set die_height [expr {2 * $slice_height + 2 * $edge_channel + $inner_channel}]
set row_width  [expr {$front_width + 2 * $slice_width + 2 * $inner_channel + 2 * $edge_channel}]
if {$row_width > 2 * $die_height} {
  set die_height [expr {($row_width + 1) / 2}]
}
set die_width [expr {2 * $die_height}]

set west_margin  [expr {($die_width - $front_width - 2 * $slice_width - 2 * $inner_channel) / 2}]
set south_margin [expr {($die_height - 2 * $slice_height - $inner_channel) / 2}]
set east_margin  [expr {$die_width - $west_margin - $front_width - 2 * $slice_width - 2 * $inner_channel}]
set north_margin [expr {$die_height - $south_margin - 2 * $slice_height - $inner_channel}]
foreach margin [list $west_margin $south_margin $east_margin $north_margin] {
  if {$margin > $inner_channel} {
    error "geometry.tcl: an edge channel of [expr {double($margin) / $dbu}] um; the outlines are out of balance"
  }
}

# ----------------------------------------------------------------------------
# Partition slots
# ----------------------------------------------------------------------------
# Slice pins are on the north edge of the master. Mirrored in the north row
# they face the central channel from above, and the mirror of the east column
# brings the east ends of all four pin edges together at the middle of the
# die.
set west_column [expr {$west_margin + $front_width + $inner_channel}]
set east_column [expr {$west_column + $slice_width + $inner_channel}]
set south_row   $south_margin
set north_row   [expr {$south_margin + $slice_height + $inner_channel}]

set slice_slots [list \
  u_slice0 $west_column $south_row R0 \
  u_slice1 $east_column $south_row MY \
  u_slice2 $west_column $north_row MX \
  u_slice3 $east_column $north_row R180]
set front_slot [list u_front $west_margin [expr {($die_height - $front_height) / 2}] R0]
