# -----------------------------------------------------------------------------
# txseq_bist_selftest.toml  Power and drop of release 1.6 during its self-test
# -----------------------------------------------------------------------------

# The fault-free self-test of the bench's mask_registers run is the
# workload, from the accepted start to the done bit, with all six macros
# accessed in every cycle. Run with --only power,ir and an --out of its own.
include = ["signoff/txseq_bist.toml"]

[power]
workload = "test=mask_registers,bist=pass"
from_ns  = "bist_start_ns"
to_ns    = "bist_end_ns"
