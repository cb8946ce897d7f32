# Parasitic extraction of a routed database into a SPEF, in a session of its own

# Extraction drops the router's patches from the database in memory, so the repair round reads
# the result from a separate session instead of extracting in its own. A corner scales the nominal
# capacitance by EXTRACT_CAP_FACTOR.
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
if {[info exists ::env(EXTRACT_CAP_FACTOR)]} {
  adjust_rc -cc_factor $::env(EXTRACT_CAP_FACTOR) -gndc_factor $::env(EXTRACT_CAP_FACTOR)
}
write_spef $::env(EXTRACT_SPEF)
