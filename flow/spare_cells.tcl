# ============================================================================
# spare_cells.tcl : spare cell clusters from the level's table
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------
# Each entry is master, role, index and the tie that holds its inputs. A
# base set has one tie of its own. The port clusters' extra gates share two
# more ties, 16 and 19 pins. The hooks run inside a procedure, so the
# lists are global.
set ::spare_base_cells {
  INVx2   inv
  BUFx2   buf
  NAND2x1 nand2
  NOR2x1  nor2
  OR4x1   or4
  AO22x1  ao22
  XOR2x1  xor2
  SDFHx1  flop
}
set ::spare_base_sets [dict create slice 3 front 2 top 1 port 1]
set rows_used [dict create slice 6 front 4 top 2 port 4]
# The port clusters' extra gates are SLVT, since a fix of the counters adds
# levels in front of their 32-bit increment, whose slack is the top's least
set ::spare_port_extra {
  NOR4xp75_ASAP7_75t_SL  nor4  0 1
  NOR4xp75_ASAP7_75t_SL  nor4  1 1
  NOR4xp75_ASAP7_75t_SL  nor4  2 1
  NAND4xp75_ASAP7_75t_SL nand4 0 1
  NOR4xp75_ASAP7_75t_SL  nor4  3 2
  NOR4xp75_ASAP7_75t_SL  nor4  4 2
  NAND4xp75_ASAP7_75t_SL nand4 1 2
  OAI21xp5_ASAP7_75t_SL  oai21 0 2
  AO22x1_ASAP7_75t_SL    ao22  1 2
}

proc spare_master {db name} {
  if {![string match *_ASAP7_75t_* $name]} {
    set name ${name}_ASAP7_75t_L
  }
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 992 "no master $name"
  }
  return $master
}

proc cluster_cells {kind} {
  set cells {}
  for {set index 0} {$index < [dict get $::spare_base_sets $kind]} {incr index} {
    foreach {master role} $::spare_base_cells {
      lappend cells [list $master $role $index $index]
    }
    lappend cells [list TIELOx1 tie $index $index]
  }
  if {$kind eq "port"} {
    foreach {master role index tie} $::spare_port_extra {
      lappend cells [list $master $role $index $tie]
    }
    lappend cells [list TIELOx1 tie 1 1] [list TIELOx1 tie 2 2]
  }
  return $cells
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
set table [open $::env(SPARE_TABLE)]
set clusters {}
foreach line [split [read $table] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line] || [string match cluster,* $line]} {
    continue
  }
  lappend clusters [split $line ,]
}
close $table
if {[llength $clusters] == 0} {
  utl::error FLW 990 "no spare clusters in $::env(SPARE_TABLE)"
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    utl::error FLW 991 "[$inst getName] exists before the spares go in"
  }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------
set core       [$block getCoreArea]
set first_row  [lindex [$block getRows] 0]
set site       [$first_row getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_x      [lindex [$first_row getOrigin] 0]
set row_y      [lindex [$first_row getOrigin] 1]

# Regions whose boxes hold a centre take that cluster into their group, since
# the legaliser keeps other cells out of a region
proc region_group {block x y} {
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        return [$block findGroup [$region getName]]
      }
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Cells are packed row by row around the centre and left PLACED, so that
# detailed placement legalizes them. Inputs go to the tie, outputs stay open.
set created 0
foreach cluster $clusters {
  lassign $cluster name kind x_um y_um
  set cells [cluster_cells $kind]
  set centre_x [expr {round($x_um * $dbu)}]
  set centre_y [expr {round($y_um * $dbu)}]
  set group [region_group $block $centre_x $centre_y]

  set total 0
  foreach cell $cells {
    incr total [[spare_master $db [lindex $cell 0]] getWidth]
  }
  set rows [dict get $rows_used $kind]
  set row_width [expr {$total / $rows}]
  set left [expr {$centre_x - $row_width / 2}]
  set left [expr {$row_x + round(double($left - $row_x) / $site_width) * $site_width}]
  set bottom [expr {$centre_y - $rows * $row_height / 2}]
  set bottom [expr {$row_y + round(double($bottom - $row_y) / $row_height) * $row_height}]

  set ties {}
  foreach cell $cells {
    lassign $cell master role index tie
    if {$role eq "tie"} {
      set inst [odb::dbInst_create $block [spare_master $db $master] spare_${name}_tie_$index]
      set net [odb::dbNet_create $block spare_${name}_low_$index]
      [$inst findITerm L] connect $net
      dict set ties $index $net
    }
  }

  set x $left
  set y $bottom
  foreach cell $cells {
    lassign $cell master role index tie
    set inst_name spare_${name}_${role}_$index
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [odb::dbInst_create $block [spare_master $db $master] $inst_name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $tie]
        }
      }
    }

    if {$x - $left >= $row_width} {
      set x $left
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    if {$group ne "NULL"} {
      $group addInst $inst
    }

    # A held flop stops the tree builder, so flops are left free. Repair
    # never reaches them, since they have no clock and drive nothing.
    if {$role ne "flop"} {
      $inst setDoNotTouch 1
    }
    incr created
  }
}
global_connect
utl::info FLW 993 "$created spare cells in [llength $clusters] clusters from [file tail $::env(SPARE_TABLE)]"
