# ECO 1
# The counter clear is a late change to the 120 MHz grade: rtl/ and tb/ stay as released, and the
# change is applied to copies in the build folder. The bench then runs on the patched copies.
ECO1_BUILD := $(ROOT)/build/eco1
ECO1_SRC := $(ECO1_BUILD)/src
ECO1_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO1_TB_RUNS := $(TB_RUNS)

.PHONY: eco1-sources eco1-sim eco1-sim-all eco1-synth eco1 ci-function-eco1

$(ECO1_SRC)/applied: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO1_PATCHES)
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@

eco1-sources: $(ECO1_SRC)/applied

ECO1_BENCH = TB_BUILD=build/eco1/tb \
    TB_RTL="$(ECO1_SRC)/rtl/rpt_pkg.sv $(filter-out %/rpt_pkg.sv,$(sort $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(wildcard rtl/*.sv))))" \
    TB_FILES="$(patsubst tb/%,$(ECO1_SRC)/tb/%,$(TB_FILES))" TB_RUNS="$(ECO1_TB_RUNS)"

# TEST and SEED pick a run as for the released bench.
eco1-sim: eco1-sources
	$(MAKE) sim $(ECO1_BENCH)

eco1-sim-all: eco1-sources
	$(MAKE) sim-all $(ECO1_BENCH)

# RESYNTHESIS
# The patched RTL is synthesized as the released RTL is, for the equivalence check's reference and for
# the names of the new registers, which the ECO gives its new flops.
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_RTL_FILES = $(ECO1_SRC)/rtl/rpt_pkg.sv $(filter-out %/rpt_pkg.sv,$(sort $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(wildcard rtl/*.sv))))

# The copy is remade whenever a patch changes, so the stamp goes by the patched RTL's content.
$(ECO1_BUILD)/stamps/synth: eco/rtl.patch $(wildcard rtl/*.sv) $(SYNTH_INPUTS) $(GRADE_SDC) FORCE
	$(MAKE) eco1-sources
	@mkdir -p $(dir $@)
	@cat $(ECO1_RTL_FILES) $(SYNTH_INPUTS) $(GRADE_SDC) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO1_SYNTH)/dunmore_rpt.v: $(ECO1_BUILD)/stamps/synth
	@mkdir -p $(ECO1_SYNTH)
	rm -rf $(ECO1_SYNTH)/stages
	DESIGN_NAME=dunmore_rpt SYNTH_OUT=$(ECO1_SYNTH) SYNTH_SDC=$(GRADE_SDC) \
	RTL_FILES="$(ECO1_RTL_FILES)" $(SYNTH_CMD) > $(ECO1_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO1_SYNTH)/synth.log; exit 1)
	@grep -E "^(cells|registers|area|worst slack) " $(ECO1_SYNTH)/synth.log

eco1-synth: $(ECO1_SYNTH)/dunmore_rpt.v

# LAYOUT
# The ECO edits the release layout of the 120 MHz grade, timed on the parasitics that sign-off
# extracts from it. Its result is a layout variant of its own, finished by the flow's final report
# and GDS merge like the timing ECO's.
RELEASE_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dunmore_rpt/$(RELEASE_VARIANT)
ECO1_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/dunmore_rpt/eco1
ECO1_LOGS := $(FLOW_BUILD)/logs/ihp-sg13g2/dunmore_rpt/eco1
ECO1_HOLD_MARGIN := $(ECO_HOLD_MARGIN_120)
ORFS_ECO1 = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(ORFS_CONFIG) WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=eco1 \
            OPENROAD_EXE=$(PNR_EXE)

$(ECO1_BUILD)/stamps/eco: flow/eco1.tcl flow/constraints_after_tree.tcl $(GRADE_SDC) FORCE
	@mkdir -p $(dir $@)
	@(cat $(filter-out FORCE,$^); echo $(ECO1_HOLD_MARGIN)) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO1_BUILD)/start/slow.spef: $(RELEASE_RESULTS)/6_final.gds
	rm -rf $(ECO1_BUILD)/start
	mkdir -p $(ECO1_BUILD)/start
	signoff run signoff/dunmore_rpt.toml --only parasitics -D variant=$(RELEASE_VARIANT) --out $(ECO1_BUILD)/start/signoff -j 8 \
	    > $(ECO1_BUILD)/start/signoff.log 2>&1 || { tail -20 $(ECO1_BUILD)/start/signoff.log; exit 1; }
	cp $(ECO1_BUILD)/start/signoff/parasitics/fast_*.spef $(ECO1_BUILD)/start/fast.spef
	cp $(ECO1_BUILD)/start/signoff/parasitics/slow_*.spef $@

$(ECO1_RESULTS)/6_1_fill.odb: $(RELEASE_RESULTS)/6_final.gds $(ECO1_BUILD)/start/slow.spef \
                              $(ECO1_SYNTH)/dunmore_rpt.v $(ECO1_BUILD)/stamps/eco
	@test "$(GRADE)$(DERIVATIVE)" = 120 || { echo "ECO 1 is made on the 120 MHz grade only"; exit 1; }
	@mkdir -p $(ECO1_RESULTS) $(ECO1_LOGS)
	rm -f $@
	$(ORFS_ECO1) run RUN_SCRIPT=$(ROOT)/flow/eco1.tcl RUN_LOG_NAME_STEM=6_0_eco1 \
	    ECO1_INPUT=$(RELEASE_RESULTS)/6_final.odb ECO1_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) \
	    ECO1_SPEF_slow=$(ECO1_BUILD)/start/slow.spef ECO1_SPEF_fast=$(ECO1_BUILD)/start/fast.spef \
	    ECO1_SYNTH_NETLIST=$(ECO1_SYNTH)/dunmore_rpt.v ECO1_CHAINS_IN=$(FLOW_RESULTS)/scan_chains.txt
	$(LAYOUT_LOG_CHECK) $(ECO1_LOGS)/6_0_eco1.log || { rm -f $@; exit 1; }
	@grep -q '^ECO1 after' $(ECO1_LOGS)/6_0_eco1.log || { rm -f $@; exit 1; }
	@grep -E '^ECO1 (edits|changes|before|after)' $(ECO1_LOGS)/6_0_eco1.log

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(ORFS_ECO1) do-6_report do-gds

eco1: $(ECO1_RESULTS)/6_final.gds

# ECO RUNS ON NETLISTS
# The patched bench's run ahb holds the checks of COUNTER_CLEAR. It runs here on a netlist in the
# four-state simulator: the ECO's final netlist and the resynthesized one by default. On a netlist
# without the clear it must fail.
ECO1_RUNS := ahb
ECO1_RUN_NETLISTS ?= $(ECO1_RESULTS)/6_final.v $(ECO1_SYNTH)/dunmore_rpt.v
ECO1_RUN_BUILD ?= $(ECO1_BUILD)/netlist_runs

.PHONY: eco1-netlist-runs eco1-netlist-run eco1-netlist-runs-fault

define eco1_netlist_run
	bash scripts/power_sources.sh $(1) $(2) $(ROOT)/design_eco1.json
	@for run in $(ECO1_RUNS); do \
	    $(call TB_FOUR_STATE_RUN,$(2)/files.f,dunmore_rpt_tb,+test=$$run +seed=1 +period_ns=$(LINK_PERIOD_NS)) \
	        > $(2)/$$run.log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(2)/$$run.log | tail -n 1); \
	    if grep -q 'BENCH FAIL' $(2)/$$run.log || [ "$$verdict" != "BENCH PASS" ]; then \
	        echo "$$run on $(1): FAIL"; grep -m 3 'BENCH FAIL' $(2)/$$run.log; exit 1; \
	    fi; \
	    echo "$$run on $(1): PASS"; \
	done
endef

eco1-netlist-runs: eco1-sources
	@index=0; for netlist in $(ECO1_RUN_NETLISTS); do \
	    index=$$((index + 1)); \
	    $(MAKE) --no-print-directory eco1-netlist-run ECO1_RUN_NETLIST=$$netlist ECO1_RUN_DIR=$(ECO1_RUN_BUILD)/$$index || exit 1; \
	done

eco1-netlist-run:
	rm -rf $(ECO1_RUN_DIR)
	$(call eco1_netlist_run,$(ECO1_RUN_NETLIST),$(ECO1_RUN_DIR))

# The release's placed netlist has no clear, so the run must fail on it.
eco1-netlist-runs-fault: eco1-sources
	@mkdir -p $(ECO1_RUN_BUILD)
	! $(MAKE) --no-print-directory eco1-netlist-run ECO1_RUN_NETLIST=$(FLOW_RESULTS)/3_3_place_gp.v \
	    ECO1_RUN_DIR=$(ECO1_RUN_BUILD)/fault > $(ECO1_RUN_BUILD)/fault.log 2>&1
	@tail -4 $(ECO1_RUN_BUILD)/fault.log
	@grep -q 'ahb on .*: FAIL' $(ECO1_RUN_BUILD)/fault.log
	@echo "the ECO's run fails on the release netlist as expected"
