# ----------------------------------------------------------------------------
# eco.mk    Routed-database ECO targets for the lane and the top
# ----------------------------------------------------------------------------

.PHONY: lane-eco top-eco

# Setup is repaired 0.10 ns past zero under a late derate of 1.11 in place
# of the SDC's 1.05, for the gap between the flow's extraction and sign-off's.
# A driver above 85% of its capacitance limit is buffered: sign-off's slow
# extraction reads up to 11% more. A logic driver on a path under the margin
# whose output slew exceeds 0.35 ns at slow gets a buf_4 at its pin.
ECO_SETTINGS := RFI_ECO_SETUP_MARGIN=0.20 RFI_ECO_LATE_DERATE=1.11 RFI_ECO_SDC_LATE_DERATE=1.05 \
	RFI_ECO_HOLD_CELL=sg13g2_dlygate4sd3_1 RFI_ECO_LOAD_BUFFER=sg13g2_buf_8 RFI_ECO_CAP_RESERVE=0.85 \
	RFI_ECO_WEAK_SLEW=0.35 RFI_ECO_WEAK_BUFFER=sg13g2_buf_4

# The repair pass buffers and resizes from the routed database into its own
# variant, and the sizing pass resizes on the repair pass's extracted result
ECO_REPAIR_VARIANT := eco_repair

# $(call eco_pass,LEVEL,WORK,DESIGN,RESULTS,STAMPS,ARGS,PASS,SOURCE,VARIANT,TARGETS)
define eco_pass
	$(call run_stage,$(5)/eco_$(7).time,$(call orfs,$(1),$(2),$(3)) $(6) $(ECO_SETTINGS) \
	  RFI_ECO_PASS=$(7) RFI_ECO_SOURCE=$(8) FLOW_VARIANT=$(9) \
	  RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco run)
	@test -f $(4)/6_1_fill.odb || { echo "$(1): ECO $(7) pass wrote no 6_1_fill.odb"; exit 1; }
	$(call run_stage,$(5)/eco_$(7)_report.time,$(call orfs,$(1),$(2),$(3)) $(6) $(ECO_SETTINGS) \
	  RFI_ECO_PASS=$(7) RFI_ECO_SOURCE=$(8) FLOW_VARIANT=$(9) $(10))
	cp $(4)/6_1_fill.sdc $(4)/6_final.sdc
endef

# $(call eco_stage,LEVEL,WORK,DESIGN,RESULTS,STAMPS,ARGS) runs both passes,
# then the stock final report and GDS on the result
define eco_stage
	$(call eco_pass,$(1),$(2),$(3),$(patsubst %/$(ECO_VARIANT),%/$(ECO_REPAIR_VARIANT),$(4)),$(5),$(6),repair,base,$(ECO_REPAIR_VARIANT),do-6_report)
	$(call eco_pass,$(1),$(2),$(3),$(4),$(5),$(6),sizing,$(ECO_REPAIR_VARIANT),$(ECO_VARIANT),do-6_report do-gds)
endef

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

LANE_ECO_INPUTS := $(LANE_STAMPS)/gds.sha flow/eco.mk flow/eco.tcl flow/stage_timing.tcl flow/rfi_lane/config.mk \
	flow/rfi_lane/eco_memory_clock.tcl

$(LANE_STAMPS)/eco.sha: $(LANE_STAMPS)/gds.sha flow-force
	$(call refresh_hash,$@,$(LANE_ECO_INPUTS))

$(LANE_STAMPS)/eco.done: $(LANE_STAMPS)/eco.sha $(LANE_STAMPS)/gds.done
	$(call eco_stage,rfi_lane,$(LANE_WORK),$(LANE_DESIGN),$(LANE_FINAL_RESULTS),$(LANE_STAMPS))
	@touch $@

lane-eco: $(LANE_STAMPS)/eco.done

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The routed database itself stands for the top's route inputs
TOP_ECO_INPUTS := $(TOP_RESULTS)/6_final.odb flow/eco.mk flow/eco.tcl flow/stage_timing.tcl \
	$(sort flow/$(TOP_FLOW)/config.mk flow/$(TOP_LEVEL)/config.mk) flow/$(TOP_FLOW)/eco_lane_pins.tcl

$(TOP_STAMPS)/eco.sha: $(TOP_STAMPS)/gds.done flow-force
	$(call refresh_hash,$@,$(TOP_ECO_INPUTS))

$(TOP_STAMPS)/eco.done: $(TOP_STAMPS)/eco.sha $(TOP_STAMPS)/gds.done
	$(call eco_stage,$(TOP_LEVEL),$(TOP_WORK),$(TOP_DESIGN),$(TOP_FINAL_RESULTS),$(TOP_STAMPS),RFI_LANE_VIEWS=$(TOP_LANE_VIEWS) RFI_LANE_GDS=$(TOP_LANE_GDS))
	@touch $@

top-eco: $(TOP_STAMPS)/eco.done
