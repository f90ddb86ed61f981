# ----------------------------------------------------------------------------
# tools.mk  Commands that run synthesis and the layout tool
# ----------------------------------------------------------------------------

GATESYN ?= gatesyn
LAYPNR  ?= laypnr
THREADS := 8

# ------------------------------------------------------------ synthesis
# $(1) output folder, $(2) RTL files, package first
define run_synthesis
$(GATESYN) tools/synth.tcl $(1) $(2) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

SYNTH_TOOL_FILES := tools/synth.tcl tools/tools.mk

# ------------------------------------------------------------ layout
# $(1) script, $(2) log; the scripts keep to OpenROAD's commands.
define run_layout
$(LAYPNR) -exit -no_splash -threads $(THREADS) $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef
