# SOURCES
TB_BUILD ?= build/tb
TB_TOP = dunmore_rpt_tb
TB_PERIOD_NS ?= 8.333
TB_THREADS ?= 4
SEED ?= 1
TEST ?= workload

TB_RUNS = workload idle latency errors pause sync rx_reset tx_reset h_reset ahb local random

TB_FILES = \
  tb/rpt_tb_pkg.sv \
  tb/rpt_tb_ref.sv \
  tb/rpt_tb_up_sender.sv \
  tb/rpt_tb_word_link.sv \
  tb/rpt_tb_bc_link.sv \
  tb/rpt_tb_dn_receiver.sv \
  tb/rpt_tb_dn_monitor.sv \
  tb/rpt_tb_axis_sink.sv \
  tb/rpt_tb_ahb_master.sv \
  tb/dunmore_rpt_tb.sv \
  tb/rpt_tb_reset_monitor.sv

TB_RTL = rtl/rpt_pkg.sv $(filter-out rtl/rpt_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Kit SRAM models are read where the PDK installs them, in their functional form.
TB_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TB_SRAM_MODELS = \
  $(TB_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TB_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(TB_SRAM_DIR)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(TB_SRAM_DIR)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  $(TB_SRAM_DIR)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  $(TB_SRAM_DIR)/RM_IHPSG13_2P_256x32_c2_bm_bist.v

TB_CELL_MODELS = $(wildcard tests/models/sg13g2_*.v)

TB_SOURCES = $(TB_SRAM_MODELS) $(TB_CELL_MODELS) $(TB_RTL) $(TB_FILES)

# VERILATOR BUILD
TB_BINARY = $(TB_BUILD)/verilator/$(TB_TOP)

$(TB_BINARY): $(TB_SOURCES) tb/bench.mk
	mkdir -p $(TB_BUILD)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  +define+FUNCTIONAL --top-module $(TB_TOP) -j $(TB_THREADS) \
	  -Mdir $(TB_BUILD)/verilator/obj -o ../$(TB_TOP) $(TB_SOURCES) \
	  > $(TB_BUILD)/verilator/build.log 2>&1 || (tail -40 $(TB_BUILD)/verilator/build.log; exit 1)

# A run passes when its last verdict is BENCH PASS and it printed no BENCH FAIL.
define tb_check
	@! grep -q 'BENCH FAIL' $(1) && grep -E '^BENCH (PASS|FAIL)' $(1) | tail -n 1 | grep -qx 'BENCH PASS' \
	  || (echo "FAILED: $(1)"; grep -m 5 'BENCH FAIL' $(1); exit 1)
endef

# RUNS
.PHONY: sim sim-all sim-verilator-all sim-four-state-all

sim: $(TB_BINARY)
	mkdir -p $(TB_BUILD)/logs
	$(TB_BINARY) +test=$(TEST) +seed=$(SEED) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/$(TEST).log 2>&1 || true
	$(call tb_check,$(TB_BUILD)/logs/$(TEST).log)
	@grep '^FIGURE' $(TB_BUILD)/logs/$(TEST).log || true

sim-verilator-all: $(TB_BINARY)
	mkdir -p $(TB_BUILD)/logs
	@for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_BINARY) +test=$$run +seed=$(SEED) +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/logs/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-10s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/logs/$$run.log | tail -n 1)"; \
	done | tee $(TB_BUILD)/logs/summary.txt
	@! grep -v 'BENCH PASS$$' $(TB_BUILD)/logs/summary.txt

# The four-state simulator is named in the tools make include. TB_FOUR_STATE_RUN is called with a file list,
# the top module and the plusargs, and must compile and run them in one command.
sim-four-state-all:
	@test -n "$(TB_FOUR_STATE_RUN)" || (echo "TB_FOUR_STATE_RUN is not set by the tools make include"; exit 1)
	mkdir -p $(TB_BUILD)/four_state
	printf '%s\n' +define+FUNCTIONAL --timescale 1ns/1ps $(abspath $(TB_SOURCES)) > $(TB_BUILD)/four_state/files.f
	@for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(call TB_FOUR_STATE_RUN,$(TB_BUILD)/four_state/files.f,$(TB_TOP),+test=$$run +seed=$(SEED) +period_ns=$(TB_PERIOD_NS)) \
	    > $(TB_BUILD)/four_state/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  printf '%-10s %6.2f s  %s\n' $$run $$(echo "$$end - $$start" | bc) "$$(grep -E '^BENCH (PASS|FAIL)' $(TB_BUILD)/four_state/$$run.log | tail -n 1)"; \
	done | tee $(TB_BUILD)/four_state/summary.txt
	@! grep -v 'BENCH PASS$$' $(TB_BUILD)/four_state/summary.txt

sim-all: sim-verilator-all sim-four-state-all
