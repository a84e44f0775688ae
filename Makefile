# HORNERO-RANS implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_CORES ?= 4
BUILD ?= build/flow
export NUM_CORES
export BUILD_DIR := $(abspath $(BUILD))

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the list goes on make's command line.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*
export SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF* DFFHQx4_ASAP7*
export PLACE_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(BUILD_DIR)/orfs \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

OPENROAD := openroad -threads $(NUM_CORES) -exit -no_init -no_splash

STAGES := floorplan macros pins scan tapcell pdn place
COMMON := flow/settings.tcl constraints/flow.sdc

.PHONY: all synth $(STAGES) check check-fails ci-flow ci function model early clean FORCE

all: place

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage depends on a stamp that holds the hashes of its inputs and is only
# rewritten when they differ.
define stamp
$$(BUILD)/$(1).inputs: FORCE $(2)
	@mkdir -p $$(BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# Synthesis
synth: $(BUILD)/1_synth.v

SYNTH_SOURCES := $(if $(VERILOG_FILES),$(VERILOG_FILES),design.json $(wildcard rtl/*.sv))

$(eval $(call stamp,synth,flow/config.mk constraints/flow.sdc $(SYNTH_SOURCES)))

$(BUILD)/1_synth.v: $(BUILD)/synth.inputs
	mkdir -p $(BUILD)
	$(ORFS) clean_synth > $(BUILD)/synth.log 2>&1
	$(ORFS) synth >> $(BUILD)/synth.log 2>&1 || { tail -40 $(BUILD)/synth.log; exit 1; }
	cp $(BUILD)/orfs/results/asap7/hornero_rans/base/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/asap7/hornero_rans/base/synth_stat.txt $(BUILD)/synth_stat.txt

# Place and route stages, each from the database before it
define stage
$(1): $$(BUILD)/$(1).odb
$$(eval $$(call stamp,$(1),$(2) flow/scripts/$(1).tcl $$(COMMON) $(3)))
$$(BUILD)/$(1).odb: $$(BUILD)/$(1).inputs
	$$(OPENROAD) flow/scripts/$(1).tcl > $$(BUILD)/$(1).log 2>&1 || { tail -40 $$(BUILD)/$(1).log; exit 1; }
endef

$(eval $(call stage,floorplan,$(BUILD)/1_synth.v))
$(eval $(call stage,macros,$(BUILD)/floorplan.odb))
$(eval $(call stage,pins,$(BUILD)/macros.odb,flow/scripts/pin_constraints.tcl))
$(eval $(call stage,scan,$(BUILD)/pins.odb))
$(eval $(call stage,tapcell,$(BUILD)/scan.odb))
$(eval $(call stage,pdn,$(BUILD)/tapcell.odb))
$(eval $(call stage,place,$(BUILD)/pdn.odb,flow/scripts/pin_constraints.tcl))

# Floorplan and scan targets of the placed block
check: $(BUILD)/place.odb scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check.log

# The check must reject a macro turned by 90 degrees
check-fails: $(BUILD)/place.odb scripts/check_floorplan.tcl scripts/rotate_macro.tcl
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) scripts/rotate_macro.tcl > $(BUILD)/check_fails.log 2>&1
	if CHECK_DB=$(BUILD)/rotated.odb $(OPENROAD) scripts/check_floorplan.tcl >> $(BUILD)/check_fails.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	fi
	grep -q "FAIL macro_orientation" $(BUILD)/check_fails.log
	echo "check_floorplan rejects a rotated macro"

ci-flow: check check-fails

# Sign-off checks on the sources: lock, design, bench and mutants
SIGNOFF := signoff run signoff/hornero_rans.toml -j $(NUM_CORES)

function:
	mkdir -p build
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/function 2>&1 | tee build/function.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" build/function.log

# Reference model self-checks and the committed vectors
model:
	python3 model/check_model.py

# Constraints and taps on the placed database
early: $(BUILD)/place.odb
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/early 2>&1 | tee build/early.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" build/early.log

# The test command: every check that CI runs
ci: model function ci-flow early

clean:
	rm -rf $(BUILD)
