CLOCK_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CLOCK_PROJECT)/flow/grade.mk
CLOCK_SCRIPT := $(CLOCK_PROJECT)/scripts/clock_check.tcl
CLOCK_CASE := $(CLOCK_PROJECT)/tests/cases/clock_late_branch
CLOCK_SHIFT_CASE := $(CLOCK_PROJECT)/tests/cases/clock_shift_trees
CLOCK_SCAN_CASE := $(CLOCK_PROJECT)/tests/cases/clock_scan_late
CLOCK_BUILD ?= $(CONFIG_BUILD)/clock

# LAYOUT
# The routed DEF is never a prerequisite, because the flow has a rule that would then build it.
# A SPEF for one corner is given as CLOCK_SPEF_slow, CLOCK_SPEF_typ or CLOCK_SPEF_fast, and
# otherwise each run extracts its own.
CLOCK_DEF ?= $(GRADE_BUILD)/flow/results/ihp-sg13g2/dunmore_rpt/$(FINAL_VARIANT)/6_final.def

# The synthesized netlist tells the cells that the layout added on a hold path from those of
# synthesis. It is never a prerequisite either.
CLOCK_SYNTH_NETLIST ?= $(if $(ECO),$(CONFIG_BUILD)/synth,$(GRADE_BUILD)/flow/synth)/dunmore_rpt.v

# CORNERS, MODES AND LIMITS
CLOCK_CORNERS ?= slow typ fast
CLOCK_MODES := func capture shift
CLOCK_CLOCKS_func := rx_clk tx_clk hclk
CLOCK_CLOCKS_capture := rx_clk tx_clk scan_clk
CLOCK_CLOCKS_shift := scan_clk
# The limits bind at the slow corner, where insertion is largest, and are kept at typ and fast too.
CLOCK_MAX_INSERTION_NS := 2.7
CLOCK_MAX_SKEW_NS := 0.6

# SHIFT TREES, HOLD PATHS AND SCAN ENABLE
# In shift scan_clk reaches the three trees through the controllers' selects and the hclk mux, and
# its sinks are grouped by the mux that they hang on. All of them together form one skew domain.
CLOCK_TREES_shift := u_rx_occ.u_select.u_cell u_tx_occ.u_select.u_cell u_hclk_mux.u_cell
CLOCK_HOLD_PATHS_shift := 10
CLOCK_SCAN_EN_shift := max min
CLOCK_SCAN_EN_capture := max

# Every run's log must hold each section of its mode.
CLOCK_SECTIONS_func := limits
CLOCK_SECTIONS_capture := limits scan_en.paths
CLOCK_SECTIONS_shift := grouped.by.tree limits between.trees hold.paths scan_en.paths

CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),clock-$(corner)-$(mode)))

.PHONY: clock-check clock-check-fault $(CLOCK_RUNS)

# RUNS
# $(1) is the run folder, $(2) the corner, $(3) the mode, $(4) the constraints, $(5) the clocks,
# $(6) the DEF, $(7) a SPEF or nothing and $(8) the synthesized netlist. The exit status is kept for
# the verdict.
define clock_run
	rm -rf $(1)
	mkdir -p $(1)
	CLOCK_DEF=$(strip $(6)) CLOCK_SPEF=$(strip $(7)) CLOCK_CORNER=$(2) CLOCK_MODE=$(3) CLOCK_SDC=$(strip $(4)) \
	CLOCK_CLOCKS="$(strip $(5))" CLOCK_TREES="$(CLOCK_TREES_$(3))" CLOCK_HOLD_PATHS=$(or $(CLOCK_HOLD_PATHS_$(3)),0) \
	CLOCK_SCAN_EN="$(CLOCK_SCAN_EN_$(3))" CLOCK_SYNTH_NETLIST=$(strip $(8)) \
	CLOCK_REPORTS=$(1) CLOCK_MAX_INSERTION_NS=$(CLOCK_MAX_INSERTION_NS) CLOCK_MAX_SKEW_NS=$(CLOCK_MAX_SKEW_NS) \
	    openroad -no_init -no_splash -threads 4 -exit $(CLOCK_SCRIPT) > $(1)/clock.log 2>&1; \
	    echo $$? > $(1)/status
	@grep -v '^\[INFO\|^\[WARNING' $(1)/clock.log
endef

$(CLOCK_RUNS): clock-%:
	$(call clock_run,$(CLOCK_BUILD)/$*,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)), \
	    $(CLOCK_PROJECT)/constraints/$(word 2,$(subst -, ,$*)).sdc, \
	    $(CLOCK_CLOCKS_$(word 2,$(subst -, ,$*))),$(CLOCK_DEF),$(CLOCK_SPEF_$(word 1,$(subst -, ,$*))), \
	    $(CLOCK_SYNTH_NETLIST))

# VERDICT
# $(1) is a run, such as slow-shift. Each clock pin of the mode must have passed on a line of its own.
define clock_verdict
	if test "$$(cat $(CLOCK_BUILD)/$(1)/status)" = 0 && grep -qx 'CLOCK PASS' $(CLOCK_BUILD)/$(1)/clock.log \
	    $(foreach section,$(CLOCK_SECTIONS_$(word 2,$(subst -, ,$(1)))), \
	        && grep -Eq '^clock: .*$(section)' $(CLOCK_BUILD)/$(1)/clock.log) \
	    $(foreach clock,$(CLOCK_CLOCKS_$(word 2,$(subst -, ,$(1)))), \
	        && grep -qx 'clock: $(clock) PASS' $(CLOCK_BUILD)/$(1)/clock.log); then \
	    echo "clock: $(1) PASS"; \
	else \
	    echo "clock: $(1) FAIL"; \
	    failed=1; \
	fi;
endef

clock-check: $(CLOCK_RUNS)
	@failed=0; \
	$(foreach run,$(CLOCK_RUNS:clock-%=%),$(call clock_verdict,$(run))) \
	exit $$failed

# FAULT CASE
# The case's tx_clk reaches three of its flops over 2.9 mm of unbuffered wire, so it must fail on
# both insertion and skew, while its rx_clk passes. Each expected line is a pattern.
clock-check-fault:
	$(call clock_run,$(CLOCK_BUILD)/late_branch,slow,func,$(CLOCK_CASE)/constraints.sdc,rx_clk tx_clk, \
	    $(CLOCK_CASE)/layout.def,$(CLOCK_CASE)/parasitics.spef)
	@test "$$(cat $(CLOCK_BUILD)/late_branch/status)" != 0
	@while read -r line; do \
	    grep -Eq -- "$$line" $(CLOCK_BUILD)/late_branch/clock.log || { echo "clock check missed: $$line"; exit 1; }; \
	done < $(CLOCK_CASE)/expected.txt
	@test $$(grep -c '^clock: .* FAIL' $(CLOCK_BUILD)/late_branch/clock.log) -eq 1
	@echo "clock check fails on clock_late_branch as expected"
	$(call clock_case_fault,shift_trees,$(CLOCK_SHIFT_CASE),shift,constraints.sdc,parasitics.spef,synthesized.v,expected.txt,3)
	$(call clock_case_fault,scan_en_held,$(CLOCK_SHIFT_CASE),shift,constraints_scan_en_held.sdc,parasitics.spef,synthesized.v,expected_scan_en_held.txt,0)
	$(call clock_case_fault,no_netlist,$(CLOCK_SHIFT_CASE),shift,constraints.sdc,parasitics.spef,missing.v,expected_no_netlist.txt,0)
	@echo "clock check fails on clock_shift_trees as expected"
	$(call clock_case_fault,shift_pin_late,$(CLOCK_SCAN_CASE),shift,shift.sdc,pin_late.spef,synthesized.v,expected_shift_pin_late.txt,4)
	$(call clock_case_fault,shift_tx_late,$(CLOCK_SCAN_CASE),shift,shift.sdc,tx_late.spef,synthesized.v,expected_shift_tx_late.txt,1)
	$(call clock_case_fault,capture_pin_late,$(CLOCK_SCAN_CASE),capture,capture.sdc,pin_late.spef,synthesized.v,expected_capture_pin_late.txt,1)
	@echo "clock check fails on clock_scan_late as expected"

# SHIFT AND CAPTURE FAULT CASES
# In clock_shift_trees the u_tx_occ tree reaches two of its flops over a long unbuffered wire
# (7.5 kohm, 0.5 pF) and one flop takes scan_clk straight from its port, so shift must fail that
# tree, all scan_clk sinks together and the stray sink while the other trees pass, and still report
# every section. The same layout must also fail when scan_en is held and so has no path, and when
# the synthesized netlist is missing.
# clock_scan_late has two flops close to the buffer of each tree. With pin_late.spef scan_clk crosses 8 kohm and
# 0.5 pF before all three muxes, so every tree and all sinks together must fail shift on insertion
# alone, and capture must fail scan_clk on insertion while the link clocks pass. With tx_late.spef
# only the branch to the u_tx_occ select is long (3 kohm, 0.3 pF), so each tree passes and all
# sinks together must fail shift on skew alone.
# $(1) is the run, $(2) the case, $(3) the mode, $(4) the constraints, $(5) the parasitics, $(6) the
# netlist, $(7) the expected lines and $(8) the number of verdict lines that fail.
define clock_case_fault
	$(call clock_run,$(CLOCK_BUILD)/$(1),slow,$(3),$(2)/$(4),$(CLOCK_CLOCKS_$(3)), \
	    $(2)/layout.def,$(2)/$(5),$(2)/$(6))
	@test "$$(cat $(CLOCK_BUILD)/$(1)/status)" != 0
	@while read -r line; do \
	    grep -Eq -- "$$line" $(CLOCK_BUILD)/$(1)/clock.log || { echo "clock check missed: $$line"; exit 1; }; \
	done < $(2)/$(7)
	@test $$(grep -c '^clock: .* FAIL' $(CLOCK_BUILD)/$(1)/clock.log) -eq $(8)
endef
