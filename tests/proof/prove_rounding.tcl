# ============================================================================
# prove_rounding.tcl  SAT proof of the keyframe read's BF16 rounding
# ============================================================================

set rtl_files [split [string trim $::env(ROUNDING_RTL)]]
set headers   $::env(ROUNDING_HEADERS)
set proof_dir [file dirname [info script]]

# Split rounding from the RTL, cut at the keyframe read
yosys read_slang {*}$rtl_files --top bas_cholesky
yosys proc
yosys flatten
yosys select -assert-count 1 bas_cholesky/w:keyframe_entries
yosys expose -input bas_cholesky/w:keyframe_entries
yosys select -assert-count 1 bas_cholesky/i:keyframe_entries

# Released rounding and the miter
yosys read_slang -I $headers $proof_dir/round_release.sv --top round_release
yosys read_verilog $proof_dir/rounding_miter.v
yosys hierarchy -check -top rounding_miter
yosys proc
yosys flatten

# The unit's assertions would keep the whole unit in the cone, and sat has
# no model for them, so they are removed before the cone is cut down.
yosys chformal -remove
yosys opt_clean

# The compared outputs must reach the entries through the read register
yosys select -assert-count 6 w:equal %ci* i:entry* %i
yosys select -assert-any w:equal %ci* t:\$dff %i c:\$flatten\\u_split.* %i
yosys select -assert-none w:equal %ci* t:\$mem* %i
yosys stat

# Step 1 loads the registers from free entries, step 2 compares
yosys sat -seq 2 -prove-skip 1 -prove equal 1 -verify -timeout 600 -show-inputs -show-outputs
