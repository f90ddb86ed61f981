# ----------------------------------------------------------------------------
# Makefile  Synthesis and layout stages of the stash unit
# ----------------------------------------------------------------------------

DESIGN    := guadiana_esu
FLOW_DIR  := build/flow
STAMP_DIR := $(FLOW_DIR)/stamps
OPENROAD  ?= openroad

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR
export SIGNOFF_MODE := func

include tools/tools.mk

RTL := rtl/esu_pkg.sv $(filter-out rtl/esu_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: all synth floorplan place cts route finish image clean \
        floorplan-check floorplan-check-selftest \
        model bench xcheck clock-check signoff

all: place

# ------------------------------------------------------------ stage keys
# Each stamp is named by a checksum of the content of the stage's inputs and
# of the key of the stage before it. A stage reruns when an input changes,
# whatever the files' dates.
checksum = $(firstword $(shell cat $(1) | sha256sum))
key      = $(shell printf '%s' '$(1)' | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call key,$(call checksum,$(RTL) constraints/$(DESIGN).sdc $(SYNTH_TOOL_FILES)))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(call checksum,constraints/$(DESIGN).sdc flow/settings.tcl \
                   flow/floorplan.tcl flow/pdn.tcl flow/scan.tcl tools/tools.mk))
PLACE_KEY     := $(call key,$(FLOORPLAN_KEY) $(call checksum,flow/place.tcl flow/channels.tcl))
CTS_KEY       := $(call key,$(PLACE_KEY) $(call checksum,flow/cts.tcl))
ROUTE_KEY     := $(call key,$(CTS_KEY) $(call checksum,flow/route.tcl))
FINISH_KEY    := $(call key,$(ROUTE_KEY) $(call checksum,flow/finish.tcl))

# $(1) stage, $(2) key; drops the stamps of earlier inputs
define stamp
@rm -f $(STAMP_DIR)/$(1).*
@touch $(STAMP_DIR)/$(1).$(2)
endef

# ------------------------------------------------------------ synthesis
synth: $(STAMP_DIR)/synth.$(SYNTH_KEY)

$(STAMP_DIR)/synth.$(SYNTH_KEY):
	@mkdir -p $(FLOW_DIR)/synth $(STAMP_DIR)
	$(call run_synthesis,$(FLOW_DIR)/synth,$(RTL))
	$(call stamp,synth,$(SYNTH_KEY))

# ------------------------------------------------------------ layout
floorplan: $(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY)

$(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY): | $(STAMP_DIR)/synth.$(SYNTH_KEY)
	@mkdir -p $(FLOW_DIR)/floorplan
	NETLIST=$(FLOW_DIR)/synth/$(DESIGN).v $(call run_layout,flow/floorplan.tcl,$(FLOW_DIR)/floorplan/floorplan.log)
	$(call stamp,floorplan,$(FLOORPLAN_KEY))

place: $(STAMP_DIR)/place.$(PLACE_KEY)

$(STAMP_DIR)/place.$(PLACE_KEY): | $(STAMP_DIR)/floorplan.$(FLOORPLAN_KEY)
	@mkdir -p $(FLOW_DIR)/place
	$(call run_layout,flow/place.tcl,$(FLOW_DIR)/place/place.log)
	$(call stamp,place,$(PLACE_KEY))

cts: $(STAMP_DIR)/cts.$(CTS_KEY)

$(STAMP_DIR)/cts.$(CTS_KEY): | $(STAMP_DIR)/place.$(PLACE_KEY)
	@mkdir -p $(FLOW_DIR)/cts
	$(call run_layout,flow/cts.tcl,$(FLOW_DIR)/cts/cts.log)
	$(call stamp,cts,$(CTS_KEY))

route: $(STAMP_DIR)/route.$(ROUTE_KEY)

$(STAMP_DIR)/route.$(ROUTE_KEY): | $(STAMP_DIR)/cts.$(CTS_KEY)
	@mkdir -p $(FLOW_DIR)/route
	$(call run_layout,flow/route.tcl,$(FLOW_DIR)/route/route.log)
	$(call stamp,route,$(ROUTE_KEY))

finish: $(STAMP_DIR)/finish.$(FINISH_KEY)

$(STAMP_DIR)/finish.$(FINISH_KEY): | $(STAMP_DIR)/route.$(ROUTE_KEY)
	@mkdir -p $(FLOW_DIR)/final
	$(call run_layout,flow/finish.tcl,$(FLOW_DIR)/final/finish.log)
	$(call stamp,finish,$(FINISH_KEY))

# ------------------------------------------------------------ picture
# The placed design as a PNG, drawn by OpenROAD from the DEF.
image: $(FLOW_DIR)/place/$(DESIGN).png

$(FLOW_DIR)/place/$(DESIGN).png: $(STAMP_DIR)/place.$(PLACE_KEY) flow/image.tcl
	DEF=$(FLOW_DIR)/place/3_place.def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	    $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/image.tcl > $(FLOW_DIR)/place/image.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/place/image.log; exit 1; }

# ------------------------------------------------------------ floorplan check
CHECK_ENV = FLOORPLAN_DEF=$(FLOW_DIR)/floorplan/2_1_floorplan.def

floorplan-check: | $(STAMP_DIR)/place.$(PLACE_KEY)
	$(CHECK_ENV) PLACED_DEF=$(FLOW_DIR)/place/3_place.def \
	    $(OPENROAD) -exit -no_init -no_splash -threads 8 scripts/floorplan_check.tcl

# Altered copies of the placed DEF, each of which the check must reject.
SELFTEST_DIR := $(FLOW_DIR)/check
floorplan-check-selftest: | $(STAMP_DIR)/place.$(PLACE_KEY)
	@mkdir -p $(SELFTEST_DIR)
	@for fault in rotated_macro moved_pin; do \
	    FAULT=$$fault IN_DEF=$(FLOW_DIR)/place/3_place.def OUT_DEF=$(SELFTEST_DIR)/$$fault.def \
	        $(OPENROAD) -exit -no_init -no_splash scripts/floorplan_fault.tcl > $(SELFTEST_DIR)/$$fault.log 2>&1 \
	        || { echo "floorplan-check-selftest: could not make $$fault"; tail -5 $(SELFTEST_DIR)/$$fault.log; exit 1; }; \
	    if $(CHECK_ENV) PLACED_DEF=$(SELFTEST_DIR)/$$fault.def \
	        $(OPENROAD) -exit -no_init -no_splash -threads 8 scripts/floorplan_check.tcl \
	        > $(SELFTEST_DIR)/$$fault.check.log 2>&1; then \
	        echo "floorplan-check-selftest: FAIL, the check passed a DEF with a $$fault"; exit 1; \
	    fi; \
	    echo "floorplan-check-selftest: $$fault rejected:"; \
	    grep '^FAIL' $(SELFTEST_DIR)/$$fault.check.log || { echo "  (no FAIL line)"; exit 1; }; \
	done

# ------------------------------------------------------------ hooks
# Written with the bench, model and sign-off scripts.
model bench xcheck clock-check signoff:
	@test -x scripts/$@.sh || { echo "make $@: scripts/$@.sh is missing"; exit 1; }
	scripts/$@.sh

# ------------------------------------------------------------ clean
clean:
	rm -rf $(FLOW_DIR)
