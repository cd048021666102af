# ============================================================================
# scan_swap.tcl : top flops replaced by scan flops
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 951 "scan_en has no net"
}

# The reset synchronizer's flops have an asynchronous reset, which no scan
# flop of the library has. They are found by their master and stay plain,
# off the chains.
set exempt_masters {DFFASRHQNx*}

set swapped 0
set exempt {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  foreach pattern $exempt_masters {
    if {[string match $pattern $master_name]} {
      lappend exempt [$inst getName]
    }
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_L$} $master_name -> strength]} {
    continue
  }

  # SDFH has only QN, like DFFHQN, so the data keeps its polarity
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${strength}_ASAP7_75t_L] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Any other register would leave a hole in the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getName] in $exempt} {
    continue
  }
  if {[regexp {^(DFF|DHL|DLL|SDFL|ASYNC)} [$master getName]]} {
    utl::error FLW 952 "[$inst getName] ([$master getName]) has no scan twin"
  }
}

utl::info FLW 953 "scan swap: $swapped flops, [llength $exempt] left off the chains: $exempt"
