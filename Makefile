# ============================================================================
# Makefile            Malappuram-BAS layout build
# ============================================================================

DESIGN    = bas
BUILD    ?= build/flow
B        := $(abspath $(BUILD))
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
FUNC_SDC  = constraints/bas_func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)

include tools/flow.mk

RESULTS = $(B)/results/asap7/$(DESIGN)/base
LEFS    = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
          $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
          $(PLATFORM_DIR)/lef/fakeram_256x128.lef

.PHONY: all synth floorplan place cts route final check picture timing clean FORCE
all: final

synth:     $(B)/done/synth
floorplan: $(B)/done/floorplan
place:     $(B)/done/place
cts:       $(B)/done/cts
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

$(B)/stamp/route: $(B)/done/cts FORCE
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
	echo 'source $(abspath $(FUNC_SDC))' > $(RESULTS)/1_2_yosys.sdc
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

timing:
	@mkdir -p $(B)/reports
	$(call REPORT_TIMING,$(RESULTS)/3_place.odb,$(RESULTS)/3_place.sdc,$(B)/reports)
	@grep -E "^(worst|tns)" $(B)/reports/timing.log

picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(B)/place.def LAYOUT_LEFS="$(LEFS)" \
	  LAYOUT_TECH=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef LAYOUT_PNG=$(B)/place.png \
	  openroad -exit -no_splash scripts/layout_picture.tcl > $(B)/picture.log 2>&1

# ============================================================================
# Clock tree, routing, final
# ============================================================================

$(B)/done/cts: $(B)/stamp/cts
	$(ORFS) do-cts
	cp $< $@

$(B)/done/route: $(B)/stamp/route
	$(ORFS) do-grt do-route
	cp $< $@

$(B)/done/final: $(B)/stamp/final
	$(ORFS) do-finish
	cp $< $@

clean:
	rm -rf $(B)

FORCE:
