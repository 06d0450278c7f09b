# The kit's Liberty views of each corner, for the project's own timing
# sessions (flat_timing.tcl, final_reports.tcl): standard cells, the two
# SRAMs and the I/O cells, as paths under the kit's libs.ref.
set ::corner_views {
  slow {sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
        sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
        sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib}
  typ  {sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
        sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
        sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib}
  fast {sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib
        sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
        sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib}
}

# The views of one corner, each readable, under the kit's libs.ref
proc corner_libraries { kit corner } {
  set libraries {}
  foreach view [dict get $::corner_views $corner] {
    lappend libraries [readable Liberty $kit/$view]
  }
  return $libraries
}
