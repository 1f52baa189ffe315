SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

BUILD ?= build/flow
NUM_CORES ?= 6
export NUM_CORES

include flow/config.mk

RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
export RESULTS REPORTS

OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit
ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(BUILD)) \
  RESULTS_DIR=$(abspath $(RESULTS)) \
  LOG_DIR=$(abspath $(LOGS)) \
  REPORTS_DIR=$(abspath $(REPORTS)) \
  OBJECTS_DIR=$(abspath $(BUILD)/objects)

CONSTRAINTS := $(wildcard constraints/*.sdc constraints/*.tcl)
COMMON := flow/common.tcl

# settings that each stage reads
SYNTH_SETTINGS := DESIGN_NAME PLATFORM VERILOG_FILES ADDITIONAL_LIBS SYNTH_HDL_FRONTEND \
  SYNTH_HIERARCHICAL ABC_AREA ABC_CLOCK_PERIOD_IN_PS SYNTH_REPEATABLE_BUILD VERILOG_TOP_PARAMS
FLOORPLAN_SETTINGS := CORNERS ADDITIONAL_LEFS ADDITIONAL_SLOW_LIBS ADDITIONAL_FAST_LIBS \
  DIE_WIDTH DIE_HEIGHT NOTCH_WIDTH NOTCH_HEIGHT CORE_MARGIN SRAM_NAME SRAM_X SRAM_EDGE_GAP \
  SRAM_CHANNEL SRAM_HALO CHANNEL_BLOCKAGE
SCAN_SETTINGS := SCAN_CHAINS
PDN_SETTINGS := GRID_METAL5_PITCH GRID_TOPMETAL1_PITCH
PLACE_SETTINGS := PLACE_DENSITY SIGNAL_LAYERS PLACE_REPAIR_PASSES NUM_CORES

.PHONY: all flow synth floorplan scan pdn place early check-floorplan check-floorplan-cases congestion clean-flow run-script FORCE
all: flow

# content keys
# A stage reruns when the hash of its scripts, settings or earlier stages
# changes. File dates are not used, since every checkout lays the files anew.
define stage_key
$(STAMPS)/$(1).key: $(if $(4),$(STAMPS)/$(4).key) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); $(foreach v,$(3),echo '$(v)=$($(v))';) $(if $(4),cat $(STAMPS)/$(4).key;) } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stage_key,synth,$(VERILOG_FILES),$(SYNTH_SETTINGS),))
$(eval $(call stage_key,floorplan,flow/floorplan.tcl $(COMMON),$(FLOORPLAN_SETTINGS),synth))
$(eval $(call stage_key,scan,flow/scan.tcl $(COMMON),$(SCAN_SETTINGS),floorplan))
$(eval $(call stage_key,pdn,flow/pdn.tcl $(COMMON),$(PDN_SETTINGS),scan))
$(eval $(call stage_key,place,flow/place.tcl flow/clock_tree.tcl $(COMMON) $(CONSTRAINTS),$(PLACE_SETTINGS),pdn))

# synthesis
# The two steps have no order between them in the stock flow, so they run
# serially under make -j.
synth: $(RESULTS)/1_2_yosys.v
$(RESULTS)/1_2_yosys.v: $(STAMPS)/synth.key
	@mkdir -p $(LOGS)
	$(ORFS) -j1 do-yosys-canonicalize do-yosys
	grep -E "cells$$|Chip area" $(REPORTS)/synth_stat.txt

# own stages
floorplan: $(RESULTS)/2_floorplan.odb
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.key | $(RESULTS)/1_2_yosys.v
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

scan: $(RESULTS)/3_scan.odb
$(RESULTS)/3_scan.odb: $(STAMPS)/scan.key | $(RESULTS)/2_floorplan.odb
	$(OPENROAD) flow/scan.tcl 2>&1 | tee $(LOGS)/3_scan.log

pdn: $(RESULTS)/4_pdn.odb
$(RESULTS)/4_pdn.odb: $(STAMPS)/pdn.key | $(RESULTS)/3_scan.odb
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/4_pdn.log

place: $(RESULTS)/5_place.odb
$(RESULTS)/5_place.odb: $(STAMPS)/place.key | $(RESULTS)/4_pdn.odb
	$(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/5_place.log

flow: place

# checks on the placed design
early: $(RESULTS)/5_place.odb
	signoff run signoff/marialite_ts.toml --early $(RESULTS)/5_place.odb --out $(BUILD)/early

check-floorplan: $(RESULTS)/5_place.odb
	CHECK_DB=$(RESULTS)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# each case must make the check fail with the message that it names
check-floorplan-cases: $(RESULTS)/5_place.odb
	@for case in tests/cases/floorplan_*.tcl; do \
	  log=$(LOGS)/$$(basename $$case .tcl).log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  if CHECK_DB=$(RESULTS)/5_place.odb FLOORPLAN_CASE=$$case $(OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "$$case: the check passed but must fail"; exit 1; \
	  elif ! grep -qF -- "$$expected" $$log; then \
	    echo "$$case: the check failed without '$$expected'"; exit 1; \
	  else \
	    echo "$$case: failed as expected"; grep "^FAIL" $$log; \
	  fi; \
	done

clean-flow:
	rm -rf $(BUILD)

# a session with the flow's settings, for inspection
run-script:
	$(OPENROAD) $(SCRIPT)

# global route of the placed design for a congestion estimate
congestion: $(RESULTS)/5_place.odb
	$(OPENROAD) flow/congestion.tcl 2>&1 | tee $(LOGS)/5_congestion.log

# model of the queue depth and the frame format
model-check:
	python3 model/ts_model.py --check --workers 4
	@mkdir -p build/ci
	@if python3 model/ts_model.py --check --workers 4 --pages 28 > build/ci/model_bad_case.log 2>&1; then \
	  echo "model check passed with 28 pages but must fail"; exit 1; \
	elif ! grep -q "^over the limit" build/ci/model_bad_case.log; then \
	  cat build/ci/model_bad_case.log; echo "model check failed without naming a case over the limit"; exit 1; \
	else \
	  echo "model check failed with 28 pages, as it must"; \
	fi
	@if python3 model/ts_model.py --check --workers 4 --slots 16-16 --hold-offset 8 > build/ci/model_hold_case.log 2>&1; then \
	  echo "model check passed with the replay's hold 8 cycles off but must fail"; exit 1; \
	elif ! grep -q "^cross check: .* allocated at cycle" build/ci/model_hold_case.log || \
	     ! grep -q "^cross check: case (700, 17, .* closed form \[" build/ci/model_hold_case.log || \
	     ! grep -q "^cross check: case (500, 200, .* closed form \[" build/ci/model_hold_case.log; then \
	  cat build/ci/model_hold_case.log; echo "model check failed without the hold mismatch of the cross check"; exit 1; \
	else \
	  echo "model check failed with the replay's hold 8 cycles off, as it must"; \
	fi

# bench, mutants and coverage on the RTL
bench:
	signoff run signoff/marialite_ts.toml --only lock,design,bench,mutants,coverage --out build/ci/bench -j 8

# the test command of the README
ci: bench model-check
	$(MAKE) flow
	$(MAKE) early
	$(MAKE) check-floorplan check-floorplan-cases
	$(MAKE) check-xcheck check-xcheck-cases check-scan-cases check-utilization-cases
	$(MAKE) bench-probes bench-probes-cases bench-witness bench-witness-cases
	$(MAKE) decap-cap-check decap-cap-cases

.PHONY: model-check bench ci

include flow/release.mk
include flow/backend.mk
include flow/views.mk
include scripts/checks.mk
include tb/probes.mk

# layout picture of a database, by default the placed one
PICTURE_DB ?= $(RESULTS)/5_place.odb
picture:
	@mkdir -p build/picture
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=build/picture/boxes.txt openroad -no_init -exit scripts/layout_boxes.tcl > build/picture/boxes.log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/picture/boxes.txt build/picture/layout.png

.PHONY: picture
