# ============================================================================
# libraries.tcl : cell and view libraries of one corner
# ============================================================================

# Standard cells of every Vt at the corner, the SRAMs where a level holds
# them, then the partition views that the level links.
proc read_corner_libraries {corner with_srams views} {
  set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
  set tag     [dict get {slow SS fast FF typical TT} $corner]

  foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  }

  if {$with_srams} {
    read_liberty $lib_dir/fakeram_256x64.lib
    read_liberty $lib_dir/fakeram_256x128.lib
  }

  foreach view $views {
    if {![file exists $view]} {
      error "libraries.tcl: no view $view"
    }
    read_liberty $view
  }
}

# Extracted parasitics of the routed database, written and read back so
# that timing sees them
proc extract_routed {spef} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}
