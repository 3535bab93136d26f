POWER_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(POWER_PROJECT)/tools/tools.mk
include $(POWER_PROJECT)/flow/grade.mk

POWER_SCRIPTS := $(POWER_PROJECT)/scripts
POWER_CASES := $(POWER_PROJECT)/tests/cases
POWER_BUILD ?= $(CONFIG_BUILD)/power
POWER_RUNS := workload idle
POWER_IDLE_LIMIT := 0.15

# NETLIST also names the synthesis output in the flow include, so here it counts only when it is
# given on the command line, and SPEF likewise. Without SPEF, net loads are pin capacitances only.
POWER_NETLIST = $(abspath $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(GRADE_BUILD)/flow/results/ihp-sg13g2/dunmore_rpt/base/3_3_place_gp.v))
POWER_SPEF = $(if $(filter command line,$(origin SPEF)),$(abspath $(SPEF)))
POWER_WORKLOAD_ACTIVITY ?= $(POWER_BUILD)/workload/activity.vcd
POWER_IDLE_ACTIVITY ?= $(POWER_BUILD)/idle/activity.vcd
POWER_SEED := 1

# The commit of a run, marked when the files that make its figures differ from it.
POWER_COMMIT = $(shell git -C $(POWER_PROJECT) rev-parse --short=7 HEAD)$(if $(shell git -C $(POWER_PROJECT) \
    status --porcelain -- scripts tb tests/models constraints tools eco),+local changes)

.PHONY: power-activity power-ratio power-ratio-fault power-classes power-classes-fault power-result power-result-fault

# ACTIVITY
power-activity:
	@test -n "$(TB_FOUR_STATE_RUN)" || { echo "TB_FOUR_STATE_RUN is not set by the tools make include"; exit 1; }
	bash $(POWER_SCRIPTS)/power_sources.sh $(POWER_NETLIST) $(POWER_BUILD)/sim $(POWER_PROJECT)/design$(if $(ECO),_$(ECO)).json
	echo "$(POWER_COMMIT)" > $(POWER_BUILD)/sim/commit
	@for run in $(POWER_RUNS); do \
	    rm -rf $(POWER_BUILD)/$$run; \
	    mkdir -p $(POWER_BUILD)/$$run; \
	    echo "power: $$run run on $(POWER_NETLIST)"; \
	    echo "+test=$$run +seed=$(POWER_SEED) +period_ns=$(LINK_PERIOD_NS)" > $(POWER_BUILD)/$$run/plusargs; \
	    $(call TB_FOUR_STATE_RUN,$(POWER_BUILD)/sim/files.f,power_top,+test=$$run +seed=$(POWER_SEED) +period_ns=$(LINK_PERIOD_NS) +dump=$(POWER_BUILD)/$$run/full.vcd) \
	        > $(POWER_BUILD)/$$run/simulation.log 2>&1; \
	    python3 $(POWER_SCRIPTS)/power_window.py $$run $(POWER_BUILD)/$$run/simulation.log \
	        $(POWER_BUILD)/$$run/full.vcd $(POWER_BUILD)/$$run/activity.vcd || exit 1; \
	    rm -f $(POWER_BUILD)/$$run/full.vcd; \
	done

# RATIO
# $(1) is the reports folder and $(2) the idle activity. The exit status is kept for the verdict, and
# the inputs are listed with their checksums for the result document.
define power_report
	rm -rf $(1)
	mkdir -p $(1)
	{ echo "commit=$(POWER_COMMIT)"; \
	  echo "netlist=$(POWER_NETLIST)"; echo "netlist_sha256=$$(sha256sum < $(POWER_NETLIST) | cut -d ' ' -f 1)"; \
	  echo "spef=$(POWER_SPEF)"; echo "spef_sha256=$(if $(POWER_SPEF),$$(sha256sum < $(POWER_SPEF) | cut -d ' ' -f 1))"; \
	  echo "sdc=$(POWER_PROJECT)/constraints/func.sdc"; echo "limit=$(POWER_IDLE_LIMIT)"; \
	  echo "workload_activity=$(POWER_WORKLOAD_ACTIVITY)"; \
	  echo "workload_activity_sha256=$$(sha256sum < $(POWER_WORKLOAD_ACTIVITY) | cut -d ' ' -f 1)"; \
	  echo "idle_activity=$(2)"; echo "idle_activity_sha256=$$(sha256sum < $(2) | cut -d ' ' -f 1)"; } > $(1)/inputs
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) \
	POWER_SDC=$(POWER_PROJECT)/constraints/func.sdc POWER_REPORTS=$(1) POWER_IDLE_LIMIT=$(POWER_IDLE_LIMIT) \
	POWER_WORKLOAD_ACTIVITY=$(POWER_WORKLOAD_ACTIVITY) POWER_IDLE_ACTIVITY=$(2) \
	    openroad -no_init -threads 4 -exit $(POWER_SCRIPTS)/power_ratio.tcl > $(1)/power.log 2>&1; \
	    echo $$? > $(1)/status
	@grep -q '^power: ' $(1)/power.log && sed -n '/^power: /,$$p' $(1)/power.log || tail -20 $(1)/power.log
endef

# The activity must come from the netlist that is measured.
define power_same_netlist
	@test -f $(POWER_BUILD)/sim/netlist.sha256 || { echo "power: no activity, run make power-activity first"; exit 1; }
	@test "$$(sha256sum < $(POWER_NETLIST) | cut -d ' ' -f 1)" = "$$(cat $(POWER_BUILD)/sim/netlist.sha256)" \
	    || { echo "power: the activity was dumped from another netlist, run make power-activity again"; exit 1; }
endef

power-ratio:
	$(power_same_netlist)
	$(call power_report,$(POWER_BUILD)/reports,$(POWER_IDLE_ACTIVITY))
	@test "$$(cat $(POWER_BUILD)/reports/status)" = 0 && grep -qx 'POWER PASS' $(POWER_BUILD)/reports/power.log

# One case reads the workload's activity as the idle one, and one an activity that holds only the
# clock ports. Each must fail, and for its own reason.
power-ratio-fault:
	$(power_same_netlist)
	$(call power_report,$(POWER_BUILD)/idle_busy,$(POWER_WORKLOAD_ACTIVITY))
	$(call power_report,$(POWER_BUILD)/ports_only,$(POWER_CASES)/power_ports_only.vcd)
	@for case in idle_busy ports_only; do \
	    test "$$(cat $(POWER_BUILD)/$$case/status)" != 0 && grep -qx 'POWER FAIL' $(POWER_BUILD)/$$case/power.log \
	        || { echo "power check passed power_$$case, but must fail"; exit 1; }; \
	    while read -r line; do \
	        grep -qF -- "$$line" $(POWER_BUILD)/$$case/power.log || { echo "power check missed: $$line"; exit 1; }; \
	    done < $(POWER_CASES)/power_$$case.expected; \
	done
	@echo "power check fails on an idle run at full load and on an activity of the clock ports alone as expected"

# CLASSES
# $(1) is the output folder and $(2) the workload activity. The cell table is written by the timing
# tool, and the report by the post-processor, which also counts the SRAM enables in both activities.
define power_classes
	rm -rf $(1)
	mkdir -p $(1)
	{ echo "commit=$(POWER_COMMIT)"; \
	  echo "netlist=$(POWER_NETLIST)"; echo "spef=$(POWER_SPEF)"; \
	  echo "sdc=$(POWER_PROJECT)/constraints/func.sdc"; \
	  echo "workload_activity=$(2)"; echo "idle_activity=$(POWER_IDLE_ACTIVITY)"; } > $(1)/inputs
	POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(POWER_PROJECT)/constraints/func.sdc \
	POWER_CLASSES=$(1) POWER_WORKLOAD_ACTIVITY=$(2) \
	    openroad -no_init -threads 4 -exit $(POWER_SCRIPTS)/power_classes.tcl > $(1)/power.log 2>&1 \
	    && grep -qx 'POWER CLASSES TABLE' $(1)/power.log \
	    && python3 $(POWER_SCRIPTS)/power_classes.py --classes $(1) --inputs $(1)/inputs \
	        --workload $(2) --idle $(POWER_IDLE_ACTIVITY) --out $(1)/report.txt > $(1)/classes.log 2>&1; \
	    echo $$? > $(1)/status
	@grep '^power classes: ' $(1)/power.log; grep -qx 'POWER CLASSES \(TABLE\|FAIL\)' $(1)/power.log || tail -5 $(1)/power.log
	@test ! -f $(1)/classes.log || cat $(1)/classes.log
endef

power-classes:
	$(power_same_netlist)
	$(call power_classes,$(POWER_BUILD)/classes,$(POWER_WORKLOAD_ACTIVITY))
	@test "$$(cat $(POWER_BUILD)/classes/status)" = 0 && grep -qx 'POWER CLASSES PASS' $(POWER_BUILD)/classes/classes.log

# One case reads an activity whose scope holds none of the design's nets, so the timing tool must
# stop at the annotation. The other gives the post-processor a cell table cut off in mid-line.
power-classes-fault:
	$(power_same_netlist)
	$(call power_classes,$(POWER_BUILD)/classes_no_match,$(POWER_CASES)/power_classes_no_match.vcd)
	@test "$$(cat $(POWER_BUILD)/classes_no_match/status)" != 0 \
	    && grep -qx 'POWER CLASSES FAIL' $(POWER_BUILD)/classes_no_match/power.log \
	    || { echo "power classes accepted power_classes_no_match.vcd, but must fail"; exit 1; }
	@while read -r line; do \
	    grep -qF -- "$$line" $(POWER_BUILD)/classes_no_match/power.log || { echo "power classes missed: $$line"; exit 1; }; \
	done < $(POWER_CASES)/power_classes_no_match.expected
	@rm -rf $(POWER_BUILD)/classes_cut
	@cp -r $(POWER_CASES)/power_classes_cut $(POWER_BUILD)/classes_cut
	@if python3 $(POWER_SCRIPTS)/power_classes.py --classes $(POWER_BUILD)/classes_cut \
	        --inputs $(POWER_BUILD)/classes_cut/inputs --workload $(POWER_WORKLOAD_ACTIVITY) \
	        --idle $(POWER_IDLE_ACTIVITY) --out $(POWER_BUILD)/classes_cut/report.txt \
	        > $(POWER_BUILD)/classes_cut/classes.log 2>&1; then \
	    echo "power classes accepted power_classes_cut, but must fail"; exit 1; \
	fi
	@grep -qF 'cannot be parsed' $(POWER_BUILD)/classes_cut/classes.log || { cat $(POWER_BUILD)/classes_cut/classes.log; exit 1; }
	@test ! -e $(POWER_BUILD)/classes_cut/report.txt || { echo "power classes wrote a report from power_classes_cut"; exit 1; }
	@cat $(POWER_BUILD)/classes_cut/classes.log
	@echo "power classes fail on an activity that annotates nothing and on a cut cell table as expected"

# RESULT
# The document is written from the last power-ratio run and the activity that it read, so it needs
# make power-activity and make power-ratio first.
POWER_RESULT = python3 $(POWER_SCRIPTS)/power_result.py --project $(POWER_PROJECT) $(if $(GRADE_MAKE_ARGS),--make-args $(GRADE_MAKE_ARGS))

power-result:
	$(POWER_RESULT) --build $(POWER_BUILD) --out $(POWER_PROJECT)/doc/results_idle_power$(GRADE_SUFFIX).rst

# One case has no power-ratio run, one a run whose log was cut before its ratio, and one reads an
# activity that was dumped again after the run. Each must stop the generator before it writes.
power-result-fault:
	@rm -rf $(POWER_BUILD)/result_cases
	@mkdir -p $(POWER_BUILD)/result_cases
	@for case in missing:'no power-ratio run' cut:'no ratio' redumped:'changed since the power-ratio run'; do \
	    name=$${case%%:*}; out=$(POWER_BUILD)/result_cases/$$name; \
	    if [ -d $(POWER_CASES)/power_result_$$name ]; then cp -r $(POWER_CASES)/power_result_$$name $$out; fi; \
	    if $(POWER_RESULT) --build $$out --out $$out.rst > $$out.txt 2>&1; then \
	        echo "power result accepted power_result_$$name, but must fail"; exit 1; \
	    fi; \
	    grep -qF "$${case#*:}" $$out.txt || { cat $$out.txt; exit 1; }; \
	    test ! -e $$out.rst || { echo "power result wrote a document from power_result_$$name"; exit 1; }; \
	    cat $$out.txt; \
	done
	@echo "power result fails without a run, on a cut log and on a changed activity as expected"
