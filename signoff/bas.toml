# ---------------------------------------------------------------------------
# bas.toml              Sign-off configuration of the bas block
# ---------------------------------------------------------------------------

include  = ["signoff/bas.limits.toml", "signoff/crossings.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/bas/base/1_2_yosys.v"
def   = "build/flow/results/asap7/bas/base/6_final.def"
gds   = "build/flow/results/asap7/bas/base/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bas_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bas_shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/bas_capture.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/bas_bist.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

# ---------------------------------------------------------------------------
# Size
# ---------------------------------------------------------------------------

# Area-recovered derivative: cells after synthesis at six lanes
[[goal]]
figure = "synth_cells"
max    = 106000

# ---------------------------------------------------------------------------
# Review bench
# ---------------------------------------------------------------------------

# Runs for review findings, surviving mutants and STATUS around reports and
# core resets, on cases under tests/review/cases
[[extra_bench]]
top       = "bas_review_tb"
files     = ["tb/models/fakeram_256x64.v", "tb/models/fakeram_256x128.v", "tb/bas_tb_apb.sv",
             "tb/bas_tb_source.sv", "tb/bas_tb_sink.sv", "tests/review/bas_review_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=fixed_row_inf", "+test=sink_stop", "+test=all_free", "+test=gradient_inf",
             "+test=dropped_weights", "+test=dropped_pairs", "+test=report_meet", "+test=reset_meet"]
