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
include tools/units.mk

.PHONY: all synth floorplan place cts grt route final check picture timing handoff signoff worst-paths ci ci-function ci-flow ci-checks clean FORCE
all: final timing handoff

synth:     $(B)/done/synth
floorplan: $(B)/done/floorplan
place:     $(B)/done/place
cts:       $(B)/done/cts
grt:       $(B)/done/grt
route:     $(B)/done/route
eco:       $(B)/done/eco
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
	$(call stamp,$< flow/floorplan.py flow/floorplan_setup.tcl flow/scan_insert.tcl flow/memory_regions.tcl \
	  flow/pin_map.txt flow/config.mk tools/flow.mk,$(PNR_SETTINGS) $(FLOORPLAN_ARGS))

$(B)/stamp/place: $(B)/done/floorplan FORCE
	$(call stamp,$< flow/scan_stitch.tcl flow/pin_placement.tcl flow/pre_detail_place.tcl,)

$(B)/stamp/cts: $(B)/done/place FORCE
	$(call stamp,$< flow/pre_cts.tcl flow/post_cts.tcl flow/scan_reorder.tcl flow/store_clock.tcl,)

$(B)/stamp/grt: $(B)/done/cts FORCE
	$(call stamp,$< flow/pre_grt.tcl,)

$(B)/stamp/route: $(B)/done/grt FORCE
	$(call stamp,$<,)

$(B)/stamp/eco: $(B)/done/route FORCE
	$(call stamp,$< flow/eco.tcl,)

$(B)/stamp/final: $(B)/done/eco FORCE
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

# The outline is sized from the netlist (53% utilisation of cells, taps and
# memories at 2.5:1) until the RTL is frozen. The chip is then planned around
# the block's abstract, so DIE_OUTLINE freezes the die, width and height in
# um, and the netlist only gives the utilisation. Release 2.0 froze it from
# the netlist of its RTL freeze; DIE_OUTLINE= sizes it from the netlist again.
DIE_OUTLINE    ?= 377.19 153.63
FLOORPLAN_SIZE  = $(if $(strip $(DIE_OUTLINE)),--die $(DIE_OUTLINE),--utilisation 0.53 --aspect 2.5)
FLOORPLAN_ARGS ?= $(FLOORPLAN_SIZE) --netlist $(B)/synth/$(DESIGN).v --pin-map flow/pin_map.txt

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
	  --floorplan $(B)/floorplan/floorplan.txt --config flow/config.mk --pin-map flow/pin_map.txt
	cp $< $@

check:
	python3 scripts/check_floorplan.py --def $(B)/place.def --lef $(LEFS) \
	  --floorplan $(B)/floorplan/floorplan.txt --config flow/config.mk --pin-map flow/pin_map.txt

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

picture: $(B)/done/final
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(FINAL_DEF) LAYOUT_LEFS="$(LEFS)" \
	  LAYOUT_TECH=$(TECH_LEF) LAYOUT_PNG=$(B)/layout.png \
	  openroad -threads $(THREADS) -exit -no_splash scripts/layout_picture.tcl > $(B)/picture.log 2>&1

# Registers take the unit of their name, other cells that of the registers
# they feed. The script needs the klayout module.
.PHONY: unit-picture
unit-picture: $(B)/done/final
	$${PYTHON_EXE:-python3} scripts/unit_picture.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(LEFS) \
	  --out $(B)/units.png

# Global-route demand over track capacity with the overflow left at the end
# of global routing marked. The script needs the klayout module.
.PHONY: congestion-picture
congestion-picture: $(B)/done/grt
	$${PYTHON_EXE:-python3} scripts/congestion_picture.py --def $(B)/place.def --lef $(LEFS) \
	  --guide $(RESULTS)/route.guide --report $(B)/reports/asap7/$(DESIGN)/base/congestion_post_recover_power.rpt \
	  --out $(B)/congestion.png

# ============================================================================
# Clock tree, routing, final
# ============================================================================

$(B)/done/cts: $(B)/stamp/cts
	$(ORFS) do-cts
	$(call WRITE_DEF,$(RESULTS)/4_cts.odb,$(B)/cts.def)
	cp $< $@

# Global routing writes congestion reports only where edges overflow, so
# those of the last run go first.
$(B)/done/grt: $(B)/stamp/grt
	rm -f $(B)/reports/asap7/$(DESIGN)/base/congestion*.rpt
	$(ORFS) do-grt
	cp $< $@

$(B)/done/route: $(B)/stamp/route
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $< $@

# The ECO repairs what the extracted wires still fail, reroutes the nets it
# touched, and leaves the result as 5_route.odb, which the final stage reads.
# It fails on router violations.
.PHONY: eco
$(B)/done/eco: $(B)/stamp/eco
	rm -f $(RESULTS)/5_4_eco.odb
	$(ECO_ROUTE)
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	cp $< $@

$(B)/done/final: $(B)/stamp/final
	$(ORFS) do-finish
	$(call WRITE_DEF,$(RESULTS)/6_final.odb,$(RESULTS)/6_final.def)
	$(ORFS) do-gds
	cp $< $@

# ============================================================================
# Hand-off views
# ============================================================================

# Every view comes from the final database, after the last change to the
# layout, and is read back once by a tool that uses it. The manifest lists
# the views with their read-backs and fails on a missing view or a failed
# read-back, once all have run. handoff-check alone reads back the views
# that stand in the hand-off folder.
HANDOFF_DB   = $(RESULTS)/6_final.odb
HANDOFF_WORK = $(B)/handoff
TECH_LEF     = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TIMING_SDC   = $(HANDOFF_WORK)/sdc/$(notdir $(FUNC_SDC))

handoff: $(B)/done/final
	@rm -rf $(H) $(HANDOFF_WORK) && mkdir -p $(H)/logs $(HANDOFF_WORK)/sdc

# constraints for the timing models, without driving cells
	for sdc in $(SDC_FILES); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(HANDOFF_WORK)/sdc/$$(basename $$sdc) || exit 1; \
	done
	! grep -l set_driving_cell $(HANDOFF_WORK)/sdc/*.sdc

# views
	$(call WRITE_HANDOFF_LAYOUT,$(HANDOFF_DB),$(H))
	for mode in $(MODES); do \
	  $(call WRITE_HANDOFF_MODE,$(HANDOFF_DB),constraints/bas_$$mode.sdc,$(H),$$mode) || exit 1; \
	done
	$(call WRITE_HANDOFF_VIEWS,$(HANDOFF_DB),$(TIMING_SDC),$(H),slow)
	$(call WRITE_HANDOFF_VIEWS,$(HANDOFF_DB),$(TIMING_SDC),$(H),fast)
	cp $(RESULTS)/6_final.gds $(H)/bas.gds
	python3 scripts/write_scan_view.py --def $(RESULTS)/6_final.def --out $(H)/bas_scan.json \
	  > $(H)/logs/scan.log 2>&1
	@$(MAKE) --no-print-directory handoff-check

# Pins, layers and rectangles of the abstract, the supply pins, and the arcs
# of the interface ports in both timing views, against an earlier hand-off
# folder (REFERENCE). Arc values are listed, with each interface group's
# worst delay and constraint at 46.08 fF, the middle load index of both
# views; a pin or arc that differs fails.
REFERENCE ?=
INTERFACE_PORTS = 'p*' 'obs_*' 'inc_*' irq
# COMPARE_ARGS=--new-outline compares each signal pin's edge, layer and
# order along its edge in place of its rectangle, for a release with a new
# outline.
COMPARE_ARGS ?=

.PHONY: compare-abstract
compare-abstract:
	test -n "$(REFERENCE)"
	python3 scripts/compare_abstract.py --old-lef $(REFERENCE)/bas.lef --new-lef $(H)/bas.lef \
	  --old-lib $(REFERENCE)/bas_slow.lib --new-lib $(H)/bas_slow.lib \
	  --old-lib $(REFERENCE)/bas_fast.lib --new-lib $(H)/bas_fast.lib --ports $(INTERFACE_PORTS) \
	  --load 46.08 $(COMPARE_ARGS)

.PHONY: handoff-check
handoff-check:
	@rm -f $(H)/logs/readback_* $(H)/MANIFEST.rst && mkdir -p $(H)/logs $(HANDOFF_WORK)
	@$(call READ_BACK,netlist,$(H)/bas.v,$(SLOW_LIBS),$(H))
	@$(call READ_BACK,logic,$(H)/bas_logic.v,$(SLOW_LIBS),$(H))
	@$(call READ_BACK,abstract_slow,$(H)/bas.lef,,$(H),$(H)/bas_slow.lib)
	@$(call READ_BACK,abstract_fast,$(H)/bas.lef,,$(H),$(H)/bas_fast.lib)
	@$(call READ_BACK,spef_slow,$(H)/bas_slow.spef,$(SLOW_LIBS),$(H))
	@$(call READ_BACK,spef_fast,$(H)/bas_fast.spef,$(FAST_LIBS),$(H))
	@for mode in $(MODES); do \
	  $(call READ_BACK,sdc_$$mode,$(H)/bas_$$mode.sdc,$(SLOW_LIBS),$(H)); \
	done
	@$(call READ_BACK_GDS,$(H)/bas.gds,$(H)/bas.lef)
	@python3 scripts/write_scan_view.py --check $(H)/bas_scan.json --netlist $(H)/bas_logic.v \
	  > $(H)/logs/readback_scan.log 2>&1; \
	  $(call HANDOFF_VERDICT,$(H)/logs/readback_scan,SCAN VIEW PASS,)
	python3 scripts/handoff_manifest.py --handoff $(H) --database $(HANDOFF_DB)

# ============================================================================
# Sign-off
# ============================================================================

# The whole sign-off run on the final layout, the power and IR checks again
# with every macro in BIST, then the project's own checks: latencies,
# unknown outputs after reset, scan shift and capture through every chain,
# threshold share, clock insertion and spread, floorplan and scan targets,
# and the worst paths of each mode. Every step runs, and the target fails
# at the end if any one failed.
# SIGNOFF_ARGS=--record writes the run's main figures to runs/signoff.csv,
# after a change that moves them.
FINAL_DEF  = $(RESULTS)/6_final.def
SIGNOFF_ARGS ?=
SIGNOFF_LOG = $(B)/reports/signoff

signoff: $(B)/done/final
	@mkdir -p $(SIGNOFF_LOG)
	@failed=""; \
	step() { name=$$1; shift; echo "== $$name"; "$$@" > $(SIGNOFF_LOG)/$$name.log 2>&1; status=$$?; \
	  tail -3 $(SIGNOFF_LOG)/$$name.log; [ $$status -eq 0 ] || failed="$$failed $$name"; }; \
	step signoff signoff run signoff/bas.toml -j $(THREADS) $(SIGNOFF_ARGS); \
	step signoff-bist signoff run signoff/bas_bist.toml --only power,ir -j $(THREADS) \
	  --out $(B)/signoff-bist; \
	step latency $(MAKE) --no-print-directory check-latency; \
	step xcheck $(MAKE) --no-print-directory check-xcheck; \
	step scan $(MAKE) --no-print-directory check-scan SCAN_DEF=$(FINAL_DEF); \
	step vt python3 scripts/check_vt.py $(FINAL_DEF); \
	step clock python3 scripts/check_clock.py --def $(FINAL_DEF) --spef $(RESULTS)/6_final.spef \
	  --log $(B)/reports/clock.log; \
	step floorplan python3 scripts/check_floorplan.py --def $(FINAL_DEF) --lef $(LEFS) \
	  --floorplan $(B)/floorplan/floorplan.txt --config flow/config.mk --pin-map flow/pin_map.txt; \
	step paths $(MAKE) --no-print-directory worst-paths; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# Worst ten setup paths at SS and hold paths at FF of each mode, with their
# class, from the final layout and its extracted parasitics. Four sessions
# at a time keep it within memory beside a sign-off run.
PATHS_DIR ?= $(B)/reports/paths

worst-paths: $(FINAL_DEF)
	python3 scripts/worst_paths.py --def $(FINAL_DEF) --spef $(RESULTS)/6_final.spef \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(LEFS) \
	  --slow-libs $(SLOW_LIBS) --fast-libs $(FAST_LIBS) --out $(PATHS_DIR) --jobs 4

# Stuck-at pattern count and coverage of the final netlist, for the scan
# test time in the DFT map, and the expected scan-out streams of every
# pattern. The SAT step is bounded by solver resource units rather than
# time, so a rerun gives the same patterns. Three loads are then simulated
# through the chains. Each captured flop must equal the generator's
# prediction, and the two pattern loads must unload exactly their streams
# in responses.txt.
ATPG_DIR = $(B)/atpg
NLDM_DIR = $(PLATFORM_DIR)/lib/NLDM

.PHONY: patterns
patterns: $(B)/done/final
	mkdir -p $(ATPG_DIR)
	g++ -O2 -std=c++17 -o $(ATPG_DIR)/atpg scripts/atpg/atpg.cpp -lz3 -lz -lpthread
	$(ATPG_DIR)/atpg --netlist $(RESULTS)/6_final.v --lib-dir $(NLDM_DIR) --out $(ATPG_DIR) \
	  --threads 4 --dump-cells $(ATPG_DIR)/cell_tables.txt > $(ATPG_DIR)/atpg.log 2>&1 \
	  || { tail -n 20 $(ATPG_DIR)/atpg.log; exit 1; }
	python3 scripts/atpg/check_cells.py $(ATPG_DIR)/cell_tables.txt --lib-dir $(NLDM_DIR)
	python3 scripts/write_scan_view.py --def $(FINAL_DEF) --out $(ATPG_DIR)/bas_scan.json \
	  > $(ATPG_DIR)/scan_view.log 2>&1 || { tail -n 20 $(ATPG_DIR)/scan_view.log; exit 1; }
	python3 scripts/atpg/write_responses.py --patterns $(ATPG_DIR) --scan-view $(ATPG_DIR)/bas_scan.json
	python3 scripts/atpg/check_capture.py --netlist $(RESULTS)/6_final.v --atpg $(ATPG_DIR)/atpg \
	  --patterns $(ATPG_DIR) --responses $(ATPG_DIR)/responses.txt --build $(ATPG_DIR)/capture \
	  --simulator "$(SCAN_SIM)" --threads 4
	cat $(ATPG_DIR)/summary.txt

# ============================================================================
# Proof of the keyframe read's rounding
# ============================================================================

# The split BF16 rounding of the keyframe read in bas_cholesky, cut out of
# the elaborated RTL at keyframe_entries, against round_bf16 of the release
# 1.1 depth pass, taken from that release's source. A SAT proof covers all
# 2^32 values of each of the six entries. Only the solver's success line
# with exit 0 passes. ROUNDING_RTL replaces the RTL list, for a variant.
PROOF_DIR       ?= $(abspath build/proof)
ROUNDING_RTL    ?= $(RTL_FILES)
RELEASE_COMMIT   = 19b4589
RELEASE_ROUNDING = rtl/bas_backsub.sv
PROOF_FILES      = tests/proof/prove_rounding.tcl tests/proof/round_release.sv \
                   tests/proof/rounding_miter.v tests/proof/extract_function.py

.PHONY: prove-rounding
prove-rounding: $(ROUNDING_RTL) $(PROOF_FILES)
	@command -v yosys > /dev/null || { echo "ROUNDING PROOF FAIL no yosys on PATH"; exit 1; }
	@rm -rf $(PROOF_DIR) && mkdir -p $(PROOF_DIR)
	@git show $(RELEASE_COMMIT):$(RELEASE_ROUNDING) > $(PROOF_DIR)/release_source.sv \
	  || { echo "ROUNDING PROOF FAIL no $(RELEASE_COMMIT):$(RELEASE_ROUNDING)"; exit 1; }
	@python3 tests/proof/extract_function.py --name round_bf16 --origin $(RELEASE_COMMIT):$(RELEASE_ROUNDING) \
	  $(PROOF_DIR)/release_source.sv -o $(PROOF_DIR)/round_bf16_release.svh
	@cd $(PROOF_DIR) && ROUNDING_RTL="$(abspath $(ROUNDING_RTL))" ROUNDING_HEADERS=$(PROOF_DIR) \
	  yosys -c $(CURDIR)/tests/proof/prove_rounding.tcl > proof.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -q '^SAT proof finished - no model found: SUCCESS!' proof.log; then \
	    echo "ROUNDING PROOF PASS six entries, all 2^32 inputs each"; \
	  else \
	    grep -h -E '^(ERROR|SAT proof finished)|^ +1 \\entry|^ +2 \\(split|released)' proof.log \
	      | awk '!seen[$$0]++'; \
	    echo "ROUNDING PROOF FAIL exit $$status, see $(PROOF_DIR)/proof.log"; exit 1; \
	  fi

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
	  --floorplan $(B)/floorplan/floorplan.txt --config flow/config.mk --pin-map flow/pin_map.txt
	python3 scripts/check_vt.py $(B)/place.def
	$(call EARLY_SIGNOFF,$(B)/place.def,$(B)/early)

clean:
	rm -rf $(B)

FORCE:
