# Parasitics of the final layout, extracted with the kit's rules

source flow/common.tcl
source flow/settings/$level.tcl

load_stage final {typ}
extract_parasitics -ext_model_file $EXTRACTION_RULES
write_spef $::env(FLOW_SPEF)
