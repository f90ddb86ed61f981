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

.PHONY: all synth size-report size-report-selftest floorplan place cts route eco finish gds image clean \
        floorplan-check floorplan-check-selftest ci-flow ci-flow-selftest \
        model xcheck xcheck-selftest clock-check clock-check-selftest scan-check \
        scan-check-selftest equiv equiv-selftest docs function-check early-check signoff ci

all: finish gds image

# ------------------------------------------------------------ stage keys
# Each stamp is named by a checksum of the content of the stage's inputs and
# of the key of the stage before it. A stage reruns when an input changes,
# whatever the files' dates.
checksum = $(firstword $(shell cat $(1) | sha256sum))
key      = $(shell printf '%s' '$(1)' | sha256sum | cut -c1-16)

SYNTH_KEY     := $(call key,$(call checksum,$(RTL) constraints/$(DESIGN).sdc $(SYNTH_TOOL_FILES)))
FLOORPLAN_KEY := $(call key,$(SYNTH_KEY) $(call checksum,constraints/$(DESIGN).sdc flow/settings.tcl \
                   flow/floorplan.tcl flow/pin_positions.tsv flow/pdn.tcl flow/scan.tcl tools/tools.mk))
PLACE_KEY     := $(call key,$(FLOORPLAN_KEY) $(call checksum,flow/place.tcl flow/channels.tcl))
CTS_KEY       := $(call key,$(PLACE_KEY) $(call checksum,flow/cts.tcl))
ROUTE_KEY     := $(call key,$(CTS_KEY) $(call checksum,flow/route.tcl))
ECO_KEY       := $(call key,$(ROUTE_KEY) $(call checksum,tools/eco_clock.tcl tools/eco.tcl tools/eco_hold.tcl tools/eco_late.tcl tools/eco_shift.tcl tools/eco_ports.tcl))
FINISH_KEY    := $(call key,$(ECO_KEY) $(call checksum,flow/finish.tcl))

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

# ------------------------------------------------------------ size report
# Where the cells and register bits go, per unit and register group, at the
# four banks of the flow and at eight (a synthesis of its own). The figures
# are those of the synthesized netlists, before layout.
SIZE_DIR := build/size

size-report: $(SIZE_DIR)/banks4.rpt $(SIZE_DIR)/banks8.rpt
	@cat $^

$(SIZE_DIR)/banks4.rpt: $(STAMP_DIR)/synth.$(SYNTH_KEY) scripts/size_report.py
	@mkdir -p $(SIZE_DIR)
	python3 scripts/size_report.py $(FLOW_DIR)/synth/$(DESIGN).v $(FLOW_DIR)/synth/cells.rpt \
	    --title "Four banks (the flow's synthesis)" > $@.part && mv $@.part $@

$(SIZE_DIR)/synth8.$(SYNTH_KEY):
	@mkdir -p $(SIZE_DIR)/synth8
	@rm -f $(SIZE_DIR)/synth8.*
	SYNTH_PARAMETERS=NUM_BANKS=8 $(call run_synthesis,$(SIZE_DIR)/synth8,$(RTL))
	@touch $@

$(SIZE_DIR)/banks8.rpt: $(SIZE_DIR)/synth8.$(SYNTH_KEY) scripts/size_report.py
	python3 scripts/size_report.py $(SIZE_DIR)/synth8/$(DESIGN).v $(SIZE_DIR)/synth8/cells.rpt \
	    --title "Eight banks (NUM_BANKS = 8)" > $@.part && mv $@.part $@

# The report must refuse a cell report that misses a cell type of the
# netlist, and a netlist without registers.
size-report-selftest: $(STAMP_DIR)/synth.$(SYNTH_KEY)
	@mkdir -p $(SIZE_DIR)/selftest
	@grep -v 'DFFHQNx1_ASAP7_75t_L' $(FLOW_DIR)/synth/cells.rpt > $(SIZE_DIR)/selftest/cells.rpt
	@grep -v 'DFFHQN' $(FLOW_DIR)/synth/$(DESIGN).v > $(SIZE_DIR)/selftest/no_registers.v
	@for case in "missing cell type:$(FLOW_DIR)/synth/$(DESIGN).v:$(SIZE_DIR)/selftest/cells.rpt" \
	             "no registers:$(SIZE_DIR)/selftest/no_registers.v:$(FLOW_DIR)/synth/cells.rpt"; do \
	    name=$${case%%:*}; rest=$${case#*:}; \
	    if python3 scripts/size_report.py $${rest%%:*} $${rest#*:} > $(SIZE_DIR)/selftest/out.txt 2>&1; then \
	        echo "size-report-selftest: FAIL, the report passed a case of $$name"; exit 1; fi; \
	    echo "size-report-selftest: $$name rejected: $$(tail -1 $(SIZE_DIR)/selftest/out.txt)"; \
	done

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

# Repair on the routed database, by extraction and incremental routing.
eco: $(STAMP_DIR)/eco.$(ECO_KEY)

$(STAMP_DIR)/eco.$(ECO_KEY): | $(STAMP_DIR)/route.$(ROUTE_KEY)
	@mkdir -p $(FLOW_DIR)/eco
	$(call run_layout,tools/eco_clock.tcl,$(FLOW_DIR)/eco/eco_clock.log)
	$(call run_layout,tools/eco.tcl,$(FLOW_DIR)/eco/eco.log)
	$(call run_layout,tools/eco_late.tcl,$(FLOW_DIR)/eco/eco_late.log)
	$(call run_layout,tools/eco_hold.tcl,$(FLOW_DIR)/eco/eco_hold.log)
	$(call run_layout,tools/eco_shift.tcl,$(FLOW_DIR)/eco/eco_shift.log)
	SIGNOFF_MODE=func $(call run_layout,tools/eco_ports.tcl,$(FLOW_DIR)/eco/eco_ports_func.log)
	SIGNOFF_MODE=shift $(call run_layout,tools/eco_ports.tcl,$(FLOW_DIR)/eco/eco_ports_shift.log)
	$(call stamp,eco,$(ECO_KEY))

finish: $(STAMP_DIR)/finish.$(FINISH_KEY)

$(STAMP_DIR)/finish.$(FINISH_KEY): | $(STAMP_DIR)/eco.$(ECO_KEY)
	@mkdir -p $(FLOW_DIR)/final
	$(call run_layout,flow/finish.tcl,$(FLOW_DIR)/final/finish.log)
	$(call stamp,finish,$(FINISH_KEY))

# ------------------------------------------------------------ GDS
# KLayout streams the final DEF and merges the kit's cell GDS in place. The
# fakeram macros come as abstracts only and stay empty cells. The
# technology file names its LEF relative to the DEF's folder, so a run-time
# copy with absolute LEF paths is written beside the DEF.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram7_256x256 fakeram7_64x256 fakeram_256x128,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS    := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds: $(FLOW_DIR)/final/$(DESIGN).gds

$(FLOW_DIR)/final/$(DESIGN).gds: $(STAMP_DIR)/finish.$(FINISH_KEY)
	sed 's|<lef-files>.*</lef-files>|$(foreach lef,$(GDS_LEFS),<lef-files>$(lef)</lef-files>)|' \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt > $(FLOW_DIR)/final/asap7.lyt
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz \
	    -rd design_name=$(DESIGN) -rd in_def=$(FLOW_DIR)/final/$(DESIGN).def \
	    -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= \
	    -rd tech_file=$(FLOW_DIR)/final/asap7.lyt -rd out_file=$(FLOW_DIR)/final/partial.gds \
	    -r $(FLOW_HOME)/util/def2stream.py > $(FLOW_DIR)/final/gds.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/final/gds.log; rm -f $(FLOW_DIR)/final/partial.gds; exit 1; }
	mv $(FLOW_DIR)/final/partial.gds $@

# ------------------------------------------------------------ pictures
# The placed and the routed design as PNGs, drawn by OpenROAD from the DEFs.
image: $(FLOW_DIR)/place/$(DESIGN)_placed.png $(FLOW_DIR)/route/$(DESIGN)_routed.png

# $(1) DEF, $(2) picture, $(3) log, $(4) ROUTED=1 for a routed DEF
define picture
DEF=$(1) IMAGE=$(2) $(4) QT_QPA_PLATFORM=offscreen \
    $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/image.tcl > $(3) 2>&1 \
    || { tail -20 $(3); exit 1; }
endef

$(FLOW_DIR)/place/$(DESIGN)_placed.png: $(STAMP_DIR)/place.$(PLACE_KEY) flow/image.tcl
	$(call picture,$(FLOW_DIR)/place/3_place.def,$@,$(FLOW_DIR)/place/image.log)

$(FLOW_DIR)/route/$(DESIGN)_routed.png: $(STAMP_DIR)/eco.$(ECO_KEY) flow/image.tcl
	$(call picture,$(FLOW_DIR)/eco/5_eco.def,$@,$(FLOW_DIR)/route/image.log,ROUTED=1)

# ------------------------------------------------------------ floorplan check
CHECK_ENV = FLOORPLAN_DEF=$(FLOW_DIR)/floorplan/2_1_floorplan.def

floorplan-check: | $(STAMP_DIR)/place.$(PLACE_KEY)
	$(CHECK_ENV) PLACED_DEF=$(FLOW_DIR)/place/3_place.def \
	    $(OPENROAD) -exit -no_init -no_splash -threads 8 scripts/floorplan_check.tcl

# Altered copies of the placed DEF, each of which the check must reject.
SELFTEST_DIR := $(FLOW_DIR)/check
floorplan-check-selftest: | $(STAMP_DIR)/place.$(PLACE_KEY)
	@mkdir -p $(SELFTEST_DIR)
	@for fault in rotated_macro moved_pin shifted_pin; do \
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

# ------------------------------------------------------------ CI gate
# Synthesis through detailed routing, then the routed layout is held to its
# constraints, macros, supplies, wiring, router markers and slack. A miss
# passes only where signoff/pending lists it.
CI_DIR  := $(FLOW_DIR)/ci
CI_GATE  = FINDINGS=$(1) SLACK_REPORT=$(2) DRC_REPORT=$(3) PENDING=$(4) tclsh flow/ci_gate.tcl

# Worst setup and hold of the final layout, one timer session a corner.
CORNER_SLACK := $(FLOW_DIR)/final/corner_slack.rpt

$(CORNER_SLACK): $(STAMP_DIR)/finish.$(FINISH_KEY) flow/corner_slack.tcl constraints/$(DESIGN).sdc
	@rm -f $@.part
	@for corner in slow fast; do \
	    CORNER=$$corner FINAL_DEF=$(FLOW_DIR)/final/$(DESIGN).def FINAL_SPEF=$(FLOW_DIR)/final/$(DESIGN).spef \
	    SLACK_OUT=$@.part $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/corner_slack.tcl \
	        > $(FLOW_DIR)/final/corner_slack_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/final/corner_slack_$$corner.log; rm -f $@.part; exit 1; }; \
	done
	@mv $@.part $@
	@cat $@

ci-flow: $(STAMP_DIR)/eco.$(ECO_KEY) $(CORNER_SLACK)
	@mkdir -p $(CI_DIR)
	ROUTED_DEF=$(FLOW_DIR)/eco/5_eco.def FINDINGS=$(CI_DIR)/findings.txt \
	    $(OPENROAD) -exit -no_init -no_splash -threads 8 flow/ci_layout.tcl > $(CI_DIR)/layout.log 2>&1 \
	    || { tail -20 $(CI_DIR)/layout.log; echo "ci-flow: FAIL, the layout check did not run"; exit 1; }
	@$(call CI_GATE,$(CI_DIR)/findings.txt,$(CORNER_SLACK),$(FLOW_DIR)/eco/drc.rpt,signoff/pending) \
	    || { echo "ci-flow: FAIL"; exit 1; }

# Bad inputs made from the routed run's reports, each of which the gate must
# reject: a negative setup slack with no pending row, and a router marker.
ci-flow-selftest: $(CORNER_SLACK) | $(STAMP_DIR)/eco.$(ECO_KEY)
	@mkdir -p $(CI_DIR)/selftest
	@test -s $(CI_DIR)/findings.txt || { echo "ci-flow-selftest: run make ci-flow first"; exit 1; }
	@sed '1s/^setup *\(\S*\) .*/setup  \1      -12.50/' $(CORNER_SLACK) > $(CI_DIR)/selftest/slack.rpt
	@grep -v ':slack' signoff/pending > $(CI_DIR)/selftest/pending || true
	@printf 'violation type: Short\n\tsrcs: net_a net_b\n\tbbox = ( 1, 1 ) - ( 2, 2 ) on Layer M2\n' \
	    > $(CI_DIR)/selftest/drc.rpt
	@for fault in slack drc; do \
	    slack=$(CORNER_SLACK); drc=$(FLOW_DIR)/eco/drc.rpt; pending=signoff/pending; \
	    if [ $$fault = slack ]; then slack=$(CI_DIR)/selftest/slack.rpt; pending=$(CI_DIR)/selftest/pending; \
	    else drc=$(CI_DIR)/selftest/drc.rpt; fi; \
	    if $(call CI_GATE,$(CI_DIR)/findings.txt,$$slack,$$drc,$$pending) \
	        > $(CI_DIR)/selftest/$$fault.log 2>&1; then \
	        echo "ci-flow-selftest: FAIL, the gate passed a bad $$fault report"; exit 1; \
	    fi; \
	    echo "ci-flow-selftest: bad $$fault report rejected:"; \
	    grep '^FAIL' $(CI_DIR)/selftest/$$fault.log || { echo "  (no FAIL line)"; exit 1; }; \
	done

# ------------------------------------------------------------ own checks
include tools/checks.mk
include tools/equiv.mk
include scripts/clock_report.mk
include flow/views.mk
include scripts/meeting_check.mk
include scripts/bank_cases.mk
include scripts/open_case.mk

# One timing session a corner and mode, one after another.
clock-check: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	@status=0; for corner in slow fast; do for mode in func shift; do \
	    scripts/clock_check.sh $$corner $$mode || status=1; done; done; exit $$status

clock-check-selftest: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	scripts/clock_check.sh slow func --selftest

xcheck:
	scripts/xcheck.sh

xcheck-selftest:
	scripts/xcheck.sh --selftest

scan-check: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	scripts/scan_check.sh

scan-check-selftest: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	scripts/scan_check.sh --selftest

equiv: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	$(call run_equiv,$(RTL))

equiv-selftest: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	$(call run_equiv_selftest,$(RTL))

# The protocol models need the model checker rumur, a Debian package; it is
# installed where it is missing, as the CI script installs its packages.
model:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur > /dev/null; }
	$(MAKE) -C model

docs:
	@for file in doc/*.rst runs/*.rst tools/README.rst README.rst; do \
	    python3 -m docutils --halt=warning $$file /dev/null || { echo "docs: $$file"; exit 1; }; done

# ------------------------------------------------------------ sign-off
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
SIGNOFF_DIR    := build/signoff

# The bench, coverage and mutants need only the sources.
function-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 6 --out $(SIGNOFF_DIR)/function

early-check: | $(STAMP_DIR)/place.$(PLACE_KEY)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place/3_place.def -j 4 --out $(SIGNOFF_DIR)/early

# Everything from the sources to GDS, the own checks, then the whole sign-off.
# SIGNOFF_FLAGS=--record adds the run to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: all
	@status=0; for target in clock-check xcheck scan-check equiv model meeting-check open-cases views; do \
	    $(MAKE) --no-print-directory $$target || status=1; done; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_FLAGS) || status=1; exit $$status

# ------------------------------------------------------------ continuous integration
ci:
	scripts/ci.sh

# ------------------------------------------------------------ clean
clean:
	rm -rf $(FLOW_DIR)
