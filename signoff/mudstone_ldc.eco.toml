# Sign-off of release 1.1 at the top: the ECO's layout, checks and grid
include = "signoff/mudstone_ldc.eco.common.toml"
name = "mudstone_ldc-eco"

# A hardened partition's Liberty carries no power, so each partition counts
# with the workload power of its own whole sign-off run (72.63 mW, run 027).
[power]
macro_mw.ldc_partition = 72.63
