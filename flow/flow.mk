FLOW_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(FLOW_PROJECT)/tools/tools.mk
include $(FLOW_PROJECT)/flow/grade.mk

FLOW_BUILD := $(GRADE_BUILD)/flow
FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dunmore_rpt/base
# The final layout is the second round of the timing ECO, a variant of its own that starts from the
# first round's, which starts from the base variant's.
ECO_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dunmore_rpt/eco
FINAL_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dunmore_rpt/$(FINAL_VARIANT)
# An ECO writes the chain list of its own layout.
FINAL_CHAINS = $(if $(ECO),$(FINAL_RESULTS),$(FLOW_RESULTS))/scan_chains.txt
FLOW_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/dunmore_rpt/base
FLOW_STAMPS := $(FLOW_BUILD)/stamps
SYNTH_DIR := $(FLOW_BUILD)/synth
NETLIST := $(SYNTH_DIR)/dunmore_rpt.v
RTL_FILES ?= $(FLOW_PROJECT)/rtl/rpt_pkg.sv $(filter-out %/rpt_pkg.sv,$(sort $(wildcard $(FLOW_PROJECT)/rtl/*.sv)))

# A derivative's settings file reads config.mk and overrides it where the derivative differs.
ORFS_CONFIG := $(or $(DERIVATIVE_MK),$(FLOW_PROJECT)/flow/config.mk)
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(ORFS_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=base \
       OPENROAD_EXE=$(PNR_EXE)

# A stamp changes only when the content of its inputs does, so a stage is redone only then.
define content_stamp
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# config.mk is laid out by stage. The early stamp covers everything ahead of the clock tree, and each
# later stage covers its own section, up to the next blank line.
CONFIG_MK := $(FLOW_PROJECT)/flow/config.mk
define config_stamp
	@mkdir -p $(dir $@)
	@sed -n '/^# $(1)$$/,/^$$/p' $(CONFIG_MK) | cat - $(filter-out FORCE $(CONFIG_MK),$^) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

.PHONY: synth floorplan place cts route eco gds final handoff flow-ci equiv early check-layout check-layout-fault FORCE

# CONSTRAINTS OF THE GRADE
# The flow reads copies of the constraint files with the grade's period written in, since it copies
# them away from the grade table.
GRADE_SDC_DIR := $(FLOW_BUILD)/constraints
GRADE_SDC := $(GRADE_SDC_DIR)/flow.sdc
$(GRADE_SDC_DIR)/%.sdc: $(FLOW_PROJECT)/constraints/%.sdc $(FLOW_PROJECT)/constraints/grades.tcl FORCE
	$(call grade_sdc,$<,$@)
# The mode files' copies are made by the pattern rule alone, and make would delete them as
# intermediate files after each run, which rewrote every hand-off timing view on the next one.
.SECONDARY: $(addprefix $(GRADE_SDC_DIR)/,func.sdc shift.sdc capture.sdc)

# SYNTHESIS
$(FLOW_STAMPS)/synth: $(RTL_FILES) $(SYNTH_INPUTS) $(GRADE_SDC) FORCE
	$(content_stamp)

$(NETLIST): $(FLOW_STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	DESIGN_NAME=dunmore_rpt SYNTH_OUT=$(SYNTH_DIR) SYNTH_SDC=$(GRADE_SDC) \
	RTL_FILES="$(RTL_FILES)" $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack) " $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

$(FLOW_RESULTS)/1_2_yosys.v: $(NETLIST)
	@mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(GRADE_SDC)
	@mkdir -p $(dir $@)
	cmp -s $< $@ || cp $< $@

# FLOORPLAN
# A derivative's settings file overrides config.mk in every stage, so its whole content joins each
# stage's stamp.
$(FLOW_STAMPS)/config: $(CONFIG_MK) $(DERIVATIVE_MK) FORCE
	@mkdir -p $(dir $@)
	@(sed '/^# CLOCK TREE$$/,$$d' $<$(if $(DERIVATIVE_MK),; cat $(DERIVATIVE_MK))) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(FLOW_STAMPS)/floorplan: $(addprefix $(FLOW_PROJECT)/flow/,floorplan_area.tcl floorplan.tcl scan_swap.tcl scan_cells.tcl tracks.tcl) FORCE
	$(content_stamp)
$(FLOW_STAMPS)/tapcell: $(FLOW_PROJECT)/flow/tapcell.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/pdn: $(addprefix $(FLOW_PROJECT)/flow/,pdn.tcl floorplan_done.tcl) FORCE
	$(content_stamp)

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOW_STAMPS)/config $(LAYOUT_INPUTS)
	$(ORFS) do-1_synth
	$(LAYOUT_LOG_CHECK) $(FLOW_LOGS)/1_synth.log || { rm -f $@; exit 1; }

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/floorplan
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_STAMPS)/tapcell
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_STAMPS)/pdn
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# PLACEMENT
$(FLOW_STAMPS)/stitch: $(FLOW_PROJECT)/flow/scan_stitch.tcl $(FLOW_PROJECT)/flow/domain_regions.tcl FORCE
	$(content_stamp)
$(FLOW_STAMPS)/placed: $(addprefix $(FLOW_PROJECT)/flow/,placed.tcl place_repair.tcl fanout_trees.tcl ties.tcl) FORCE
	$(content_stamp)

$(FLOW_RESULTS)/3_2_place_iop.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/stitch
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/3_2_place_iop.odb $(FLOW_STAMPS)/placed
	$(ORFS) do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

place: $(FLOW_RESULTS)/3_3_place_gp.odb

# CLOCK TREE
$(FLOW_STAMPS)/cts: $(CONFIG_MK) $(DERIVATIVE_MK) $(addprefix $(FLOW_PROJECT)/flow/,cts.tcl post_cts.tcl sram_clock_lead.tcl constraints_after_tree.tcl) \
                    $(GRADE_SDC) FORCE
	$(call config_stamp,CLOCK TREE)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(ORFS) do-4_1_cts do-4_cts

cts: $(FLOW_RESULTS)/4_cts.odb

# ROUTING
$(FLOW_STAMPS)/route: $(CONFIG_MK) $(DERIVATIVE_MK) $(addprefix $(FLOW_PROJECT)/flow/,global_route.tcl detail_route.tcl) FORCE
	$(call config_stamp,ROUTING)

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/route
	$(ORFS) do-5_1_grt

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route

route: $(FLOW_RESULTS)/5_2_route.odb

# FINISH
$(FLOW_STAMPS)/finish: $(CONFIG_MK) $(DERIVATIVE_MK) $(FLOW_PROJECT)/flow/constraints_after_tree.tcl FORCE
	$(call config_stamp,FINISH)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/finish
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb
	$(ORFS) do-gds

# TIMING ECO
# The routed layout is repaired once more on the parasitics that sign-off extracts from it for each
# corner, since every repair before it ran on estimated wires. The result is a variant of its own,
# which the final report and the GDS merge then finish as usual.
ECO_BUILD := $(FLOW_BUILD)/eco
ECO_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/dunmore_rpt/eco
# The nets that the ECO adds or reroutes are timed on estimates until sign-off extracts them again.
# On R8 a hold end that the ECO left at +0.051 ns came out at +0.030 ns extracted, so hold is
# repaired to 0.08 ns in the 120 MHz grade. In the 135 MHz grade's trial G2 the ECO's 0.08 ns came
# out at +0.043 ns extracted, on an SRAM input, so that grade repairs hold to 0.1 ns. The router's own
# timer reads hold into SRAM data pins 30 to 40 ps above sign-off's on the same parasitics, which a
# second round on the extracted layout does not close (0.081 ns in its own view, 0.041 ns at
# sign-off, on a 120 MHz build at 0.08 ns), so every configuration repairs hold to 0.1 ns.
# Setup: at 120 MHz the ECO sizes paths up to 0.6 ns of slack, since R7 read the nak look-up 0.43 ns
# slower extracted than at global route. At 135 MHz the floor is the SRAM read stage, which has no
# logic to size, at about +0.2 ns after the lead of the read clocks (G2), so a margin of 0.3 ns makes
# the ECO size every logic path to sit above that floor without chasing the read paths far.
ECO_HOLD_MARGIN_120 := 0.1
ECO_SETUP_MARGIN_120 := 0.6
ECO_HOLD_MARGIN_135 := 0.1
ECO_SETUP_MARGIN_135 := 0.3
# The compact derivative starts from the 120 MHz grade's margins, with hold at 0.1 ns as in the
# 135 MHz grade, where 0.08 ns had come out at 0.047 ns extracted.
ECO_HOLD_MARGIN_compact := 0.1
ECO_SETUP_MARGIN_compact := 0.6
ECO_HOLD_MARGIN ?= $(ECO_HOLD_MARGIN_$(CONFIG_KEY))
ECO_SETUP_MARGIN ?= $(ECO_SETUP_MARGIN_$(CONFIG_KEY))
ifeq ($(ECO_HOLD_MARGIN)$(ECO_SETUP_MARGIN),)
$(error no timing ECO margins for the configuration $(CONFIG_KEY))
endif
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(ORFS_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=eco \
           OPENROAD_EXE=$(PNR_EXE)

$(FLOW_STAMPS)/eco: $(FLOW_PROJECT)/flow/eco.tcl $(FLOW_PROJECT)/flow/constraints_after_tree.tcl \
                    $(GRADE_SDC) $(DERIVATIVE_MK) FORCE
	@mkdir -p $(dir $@)
	@(cat $(filter-out FORCE,$^); echo $(ECO_HOLD_MARGIN) $(ECO_SETUP_MARGIN)) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_BUILD)/parasitics/slow.spef: $(FLOW_RESULTS)/6_final.gds
	rm -rf $(ECO_BUILD)/signoff $(ECO_BUILD)/parasitics
	mkdir -p $(ECO_BUILD)/parasitics
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=base --out $(ECO_BUILD)/signoff -j 8 \
	    > $(ECO_BUILD)/signoff.log 2>&1 || { tail -20 $(ECO_BUILD)/signoff.log; exit 1; }
	cp $(ECO_BUILD)/signoff/parasitics/fast_*.spef $(ECO_BUILD)/parasitics/fast.spef
	cp $(ECO_BUILD)/signoff/parasitics/slow_*.spef $(ECO_BUILD)/parasitics/slow.spef

$(ECO_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_final.odb $(ECO_BUILD)/parasitics/slow.spef $(FLOW_STAMPS)/eco
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	rm -f $@
	$(ORFS_ECO) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_INPUT=$(FLOW_RESULTS)/6_final.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_SPEF_slow=$(ECO_BUILD)/parasitics/slow.spef ECO_SPEF_fast=$(ECO_BUILD)/parasitics/fast.spef
	$(LAYOUT_LOG_CHECK) $(ECO_LOGS)/6_0_eco.log || { rm -f $@; exit 1; }
	@grep -q '^ECO after' $(ECO_LOGS)/6_0_eco.log || { rm -f $@; exit 1; }
	@grep -E '^ECO' $(ECO_LOGS)/6_0_eco.log

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ECO) do-6_report do-gds

# SECOND ECO ROUND
# The first round times the hold buffers that it adds, and the nets that it reroutes, on estimated
# wires. On the compact derivative's run CD2 it left hold at +0.1005 ns and sign-off measured +0.063 ns
# on the extracted layout, on SRAM write-data inputs of the local pair. Every configuration therefore
# repairs once more on the first round's extracted layout, with the same margins.
ECO2_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dunmore_rpt/eco2
ECO2_BUILD := $(FLOW_BUILD)/eco2
ECO2_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/dunmore_rpt/eco2
ORFS_ECO2 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ORFS_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=eco2 \
            OPENROAD_EXE=$(PNR_EXE)

$(ECO2_BUILD)/parasitics/slow.spef: $(ECO_RESULTS)/6_final.gds
	rm -rf $(ECO2_BUILD)/signoff $(ECO2_BUILD)/parasitics
	mkdir -p $(ECO2_BUILD)/parasitics
	signoff run $(SIGNOFF_CONFIG) --only parasitics -D variant=eco --out $(ECO2_BUILD)/signoff -j 8 \
	    > $(ECO2_BUILD)/signoff.log 2>&1 || { tail -20 $(ECO2_BUILD)/signoff.log; exit 1; }
	cp $(ECO2_BUILD)/signoff/parasitics/fast_*.spef $(ECO2_BUILD)/parasitics/fast.spef
	cp $(ECO2_BUILD)/signoff/parasitics/slow_*.spef $(ECO2_BUILD)/parasitics/slow.spef

# The first round's final report writes its 6_final.odb beside the GDS, so the GDS stands for both.
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_final.gds $(ECO2_BUILD)/parasitics/slow.spef $(FLOW_STAMPS)/eco
	@mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	rm -f $@
	$(ORFS_ECO2) run RUN_SCRIPT=$(FLOW_PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	    ECO_INPUT=$(ECO_RESULTS)/6_final.odb ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_SPEF_slow=$(ECO2_BUILD)/parasitics/slow.spef ECO_SPEF_fast=$(ECO2_BUILD)/parasitics/fast.spef
	$(LAYOUT_LOG_CHECK) $(ECO2_LOGS)/6_0_eco.log || { rm -f $@; exit 1; }
	@grep -q '^ECO after' $(ECO2_LOGS)/6_0_eco.log || { rm -f $@; exit 1; }
	@grep -E '^ECO' $(ECO2_LOGS)/6_0_eco.log

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb
	$(ORFS_ECO2) do-6_report do-gds

eco: $(FINAL_RESULTS)/6_final.gds

gds final: $(FINAL_RESULTS)/6_final.gds

include $(FLOW_PROJECT)/flow/handoff.mk

# CHECKS
$(FLOW_BUILD)/equiv/passed: $(FLOW_RESULTS)/3_3_place_gp.odb $(EQUIV_INPUTS)
	rm -f $@
	$(EQUIV_CMD) $(FLOW_RESULTS)/3_3_place_gp.v $(SYNTH_DIR)/stages $(FLOW_BUILD)/equiv $(RTL_FILES)
	touch $@

equiv: $(FLOW_BUILD)/equiv/passed

early: $(FLOW_RESULTS)/3_3_place_gp.odb
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.def

# A derivative is held to its own settings and to its own outline section of the specification.
LAYOUT_PLAN_ARGS := --config $(FLOW_PROJECT)/flow/config.mk \
    $(if $(DERIVATIVE),--config $(DERIVATIVE_MK) --outline-section "Compact outline")
check-layout: $(FLOW_RESULTS)/3_3_place_gp.odb
	python3 $(FLOW_PROJECT)/scripts/check_layout.py $(LAYOUT_PLAN_ARGS) \
	    --floorplan $(FLOW_RESULTS)/2_floorplan.def --placed $(FLOW_RESULTS)/3_3_place_gp.def \
	    --chains $(FLOW_RESULTS)/scan_chains.txt --specification $(FLOW_PROJECT)/doc/specification.rst

# The bad case must fail, and for each of the reasons that it was built to show.
LAYOUT_CASE := $(FLOW_PROJECT)/tests/cases/layout_bad
check-layout-fault:
	@mkdir -p $(FLOW_BUILD)
	! python3 $(FLOW_PROJECT)/scripts/check_layout.py --config $(LAYOUT_CASE)/config.mk \
	    --floorplan $(LAYOUT_CASE)/layout.def --placed $(LAYOUT_CASE)/layout.def \
	    --chains $(LAYOUT_CASE)/scan_chains.txt --specification $(LAYOUT_CASE)/specification.rst \
	    > $(FLOW_BUILD)/layout_bad.log
	@while read -r line; do \
	    grep -q -- "$$line" $(FLOW_BUILD)/layout_bad.log || { echo "check_layout missed: $$line"; exit 1; }; \
	done < $(LAYOUT_CASE)/expected.txt
	! python3 $(FLOW_PROJECT)/scripts/check_layout.py --config $(LAYOUT_CASE)/config.mk --config $(LAYOUT_CASE)/compact.mk \
	    --outline-section "Compact outline" \
	    --floorplan $(LAYOUT_CASE)/layout.def --placed $(LAYOUT_CASE)/layout.def \
	    --chains $(LAYOUT_CASE)/scan_chains.txt --specification $(LAYOUT_CASE)/specification.rst \
	    > $(FLOW_BUILD)/layout_bad_compact.log
	@while read -r line; do \
	    grep -qF -- "$$line" $(FLOW_BUILD)/layout_bad_compact.log || { echo "check_layout missed: $$line"; exit 1; }; \
	done < $(LAYOUT_CASE)/expected_compact.txt
	@echo "check_layout fails on $(notdir $(LAYOUT_CASE)) as expected, with the 120 MHz and the derivative's settings"

flow-ci: place equiv check-layout early
