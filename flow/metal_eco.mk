# Metal-only change on the released database: make metal-eco ECO_PATCH=eco/NAME.patch

ECO_PATCH ?=
ECO_NAME := $(basename $(notdir $(ECO_PATCH)))

# The released database with final.v, final.def, synth.v and spares.csv: by
# default this build's own, which make brings up to date first, or a kept copy.
ECO_BASE ?= $(BUILD_DIR)
ECO_DIR := $(BUILD_DIR)/metal_eco/$(ECO_NAME)
ECO_THREADS ?= $(THREADS)
ECO_SCRIPTS := flow/metal_eco/patch.py flow/metal_eco/liberty.py flow/metal_eco/netlist.py \
  flow/metal_eco/simulate.py flow/metal_eco/prove.py flow/metal_eco/support.py flow/metal_eco/resubstitute.py
ECO_LIBERTY = $(shell echo 'source flow/technology.tcl; puts [concat $$slow_libs $$macro_libs]' | tclsh)
ECO_CELL_LEFS = $(shell echo 'source flow/technology.tcl; puts [concat $$cell_lefs $$macro_lefs]' | tclsh)
ECO_RELEASE := $(addprefix $(ECO_BASE)/,final.odb final.def final.v synth.v spares.csv)

# This build's own release files come with its GDS.
$(addprefix $(BUILD_DIR)/,final.odb final.def final.v spares.csv): $(BUILD_DIR)/final.gds ;

# Each step's time goes to step_times.txt in the change's folder.
eco_start = @mkdir -p $(or $(2),$(ECO_DIR)) && date +%s > $(or $(2),$(ECO_DIR))/$(1).start
eco_done = @echo "$(1) $$(( $$(date +%s) - $$(cat $(or $(2),$(ECO_DIR))/$(1).start) )) s" | tee -a $(or $(2),$(ECO_DIR))/step_times.txt

.PHONY: metal-eco metal-eco-check

metal-eco-check:
	@test -n "$(ECO_PATCH)" || { echo "give ECO_PATCH=eco/NAME.patch"; exit 1; }
	@test -f "$(ECO_PATCH)" || { echo "no patch $(ECO_PATCH)"; exit 1; }

# Changed RTL
# The RTL and design.json are copied as the release has them, and the patch
# goes onto the copy, never onto rtl/.
$(ECO_DIR)/design/design.json: $(call stamp,$(ECO_PATCH) $(RTL_FILES) design.json) | metal-eco-check
	$(call eco_start,patch_rtl)
	rm -rf $(ECO_DIR)/design
	mkdir -p $(ECO_DIR)/design
	cp --parents $(RTL_FILES) design.json $(ECO_DIR)/design/
	patch -p1 --no-backup-if-mismatch -d $(ECO_DIR)/design < $(ECO_PATCH)
	$(call eco_done,patch_rtl)

# Resynthesis of the changed RTL, by the release's own script
$(ECO_DIR)/synth/synth.v: $(call stamp,flow/synthesis.tcl $(FLOW_SETUP)) $(ECO_DIR)/design/design.json
	$(call eco_start,synth)
	mkdir -p $(ECO_DIR)/synth
	BUILD_DIR=$(ECO_DIR)/synth RTL_FILES="$$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f for f in json.load(open(sys.argv[1] + "/design.json"))["files"]))' $(ECO_DIR)/design)" \
	  yosys -c flow/synthesis.tcl > $(ECO_DIR)/synth/synth.log 2>&1 || (grep -m 5 ^ERROR $(ECO_DIR)/synth/synth.log; exit 1)
	tail -n 4 $(ECO_DIR)/synth/synth_stat.txt
	$(call eco_done,synth)

# The change's design description: the release's, with its RTL in the copy
$(ECO_DIR)/design.json: $(ECO_DIR)/design/design.json
	python3 -c 'import json, sys; d = json.load(open("design.json")); d["files"] = [sys.argv[1] + "/" + f for f in d["files"]]; json.dump(d, open(sys.argv[2], "w"), indent=2)' \
	  $(ECO_DIR)/design $@

# Edits on the spares
# The layout netlist is simulated against both synthesis netlists, the
# changed cones are mapped onto the free spares nearest their loads, and the
# edited layout is proved equal to the new netlist at the changed points.
ECO_PATCH_INPUTS = --layout $(ECO_BASE)/final.v --base-synth $(ECO_BASE)/synth.v --new-synth $(ECO_DIR)/synth/synth.v \
  --spares $(ECO_BASE)/spares.csv --def $(ECO_BASE)/final.def --hold test_mode=0 --tag $(ECO_NAME) \
  $(addprefix --lef ,$(ECO_CELL_LEFS)) $(addprefix --liberty ,$(ECO_LIBERTY))

$(ECO_DIR)/patch/$(ECO_NAME)_edits.tcl: $(call stamp,$(ECO_SCRIPTS)) $(ECO_DIR)/synth/synth.v $(ECO_RELEASE)
	$(call eco_start,patch)
	python3 flow/metal_eco/patch.py $(ECO_PATCH_INPUTS) --out $(ECO_DIR)/patch > $(ECO_DIR)/patch.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/patch.log; exit 1; }
	grep -E "^(Changed|New|Plan|Self-check|Proof)" $(ECO_DIR)/patch.log
	$(call eco_done,patch)

# The same edits with one input pair of a spare swapped; the self-check must stop them.
.PHONY: metal-eco-patch-bad
metal-eco-patch-bad: $(ECO_DIR)/synth/synth.v $(ECO_RELEASE)
	! python3 flow/metal_eco/patch.py $(ECO_PATCH_INPUTS) --out $(ECO_DIR)/patch_bad --fault swap-inputs \
	  > $(ECO_DIR)/patch_bad.log 2>&1
	grep -E "^(Fault|ERROR)" $(ECO_DIR)/patch_bad.log
	grep -q "^ERROR: self-check failed" $(ECO_DIR)/patch_bad.log

# Layout of the change
# Each step is one OpenROAD session on a copy. A second folder, NAME_new_cell,
# takes the same edits with one new cell in place of a spare.
.PRECIOUS: $(BUILD_DIR)/metal_eco/%/edited.odb $(BUILD_DIR)/metal_eco/%/route.odb $(BUILD_DIR)/metal_eco/%/final.gds

$(BUILD_DIR)/metal_eco/%/edited.odb: $(call stamp,flow/metal_eco/apply.tcl flow/spare_check.tcl $(FLOW_SETUP)) \
    $(ECO_DIR)/patch/$(ECO_NAME)_edits.tcl $(ECO_BASE)/final.odb
	$(call eco_start,apply,$(@D))
	METAL_ECO_DIR=$(@D) METAL_ECO_BASE_DB=$(ECO_BASE)/final.odb METAL_ECO_EDITS=$(ECO_DIR)/patch/$(ECO_NAME)_edits.tcl \
	  METAL_ECO_NETS=$(ECO_DIR)/patch/$(ECO_NAME)_nets.txt $(if $(filter %_new_cell,$*),METAL_ECO_NEW_CELL=1) \
	  openroad -no_init -exit flow/metal_eco/apply.tcl > $(@D)/apply.log 2>&1 || { tail -n 20 $(@D)/apply.log; exit 1; }
	grep -E "^(ECO|New cell|Spare check)" $(@D)/apply.log
	$(call eco_done,apply,$(@D))

# Only the changed nets are routed; every other wire is held and compared after.
$(BUILD_DIR)/metal_eco/%/route.odb: $(call stamp,flow/metal_eco/route.tcl flow/metal_eco/route_compare.py $(FLOW_SETUP)) \
    $(BUILD_DIR)/metal_eco/%/edited.odb
	$(call eco_start,route,$(@D))
	THREADS=$(ECO_THREADS) METAL_ECO_DB=$(@D)/edited.odb METAL_ECO_NETS=$(@D)/route_nets.txt METAL_ECO_OUT=$(@D)/route \
	  openroad -no_init -exit flow/metal_eco/route.tcl > $(@D)/route.log 2>&1 || { tail -n 20 $(@D)/route.log; exit 1; }
	grep -E "^(Metal ECO route|Route compare)" $(@D)/route.log
	$(call eco_done,route,$(@D))

$(BUILD_DIR)/metal_eco/%/final.gds: $(call stamp,flow/metal_eco/finish.tcl flow/spare_check.tcl $(FLOW_SETUP)) \
    $(BUILD_DIR)/metal_eco/%/route.odb
	$(call eco_start,finish,$(@D))
	THREADS=$(ECO_THREADS) METAL_ECO_DIR=$(@D) openroad -no_init -exit flow/metal_eco/finish.tcl > $(@D)/finish.log 2>&1 \
	  || { tail -n 20 $(@D)/finish.log; exit 1; }
	grep -E "^(Spare check|GDS)" $(@D)/finish.log
	$(call eco_done,finish,$(@D))

# Timing of the changed paths on extracted parasitics
$(ECO_DIR)/paths.txt: $(call stamp,flow/metal_eco/paths.tcl $(FLOW_SETUP) $(SDC_FILES)) $(ECO_DIR)/final.gds
	$(call eco_start,paths)
	THREADS=$(ECO_THREADS) METAL_ECO_DIR=$(ECO_DIR) openroad -no_init -exit flow/metal_eco/paths.tcl > $(ECO_DIR)/paths.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/paths.log; exit 1; }
	$(call eco_done,paths)

metal-eco: $(ECO_DIR)/design.json $(ECO_DIR)/paths.txt
	cat $(ECO_DIR)/step_times.txt

# Sign-off of the change, with its own configuration
ECO_SIGNOFF := frozen,equiv,structure,crossings,timing,placement,macros,grid,routing,antenna,drc,lvs
ECO_SIGNOFF_VARS := -D base=$(ECO_BASE) -D change=$(ECO_DIR)

.PHONY: metal-eco-signoff metal-eco-new-cell-bad
metal-eco-signoff: metal-eco
	signoff run signoff/zealand_cde_eco.toml $(ECO_SIGNOFF_VARS) --only $(ECO_SIGNOFF) -j $(ECO_THREADS) \
	  --out build/signoff/$(ECO_NAME)

# The change made with a new cell in place of a spare; frozen must fail it.
# The variant is judged unrouted: the new cell has no pin access in the
# released database, and the router stops on it with -no_pin_access, while
# frozen reads only cells and places.
metal-eco-new-cell-bad: $(ECO_DIR)_new_cell/edited.odb
	cp $(ECO_DIR)_new_cell/edited.odb $(ECO_DIR)_new_cell/final.odb
	signoff run signoff/zealand_cde_eco.toml $(ECO_SIGNOFF_VARS) -D layout=$(ECO_DIR)_new_cell --only frozen \
	  -j $(ECO_THREADS) --out build/signoff/$(ECO_NAME)_new_cell > $(ECO_DIR)_new_cell/frozen.txt; \
	  status=$$?; cat $(ECO_DIR)_new_cell/frozen.txt; \
	  test $$status -eq 1 && grep -q "FAIL *frozen" $(ECO_DIR)_new_cell/frozen.txt

# The route comparison on the change's own databases with one rerouted net
# left off the list; it must find that net's wires changed.
.PHONY: metal-eco-route-compare-bad
metal-eco-route-compare-bad: $(ECO_DIR)/route.odb
	sed 1d $(ECO_DIR)/route_nets.txt > $(ECO_DIR)/route_nets_short.txt
	! openroad -python -exit flow/metal_eco/route_compare.py $(ECO_DIR)/edited.odb $(ECO_DIR)/route.odb \
	  $(ECO_DIR)/route_nets_short.txt

# Rehearsal bench: STATUS bit 6 clear on the release RTL, set on the changed
# RTL and on the changed layout's netlist. The netlist runs on cell models
# that Yosys writes from the Liberty functions, which leave out the clock
# gates: every size of those is the ICGx1 model of tb/models, as is the
# LVT reset flop.
.PHONY: eco-rehearsal-bench
$(ECO_DIR)/cells.v: $(call stamp,tb/models/asap7_cells.sv $(FLOW_SETUP))
	mkdir -p $(ECO_DIR)
	yosys -q -l $(ECO_DIR)/cells.log -p "$(foreach lib,$(ECO_LIBERTY),$(if $(findstring fakeram,$(lib)),,read_liberty -ignore_miss_func $(lib);)) \
	  delete DFFASRHQNx1_ASAP7_75t_L; write_verilog -noattr $@" > /dev/null
	for cell in $$(grep -ho 'cell (ICG[^)]*' $(filter %SEQ_LVT_SS_nldm_220123.lib %SEQ_SLVT_SS_nldm_220123.lib,$(ECO_LIBERTY)) | cut -c7- | grep -vx ICGx1_ASAP7_75t_L); do \
	  printf 'module %s (input CLK, input ENA, input SE, output GCLK);\n  ICGx1_ASAP7_75t_L gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n' $$cell >> $@; \
	done

eco-rehearsal-bench: $(ECO_DIR)/design/design.json $(ECO_DIR)/final.gds $(ECO_DIR)/cells.v
	$(call eco_start,bench)
	ECO_TB_DIR=$(ECO_DIR)/bench_release tests/run_eco_rehearsal_tb.sh 0 .
	ECO_TB_DIR=$(ECO_DIR)/bench_rtl tests/run_eco_rehearsal_tb.sh 1 $(ECO_DIR)/design
	ECO_TB_DIR=$(ECO_DIR)/bench_netlist tests/run_eco_rehearsal_tb.sh 1 $(ECO_DIR)/cells.v \
	  tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv $(ECO_DIR)/final.v
	$(call eco_done,bench)
