# ------------------------------------------------------------------------------
# Makefile
# Build, test and sign-off targets of rfix
# ------------------------------------------------------------------------------

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/rfix.toml
JOBS    ?= 8

.PHONY: all test model-check schedule-check vectors-check fft-bench unit-benches reset-x bench mutants \
        early floorplan-check signoff help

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
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --only lock,design,bench,mutants --out build/signoff/mutants

# ------------------------------------------------------------------------------
# Flow
# ------------------------------------------------------------------------------

include flow/flow.mk

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: model-check schedule-check vectors-check fft-bench unit-benches reset-x mutants ci-flow early floorplan-check floorplan-check-damaged

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

.PHONY: regfile-report layout-picture

regfile-report:
	openroad -exit -no_init flow/regfile_report.tcl

layout-picture:
	$${PYTHON_EXE:-python3} flow/layout_picture.py build/flow/results/ihp-sg13g2/rfix/base/3_place.odb runs/placed_trial.png
