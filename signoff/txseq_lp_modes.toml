# -----------------------------------------------------------------------------
# txseq_lp_modes.toml  Power of the low-power part over the whole modes run
# -----------------------------------------------------------------------------

# For information beside the workload figure: the bench's modes run
# (Hadamard and full-matrix laws) prints no time marks, so its power is one
# figure over the whole run. Run with --only power and an --out of its own.
include = ["signoff/txseq_lp.toml"]

[power]
workload = "test=modes"
