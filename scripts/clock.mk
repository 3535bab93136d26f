CLOCK_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
CLOCK_SCRIPT := $(CLOCK_PROJECT)/scripts/clock_check.tcl
CLOCK_CASE := $(CLOCK_PROJECT)/tests/cases/clock_late_branch
CLOCK_BUILD ?= $(CLOCK_PROJECT)/build/clock

# LAYOUT
# The routed DEF is never a prerequisite, because the flow has a rule that would then build it.
# A SPEF for one corner is given as CLOCK_SPEF_slow, CLOCK_SPEF_typ or CLOCK_SPEF_fast, and
# otherwise each run extracts its own.
CLOCK_DEF ?= $(CLOCK_PROJECT)/build/flow/results/ihp-sg13g2/dunmore_rpt/eco/6_final.def

# CORNERS, MODES AND LIMITS
CLOCK_CORNERS ?= slow typ fast
CLOCK_MODES := func capture
CLOCK_CLOCKS_func := rx_clk tx_clk hclk
CLOCK_CLOCKS_capture := rx_clk tx_clk
CLOCK_MAX_INSERTION_NS := 2.7
CLOCK_MAX_SKEW_NS := 0.6

CLOCK_RUNS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,$(CLOCK_MODES),clock-$(corner)-$(mode)))

.PHONY: clock-check clock-check-fault $(CLOCK_RUNS)

# RUNS
# $(1) is the run folder, $(2) the corner, $(3) the mode, $(4) the constraints, $(5) the clocks,
# $(6) the DEF and $(7) a SPEF or nothing. The exit status is kept for the verdict.
define clock_run
	rm -rf $(1)
	mkdir -p $(1)
	CLOCK_DEF=$(strip $(6)) CLOCK_SPEF=$(strip $(7)) CLOCK_CORNER=$(2) CLOCK_MODE=$(3) CLOCK_SDC=$(strip $(4)) \
	CLOCK_CLOCKS="$(strip $(5))" \
	CLOCK_REPORTS=$(1) CLOCK_MAX_INSERTION_NS=$(CLOCK_MAX_INSERTION_NS) CLOCK_MAX_SKEW_NS=$(CLOCK_MAX_SKEW_NS) \
	    openroad -no_init -no_splash -threads 4 -exit $(CLOCK_SCRIPT) > $(1)/clock.log 2>&1; \
	    echo $$? > $(1)/status
	@grep -v '^\[INFO\|^\[WARNING' $(1)/clock.log
endef

$(CLOCK_RUNS): clock-%:
	$(call clock_run,$(CLOCK_BUILD)/$*,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)), \
	    $(CLOCK_PROJECT)/constraints/$(word 2,$(subst -, ,$*)).sdc, \
	    $(CLOCK_CLOCKS_$(word 2,$(subst -, ,$*))),$(CLOCK_DEF),$(CLOCK_SPEF_$(word 1,$(subst -, ,$*))))

# VERDICT
clock-check: $(CLOCK_RUNS)
	@failed=0; \
	for run in $(CLOCK_RUNS:clock-%=%); do \
	    if test "$$(cat $(CLOCK_BUILD)/$$run/status)" = 0 && grep -qx 'CLOCK PASS' $(CLOCK_BUILD)/$$run/clock.log; then \
	        echo "clock: $$run PASS"; \
	    else \
	        echo "clock: $$run FAIL"; \
	        failed=1; \
	    fi; \
	done; \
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
