# ============================================================================
# write_netlist.tcl : Verilog netlist of a placed or routed level
# ============================================================================

set source $::env(SOURCE)

if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $source
}

write_verilog $::env(NETLIST)
