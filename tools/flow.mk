# ============================================================================
# flow.mk             Tool commands and tool-specific settings
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
THREADS     ?= 4

# ============================================================================
# Synthesis (gatesyn)
# ============================================================================

SYNTH_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS    = $(foreach vt,LVT RVT SLVT, \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
                $(SYNTH_LIB_DIR)/fakeram_256x64.lib \
                $(SYNTH_LIB_DIR)/fakeram_256x128.lib

# DFFHQx4 has no scan twin, and scan flops come in after the floorplan.
DONT_USE      = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* SDF*
SYNTH_DONT_USE = $(DONT_USE)

SYNTHESIZE = rm -rf $(B)/synth/stages && NUM_CORES=$(THREADS) SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" \
             SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
             SYNTH_SDC=$(FLOW_SDC) SYNTH_NETLIST=$(1) SYNTH_STAGES=$(B)/synth/stages \
             gatesyn tools/synth.tcl > $(2) 2>&1

SYNTH_SETTINGS = $(SYNTH_LIBS) $(SYNTH_DONT_USE) $(THREADS)

# ============================================================================
# Place and route (laypnr inside the ORFS make flow)
# ============================================================================

PNR_EXE = /usr/local/bin/laypnr

# The platform sets DONT_USE_CELLS itself, so it is given on the command
# line; scan flops stay free for sizing.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       FLOORPLAN_DIR=$(B)/floorplan WORK_HOME=$(B) \
       OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
       DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*" \
       CTS_ARGS="$(CTS_LIMITS)" GLOBAL_PLACEMENT_ARGS="$(PLACE_ROUTABILITY)"

# Unbounded, laypnr's tree builder spends skew on timing, and hold repair
# then padded the scan shift paths between neighbouring flops. A bound of 5%
# of the period cut the hold buffers after the tree from 5,107 to 3,903 and
# left setup better (-35.9 ps against -72.0 ps).
CTS_LIMITS = -max_skew 55

# laypnr's placer swells no cell for its pin count, and aims its swelling at
# routes that fill their capacity. The five-input multiplexers below the
# north row still overflowed global routing there, so it aims at 90%.
PLACE_ROUTABILITY = -routability_target_rc_metric 0.9

PNR_SETTINGS = $(PNR_EXE) $(THREADS)

# The ECO after detailed routing runs in laypnr with the flow's settings
# (corners, extraction rules, fill cells), as the stages do.
ECO_ROUTE = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco

# A layout database is read only by the tool that wrote it, so the checks
# and pictures read DEF.
WRITE_DEF = STAGE_DB=$(1) STAGE_DEF=$(2) $(PNR_EXE) -threads $(THREADS) -exit flow/write_def.tcl > $(2).log 2>&1

SLOW_LIBS = $(foreach vt,LVT RVT SLVT, \
              $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
              $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
              $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
              $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
              $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
            $(SYNTH_LIB_DIR)/fakeram_256x64.lib $(SYNTH_LIB_DIR)/fakeram_256x128.lib
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))

# Stage timing is read by OpenROAD from the DEF, as sign-off reads it. In
# laypnr, case analysis on scan_en slowed cells far from any scan pin (up to
# 190 ps on one path), while its timing without that case matched OpenROAD.
REPORT_TIMING = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
                TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef STAGE_LEFS="$(LEFS)" \
                STAGE_DEF=$(1) STAGE_SDC=$(2) REPORT_DIR=$(3) STAGE_CLOCKS=$(4) \
                openroad -threads $(THREADS) -exit -no_splash flow/report_timing.tcl > $(3)/timing.log 2>&1

# A stage fails on an unconstrained endpoint or on a constraint that names
# nothing, which the timer only warns about, and on an illegal placement or
# an open supply, which stop the script.
STAGE_FAULTS = unconstrained endpoints|not found\.|does nothing
CHECK_STAGE = SLOW_LIBS="$(SLOW_LIBS)" STAGE_DB=$(1) STAGE_SDC=$(2) \
              $(PNR_EXE) -threads $(THREADS) -exit flow/check_stage.tcl > $(3) 2>&1 \
              && ! grep -E "$(STAGE_FAULTS)" $(3)

# ============================================================================
# Hand-off views (laypnr, KLayout)
# ============================================================================

# Each view is written in a session of its own from the final database (1):
# the netlists and abstract, the constraints of one mode (2, 4), or the
# parasitics and timing model of one corner (4) with that corner's libraries
# alone, from constraints (2) without set_driving_cell.
RC_RULES   = $(PLATFORM_DIR)/rcx_patterns.rules
PYTHON_EXE ?= /opt/eda/bin/python3

WRITE_HANDOFF_LAYOUT = STAGE_DB=$(1) HANDOFF_DIR=$(2) \
                       $(PNR_EXE) -threads $(THREADS) -exit flow/handoff_layout.tcl > $(2)/logs/layout.log 2>&1
WRITE_HANDOFF_MODE   = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" RC_RULES=$(RC_RULES) \
                       STAGE_DB=$(1) STAGE_SDC=$(2) HANDOFF_SDC=$(3)/bas_$(4).sdc \
                       $(PNR_EXE) -threads $(THREADS) -exit flow/handoff_sdc.tcl > $(3)/logs/sdc_$(4).log 2>&1
WRITE_HANDOFF_VIEWS  = CORNER_LIBS="$(if $(filter fast,$(4)),$(FAST_LIBS),$(SLOW_LIBS))" RC_RULES=$(RC_RULES) \
                       STAGE_DB=$(1) STAGE_SDC=$(2) HANDOFF_DIR=$(3) HANDOFF_CORNER=$(4) \
                       $(PNR_EXE) -threads $(THREADS) -exit flow/handoff_timing.tcl > $(3)/logs/timing_$(4).log 2>&1

# A read-back leaves PASS or FAIL in LOG.result (1 is LOG without .log). It
# passes on exit 0 with its pass line (2) and no warning once the view is
# being read, but for those that match (3).
HANDOFF_VERDICT = status=$$?; \
                  if [ $$status -eq 0 ] && grep -q '^$(2)' $(1).log && \
                     ! sed -n '/^READBACK BEGIN/,$$p' $(1).log | grep WARNING | grep -vE '$(or $(3),^$$)' | grep -q .; \
                  then echo PASS; else echo FAIL; fi > $(1).result; \
                  echo "$(notdir $(1)): $$(cat $(1).result)"

# One view (2) read back as kind (1) with libraries (3), in the hand-off
# folder (4); the abstract also takes its Liberty (5). The physical netlist
# holds fill, decap and tap cells, which have no timing view, and the
# parasitics read-back looks up the net of outputs that have none (STA-0106).
READ_BACK = HANDOFF_VIEW=$(1) HANDOFF_FILE=$(2) CORNER_LIBS="$(3)" HANDOFF_LIBERTY=$(5) \
            HANDOFF_NETLIST=$(4)/bas_logic.v HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_ROOT=$(CURDIR) \
            TECH_LEF=$(TECH_LEF) CELL_LEFS="$(LEFS)" \
            $(PNR_EXE) -threads $(THREADS) -exit flow/handoff_readback.tcl > $(4)/logs/readback_$(1).log 2>&1; \
            $(call HANDOFF_VERDICT,$(4)/logs/readback_$(1),READBACK PASS,$(if $(filter netlist,$(1)),has no liberty cell,$(if $(filter spef_%,$(1)),STA-0106)))

# The GDS (1) in KLayout, against the abstract (2) in the same folder
READ_BACK_GDS = $(PYTHON_EXE) scripts/check_gds.py $(1) --top $(DESIGN) --lef $(2) --abstract 'fakeram_*' \
                > $(dir $(2))logs/readback_gds.log 2>&1; \
                $(call HANDOFF_VERDICT,$(dir $(2))logs/readback_gds,GDS PASS,)

# Verdict of an early sign-off run: partial, and no failed item.
EARLY_SIGNOFF = signoff run signoff/bas.toml --early $(1) --out $(2) -j $(THREADS) > $(2).log 2>&1; \
                tail -1 $(2).log | grep -q "^SIGNOFF PARTIAL" && ! grep -E "^ *FAIL" $(2).log

# ============================================================================
# Tool check
# ============================================================================

# CI installs nothing of these four: they come with the machine, and a
# missing one fails the run.
.PHONY: tools-check
tools-check:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	  echo "found $$tool"; \
	done
