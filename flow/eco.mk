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

.PHONY: eco eco-rounds eco-final

# The rounds read the base variant's final database and write the eco
# variant, whose final report and GDS then come from ORFS as for the base
eco: final
	$(MAKE) --no-print-directory eco-rounds eco-final

eco-rounds:
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	set -o pipefail; \
	ECO_SOURCE=$(FLOW_RESULTS) ECO_RESULTS=$(ECO_RESULTS) ECO_LOGS=$(ECO_LOGS) \
	ECO_THREADS=$(FLOW_CORES) ECO_ROUNDS=$(ECO_ROUNDS) ECO_RESUME=$(ECO_RESUME) RFIX_FLOW_DIR=$(CURDIR)/flow \
	FILL_CELLS="$$(sed -n 's/^export FILL_CELLS *= *//p' flow/config.mk)" \
	  $(OPENROAD) -exit -no_init -threads $(FLOW_CORES) flow/eco.tcl 2>&1 | tee $(ECO_LOGS)/5_4_eco.log

eco-final:
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds
