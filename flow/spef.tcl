# Parasitics of the final layout at nominal, as the final stage extracted them

source flow/common.tcl

file copy -force $results/final.spef $::env(FLOW_SPEF)
