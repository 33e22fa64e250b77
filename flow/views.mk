# ----------------------------------------------------------------------------
# views.mk
# Hand-off views of the final layout
# ----------------------------------------------------------------------------

VIEWS         := $(FLOW_BUILD)/views
VIEWS_WORK    := $(VIEWS)/work
VIEWS_SDC     ?= flow/rfix_views.sdc
VIEWS_SOURCES := $(VIEWS_SDC) flow/rfix_func.sdc flow/rfix_common.sdc
VIEWS_RESULTS ?= $(FINAL_RESULTS)
VIEWS_ODB     := $(VIEWS_RESULTS)/6_final.odb
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAMS    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_MACROS   = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
VIEWS_OPENROAD = $(OPENROAD) -no_init -no_splash -threads $(FLOW_CORES) -exit

SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C

# The kit has no SRAM view at -40 C, so the fast corner takes the -55 C one
VIEWS_SLOW_LIBS = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAMS)/$(macro)_slow_1p08V_125C.lib)
VIEWS_FAST_LIBS = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                  $(foreach macro,$(VIEWS_MACROS),$(VIEWS_SRAMS)/$(macro)_fast_1p32V_m55C.lib)

VIEWS_FILES := $(VIEWS)/rfix.gds $(VIEWS)/rfix.lef $(VIEWS)/rfix.v $(VIEWS)/rfix_logic.v \
               $(VIEWS)/rfix_$(SLOW_CORNER).spef $(VIEWS)/rfix_$(FAST_CORNER).spef \
               $(VIEWS)/rfix_$(SLOW_CORNER).lib $(VIEWS)/rfix_$(FAST_CORNER).lib \
               $(VIEWS)/sdc/rfix_func.sdc $(VIEWS)/sdc/rfix_shift.sdc $(VIEWS)/sdc/rfix_common.sdc \
               $(VIEWS)/sdc/rfix_func_resolved.sdc $(VIEWS)/sdc/rfix_shift_resolved.sdc

.PHONY: views-level views-check views-check-damaged views-pins views-pins-check views-pins-check-damaged

# One level's views, read back
views-level: $(VIEWS_FILES)
	$(PYTHON) flow/check_views.py $(VIEWS)
	@echo "views-level done"

# ----------------------------------------------------------------------------
# Layout, abstract and netlists
# ----------------------------------------------------------------------------

$(VIEWS)/rfix.gds: $(VIEWS_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(VIEWS)/rfix.lef $(VIEWS)/rfix.v $(VIEWS)/rfix_logic.v &: $(VIEWS_ODB) flow/views_abstract.tcl
	mkdir -p $(VIEWS_WORK)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_RAW_LEF=$(VIEWS_WORK)/rfix_raw.lef VIEWS_LEF=$(VIEWS)/rfix.lef \
	  VIEWS_NETLIST=$(VIEWS)/rfix.v VIEWS_LOGIC_NETLIST=$(VIEWS)/rfix_logic.v \
	  $(VIEWS_OPENROAD) flow/views_abstract.tcl 2>&1 | tee $(VIEWS_WORK)/abstract.log

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extracted in a session of its own, since extraction in a session that goes
# on to route has corrupted wires (DRT-1010)
$(VIEWS_WORK)/rfix.spef: $(VIEWS_ODB) flow/views_spef.tcl
	mkdir -p $(@D)
	set -o pipefail; VIEWS_ODB=$(VIEWS_ODB) VIEWS_TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef VIEWS_SPEF=$@ \
	  $(VIEWS_OPENROAD) flow/views_spef.tcl 2>&1 | tee $(VIEWS_WORK)/spef.log

# One extraction at nominal, scaled to the corners' capacitance
$(VIEWS)/rfix_$(SLOW_CORNER).spef: $(VIEWS_WORK)/rfix.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 1.12 PF/' $< > $@
	grep -qx '\*C_UNIT 1.12 PF' $@

$(VIEWS)/rfix_$(FAST_CORNER).spef: $(VIEWS_WORK)/rfix.spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT 0.88 PF/' $< > $@
	grep -qx '\*C_UNIT 0.88 PF' $@

# ----------------------------------------------------------------------------
# Timing models and constraints
# ----------------------------------------------------------------------------

# Each corner in a session of its own, with only that corner's libraries
$(VIEWS)/rfix_$(SLOW_CORNER).lib: $(VIEWS)/rfix_$(SLOW_CORNER).spef $(VIEWS_SOURCES) flow/views_timing.tcl
	set -o pipefail; VIEWS_LIBS="$(VIEWS_SLOW_LIBS)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_SDC) \
	  VIEWS_LIBRARY=rfix_$(SLOW_CORNER) VIEWS_LIBERTY=$@ \
	  $(VIEWS_OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/liberty_$(SLOW_CORNER).log

$(VIEWS)/rfix_$(FAST_CORNER).lib: $(VIEWS)/rfix_$(FAST_CORNER).spef $(VIEWS_SOURCES) flow/views_timing.tcl
	set -o pipefail; VIEWS_LIBS="$(VIEWS_FAST_LIBS)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< VIEWS_SDC=$(VIEWS_SDC) \
	  VIEWS_LIBRARY=rfix_$(FAST_CORNER) VIEWS_LIBERTY=$@ \
	  $(VIEWS_OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/liberty_$(FAST_CORNER).log

$(VIEWS)/sdc/%.sdc: flow/%.sdc
	mkdir -p $(@D)
	cp $< $@

# The constraints of each mode as OpenSTA reads them on the final layout,
# with port names and reference pins resolved
$(VIEWS)/sdc/rfix_%_resolved.sdc: flow/rfix_%.sdc flow/rfix_common.sdc $(VIEWS)/rfix_$(SLOW_CORNER).spef flow/views_timing.tcl
	mkdir -p $(@D)
	set -o pipefail; VIEWS_LIBS="$(VIEWS_SLOW_LIBS)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$(VIEWS)/rfix_$(SLOW_CORNER).spef \
	  VIEWS_SDC=$< VIEWS_WRITTEN_SDC=$@ \
	  $(VIEWS_OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS_WORK)/sdc_$*.log

# ----------------------------------------------------------------------------
# Read-back check
# ----------------------------------------------------------------------------

views-check: $(VIEWS_FILES)
	$(PYTHON) flow/check_views.py $(VIEWS)

# The same check must reject views damaged one fault each
views-check-damaged: $(VIEWS_FILES)
	rm -rf $(VIEWS_WORK)/damaged
	$(PYTHON) tests/cases/views/damage.py $(VIEWS) $(VIEWS_WORK)/damaged
	! $(PYTHON) flow/check_views.py $(VIEWS_WORK)/damaged > $(VIEWS_WORK)/damaged.log 2>&1
	cat $(VIEWS_WORK)/damaged.log
	grep -q '^FAIL  lef: s_axis_tvalid on the east side, specified west$$' $(VIEWS_WORK)/damaged.log
	grep -q '^FAIL  liberty $(SLOW_CORNER): m_axis_tready has no setup arc to clk$$' $(VIEWS_WORK)/damaged.log
	grep -q '^FAIL  spef $(FAST_CORNER): net .* of the netlist is missing$$' $(VIEWS_WORK)/damaged.log
	grep -qx 'VIEWS FAIL' $(VIEWS_WORK)/damaged.log

# Pin table of the integration notes, from the abstract and the constraints
views-pins: $(VIEWS)/rfix.lef $(VIEWS)/sdc/rfix_func_resolved.sdc $(VIEWS)/sdc/rfix_shift_resolved.sdc
	$(PYTHON) flow/views_pins.py --level $(LEVEL) --design $(RFIX_DESIGN) $(VIEWS) doc/integration.rst

# The views of every release drop into the same slot, so the pin table that
# the views give must equal the committed one of the integration notes
views-pins-check: $(VIEWS)/rfix.lef $(VIEWS)/sdc/rfix_func_resolved.sdc $(VIEWS)/sdc/rfix_shift_resolved.sdc
	mkdir -p $(VIEWS_WORK)/pins
	cp doc/integration.rst $(VIEWS_WORK)/pins/integration.rst
	$(PYTHON) flow/views_pins.py --level $(LEVEL) --design $(RFIX_DESIGN) $(VIEWS) $(VIEWS_WORK)/pins/integration.rst
	diff doc/integration.rst $(VIEWS_WORK)/pins/integration.rst
	@echo "PIN TABLE UNCHANGED $(LEVEL)"

# Views with one pin moved to another edge must change the table
views-pins-check-damaged: $(VIEWS_FILES)
	rm -rf $(VIEWS_WORK)/pins_damaged
	$(PYTHON) tests/cases/views/damage.py $(VIEWS) $(VIEWS_WORK)/pins_damaged/views
	cp doc/integration.rst $(VIEWS_WORK)/pins_damaged/integration.rst
	$(PYTHON) flow/views_pins.py --level $(LEVEL) --design $(RFIX_DESIGN) $(VIEWS_WORK)/pins_damaged/views \
	  $(VIEWS_WORK)/pins_damaged/integration.rst
	! diff doc/integration.rst $(VIEWS_WORK)/pins_damaged/integration.rst > $(VIEWS_WORK)/pins_damaged/diff.txt
	grep -q 's_axis_tvalid' $(VIEWS_WORK)/pins_damaged/diff.txt
