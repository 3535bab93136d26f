# HAND-OFF VIEWS
# Each corner's parasitics and each timing view are written in a session of their own, since a
# session with several corners gives the fast view the slow clock-to-output. Parasitics and timing
# views are written into the work folder and moved into the hand-off folder once they are complete
# and checked.
HANDOFF := $(FLOW_BUILD)/handoff$(if $(ECO),_$(ECO))
HANDOFF_WORK := $(FLOW_BUILD)/handoff_work$(if $(ECO),_$(ECO))
HANDOFF_CORNERS := slow typ fast
HANDOFF_MODES := func shift capture
HANDOFF_RUN = $(ORFS) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/handoff.tcl HANDOFF_ODB=$(FINAL_RESULTS)/6_final.odb

# The functional view keeps the name dunmore_rpt_CORNER, and a test view is dunmore_rpt_MODE_CORNER.
handoff_library = dunmore_rpt_$(if $(filter func,$(1)),,$(1)_)$(2)
HANDOFF_LIBRARIES := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_library,$(mode),$(corner))))

HANDOFF_VIEWS := dunmore_rpt.gds dunmore_rpt.v dunmore_rpt.lef dunmore_rpt_scan_chains.txt \
                 $(foreach corner,$(HANDOFF_CORNERS),dunmore_rpt_$(corner).spef) \
                 $(addsuffix .lib,$(HANDOFF_LIBRARIES)) func.sdc shift.sdc capture.sdc

.PHONY: chain-list-fault view-check-fault handoff-manifest-fault

# ABSTRACT
$(HANDOFF)/dunmore_rpt.lef: $(FINAL_RESULTS)/6_final.odb $(FLOW_PROJECT)/flow/handoff.tcl
	@mkdir -p $(HANDOFF)
	$(HANDOFF_RUN) HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEW=abstract RUN_LOG_NAME_STEM=handoff_abstract

# PARASITICS
# The parasitics are those that the sign-off command extracts from the final layout, with maximum RC
# at the slow corner, minimum RC at the fast one and nominal RC at the typical one. The platform's own
# extraction rules hold a single corner.
$(HANDOFF_WORK)/signoff/report.json: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF_WORK)
	rm -rf $(HANDOFF_WORK)/signoff
	signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(HANDOFF_WORK)/signoff -j 8 \
	    > $(HANDOFF_WORK)/signoff.log 2>&1 || { tail -20 $(HANDOFF_WORK)/signoff.log; exit 1; }

$(HANDOFF)/dunmore_rpt_%.spef: $(HANDOFF_WORK)/signoff/report.json
	@mkdir -p $(HANDOFF)
	test -s $(firstword $(wildcard $(HANDOFF_WORK)/signoff/parasitics/$*_*.spef))
	cp $(HANDOFF_WORK)/signoff/parasitics/$*_*.spef $@

# TIMING VIEWS
# Every view must hold the five test pins, each with an arc unless its mode holds it constant or
# leaves it unused, and the arcs listed here for its mode. The test views are written one for each
# test mode, because the two modes hold scan_en at different values and select different clocks at
# the clock controllers. A single view with scan_en free was tried, and it held arcs that neither
# mode has (scan_in hold and scan_en setup and hold against the link clocks).
VIEW_CHECK := $(FLOW_PROJECT)/scripts/view_check.tcl
VIEW_ARCS_func := rx_clk:up_word[0]:setup rx_clk:up_word[0]:hold tx_clk:dn_word[0]:output \
                  hclk:hsel:setup hclk:hsel:hold hclk:hrdata[0]:output
VIEW_ARCS_shift := scan_clk:scan_clk:width scan_clk:scan_in[0]:setup scan_clk:scan_in[0]:hold \
                   scan_clk:scan_out[0]:output
VIEW_ARCS_capture := scan_clk:scan_clk:width rx_clk:up_word[0]:setup rx_clk:up_word[0]:hold \
                     tx_clk:dn_word[0]:output scan_clk:hsel:setup scan_clk:hsel:hold
# In functional operation the clock controllers and the hclk mux pass the functional clocks, so
# scan_clk reaches no flop and its pin has no arcs.
VIEW_UNUSED_func := scan_clk

# $(1) is the view's path without its suffix, $(2) the arcs it must hold and $(3) the test pins
# that its mode leaves unused. The log keeps the whole output, and the pin lines are shown.
view_check = set -o pipefail; VIEW_LIBERTY=$(1).lib VIEW_HELD=$(1).held VIEW_ARCS='$(strip $(2))' VIEW_UNUSED='$(3)' \
    openroad -no_init -no_splash -threads 1 -exit $(VIEW_CHECK) 2>&1 | tee $(1).check.log | grep -E '^(view|  )'

# $(1) is the mode and $(2) the corner.
define timing_view
$(HANDOFF)/$(call handoff_library,$(1),$(2)).lib: $(FINAL_RESULTS)/6_final.odb $(HANDOFF)/dunmore_rpt_$(2).spef \
        $(HANDOFF)/$(1).sdc $(FLOW_PROJECT)/flow/handoff.tcl $(VIEW_CHECK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	rm -f $(addprefix $(HANDOFF_WORK)/$(call handoff_library,$(1),$(2)),.lib .held .check.log)
	$(HANDOFF_RUN) HANDOFF_DIR=$(HANDOFF_WORK) HANDOFF_VIEW=timing CORNERS=$(2) \
	    HANDOFF_SDC=$(HANDOFF)/$(1).sdc HANDOFF_SPEF=$(HANDOFF)/dunmore_rpt_$(2).spef \
	    HANDOFF_LIBRARY=$(call handoff_library,$(1),$(2)) RUN_LOG_NAME_STEM=handoff_$(1)_$(2)
	$(call view_check,$(HANDOFF_WORK)/$(call handoff_library,$(1),$(2)),$(VIEW_ARCS_$(1)),$(VIEW_UNUSED_$(1)))
	mv $(HANDOFF_WORK)/$(call handoff_library,$(1),$(2)).lib $$@
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# CONSTRAINTS
# A hand-off SDC stands alone, with the grade's period written in (flow/grade.mk).
$(HANDOFF)/%.sdc: $(GRADE_SDC_DIR)/%.sdc
	@mkdir -p $(HANDOFF)
	cp $< $@

# SCAN CHAINS
# The flow's list is traced again in the final netlist, so the hand-off list follows the layout.
CHAIN_LIST := $(FLOW_PROJECT)/scripts/chain_list.py

$(HANDOFF)/dunmore_rpt_scan_chains.txt: $(FINAL_RESULTS)/6_final.gds $(CHAIN_LIST) $(FLOW_PROJECT)/scripts/netlist_reader.py
	@mkdir -p $(HANDOFF)
	python3 $(CHAIN_LIST) --netlist $(FINAL_RESULTS)/6_final.v --chains $(FINAL_CHAINS) --out $@

# LAYOUT AND NETLIST
$(HANDOFF)/dunmore_rpt.gds $(HANDOFF)/dunmore_rpt.v: $(HANDOFF)/dunmore_rpt.%: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $(FINAL_RESULTS)/6_final.$* $@

# MANIFEST
# The grades and the compact derivative hand off views of the same names and the same cell name, so
# each folder gets a manifest that names its configuration, checks the LEF's die and the SDC's link
# period against it, and lists a checksum of every view.
HANDOFF_MANIFEST := $(FLOW_PROJECT)/scripts/handoff_manifest.py
HANDOFF_CONFIGURATION := $(if $(DERIVATIVE),$(DERIVATIVE) derivative,$(GRADE) MHz grade)$(if $(ECO), with ECO 1 (COUNTER_CLEAR, ID 0x52505402))
HANDOFF_DIE = $(shell sed -n 's/^export DIE_AREA = //p' $(CONFIG_MK) $(DERIVATIVE_MK) | tail -1)
HANDOFF_COMMIT = $(shell git -C $(FLOW_PROJECT) rev-parse --short=7 HEAD)$(if $(shell git -C $(FLOW_PROJECT) status --porcelain -- rtl constraints flow tools eco),+local changes)

$(HANDOFF)/dunmore_rpt_views.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(HANDOFF_MANIFEST) FORCE
	python3 $(HANDOFF_MANIFEST) --folder $(HANDOFF) --configuration "$(HANDOFF_CONFIGURATION)" \
	    --make-args "$(GRADE_MAKE_ARGS)" --die "$(HANDOFF_DIE)" --period $(LINK_PERIOD_NS) \
	    --commit "$(HANDOFF_COMMIT)" --out $@ $(HANDOFF_VIEWS)

handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) $(HANDOFF)/dunmore_rpt_views.txt
	@ls -l $^

# FAULT CASES
# The bad chain case must fail for each of the reasons that it was built to show, and write no
# list. A chain list with a line that cannot be read must fail too.
CHAIN_CASE := $(FLOW_PROJECT)/tests/cases/chain_list_bad

chain-list-fault:
	@mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/chain_list_bad.txt
	! python3 $(CHAIN_LIST) --netlist $(CHAIN_CASE)/netlist.v --chains $(CHAIN_CASE)/scan_chains.txt \
	    --out $(HANDOFF_WORK)/chain_list_bad.txt > $(HANDOFF_WORK)/chain_list_bad.log
	@cat $(HANDOFF_WORK)/chain_list_bad.log
	@test ! -e $(HANDOFF_WORK)/chain_list_bad.txt
	@while read -r line; do \
	    grep -qF -- "$$line" $(HANDOFF_WORK)/chain_list_bad.log || { echo "chain list missed: $$line"; exit 1; }; \
	done < $(CHAIN_CASE)/expected.txt
	! python3 $(CHAIN_LIST) --netlist $(CHAIN_CASE)/netlist.v --chains $(CHAIN_CASE)/scan_chains_unread.txt \
	    --out $(HANDOFF_WORK)/chain_list_bad.txt > $(HANDOFF_WORK)/chain_list_unread.log
	@cat $(HANDOFF_WORK)/chain_list_unread.log
	@grep -qF 'scan_chains_unread.txt:3: cannot read' $(HANDOFF_WORK)/chain_list_unread.log
	@test ! -e $(HANDOFF_WORK)/chain_list_bad.txt
	@echo "chain list fails on chain_list_bad as expected"

# The bad view lacks scan_out, the hold arc of scan_in and any arc at a free scan_en, and must fail
# for each. A view that is not there must fail too.
VIEW_CASE := $(FLOW_PROJECT)/tests/cases/view_bad

view-check-fault:
	@mkdir -p $(HANDOFF_WORK)
	cp $(VIEW_CASE)/view.lib $(VIEW_CASE)/view.held $(HANDOFF_WORK)/
	! ( $(call view_check,$(HANDOFF_WORK)/view,$(VIEW_ARCS_shift),) )
	@while read -r line; do \
	    grep -qF -- "$$line" $(HANDOFF_WORK)/view.check.log || { echo "view check missed: $$line"; exit 1; }; \
	done < $(VIEW_CASE)/expected.txt
	rm -f $(HANDOFF_WORK)/view.lib
	! ( $(call view_check,$(HANDOFF_WORK)/view,$(VIEW_ARCS_shift),) )
	@grep -qF 'view: cannot read' $(HANDOFF_WORK)/view.check.log
	@echo "view check fails on view_bad and on a missing view as expected"

# A LEF of another die, an SDC of another period and a missing view must each stop the manifest
# before it writes anything.
MANIFEST_CASE := $(FLOW_PROJECT)/tests/cases/manifest_bad

handoff-manifest-fault:
	@mkdir -p $(HANDOFF_WORK)
	rm -f $(HANDOFF_WORK)/manifest_bad.txt
	@for case in "compact derivative|0 0 1874.40 1258.74|8.333|func.sdc|the LEF is 2073.12 x 1391.04 um" \
	             "135 MHz grade|0 0 2073.12 1391.04|7.407|func.sdc|func.sdc gives rx_clk 8.333 ns" \
	             "120 MHz grade|0 0 2073.12 1391.04|8.333|dunmore_rpt.gds|no view dunmore_rpt.gds"; do \
	    IFS='|' read -r name die period view expected <<< "$$case"; \
	    if python3 $(HANDOFF_MANIFEST) --folder $(MANIFEST_CASE) --configuration "$$name" --die "$$die" \
	        --period $$period --commit test --out $(HANDOFF_WORK)/manifest_bad.txt dunmore_rpt.lef $$view \
	        > $(HANDOFF_WORK)/manifest_bad.log 2>&1; then \
	        echo "hand-off manifest accepted the $$name case, but must fail"; exit 1; \
	    fi; \
	    cat $(HANDOFF_WORK)/manifest_bad.log; \
	    grep -qF "$$expected" $(HANDOFF_WORK)/manifest_bad.log || { echo "hand-off manifest missed: $$expected"; exit 1; }; \
	    test ! -e $(HANDOFF_WORK)/manifest_bad.txt; \
	done
	@echo "hand-off manifest fails on another die, another period and a missing view as expected"
