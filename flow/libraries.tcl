# Libraries of both corners

# Read the cells and the SRAM views of the slow and the fast corner
proc read_corner_libraries {kit sram_views} {
  set sram RM_IHPSG13_1P_256x64_c2_bm_bist
  define_corners slow fast
  read_liberty -corner slow $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner slow $sram_views/${sram}_slow_1p08V_125C.lib
  read_liberty -corner fast $kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty -corner fast $sram_views/${sram}_fast_1p32V_m55C.lib
}
