export FLOW_HOME ?= /opt/orfs/flow

BUILD := build/flow
LOGS := $(BUILD)/logs
THREADS := 8
OPENROAD := openroad -threads $(THREADS) -no_init -exit
YOSYS := yosys

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_SETTINGS := flow/settings_synth.tcl flow/libraries.tcl
SETTINGS := $(SYNTH_SETTINGS) flow/settings.tcl
COMMON := $(SETTINGS) flow/common.tcl
FLOW_SDC := constraints/uleq_flow.sdc constraints/clocks.tcl constraints/ports_stream.tcl \
	constraints/ports_axil.tcl constraints/ports_scan.tcl /opt/signoff/sdc.tcl

SYNTH_INPUTS := $(RTL) $(SYNTH_SETTINGS) flow/synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v $(COMMON) $(FLOW_SDC) flow/floorplan.tcl flow/macros.tcl \
	flow/reserve_m7.tcl flow/pins.tcl flow/power.tcl
SCAN_INPUTS := $(BUILD)/2_floorplan.odb $(COMMON) flow/scan_replace.tcl
SLICES_INPUTS := $(BUILD)/3_scan.odb $(COMMON) flow/slices.tcl flow/slice_rules.tcl
PLACE_INPUTS := $(BUILD)/4_slices.odb $(COMMON) $(FLOW_SDC) flow/place.tcl flow/scan_stitch.tcl
CHECK_INPUTS := $(BUILD)/5_place.odb $(SETTINGS) scripts/check_floorplan.tcl signoff/uleq.limits.toml \
	tests/cases/floorplan_faults.tcl

.PHONY: all flow synth floorplan scan slices place check-floorplan clean FORCE
all: flow

flow: place

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/3_scan.odb
slices: $(BUILD)/4_slices.odb
place: $(BUILD)/5_place.odb

# STAGE STAMPS
# A stage is redone when the content of its inputs changes: each stamp holds their hashes and is
# rewritten only when those differ, so file dates alone never trigger a stage.
define stamp
$(BUILD)/$(1).hash: $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $(BUILD)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS)))
$(eval $(call stamp,scan,$(SCAN_INPUTS)))
$(eval $(call stamp,slices,$(SLICES_INPUTS)))
$(eval $(call stamp,place,$(PLACE_INPUTS)))
$(eval $(call stamp,check,$(CHECK_INPUTS)))

# Runs one stage, keeps its log and adds its wall time and peak resident memory to the runtime report.
# The command runs under env, so it must be one simple command with any variables set in front of it.
define run_stage
	@mkdir -p $(LOGS) $(BUILD)/reports
	@echo "$(1): started"
	@/usr/bin/time -o $(LOGS)/$(1).time -f "%e %M" env $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(LOGS)/$(1).log; exit 1; }; \
	awk '{ printf "$(1) %d s %d MB\n", $$1 + 0.5, $$2 / 1024 + 0.5 }' $(LOGS)/$(1).time >> $(BUILD)/reports/runtime.txt
	@tail -3 $(LOGS)/$(1).log
endef

# STAGES
$(BUILD)/1_synth.v: $(BUILD)/synth.hash
	$(call run_stage,1_synth,$(YOSYS) -c flow/synth.tcl)

$(BUILD)/2_floorplan.odb: $(BUILD)/floorplan.hash
	$(call run_stage,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(BUILD)/3_scan.odb: $(BUILD)/scan.hash
	$(call run_stage,3_scan,$(OPENROAD) flow/scan_replace.tcl)

$(BUILD)/4_slices.odb: $(BUILD)/slices.hash
	$(call run_stage,4_slices,$(OPENROAD) flow/slices.tcl)

$(BUILD)/5_place.odb: $(BUILD)/place.hash
	$(call run_stage,5_place,$(OPENROAD) flow/place.tcl)

# FLOORPLAN CHECK
# The placed database must pass, and each planted fault must make the check fail.
check-floorplan: $(BUILD)/check.ok

$(BUILD)/check.ok: $(BUILD)/check.hash
	$(call run_stage,check_floorplan,$(OPENROAD) scripts/check_floorplan.tcl)
	$(call run_stage,check_floorplan_faults,$(OPENROAD) tests/cases/floorplan_faults.tcl)
	@touch $@

clean:
	rm -rf $(BUILD)

include flow/checks.mk
include flow/backend.mk
