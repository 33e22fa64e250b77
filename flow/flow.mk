# ----------------------------------------------------------------------------
# flow.mk
# Implementation flow targets of rfix
# ----------------------------------------------------------------------------

export FLOW_HOME ?= /opt/orfs/flow
SIGNOFF      ?= signoff
OPENROAD     ?= openroad
FLOW_CORES   ?= 8

# Each level has its own settings and build folder
LEVEL        ?= rfix
include flow/levels/$(LEVEL).mk

FLOW_BUILD_rfix   = build/flow
FLOW_BUILD_rfix16 = build/flow16
FLOW_BUILD       ?= $(FLOW_BUILD_$(LEVEL))

# Design JSON of the level, which the project's own checks read too
DESIGN_JSON_rfix   = design.json
DESIGN_JSON_rfix16 = designs/rfix16.json
export RFIX_DESIGN = $(DESIGN_JSON_$(LEVEL))
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/rfix/base
FLOW_LOGS    := $(FLOW_BUILD)/logs/ihp-sg13g2/rfix/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
       RFIX_BUILD=$(CURDIR)/$(FLOW_BUILD) \
       RFIX_LEVEL=$(LEVEL) \
       NUM_CORES=$(FLOW_CORES)

.PHONY: synth floorplan place cts groute route final ci-flow ci-flow-damaged floorplan-check floorplan-check-damaged early flow-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# ORFS copies only the top constraint file, so a change to any of them
# starts again from synthesis
synth:
	@if [ -n "$$(find flow -name '*.sdc' -newer $(FLOW_RESULTS)/1_2_yosys.sdc 2>/dev/null)" ]; then \
	  rm -f $(FLOW_RESULTS)/clock_period.txt; \
	fi
	$(ORFS) synth

floorplan: synth
	$(OPENROAD) -python -exit flow/floorplan.py $(FLOW_RESULTS)/1_synth.odb $(FLOW_BUILD)/floorplan
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

groute: cts
	$(ORFS) grt

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish


# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Through global placement, with the scan chains stitched
ci-flow: floorplan
	$(ORFS) 3_3_place_gp
	for mode in func shift flow views; do \
	  FLOW_BUILD=$(FLOW_BUILD) CI_MODE=$$mode $(OPENROAD) -exit -no_init -threads 1 flow/ci_checks.tcl 2>&1 | tee $(FLOW_LOGS)/ci_$$mode.log; \
	  grep -q "^CI CHECKS PASS" $(FLOW_LOGS)/ci_$$mode.log || exit 1; \
	done

# The same constraint checks must reject a damaged copy of the flow's SDC
ci-flow-damaged:
	mkdir -p $(FLOW_BUILD)/cases
	bash tests/cases/constraints/damage.sh flow/rfix_flow.sdc $(FLOW_BUILD)/cases/damaged_flow.sdc
	FLOW_BUILD=$(FLOW_BUILD) CI_MODE=flow CI_SDC=$(FLOW_BUILD)/cases/damaged_flow.sdc \
	  $(OPENROAD) -exit -no_init -threads 1 flow/ci_checks.tcl > $(FLOW_BUILD)/cases/ci_damaged.log 2>&1 || true
	grep -q "^FAIL  flow constraints: .*port 'scan_enable' not found" $(FLOW_BUILD)/cases/ci_damaged.log
	grep -q "^FAIL  flow constraints: [0-9]* unconstrained endpoints" $(FLOW_BUILD)/cases/ci_damaged.log
	grep -qx "CI CHECKS FAIL (flow)" $(FLOW_BUILD)/cases/ci_damaged.log

# On the legalized placement, because global placement left a flop of
# rfix16's power stage 20 um inside the keep-out's corner in release 1.3,
# past the one-row allowance for unlegalized cells
floorplan-check: ci-flow
	$(ORFS) 3_5_place_dp
	$(OPENROAD) -python -exit flow/check_floorplan.py $(FLOW_RESULTS)/3_5_place_dp.odb --legal

# The same check must reject a damaged copy of the placed design
floorplan-check-damaged:
	rm -f $(FLOW_BUILD)/cases/damaged.odb
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD) -exit -no_init tests/cases/floorplan/damage.tcl
	! $(OPENROAD) -python -exit flow/check_floorplan.py $(FLOW_BUILD)/cases/damaged.odb > $(FLOW_BUILD)/cases/floorplan_damaged.log 2>&1
	grep -q "^FAIL  SRAM b0 is R0, expected MX" $(FLOW_BUILD)/cases/floorplan_damaged.log

early:
	$(SIGNOFF) run signoff/$(LEVEL).toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/$(LEVEL).early

flow-clean:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects $(FLOW_BUILD)/floorplan
