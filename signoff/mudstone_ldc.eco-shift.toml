# Power and IR drop of release 1.1 at the top in scan shift
include = "signoff/mudstone_ldc.eco.common.toml"
name = "mudstone_ldc-eco-shift"

# The testbench's shift run. Each partition counts with the power of its own
# shift run (ldc_partition-shift, 13.53 mW on the layout of run 027), which the partition's whole sign-off run
# does not give.
[power]
workload = "+test=shift"
mode = "shift"
macro_mw.ldc_partition = 13.53
