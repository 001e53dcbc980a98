# Power and IR drop of the partition in scan shift
include = "signoff/ldc_partition.toml"
name = "ldc_partition-shift"

# The testbench's shift run, in which partition 0 shifts on phase 0
[power]
workload = "+test=shift"
mode = "shift"
