# Hand-off views of the routed block, one corner a session

# With several corners loaded in one session the fast model takes the slow clock-to-output, which
# would hide hold misses at the top, so each corner runs alone.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set results $::env(RESULTS)

set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $libraries/sg13g2_sram/lib/${macro}_[dict get $sram_views $corner].lib
}
read_db $results/6_final.odb
read_spef $results/6_final.spef

# Liberty
read_sdc [file join [file dirname [info script]] .. constraints views.sdc]
set_propagated_clock [all_clocks]
write_timing_model -library_name hamal_cht_$corner -cell_name hamal_cht $views/hamal_cht_$corner.lib

# Abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/hamal_cht.lef
}
