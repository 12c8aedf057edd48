# ----------------------------------------------------------------------------
# extract_faults.tcl  laypnr extraction kept despite the router's markers
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -allow_connection_faults
