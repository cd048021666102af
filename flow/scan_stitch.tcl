# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ----------------------------------------------------------------------------
# Scan flops and their places
# ----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
if {[llength $flops] < $chains} {
  utl::error FLW 930 "only [llength $flops] scan flops for $chains chains"
}

# The die is cut across its long side into one strip per chain, each with an
# equal share of flops. Inside a strip the chain runs in lanes along the
# short side, turning at each end, and an even lane count brings it back to
# the edge where it started.
set die [$block getDieArea]
set wide [expr {[$die dx] >= [$die dy]}]
set long_axis  [expr {$wide ? 1 : 2}]
set short_axis [expr {$wide ? 2 : 1}]

set flops     [lsort -integer -index $long_axis $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]
set lanes     8

proc chain_order {strip long_axis short_axis lanes} {
  set strip    [lsort -integer -index $long_axis $strip]
  set per_lane [expr {int(ceil([llength $strip] / double($lanes)))}]
  set ordered  {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set members [lrange $strip [expr {$lane * $per_lane}] [expr {($lane + 1) * $per_lane - 1}]]
    set members [lsort -integer -index $short_axis $members]
    if {$lane % 2} {
      set members [lreverse $members]
    }
    lappend ordered {*}$members
  }
  return $ordered
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------
proc net_of_output {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc net_of_port {block port_name} {
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    utl::error FLW 931 "no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port_name]
    $bterm connect $net
  }
  return $net
}

# Ports are buffered before global placement, when no scan input has a load
# yet, so each of the front end's scan inputs gets its buffer here, of the
# cell the other ports get, next to its pin. In three trial builds of the
# slice the same buffers came with 180 to 380 more hold buffers, so the
# slice's scan inputs stay as they were. Repairs take out buffers put in by
# a script unless they are held, so the buffer is held as dont_touch.
proc port_buffer {block port_net chain} {
  set master [[ord::get_db] findMaster BUFx3_ASAP7_75t_SL]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  set net    [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net

  set pin  [[lindex [$port_net getBTerms] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  global_connect
  return $net
}

# Drivers left without loads once the tie-off of a scan output is cut
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > 0} {
    return
  }
  if {$driver ne "NULL" && [regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} {
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# SDFH has only QN, so every link inverts, and the shift pattern of a chain
# alternates with the parity of its length.
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [chain_order $strip $long_axis $short_axis $lanes]

  set previous [net_of_port $block "scan_in\[$chain\]"]
  if {$::env(DESIGN_NAME) eq "pme_front"} {
    set previous [port_buffer $block $previous $chain]
  }
  foreach entry $order {
    set inst [lindex $entry 0]
    [$inst findITerm SI] connect $previous
    set previous [net_of_output $block [$inst findITerm QN] "scan_link_[$inst getId]"]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  if {$tie_net ne "NULL"} {
    remove_dead_driver $tie_net
  }
  $port connect $previous

  utl::info FLW 932 "scan chain $chain: [llength $order] flops"
}
