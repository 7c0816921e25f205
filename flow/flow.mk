# ----------------------------------------------------------------------------
# flow.mk    Physical flow targets for the lane and the top
# ----------------------------------------------------------------------------

FLOW_CORES   := 8
FLOW_ROOT    := $(abspath .)
FLOW_PYTHON  ?= python3
ORFS_PLATFORM = ihp-sg13g2

.PHONY: lane-synth lane-floorplan lane-place lane-abstract lane-early
.PHONY: lane-cts lane-route lane-gds lane-views lane-picture
.PHONY: top-synth top-place top-early signoff-early check-floorplan check-floorplan-routed check-floorplan-top check-floorplan-bad check-flow-bad
.PHONY: flow-force

flow-force:

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# The product's levels by default; the derivative names its own
LANE_LEVEL   ?= rfi_lane
TOP_LEVEL    ?= rfi_flagger
LANE_FLOW    := rfi_lane
TOP_FLOW     := rfi_flagger

LANE_WORK    := $(FLOW_ROOT)/build/$(LANE_LEVEL)
LANE_RESULTS := $(LANE_WORK)/results/$(ORFS_PLATFORM)/$(LANE_LEVEL)/base
LANE_STAMPS  := $(LANE_WORK)/stamps
LANE_DESIGN  ?= designs/$(LANE_LEVEL).json

TOP_WORK     := $(FLOW_ROOT)/build/$(TOP_LEVEL)
TOP_RESULTS  := $(TOP_WORK)/results/$(ORFS_PLATFORM)/$(TOP_LEVEL)/base
TOP_STAMPS   := $(TOP_WORK)/stamps
TOP_DESIGN   ?= designs/$(TOP_LEVEL).json

# The routed databases after their ECO stage are the final ones
ECO_VARIANT        := eco
LANE_FINAL_RESULTS := $(LANE_WORK)/results/$(ORFS_PLATFORM)/$(LANE_LEVEL)/$(ECO_VARIANT)
TOP_FINAL_RESULTS  := $(TOP_WORK)/results/$(ORFS_PLATFORM)/$(TOP_LEVEL)/$(ECO_VARIANT)

# The lane views that the top reads: from the placed lane for an early top
# (CI), from the routed lane for the top's own layout, or from the routed
# lane after release 1.2's metal change for the mended strip
LANE_VIEWS       := $(LANE_WORK)/views
LANE_FINAL_VIEWS := $(LANE_WORK)/final_views
TOP_VIEWS        ?= final
TOP_LANE_GDS     := $(LANE_FINAL_RESULTS)/6_final.gds
TOP_LANE_ROUTED  := $(LANE_STAMPS)/eco.done
ifeq ($(TOP_VIEWS),final)
TOP_LANE_VIEWS   := $(LANE_FINAL_VIEWS)
TOP_LANE_DONE    := $(LANE_STAMPS)/final_views.done
else ifeq ($(TOP_VIEWS),placed)
TOP_LANE_VIEWS   := $(LANE_VIEWS)
TOP_LANE_DONE    := $(LANE_STAMPS)/views.done
else ifeq ($(TOP_VIEWS),eco1)
TOP_LANE_VIEWS   := $(LANE_WORK)/eco1_views
TOP_LANE_DONE    := $(LANE_STAMPS)/eco1_views.done
TOP_LANE_GDS     := $(LANE_WORK)/results/$(ORFS_PLATFORM)/$(LANE_LEVEL)/eco1/6_final.gds
TOP_LANE_ROUTED  := $(LANE_STAMPS)/eco1.done
else
$(error TOP_VIEWS must be final, placed or eco1, not $(TOP_VIEWS))
endif

# $(call orfs,LEVEL,WORK,DESIGN) runs the ORFS makefile on one level
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(2) \
	RFI_ROOT=$(FLOW_ROOT) RFI_DESIGN=$(FLOW_ROOT)/$(3) \
	NUM_CORES=$(FLOW_CORES) SKIP_REPORT_METRICS=1

design_files = $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)

# $(call refresh_hash,HASHFILE,FILES...) rewrites the hash file only when the
# content of the inputs changes, so that make reruns a stage on content and
# never on dates.
define refresh_hash
	@mkdir -p $(dir $(1))
	@for file in $(2); do test -f $$file || { echo "missing flow input: $$file"; exit 1; }; done
	@sha256sum $(2) | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs changed: $(notdir $(1))"; fi
endef

# $(call run_stage,LOG,COMMAND) runs a stage and keeps its wall time
define run_stage
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); \
	$(2) || exit 1; \
	echo "$(notdir $(basename $(1))) $$(( $$(date +%s) - start )) s" | tee $(1)
endef

# Scripts of the clock tree stage and after are inputs of those stages alone
LANE_ROUTE_SCRIPTS := flow/$(LANE_FLOW)/cts_pre.tcl flow/$(LANE_FLOW)/cts_post.tcl flow/$(LANE_FLOW)/spares.tcl \
	flow/$(LANE_FLOW)/eco_memory_clock.tcl \
	flow/$(LANE_FLOW)/route_pre.tcl flow/$(LANE_FLOW)/route_post.tcl flow/$(LANE_FLOW)/final_post.tcl \
	flow/stage_timing.tcl flow/write_views.tcl

# Hooks of the stages up to placement, named one by one so that a script of
# a later stage never reruns the floorplan
FLOW_SCRIPTS := $(addprefix flow/,check_constraints.tcl check_macros.tcl check_supply.tcl \
	fastroute.tcl make_tracks.tcl memory_bands.tcl place_repair.tcl place_report.tcl scan_stitch.tcl \
	scan_swap.tcl synth_canonical.tcl synth_report.tcl tapcell.tcl) flow/common.mk

# ----------------------------------------------------------------------------
# Memory timing views
# ----------------------------------------------------------------------------

# The kit's memory Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF,
# which stops repair_design (RSZ-0169). The flow reads a run-time copy with
# the 64 fF that was meant.
SRAM_VIEWS := $(FLOW_ROOT)/build/flow/kit
SRAM_LIBS  := $(foreach corner,slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C,\
	$(SRAM_VIEWS)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)

$(SRAM_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	@mkdir -p $(dir $@)
	@grep -q 'max_capacitance  : "6.4e-14"' $< || { echo "$<: expected A_DOUT limit not found"; exit 1; }
	{ echo "/* Generated by flow.mk from the kit's $(notdir $<): A_DOUT max_capacitance 0.064 pF */"; \
	  sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $<; } > $@

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

LANE_SYNTH_INPUTS := $(LANE_DESIGN) $(call design_files,$(LANE_DESIGN)) \
	constraints/rfi_lane.sdc $(sort flow/$(LANE_FLOW)/config.mk flow/$(LANE_LEVEL)/config.mk) flow/common.mk \
	flow/synth_report.tcl flow/synth_canonical.tcl
LANE_FLOOR_INPUTS := $(LANE_STAMPS)/synth.sha $(filter-out $(LANE_ROUTE_SCRIPTS),$(wildcard flow/$(LANE_FLOW)/*.tcl)) $(FLOW_SCRIPTS)
LANE_PLACE_INPUTS := $(LANE_STAMPS)/floorplan.sha

$(LANE_STAMPS)/synth.sha: flow-force
	$(call refresh_hash,$@,$(LANE_SYNTH_INPUTS))

$(LANE_STAMPS)/floorplan.sha: $(LANE_STAMPS)/synth.sha flow-force
	$(call refresh_hash,$@,$(LANE_FLOOR_INPUTS))

$(LANE_STAMPS)/place.sha: $(LANE_STAMPS)/floorplan.sha flow-force
	$(call refresh_hash,$@,$(LANE_PLACE_INPUTS))

$(LANE_STAMPS)/synth.done: $(LANE_STAMPS)/synth.sha $(SRAM_LIBS)
	$(call run_stage,$(LANE_STAMPS)/synth.time,$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) do-yosys-canonicalize do-yosys do-1_synth)
	RESULTS=$(LANE_RESULTS) openroad -no_splash -no_init -threads $(FLOW_CORES) -exit \
	  -log $(LANE_WORK)/reports/synth_cells.log flow/synth_report.tcl </dev/null
	@touch $@

$(LANE_STAMPS)/floorplan.done: $(LANE_STAMPS)/floorplan.sha $(LANE_STAMPS)/synth.done
	$(call run_stage,$(LANE_STAMPS)/floorplan.time,$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) do-floorplan)
	@touch $@

$(LANE_STAMPS)/place.done: $(LANE_STAMPS)/place.sha $(LANE_STAMPS)/floorplan.done
	$(call run_stage,$(LANE_STAMPS)/place.time,$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) do-place)
	@touch $@

# One session a corner, so that each view keeps its own clock-to-output
$(LANE_STAMPS)/views.done: $(LANE_STAMPS)/place.done flow/mark_estimate.py
	@mkdir -p $(LANE_VIEWS)
	for corner in slow fast; do \
	  $(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) ABSTRACT_SOURCE=3_place CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) ABSTRACT_SOURCE=3_place CORNERS= do-generate_abstract
	$(FLOW_PYTHON) flow/mark_estimate.py $(LANE_LEVEL) $(LANE_RESULTS) $(LANE_VIEWS)
	@touch $@

# ----------------------------------------------------------------------------
# Lane, clock tree to GDS
# ----------------------------------------------------------------------------

LANE_CTS_INPUTS   := $(LANE_STAMPS)/place.sha flow/$(LANE_FLOW)/cts_pre.tcl flow/$(LANE_FLOW)/cts_post.tcl \
	flow/$(LANE_FLOW)/spares.tcl flow/stage_timing.tcl
LANE_ROUTE_INPUTS := $(LANE_STAMPS)/cts.sha flow/$(LANE_FLOW)/route_pre.tcl flow/$(LANE_FLOW)/route_post.tcl
LANE_GDS_INPUTS   := $(LANE_STAMPS)/route.sha flow/$(LANE_FLOW)/final_post.tcl
LANE_VIEW_INPUTS  := $(LANE_STAMPS)/eco.sha flow/write_views.tcl constraints/rfi_lane.sdc
LANE_CORNERS      := slow typ fast

$(LANE_STAMPS)/cts.sha: $(LANE_STAMPS)/place.sha flow-force
	$(call refresh_hash,$@,$(LANE_CTS_INPUTS))

$(LANE_STAMPS)/route.sha: $(LANE_STAMPS)/cts.sha flow-force
	$(call refresh_hash,$@,$(LANE_ROUTE_INPUTS))

$(LANE_STAMPS)/gds.sha: $(LANE_STAMPS)/route.sha flow-force
	$(call refresh_hash,$@,$(LANE_GDS_INPUTS))

$(LANE_STAMPS)/final_views.sha: $(LANE_STAMPS)/eco.sha flow-force
	$(call refresh_hash,$@,$(LANE_VIEW_INPUTS))

$(LANE_STAMPS)/cts.done: $(LANE_STAMPS)/cts.sha $(LANE_STAMPS)/place.done
	$(call run_stage,$(LANE_STAMPS)/cts.time,$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) do-cts)
	@touch $@

# Detailed routing starts only once route_post.tcl accepts the global route
$(LANE_STAMPS)/route.done: $(LANE_STAMPS)/route.sha $(LANE_STAMPS)/cts.done
	$(call run_stage,$(LANE_STAMPS)/grt.time,$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) do-5_1_grt)
	$(call run_stage,$(LANE_STAMPS)/route.time,$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@touch $@

$(LANE_STAMPS)/gds.done: $(LANE_STAMPS)/gds.sha $(LANE_STAMPS)/route.done
	$(call run_stage,$(LANE_STAMPS)/finish.time,$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) do-finish)
	$(call run_stage,$(LANE_STAMPS)/gds.time,$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) do-gds)
	@touch $@

# One session a corner, from an SDC without the input driver, which the top
# supplies. The abstract comes from the stock stage.

$(LANE_STAMPS)/final_views.done: $(LANE_STAMPS)/final_views.sha $(LANE_STAMPS)/eco.done
	@mkdir -p $(LANE_FINAL_VIEWS)
	for corner in $(LANE_CORNERS); do \
	  RFI_ROOT=$(FLOW_ROOT) RFI_LEVEL=$(LANE_LEVEL) RFI_VIEWS_SDC=$(FLOW_ROOT)/constraints/rfi_lane.sdc RFI_CORNER=$$corner \
	    RESULTS=$(LANE_FINAL_RESULTS) VIEWS=$(LANE_FINAL_VIEWS) \
	    openroad -no_splash -no_init -threads $(FLOW_CORES) -exit \
	    -log $(LANE_FINAL_VIEWS)/views_$$corner.log flow/write_views.tcl </dev/null || exit 1; \
	done
	$(call orfs,$(LANE_LEVEL),$(LANE_WORK),$(LANE_DESIGN)) FLOW_VARIANT=$(ECO_VARIANT) CORNERS= do-generate_abstract
	cp $(LANE_FINAL_RESULTS)/$(LANE_LEVEL).lef $(LANE_FINAL_VIEWS)/$(LANE_LEVEL).lef
	@touch $@

lane-cts:   $(LANE_STAMPS)/cts.done
lane-route: $(LANE_STAMPS)/route.done
lane-gds:   $(LANE_STAMPS)/gds.done
lane-views: $(LANE_STAMPS)/final_views.done

lane-picture: $(LANE_STAMPS)/eco.done
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(LANE_FINAL_RESULTS)/6_final.gds \
	  -rd png=doc/lane_routed.png -rd width=1000 -rd height=780 -r flow/routed_picture.py

lane-synth:     $(LANE_STAMPS)/synth.done
lane-floorplan: $(LANE_STAMPS)/floorplan.done
lane-place:     $(LANE_STAMPS)/place.done
lane-abstract:  $(LANE_STAMPS)/views.done

lane-early: $(LANE_STAMPS)/place.done
	signoff run signoff/$(LANE_LEVEL).toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/$(LANE_LEVEL).early

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_SYNTH_INPUTS := $(TOP_DESIGN) $(call design_files,$(TOP_DESIGN)) \
	constraints/rfi_flagger.sdc $(sort flow/$(TOP_FLOW)/config.mk flow/$(TOP_LEVEL)/config.mk) flow/common.mk \
	flow/synth_report.tcl flow/synth_canonical.tcl
TOP_ROUTE_SCRIPTS := $(wildcard flow/$(TOP_FLOW)/cts_*.tcl flow/$(TOP_FLOW)/route_*.tcl flow/$(TOP_FLOW)/final_*.tcl \
	flow/$(TOP_FLOW)/eco_*.tcl)
TOP_PLACE_INPUTS := $(TOP_STAMPS)/synth.sha $(LANE_STAMPS)/place.sha \
	$(filter-out $(TOP_ROUTE_SCRIPTS),$(wildcard flow/$(TOP_FLOW)/*.tcl)) $(FLOW_SCRIPTS) \
	$(TOP_LANE_VIEWS)/$(LANE_LEVEL).lef $(foreach corner,slow typ fast,$(TOP_LANE_VIEWS)/$(LANE_LEVEL)_$(corner).lib)

$(TOP_STAMPS)/synth.sha: flow-force
	$(call refresh_hash,$@,$(TOP_SYNTH_INPUTS))

$(TOP_STAMPS)/place.sha: $(TOP_STAMPS)/synth.sha $(LANE_STAMPS)/place.sha $(TOP_LANE_DONE) flow-force
	$(call refresh_hash,$@,$(TOP_PLACE_INPUTS))

# The lane is a black box here, so the top synthesizes without its views
$(TOP_STAMPS)/synth.done: $(TOP_STAMPS)/synth.sha $(SRAM_LIBS)
	$(call run_stage,$(TOP_STAMPS)/synth.time,$(call orfs,$(TOP_LEVEL),$(TOP_WORK),$(TOP_DESIGN)) do-yosys-canonicalize do-yosys)
	@touch $@

$(TOP_STAMPS)/place.done: $(TOP_STAMPS)/place.sha $(TOP_STAMPS)/synth.done $(TOP_LANE_DONE)
	$(call run_stage,$(TOP_STAMPS)/floorplan.time,$(call orfs,$(TOP_LEVEL),$(TOP_WORK),$(TOP_DESIGN)) RFI_LANE_VIEWS=$(TOP_LANE_VIEWS) do-1_synth do-floorplan)
	RESULTS=$(TOP_RESULTS) openroad -no_splash -no_init -threads $(FLOW_CORES) -exit \
	  -log $(TOP_WORK)/reports/synth_cells.log flow/synth_report.tcl </dev/null
	$(call run_stage,$(TOP_STAMPS)/place.time,$(call orfs,$(TOP_LEVEL),$(TOP_WORK),$(TOP_DESIGN)) RFI_LANE_VIEWS=$(TOP_LANE_VIEWS) do-place)
	@touch $@

top-synth: $(TOP_STAMPS)/synth.done
top-place: $(TOP_STAMPS)/place.done

# On the placed strip, with the lane views that its placement read
top-early: $(TOP_STAMPS)/place.done
	signoff run signoff/$(TOP_LEVEL).toml --early $(TOP_RESULTS)/3_place.odb -D lane_views=$(patsubst $(FLOW_ROOT)/%,%,$(TOP_LANE_VIEWS)) \
	  --out build/signoff/$(TOP_LEVEL).early

signoff-early: lane-early top-early

# ----------------------------------------------------------------------------
# Floorplan checks
# ----------------------------------------------------------------------------

FLOORPLAN_CHECK = openroad -python -no_splash -no_init -threads 1 -exit scripts/check_floorplan.py

check-floorplan: $(LANE_STAMPS)/place.done
	$(FLOORPLAN_CHECK) --level $(LANE_LEVEL) --odb $(LANE_RESULTS)/3_place.odb \
	  --settings flow/$(LANE_LEVEL)/config.mk flow/common.mk

# The routed lane, after its ECO, against the utilization target
check-floorplan-routed: $(LANE_STAMPS)/eco.done
	$(FLOORPLAN_CHECK) --level $(LANE_LEVEL) --odb $(LANE_FINAL_RESULTS)/6_final.odb \
	  --chains $(subst /results/,/reports/,$(LANE_RESULTS))/scan_chains.txt \
	  --settings flow/$(LANE_LEVEL)/config.mk flow/common.mk

check-floorplan-top: $(TOP_STAMPS)/place.done
	$(FLOORPLAN_CHECK) --level $(TOP_LEVEL) --odb $(TOP_RESULTS)/3_place.odb \
	  --settings flow/$(TOP_LEVEL)/config.mk flow/common.mk

# Each stage check must stop on its own kind of bad input
check-flow-bad: $(LANE_STAMPS)/place.done
	RFI_ROOT=$(FLOW_ROOT) RESULTS=$(LANE_RESULTS) openroad -no_splash -no_init -threads 1 \
	  -exit -log build/flow/selftest.log flow/selftest.tcl </dev/null

# The bad settings must be refused, and for the reason that they carry
check-floorplan-bad: $(LANE_STAMPS)/place.done
	@mkdir -p build/flow
	@if $(FLOORPLAN_CHECK) --level rfi_lane --odb $(LANE_RESULTS)/3_place.odb \
	    --settings tests/cases/rfi_lane_bad.mk flow/common.mk > build/flow/check_bad.log 2>&1; then \
	  cat build/flow/check_bad.log; echo "check-floorplan-bad: the bad settings were accepted"; exit 1; fi
	@grep -q "FAIL routing" build/flow/check_bad.log || { cat build/flow/check_bad.log; echo "check-floorplan-bad: routing miss not reported"; exit 1; }
	@grep -q "FAIL outline" build/flow/check_bad.log || { cat build/flow/check_bad.log; echo "check-floorplan-bad: outline miss not reported"; exit 1; }
	@echo "check-floorplan-bad: bad settings refused as expected"

include flow/eco.mk flow/top_route.mk flow/handoff.mk
