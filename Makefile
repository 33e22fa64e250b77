# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of rfix
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
LEVEL   ?= rfix
CONFIG  := signoff/$(LEVEL).toml
JOBS    ?= 8

.PHONY: all test model-check schedule-check vectors-check fft-bench unit-benches reset-x \
        bench mutants coverage function early floorplan-check signoff views help

all: test

# ------------------------------------------------------------------------------
# Model and vectors
# ------------------------------------------------------------------------------

model-check:
	$(PYTHON) -m model check

schedule-check:
	$(PYTHON) -m model schedule check
	$(PYTHON) -m model schedule compare

vectors-check:
	$(PYTHON) -m model vectors compare

# ------------------------------------------------------------------------------
# Benches
# ------------------------------------------------------------------------------

fft-bench:
	bash tb/fft/run.sh

unit-benches:
	bash tb/io/run.sh
	bash tb/detect/run.sh

reset-x:
	bash tb/reset_x/run.sh

bench:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/$(LEVEL)-bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/$(LEVEL)-mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,coverage --out build/signoff/$(LEVEL)-coverage

# Bench, mutants and coverage in one run, as CI takes them
function:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/$(LEVEL)-function

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include flow/power.mk
include eco/eco1/eco1.mk
include eco/eco1/layout.mk

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

LEVELS      := rfix rfix16
LEVEL_CORES ?= 7

# Runs a target for both levels side by side, each on its own threads and
# build folder, and prints the lines of each log that match the pattern. A
# failing level's log is printed whole.
define both_levels
	mkdir -p build/logs
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level FLOW_CORES=$(LEVEL_CORES) JOBS=$(LEVEL_CORES) $(1) \
	    > build/logs/$(1)_$$level.log 2>&1 & \
	done; \
	for level in $(LEVELS); do \
	  wait -n || status=1; \
	done; \
	for level in $(LEVELS); do \
	  echo "== $(1) $$level"; \
	  if ! tail -n 1 build/logs/$(1)_$$level.log | grep -q '^$(1) done$$'; then cat build/logs/$(1)_$$level.log; fi; \
	  grep -E $(2) build/logs/$(1)_$$level.log || echo "nothing matched in build/logs/$(1)_$$level.log"; \
	done; \
	exit $$status
endef

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

LEVEL_TESTS   := reset-x function ci-flow ci-flow-damaged early floorplan-check floorplan-check-damaged eco1-function eco1-early eco1-queries eco1-queries-damaged
RELEASE_TESTS := release-equiv release-equiv-damaged release-equiv-gated

test: model-check schedule-check vectors-check fft-bench unit-benches eco1-src eco1-src-damaged eco1-vectors-check
	$(call both_levels,test-level,'^SIGNOFF |^CI CHECKS |^RESET X |^FLOORPLAN |^make.*Error')
	$(MAKE) --no-print-directory release-levels

# Each level's synthesized netlist proved equal to release 1.2's. The levels
# run side by side on two threads each, and a level's proofs start together
# once its release netlist is built.
.PHONY: release-levels release-lane release-netlist $(RELEASE_TESTS)

RELEASE_BUILD   := build/release_equiv
RELEASE_LEVEL   := $(RELEASE_BUILD)/$(LEVEL)
RELEASE_EQUIV    = FLOW_CORES=2 RELEASE_BUILD=$(RELEASE_BUILD) bash flow/release_equiv.sh $(LEVEL)
RELEASE_NETLIST := $(RELEASE_LEVEL)/tree/$(FLOW_BUILD_$(LEVEL))/results/ihp-sg13g2/rfix/base/1_2_yosys.v

release-levels: LEVEL_CORES = 2
release-levels:
	$(call both_levels,release-lane,'^level |^RELEASE |^release-equiv|^make.*Error')

release-lane:
	$(MAKE) --no-print-directory -j3 -Otarget $(RELEASE_TESTS)
	@echo "release-lane done"

release-netlist:
	$(RELEASE_EQUIV) --release-netlist

release-equiv: release-netlist
	$(RELEASE_EQUIV) $(FLOW_RESULTS)/1_2_yosys.v

# The same proof must reject a netlist with one gate's inputs swapped
release-equiv-damaged: release-netlist
	mkdir -p $(RELEASE_LEVEL)/damaged
	$(PYTHON) tests/cases/equiv/damage.py $(FLOW_RESULTS)/1_2_yosys.v $(RELEASE_LEVEL)/damaged/damaged.v
	! RELEASE_WORK=$(RELEASE_LEVEL)/damaged $(RELEASE_EQUIV) $(RELEASE_LEVEL)/damaged/damaged.v \
	  > $(RELEASE_LEVEL)/damaged/proof.log 2>&1
	grep -qx 'RELEASE EQUIVALENCE FAIL' $(RELEASE_LEVEL)/damaged/proof.log
	@echo "release-equiv-damaged $(LEVEL): rejected"

# The same proof must accept release 1.2's netlist with one register group
# moved behind a new clock gate, its load enable kept on the flops
release-equiv-gated: release-netlist
	mkdir -p $(RELEASE_LEVEL)/gated
	$(PYTHON) tests/cases/equiv/clock_gate.py $(RELEASE_NETLIST) $(RELEASE_LEVEL)/gated/gated.v
	RELEASE_WORK=$(RELEASE_LEVEL)/gated $(RELEASE_EQUIV) $(RELEASE_LEVEL)/gated/gated.v \
	  > $(RELEASE_LEVEL)/gated/proof.log 2>&1 || { cat $(RELEASE_LEVEL)/gated/proof.log; exit 1; }
	@echo "release-equiv-gated $(LEVEL): accepted"

test-level: $(LEVEL_TESTS)
	@echo "test-level done"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

.PHONY: scan-sim scan-sim-damaged nostall nostall-damaged

# FFT stages never wait: on the RTL and on both netlists of the flow
nostall:
	bash tb/nostall/run.sh rtl
	bash tb/nostall/run.sh $(FLOW_RESULTS)/1_2_yosys.v
	bash tb/nostall/run.sh $(FINAL_RESULTS)/6_final.v

# The same simulation must reject a sequencer that waits between windows
nostall-damaged:
	! bash tb/nostall/run.sh damaged



NETLIST ?= $(FINAL_RESULTS)/6_final.v

scan-sim:
	bash tb/scan/run.sh $(NETLIST)

# The same simulation must reject a damaged copy of the netlist
scan-sim-damaged:
	mkdir -p $(CHECK_BUILD)/scan_sim
	$(PYTHON) tests/cases/scan/damage.py $(NETLIST) $(CHECK_BUILD)/scan_sim/damaged.v
	bash tb/scan/run.sh $(CHECK_BUILD)/scan_sim/damaged.v | tee $(CHECK_BUILD)/scan_sim/damaged.log; test $${PIPESTATUS[0]} -eq 1
	grep -q '^chain 5 .* FAIL$$' $(CHECK_BUILD)/scan_sim/damaged.log
	grep -q ' is in no chain$$' $(CHECK_BUILD)/scan_sim/damaged.log
	grep -qx 'SCAN SHIFT FAIL' $(CHECK_BUILD)/scan_sim/damaged.log

# ------------------------------------------------------------------------------
# Clock and layout checks
# ------------------------------------------------------------------------------

.PHONY: clock-report clock-report-damaged layout-check layout-check-damaged

CHECK_BUILD_rfix   = build/own_checks
CHECK_BUILD_rfix16 = build/own_checks16
export CHECK_BUILD = $(CHECK_BUILD_$(LEVEL))

clock-report:
	CLOCK_ODB=$(FINAL_RESULTS)/6_final.odb CLOCK_SPEF=$(FINAL_RESULTS)/6_final.spef CLOCK_OUTPUT=$(CHECK_BUILD) \
	  openroad -exit -no_init flow/clock_report.tcl

# The damaged copy has no matching SPEF, so it is timed on estimates
clock-report-damaged:
	CLOCK_ODB=$(FINAL_RESULTS)/6_final.odb openroad -exit -no_init tests/cases/clock/damage.tcl
	! CLOCK_ODB=$(CHECK_BUILD)/cases/clock_damaged.odb CLOCK_ESTIMATE=1 CLOCK_OUTPUT=$(CHECK_BUILD)/cases/clock \
	  openroad -exit -no_init flow/clock_report.tcl > $(CHECK_BUILD)/clock_damaged.log 2>&1
	grep -q "^FAIL  slow func: .*/A_CLK slew .* over the Liberty limit" $(CHECK_BUILD)/clock_damaged.log

layout-check:
	openroad -python -exit flow/check_floorplan.py $(FINAL_RESULTS)/6_final.odb --final --gds $(FINAL_RESULTS)/6_final.gds

layout-check-damaged:
	LAYOUT_ODB=$(FINAL_RESULTS)/6_final.odb openroad -exit -no_init tests/cases/floorplan/damage_final.tcl
	$${PYTHON_EXE:-python3} tests/cases/floorplan/damage_gds.py $(FINAL_RESULTS)/6_final.gds $(CHECK_BUILD)/cases/damaged.gds
	! openroad -python -exit flow/check_floorplan.py $(CHECK_BUILD)/cases/damaged_final.odb --final \
	  --gds $(CHECK_BUILD)/cases/damaged.gds > $(CHECK_BUILD)/layout_damaged.log 2>&1
	grep -q "^FAIL  no wires in the keep-out" $(CHECK_BUILD)/layout_damaged.log
	grep -q "^FAIL  no cells or macros in the keep-out" $(CHECK_BUILD)/layout_damaged.log
	grep -q "^FAIL  signal wires on Metal1 to Metal5 only" $(CHECK_BUILD)/layout_damaged.log
	grep -q "^FAIL  no TopMetal2 or TopVia2 shapes in the GDS" $(CHECK_BUILD)/layout_damaged.log
	grep -q "^FAIL  chain tails reach their scan_out (7 of 8)" $(CHECK_BUILD)/layout_damaged.log

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every stage to GDS, then the whole sign-off and the project's own checks.
# Each runs even when an earlier one fails, and the target fails at the end.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_CHECKS := reset-x scan-sim scan-sim-damaged nostall nostall-damaged clock-report clock-report-damaged \
              layout-check layout-check-damaged regfile-report regfile-report-damaged \
              views-check views-check-damaged views-pins-check views-pins-check-damaged triage triage-damaged

# Each lane holds a base level and its ECO level. The patched copy is made
# once, ahead of both lanes, since each lane reads it.
signoff: eco1-src
	$(call both_levels,signoff-lane,'^SIGNOFF |^own check ')

# Hand-off views of all four levels, each read back
views: eco1-src
	$(call both_levels,views-lane,'^VIEWS |^ECO1 LEF |^FAIL |^make.*Error')

views-lane: views-level eco1-lef-check
	@echo "views-lane done"

# One base level to GDS, then its sign-off while its ECO is built, then the
# ECO level's sign-off. Two sign-off runs of one lane never overlap, to
# keep the memory of four runs off the machine at once.
LANE_LOGS  = build/logs/lane_$(LEVEL)
ECO1_CORES ?= 3

signoff-lane: eco $(VIEWS_FILES)
	mkdir -p $(LANE_LOGS)
	status=0; \
	$(MAKE) --no-print-directory signoff-checks > $(LANE_LOGS)/$(LEVEL).log 2>&1 & \
	$(MAKE) --no-print-directory FLOW_CORES=$(ECO1_CORES) eco1-prepare > $(LANE_LOGS)/$(LEVEL)_eco1_build.log 2>&1 & \
	wait -n || status=1; \
	wait -n || status=1; \
	$(MAKE) --no-print-directory eco1-signoff-level > $(LANE_LOGS)/$(LEVEL)_eco1.log 2>&1 || status=1; \
	for log in $(LANE_LOGS)/$(LEVEL).log $(LANE_LOGS)/$(LEVEL)_eco1_build.log $(LANE_LOGS)/$(LEVEL)_eco1.log; do \
	  [ $$status -eq 0 ] || tail -n 30 $$log; \
	  grep -E '^SIGNOFF |^own check |^ECO1 ' $$log || echo "nothing matched in $$log"; \
	done; \
	echo "signoff-lane done"; \
	exit $$status

# One level: every stage to GDS, its sign-off and its own checks
signoff-level: eco $(VIEWS_FILES)
	$(MAKE) --no-print-directory signoff-checks

signoff-checks:
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --out build/signoff/$(LEVEL) -D build=$(FLOW_BUILD) $(SIGNOFF_FLAGS) || status=1; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "own check $(LEVEL) $$check failed"; status=1; }; \
	done; \
	echo "signoff-checks done"; \
	exit $$status

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

.PHONY: regfile-report regfile-report-damaged region-report layout-picture triage triage-damaged

# Failing endpoints and pins of the last sign-off run by unit and cause
SIGNOFF_PATHS ?= build/signoff/$(LEVEL)/timing/func/slow_1p08V_125C/setup.rpt

triage:
	$(PYTHON) flow/triage.py paths build/signoff/$(LEVEL)/report.json $(SIGNOFF_PATHS)

# The same triage must reject a path report with a line it cannot read
triage-damaged:
	$(PYTHON) tests/cases/triage/damage.py $(SIGNOFF_PATHS) $(CHECK_BUILD)/cases/damaged_setup.rpt
	! $(PYTHON) flow/triage.py paths - $(CHECK_BUILD)/cases/damaged_setup.rpt > $(CHECK_BUILD)/triage_damaged.log 2>&1
	grep -q "^TRIAGE FAIL: .*unknown line" $(CHECK_BUILD)/triage_damaged.log

# Timed on the final stage's extraction at the slow corner, made as
# sign-off makes it
SIGNOFF_SPEF ?= $(FINAL_RESULTS)/6_final_slow.spef

regfile-report:
	REGFILE_ODB=$(FINAL_RESULTS)/6_final.odb REGFILE_SPEF=$(SIGNOFF_SPEF) \
	  openroad -exit -no_init flow/regfile_report.tcl

# The same report must reject a register file whose operand registers are gone
regfile-report-damaged:
	REGFILE_ODB=$(FINAL_RESULTS)/6_final.odb REGFILE_CASES=$(CHECK_BUILD)/cases openroad -exit -no_init tests/cases/regfile/damage.tcl
	! REGFILE_ODB=$(CHECK_BUILD)/cases/regfile_damaged.odb openroad -exit -no_init flow/regfile_report.tcl \
	  > $(CHECK_BUILD)/regfile_damaged.log 2>&1
	grep -q "^REGFILE FAIL: entry or operand registers not found" $(CHECK_BUILD)/regfile_damaged.log
	! REGFILE_ODB=$(CHECK_BUILD)/cases/regfile_latch.odb openroad -exit -no_init flow/regfile_report.tcl \
	  > $(CHECK_BUILD)/regfile_latch.log 2>&1
	grep -q "^REGFILE FAIL: .* neither standard-cell flops nor logic" $(CHECK_BUILD)/regfile_latch.log

# Density of the register file and lane regions on the final layout
region-report:
	REGION_ODB=$(FINAL_RESULTS)/6_final.odb REGION_FLOORPLAN=$(FLOW_BUILD)/floorplan/floorplan.json \
	  openroad -exit -no_init flow/region_report.tcl

layout-picture:
	$${PYTHON_EXE:-python3} flow/layout_picture.py $(FINAL_RESULTS)/6_final.odb $(CHECK_BUILD)/routed.png
