# HAND-OFF VIEWS
# Each corner's parasitics and timing view are written in a session of their own, since a session
# with several corners gives the fast view the slow clock-to-output.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CORNERS := slow fast
HANDOFF_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/handoff.tcl HANDOFF_DIR=$(HANDOFF) \
              HANDOFF_SDC=$(FLOW_PROJECT)/constraints/func.sdc

$(HANDOFF)/dunmore_rpt.lef: $(FLOW_RESULTS)/6_final.odb $(FLOW_PROJECT)/flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) HANDOFF_VIEW=abstract RUN_LOG_NAME_STEM=handoff_abstract

$(HANDOFF)/dunmore_rpt_%.lib: $(FLOW_RESULTS)/6_final.odb $(FLOW_PROJECT)/flow/handoff.tcl $(FLOW_PROJECT)/constraints/func.sdc
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) HANDOFF_VIEW=timing CORNERS=$* RUN_LOG_NAME_STEM=handoff_$*

$(HANDOFF)/%.sdc: $(FLOW_PROJECT)/constraints/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/dunmore_rpt.gds $(HANDOFF)/dunmore_rpt.v $(HANDOFF)/scan_chains.txt: $(HANDOFF)/%: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $(FLOW_RESULTS)/$(if $(filter dunmore_rpt.%,$*),6_final$(suffix $*),$*) $@

handoff: $(addprefix $(HANDOFF)/,dunmore_rpt.gds dunmore_rpt.v dunmore_rpt.lef scan_chains.txt \
                                 $(foreach c,$(HANDOFF_CORNERS),dunmore_rpt_$(c).lib) func.sdc shift.sdc capture.sdc)
	@ls -l $(HANDOFF)
