# ============================================================================
# checks.mk           Latency, unknown-output and scan checks
# ============================================================================

CHECKS_DIR  ?= $(abspath build/checks)
STDCELL_DIR  = $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS  = $(addprefix $(STDCELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v \
               asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v)

.PHONY: check-latency check-xcheck check-scan

# ============================================================================
# Pixel-buffer latencies (Verilator, assertions on)
# ============================================================================

check-latency:
	python3 scripts/report_latency.py --build $(CHECKS_DIR)/latency

# ============================================================================
# Unknown control outputs after reset (poppy, four states)
# ============================================================================

XCHECK_DIR  ?= $(CHECKS_DIR)/xcheck
XCHECK_RTL  ?= $(RTL_FILES)
XCHECK_SEED ?= 1
XCHECK_FILES = $(XCHECK_RTL) tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v \
               tests/xcheck/bas_xcheck_tb.sv

# Every input is a plain prerequisite, so a missing one stops make first.
check-xcheck: $(XCHECK_FILES) $(CELL_MODELS)
	@mkdir -p $(XCHECK_DIR)
	@{ printf -- "-v %s\n" $(CELL_MODELS); printf '%s\n' $(abspath $(XCHECK_FILES)); } > $(XCHECK_DIR)/files.f
	@poppy sim -f $(XCHECK_DIR)/files.f --top bas_xcheck_tb --seed $(XCHECK_SEED) \
	  > $(XCHECK_DIR)/sim.log 2>&1; status=$$?; \
	  grep -h '^XCHECK' $(XCHECK_DIR)/sim.log || echo "XCHECK FAIL no verdict, see $(XCHECK_DIR)/sim.log"; \
	  test $$status -eq 0 && grep -q '^XCHECK PASS' $(XCHECK_DIR)/sim.log

# ============================================================================
# Scan shift and capture of the layout netlist (OpenROAD, poppy)
# ============================================================================

# SCAN_DEF is a placed or a routed DEF. SCAN_ARGS takes the script's fault
# options (--cut-chain K, --disturb PIN) and --tests.
SCAN_DEF  ?= $(B)/place.def
SCAN_DIR  ?= $(CHECKS_DIR)/scan
SCAN_ARGS ?=
SCAN_SIM   = poppy sim --top bas_scan_tb --seed 1 --threads $(THREADS) --timescale 1ns/1ps -nospecify

check-scan: $(SCAN_DEF) scripts/scan_shift.py tests/scan/bas_scan_tb.sv
	python3 scripts/scan_shift.py --def $(SCAN_DEF) --build $(SCAN_DIR) --simulator "$(SCAN_SIM)" \
	  --threads $(THREADS) $(SCAN_ARGS)
