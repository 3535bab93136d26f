# SPEED GRADES
# The block is built and signed off in two speed grades, which differ in the period of rx_clk and
# tx_clk alone. GRADE picks one (make GRADE=135 ...), and the 120 MHz grade is the default. Each
# grade has its own build folder, sign-off configuration and flow settings, and its period is read
# from constraints/grades.tcl, the one place where it is set.
ifndef GRADE_MK
GRADE_MK := 1
GRADE_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
GRADES := 120 135
GRADE ?= $(or $(LINK_GRADE),120)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE is '$(GRADE)', and must be one of $(GRADES))
endif
export LINK_GRADE := $(GRADE)
export GRADE
LINK_PERIOD_NS := $(shell sed -n 's/^set link_grade_periods {\(.*\)}$$/\1/p' $(GRADE_PROJECT)/constraints/grades.tcl | \
                    xargs -n 2 | awk '$$1 == "$(GRADE)" { print $$2 }')
ifeq ($(LINK_PERIOD_NS),)
$(error constraints/grades.tcl gives no period for grade $(GRADE))
endif
# DERIVATIVES
# A derivative is the 120 MHz grade's design in another layout: DERIVATIVE=compact builds the
# compact derivative (a smaller outline) with the settings of flow/compact.mk. It has its own build
# folder and sign-off configuration, and no derivative is built unless DERIVATIVE names it.
DERIVATIVES := compact
DERIVATIVE ?=
ifneq ($(DERIVATIVE),)
ifeq ($(filter $(DERIVATIVE),$(DERIVATIVES)),)
$(error DERIVATIVE is '$(DERIVATIVE)', and must be empty or one of $(DERIVATIVES))
endif
ifneq ($(GRADE),120)
$(error the $(DERIVATIVE) derivative is built in the 120 MHz grade only, and GRADE is $(GRADE))
endif
endif
export DERIVATIVE
DERIVATIVE_MK := $(if $(DERIVATIVE),$(GRADE_PROJECT)/flow/$(DERIVATIVE).mk)

# ECOS
# An ECO is a late change to the 120 MHz grade's released layout, made by a script on its final
# database (eco/). ECO=eco1 selects it: the final layout, the hand-off views, the checks' build
# folders and the sign-off configuration are then the ECO's, while the flow's own stages stay those
# of the 120 MHz grade, whose final layout is the ECO's start.
ECOS := eco1
ECO ?=
ifneq ($(ECO),)
ifeq ($(filter $(ECO),$(ECOS)),)
$(error ECO is '$(ECO)', and must be empty or one of $(ECOS))
endif
ifneq ($(GRADE)$(DERIVATIVE),120)
$(error $(ECO) is made on the 120 MHz grade only, and GRADE is $(GRADE) with DERIVATIVE '$(DERIVATIVE)')
endif
endif
export ECO

# A configuration is a grade or a derivative. CONFIG_KEY names it in per-configuration settings, and
# GRADE_MAKE_ARGS are the make arguments that select it. The 120 MHz grade keeps the folders and names
# of release 1.1.
CONFIG_KEY := $(or $(DERIVATIVE),$(GRADE))
GRADE_MAKE_ARGS := $(if $(DERIVATIVE),DERIVATIVE=$(DERIVATIVE),$(if $(filter 120,$(GRADE)),,GRADE=$(GRADE)))$(if $(ECO),ECO=$(ECO))
GRADE_SUFFIX := $(if $(filter 120,$(CONFIG_KEY)),,_$(CONFIG_KEY))$(if $(ECO),_$(ECO))
GRADE_BUILD := $(GRADE_PROJECT)/build$(if $(DERIVATIVE),/$(DERIVATIVE),$(if $(filter 120,$(GRADE)),,/grade_$(GRADE)))
# The checks, the bench and the power runs of an ECO have folders of their own.
CONFIG_BUILD := $(GRADE_BUILD)$(if $(ECO),/$(ECO))
GRADE_SIGNOFF_NAME := dunmore_rpt$(GRADE_SUFFIX)
# Every configuration's timing ECO runs a second round on the first round's extracted layout
# (flow/flow.mk), and that round's variant is the release layout. An ECO's variant is its own.
RELEASE_VARIANT := eco2
FINAL_VARIANT := $(or $(ECO),$(RELEASE_VARIANT))
GRADE_SIGNOFF_CONFIG := signoff/$(GRADE_SIGNOFF_NAME).toml

# A constraint file that stands alone, for the flow's own copies and the hand-off: the grade's period
# is written in where the project's file reads it from the grade table. The copy is replaced only
# when its content changes. $(1) is the project's file and $(2) the copy.
GRADE_SOURCE_LINE := source [file join [file dirname [info script]] grades.tcl]
define grade_sdc
	@mkdir -p $(dir $(2))
	@grep -qxF '$(GRADE_SOURCE_LINE)' $(1) || { echo "$(1) does not read the grade table"; exit 1; }
	@sed 's|^source \[file join \[file dirname \[info script\]\] grades\.tcl\]$$|set link_period $(LINK_PERIOD_NS) ;# speed grade $(GRADE)|' \
	    $(1) > $(2).new
	@! grep -qF 'grades.tcl' $(2).new || { echo "$(2): the grade table is still read"; exit 1; }
	@cmp -s $(2).new $(2) && rm $(2).new || mv $(2).new $(2)
endef
endif
