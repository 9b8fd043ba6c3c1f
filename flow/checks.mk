FOUR_STATE := build/four_state
FOUR_STATE_FAULT := $(FOUR_STATE)/fault

.PHONY: four-state four-state-fault

# FOUR-STATE SIMULATION
four-state:
	scripts/four_state.sh . $(FOUR_STATE)/clean

# The patch removes the reset of the output valid flop, so the check must fail and name m_axis_tvalid.
four-state-fault:
	rm -rf $(FOUR_STATE_FAULT)
	mkdir -p $(FOUR_STATE_FAULT)
	cp -r rtl $(FOUR_STATE_FAULT)/rtl
	patch -s -p1 -d $(FOUR_STATE_FAULT) < tests/faults/four_state_tvalid_reset.patch
	@if scripts/four_state.sh $(FOUR_STATE_FAULT) $(FOUR_STATE_FAULT) > $(FOUR_STATE_FAULT)/check.log 2>&1; then \
	  cat $(FOUR_STATE_FAULT)/check.log; \
	  echo "four-state-fault: the check passed with the fault in place"; \
	  exit 1; \
	fi
	@cat $(FOUR_STATE_FAULT)/check.log
	@grep -q "m_axis_tvalid is" $(FOUR_STATE_FAULT)/run.log || \
	  { echo "four-state-fault: the check failed without naming m_axis_tvalid"; exit 1; }
	@echo "four-state-fault: the check failed on the fault, as it must"

# BENCH WITH ASSERTIONS
# The sign-off bench is built without the RTL's assertions; this build enables them for every run.
BENCH_ASSERTIONS := build/bench_assertions
BENCH_ASSERTIONS_FAULT := $(BENCH_ASSERTIONS)/fault

.PHONY: bench-assertions bench-assertions-fault

bench-assertions:
	scripts/bench_assertions.sh

# The patch cuts the lane's head delay, so the SRAM wrappers' single-access assertions must fire.
bench-assertions-fault:
	rm -rf $(BENCH_ASSERTIONS_FAULT)
	mkdir -p $(BENCH_ASSERTIONS_FAULT)
	cp -r rtl $(BENCH_ASSERTIONS_FAULT)/rtl
	patch -s -p1 -d $(BENCH_ASSERTIONS_FAULT) < tests/faults/short_head_delay.patch
	@if BENCH_ASSERTIONS_OUT=$(BENCH_ASSERTIONS_FAULT)/out BENCH_ASSERTIONS_RTL=$(BENCH_ASSERTIONS_FAULT)/rtl \
	  scripts/bench_assertions.sh > $(BENCH_ASSERTIONS_FAULT)/check.log 2>&1; then \
	  cat $(BENCH_ASSERTIONS_FAULT)/check.log; \
	  echo "bench-assertions-fault: the check passed with the fault in place"; \
	  exit 1; \
	fi
	@tail -3 $(BENCH_ASSERTIONS_FAULT)/check.log
	@grep -q "Assertion failed" $(BENCH_ASSERTIONS_FAULT)/out/run.*.log || \
	  { echo "bench-assertions-fault: the check failed without an assertion"; exit 1; }
	@echo "bench-assertions-fault: the check failed on the fault, as it must"

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	scripts/ci.sh

# PHYSICAL TARGETS
# Each check works on copies in its own folder under build/checks, so a flow run that rewrites the
# database, the site list or the netlist meanwhile cannot change them under it. The site list must come
# from the same run as the database.
CHECKS := build/checks
CHECK_DB ?= build/flow/5_place.odb
CHECK_SITES ?= build/flow/slice_sites.txt
CHECK_NETLIST ?= build/flow/5_place.v
CHECK_TREE_DB ?= build/flow/6_cts.odb
CHECK_SPEF ?=
CHECK_TIMEOUT := 900
CHECK_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -threads 1 -no_init -exit

.PHONY: scan-flush scan-flush-fault check-slices check-slices-fault check-vt check-vt-fault check-scan check-scan-fault
.PHONY: check-clocks check-clocks-fault check-m7-routes check-m7-routes-fault check-density check-density-fault

# Runs one OpenROAD check with its log kept, prints its findings and fails with it.
define openroad_check
	@$(2) $(CHECK_OPENROAD) $(1) > $(3) 2>&1; status=$$?; \
	grep -vE "^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO )" $(3); \
	exit $$status
endef

# Runs a check that must fail on a planted fault, and requires its log to name the fault.
define expect_failure
	@if $(1) > $(2) 2>&1; then \
	  cat $(2); \
	  echo "$(3): the check passed with the fault in place"; \
	  exit 1; \
	fi
	@grep -vE "^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO )" $(2) | tail -12
	@grep -qE -- $(4) $(2) || { echo "$(3): the check failed without the expected finding, see $(2)"; exit 1; }
	@echo "$(3): the check failed on the fault, as it must"
endef

# SCAN SHIFT
scan-flush:
	scripts/scan_flush.sh $(CHECK_NETLIST) $(CHECKS)/scan_flush

# The first clock gate's test enable is tied low, which the chain trace cannot see: the flush must
# fail on the chains through that gate's flops.
scan-flush-fault:
	rm -rf $(CHECKS)/scan_flush_fault
	mkdir -p $(CHECKS)/scan_flush_fault
	tclsh tests/faults/scan_gate_held.tcl $(CHECK_NETLIST) $(CHECKS)/scan_flush_fault/netlist.v
	$(call expect_failure,scripts/scan_flush.sh $(CHECKS)/scan_flush_fault/netlist.v $(CHECKS)/scan_flush_fault/run,\
	  $(CHECKS)/scan_flush_fault/check.log,scan-flush-fault,"^scan_flush: chain +[0-9]+ .* FAIL$$")

# SLICE PLACEMENT
check-slices:
	rm -rf $(CHECKS)/slices
	mkdir -p $(CHECKS)/slices
	cp $(CHECK_DB) $(CHECKS)/slices/design.odb
	cp $(CHECK_SITES) $(CHECKS)/slices/slice_sites.txt
	$(call openroad_check,scripts/check_slices.tcl,CHECK_DB=$(CHECKS)/slices/design.odb \
	  CHECK_SITES=$(CHECKS)/slices/slice_sites.txt,$(CHECKS)/slices/check.log)

# One lane register moved 1.188 um from its site, then a site list with a line that cannot be read.
check-slices-fault:
	rm -rf $(CHECKS)/slices_fault
	mkdir -p $(CHECKS)/slices_fault
	cp $(CHECK_DB) $(CHECKS)/slices_fault/design.odb
	cp $(CHECK_SITES) $(CHECKS)/slices_fault/slice_sites.txt
	FAULT_SOURCE=$(CHECKS)/slices_fault/design.odb FAULT_TARGET=$(CHECKS)/slices_fault/moved.odb \
	  FAULT_SITES=$(CHECKS)/slices_fault/slice_sites.txt $(CHECK_OPENROAD) tests/faults/slice_moved_register.tcl \
	  > $(CHECKS)/slices_fault/plant.log 2>&1 || { cat $(CHECKS)/slices_fault/plant.log; exit 1; }
	@grep "^slice fault" $(CHECKS)/slices_fault/plant.log
	$(call expect_failure,CHECK_DB=$(CHECKS)/slices_fault/moved.odb CHECK_SITES=$(CHECKS)/slices_fault/slice_sites.txt \
	  $(CHECK_OPENROAD) scripts/check_slices.tcl,$(CHECKS)/slices_fault/moved.log,check-slices-fault,"is 1.188 um from its site")
	{ head -1 $(CHECKS)/slices_fault/slice_sites.txt; echo "u_lane.unreadable 12.0"; } > $(CHECKS)/slices_fault/broken_sites.txt
	$(call expect_failure,CHECK_DB=$(CHECKS)/slices_fault/design.odb CHECK_SITES=$(CHECKS)/slices_fault/broken_sites.txt \
	  $(CHECK_OPENROAD) scripts/check_slices.tcl,$(CHECKS)/slices_fault/broken.log,check-slices-fault,"line 2 cannot be read")

# THRESHOLD VOLTAGE MIX
check-vt:
	rm -rf $(CHECKS)/vt
	mkdir -p $(CHECKS)/vt
	cp $(CHECK_DB) $(CHECKS)/vt/design.odb
	$(call openroad_check,scripts/check_vt_share.tcl,CHECK_DB=$(CHECKS)/vt/design.odb,$(CHECKS)/vt/check.log)

# LVT cells swapped to SLVT until SLVT is 26% of the cells.
check-vt-fault:
	rm -rf $(CHECKS)/vt_fault
	mkdir -p $(CHECKS)/vt_fault
	cp $(CHECK_DB) $(CHECKS)/vt_fault/design.odb
	FAULT_SOURCE=$(CHECKS)/vt_fault/design.odb FAULT_TARGET=$(CHECKS)/vt_fault/swapped.odb \
	  $(CHECK_OPENROAD) tests/faults/vt_slvt_swap.tcl > $(CHECKS)/vt_fault/plant.log 2>&1 \
	  || { cat $(CHECKS)/vt_fault/plant.log; exit 1; }
	@grep "^Vt fault" $(CHECKS)/vt_fault/plant.log
	$(call expect_failure,CHECK_DB=$(CHECKS)/vt_fault/swapped.odb $(CHECK_OPENROAD) scripts/check_vt_share.tcl,\
	  $(CHECKS)/vt_fault/check.log,check-vt-fault,"FAIL SLVT is 2[6-9]")

# SCAN CHAINS
check-scan:
	rm -rf $(CHECKS)/scan
	mkdir -p $(CHECKS)/scan
	cp $(CHECK_DB) $(CHECKS)/scan/design.odb
	$(call openroad_check,scripts/check_scan.tcl,CHECK_DB=$(CHECKS)/scan/design.odb,$(CHECKS)/scan/check.log)

# A clk_core flop and a clk_cfg flop trade places between chains 0 and 15.
check-scan-fault:
	rm -rf $(CHECKS)/scan_fault
	mkdir -p $(CHECKS)/scan_fault
	cp $(CHECK_DB) $(CHECKS)/scan_fault/design.odb
	FAULT_SOURCE=$(CHECKS)/scan_fault/design.odb FAULT_TARGET=$(CHECKS)/scan_fault/mixed.odb \
	  $(CHECK_OPENROAD) tests/faults/scan_mixed_domain.tcl > $(CHECKS)/scan_fault/plant.log 2>&1 \
	  || { cat $(CHECKS)/scan_fault/plant.log; exit 1; }
	@grep "^scan fault" $(CHECKS)/scan_fault/plant.log
	$(call expect_failure,CHECK_DB=$(CHECKS)/scan_fault/mixed.odb $(CHECK_OPENROAD) scripts/check_scan.tcl,\
	  $(CHECKS)/scan_fault/check.log,check-scan-fault,"chain (0|15) mixes or lacks clock domains")

# CLOCK TREES
# Any database from the clock tree stage on, timed on the flow's parasitic estimate, or on CHECK_SPEF
# where it names the final database's parasitics.
check-clocks:
	rm -rf $(CHECKS)/clocks
	mkdir -p $(CHECKS)/clocks
	cp $(CHECK_TREE_DB) $(CHECKS)/clocks/design.odb
	$(if $(CHECK_SPEF),cp $(CHECK_SPEF) $(CHECKS)/clocks/design.spef)
	$(call openroad_check,scripts/check_clocks.tcl,CHECK_DB=$(CHECKS)/clocks/design.odb BACKEND_DIR=$(CHECKS)/clocks \
	  $(if $(CHECK_SPEF),CHECK_SPEF=$(CHECKS)/clocks/design.spef),$(CHECKS)/clocks/check.log)

# One buffer of clk_cfg's root chain taken out, which moves its mean insertion delay by a whole buffer,
# then the placed database, which has no tree. Both are timed on the estimate.
check-clocks-fault:
	rm -rf $(CHECKS)/clocks_fault
	mkdir -p $(CHECKS)/clocks_fault
	cp $(CHECK_TREE_DB) $(CHECKS)/clocks_fault/design.odb
	FAULT_SOURCE=$(CHECKS)/clocks_fault/design.odb FAULT_TARGET=$(CHECKS)/clocks_fault/short_chain.odb \
	  $(CHECK_OPENROAD) tests/faults/clock_cfg_root_buffer.tcl > $(CHECKS)/clocks_fault/plant.log 2>&1 \
	  || { cat $(CHECKS)/clocks_fault/plant.log; exit 1; }
	@grep "^clock fault" $(CHECKS)/clocks_fault/plant.log
	$(call expect_failure,CHECK_DB=$(CHECKS)/clocks_fault/short_chain.odb BACKEND_DIR=$(CHECKS)/clocks_fault \
	  $(CHECK_OPENROAD) scripts/check_clocks.tcl,$(CHECKS)/clocks_fault/check.log,check-clocks-fault,\
	  "clk_cfg mean insertion at ss is -[0-9.]+ ps from clk_core's")
	cp $(PLACED_DB) $(CHECKS)/clocks_fault/placed.odb
	$(call expect_failure,CHECK_DB=$(CHECKS)/clocks_fault/placed.odb BACKEND_DIR=$(CHECKS)/clocks_fault \
	  $(CHECK_OPENROAD) scripts/check_clocks.tcl,$(CHECKS)/clocks_fault/placed.log,check-clocks-fault,\
	  "clk_core has no built tree")

# CELL DENSITY
# Any database from the clock tree stage on, after the tree and hold repair.
check-density:
	rm -rf $(CHECKS)/density
	mkdir -p $(CHECKS)/density
	cp $(CHECK_TREE_DB) $(CHECKS)/density/design.odb
	$(call openroad_check,scripts/check_density.tcl,CHECK_DB=$(CHECKS)/density/design.odb,$(CHECKS)/density/check.log)

# Free cells with 2,000 um2 of area stacked into one square at the core's centre.
check-density-fault:
	rm -rf $(CHECKS)/density_fault
	mkdir -p $(CHECKS)/density_fault
	cp $(CHECK_TREE_DB) $(CHECKS)/density_fault/design.odb
	FAULT_SOURCE=$(CHECKS)/density_fault/design.odb FAULT_TARGET=$(CHECKS)/density_fault/piled.odb \
	  $(CHECK_OPENROAD) tests/faults/density_pile.tcl > $(CHECKS)/density_fault/plant.log 2>&1 \
	  || { cat $(CHECKS)/density_fault/plant.log; exit 1; }
	@grep "^density fault" $(CHECKS)/density_fault/plant.log
	$(call expect_failure,CHECK_DB=$(CHECKS)/density_fault/piled.odb $(CHECK_OPENROAD) scripts/check_density.tcl,\
	  $(CHECKS)/density_fault/check.log,check-density-fault,"FAIL [0-9]+ squares above 65%")

# M7 RESERVATION IN THE ROUTING
check-m7-routes:
	rm -rf $(CHECKS)/m7_routes
	mkdir -p $(CHECKS)/m7_routes
	cp $(CHECK_DB) $(CHECKS)/m7_routes/design.odb
	$(call openroad_check,scripts/check_m7_routes.tcl,CHECK_DB=$(CHECKS)/m7_routes/design.odb,$(CHECKS)/m7_routes/check.log)

# A signal wire on the middle track of bundle 11 and a signal net's special wire on the first track of
# bundle 3: the check must name both.
check-m7-routes-fault:
	rm -rf $(CHECKS)/m7_routes_fault
	mkdir -p $(CHECKS)/m7_routes_fault
	cp $(CHECK_DB) $(CHECKS)/m7_routes_fault/design.odb
	FAULT_SOURCE=$(CHECKS)/m7_routes_fault/design.odb FAULT_TARGET=$(CHECKS)/m7_routes_fault/wired.odb \
	  $(CHECK_OPENROAD) tests/faults/m7_wire_in_bundle.tcl > $(CHECKS)/m7_routes_fault/plant.log 2>&1 \
	  || { cat $(CHECKS)/m7_routes_fault/plant.log; exit 1; }
	@grep "^M7 fault" $(CHECKS)/m7_routes_fault/plant.log
	$(call expect_failure,CHECK_DB=$(CHECKS)/m7_routes_fault/wired.odb $(CHECK_OPENROAD) scripts/check_m7_routes.tcl,\
	  $(CHECKS)/m7_routes_fault/check.log,check-m7-routes-fault,"signal net s_axis_tvalid has a wire on M7 in bundle 11")
	@grep -q "signal net m_axis_tvalid has a special wire on M7 in bundle 3" $(CHECKS)/m7_routes_fault/check.log || \
	  { echo "check-m7-routes-fault: the check did not name the special wire"; exit 1; }

# HAND-OFF VIEWS
# The views are read back from a copy: ports, pins and bundles from the abstract, both timing models
# against the netlist, and the models' port arcs against the block timed on its own SPEF. Two corners
# of the whole block on one thread take longer than the other checks.
VIEWS_OPENROAD := timeout 2700 openroad -threads 1 -no_init -exit

.PHONY: check-views check-views-fault

check-views:
	rm -rf $(CHECKS)/views
	mkdir -p $(CHECKS)/views
	cp -r $(VIEWS) $(CHECKS)/views/views
	@CHECK_VIEWS=$(CHECKS)/views/views CHECK_WORK=$(CHECKS)/views $(VIEWS_OPENROAD) scripts/check_views.tcl \
	  > $(CHECKS)/views/check.log 2>&1; status=$$?; \
	grep -vE "^(OpenROAD |Features included|This program is licensed|Components of this program|\[INFO )" \
	  $(CHECKS)/views/check.log; \
	exit $$status

# tests/cases/views_faults.sed moves s_axis_tvalid to the south edge and puts an M7 obstruction in
# bundle 3 of the abstract, and the shift-mode SDC is taken away: the check must name all three.
check-views-fault:
	rm -rf $(CHECKS)/views_fault
	mkdir -p $(CHECKS)/views_fault
	cp -r $(VIEWS) $(CHECKS)/views_fault/views
	sed -f tests/cases/views_faults.sed $(VIEWS)/uleq.lef > $(CHECKS)/views_fault/views/uleq.lef
	rm $(CHECKS)/views_fault/views/uleq_shift.sdc
	$(call expect_failure,CHECK_VIEWS=$(CHECKS)/views_fault/views CHECK_WORK=$(CHECKS)/views_fault \
	  $(VIEWS_OPENROAD) scripts/check_views.tcl,\
	  $(CHECKS)/views_fault/check.log,check-views-fault,"LEF pin s_axis_tvalid is on the south edge")
	@grep -q "LEF obstruction on M7 in bundle 3" $(CHECKS)/views_fault/check.log || \
	  { echo "check-views-fault: the check did not name the M7 obstruction"; exit 1; }
	@grep -q "uleq_shift.sdc is missing" $(CHECKS)/views_fault/check.log || \
	  { echo "check-views-fault: the check did not name the missing SDC"; exit 1; }
