# ----------------------------------------------------------------------------
# w12.mk    Derivative flow through placement, window of 12
# ----------------------------------------------------------------------------

W12_LEVELS := LANE_LEVEL=rfi_lane_w12 TOP_LEVEL=rfi_flagger_w12

.PHONY: lane-w12-synth lane-w12-floorplan lane-w12-place lane-w12-abstract lane-w12-early
.PHONY: top-w12-synth top-w12-place top-w12-early check-floorplan-w12 check-floorplan-top-w12 w12-flow-ci

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The product's targets on the derivative's levels. The strip is placed on
# the placed lane's views until the lane is routed.
lane-w12-synth lane-w12-floorplan lane-w12-place lane-w12-abstract lane-w12-early: $(W12_TREE)/tree.stamp
	$(MAKE) --no-print-directory $(subst -w12,,$@) $(W12_LEVELS)

top-w12-synth top-w12-place top-w12-early: $(W12_TREE)/tree.stamp
	$(MAKE) --no-print-directory $(subst -w12,,$@) $(W12_LEVELS) TOP_VIEWS=placed

check-floorplan-w12: $(W12_TREE)/tree.stamp
	$(MAKE) --no-print-directory check-floorplan $(W12_LEVELS)

check-floorplan-top-w12: $(W12_TREE)/tree.stamp
	$(MAKE) --no-print-directory check-floorplan-top $(W12_LEVELS) TOP_VIEWS=placed

# ----------------------------------------------------------------------------
# Trial synthesis by unit
# ----------------------------------------------------------------------------

# The release's synthesis with the hierarchy kept, on the product at release
# 1.2 and on the derivative, with the cells of each unit side by side
TRIAL_WORK  := $(FLOW_ROOT)/build/trial
TRIAL_LIBS  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
trial_synth = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
	WORK_HOME=$(TRIAL_WORK)/$(1) RFI_ROOT=$(FLOW_ROOT) RFI_DESIGN=$(FLOW_ROOT)/$(2) NUM_CORES=$(FLOW_CORES) \
	SKIP_REPORT_METRICS=1 SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 do-yosys-canonicalize do-yosys \
	> $(TRIAL_WORK)/$(1).log 2>&1 || { tail -n 20 $(TRIAL_WORK)/$(1).log; exit 1; }
trial_netlist = $(TRIAL_WORK)/$(1)/results/$(ORFS_PLATFORM)/$(1)/base/1_2_yosys.v $(1)

.PHONY: synth-units
synth-units: $(W12_TREE)/tree.stamp $(SRAM_LIBS)
	rm -rf $(TRIAL_WORK) && mkdir -p $(TRIAL_WORK)
	$(MAKE) --no-print-directory eco1-tree
	$(call trial_synth,rfi_lane,designs/rfi_lane_eco1.json)
	$(call trial_synth,rfi_lane_w12,designs/rfi_lane_w12.json)
	$(call trial_synth,rfi_flagger,designs/rfi_flagger_eco1.json)
	$(call trial_synth,rfi_flagger_w12,designs/rfi_flagger_w12.json)
	$(PYTHON) scripts/unit_cells.py --liberty $(TRIAL_LIBS) --product $(call trial_netlist,rfi_lane) \
	  --derivative $(call trial_netlist,rfi_lane_w12) | tee $(TRIAL_WORK)/units_lane.txt
	$(PYTHON) scripts/unit_cells.py --liberty $(TRIAL_LIBS) --product $(call trial_netlist,rfi_flagger) \
	  --derivative $(call trial_netlist,rfi_flagger_w12) --blocks rfi_lane rfi_lane_w12 | tee $(TRIAL_WORK)/units_strip.txt

# ----------------------------------------------------------------------------
# Layout pictures of the placed derivative
# ----------------------------------------------------------------------------

.PHONY: pictures-w12
pictures-w12: lane-w12-place top-w12-place
	mkdir -p build/pictures
	openroad -python -no_splash -no_init -exit flow/placement_boxes.py \
	  build/rfi_lane_w12/results/ihp-sg13g2/rfi_lane_w12/base/3_place.odb build/pictures/lane_w12.boxes
	$(PYTHON_EXE) flow/layout_picture.py build/pictures/lane_w12.boxes doc/lane_w12_layout.png 800
	openroad -python -no_splash -no_init -exit flow/placement_boxes.py \
	  build/rfi_flagger_w12/results/ihp-sg13g2/rfi_flagger_w12/base/3_place.odb build/pictures/top_w12.boxes
	$(PYTHON_EXE) flow/layout_picture.py build/pictures/top_w12.boxes doc/top_w12_layout.png 1000

# ----------------------------------------------------------------------------
# Product stage outputs against a reference build
# ----------------------------------------------------------------------------

# The product's stage outputs of this tree against those of another build
# at the same thread count (REFERENCE=that tree's build folder). GDS dates
# are left out of the comparison.
LANE_STAGE_OUTPUTS := $(addprefix rfi_lane/results/ihp-sg13g2/rfi_lane/, \
	base/1_2_yosys.v base/2_floorplan.odb base/3_place.odb base/4_cts.odb base/4_cts_bands.txt \
	base/5_route.odb base/6_final.odb base/6_final.gds eco/6_final.odb eco/6_final.gds) \
	rfi_lane/reports/ihp-sg13g2/rfi_lane/base/scan_chains.txt \
	$(foreach corner,slow typ fast,rfi_lane/final_views/rfi_lane_$(corner).lib) rfi_lane/final_views/rfi_lane.lef
TOP_STAGE_OUTPUTS  := $(addprefix rfi_flagger/results/ihp-sg13g2/rfi_flagger/base/,1_2_yosys.v 2_floorplan.odb 3_place.odb) \
	rfi_flagger/reports/ihp-sg13g2/rfi_flagger/base/scan_chains.txt

.PHONY: product-identity product-identity-bad
product-identity:
	@test -n "$(REFERENCE)" || { echo "product-identity: REFERENCE is not set"; exit 1; }
	$(PYTHON) scripts/compare_outputs.py --reference $(REFERENCE) --build build $(LANE_STAGE_OUTPUTS) $(TOP_STAGE_OUTPUTS)

# One flipped byte in a copy of the lane GDS must be found
product-identity-bad:
	@test -n "$(REFERENCE)" || { echo "product-identity-bad: REFERENCE is not set"; exit 1; }
	rm -rf build/identity_bad && mkdir -p build/identity_bad/lane
	cp build/rfi_lane/results/ihp-sg13g2/rfi_lane/base/6_final.gds build/identity_bad/lane/6_final.gds
	$(PYTHON) -c 'import sys; path = sys.argv[1]; data = bytearray(open(path, "rb").read()); data[len(data) // 2] ^= 1; open(path, "wb").write(data)' \
	  build/identity_bad/lane/6_final.gds
	mkdir -p build/identity_bad/reference/lane
	cp $(REFERENCE)/rfi_lane/results/ihp-sg13g2/rfi_lane/base/6_final.gds build/identity_bad/reference/lane/6_final.gds
	@if $(PYTHON) scripts/compare_outputs.py --reference build/identity_bad/reference --build build/identity_bad \
	    lane/6_final.gds > build/identity_bad/log 2>&1; then \
	  cat build/identity_bad/log; echo "product-identity-bad: a changed GDS passed"; exit 1; fi
	@grep -q "^DIFFERS lane/6_final.gds" build/identity_bad/log && echo "product-identity-bad: changed GDS detected"
