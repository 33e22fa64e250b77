# ----------------------------------------------------------------------------
# layout.mk
# ECO 1 targets: resynthesis, layout ECO, sign-off
# ----------------------------------------------------------------------------

# LEVEL names the base level (rfix or rfix16). The ECO level reads the base
# level's final database and writes variant eco1 beside it.
ECO1_LEVEL         := $(LEVEL)_eco1
ECO1_CONFIG        := signoff/$(ECO1_LEVEL).toml
ECO1_DESIGN        := eco/eco1/$(ECO1_LEVEL).json
ECO1_RESULTS       := $(FLOW_BUILD)/results/ihp-sg13g2/rfix/eco1
ECO1_LOGS          := $(FLOW_BUILD)/logs/ihp-sg13g2/rfix/eco1
ECO1_REPORTS       := $(FLOW_BUILD)/reports/ihp-sg13g2/rfix/eco1
ECO1_SYNTH         := build/eco1/synth/$(LEVEL)
ECO1_SYNTH_RESULTS := $(ECO1_SYNTH)/results/ihp-sg13g2/rfix/base
ECO1_VIEWS         := $(FLOW_BUILD)/views_eco1
ECO1_CHECK_BUILD   := build/own_checks_$(ECO1_LEVEL)

.PHONY: eco1 eco1-synth eco1-layout eco1-final eco1-nets eco1-views eco1-prepare eco1-signoff-level \
        eco1-lef-check eco1-lef-compare eco1-lef-check-damaged eco1-triage eco1-triage-damaged eco1-early eco1-own-checks \
        eco1-queries eco1-queries-damaged

# ----------------------------------------------------------------------------
# Resynthesis of the patched copy
# ----------------------------------------------------------------------------

# The frozen flow settings synthesize the copy's RTL into a folder of its
# own, so that equivalence compares the ECO's netlist with the changed RTL
eco1-synth: eco1-src
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO1_SYNTH) RFIX_BUILD=$(CURDIR)/$(ECO1_SYNTH) RFIX_LEVEL=$(LEVEL) \
	  RFIX_DESIGN=$(ECO1_DESIGN) NUM_CORES=$(FLOW_CORES) synth

# ----------------------------------------------------------------------------
# Layout ECO
# ----------------------------------------------------------------------------

eco1: eco
	$(MAKE) --no-print-directory eco1-layout eco1-final

ECO1_SCRIPTS := eco/eco1/eco1.tcl eco/eco1/eco1_wires.py eco/eco1/eco1_route.tcl eco/eco1/eco1_check.tcl
ECO1_PYTHON  := $(OPENROAD) -python -exit
ECO1_TCL     := $(OPENROAD) -exit -no_init -threads $(FLOW_CORES)
ECO1_LEFS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                $(foreach macro,RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,\
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)

# Reconnection, held wiring, routing of the changed nets in the scratch
# database, splice into the patched database, antenna and placement check
$(ECO1_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.odb $(ECO1_SCRIPTS)
	mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS) $(ECO1_REPORTS)
	rm -f $@
	set -o pipefail; \
	export ECO1_RESULTS=$(ECO1_RESULTS) ECO1_REPORTS=$(ECO1_REPORTS) ECO1_THREADS=$(FLOW_CORES) RFIX_FLOW_DIR=$(CURDIR)/flow; \
	ECO1_START=$(ECO_RESULTS)/6_final.odb $(ECO1_TCL) eco/eco1/eco1.tcl 2>&1 | tee $(ECO1_LOGS)/5_5_eco1_patch.log && \
	ECO1_STEP=hold ECO1_ODB=$(ECO1_RESULTS)/eco1_patched.odb ECO1_DEF=$(ECO1_RESULTS)/eco1_patched.def \
	ECO1_NETS=$(ECO1_REPORTS)/eco1_nets.txt ECO1_OUT_DEF=$(ECO1_RESULTS)/eco1_scratch.def \
	  $(ECO1_PYTHON) eco/eco1/eco1_wires.py 2>&1 | tee $(ECO1_LOGS)/5_5_eco1_hold.log && \
	ECO1_SCRATCH=$(ECO1_RESULTS)/eco1_scratch.def ECO1_LEFS="$(ECO1_LEFS)" ECO1_ROUTED_DEF=$(ECO1_RESULTS)/eco1_routed.def \
	  $(ECO1_TCL) eco/eco1/eco1_route.tcl 2>&1 | tee $(ECO1_LOGS)/5_5_eco1_route.log && \
	ECO1_STEP=splice ECO1_ODB=$(ECO1_RESULTS)/eco1_patched.odb ECO1_ROUTED_DEF=$(ECO1_RESULTS)/eco1_routed.def \
	ECO1_NETS=$(ECO1_REPORTS)/eco1_nets.txt ECO1_OUT_ODB=$(ECO1_RESULTS)/eco1_spliced.odb \
	  $(ECO1_PYTHON) eco/eco1/eco1_wires.py 2>&1 | tee $(ECO1_LOGS)/5_5_eco1_splice.log && \
	ECO1_ODB=$(ECO1_RESULTS)/eco1_spliced.odb $(ECO1_TCL) eco/eco1/eco1_check.tcl 2>&1 | tee $(ECO1_LOGS)/5_5_eco1_check.log
	grep -q "^ECO1 CHECK PASS" $(ECO1_LOGS)/5_5_eco1_check.log
	cp $(ECO1_RESULTS)/eco1_spliced.odb $@
	cp $(ECO_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_1_fill.sdc

# Extraction, final timing and GDS come from ORFS as for the base variants
$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco1 do-6_report do-gds

eco1-layout: $(ECO1_RESULTS)/6_1_fill.odb

eco1-final: $(ECO1_RESULTS)/6_final.odb

# Reconnected nets, nets that the router moved and their slack before and
# after at both corners
eco1-nets: $(ECO1_RESULTS)/6_final.odb
	$(PYTHON) eco/eco1/moved_nets.py $(ECO_RESULTS) $(ECO1_RESULTS) $(ECO1_REPORTS)/nets

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

eco1-views: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory FINAL_RESULTS=$(ECO1_RESULTS) VIEWS=$(ECO1_VIEWS) views-level

# Pins and obstructions do not change, so the abstract equals the base
# level's
ECO1_LEF ?= $(ECO1_VIEWS)/rfix.lef

eco1-lef-check: eco1-views
	$(MAKE) --no-print-directory eco1-lef-compare

eco1-lef-compare:
	@if cmp -s $(VIEWS)/rfix.lef $(ECO1_LEF); then \
	  echo "ECO1 LEF PASS: $(ECO1_LEF) equals $(VIEWS)/rfix.lef"; \
	else \
	  diff $(VIEWS)/rfix.lef $(ECO1_LEF) | head -20; \
	  echo "ECO1 LEF FAIL: $(ECO1_LEF) differs from $(VIEWS)/rfix.lef"; \
	  exit 1; \
	fi

# The same comparison must reject an abstract with one pin shape moved
eco1-lef-check-damaged: eco1-views
	mkdir -p $(ECO1_CHECK_BUILD)/cases
	sed '0,/^ *RECT /s/^\( *RECT *\)\([0-9]\)/\11\2/' $(ECO1_VIEWS)/rfix.lef > $(ECO1_CHECK_BUILD)/cases/damaged.lef
	! $(MAKE) --no-print-directory eco1-lef-compare ECO1_LEF=$(ECO1_CHECK_BUILD)/cases/damaged.lef \
	  > $(ECO1_CHECK_BUILD)/lef_damaged.log 2>&1
	grep -q '^ECO1 LEF FAIL: ' $(ECO1_CHECK_BUILD)/lef_damaged.log

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Functional checks run in the patched copy, on its bench, vectors and RTL,
# with the ECO's netlists. Layout checks run here on the ECO's database.
ECO1_COPY_CHECKS := reset-x scan-sim scan-sim-damaged nostall nostall-damaged
ECO1_MAIN_CHECKS := clock-report clock-report-damaged layout-check layout-check-damaged \
                    regfile-report regfile-report-damaged views-check views-check-damaged
ECO1_OWN_CHECKS  := eco1-lef-check eco1-lef-check-damaged eco1-triage eco1-triage-damaged

ECO1_SIGNOFF_PATHS := build/signoff/$(ECO1_LEVEL)/timing/func/slow_1p08V_125C/setup.rpt

# Everything the ECO level's sign-off reads
eco1-prepare: eco1-synth
	$(MAKE) --no-print-directory eco1-final
	$(MAKE) --no-print-directory eco1-views

eco1-signoff-level: eco1-prepare
	status=0; \
	$(SIGNOFF) run $(ECO1_CONFIG) -j $(JOBS) --out build/signoff/$(ECO1_LEVEL) -D build=$(FLOW_BUILD) -D synth=$(ECO1_SYNTH) \
	  $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	echo "eco1-signoff-level done"; \
	exit $$status

eco1-own-checks:
	status=0; \
	for check in $(ECO1_COPY_CHECKS); do \
	  $(MAKE) --no-print-directory -C $(ECO1_SRC) LEVEL=$(LEVEL) FINAL_RESULTS=$(CURDIR)/$(ECO1_RESULTS) \
	    FLOW_RESULTS=$(CURDIR)/$(ECO1_SYNTH_RESULTS) $$check || { echo "own check $(ECO1_LEVEL) $$check failed"; status=1; }; \
	done; \
	for check in $(ECO1_MAIN_CHECKS); do \
	  $(MAKE) --no-print-directory FINAL_RESULTS=$(ECO1_RESULTS) VIEWS=$(ECO1_VIEWS) CHECK_BUILD=$(ECO1_CHECK_BUILD) \
	    SIGNOFF_SPEF=$(ECO1_RESULTS)/6_final_slow.spef $$check || { echo "own check $(ECO1_LEVEL) $$check failed"; status=1; }; \
	done; \
	for check in $(ECO1_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $(ECO1_LEVEL) $$check failed"; status=1; }; \
	done; \
	exit $$status

eco1-triage:
	$(PYTHON) flow/triage.py paths build/signoff/$(ECO1_LEVEL)/report.json $(ECO1_SIGNOFF_PATHS)

eco1-triage-damaged:
	mkdir -p $(ECO1_CHECK_BUILD)/cases
	$(PYTHON) tests/cases/triage/damage.py $(ECO1_SIGNOFF_PATHS) $(ECO1_CHECK_BUILD)/cases/damaged_setup.rpt
	! $(PYTHON) flow/triage.py paths - $(ECO1_CHECK_BUILD)/cases/damaged_setup.rpt > $(ECO1_CHECK_BUILD)/triage_damaged.log 2>&1
	grep -q "^TRIAGE FAIL: .*unknown line" $(ECO1_CHECK_BUILD)/triage_damaged.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Constraints of the ECO level on the copy's resynthesized netlist
eco1-early: eco1-synth
	$(SIGNOFF) run $(ECO1_CONFIG) --early $(ECO1_SYNTH_RESULTS)/1_2_yosys.v -D synth=$(ECO1_SYNTH) \
	  --out build/signoff/$(ECO1_LEVEL).early

# ----------------------------------------------------------------------------
# Queries before layout
# ----------------------------------------------------------------------------

# The script's queries on the first database with scan flops, so that a
# changed structure around pending[12] shows before layout
ECO1_QUERIES := build/eco1/queries/$(LEVEL)

eco1-queries: floorplan
	mkdir -p $(ECO1_QUERIES)
	set -o pipefail; ECO1_QUERY_ONLY=1 ECO1_START=$(FLOW_RESULTS)/2_1_floorplan.odb ECO1_RESULTS=$(ECO1_QUERIES) \
	  ECO1_REPORTS=$(ECO1_QUERIES) RFIX_FLOW_DIR=$(CURDIR)/flow $(OPENROAD) -exit -no_init -threads 1 eco/eco1/eco1.tcl \
	  2>&1 | tee $(ECO1_QUERIES)/queries.log
	grep -qx 'ECO1 QUERIES PASS' $(ECO1_QUERIES)/queries.log
	cat $(ECO1_QUERIES)/eco1_register.txt

# The synthesized database has no scan flop yet, so the queries must stop
eco1-queries-damaged: floorplan
	mkdir -p $(ECO1_QUERIES)/damaged
	! ECO1_QUERY_ONLY=1 ECO1_START=$(FLOW_RESULTS)/1_synth.odb ECO1_RESULTS=$(ECO1_QUERIES)/damaged \
	  ECO1_REPORTS=$(ECO1_QUERIES)/damaged RFIX_FLOW_DIR=$(CURDIR)/flow $(OPENROAD) -exit -no_init -threads 1 eco/eco1/eco1.tcl \
	  > $(ECO1_QUERIES)/damaged/queries.log 2>&1
	grep -q '^ECO1 FAIL: .* not a scan flop that resets to 0' $(ECO1_QUERIES)/damaged/queries.log
