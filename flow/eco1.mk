# ----------------------------------------------------------------------------
# eco1.mk    Release 1.2 metal-only ECO on the release 1.1 layouts
# ----------------------------------------------------------------------------

.PHONY: lane-eco1-synth lane-eco1 lane-eco1-views top-eco1 eco1-layout

# The floor's form: kmux selects k_sample into product_q[7:4] when the MAD is
# 0, mad0 forces mad[0] to 1 at the product when mad[11:1] is 0. Both are
# equal register for register; the other form is built only to be timed.
ECO1_FORM          ?= kmux
ECO1_VARIANT       ?= eco1
LANE_ECO1_DESIGN   := designs/rfi_lane_eco1.json
LANE_ECO1_RESULTS  := $(LANE_WORK)/results/$(ORFS_PLATFORM)/rfi_lane/$(ECO1_VARIANT)
LANE_ECO1_VIEWS    := $(LANE_WORK)/eco1_views
LANE_ECO1_REPORTS  := $(LANE_WORK)/reports/$(ORFS_PLATFORM)/rfi_lane/$(ECO1_VARIANT)
TOP_ECO1_RESULTS   := $(TOP_WORK)/results/$(ORFS_PLATFORM)/rfi_flagger/$(ECO1_VARIANT)
TOP_ECO1_LOGS      := $(TOP_WORK)/logs/$(ORFS_PLATFORM)/rfi_flagger/$(ECO1_VARIANT)

# ----------------------------------------------------------------------------
# Lane, synthesis of the changed RTL
# ----------------------------------------------------------------------------

# The release's synthesis script and settings on the patched copy. Its
# netlist is what equivalence proves the changed layout against.
LANE_ECO1_SYNTH_INPUTS = $(LANE_ECO1_DESIGN) $(call design_files,$(LANE_ECO1_DESIGN)) \
	constraints/rfi_lane.sdc flow/rfi_lane/config.mk flow/common.mk flow/synth_canonical.tcl

$(LANE_STAMPS)/eco1_synth.sha: eco1-tree flow-force
	$(call refresh_hash,$@,$(LANE_ECO1_SYNTH_INPUTS))

$(LANE_STAMPS)/eco1_synth.done: $(LANE_STAMPS)/eco1_synth.sha $(SRAM_LIBS)
	$(call run_stage,$(LANE_STAMPS)/eco1_synth.time,$(call orfs,rfi_lane,$(LANE_WORK),$(LANE_ECO1_DESIGN)) \
	  FLOW_VARIANT=$(ECO1_VARIANT) do-yosys-canonicalize do-yosys)
	@touch $@

lane-eco1-synth: $(LANE_STAMPS)/eco1_synth.done

# ----------------------------------------------------------------------------
# Lane, floor from the spare gates
# ----------------------------------------------------------------------------

# The release's final database after its ECO stage, as the views read it.
# Only the changed nets are routed, then the stock final report and GDS.
LANE_ECO1_INPUTS := $(LANE_STAMPS)/eco.sha flow/eco1.mk flow/rfi_lane/eco1_floor.py

$(LANE_STAMPS)/$(ECO1_VARIANT).sha: $(LANE_STAMPS)/eco.sha flow-force
	@mkdir -p $(LANE_STAMPS) && echo "$(ECO1_FORM)" > $@.form
	$(call refresh_hash,$@,$(LANE_ECO1_INPUTS) $@.form)

$(LANE_STAMPS)/$(ECO1_VARIANT).done: $(LANE_STAMPS)/$(ECO1_VARIANT).sha $(LANE_STAMPS)/eco.done
	@mkdir -p $(LANE_ECO1_RESULTS) $(LANE_ECO1_REPORTS)
	rm -f $(LANE_ECO1_RESULTS)/6_1_fill.odb $(LANE_ECO1_RESULTS)/6_final.*
	$(call run_stage,$(LANE_STAMPS)/$(ECO1_VARIANT)_floor.time,RFI_ECO1_FORM=$(ECO1_FORM) RFI_ECO1_SOURCE=$(LANE_FINAL_RESULTS)/6_final.odb \
	  RFI_ECO1_TARGET=$(LANE_ECO1_RESULTS)/6_1_fill.odb RFI_ECO1_REPORT=$(LANE_ECO1_REPORTS)/eco1_floor.rpt \
	  RFI_ECO1_DRC_REPORT=$(LANE_ECO1_REPORTS)/eco1_floor_drc.rpt RFI_ECO1_ANTENNA_REPORT=$(LANE_ECO1_REPORTS)/eco1_floor_antenna.rpt \
	  RFI_ECO1_THREADS=$(FLOW_CORES) openroad -python -no_splash -no_init -threads $(FLOW_CORES) -exit \
	  -log $(LANE_ECO1_REPORTS)/eco1_floor.log flow/rfi_lane/eco1_floor.py </dev/null)
	cp $(LANE_FINAL_RESULTS)/6_final.sdc $(LANE_ECO1_RESULTS)/6_1_fill.sdc
	$(call run_stage,$(LANE_STAMPS)/$(ECO1_VARIANT)_report.time,$(call orfs,rfi_lane,$(LANE_WORK),$(LANE_DESIGN)) \
	  FLOW_VARIANT=$(ECO1_VARIANT) do-6_report do-gds)
	cp $(LANE_ECO1_RESULTS)/6_1_fill.sdc $(LANE_ECO1_RESULTS)/6_final.sdc
	@touch $@

lane-eco1: $(LANE_STAMPS)/$(ECO1_VARIANT).done

# With the held nets hidden from the router, its shorts to them must leave
# markers on the changed nets, and the stage must stop on them
.PHONY: lane-eco1-bad
lane-eco1-bad: $(LANE_STAMPS)/eco.done
	@mkdir -p build/eco1/bad
	@if RFI_ECO1_BREAK=hold RFI_ECO1_SOURCE=$(LANE_FINAL_RESULTS)/6_final.odb RFI_ECO1_TARGET=build/eco1/bad/6_1_fill.odb \
	    RFI_ECO1_REPORT=build/eco1/bad/eco1_floor.rpt RFI_ECO1_THREADS=$(FLOW_CORES) \
	    openroad -python -no_splash -no_init -threads $(FLOW_CORES) -exit flow/rfi_lane/eco1_floor.py \
	    </dev/null > build/eco1/bad/eco1_floor.log 2>&1; then \
	  echo "lane-eco1-bad: the stage passed with the held nets hidden"; exit 1; fi
	@grep -q "markers on changed nets after the held nets were given back [1-9]" build/eco1/bad/eco1_floor.rpt || \
	  { tail -n 20 build/eco1/bad/eco1_floor.log; echo "lane-eco1-bad: failed for another reason"; exit 1; }
	@grep "markers on changed nets" build/eco1/bad/eco1_floor.rpt
	@echo "lane-eco1-bad: markers on the changed nets stopped the stage as expected"

# One session a corner, as for the release's views
$(LANE_STAMPS)/eco1_views.done: $(LANE_STAMPS)/eco1.done flow/write_views.tcl constraints/rfi_lane.sdc
	@mkdir -p $(LANE_ECO1_VIEWS)
	for corner in $(LANE_CORNERS); do \
	  RFI_ROOT=$(FLOW_ROOT) RFI_LEVEL=$(LANE_LEVEL) RFI_VIEWS_SDC=$(FLOW_ROOT)/constraints/rfi_lane.sdc RFI_CORNER=$$corner \
	    RESULTS=$(LANE_ECO1_RESULTS) VIEWS=$(LANE_ECO1_VIEWS) \
	    openroad -no_splash -no_init -threads $(FLOW_CORES) -exit \
	    -log $(LANE_ECO1_VIEWS)/views_$$corner.log flow/write_views.tcl </dev/null || exit 1; \
	done
	$(call orfs,rfi_lane,$(LANE_WORK),$(LANE_DESIGN)) FLOW_VARIANT=$(ECO1_VARIANT) CORNERS= do-generate_abstract
	cp $(LANE_ECO1_RESULTS)/rfi_lane.lef $(LANE_ECO1_VIEWS)/rfi_lane.lef
	@touch $@

lane-eco1-views: $(LANE_STAMPS)/eco1_views.done

# ----------------------------------------------------------------------------
# Strip, streamed again with the changed lane
# ----------------------------------------------------------------------------

# The strip keeps every layer of its own. Its release database is copied as
# it stands, and only the GDS is merged again with the changed lane: no
# repair, routing or fill. The release's final report wrote 6_final.def from
# that same database, and the ECO's frozen check starts from it.
$(TOP_STAMPS)/eco1.done: $(TOP_STAMPS)/eco.done $(LANE_STAMPS)/eco1_views.done
	@mkdir -p $(TOP_ECO1_RESULTS) $(TOP_ECO1_LOGS)
	rm -f $(TOP_ECO1_RESULTS)/6_*
	for file in 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final.sdc; do \
	  cp $(TOP_FINAL_RESULTS)/$$file $(TOP_ECO1_RESULTS)/$$file || exit 1; \
	done
	$(call run_stage,$(TOP_STAMPS)/eco1_gds.time,$(call orfs,rfi_flagger,$(TOP_WORK),$(TOP_DESIGN)) \
	  FLOW_VARIANT=$(ECO1_VARIANT) RFI_LANE_VIEWS=$(LANE_ECO1_VIEWS) RFI_LANE_GDS=$(LANE_ECO1_RESULTS)/6_final.gds do-gds)
	cmp -s $(TOP_FINAL_RESULTS)/6_final.odb $(TOP_ECO1_RESULTS)/6_final.odb || { echo "top-eco1: the strip database changed"; exit 1; }
	@touch $@

top-eco1: $(TOP_STAMPS)/eco1.done

eco1-layout: lane-eco1-synth top-eco1

# ----------------------------------------------------------------------------
# Timing of the changed paths
# ----------------------------------------------------------------------------

.PHONY: lane-eco1-form-mad0 eco1-paths

# The other form of the floor, routed and timed by sign-off alone
lane-eco1-form-mad0:
	$(MAKE) --no-print-directory lane-eco1 ECO1_VARIANT=eco1_mad0 ECO1_FORM=mad0
	signoff run signoff/rfi_lane_eco1.toml --only slack -D variant=eco1_mad0 -j 4 \
	  --out build/signoff/rfi_lane_eco1_mad0 > build/signoff/rfi_lane_eco1_mad0.log 2>&1 || \
	  { tail -n 20 build/signoff/rfi_lane_eco1_mad0.log; exit 1; }

# Release 1.1, release 1.2 and the other form, each on its own sign-off run
ECO1_PATH_RUNS := rfi_lane rfi_lane_eco1 rfi_lane_eco1_mad0

eco1-paths:
	@mkdir -p build/eco1
	rm -f build/eco1/paths.txt
	for run in $(ECO1_PATH_RUNS); do \
	  for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	    echo "== $$run" >> build/eco1/paths.txt; \
	    RFI_SIGNOFF_RUN=build/signoff/$$run RFI_CORNER=$$corner openroad -no_splash -no_init -threads 4 -exit \
	      -log build/eco1/paths_$${run}_$$corner.log flow/eco1_paths.tcl </dev/null > build/eco1/paths.tmp || exit 1; \
	    sed -n '/^paths /,$$p' build/eco1/paths.tmp >> build/eco1/paths.txt; \
	  done; \
	done
	cat build/eco1/paths.txt
