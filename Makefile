# Herkimer-SM build: synthesis and the implementation flow through placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := herkimer_sm
PROJECT_DIR := $(CURDIR)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR := $(PROJECT_DIR)/flow

BUILD ?= $(PROJECT_DIR)/build/$(DESIGN)
RESULTS_DIR := $(BUILD)/results
REPORTS_DIR := $(BUILD)/reports
LOG_DIR := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

RTL ?= rtl/pkg/herkimer_pkg.sv $(filter-out rtl/pkg/%,$(sort $(wildcard rtl/*.sv)))
SDC := constraints/func.sdc constraints/scan_shift.sdc

export PROJECT_DIR PLATFORM_DIR FLOW_DIR RESULTS_DIR REPORTS_DIR
export QT_QPA_PLATFORM := offscreen

# Eight threads everywhere, so that runs repeat exactly
THREADS := 8
OPENROAD := openroad -exit -no_init -threads $(THREADS)

# Tool versions take part in every stage's hash.
TOOLS := $(shell openroad -version 2>&1 | tail -1) $(shell yosys -V)

.PHONY: all synth floorplan place report check check-fails function early ci clean FORCE
all: place

# Content hashes
# A stage depends on a hash of its inputs, and the hash file is rewritten
# only when the content changes, so dates never trigger a rebuild.
define hash
	@mkdir -p $(@D)
	@{ cat $(filter-out FORCE,$^); echo '$(TOOLS) $(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a stage and note its time
define stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@start=$$(date +%s); \
	$(1) 2>&1 | tee $(LOG_DIR)/$(2).log > /dev/null || { tail -20 $(LOG_DIR)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" | tee -a $(LOG_DIR)/times.txt
endef

# Synthesis
# DONT_USE_CELLS goes on the command line because the platform overwrites it.
# DFFHQx4 has no scan twin, and ICG cells stay usable for the clock gates.
SYNTH_DIRS := WORK_HOME=$(BUILD) RESULTS_DIR=$(RESULTS_DIR) LOG_DIR=$(LOG_DIR) \
	REPORTS_DIR=$(REPORTS_DIR) OBJECTS_DIR=$(BUILD)/objects
SYNTH_ARGS := DESIGN_CONFIG=$(FLOW_DIR)/config.mk PROJECT_DIR=$(PROJECT_DIR) \
	VERILOG_FILES="$(addprefix $(PROJECT_DIR)/,$(RTL))" NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4*"

$(STAMPS)/synth.hash: $(RTL) flow/config.mk constraints/func.sdc FORCE
	$(call hash,$(SYNTH_ARGS))

$(RESULTS_DIR)/1_2_yosys.v: $(STAMPS)/synth.hash
	rm -f $(RESULTS_DIR)/1_* $(RESULTS_DIR)/clock_period.txt
	$(call stage,$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(SYNTH_ARGS) $(SYNTH_DIRS) \
		$(RESULTS_DIR)/1_2_yosys.v,1_synth)
	@grep -A3 'cells$$' $(REPORTS_DIR)/synth_stat.txt | head -4

synth: $(RESULTS_DIR)/1_2_yosys.v

# Floorplan, scan swap, taps and power grid
STAGE_SCRIPTS := flow/setup.tcl flow/rules.tcl flow/netlist.tcl constraints/func.sdc

$(STAMPS)/2_1_floorplan.hash: $(RESULTS_DIR)/1_2_yosys.v flow/floorplan.tcl $(STAGE_SCRIPTS) FORCE
	$(call hash)
$(RESULTS_DIR)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan.hash
	$(call stage,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)

$(STAMPS)/2_2_scan.hash: $(RESULTS_DIR)/2_1_floorplan.odb flow/scan.tcl $(STAGE_SCRIPTS) FORCE
	$(call hash)
$(RESULTS_DIR)/2_2_scan.odb: $(STAMPS)/2_2_scan.hash
	$(call stage,$(OPENROAD) flow/scan.tcl,2_2_scan)

$(STAMPS)/2_3_taps.hash: $(RESULTS_DIR)/2_2_scan.odb flow/taps.tcl $(STAGE_SCRIPTS) FORCE
	$(call hash)
$(RESULTS_DIR)/2_3_taps.odb: $(STAMPS)/2_3_taps.hash
	$(call stage,$(OPENROAD) flow/taps.tcl,2_3_taps)

$(STAMPS)/2_4_power.hash: $(RESULTS_DIR)/2_3_taps.odb flow/power.tcl $(STAGE_SCRIPTS) FORCE
	$(call hash)
$(RESULTS_DIR)/2_4_power.odb: $(STAMPS)/2_4_power.hash
	$(call stage,$(OPENROAD) flow/power.tcl,2_4_power)

floorplan: $(RESULTS_DIR)/2_4_power.odb

# Placement
$(STAMPS)/3_place.hash: $(RESULTS_DIR)/2_4_power.odb flow/place.tcl $(STAGE_SCRIPTS) FORCE
	$(call hash)
$(RESULTS_DIR)/3_place.odb: $(STAMPS)/3_place.hash
	$(call stage,$(OPENROAD) flow/place.tcl,3_place)

# Placed timing, picture and the flow's own stops: an unconstrained
# endpoint, a name in the SDC that matches nothing, an illegal placement or
# an open supply fails the report.
$(STAMPS)/3_report.hash: $(RESULTS_DIR)/3_place.odb flow/report_place.tcl flow/image.py $(STAGE_SCRIPTS) FORCE
	$(call hash)
$(REPORTS_DIR)/3_place_summary.txt: $(STAMPS)/3_report.hash
	$(call stage,$(OPENROAD) flow/report_place.tcl,3_report)
	@! grep -E 'not found\.|no valid objects' $(LOG_DIR)/3_report.log
	QT_QPA_PLATFORM=offscreen klayout -b -r flow/image.py \
		-rd boxes_file=$(REPORTS_DIR)/3_place_boxes.txt -rd image_file=$(BUILD)/3_place.png
	@cat $@

place: $(REPORTS_DIR)/3_place_summary.txt

# Floorplan and scan targets, and the same check seen to fail on a moved SRAM
check: $(REPORTS_DIR)/3_place_summary.txt
	CHECK_DB=$(RESULTS_DIR)/2_4_power.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(LOG_DIR)/check_floorplan.log
	CHECK_DB=$(RESULTS_DIR)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl | tee $(LOG_DIR)/check_place.log

check-fails: $(REPORTS_DIR)/3_place_summary.txt
	$(OPENROAD) tests/cases/moved_sram.tcl > $(LOG_DIR)/moved_sram.log 2>&1
	@if CHECK_DB=$(BUILD)/cases/moved_sram.odb $(OPENROAD) scripts/check_floorplan.tcl \
		> $(LOG_DIR)/check_moved_sram.log 2>&1; then \
		echo "check_floorplan passed a moved SRAM"; exit 1; \
	fi
	@grep '^FAIL' $(LOG_DIR)/check_moved_sram.log
	@echo "check_floorplan fails on the moved SRAM, as it must"

# Sign-off runs
function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_function
	scripts/xcheck_reset.sh
	@if XCHECK_PATCH=tests/cases/xcheck_log_count_unreset.patch scripts/xcheck_reset.sh; then \
		echo "xcheck_reset passed an unreset log count"; exit 1; \
	fi
	@grep -q "XCHECK unknown" build/xcheck/run.log
	@echo "xcheck_reset fails on the unreset log count, as it must"

early: $(REPORTS_DIR)/3_place_summary.txt
	signoff run signoff/$(DESIGN).toml --early $(RESULTS_DIR)/3_place.odb --out build/signoff/early

ci: function place early check check-fails

clean:
	rm -rf $(BUILD)
