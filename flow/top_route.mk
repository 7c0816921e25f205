# ----------------------------------------------------------------------------
# top_route.mk    Top strip targets from clock tree to GDS
# ----------------------------------------------------------------------------

.PHONY: top-cts top-route top-gds top-picture top-power-sources

# ----------------------------------------------------------------------------
# Top, clock tree to GDS
# ----------------------------------------------------------------------------

TOP_CTS_INPUTS   := $(TOP_STAMPS)/place.sha flow/$(TOP_FLOW)/cts_pre.tcl flow/$(TOP_FLOW)/cts_trunk.tcl \
	flow/$(TOP_FLOW)/cts_post.tcl flow/stage_timing.tcl
TOP_ROUTE_INPUTS := $(TOP_STAMPS)/cts.sha flow/$(TOP_FLOW)/route_pre.tcl flow/$(TOP_FLOW)/route_post.tcl
TOP_GDS_INPUTS   := $(TOP_STAMPS)/route.sha flow/$(TOP_FLOW)/final_post.tcl $(TOP_LANE_GDS)

$(TOP_STAMPS)/cts.sha: $(TOP_STAMPS)/place.sha flow-force
	$(call refresh_hash,$@,$(TOP_CTS_INPUTS))

$(TOP_STAMPS)/route.sha: $(TOP_STAMPS)/cts.sha flow-force
	$(call refresh_hash,$@,$(TOP_ROUTE_INPUTS))

$(TOP_STAMPS)/gds.sha: $(TOP_STAMPS)/route.sha $(TOP_LANE_ROUTED) flow-force
	$(call refresh_hash,$@,$(TOP_GDS_INPUTS))

$(TOP_STAMPS)/cts.done: $(TOP_STAMPS)/cts.sha $(TOP_STAMPS)/place.done
	$(call run_stage,$(TOP_STAMPS)/cts.time,$(call orfs,$(TOP_LEVEL),$(TOP_WORK),$(TOP_DESIGN)) RFI_LANE_VIEWS=$(TOP_LANE_VIEWS) do-cts)
	@touch $@

# Detailed routing starts only once route_post.tcl accepts the global route
$(TOP_STAMPS)/route.done: $(TOP_STAMPS)/route.sha $(TOP_STAMPS)/cts.done
	$(call run_stage,$(TOP_STAMPS)/grt.time,$(call orfs,$(TOP_LEVEL),$(TOP_WORK),$(TOP_DESIGN)) RFI_LANE_VIEWS=$(TOP_LANE_VIEWS) do-5_1_grt)
	$(call run_stage,$(TOP_STAMPS)/route.time,$(call orfs,$(TOP_LEVEL),$(TOP_WORK),$(TOP_DESIGN)) RFI_LANE_VIEWS=$(TOP_LANE_VIEWS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	@touch $@

$(TOP_STAMPS)/gds.done: $(TOP_STAMPS)/gds.sha $(TOP_STAMPS)/route.done $(TOP_LANE_ROUTED)
	$(call run_stage,$(TOP_STAMPS)/finish.time,$(call orfs,$(TOP_LEVEL),$(TOP_WORK),$(TOP_DESIGN)) RFI_LANE_VIEWS=$(TOP_LANE_VIEWS) RFI_LANE_GDS=$(TOP_LANE_GDS) do-finish)
	$(call run_stage,$(TOP_STAMPS)/gds.time,$(call orfs,$(TOP_LEVEL),$(TOP_WORK),$(TOP_DESIGN)) RFI_LANE_VIEWS=$(TOP_LANE_VIEWS) RFI_LANE_GDS=$(TOP_LANE_GDS) do-gds)
	@touch $@

top-cts:   $(TOP_STAMPS)/cts.done
top-route: $(TOP_STAMPS)/route.done
top-gds:   $(TOP_STAMPS)/gds.done

top-picture: $(TOP_STAMPS)/eco.done
	QT_QPA_PLATFORM=offscreen klayout -zz -rd gds=$(TOP_FINAL_RESULTS)/6_final.gds \
	  -rd png=doc/top_routed.png -rd width=1400 -rd height=300 -r flow/routed_picture.py

# Feed points of the strip's sign-off, read from its routed grid
top-power-sources: $(TOP_STAMPS)/eco.done
	openroad -python -no_splash -no_init -threads 1 -exit scripts/power_sources.py \
	  --odb $(TOP_FINAL_RESULTS)/6_final.odb --toml signoff/$(TOP_LEVEL).toml
