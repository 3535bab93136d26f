ifndef TOOLS_DIR
TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KIT_LIB_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# SYNTHESIS
# Slow-corner views, standard cells first and macros last.
export SYNTH_LIBS := $(KIT_LIB_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                     $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export SYNTH_LEFS := $(KIT_LIB_DIR)/lef/sg13g2_tech.lef $(KIT_LIB_DIR)/lef/sg13g2_stdcell.lef
export SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
export SYNTH_THREADS := 4
SYNTH_CMD = gatesyn $(TOOLS_DIR)/synth.tcl
SYNTH_INPUTS = $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/tools.mk

# LAYOUT
PNR_EXE := /usr/local/bin/laypnr
LAYOUT_LOG_CHECK = bash $(TOOLS_DIR)/layout_log_check.sh
LAYOUT_INPUTS = $(TOOLS_DIR)/layout_log_check.sh $(TOOLS_DIR)/tools.mk $(TOOLS_DIR)/layout_settings.tcl

# CLOCK TREE
# laypnr's tree builder spends skew on data paths unless -max_skew bounds it. The limit itself is
# a layout setting, so it is left for the flow's make to expand.
export CTS_TOOL_ARGS = -max_skew $$(CTS_SKEW_LIMIT)

# REPAIR
# Settings of laypnr's own, kept in the database from the clock tree on.
export LAYOUT_TOOL_TCL = $(TOOLS_DIR)/layout_settings.tcl

# TIMING ECO
# laypnr's hold repair also pads ends that meet the margin narrowly, which put some 870 buffers on
# the routed layout for 33 ends that missed it. -hold_missed_only keeps the ECO to the ends that miss.
export ECO_HOLD_TOOL_ARGS = -hold_missed_only

# SIMULATION
# Four-state runs of the testbench: a file list, the top module and the plusargs.
TB_FOUR_STATE_RUN = poppy sim --threads 4 -f $(1) --top $(2) $(3)

# EQUIVALENCE
EQUIV_CMD = bash $(TOOLS_DIR)/equiv.sh
EQUIV_INPUTS = $(TOOLS_DIR)/equiv.sh
endif
