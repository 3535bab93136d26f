CHECK_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(CHECK_PROJECT)/tools/tools.mk
include $(CHECK_PROJECT)/flow/grade.mk

CHECK_SCRIPTS := $(CHECK_PROJECT)/scripts
CHECK_CASES := $(CHECK_PROJECT)/tests/cases
CHECK_BUILD ?= $(CONFIG_BUILD)/checks
CHECK_RESULTS := $(GRADE_BUILD)/flow/results/ihp-sg13g2/dunmore_rpt/base

# NETLIST also names the synthesis output in the flow include, so here it counts only when it is
# given on the command line. The checks never list it as a prerequisite, because the flow has a
# rule that would then synthesize it.
CHECK_NETLIST = $(if $(filter command line,$(origin NETLIST)),$(NETLIST),$(CHECK_RESULTS)/3_3_place_gp.v)
CHAINS ?= $(CHECK_RESULTS)/scan_chains.txt

# KIT VIEWS
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
CHECK_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CHECK_SRAM_MODELS := $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                     $(CHECK_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/verilog/$(macro).v)
CHECK_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# An ECO's checks read its patched copy of the RTL.
CHECK_SOURCE = $(if $(ECO),$(CONFIG_BUILD)/src,$(CHECK_PROJECT))
CHECK_RTL = $(CHECK_SOURCE)/rtl/rpt_pkg.sv \
            $(filter-out %/rpt_pkg.sv,$(sort $(wildcard $(CHECK_SOURCE)/rtl/*.sv)))
CHECK_RTL_MODELS = $(sort $(wildcard $(CHECK_PROJECT)/tests/models/sg13g2_*.v))

.PHONY: scan-check scan-check-fault reset-check reset-check-fault gating-check gating-check-fault \
        cell-breakdown cell-breakdown-fault domain-picture congestion-picture

# SCAN SHIFT
# $(1) is the run folder and $(2) the fault options of the script.
define scan_simulate
	rm -rf $(1)
	python3 $(CHECK_SCRIPTS)/scan_check.py prepare --netlist $(CHECK_NETLIST) --chains $(CHAINS) \
	    --testbench $(CHECK_SCRIPTS)/scan_shift_tb.sv --source $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) \
	    --out $(1) $(2)
	$(call TB_FOUR_STATE_RUN,$(1)/files.f,scan_shift_tb,$$(cat $(1)/plusargs)) > $(1)/simulation.log 2>&1 \
	    || { tail -20 $(1)/simulation.log; exit 1; }
	@grep -q '^scan shift: [0-9]* cycles done' $(1)/simulation.log || { tail -20 $(1)/simulation.log; exit 1; }
endef

scan-check:
	$(call scan_simulate,$(CHECK_BUILD)/scan,)
	python3 $(CHECK_SCRIPTS)/scan_check.py check --out $(CHECK_BUILD)/scan

# One run cuts the scan input of a flop in the middle of chain 4, and one lists chain 7 a flop
# short. Each must fail on that chain alone.
scan-check-fault:
	$(call scan_simulate,$(CHECK_BUILD)/scan_cut,--cut 4)
	! python3 $(CHECK_SCRIPTS)/scan_check.py check --out $(CHECK_BUILD)/scan_cut > $(CHECK_BUILD)/scan_cut/check.log
	@cat $(CHECK_BUILD)/scan_cut/check.log
	@grep -Eq '^ +4 .* FAIL$$' $(CHECK_BUILD)/scan_cut/check.log
	@test $$(grep -c 'FAIL$$' $(CHECK_BUILD)/scan_cut/check.log) -eq 1
	$(call scan_simulate,$(CHECK_BUILD)/scan_short,--drop 7)
	! python3 $(CHECK_SCRIPTS)/scan_check.py check --out $(CHECK_BUILD)/scan_short > $(CHECK_BUILD)/scan_short/check.log
	@cat $(CHECK_BUILD)/scan_short/check.log
	@grep -Eq '^ +7 .* FAIL$$' $(CHECK_BUILD)/scan_short/check.log
	@test $$(grep -c 'FAIL$$' $(CHECK_BUILD)/scan_short/check.log) -eq 1
	@echo "scan check fails on the cut chain and on the short list as expected"

# FOUR-STATE RESET
# $(1) is the run folder and $(2) the design sources. The exit status is kept for the verdict.
define reset_simulate
	rm -rf $(1)
	mkdir -p $(1)
	printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(CHECK_SRAM_MODELS) $(2) \
	    $(CHECK_SCRIPTS)/reset_check_tb.sv > $(1)/files.f
	$(call TB_FOUR_STATE_RUN,$(1)/files.f,reset_check_tb,) > $(1)/simulation.log 2>&1; echo $$? > $(1)/status
	@grep '^reset check' $(1)/simulation.log || tail -20 $(1)/simulation.log
endef

define reset_passed
	@test "$$(cat $(1)/status)" = 0 && grep -q '^reset check: PASS' $(1)/simulation.log
endef

reset-check:
	$(call reset_simulate,$(CHECK_BUILD)/reset_rtl,$(CHECK_RTL_MODELS) $(CHECK_RTL))
	$(call reset_passed,$(CHECK_BUILD)/reset_rtl)
ifeq ($(origin NETLIST),command line)
	$(call reset_simulate,$(CHECK_BUILD)/reset_netlist,$(CHECK_CELL_MODELS) $(CHECK_PROJECT)/rtl/rpt_pkg.sv $(NETLIST))
	$(call reset_passed,$(CHECK_BUILD)/reset_netlist)
endif

# The receiver copy loses the reset of up_bc, which must show as an unknown up_bc.
reset-check-fault:
	rm -rf $(CHECK_BUILD)/reset_case
	mkdir -p $(CHECK_BUILD)/reset_case
	patch --quiet -o $(CHECK_BUILD)/reset_case/rpt_rx.sv $(CHECK_PROJECT)/rtl/rpt_rx.sv \
	    < $(CHECK_CASES)/rpt_rx_up_bc_no_reset.patch
	$(call reset_simulate,$(CHECK_BUILD)/reset_fault,$(CHECK_RTL_MODELS) \
	    $(filter-out %/rpt_rx.sv,$(CHECK_RTL)) $(CHECK_BUILD)/reset_case/rpt_rx.sv)
	@test "$$(cat $(CHECK_BUILD)/reset_fault/status)" != 0
	@grep -q '^reset check: up_bc unknown' $(CHECK_BUILD)/reset_fault/simulation.log
	@test $$(grep -c '^reset check: .* unknown from' $(CHECK_BUILD)/reset_fault/simulation.log) -eq 1
	@echo "reset check fails on the receiver without the up_bc reset as expected"

# CLOCK GATING
GATED_SHARE_MIN := 90
GATING_ARGS = --liberty $(CHECK_LIBERTY) --exclude-gates 'u_rx_occ.*' 'u_tx_occ.*' --target $(GATED_SHARE_MIN)

gating-check:
	mkdir -p $(CHECK_BUILD)/gating
	python3 $(CHECK_SCRIPTS)/gating_check.py --netlist $(CHECK_NETLIST) $(GATING_ARGS) \
	    --report $(CHECK_BUILD)/gating/ungated.txt

gating-check-fault:
	mkdir -p $(CHECK_BUILD)/gating
	! python3 $(CHECK_SCRIPTS)/gating_check.py --netlist $(CHECK_CASES)/gating_few_gated.v $(GATING_ARGS) \
	    > $(CHECK_BUILD)/gating/few_gated.log
	@cat $(CHECK_BUILD)/gating/few_gated.log
	@while read -r line; do \
	    grep -qF -- "$$line" $(CHECK_BUILD)/gating/few_gated.log || { echo "gating check missed: $$line"; exit 1; }; \
	done < $(CHECK_CASES)/gating_few_gated.expected
	@echo "gating check fails on gating_few_gated.v as expected"

# CELL BREAKDOWN
# Each cell goes to the stage of the first DEF that holds it. The flow writes no DEF after placement
# repair or global route, so within those spans the cell's name tells the stage.
CELLS_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
             $(foreach macro,$(CHECK_MACROS),$(CHECK_KIT)/sg13g2_sram/lef/$(macro).lef)
CELLS_ARGS = --lef $(CELLS_LEF) --clock-logic 'u_rx_occ.*' 'u_tx_occ.*' 'u_hclk_mux.*'
CELLS_DEF ?= $(GRADE_BUILD)/flow/results/ihp-sg13g2/dunmore_rpt/$(FINAL_VARIANT)/6_final.def
CELLS_STAGES ?= floorplan=$(CHECK_RESULTS)/2_floorplan.def global-placement=$(CHECK_RESULTS)/3_3_place_gp.def \
                clock-tree=$(CHECK_RESULTS)/4_cts.def fill=$(CHECK_RESULTS)/6_final.def \
                $(if $(ECO),timing-eco=$(GRADE_BUILD)/flow/results/ihp-sg13g2/dunmore_rpt/$(RELEASE_VARIANT)/6_final.def)
CELLS_CASE := $(CHECK_CASES)/cells_bad

cell-breakdown:
	python3 $(CHECK_SCRIPTS)/cell_breakdown.py $(CELLS_ARGS) $(if $(ECO),--eco) --final $(CELLS_DEF) $(addprefix --stage ,$(CELLS_STAGES))

# The case has an unparsed line, a cell of no class, a master without a LEF view, a hold buffer
# whose stage the two DEFs given cannot tell and a floorplan without nets. Each must be reported,
# and nothing else.
cell-breakdown-fault:
	mkdir -p $(CHECK_BUILD)/cells
	! python3 $(CHECK_SCRIPTS)/cell_breakdown.py $(CELLS_ARGS) --final $(CELLS_CASE)/final.def \
	    --stage floorplan=$(CELLS_CASE)/floorplan.def > $(CHECK_BUILD)/cells/bad.log
	@cat $(CHECK_BUILD)/cells/bad.log
	@while read -r line; do \
	    grep -qF -- "$$line" $(CHECK_BUILD)/cells/bad.log || { echo "cell breakdown missed: $$line"; exit 1; }; \
	done < $(CELLS_CASE)/expected.txt
	@test $$(grep -c '^cell breakdown: ' $(CHECK_BUILD)/cells/bad.log) -eq 7
	@echo "cell breakdown fails on cells_bad as expected"

# CLOCK DOMAIN PICTURE
# OpenROAD sorts the layout's cells into a list by the clock domain that they serve, and KLayout
# draws the picture from that list.
DOMAIN_DEF ?= $(GRADE_BUILD)/flow/results/ihp-sg13g2/dunmore_rpt/$(FINAL_VARIANT)/6_final.def
DOMAIN_BUILD := $(CONFIG_BUILD)/pictures
DOMAIN_SETTINGS = DOMAIN_DEF=$(DOMAIN_DEF) DOMAIN_CELLS=$(DOMAIN_BUILD)/domains.txt \
                  DOMAIN_CLOCKS='rx_clk tx_clk hclk' DOMAIN_FARTHEST='rx_clk tx_clk' \
                  DOMAIN_TEST_PORTS='scan_clk scan_en test_mode scan_in*' \
                  DOMAIN_CLOCK_LOGIC='u_rx_occ.* u_tx_occ.* u_hclk_mux.*'

domain-picture:
	mkdir -p $(DOMAIN_BUILD)
	$(DOMAIN_SETTINGS) openroad -no_init -no_splash -threads 4 -exit $(CHECK_SCRIPTS)/domain_picture.tcl \
	    > $(DOMAIN_BUILD)/domains.log 2>&1 || { tail -20 $(DOMAIN_BUILD)/domains.log; exit 1; }
	@grep -v '^\[INFO\|^\[WARNING' $(DOMAIN_BUILD)/domains.log
	python3 $(CHECK_SCRIPTS)/domain_picture.py --list $(DOMAIN_BUILD)/domains.txt --png $(DOMAIN_BUILD)/domains.png \
	    --width 1200 --max-bytes 300000

# CONGESTION MAP
# The layout after the clock tree is written as DEF by the router, then routed globally with the
# flow's layer adjustments in OpenROAD, which draws its routing congestion heat map.
CONGESTION_ODB ?= $(GRADE_BUILD)/flow/results/ihp-sg13g2/dunmore_rpt/base/4_cts.odb
CONGESTION_PNG ?= $(DOMAIN_BUILD)/congestion.png

congestion-picture:
	mkdir -p $(DOMAIN_BUILD)
	WRITE_DEF_ODB=$(CONGESTION_ODB) WRITE_DEF_OUT=$(DOMAIN_BUILD)/congestion.def $(PNR_EXE) -no_init -no_splash -exit \
	    $(CHECK_SCRIPTS)/write_def.tcl > $(DOMAIN_BUILD)/congestion_def.log 2>&1 || { tail -20 $(DOMAIN_BUILD)/congestion_def.log; exit 1; }
	QT_QPA_PLATFORM=offscreen CONGESTION_DEF=$(DOMAIN_BUILD)/congestion.def CONGESTION_PNG=$(CONGESTION_PNG) \
	    openroad -no_init -no_splash -threads 4 -exit $(CHECK_SCRIPTS)/congestion_picture.tcl \
	    > $(DOMAIN_BUILD)/congestion.log 2>&1 || { tail -20 $(DOMAIN_BUILD)/congestion.log; exit 1; }
	test -s $(CONGESTION_PNG)

# PORT TRACES
# Every testbench run at seed 1 and at each grade's period, on the RTL of a reference commit and on
# TRACE_RTL, must leave the same changes at the block's ports. Both periods run in one call whatever
# GRADE is. Release 1.3 was built from e823bfc. Release 1.6 repairs faults that the ports show, so the
# grades' RTL has no earlier reference with the same port behaviour, and only an ECO is compared.
TRACE_REFERENCE ?= e823bfc
TRACE_RTL ?= $(CHECK_PROJECT)/rtl
TRACE_BUILD ?= $(CONFIG_BUILD)/trace
TRACE_RUNS = $(TB_RUNS)
TRACE_PERIODS := $(shell sed -n 's/^set link_grade_periods {\(.*\)}$$/\1/p' $(CHECK_PROJECT)/constraints/grades.tcl | \
                   xargs -n 2 | awk '{ print $$2 }')
TRACE_SOURCES = $(abspath $(TB_SRAM_MODELS) $(TB_CELL_MODELS) $(TB_FILES))

# An ECO's patched RTL, run with the patched bench, is held to the grades' RTL of the same commit, run
# with the unpatched bench, in the runs that never write COUNTER_CLEAR, and the ID value is the one
# difference accepted. The ahb run writes every unmapped address of the grades with all ones, 0x24
# among them, which clears both counter groups of the ECO design, so its counter reads differ from
# there on by design and it is left out.
ifneq ($(ECO),)
TRACE_REFERENCE := HEAD
TRACE_RTL := $(CONFIG_BUILD)/src/rtl
TRACE_RUNS := $(filter-out ahb,$(TB_RUNS))
TRACE_REFERENCE_SOURCES = $(TRACE_SOURCES)
TRACE_CANDIDATE_SOURCES = $(abspath $(TB_SRAM_MODELS) $(TB_CELL_MODELS) $(patsubst tb/%,$(CONFIG_BUILD)/src/tb/%,$(TB_FILES)))
TRACE_ECO_ARGS = --reference-sources $(TRACE_BUILD)/reference_sources.txt --allow hrdata=52505401:52505402
endif
TRACE_CASE := $(CHECK_CASES)/trace_compare_bad
TRACE_ALLOW_CASE := $(CHECK_CASES)/trace_compare_allow_bad
TRACE_ALLOW_BUILD := $(TRACE_BUILD)/allow_fault
TRACE_ALLOW_ARGS := --scope trace_top.tb.dut --ports hclk haddr hrdata --allow hrdata=52505401:52505402

.PHONY: trace-compare trace-compare-fault trace-compare-allow-fault

trace-compare:
ifneq ($(ECO),)
	@mkdir -p $(TRACE_BUILD)
	printf '%s\n' $(TRACE_REFERENCE_SOURCES) > $(TRACE_BUILD)/reference_sources.txt
	bash $(CHECK_SCRIPTS)/trace_compare.sh --reference $(TRACE_REFERENCE) --rtl $(TRACE_RTL) --out $(TRACE_BUILD) \
	    --periods "$(TRACE_PERIODS)" --runs "$(TRACE_RUNS)" --jobs 8 $(TRACE_ECO_ARGS) -- $(TRACE_CANDIDATE_SOURCES)
else
	@echo "TRACE FAIL: the grades' RTL has no reference with equal port behaviour since release 1.6; run it with ECO=eco1"
	@exit 1
endif

# The two traces differ in one change of dn_bc, which must be the difference reported.
trace-compare-fault:
	@mkdir -p $(TRACE_BUILD)
	! python3 $(CHECK_SCRIPTS)/trace_compare.py $(TRACE_CASE)/reference.vcd $(TRACE_CASE)/candidate.vcd \
	    --scope trace_top.tb.dut --ports tx_clk dn_bc m_axis_tvalid > $(TRACE_BUILD)/fault.log
	@cat $(TRACE_BUILD)/fault.log
	@while read -r line; do \
	    grep -qxF -- "$$line" $(TRACE_BUILD)/fault.log || { echo "trace compare missed: $$line"; exit 1; }; \
	done < $(TRACE_CASE)/expected.txt
	@echo "trace compare fails on trace_compare_bad as expected"

# hrdata differs once by the accepted pair of ID values and later by another value, which must be the
# difference reported. Cut before the second read, the pair must pass with one accepted difference.
trace-compare-allow-fault:
	@mkdir -p $(TRACE_ALLOW_BUILD)
	! python3 $(CHECK_SCRIPTS)/trace_compare.py $(TRACE_ALLOW_CASE)/reference.vcd $(TRACE_ALLOW_CASE)/candidate.vcd \
	    $(TRACE_ALLOW_ARGS) > $(TRACE_ALLOW_BUILD)/fault.log
	@cat $(TRACE_ALLOW_BUILD)/fault.log
	@while read -r line; do \
	    grep -qxF -- "$$line" $(TRACE_ALLOW_BUILD)/fault.log || { echo "trace compare missed: $$line"; exit 1; }; \
	done < $(TRACE_ALLOW_CASE)/expected.txt
	for side in reference candidate; do \
	    sed '/^#25000$$/,$$d' $(TRACE_ALLOW_CASE)/$$side.vcd > $(TRACE_ALLOW_BUILD)/$$side.vcd || exit 1; \
	done
	python3 $(CHECK_SCRIPTS)/trace_compare.py $(TRACE_ALLOW_BUILD)/reference.vcd $(TRACE_ALLOW_BUILD)/candidate.vcd \
	    $(TRACE_ALLOW_ARGS) > $(TRACE_ALLOW_BUILD)/cut.log || { cat $(TRACE_ALLOW_BUILD)/cut.log; exit 1; }
	@cat $(TRACE_ALLOW_BUILD)/cut.log
	@while read -r line; do \
	    grep -qxF -- "$$line" $(TRACE_ALLOW_BUILD)/cut.log || { echo "trace compare missed: $$line"; exit 1; }; \
	done < $(TRACE_ALLOW_CASE)/expected_cut.txt
	@echo "trace compare accepts the ID pair alone and fails on the other hrdata difference as expected"
