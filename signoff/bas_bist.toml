# ---------------------------------------------------------------------------
# bas_bist.toml         Sign-off of bas with every macro in BIST
# ---------------------------------------------------------------------------

# Files, modes, macros and the locked limits all come from bas.toml, so the
# two configurations cannot drift apart. Only the power workload differs.
include = ["signoff/bas.toml"]
name    = "bas-bist"

[power]
workload = "test=bist"
