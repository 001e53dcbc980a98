# Sign-off of the top: the layout, checks and grid of the common configuration
include = "signoff/mudstone_ldc.common.toml"
name = "mudstone_ldc"

# A hardened partition's Liberty carries no power, so each partition counts
# with the workload power of its own whole sign-off run (72.63 mW, run 027).
[power]
macro_mw.ldc_partition = 72.63
