BACKEND ?= $(BUILD)
PLACED_DB ?= $(BUILD)/5_place.odb
SLICE_SITES ?= $(BUILD)/slice_sites.txt
VIEWS ?= build/views
FLOW_SDC_FILE ?= constraints/uleq_flow.sdc
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

BACKEND_TCL := $(COMMON) flow/settings_backend.tcl flow/backend.tcl $(FLOW_SDC_FILE)
BACKEND_ENV := BACKEND_DIR=$(BACKEND) PLACED_DB=$(PLACED_DB) FLOW_SDC_FILE=$(FLOW_SDC_FILE)
MODE_SDC := constraints/uleq_func.sdc constraints/uleq_shift.sdc

CTS_INPUTS := $(PLACED_DB) $(BACKEND_TCL) $(FLOW_SDC) flow/cts.tcl flow/scan_restitch.tcl
GRT_INPUTS := $(BACKEND)/6_cts.odb $(BACKEND_TCL) $(FLOW_SDC) flow/global_route.tcl
ROUTE_INPUTS := $(BACKEND)/7_grt.odb $(BACKEND)/route_iterations.txt $(BACKEND_TCL) flow/detail_route.tcl
ECO_INPUTS := $(BACKEND)/8_route.odb $(BACKEND)/route_iterations.txt $(BACKEND_TCL) $(FLOW_SDC) flow/settings_eco.tcl \
	flow/eco.tcl flow/eco_route.tcl \
	$(SLICE_SITES) scripts/check_slices.tcl scripts/check_m7_routes.tcl
ECO2_INPUTS := $(BACKEND)/8_eco.odb $(BACKEND)/route_iterations.txt $(BACKEND_TCL) $(FLOW_SDC) flow/settings_eco.tcl \
	flow/eco.tcl flow/eco_route.tcl \
	$(SLICE_SITES) scripts/check_slices.tcl scripts/check_m7_routes.tcl
FINAL_INPUTS := $(BACKEND)/8_eco2.odb $(BACKEND_TCL) $(FLOW_SDC) $(MODE_SDC) flow/final.tcl

# GDS STREAM
# The platform's layout technology names its LEF files relative to the DEF, so a run-time copy names
# them by their full paths; otherwise the stream loses its vias with only a warning. The SRAM has no
# layout and stays an empty cell.
STREAM_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
STREAM_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
STREAM_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_SCRIPT := $(FLOW_HOME)/util/def2stream.py
GDS_INPUTS := $(BACKEND)/9_final.def $(STREAM_LEFS) $(STREAM_CELLS) $(STREAM_TECH) $(STREAM_SCRIPT)

VIEWS_INPUTS := $(BACKEND)/9_final.odb $(BACKEND)/9_final.spef $(BACKEND)/9_final.gds $(BACKEND_TCL) \
	$(BACKEND)/route_iterations.txt \
	$(FLOW_SDC) $(MODE_SDC) flow/views.tcl flow/slices.tcl flow/slice_rules.tcl $(SLICE_SITES)

.PHONY: cts grt route eco eco2 final gds views signoff
cts: $(BACKEND)/6_cts.odb
grt: $(BACKEND)/7_grt.odb
route: $(BACKEND)/8_route.odb
eco: $(BACKEND)/8_eco.odb
eco2: $(BACKEND)/8_eco2.odb
final: $(BACKEND)/9_final.odb $(BACKEND)/9_final.gds
gds: $(BACKEND)/9_final.gds
views: $(VIEWS)/views.done

# STAMPS
define backend_stamp
$(BACKEND)/$(1).hash: $(filter $(BUILD)/% $(BACKEND)/%,$(2)) FORCE
	@mkdir -p $(BACKEND)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call backend_stamp,cts,$(CTS_INPUTS)))
$(eval $(call backend_stamp,grt,$(GRT_INPUTS)))
$(eval $(call backend_stamp,route,$(ROUTE_INPUTS)))
# The pass limit is part of the route stage's inputs, so a run with another limit routes again.
ROUTE_ITERATIONS ?= 64
$(BACKEND)/route_iterations.txt: FORCE
	@mkdir -p $(BACKEND)
	@echo "ROUTE_ITERATIONS=$(ROUTE_ITERATIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
$(eval $(call backend_stamp,eco,$(ECO_INPUTS)))
$(eval $(call backend_stamp,eco2,$(ECO2_INPUTS)))
$(eval $(call backend_stamp,final,$(FINAL_INPUTS)))
$(eval $(call backend_stamp,gds,$(GDS_INPUTS)))
$(eval $(call backend_stamp,views,$(VIEWS_INPUTS)))

# Like run_stage, the command runs under env and must be one simple command.
define backend_stage
	@mkdir -p $(BACKEND)/logs $(BACKEND)/reports
	@echo "$(1): started"
	@/usr/bin/time -o $(BACKEND)/logs/$(1).time -f "%e %M" env $(2) > $(BACKEND)/logs/$(1).log 2>&1 \
	  || { tail -30 $(BACKEND)/logs/$(1).log; exit 1; }; \
	awk '{ printf "$(1) %d s %d MB\n", $$1 + 0.5, $$2 / 1024 + 0.5 }' $(BACKEND)/logs/$(1).time \
	  >> $(BACKEND)/reports/runtime.txt
	@tail -3 $(BACKEND)/logs/$(1).log
endef

# STAGES
$(BACKEND)/6_cts.odb: $(BACKEND)/cts.hash
	$(call backend_stage,6_cts,$(BACKEND_ENV) $(OPENROAD) flow/cts.tcl)

$(BACKEND)/7_grt.odb: $(BACKEND)/grt.hash
	$(call backend_stage,7_grt,$(BACKEND_ENV) $(OPENROAD) flow/global_route.tcl)

$(BACKEND)/8_route.odb: $(BACKEND)/route.hash
	$(call backend_stage,8_route,$(BACKEND_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/detail_route.tcl)

# The ECO extracts the routed database in a session of its own, repairs in a second one and routes the
# changed nets in a third. A database with a slice register off its site or a wire in an M7 bundle is
# set aside as 8_eco_failed.odb, and the stage fails.
$(BACKEND)/8_eco.odb: $(BACKEND)/eco.hash
	$(call backend_stage,8_eco_extract,$(BACKEND_ENV) ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call backend_stage,8_eco_repair,$(BACKEND_ENV) $(OPENROAD) flow/eco.tcl)
	$(call backend_stage,8_eco,$(BACKEND_ENV) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/eco_route.tcl)
	@$(MAKE) --no-print-directory -k check-slices check-m7-routes CHECK_DB=$@ CHECK_SITES=$(SLICE_SITES) \
	  CHECKS=$(BACKEND)/checks/8_eco || { mv $@ $(BACKEND)/8_eco_failed.odb; exit 1; }

# The second ECO round repairs the first round's routed database on the SPEF that its route session
# extracted, and routes what it changes (flow/settings_eco.tcl, ROUNDS).
$(BACKEND)/8_eco2.odb: $(BACKEND)/eco2.hash
	$(call backend_stage,8_eco2_repair,$(BACKEND_ENV) ECO_ROUND=2 $(OPENROAD) flow/eco.tcl)
	$(call backend_stage,8_eco2,$(BACKEND_ENV) ECO_ROUND=2 ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(OPENROAD) flow/eco_route.tcl)
	@$(MAKE) --no-print-directory -k check-slices check-m7-routes CHECK_DB=$@ CHECK_SITES=$(SLICE_SITES) \
	  CHECKS=$(BACKEND)/checks/8_eco2 || { mv $@ $(BACKEND)/8_eco2_failed.odb; exit 1; }

$(BACKEND)/9_final.odb $(BACKEND)/9_final.def $(BACKEND)/9_final.v $(BACKEND)/9_final.spef &: $(BACKEND)/final.hash
	$(call backend_stage,9_final,$(BACKEND_ENV) $(OPENROAD) flow/final.tcl)

$(BACKEND)/9_final.gds: $(BACKEND)/gds.hash
	@sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(STREAM_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $(STREAM_TECH) > $(BACKEND)/stream.lyt
	$(call backend_stage,9_gds,GDS_ALLOW_EMPTY='fakeram_.*' $(KLAYOUT) -zz -rd design_name=uleq \
	  -rd in_def=$(BACKEND)/9_final.def -rd in_files="$(STREAM_CELLS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(BACKEND)/stream.lyt -rd layer_map="" -r $(STREAM_SCRIPT))

# VIEWS
# Each timing model and each mode's constraints come from a session of their own.
VIEW_ENV := $(BACKEND_ENV) VIEWS_DIR=$(VIEWS)

$(VIEWS)/views.done: $(BACKEND)/views.hash
	@mkdir -p $(VIEWS)
	$(call backend_stage,views_abstract,$(VIEW_ENV) VIEW=abstract $(OPENROAD) flow/views.tcl)
	$(call backend_stage,views_ss,$(VIEW_ENV) VIEW=liberty VIEW_CORNER=ss $(OPENROAD) flow/views.tcl)
	$(call backend_stage,views_ff,$(VIEW_ENV) VIEW=liberty VIEW_CORNER=ff $(OPENROAD) flow/views.tcl)
	$(call backend_stage,views_func,$(VIEW_ENV) VIEW=sdc VIEW_MODE=func $(OPENROAD) flow/views.tcl)
	$(call backend_stage,views_shift,$(VIEW_ENV) VIEW=sdc VIEW_MODE=shift $(OPENROAD) flow/views.tcl)
	cp $(BACKEND)/9_final.gds $(VIEWS)/uleq.gds
	cp $(BACKEND)/9_final.v $(VIEWS)/uleq.v
	cp $(BACKEND)/9_final.spef $(VIEWS)/uleq.spef
	cp flow/slices.tcl flow/slice_rules.tcl $(SLICE_SITES) $(VIEWS)/
	@touch $@

# SIGN-OFF
# Every check runs even after one fails, and the target fails if any did. The physical checks hold
# the final database and netlist.
SIGNOFF_CHECKS := check-floorplan four-state four-state-fault bench-assertions bench-assertions-fault
FINAL_CHECKS := scan-flush check-slices check-vt check-scan check-clocks check-m7-routes check-views

signoff: views
	@rm -f $(BACKEND)/signoff.failed
	signoff run signoff/uleq.toml || touch $(BACKEND)/signoff.failed
	$(MAKE) -k $(SIGNOFF_CHECKS) || touch $(BACKEND)/signoff.failed
	$(MAKE) -k $(FINAL_CHECKS) CHECK_DB=$(BACKEND)/9_final.odb CHECK_NETLIST=$(BACKEND)/9_final.v \
	  CHECK_TREE_DB=$(BACKEND)/9_final.odb CHECK_SPEF=$(BACKEND)/9_final.spef \
	  CHECK_SITES=$(SLICE_SITES) || touch $(BACKEND)/signoff.failed
	@test ! -e $(BACKEND)/signoff.failed
