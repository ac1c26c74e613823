# ==========================================================================
# eco_extract.tcl
# Extraction of the routed database before the ECO
# ==========================================================================

# Extraction rewrites the order of every net's wires in memory. A
# detailed route in the same session then read about 990,000 violations
# in its first pass where an unextracted session read 4 (run r18 probes),
# so the ECO reads parasitics that this session writes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
