# ============================================================================
# units.mk            Synthesis with unit boundaries, cells by unit
# ============================================================================

UNITS_DIR       = $(B)/units
UNIT_STRUCTURES = scripts/unit_structures.toml
UNIT_MODULES    = $(shell python3 -c "import tomllib; \
                    print(' '.join(tomllib.load(open('$(UNIT_STRUCTURES)', 'rb'))['units']))")

# The netlist keeps the boundary of every listed unit, so its total is
# above the flat count of the same RTL.
.PHONY: units
units:
	@rm -rf $(UNITS_DIR) && mkdir -p $(UNITS_DIR)
	@test -n "$(UNIT_MODULES)" || { echo "units: no unit list in $(UNIT_STRUCTURES)"; exit 1; }
	NUM_CORES=$(THREADS) SYNTH_TOP=$(DESIGN) SYNTH_FILES="$(RTL_FILES)" \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_SDC=$(FLOW_SDC) \
	  UNIT_MODULES="$(UNIT_MODULES)" SYNTH_NETLIST=$(UNITS_DIR)/$(DESIGN).v \
	  gatesyn tools/synth_units.tcl > $(UNITS_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(UNITS_DIR)/synth.log; exit 1; }
	@grep -E '^Note: \[FLOW-040\]' $(UNITS_DIR)/synth.log
	@python3 scripts/unit_cells.py --netlist $(UNITS_DIR)/$(DESIGN).v --lef $(LEFS) \
	  --structures $(UNIT_STRUCTURES) > $(UNITS_DIR)/unit_cells.txt; \
	  status=$$?; cat $(UNITS_DIR)/unit_cells.txt; exit $$status
