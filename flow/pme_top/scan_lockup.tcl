# ============================================================================
# scan_lockup.tcl : lock-up latches on scan links between clock leaves
# ============================================================================

set block        [ord::get_db_block]
set latch_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$latch_master eq "NULL"} {
  utl::error FLW 990 "no lock-up latch cell $::env(SCAN_LOCKUP_CELL)"
}
if {![info exists chains] || ![info exists leaves]} {
  utl::error FLW 991 "lock-up latches need the chains of the scan reorder"
}

# ----------------------------------------------------------------------------
# Links that leave a clock leaf
# ----------------------------------------------------------------------------
# The latch is open while its clock is low and takes the launching flop's own
# leaf net, so the next flop sees the shifted bit half a cycle after the edge
# whatever the two leaves' arrivals. Links from scan_in and into scan_out
# keep no latch.
set links      {}
set gate_links 0
set link_count 0
dict for {index chain} $chains {
  set previous {}
  foreach inst [dict get $chain order] {
    if {$previous ne ""} {
      incr link_count
      set launch  [[$previous findITerm CLK] getNet]
      set capture [[$inst findITerm CLK] getNet]
      if {$launch ne $capture} {
        lappend links [list $previous $inst $launch]
        if {[lindex [dict get $leaves $launch] 1] ne [lindex [dict get $leaves $capture] 1]} {
          incr gate_links
        }
      }
    }
    set previous $inst
  }
}

# ----------------------------------------------------------------------------
# Latches
# ----------------------------------------------------------------------------
# Each latch is put on its launching flop, whose leaf it shares, and is
# legalized below. DLL has a true Q, so the chain keeps its inversion.
set count 0
foreach link $links {
  lassign $link source sink leaf
  set scan_net [[$source findITerm QN] getNet]
  set si       [$sink findITerm SI]
  if {[$si getNet] ne $scan_net} {
    utl::error FLW 992 "[$sink getName]/SI is not fed by [$source getName]/QN"
  }

  set latch [odb::dbInst_create $block $latch_master scan_lockup_$count]
  lassign [$source getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect $scan_net
  [$latch findITerm CLK] connect $leaf

  set output [odb::dbNet_create $block scan_lockup_net_$count]
  [$latch findITerm Q] connect $output
  $si disconnect
  $si connect $output
  incr count
}
global_connect

# Only the latches are legalized here. Moving the flops as well shifted them
# off their leaves and raised the skew of the top's registers from 52 to
# 78 ps. The tree's delay buffers are not yet legal, so the placement is
# checked at the end of the hook, as before.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getMaster] ne $latch_master} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

utl::info FLW 993 [format "scan lock-up: %d latches on %d flop-to-flop links, %d of them across clock gates" \
  $count $link_count $gate_links]

# ----------------------------------------------------------------------------
# Chains traced again
# ----------------------------------------------------------------------------
# Every scan input after the first must be fed by its predecessor's QN, or by
# a latch on that QN clocked from the predecessor's own leaf.
dict for {index chain} $chains {
  set previous {}
  foreach inst [dict get $chain order] {
    if {$previous ne ""} {
      set scan_net [[$previous findITerm QN] getNet]
      set feed     [[$inst findITerm SI] getNet]
      if {$feed ne $scan_net} {
        set driver [scan_driver $feed]
        set latch  [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$latch eq "NULL" || [$latch getMaster] ne $latch_master
            || [[$latch findITerm D] getNet] ne $scan_net
            || [[$latch findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
          utl::error FLW 994 "scan chain $index is broken ahead of [$inst getName]"
        }
      }
    }
    set previous $inst
  }
}
