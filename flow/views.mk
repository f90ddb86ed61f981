# ----------------------------------------------------------------------------
# views.mk  Hand-off views of the block and their read-back
# ----------------------------------------------------------------------------

VIEWS_DIR     := $(FLOW_DIR)/views
VIEWS_WORK    := build/views_work/$(notdir $(FLOW_DIR))
VIEWS_FINAL   := $(FLOW_DIR)/final
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift
VIEWS_THREADS := 2

VIEWS_DB     := $(VIEWS_FINAL)/6_final.odb
VIEWS_LAYOUT := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).spef
VIEWS_LIBS   := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEWS_SDCS   := $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(DESIGN).$(mode).sdc)
VIEWS_GDS    := $(VIEWS_DIR)/$(DESIGN).gds
VIEWS_ALL    := $(VIEWS_LAYOUT) $(VIEWS_LIBS) $(VIEWS_SDCS) $(VIEWS_GDS)

PYTHON_EXE  ?= python3
VIEWS_TIMER  = $(OPENROAD) -exit -no_init -no_splash -threads $(VIEWS_THREADS)
VIEWS_ENV    = VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_THREADS=$(VIEWS_THREADS)

.PHONY: views views-check views-check-selftest

views: views-check

# ------------------------------------------------------------ views
$(VIEWS_LAYOUT) &: $(VIEWS_DB) flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW=layout $(VIEWS_ENV) $(call run_layout,flow/views.tcl,$(VIEWS_WORK)/layout.log)

# The timing models take the project SDC without its set_driving_cell line.
$(VIEWS_WORK)/$(DESIGN).nodrive.sdc: constraints/$(DESIGN).sdc
	@mkdir -p $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.part
	@test $$(grep -c set_driving_cell $<) -eq 1 && ! grep -q set_driving_cell $@.part \
	    || { echo "views: FAIL, expected exactly one set_driving_cell line in $<"; rm -f $@.part; exit 1; }
	mv $@.part $@

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DB) $(VIEWS_WORK)/$(DESIGN).nodrive.sdc flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR)
	VIEW=model CORNER=$* $(VIEWS_ENV) $(call run_layout,flow/views.tcl,$(VIEWS_WORK)/model_$*.log)

# The hand-off SDC is resolved in the timer that reads it at the top.
$(VIEWS_DIR)/$(DESIGN).%.sdc: $(VIEWS_LAYOUT) $(VIEWS_FINAL)/$(DESIGN).def constraints/$(DESIGN).sdc \
                              flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW=sdc MODE=$* $(VIEWS_ENV) $(VIEWS_TIMER) flow/views.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	    || { tail -40 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

$(VIEWS_GDS): $(VIEWS_FINAL)/$(DESIGN).gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@.part
	mv $@.part $@

# ------------------------------------------------------------ read-back
CHECK_LEF     ?= $(VIEWS_DIR)/$(DESIGN).lef
CHECK_NETLIST ?= $(VIEWS_DIR)/$(DESIGN).v
CHECK_SPEF    ?= $(VIEWS_DIR)/$(DESIGN).spef
CHECK_GDS     ?= $(VIEWS_DIR)/$(DESIGN).gds
CHECK_DEF     ?= $(VIEWS_FINAL)/$(DESIGN).def

# $(1) settings, $(2) log; the layout tool
define views_layout_check
$(1) $(VIEWS_ENV) $(call run_layout,flow/views_check.tcl,$(2))
@grep '^views-check' $(2)
endef

# $(1) settings, $(2) log; the timer, whose read_sdc must pass without a
# warning
define views_timer_check
$(1) $(VIEWS_ENV) $(VIEWS_TIMER) flow/views_check.tcl > $(2) 2>&1 \
    || { grep -E '^views-check|ERROR' $(2); echo "views-check: FAIL, log $(2)"; exit 1; }
@grep '^views-check' $(2)
@awk '/^views-check: reading /{on = 1; next} /^views-check: read /{on = 0} \
      on && /WARNING|ERROR/ {print; bad = 1} END {exit bad}' $(2) \
    || { echo "views-check: FAIL, read_sdc gave the messages above"; exit 1; }
endef

VIEWS_SDC_CHECKS := $(foreach mode,$(VIEWS_MODES),views-check-sdc-$(mode))
VIEWS_LIB_CHECKS := $(foreach corner,$(VIEWS_CORNERS),views-check-lib-$(corner))
VIEWS_CHECKS     := views-check-lef views-check-gds $(VIEWS_SDC_CHECKS) $(VIEWS_LIB_CHECKS)

.PHONY: $(VIEWS_CHECKS)

# Each session keeps to two threads, whatever the flow's stages use.
$(VIEWS_ALL) $(VIEWS_CHECKS) views views-check views-check-selftest: THREADS = $(VIEWS_THREADS)

views-check: $(VIEWS_CHECKS)
	@echo "views-check: PASS, every view read back"

views-check-lef: $(VIEWS_LAYOUT)
	$(call views_layout_check,VIEW=lef CHECK_LEF=$(CHECK_LEF) CHECK_NETLIST=$(CHECK_NETLIST) \
	    CHECK_DEF=$(CHECK_DEF),$(VIEWS_WORK)/check_lef.log)

views-check-gds: $(VIEWS_GDS)
	$(PYTHON_EXE) scripts/views_gds.py $(CHECK_GDS) $(CHECK_DEF)

# The project's table comes first, then the hand-off SDC's, which must equal it.
$(VIEWS_SDC_CHECKS): views-check-sdc-%: $(VIEWS_DIR)/$(DESIGN).%.sdc $(VIEWS_LAYOUT)
	$(call views_timer_check,VIEW=sdc MODE=$* SIDE=project CHECK_NETLIST=$(CHECK_NETLIST) \
	    CHECK_SPEF=$(CHECK_SPEF),$(VIEWS_WORK)/check_sdc_$*.project.log)
	$(call views_timer_check,VIEW=sdc MODE=$* SIDE=handoff CHECK_SDC=$< CHECK_NETLIST=$(CHECK_NETLIST) \
	    CHECK_SPEF=$(CHECK_SPEF),$(VIEWS_WORK)/check_sdc_$*.handoff.log)

$(VIEWS_LIB_CHECKS): views-check-lib-%: $(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN).func.sdc $(VIEWS_LAYOUT)
	python3 scripts/views_model.py $< $(VIEWS_DIR)/$(DESIGN).func.sdc \
	    $(VIEWS_WORK)/wrapper_$*.v $(VIEWS_WORK)/boundary_$*.sdc
	$(call views_timer_check,VIEW=liberty CORNER=$* CHECK_LIB=$< CHECK_LEF=$(CHECK_LEF) \
	    CHECK_WRAPPER=$(VIEWS_WORK)/wrapper_$*.v \
	    CHECK_SDC=$(VIEWS_WORK)/boundary_$*.sdc,$(VIEWS_WORK)/check_lib_$*.log)

# ------------------------------------------------------------ bad inputs
# Each altered view must be rejected by its read-back, with the message
# named beside it.
VIEWS_SELFTEST := $(VIEWS_WORK)/selftest

# $(1) fault, $(2) settings; a layout-tool session in a subshell, whose log
# tail comes out on failure
views_session = ( $(2) $(VIEWS_ENV) $(call run_layout,flow/views_check.tcl,$(VIEWS_SELFTEST)/$(1).session.log) )

# $(1) fault, $(2) command, $(3) pattern of the expected message
define views_reject
@if $(2) > $(VIEWS_SELFTEST)/$(1).log 2>&1; then \
    echo "views-check-selftest: FAIL, the read-back passed the $(1) input"; exit 1; fi; \
grep -m 3 -E '$(3)' $(VIEWS_SELFTEST)/$(1).log \
    || { echo "views-check-selftest: FAIL, $(1) rejected without the expected message"; exit 1; }; \
echo "views-check-selftest: $(1) rejected"
endef

# The project's port table and the model's wrapper come from make views-check.
views-check-selftest: $(VIEWS_ALL)
	@mkdir -p $(VIEWS_SELFTEST)
	@for file in ports_func.project.txt wrapper_slow.v boundary_slow.sdc; do \
	    test -s $(VIEWS_WORK)/$$file || { echo "views-check-selftest: FAIL, no $$file, run make views-check first"; exit 1; }; \
	done
	@lines=$$(wc -l < $(CHECK_LEF)); head -n $$((lines / 2)) $(CHECK_LEF) > $(VIEWS_SELFTEST)/truncated.lef
	@sed '/^  PIN VDD/,/^  END VDD/s/LAYER M8 ;/LAYER M7 ;/' $(CHECK_LEF) > $(VIEWS_SELFTEST)/vdd_off_m8.lef
	@sed '0,/^set_input_delay 360.000000 -clock/s//set_input_delay 350.000000 -clock/' \
	    $(VIEWS_DIR)/$(DESIGN).func.sdc > $(VIEWS_SELFTEST)/budget.sdc
	@cmp -s $(VIEWS_SELFTEST)/budget.sdc $(VIEWS_DIR)/$(DESIGN).func.sdc \
	    && { echo "views-check-selftest: FAIL, no budget of 360 ps to change"; exit 1; } || true
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(VIEWS_DIR)/$(DESIGN).func.sdc; } > $(VIEWS_SELFTEST)/sourced.sdc
	@head -c $$(($$(stat -c %s $(CHECK_GDS)) / 2)) $(CHECK_GDS) > $(VIEWS_SELFTEST)/truncated.gds
	@lines=$$(wc -l < $(VIEWS_DIR)/$(DESIGN)_slow.lib); \
	    head -n $$((lines / 2)) $(VIEWS_DIR)/$(DESIGN)_slow.lib > $(VIEWS_SELFTEST)/truncated.lib
	$(call views_reject,truncated_lef,$(call views_session,truncated_lef,VIEW=lef \
	    CHECK_LEF=$(VIEWS_SELFTEST)/truncated.lef CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DEF=$(CHECK_DEF)),^views-check: FAIL)
	$(call views_reject,vdd_off_m8,$(call views_session,vdd_off_m8,VIEW=lef \
	    CHECK_LEF=$(VIEWS_SELFTEST)/vdd_off_m8.lef CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DEF=$(CHECK_DEF)),VDD has no shape on M8)
	$(call views_reject,changed_budget,VIEW=sdc MODE=func SIDE=handoff CHECK_SDC=$(VIEWS_SELFTEST)/budget.sdc \
	    CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF) $(VIEWS_ENV) $(VIEWS_TIMER) flow/views_check.tcl,^views-check: (differs|FAIL))
	$(call views_reject,sourced_helper,VIEW=sdc MODE=func SIDE=handoff CHECK_SDC=$(VIEWS_SELFTEST)/sourced.sdc \
	    CHECK_NETLIST=$(CHECK_NETLIST) CHECK_SPEF=$(CHECK_SPEF) $(VIEWS_ENV) $(VIEWS_TIMER) flow/views_check.tcl,no plain SDC)
	$(call views_reject,truncated_gds,$(PYTHON_EXE) scripts/views_gds.py $(VIEWS_SELFTEST)/truncated.gds $(CHECK_DEF),^views_gds: FAIL)
	$(call views_reject,truncated_lib,VIEW=liberty CORNER=slow CHECK_LIB=$(VIEWS_SELFTEST)/truncated.lib \
	    CHECK_LEF=$(CHECK_LEF) CHECK_WRAPPER=$(VIEWS_WORK)/wrapper_slow.v CHECK_SDC=$(VIEWS_WORK)/boundary_slow.sdc \
	    $(VIEWS_ENV) $(VIEWS_TIMER) flow/views_check.tcl,^views-check: FAIL|ERROR)
	@echo "views-check-selftest: PASS, every bad input rejected"
