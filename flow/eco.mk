# ----------------------------------------------------------------------------
# eco.mk
# Timing ECO stage on the routed database
# ----------------------------------------------------------------------------

ECO_ROUNDS  ?= 3
ECO_RESUME  ?= 0
ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/rfix/eco
ECO_LOGS    := $(FLOW_BUILD)/logs/ihp-sg13g2/rfix/eco

# Sign-off, the views and the project's own checks read the ECO variant
FINAL_RESULTS := $(ECO_RESULTS)

.PHONY: eco eco-rounds eco-reroute eco-final

# Nets that a level routes again after the rounds (flow/eco_reroute.tcl),
# each with its reason and run in the level's .mk file
RFIX_REROUTE_NETS ?=

# The rounds read the base variant's final database and write the eco
# variant, whose final report and GDS then come from ORFS as for the base
eco: final
	$(MAKE) --no-print-directory eco-rounds eco-reroute eco-final

eco-rounds:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	set -o pipefail; \
	ECO_SOURCE=$(FLOW_RESULTS) ECO_RESULTS=$(ECO_RESULTS) ECO_LOGS=$(ECO_LOGS) \
	ECO_THREADS=$(FLOW_CORES) ECO_ROUNDS=$(ECO_ROUNDS) ECO_RESUME=$(ECO_RESUME) RFIX_FLOW_DIR=$(CURDIR)/flow \
	FILL_CELLS="$$(sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)" \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco.log

# Reads and writes the eco variant's 6_1_fill.odb, so it runs once after
# each eco-rounds
eco-reroute:
ifneq ($(strip $(RFIX_REROUTE_NETS)),)
	set -o pipefail; \
	ECO_RESULTS=$(ECO_RESULTS) RFIX_FLOW_DIR=$(CURDIR)/flow RFIX_REROUTE_NETS='$(RFIX_REROUTE_NETS)' \
	FILL_CELLS="$$(sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)" \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/eco_reroute.tcl 2>&1 | tee $(ECO_LOGS)/5_5_reroute.log
else
	@echo "eco-reroute: $(LEVEL) lists no net"
endif

eco-final:
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
