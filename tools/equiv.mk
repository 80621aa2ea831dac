# ============================================================================
# equiv.mk            Placed netlist against the RTL (eqcheck)
# ============================================================================

EQUIV_DIR    ?= $(B)/equiv
EQUIV_DB     ?= $(RESULTS)/3_place.odb
EQUIV_STAGES ?= $(B)/synth/stages
EQUIV_RTL    ?= $(RTL_FILES)
EQUIV_LIBS   ?= $(SYNTH_LIBS)
EQUIV_WALL_S ?= 1800

.PHONY: equiv

# Every input is a plain prerequisite without a rule, so a missing one stops
# make before the check. The checker refuses a path through a symbolic link
# (build/ is one) and inputs in its own folder: it runs in the resolved
# folder, with its inputs in in/ and the synthesis stages by resolved path.
equiv: $(EQUIV_DB) $(EQUIV_STAGES)/ladder.txt $(EQUIV_RTL) $(EQUIV_LIBS) \
       tools/equiv.yaml tools/equiv_netlist.tcl
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in $(EQUIV_DIR)/out

# Placed netlist, and the compared copy without scan outputs
	STAGE_DB=$(abspath $(EQUIV_DB)) PLACED_NETLIST=$(EQUIV_DIR)/$(DESIGN)_place.v \
	  COMPARED_NETLIST=$(EQUIV_DIR)/in/net.v \
	  $(PNR_EXE) -threads $(THREADS) -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1

# Reference
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v \
	  $(EQUIV_RTL) > $(EQUIV_DIR)/ref.log 2>&1

# Job
	{ cat tools/equiv.yaml; \
	  echo "liberty_files:"; printf "  - '%s'\n" $(realpath $(EQUIV_LIBS)); \
	  echo "hints: ['$$(readlink -e $(EQUIV_STAGES))']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml

# Proof: only exit 0 passes, since a real difference can also end as no answer
	cd -P $(EQUIV_DIR) && { eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.log; exit $$status; }
