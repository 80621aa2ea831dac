# ============================================================================
# Makefile            Malappuram-BAS layout build
# ============================================================================

.DEFAULT_GOAL := all

DESIGN    = bas
BUILD    ?= build/flow
B        := $(abspath $(BUILD))
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FLOW_SDC  = constraints/bas_flow.sdc
FUNC_SDC  = constraints/bas_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)
MODES     = func shift capture bist
HANDOFF  ?= build/handoff
H        := $(abspath $(HANDOFF))
CI       := $(abspath build/ci)

include tools/flow.mk

RESULTS = $(B)/results/asap7/$(DESIGN)/base
LEFS    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
          $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# The equivalence check reads the stage paths above.
include tools/equiv.mk
include tools/checks.mk

.PHONY: all synth floorplan place cts grt route final check picture timing handoff signoff ci ci-function ci-flow ci-checks clean FORCE
all: final timing handoff

synth:     $(B)/done/synth
floorplan: $(B)/done/floorplan
place:     $(B)/done/place
cts:       $(B)/done/cts
grt:       $(B)/done/grt
route:     $(B)/done/route
final:     $(B)/done/final

# ============================================================================
# Stage stamps
# ============================================================================

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so make's dates follow content. Each stamp includes the one
# of the stage before, so a change restarts the flow at its own stage.
define stamp
	@mkdir -p $(@D)
	@{ cat $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(B)/stamp/synth: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(SYNTH_SETTINGS) $(RTL_FILES))

$(B)/stamp/floorplan: $(B)/done/synth FORCE
	$(call stamp,$< flow/floorplan.py flow/floorplan_setup.tcl flow/scan_insert.tcl flow/config.mk tools/flow.mk,$(PNR_SETTINGS) $(FLOORPLAN_ARGS))

$(B)/stamp/place: $(B)/done/floorplan FORCE
	$(call stamp,$< flow/scan_stitch.tcl,)

$(B)/stamp/cts: $(B)/done/place FORCE
	$(call stamp,$< flow/pre_cts.tcl flow/post_cts.tcl,)

$(B)/stamp/grt: $(B)/done/cts FORCE
	$(call stamp,$< flow/pre_grt.tcl,)

$(B)/stamp/route: $(B)/done/grt FORCE
	$(call stamp,$<,)

$(B)/stamp/final: $(B)/done/route FORCE
	$(call stamp,$< flow/final_rc.tcl,)

# ============================================================================
# Synthesis
# ============================================================================

$(B)/done/synth: $(B)/stamp/synth
	@mkdir -p $(RESULTS) $(@D) $(B)/synth
	$(call SYNTHESIZE,$(B)/synth/$(DESIGN).v,$(B)/synth/synth.log)
	cp $(B)/synth/$(DESIGN).v $(RESULTS)/1_2_yosys.v
	echo 'source $(abspath $(FLOW_SDC))' > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $< $@

# ============================================================================
# Floorplan, scan flops
# ============================================================================

# The core is sized from the netlist's cell area; FLOORPLAN_ARGS can give a
# planned figure instead (--cell-area).
FLOORPLAN_ARGS ?= --netlist $(B)/synth/$(DESIGN).v

$(B)/done/floorplan: $(B)/stamp/floorplan
	python3 flow/floorplan.py $(FLOORPLAN_ARGS) --lef $(LEFS) --out $(B)/floorplan
	$(ORFS) do-floorplan
	cp $< $@

# ============================================================================
# Placement, scan chains
# ============================================================================

$(B)/done/place: $(B)/stamp/place
	$(ORFS) do-place
	$(call WRITE_DEF,$(RESULTS)/3_place.odb,$(B)/place.def)
	python3 scripts/check_floorplan.py --def $(B)/place.def --lef $(LEFS) \
	  --floorplan $(B)/floorplan/floorplan.txt --config flow/config.mk
	cp $< $@

check:
	python3 scripts/check_floorplan.py --def $(B)/place.def --lef $(LEFS) \
	  --floorplan $(B)/floorplan/floorplan.txt --config flow/config.mk

# Worst slack of a stage's DEF in the flow's constraints and in each
# sign-off mode's: TIMING_STAGE is place or cts.
TIMING_STAGE ?= place
TIMING_CLOCKS = $(if $(filter place,$(TIMING_STAGE)),ideal,propagated)

timing: $(B)/done/$(TIMING_STAGE)
	@for mode in flow $(MODES); do \
	  mkdir -p $(B)/reports/$(TIMING_STAGE)/$$mode; \
	  $(call REPORT_TIMING,$(B)/$(TIMING_STAGE).def,constraints/bas_$$mode.sdc,$(B)/reports/$(TIMING_STAGE)/$$mode,$(TIMING_CLOCKS)) || exit 1; \
	  echo "$$mode: $$(grep -E '^(worst|tns)' $(B)/reports/$(TIMING_STAGE)/$$mode/timing.log | tr '\n' ' ')"; \
	done

picture: $(B)/done/place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(B)/place.def LAYOUT_LEFS="$(LEFS)" \
	  LAYOUT_TECH=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef LAYOUT_PNG=$(B)/layout.png \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(B)/picture.log 2>&1

# ============================================================================
# Clock tree, routing, final
# ============================================================================

$(B)/done/cts: $(B)/stamp/cts
	$(ORFS) do-cts
	$(call WRITE_DEF,$(RESULTS)/4_cts.odb,$(B)/cts.def)
	cp $< $@

$(B)/done/grt: $(B)/stamp/grt
	$(ORFS) do-grt
	cp $< $@

$(B)/done/route: $(B)/stamp/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

$(B)/done/final: $(B)/stamp/final
	$(ORFS) do-finish
	$(call WRITE_DEF,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.def)
	$(ORFS) do-gds
	cp $< $@

# ============================================================================
# Hand-off views
# ============================================================================

# Views of the latest stage: netlist, DEF, abstract, the slow and fast
# timing views, and the constraints of each mode resolved on the netlist.
# The GDS joins them once the final stage exists.
HANDOFF_DB = $(or $(lastword $(wildcard $(RESULTS)/3_place.odb $(RESULTS)/4_cts.odb $(RESULTS)/5_1_grt.odb \
               $(RESULTS)/5_route.odb $(RESULTS)/6_final.odb)),$(RESULTS)/3_place.odb)

handoff: $(B)/done/place
	@rm -rf $(H) && mkdir -p $(H)/logs
	for mode in $(MODES); do \
	  $(call WRITE_HANDOFF_MODE,$(HANDOFF_DB),constraints/bas_$$mode.sdc,$(H),$$mode) || exit 1; \
	done
	$(call WRITE_HANDOFF_VIEWS,$(HANDOFF_DB),$(FUNC_SDC),$(H),slow)
	$(call WRITE_HANDOFF_VIEWS,$(HANDOFF_DB),$(FUNC_SDC),$(H),fast)
	$(if $(wildcard $(RESULTS)/6_final.gds),cp $(RESULTS)/6_final.gds $(H)/bas.gds)
	echo "$(notdir $(HANDOFF_DB))" > $(H)/stage
	@ls $(H)

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off run on the final layout, then the project's own checks:
# latencies, unknown outputs after reset, scan shift through every chain,
# threshold share, clock insertion and spread, floorplan and scan targets.
# Every one must pass.
FINAL_DEF = $(RESULTS)/6_final.def

signoff: $(B)/done/final
	signoff run signoff/bas.toml -j $(THREADS)
	$(MAKE) --no-print-directory check-latency check-xcheck
	$(MAKE) --no-print-directory check-scan SCAN_DEF=$(FINAL_DEF)
	python3 scripts/check_vt.py $(FINAL_DEF)
	python3 scripts/check_clock.py --def $(FINAL_DEF) --spef $(RESULTS)/6_final.spef \
	  --log $(B)/reports/clock.log
	python3 scripts/check_floorplan.py --def $(FINAL_DEF) --lef $(LEFS) \
	  --floorplan $(B)/floorplan/floorplan.txt --config flow/config.mk

# ============================================================================
# Continuous integration
# ============================================================================

# The test command: the function checks, then the flow through placement.
ci: ci-function ci-flow

# Lock, design, testbench, coverage and mutants. An open item that stands in
# signoff/pending leaves the verdict OPEN, which passes; FAIL or ERROR stops.
ci-function:
	@mkdir -p build
	signoff run signoff/bas.toml --only lock,design,bench,coverage,mutants -j 6 \
	  --out build/ci-function

# Synthesis and placement from an empty folder, then the stage checks, the
# floorplan and threshold checks, the early sign-off run and the
# equivalence of the placed netlist.
ci-flow:
	rm -rf $(CI)
	$(MAKE) --no-print-directory BUILD=$(CI) place ci-checks equiv

ci-checks: $(B)/done/place
	@mkdir -p $(B)/reports
	$(call CHECK_STAGE,$(RESULTS)/3_place.odb,$(FLOW_SDC),$(B)/reports/check_place.log)
	python3 scripts/check_floorplan.py --def $(B)/place.def --lef $(LEFS) \
	  --floorplan $(B)/floorplan/floorplan.txt --config flow/config.mk
	python3 scripts/check_vt.py $(B)/place.def
	$(call EARLY_SIGNOFF,$(B)/place.def,$(B)/early)

clean:
	rm -rf $(B)

FORCE:
