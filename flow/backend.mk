# Scan stitching, clock tree, routing, finishing and hand-off views

ROUTE_THREADS ?= 8
ROUTE_WNS_LIMIT ?= -50
RUN ?=
VIEW_DIR := $(BUILD_DIR)/views
BACKEND_SCRIPTS := flow/report.tcl flow/record.tcl $(FLOW_SETUP)
LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
IMAGE_LEFS := $(LEF_DIR)/asap7_tech_1x_201209.lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF_DIR)/fakeram_256x64.lef

export ROUTE_WNS_LIMIT RUN

# One OpenROAD session a stage: $(1) script, $(2) threads, $(3) log name, $(4) settings.
# Each stage's time goes to stage_times.txt.
define run_stage
	@start=$$(date +%s); \
	THREADS=$(2) $(4) openroad -no_init -exit $(1) > $(BUILD_DIR)/$(3).log 2>&1 || \
	  { grep -E "^(Error|\[ERROR)" $(BUILD_DIR)/$(3).log; tail -n 20 $(BUILD_DIR)/$(3).log; exit 1; }; \
	echo "$(3) $$(( $$(date +%s) - $$start )) s" | tee -a $(BUILD_DIR)/stage_times.txt
endef

.PHONY: stitch cts global_route route eco finish views

stitch: $(BUILD_DIR)/stitch.odb
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
route: $(BUILD_DIR)/route.odb
eco: $(BUILD_DIR)/eco.odb
finish: $(BUILD_DIR)/final.gds
views: $(foreach corner,slow typical fast,$(VIEW_DIR)/zealand_cde_$(corner).lib) \
  $(VIEW_DIR)/zealand_cde_func.sdc $(VIEW_DIR)/zealand_cde_shift.sdc

$(BUILD_DIR)/stitch.odb: $(call stamp,flow/scan_stitch.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)) $(BUILD_DIR)/spares.odb
	$(call run_stage,flow/scan_stitch.tcl,$(THREADS),stitch)
	grep -E "^Scan chain" $(BUILD_DIR)/stitch.log

$(BUILD_DIR)/cts.odb: $(call stamp,flow/cts.tcl flow/clock_report.tcl flow/bank_gates.tcl flow/spare_check.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)) $(BUILD_DIR)/stitch.odb
	$(call run_stage,flow/cts.tcl,$(THREADS),cts)
	grep -E "^(Clock|Run record)" $(BUILD_DIR)/cts.log

$(BUILD_DIR)/global_route.odb: $(call stamp,flow/global_route.tcl flow/shift_hold.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)) $(BUILD_DIR)/cts.odb
	$(call run_stage,flow/global_route.tcl,$(ROUTE_THREADS),global_route)
	grep -E "^Run record" $(BUILD_DIR)/global_route.log

$(BUILD_DIR)/route.odb: $(call stamp,flow/route.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)) $(BUILD_DIR)/global_route.odb
	$(call run_stage,flow/route.tcl,$(ROUTE_THREADS),route)
	grep -E "^(Detailed route|Run record)" $(BUILD_DIR)/route.log

# Timing repair on the extracted routed database in two rounds, with the repaired nets routed again
$(BUILD_DIR)/eco.odb: $(call stamp,flow/eco.tcl flow/shift_hold.tcl flow/bank_gates.tcl flow/spare_check.tcl $(BACKEND_SCRIPTS) $(SDC_FILES)) $(BUILD_DIR)/route.odb
	$(call run_stage,flow/eco.tcl,$(ROUTE_THREADS),eco_1,ECO_ROUND=1)
	$(call run_stage,flow/eco.tcl,$(ROUTE_THREADS),eco,ECO_ROUND=2)
	grep -h -E "^(ECO|Run record)" $(BUILD_DIR)/eco_1.log $(BUILD_DIR)/eco.log

$(BUILD_DIR)/final.gds: $(call stamp,flow/finish.tcl flow/layout_image.py flow/spare_check.tcl $(FLOW_SETUP)) $(BUILD_DIR)/eco.odb
	$(call run_stage,flow/finish.tcl,$(THREADS),finish)
	klayout -b -r flow/layout_image.py -rd def=$(BUILD_DIR)/final.def -rd lefs="$(IMAGE_LEFS)" \
	  -rd image=runs/final.png > $(BUILD_DIR)/final_image.log 2>&1 || { tail -n 20 $(BUILD_DIR)/final_image.log; exit 1; }

# Timing views by corner, each with its early view of the clock-to-output arcs (zealand_cde_CORNER_early.lib);
# constraints by mode; the func session also writes the LEF and the netlist.
$(VIEW_DIR)/zealand_cde_%.lib: $(call stamp,flow/views.tcl flow/clock_report.tcl $(FLOW_SETUP) $(SDC_FILES)) $(BUILD_DIR)/final.gds
	$(call run_stage,flow/views.tcl,$(THREADS),views_$*,VIEW=$*)
	grep -E "^Clock tree" $(BUILD_DIR)/views_$*.log

$(VIEW_DIR)/zealand_cde_%.sdc: $(call stamp,flow/views.tcl $(FLOW_SETUP) $(SDC_FILES)) $(BUILD_DIR)/final.gds
	$(call run_stage,flow/views.tcl,$(THREADS),views_$*,VIEW=$*)

# Committed text views and the read-back of the hand-off views

RELEASE_DIR ?= views
RELEASE_VIEWS := zealand_cde.lef $(foreach corner,slow typical fast,zealand_cde_$(corner).lib zealand_cde_$(corner)_early.lib) \
  zealand_cde_func.sdc zealand_cde_shift.sdc
BAD_VIEWS := $(BUILD_DIR)/readback_bad

.PHONY: release-views readback readback-bad

# The netlist, the SPEF and the GDS stay in the build folder.
release-views: views
	mkdir -p $(RELEASE_DIR)
	cp $(addprefix $(VIEW_DIR)/,$(RELEASE_VIEWS)) $(RELEASE_DIR)/

readback: views
	scripts/readback $(VIEW_DIR) $(BUILD_DIR)/readback

# The read-back on three damaged copies of the views: the slow Liberty without
# smp_last, the LEF with smp_valid moved to the west edge, and a slow early
# view that carries the late arcs. Each must be rejected by the check that
# sees the damage, and the target then fails.
readback-bad: views
	rm -rf $(BAD_VIEWS)
	for copy in missing_port moved_pin late_only; do \
	  mkdir -p $(BAD_VIEWS)/$$copy; \
	  for view in $(abspath $(VIEW_DIR))/*; do ln -s $$view $(BAD_VIEWS)/$$copy/; done; \
	done
	rm $(BAD_VIEWS)/missing_port/zealand_cde_slow.lib $(BAD_VIEWS)/moved_pin/zealand_cde.lef \
	  $(BAD_VIEWS)/late_only/zealand_cde_slow_early.lib
	sed '/^    pin("smp_last") {/,/^    }/d' $(VIEW_DIR)/zealand_cde_slow.lib > $(BAD_VIEWS)/missing_port/zealand_cde_slow.lib
	sed -E '/^  PIN smp_valid$$/,/^  END smp_valid$$/s/RECT +[0-9.]+ +([0-9.]+) +[0-9.]+ +([0-9.]+)/RECT  0 \1 0.084 \2/' \
	  $(VIEW_DIR)/zealand_cde.lef > $(BAD_VIEWS)/moved_pin/zealand_cde.lef
	sed -E 's/^library *\( *zealand_cde_slow *\)/library (zealand_cde_slow_early)/' \
	  $(VIEW_DIR)/zealand_cde_slow.lib > $(BAD_VIEWS)/late_only/zealand_cde_slow_early.lib
	grep -q '^library (zealand_cde_slow_early)' $(BAD_VIEWS)/late_only/zealand_cde_slow_early.lib
	rejected=0; \
	for case in missing_port:ports_slow moved_pin:pin_edges late_only:output_hold_slow; do \
	  copy=$${case%%:*}; \
	  scripts/readback $(BAD_VIEWS)/$$copy $(BAD_VIEWS)/$$copy.run | tee $(BAD_VIEWS)/$$copy.txt; \
	  tail -n 1 $(BAD_VIEWS)/$$copy.txt | grep -q "^readback FAIL .*$${case#*:}" && rejected=$$((rejected + 1)); \
	done; \
	echo "readback rejected $$rejected of 3 damaged views for the damage done"; \
	[ $$rejected -ne 3 ]
