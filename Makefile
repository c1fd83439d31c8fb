FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
BUILD_DIR := build/zealand_cde

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SETUP := flow/technology.tcl flow/settings.tcl
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/interfaces.tcl

export FLOW_HOME THREADS BUILD_DIR RTL_FILES

# LEFs for the layout picture, as the set-up script lists them
LAYOUT_LEFS = $(shell echo 'source flow/technology.tcl; puts [concat $$tech_lef $$cell_lefs $$macro_lefs]' | tclsh)

.DELETE_ON_ERROR:

# Stages follow the content of their sources, not their dates: each source has
# a checksum file that is rewritten only when the source changes.
STAMP_DIR := $(BUILD_DIR)/stamps
stamp = $(addprefix $(STAMP_DIR)/,$(addsuffix .sha,$(1)))

$(STAMP_DIR)/%.sha: FORCE
	@mkdir -p $(dir $@)
	@sha256sum $* | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

.PHONY: synth floorplan scan power_grid place spares check-floorplan check-floorplan-bad check-bank-gates-bad check-spares-bad clean

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
scan: $(BUILD_DIR)/scan.odb
power_grid: $(BUILD_DIR)/power_grid.odb
place: $(BUILD_DIR)/place.odb
spares: $(BUILD_DIR)/spares.odb

$(BUILD_DIR)/synth.v: $(call stamp,flow/synthesis.tcl $(FLOW_SETUP) $(RTL_FILES) design.json)
	mkdir -p $(BUILD_DIR)
	yosys -c flow/synthesis.tcl > $(BUILD_DIR)/synth.log 2>&1 || (grep -m 5 ^ERROR $(BUILD_DIR)/synth.log; exit 1)
	tail -n 4 $(BUILD_DIR)/synth_stat.txt

$(BUILD_DIR)/floorplan.odb: $(call stamp,flow/floorplan.tcl $(FLOW_SETUP)) $(BUILD_DIR)/synth.v
	openroad -no_init -exit flow/floorplan.tcl > $(BUILD_DIR)/floorplan.log 2>&1 || (tail -20 $(BUILD_DIR)/floorplan.log; exit 1)
	grep -E "^(Core sizing|Macro rows)" $(BUILD_DIR)/floorplan.log

$(BUILD_DIR)/scan.odb: $(call stamp,flow/scan_replace.tcl $(FLOW_SETUP) $(SDC_FILES)) $(BUILD_DIR)/floorplan.odb
	openroad -no_init -exit flow/scan_replace.tcl > $(BUILD_DIR)/scan.log 2>&1 || (tail -20 $(BUILD_DIR)/scan.log; exit 1)
	cat $(BUILD_DIR)/scan_domains.txt

$(BUILD_DIR)/power_grid.odb: $(call stamp,flow/power_grid.tcl $(FLOW_SETUP)) $(BUILD_DIR)/scan.odb
	openroad -no_init -exit flow/power_grid.tcl > $(BUILD_DIR)/power_grid.log 2>&1 || (tail -20 $(BUILD_DIR)/power_grid.log; exit 1)

$(BUILD_DIR)/place.odb: $(call stamp,flow/place.tcl flow/report.tcl $(FLOW_SETUP) $(SDC_FILES)) $(BUILD_DIR)/power_grid.odb
	openroad -no_init -exit flow/place.tcl > $(BUILD_DIR)/place.log 2>&1 || (grep "^Placement check" $(BUILD_DIR)/place.log; tail -20 $(BUILD_DIR)/place.log; exit 1)
	klayout -b -r flow/layout_image.py -rd def=$(BUILD_DIR)/place.def -rd lefs="$(LAYOUT_LEFS)" \
	  -rd image=$(BUILD_DIR)/place.png > $(BUILD_DIR)/image.log 2>&1 || (tail -20 $(BUILD_DIR)/image.log; exit 1)

# Spare cells for metal-only changes, in clusters among the placed registers
$(BUILD_DIR)/spares.odb: $(call stamp,flow/spares.tcl flow/spare_check.tcl $(FLOW_SETUP)) $(BUILD_DIR)/place.odb
	openroad -no_init -exit flow/spares.tcl > $(BUILD_DIR)/spares.log 2>&1 || (grep -E "^(Spare|Error)" $(BUILD_DIR)/spares.log; tail -20 $(BUILD_DIR)/spares.log; exit 1)
	grep -E "^(Spare field|Spare check|reach)" $(BUILD_DIR)/spares.log

# The spare check on the spare stage's database with four spares damaged in
# the session: one removed, one resized, one moved 20 um and one given a load.
check-spares-bad: $(BUILD_DIR)/spares.odb
	! SPARES_DB=$(BUILD_DIR)/spares.odb SPARES_DAMAGE=1 openroad -no_init -exit flow/check_spares.tcl

check-floorplan: $(BUILD_DIR)/place.odb
	openroad -no_init -exit flow/check_floorplan.tcl

# The same check on a copy of the placed DEF with its first macro moved into the band; it must fail.
check-floorplan-bad: $(BUILD_DIR)/place.odb
	sed -E '0,/fakeram_256x64 \+ FIXED/s/(fakeram_256x64 \+ FIXED \( [0-9]+) [0-9]+ \)/\1 60000 )/' \
	  $(BUILD_DIR)/place.def > $(BUILD_DIR)/place_moved_macro.def
	CHECK_DEF=$(BUILD_DIR)/place_moved_macro.def openroad -no_init -exit flow/check_floorplan.tcl

# The bank gate check on the placed database, where the gates still hang on
# the clock port without their taps; it must fail.
check-bank-gates-bad: $(BUILD_DIR)/place.odb
	! BANK_GATES_DB=$(BUILD_DIR)/place.odb openroad -no_init -exit flow/check_bank_gates.tcl

include flow/backend.mk
include flow/metal_eco.mk

# Every stage to GDS and the hand-off views, then the sign-off command and the project's own checks
.PHONY: signoff
signoff: views
	signoff run signoff/zealand_cde.toml -j $(THREADS); status=$$?; \
	  scripts/run_own_checks --all || status=1; \
	  exit $$status

clean:
	rm -rf $(BUILD_DIR)
