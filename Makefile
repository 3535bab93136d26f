# Dunmore-RPT build: simulation, protocol models, synthesis and layout,
# sign-off and hand-off views. Results go under build/.

SHELL := /bin/bash
ROOT := $(CURDIR)
include flow/grade.mk
BUILD := $(GRADE_BUILD)
SIGNOFF_CONFIG := $(GRADE_SIGNOFF_CONFIG)
# The bench runs at the grade's period, in the grade's build folder.
TB_BUILD := $(patsubst $(ROOT)/%,%,$(BUILD))/tb
TB_PERIOD_NS := $(LINK_PERIOD_NS)

.PHONY: all ci-function ci-bench ci-lock signoff-function signoff own-checks feed-points occ-check occ-check-fault occ-result \
        occ-result-fault check-own-faults clean grade-configs grade-configs-check grade-configs-fault

all: place

include flow/flow.mk
include tb/bench.mk
include model/model.mk
include scripts/own.mk
include scripts/power.mk
include scripts/clock.mk
include eco/eco.mk

# SIGN-OFF
# An ECO's function checks read the patched copies of the RTL and the bench.
ci-function: $(if $(ECO),eco1-sources)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

# The 135 MHz grade runs the 120 MHz grade's RTL and bench at its own period, so CI runs its bench and
# leaves coverage and mutants, which the RTL alone decides, to the 120 MHz grade.
ci-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j 8

ci-lock:
	signoff run $(SIGNOFF_CONFIG) --only lock

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Every level from the committed files to GDS, then the sign-off command and the project's own
# checks on the final layout. Each runs even when an earlier one fails; make ends with a failure
# if any did.
FINAL := $(FINAL_RESULTS)/6_final

# SIGNOFF_ARGS passes options such as --record or --release to the sign-off command.
# The 120 MHz grade's run goes on to ECO 1, which is made on its final layout and signed off the
# same way.
signoff: gds handoff $(if $(ECO),eco1-sources)
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	$(if $(ECO)$(filter-out 120,$(CONFIG_KEY)),,$(MAKE) signoff ECO=eco1 || status=1;) \
	exit $$status

own-checks:
	$(if $(ECO),$(MAKE) trace-compare)
	$(if $(ECO),$(MAKE) eco1-netlist-runs)
	$(MAKE) occ-check
	$(MAKE) occ-result
	$(MAKE) reset-check
	$(MAKE) reset-check NETLIST=$(FINAL).v
	$(MAKE) scan-check NETLIST=$(FINAL).v CHAINS=$(FINAL_CHAINS)
	$(MAKE) gating-check NETLIST=$(FINAL).v
	$(MAKE) clock-check CLOCK_DEF=$(FINAL).def $(foreach corner,slow typ fast,CLOCK_SPEF_$(corner)=$(HANDOFF)/dunmore_rpt_$(corner).spef)
	$(MAKE) cell-breakdown
	$(MAKE) power-activity NETLIST=$(FINAL).v
	$(MAKE) power-ratio NETLIST=$(FINAL).v SPEF=$(FINAL).spef
	$(MAKE) power-result
	$(MAKE) power-classes NETLIST=$(FINAL).v SPEF=$(FINAL).spef
	$(MAKE) power-classes-fault NETLIST=$(FINAL).v SPEF=$(FINAL).spef

# SUPPLY FEED POINTS
# The IR-drop check feeds the grid where the chip reaches it, at the ends of the TopMetal2 straps.
# The points follow the outline and the grid, so they are written again whenever either changes.
# The speed grades share one outline and one file; a derivative has its own.
SOURCES_TOML := signoff/dunmore_rpt$(if $(DERIVATIVE),_$(DERIVATIVE)).sources.toml

feed-points:
	python3 scripts/feed_points.py $(FINAL).def $(SOURCES_TOML)

# CLOCK CONTROLLER
# The controller's bench runs at the grade's link period.
OCC_ENV = OCC_BUILD=$(CONFIG_BUILD)/occ OCC_PERIOD_PS=$(shell awk 'BEGIN { printf "%d", $(LINK_PERIOD_NS) * 1000 + 0.5 }')

occ-check:
	$(OCC_ENV) bash tests/occ/run.sh

occ-check-fault:
	$(OCC_ENV) bash tests/occ/run.sh --broken

# The document names the commit of the run, marked when the controller, its bench or the generator
# differ from it.
OCC_COMMIT = $(shell git rev-parse --short=7 HEAD)$(if $(shell git status --porcelain -- rtl tests/occ tests/models scripts/occ_result.py),+local changes)
OCC_RESULT = python3 scripts/occ_result.py --command "make occ-result$(if $(GRADE_MAKE_ARGS), $(GRADE_MAKE_ARGS))" --commit "$(OCC_COMMIT)"

occ-result:
	$(OCC_ENV) bash tests/occ/run.sh; status=$$?; \
	$(OCC_RESULT) --log $(CONFIG_BUILD)/occ/rpt_occ.log --log-name $(patsubst $(ROOT)/%,%,$(CONFIG_BUILD))/occ/rpt_occ.log \
	    --out doc/results_clock_controller$(GRADE_SUFFIX).rst || exit 1; \
	exit $$status

# A missing log, one cut before its verdict and one with a record of an older bench must each stop
# the generator before it writes anything.
occ-result-fault:
	@mkdir -p $(BUILD)/occ
	@rm -f $(BUILD)/occ/fault_result.rst
	@for case in missing:'no simulation log' cut:'the run did not end' old_record:'capture 3: unparsed'; do \
	    name=$${case%%:*}; log=tests/cases/occ_log_$$name.log; \
	    if $(OCC_RESULT) --log $$log --out $(BUILD)/occ/fault_result.rst > $(BUILD)/occ/fault_$$name.txt 2>&1; then \
	        echo "occ result accepted occ_log_$$name, but must fail"; exit 1; \
	    fi; \
	    grep -qF "$${case#*:}" $(BUILD)/occ/fault_$$name.txt || { cat $(BUILD)/occ/fault_$$name.txt; exit 1; }; \
	    test ! -e $(BUILD)/occ/fault_result.rst || { echo "occ result wrote a document from occ_log_$$name"; exit 1; }; \
	    cat $(BUILD)/occ/fault_$$name.txt; \
	done
	@echo "occ result fails on a missing, a cut and an older log as expected"

# SPEED GRADE CONFIGURATIONS
# The 135 MHz grade's sign-off configuration and design description are written from the 120 MHz
# grade's and the grade table, and the committed copies must equal what the generator writes now.
GRADE_CONFIG := python3 scripts/grade_config.py --grade 135
GRADE_CONFIG_CHECK := $(ROOT)/build/grade_configs
GRADE_CONFIG_CASE := tests/cases/grade_config_bad

# The compact derivative's configuration is written from the 120 MHz grade's in the same way.
DERIVATIVE_CONFIG := python3 scripts/grade_config.py --derivative compact

# ECO 1's configuration is the 120 MHz grade's with the sections of eco/eco1.toml.
ECO_CONFIG := python3 scripts/grade_config.py --eco eco1

grade-configs:
	$(GRADE_CONFIG) --out-config signoff/dunmore_rpt_135.toml --out-design design_135.json
	$(DERIVATIVE_CONFIG) --out-config signoff/dunmore_rpt_compact.toml
	$(ECO_CONFIG) --out-config signoff/dunmore_rpt_eco1.toml --out-design design_eco1.json

grade-configs-check:
	@mkdir -p $(GRADE_CONFIG_CHECK)
	$(GRADE_CONFIG) --out-config $(GRADE_CONFIG_CHECK)/dunmore_rpt_135.toml --out-design $(GRADE_CONFIG_CHECK)/design_135.json
	diff -u signoff/dunmore_rpt_135.toml $(GRADE_CONFIG_CHECK)/dunmore_rpt_135.toml
	diff -u design_135.json $(GRADE_CONFIG_CHECK)/design_135.json
	$(DERIVATIVE_CONFIG) --out-config $(GRADE_CONFIG_CHECK)/dunmore_rpt_compact.toml
	diff -u signoff/dunmore_rpt_compact.toml $(GRADE_CONFIG_CHECK)/dunmore_rpt_compact.toml
	$(ECO_CONFIG) --out-config $(GRADE_CONFIG_CHECK)/dunmore_rpt_eco1.toml --out-design $(GRADE_CONFIG_CHECK)/design_eco1.json
	diff -u signoff/dunmore_rpt_eco1.toml $(GRADE_CONFIG_CHECK)/dunmore_rpt_eco1.toml
	diff -u design_eco1.json $(GRADE_CONFIG_CHECK)/design_eco1.json
	@echo "grade configurations equal what scripts/grade_config.py writes"

# A 120 MHz configuration with the period in a place that the generator does not know must stop
# it, and a stale copy of the 135 MHz configuration must fail the comparison.
grade-configs-fault:
	@mkdir -p $(GRADE_CONFIG_CHECK)
	@rm -f $(GRADE_CONFIG_CHECK)/bad.toml $(GRADE_CONFIG_CHECK)/bad.json
	! $(GRADE_CONFIG) --config $(GRADE_CONFIG_CASE)/dunmore_rpt.toml --out-config $(GRADE_CONFIG_CHECK)/bad.toml \
	    --out-design $(GRADE_CONFIG_CHECK)/bad.json > $(GRADE_CONFIG_CHECK)/bad.log 2>&1
	@cat $(GRADE_CONFIG_CHECK)/bad.log
	@grep -qF 'stands in the configuration beyond the places replaced' $(GRADE_CONFIG_CHECK)/bad.log
	@test ! -e $(GRADE_CONFIG_CHECK)/bad.toml
	$(GRADE_CONFIG) --out-config $(GRADE_CONFIG_CHECK)/fresh.toml --out-design $(GRADE_CONFIG_CHECK)/fresh.json > /dev/null
	! diff -q $(GRADE_CONFIG_CASE)/dunmore_rpt_135_stale.toml $(GRADE_CONFIG_CHECK)/fresh.toml
	@echo "grade configuration fails on an unknown period and on a stale copy as expected"

# OWN CHECKS ON BAD INPUTS
check-own-faults: grade-configs-fault check-layout-fault handoff-manifest-fault occ-check occ-check-fault occ-result-fault power-result-fault reset-check-fault gating-check-fault scan-check-fault clock-check-fault cell-breakdown-fault chain-list-fault view-check-fault trace-compare-fault trace-compare-allow-fault

clean:
	rm -rf $(BUILD)/*
