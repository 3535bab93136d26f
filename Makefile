# Dunmore-RPT build: simulation, protocol models, synthesis and layout,
# sign-off and hand-off views. Results go under build/.

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := $(ROOT)/build
SIGNOFF_CONFIG := signoff/dunmore_rpt.toml

.PHONY: all ci-function signoff-function signoff own-checks feed-points occ-check occ-check-fault check-own-faults clean

all: place

include flow/flow.mk
include tb/bench.mk
include model/model.mk
include scripts/own.mk
include scripts/power.mk
include scripts/clock.mk

# SIGN-OFF
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# Every level from the committed files to GDS, then the sign-off command and the project's own
# checks on the final layout. Each runs even when an earlier one fails; make ends with a failure
# if any did.
FINAL := $(FLOW_RESULTS)/6_final
SIGNOFF_OUT := $(BUILD)/signoff/dunmore_rpt

signoff: gds handoff
	signoff run $(SIGNOFF_CONFIG) -j 8; status=$$?; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

own-checks:
	$(MAKE) occ-check
	$(MAKE) reset-check
	$(MAKE) reset-check NETLIST=$(FINAL).v
	$(MAKE) scan-check NETLIST=$(FINAL).v CHAINS=$(FLOW_RESULTS)/scan_chains.txt
	$(MAKE) gating-check NETLIST=$(FINAL).v
	$(MAKE) clock-check CLOCK_DEF=$(FINAL).def
	$(MAKE) power-activity NETLIST=$(FINAL).v
	$(MAKE) power-ratio NETLIST=$(FINAL).v SPEF=$(FINAL).spef

# SUPPLY FEED POINTS
# The IR-drop check feeds the grid where the chip reaches it, at the ends of the TopMetal2 straps.
# The points follow the outline and the grid, so they are written again whenever either changes.
feed-points:
	python3 scripts/feed_points.py $(FINAL).def signoff/dunmore_rpt.sources.toml

# CLOCK CONTROLLER
occ-check:
	bash tests/occ/run.sh

occ-check-fault:
	bash tests/occ/run.sh --broken

# OWN CHECKS ON BAD INPUTS
check-own-faults: check-layout-fault occ-check occ-check-fault reset-check-fault gating-check-fault scan-check-fault clock-check-fault cell-breakdown-fault chain-list-fault view-check-fault

clean:
	rm -rf $(BUILD)/*
