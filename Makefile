# HORNERO-RANS implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

# Every flow stage runs at eight threads, the count of the runs of record,
# because the placer and router give a different layout at another count.
# NUM_CORES sets only the sign-off command's jobs.
FLOW_THREADS := 8
NUM_CORES ?= 8
BUILD ?= build/flow
export FLOW_THREADS
export BUILD_DIR := $(abspath $(BUILD))

# Yosys maps every flop to DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the list goes on make's command line.
PLATFORM_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG*
export SYNTH_DONT_USE := $(PLATFORM_DONT_USE) SDF* DFFHQx4_ASAP7*
export PLACE_DONT_USE := $(PLATFORM_DONT_USE) DFFHQx4_ASAP7*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(BUILD_DIR)/orfs \
  NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
  $(if $(VERILOG_FILES),VERILOG_FILES="$(abspath $(VERILOG_FILES))")

OPENROAD := openroad -threads $(FLOW_THREADS) -exit -no_init -no_splash

STAGES := floorplan macros pins scan tapcell pdn place scan_stitch spares cts cts_repair
COMMON := flow/settings.tcl constraints/flow.sdc

.PHONY: all synth $(STAGES) route eco gds views check check-fails ci-flow ci function model early clean signoff own-checks FORCE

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
$(eval $(call stage,scan_stitch,$(BUILD)/place.odb))
$(eval $(call stage,spares,$(BUILD)/scan_stitch.odb,flow/scripts/spare_plan.tcl))
$(eval $(call stage,cts,$(BUILD)/spares.odb,flow/scripts/clock_gate_split.tcl flow/scripts/scan_reorder.tcl))
$(eval $(call stage,cts_repair,$(BUILD)/cts.odb))

# Routing, then the ECO on extracted parasitics, which writes the final
# database under the name that sign-off reads
route: $(BUILD)/route.odb
$(eval $(call stamp,route,$(BUILD)/cts_repair.odb flow/scripts/route.tcl $(COMMON)))
$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(OPENROAD) flow/scripts/route.tcl > $(BUILD)/route.log 2>&1 || { tail -40 $(BUILD)/route.log; exit 1; }

eco: $(BUILD)/6_final.odb
$(eval $(call stamp,eco,$(BUILD)/route.odb flow/scripts/eco.tcl flow/scripts/eco_apply.tcl $(COMMON)))
$(BUILD)/6_final.odb: $(BUILD)/eco.inputs
	$(OPENROAD) flow/scripts/eco.tcl > $(BUILD)/eco.log 2>&1 || { tail -40 $(BUILD)/eco.log; exit 1; }
	$(OPENROAD) flow/scripts/eco_apply.tcl >> $(BUILD)/eco.log 2>&1 || { tail -40 $(BUILD)/eco.log; exit 1; }

# GDS from the final DEF and the cells' own layouts
gds: $(BUILD)/6_final.gds
$(eval $(call stamp,gds,$(BUILD)/6_final.odb flow/scripts/gds.py))
$(BUILD)/6_final.gds: $(BUILD)/gds.inputs
	$(PYTHON_EXE) flow/scripts/gds.py $(BUILD_DIR) > $(BUILD)/gds.log 2>&1 || { tail -40 $(BUILD)/gds.log; exit 1; }

# Hand-off views of the final database: GDS, LEF abstract, netlist, SPEF
# (the ECO stage's extraction, whose wires the swaps left alone), late and
# early timing models at SS and FF, and the SDC of each mode with its
# reference pin named. Files that only the views' own sessions read go to views_work.
views: $(BUILD)/views.done
$(eval $(call stamp,views,$(BUILD)/6_final.odb $(BUILD)/6_final.gds flow/scripts/views.tcl scripts/scan_shift_netlist.tcl flow/settings.tcl constraints/func.sdc constraints/shift.sdc))
$(BUILD)/views.done: $(BUILD)/views.inputs
	rm -rf $(BUILD)/views $(BUILD)/views_work
	mkdir -p $(BUILD)/views $(BUILD)/views_work
	cp $(BUILD)/6_final.gds $(BUILD)/views/hornero_rans.gds
	cp $(BUILD)/eco_after.spef $(BUILD)/views/hornero_rans.spef
	SCAN_DB=$(BUILD)/6_final.odb SCAN_NETLIST=$(BUILD)/views/hornero_rans.v \
	  $(OPENROAD) scripts/scan_shift_netlist.tcl > $(BUILD)/views.log 2>&1 || { tail -20 $(BUILD)/views.log; exit 1; }
	for view in abstract slow fast func shift; do \
	  VIEW=$$view $(OPENROAD) flow/scripts/views.tcl >> $(BUILD)/views.log 2>&1 || { tail -20 $(BUILD)/views.log; exit 1; }; \
	done
	grep "^views: .*reference pin" $(BUILD)/views.log
	touch $@

# The text views of a release are committed in views/, and sign-off compares
# them with the ones built ([[rebuilt]] in signoff/hornero_rans.toml)
TEXT_VIEWS := hornero_rans.lef hornero_rans_slow_late.lib hornero_rans_slow_early.lib \
  hornero_rans_fast_late.lib hornero_rans_fast_early.lib func.sdc shift.sdc

.PHONY: views-commit
views-commit: $(BUILD)/views.done
	mkdir -p views
	for view in $(TEXT_VIEWS); do cp $(BUILD)/views/$$view views/$$view; done

# The views against the database and the block's own timing. Like the
# checks below, it has no prerequisites, so it never starts a flow stage.
.PHONY: views-check views-check-fails
views-check:
	$(OPENROAD) scripts/check_abstract.tcl 2>&1 | tee $(BUILD)/views_check.log
	python3 scripts/check_timing_views.py --build $(BUILD) 2>&1 | tee -a $(BUILD)/views_check.log

# Each check must reject a bad input: the abstract with one pin taken out,
# the fast models timed against the slow block, the late model given as the
# early one, the models as write_timing_model leaves them (no derates in the
# checks), a model without the area's semicolon and one without its ground
# pin, and the functional SDC without its reference pin
FAIL_WORK := $(BUILD)/views_work/fails
views-check-fails:
	rm -rf $(FAIL_WORK)
	mkdir -p $(FAIL_WORK)
	awk '/^  PIN m_out_tvalid$$/ {skip = 1} !skip {print} /^  END m_out_tvalid$$/ {skip = 0}' \
	  $(BUILD)/views/hornero_rans.lef > $(FAIL_WORK)/hornero_rans.lef
	if ABSTRACT_LEF=$(FAIL_WORK)/hornero_rans.lef $(OPENROAD) scripts/check_abstract.tcl \
	  > $(BUILD)/views_check_fails.log 2>&1; then echo "check_abstract passed a missing pin"; exit 1; fi
	grep "^FAIL pin_count" $(BUILD)/views_check_fails.log

	if python3 scripts/check_timing_views.py --build $(BUILD) --work $(FAIL_WORK)/fast --part model --corners slow \
	  --model-late $(BUILD)/views/hornero_rans_fast_late.lib --model-early $(BUILD)/views/hornero_rans_fast_early.lib \
	  > $(FAIL_WORK)/fast.log 2>&1; then echo "check_timing_views passed the fast models at SS"; exit 1; fi
	grep "^FAIL slow" $(FAIL_WORK)/fast.log | tee -a $(BUILD)/views_check_fails.log

	if python3 scripts/check_timing_views.py --build $(BUILD) --work $(FAIL_WORK)/late --part model --corners slow \
	  --model-late $(BUILD)/views/hornero_rans_slow_late.lib --model-early $(BUILD)/views/hornero_rans_slow_late.lib \
	  > $(FAIL_WORK)/late.log 2>&1; then echo "check_timing_views passed the late model as the early one"; exit 1; fi
	grep "^FAIL slow hold at outputs" $(FAIL_WORK)/late.log | tee -a $(BUILD)/views_check_fails.log

	if python3 scripts/check_timing_views.py --build $(BUILD) --work $(FAIL_WORK)/raw --part model --corners slow \
	  --model-late $(BUILD)/views_work/hornero_rans_slow.lib --model-early $(BUILD)/views_work/hornero_rans_slow.lib \
	  > $(FAIL_WORK)/raw.log 2>&1; then echo "check_timing_views passed input checks without derates"; exit 1; fi
	grep "^FAIL slow setup at inputs" $(FAIL_WORK)/raw.log | tee -a $(BUILD)/views_check_fails.log

	sed 's/^\( *area : [0-9.]*\);$$/\1 /' $(BUILD)/views/hornero_rans_slow_late.lib > $(FAIL_WORK)/no_semicolon.lib
	awk '/pg_pin\("VSS"\)/ {skip = 1} !skip {print} skip && /^ *}$$/ {skip = 0}' \
	  $(BUILD)/views/hornero_rans_slow_late.lib > $(FAIL_WORK)/no_ground.lib
	if python3 scripts/check_timing_views.py --build $(BUILD) --work $(FAIL_WORK)/liberty --part liberty --corners slow \
	  --liberty $(FAIL_WORK)/no_semicolon.lib $(FAIL_WORK)/no_ground.lib > $(FAIL_WORK)/liberty.log 2>&1; then \
	  echo "check_timing_views passed a malformed model"; exit 1; fi
	grep "^FAIL no_semicolon.lib area" $(FAIL_WORK)/liberty.log | tee -a $(BUILD)/views_check_fails.log
	grep "^FAIL no_ground.lib supply pins" $(FAIL_WORK)/liberty.log | tee -a $(BUILD)/views_check_fails.log

	sed 's/ -reference_pin \[get_pins {[^}]*}\]//' $(BUILD)/views/func.sdc > $(FAIL_WORK)/func.sdc
	if python3 scripts/check_timing_views.py --build $(BUILD) --work $(FAIL_WORK)/sdc --part sdc \
	  --modes func --corners slow --sdc $(FAIL_WORK)/func.sdc > $(FAIL_WORK)/sdc.log 2>&1; then \
	  echo "check_timing_views passed an SDC without its reference pin"; exit 1; fi
	grep "^FAIL func.sdc at slow" $(FAIL_WORK)/sdc.log | tee -a $(BUILD)/views_check_fails.log
	echo "the views' checks reject each bad input"

# Floorplan and scan targets of the placed block
CHECK_DB ?= $(BUILD)/place.odb

# The databases are no prerequisites of the checks, so that a check never
# starts a flow stage; a missing database fails the check
check: scripts/check_floorplan.tcl
	CHECK_DB=$(CHECK_DB) $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check.log

# The check must reject a macro turned by 90 degrees
check-fails: scripts/check_floorplan.tcl scripts/rotate_macro.tcl
	CHECK_DB=$(BUILD)/place.odb $(OPENROAD) scripts/rotate_macro.tcl > $(BUILD)/check_fails.log 2>&1
	if CHECK_DB=$(BUILD)/rotated.odb $(OPENROAD) scripts/check_floorplan.tcl >> $(BUILD)/check_fails.log 2>&1; then \
	  echo "check_floorplan passed a rotated macro"; exit 1; \
	fi
	grep -q "FAIL macro_orientation" $(BUILD)/check_fails.log
	echo "check_floorplan rejects a rotated macro"

ci-flow: place
	$(MAKE) --no-print-directory check check-fails

# Sign-off checks on the sources: lock, design, bench, coverage, mutants, and the
# design review's faults planted in copies of the RTL
SIGNOFF := signoff run signoff/hornero_rans.toml -j $(NUM_CORES)

function:
	mkdir -p build
	$(SIGNOFF) --only lock,design,bench,coverage,mutants,faults --out build/signoff/function 2>&1 | tee build/function.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" build/function.log

# Reference model self-checks and the committed vectors
model:
	python3 model/check_model.py

# Constraints and taps on the placed database
early: $(BUILD)/place.odb
	$(SIGNOFF) --early $(BUILD)/place.odb --out build/signoff/early 2>&1 | tee build/early.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" build/early.log

# The test command: every check that CI runs
ci: model function sram-access scan-shift-fails ci-flow early

clean:
	rm -rf $(BUILD)

# Own checks that sign-off does not make
CHECKS ?= build/checks

.PHONY: four-state clock-check

# Four-state reset run of the synthesized netlist under Icarus Verilog
NETLIST ?= $(BUILD)/1_synth.v

four-state: scripts/four_state_reset.py tests/four_state_reset_tb.v
	mkdir -p $(CHECKS)
	python3 scripts/four_state_reset.py $(NETLIST) $(CHECKS)/four_state 2>&1 | tee $(CHECKS)/four_state.log

# Clock tree insertion delay and skew at SS and FF
CLOCK_DB ?= $(BUILD)/cts_repair.odb
CLOCK_SPEF ?=
MAX_INSERTION_PS ?= 350
MAX_SKEW_PS ?= 80

clock-check: scripts/check_clock_tree.tcl
	mkdir -p $(CHECKS)
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) MAX_INSERTION_PS=$(MAX_INSERTION_PS) MAX_SKEW_PS=$(MAX_SKEW_PS) \
	  $(OPENROAD) scripts/check_clock_tree.tcl 2>&1 | tee $(CHECKS)/clock_check.log

POWER_TABLE ?= build/signoff/hornero_rans/power/instances.tsv

# Clock pulses of each SRAM port in the bench's workload run on the RTL, with
# the energy a pulse that a sign-off power table implies (not an own check:
# it explains the SRAM power figures and judges nothing)
ACCESS_WORK ?= build/sram_access

.PHONY: sram-access

sram-access: scripts/sram_access.py scripts/workload_bench.py tests/sram_access_count.sv tests/icg_model.sv
	mkdir -p $(dir $(ACCESS_WORK))
	python3 scripts/sram_access.py --work $(ACCESS_WORK) $(if $(wildcard $(POWER_TABLE)),--power $(POWER_TABLE)) \
	  2>&1 | tee $(ACCESS_WORK).log; exit $${PIPESTATUS[0]}

# Clock-gate open rates, bus toggles and wide register groups in the bench's
# workload run on the RTL, with the flops behind each gate counted in the
# synthesized netlist (not an own check: it explains power and judges nothing)
ACTIVITY_WORK ?= build/power_activity

.PHONY: power-activity

power-activity: scripts/power_activity.py scripts/workload_bench.py tests/power_activity_count.sv tests/icg_model.sv
	mkdir -p $(dir $(ACTIVITY_WORK))
	python3 scripts/power_activity.py --work $(ACTIVITY_WORK) --netlist $(NETLIST) \
	  2>&1 | tee $(ACTIVITY_WORK).log; exit $${PIPESTATUS[0]}

# Power of a whole sign-off run by unit, by group and by clock tree role
# (not an own check: it explains the power figure and judges nothing)
POWER_RUN ?= build/signoff/hornero_rans

.PHONY: power-breakdown

power-breakdown: scripts/power_cells.tcl scripts/power_breakdown.py
	CELLS_DB=$(BUILD)/6_final.odb CELLS_OUT=$(BUILD)/power_cells.tsv $(OPENROAD) scripts/power_cells.tcl \
	  > $(BUILD)/power_cells.log 2>&1 || { tail -20 $(BUILD)/power_cells.log; exit 1; }
	python3 scripts/power_breakdown.py --run $(POWER_RUN) --cells $(BUILD)/power_cells.tsv 2>&1 \
	  | tee build/power_breakdown.txt; exit $${PIPESTATUS[0]}

# Worst setup and hold slack at the SRAM input pins in each mode at SS and FF,
# on a sign-off run's own parasitics (not an own check: sign-off judges these
# pins with every other endpoint, and this only names their share)
SRAM_SDCS ?= constraints/func.sdc constraints/shift.sdc

.PHONY: sram-pins

sram-pins: scripts/sram_pin_slack.tcl
	mkdir -p $(CHECKS)
	rm -f $(CHECKS)/sram_pins.log
	for sdc in $(SRAM_SDCS); do for corner in slow fast; do \
	  spef=$(POWER_RUN)/parasitics/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	  SRAM_DB=$(BUILD)/6_final.odb SRAM_SPEF=$$spef SRAM_SDC=$$sdc SRAM_CORNER=$$corner \
	    $(OPENROAD) scripts/sram_pin_slack.tcl > $(CHECKS)/sram_pins_session.log 2>&1 \
	    || { tail -20 $(CHECKS)/sram_pins_session.log; exit 1; }; \
	  cat $(CHECKS)/sram_pins_session.log >> $(CHECKS)/sram_pins.log; \
	done; done
	grep "^sram_pins" $(CHECKS)/sram_pins.log

# Spare groups of the final database against the plan: every cell present,
# placed, tied and unloaded, and every register near a group
SPARES_DB ?= $(BUILD)/6_final.odb

.PHONY: spares-check spares-check-fails

spares-check: scripts/check_spares.tcl flow/scripts/spare_plan.tcl
	mkdir -p $(CHECKS)
	SPARES_DB=$(SPARES_DB) $(OPENROAD) scripts/check_spares.tcl 2>&1 | tee $(CHECKS)/spares_check.log

# The check must reject a database with one group removed and one input untied
spares-check-fails: scripts/check_spares.tcl scripts/spares_break.tcl
	mkdir -p $(CHECKS)
	SPARES_DB=$(SPARES_DB) BROKEN_DB=$(BUILD)/spares_broken.odb $(OPENROAD) scripts/spares_break.tcl \
	  > $(CHECKS)/spares_check_fails.log 2>&1
	if SPARES_DB=$(BUILD)/spares_broken.odb $(OPENROAD) scripts/check_spares.tcl >> $(CHECKS)/spares_check_fails.log 2>&1; then \
	  echo "check_spares passed a missing group"; exit 1; \
	fi
	grep "^FAIL spare_packer_04_inv_a is missing" $(CHECKS)/spares_check_fails.log
	grep "^FAIL spare_lane0_00_nand2_a/A is not tied" $(CHECKS)/spares_check_fails.log
	rm -f $(BUILD)/spares_broken.odb
	echo "check_spares rejects a missing group and an untied input"

# Scan shift through every chain of the stitched netlist under Icarus Verilog
SCAN_DB ?= $(firstword $(wildcard $(BUILD)/6_final.odb) $(BUILD)/cts_repair.odb)
SCAN_NETLIST ?=
SCAN_CHAINS ?= $(firstword $(wildcard $(BUILD)/scan_order.txt $(BUILD)/scan_chains.txt))
SCAN_WORK ?= build/scan_shift

.PHONY: scan-shift scan-shift-fails

# The database is no prerequisite, so that the check never starts a flow stage
scan-shift: scripts/scan_shift.py scripts/scan_shift_netlist.tcl tests/scan_shift_tb.v
	mkdir -p $(SCAN_WORK)
	python3 scripts/scan_shift.py $(if $(SCAN_NETLIST),--netlist $(SCAN_NETLIST),--database $(SCAN_DB)) \
	  $(if $(SCAN_CHAINS),--chains $(SCAN_CHAINS)) --work $(SCAN_WORK) 2>&1 | tee $(SCAN_WORK)/scan_shift.log

# The check must reject chains that differ by more than one register
scan-shift-fails: scripts/scan_shift.py tests/cases/scan/unbalanced_chains.v
	mkdir -p $(SCAN_WORK)_fails
	if python3 scripts/scan_shift.py --netlist tests/cases/scan/unbalanced_chains.v --work $(SCAN_WORK)_fails \
	  > $(SCAN_WORK)_fails/scan_shift.log 2>&1; then \
	  echo "scan-shift passed unbalanced chains"; exit 1; \
	fi
	grep -q "not balanced within one register" $(SCAN_WORK)_fails/scan_shift.log
	echo "scan-shift rejects chains that differ by more than one register"

# The whole sign-off: the flow to GDS and the views from whatever the build
# folder holds (nothing, in a clean checkout), every check of the sign-off
# command in both modes, the committed views against the built ones among
# them, then the project's own checks on the final database and netlist.
# Each own check runs even when an earlier one fails; the target fails if any
# of them, or the sign-off verdict, does.
SIGNOFF_OUT := build/signoff/hornero_rans

signoff: gds views
	$(SIGNOFF) 2>&1 | tee build/signoff.log || true; \
	verdict=$$(tail -1 build/signoff.log); \
	budget=0; $(MAKE) --no-print-directory ir-budget || budget=$$?; \
	own=0; $(MAKE) --no-print-directory own-checks || own=$$?; \
	echo "sign-off: $$verdict; budgeted IR exit $$budget; own checks exit $$own"; \
	case "$$verdict" in "SIGNOFF PASS"*) [ $$budget -eq 0 ] && [ $$own -eq 0 ];; *) exit 1;; esac

# Static IR drop of the same build with each SRAM's budget added to its
# workload power, and, as information, with each SRAM at its view's full rate
.PHONY: ir-budget ir-full-rate

ir-budget:
	mkdir -p build
	signoff run signoff/hornero_rans_budget.toml --only power,ir -j $(NUM_CORES) --out build/signoff/budget 2>&1 \
	  | tee build/ir_budget.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" build/ir_budget.log

ir-full-rate:
	mkdir -p build
	signoff run signoff/hornero_rans_full_rate.toml --only power,ir -j $(NUM_CORES) --out build/signoff/full_rate 2>&1 \
	  | tee build/ir_full_rate.log
	! grep -q "^SIGNOFF FAIL\|^SIGNOFF ERROR" build/ir_full_rate.log

OWN_CHECKS := check clock-check scan-shift four-state-final spares-check

own-checks:
	@failed=; for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$target CHECK_DB=$(BUILD)/6_final.odb CLOCK_DB=$(BUILD)/6_final.odb \
	    CLOCK_SPEF=$(BUILD)/eco_after.spef \
	    SCAN_DB=$(BUILD)/6_final.odb || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

# Four-state reset run of the final netlist, which scan-shift writes
.PHONY: four-state-final
four-state-final: scripts/four_state_reset.py tests/four_state_reset_tb.v
	test -f $(SCAN_WORK)/hornero_rans.v || { echo "no final netlist: run make scan-shift first"; exit 1; }
	mkdir -p $(CHECKS)
	python3 scripts/four_state_reset.py $(SCAN_WORK)/hornero_rans.v $(CHECKS)/four_state_final 2>&1 \
	  | tee $(CHECKS)/four_state_final.log
