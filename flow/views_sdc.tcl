# Hand-off constraints of the routed block

# The functional constraints are read with the tree built, so the port budgets count from the mean
# clock arrival, and written back as plain SDC that needs none of the project's files.
set libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $libraries/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $libraries/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(RESULTS)/6_final.odb
read_spef $::env(RESULTS)/6_final.spef

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
write_sdc -no_timestamp $::env(VIEW_DIR)/hamal_cht.sdc
