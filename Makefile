# Irkut-SPM build

SHELL := /bin/bash
BUILD ?= build/spm
SIGNOFF_CONFIG := signoff/spm.toml
VENV := build/venv

.PHONY: all test test-bench test-model test-columns test-checks ci-flow early check-floorplan picture scan-shift four-state formal formal-mutants signoff signoff-checks routed-picture views views-readback

all: place

# Python tools for the project's own tests
$(VENV)/ready: Makefile
	python3 -m venv $(VENV)
	$(VENV)/bin/pip install --quiet pytest numpy
	touch $@

# Test command
test: $(VENV)/ready
	PYTHON=$(VENV)/bin/python tests/run_all.sh

test-model: $(VENV)/ready
	$(VENV)/bin/python -m pytest -q tests/test_model.py

test-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

test-columns:
	tests/columns_sweep.sh

test-checks:
	tests/own_checks.sh

# Flow through placement with its checks, as CI runs it
ci-flow: place early check-floorplan

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.odb --out build/signoff/early

# Floorplan targets on the placed design, and on a copy with three faults
check-floorplan: place
	DATABASE=$(BUILD)/place.odb openroad -exit -no_init -threads 4 checks/floorplan_targets.tcl
	DATABASE=$(BUILD)/place.odb OUTPUT=$(BUILD)/floorplan_faults.odb openroad -exit -no_init -threads 4 tests/cases/floorplan_faults.tcl
	! DATABASE=$(BUILD)/floorplan_faults.odb openroad -exit -no_init -threads 4 checks/floorplan_targets.tcl > $(BUILD)/floorplan_faults.log 2>&1
	grep -q MISS $(BUILD)/floorplan_faults.log
	@echo "floorplan targets: faulty copy fails as it should"

# Scan shift through every chain of the final database, and a broken copy
scan-shift:
	tests/scan_shift.sh $(BUILD)/final.odb $(BUILD)/scan_chains.tsv
	! tests/scan_shift.sh --fault $(BUILD)/final.odb $(BUILD)/scan_chains.tsv > build/sims/scan_shift_fault.log 2>&1
	grep -q "flops out of place" build/sims/scan_shift_fault.log
	@echo "scan shift: faulty copy fails as it should"

# Four-state reset simulation of the synthesized netlist, and a broken copy
four-state: synth
	tests/four_state.sh $(BUILD)/synth.v
	! tests/four_state.sh --fault $(BUILD)/synth.v > build/sims/four_state_fault.log 2>&1
	grep -q "res_valid unknown" build/sims/four_state_fault.log
	@echo "four-state: faulty copy fails as it should"

# Formal check of the register crossing
# The ungated task plants the fault of the crossing before its fix and is expected to fail.
formal:
	mkdir -p build/formal
	cd formal && for task in prove bmc cover ungated; do \
		sby -f -d ../build/formal/$$task spm_cdc_handshake.sby $$task || exit 1; \
	done

# Equivalence proofs of the surviving mutants
# The window_kept and job_hold tasks plant a change that is not equivalent and are expected to fail.
MUTANT_BUILD ?= build/formal/mutants
MUTANT_MITERS := window_gone window_kept job_clear job_hold
MUTANT_TASKS := window_gone window_gone_reach window_kept job_clear job_clear_reach job_hold

formal-mutants:
	mkdir -p $(MUTANT_BUILD)
	for mutant in $(MUTANT_MITERS); do \
		yosys -q -l $(MUTANT_BUILD)/$$mutant.log -y formal/mutant_miter.py -- $$mutant $(MUTANT_BUILD)/$$mutant || exit 1; \
	done
	for task in $(MUTANT_TASKS); do \
		MUTANT_BUILD=$(MUTANT_BUILD) sby -f -d $(MUTANT_BUILD)/proof_$$task formal/mutant_equivalence.sby $$task || exit 1; \
	done

# Layout picture of the placed design for the records
picture: place
	BOXES=$(BUILD)/place.boxes DATABASE=$(BUILD)/place.odb openroad -exit -no_init scripts/layout_boxes.tcl
	BOXES=$(BUILD)/place.boxes PICTURE=runs/spm_placed.png klayout -zz -r scripts/layout_picture.py

# Sign-off: the flow to GDS with its ECO, the sign-off command in both modes and the own checks
# Both parts always run, side by side, and the target fails when either does.
# SIGNOFF OPEN (exit 0) lists its misses in signoff/pending.
signoff: eco
	mkdir -p build/signoff
	status=0; \
	tests/signoff_checks.sh $(BUILD) > build/signoff/signoff_checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out build/signoff/spm 2>&1 | tee build/signoff/spm.log || status=1; \
	grep -q "^SIGNOFF PASS" build/signoff/spm.log || status=1; \
	wait $$checks || status=1; \
	cat build/signoff/signoff_checks.log; \
	exit $$status

# Own checks on the final database alone
signoff-checks: eco
	tests/signoff_checks.sh $(BUILD)

# Hand-off views: GDS, abstract, netlist, constraints, and Liberty and parasitics at each corner
VIEWS ?= $(BUILD)/views
views: eco
	DATABASE=$(BUILD)/eco.odb NETLIST=$(BUILD)/eco.v GDS=$(BUILD)/eco.gds VIEWS=$(VIEWS) \
		openroad -exit -no_init -threads 4 flow/views.tcl

# Views read back against the routed database, a faulty copy of the views, and a route across the abstract
# The faulty copy has a pin moved, an SDC that sources a file and a supply as an input pin, and is expected to fail.
views-readback: views
	VIEWS=$(VIEWS) DEF=$(BUILD)/eco.def DATABASE=$(BUILD)/eco.odb READBACK=$(VIEWS)_readback \
		openroad -exit -no_init -threads 4 scripts/views_readback.tcl
	VIEWS=$(VIEWS) OUTPUT=$(VIEWS)_readback/faulty openroad -exit -no_init scripts/views_fault.tcl
	! ONLY=files VIEWS=$(VIEWS)_readback/faulty DEF=$(BUILD)/eco.def READBACK=$(VIEWS)_readback/fault \
		openroad -exit -no_init -threads 4 scripts/views_readback.tcl > $(VIEWS)_readback/fault.log 2>&1
	grep -q "FAIL pin pix_valid" $(VIEWS)_readback/fault.log
	grep -q "FAIL sdc spm_func_SS.sdc line [0-9]*: source" $(VIEWS)_readback/fault.log
	grep -q "FAIL liberty spm_SS.lib: VDD is an input pin" $(VIEWS)_readback/fault.log
	@echo "views read-back: moved pin, sourced SDC file and supply input pin found as they should"
	LEF=$(VIEWS)/spm.lef DEF=$(BUILD)/eco.def OUTPUT=$(VIEWS)_readback/probe \
		openroad -exit -no_init -threads 4 scripts/views_route_probe.tcl

# Routed layout picture for the records
routed-picture: eco
	QT_QPA_PLATFORM=offscreen DATABASE=$(BUILD)/eco.odb PICTURE=runs/spm_routed.png PICTURE_WIDTH=500 \
		openroad -exit -no_init scripts/routed_picture.tcl

include flow/flow.mk
