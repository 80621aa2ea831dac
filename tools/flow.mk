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

SYNTHESIZE = NUM_CORES=$(THREADS) SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" \
             SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
             SYNTH_SDC=$(FUNC_SDC) SYNTH_NETLIST=$(1) \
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
       DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* ICG*"

PNR_SETTINGS = $(PNR_EXE) $(THREADS)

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

REPORT_TIMING = SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
                STAGE_DB=$(1) STAGE_SDC=$(2) REPORT_DIR=$(3) \
                $(PNR_EXE) -threads $(THREADS) -exit flow/report_timing.tcl > $(3)/timing.log 2>&1
