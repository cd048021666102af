# ============================================================================
# clock_slew.tcl : derivative's clock network slews held to a limit
# ============================================================================

# The tree builder aims its slew at the registers' clock pins alone. In the
# first full pass the top's tree buffers and clock gates saw up to 129 ps at
# their inputs once routed, on nets that the builder left long or loaded,
# while every register met 60 ps. Every net of the top's clock network is
# read here on the estimates, and the driver of each net whose loads see
# more than clock_slew_limit is made larger, one size at a time. A buffer
# at the far loads of a net still over was tried after the balancing steps
# and took the top's latest register to 620 ps, so nets that stay over are
# only named.
set clock_slew_limit $::env(CLOCK_NET_SLEW)
set clock_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC}
}

# Nets of the clock network below the clk port, the partitions left out
proc clock_network_nets {} {
  set block   [ord::get_db_block]
  set pending [list [[$block findBTerm clk] getNet]]
  set found   {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lreplace $pending end end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $found
}

proc net_load_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getInst] isBlock]} {
      continue
    }
    set pin [get_pins [$iterm getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $worst
}

proc slow_clock_nets {limit} {
  set slow {}
  foreach net [clock_network_nets] {
    set slew [net_load_slew $net]
    if {$slew > $limit} {
      lappend slow [list $net $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $slow]
}

proc report_clock_slews {label limit} {
  set nets  [clock_network_nets]
  set worst 0.0
  set name  ""
  set over  0
  foreach net $nets {
    set slew [net_load_slew $net]
    if {$slew > $worst} {
      set worst $slew
      set name  [$net getName]
    }
    if {$slew > $limit} {
      incr over
    }
  }
  puts [format "Clock network %s: %d nets, worst %.1f ps on %s, %d over %.0f ps" \
    $label [llength $nets] $worst $name $over $limit]
}

report_clock_slews before $clock_slew_limit

# ----------------------------------------------------------------------------
# Larger drivers
# ----------------------------------------------------------------------------
# A driver held by the trunk or a branch is left alone, and so is one
# already at its largest size. A net that stays over is reported by name.
set resized 0
for {set round 0} {$round < 6} {incr round} {
  set changed 0
  foreach entry [slow_clock_nets $clock_slew_limit] {
    set net    [lindex $entry 0]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isDoNotTouch]} {
      continue
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|ICG)(x[0-9a-zA-Z]+)_(.*)$} $master -> family size suffix]} {
      continue
    }
    set sizes [dict get $clock_sizes $family]
    set index [lsearch -exact $sizes $family$size]
    if {$index < 0 || $index == [llength $sizes] - 1} {
      continue
    }
    set larger [lindex $sizes [expr {$index + 1}]]_$suffix
    if {[[ord::get_db] findMaster $larger] eq "NULL"} {
      continue
    }
    replace_cell [get_cells [$driver getName]] $larger
    incr changed
  }
  if {$changed == 0} {
    break
  }
  incr resized $changed
  estimate_parasitics -placement
}
puts "Clock network: $resized drivers made larger"

foreach entry [slow_clock_nets $clock_slew_limit] {
  puts [format "Clock net still over: %s %.1f ps" [[lindex $entry 0] getName] [lindex $entry 1]]
}
report_clock_slews after $clock_slew_limit
