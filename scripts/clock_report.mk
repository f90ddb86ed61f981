# ----------------------------------------------------------------------------
# clock_report.mk  Clock and pin tables of the final layout
# ----------------------------------------------------------------------------

CHECK_TIMER      ?= openroad
CLOCK_REPORT_DIR := $(FLOW_DIR)/clock_report

export CLOCK_REPORT_DIR
export CLOCK_REPORT_TIMER = $(CHECK_TIMER) -exit -no_init -no_splash -threads 2

.PHONY: clock-report clock-report-selftest pin-table pin-table-selftest

# One timing session a corner, one after the other.
clock-report: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	scripts/clock_report.sh slow fast

clock-report-selftest: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	scripts/clock_report.sh --selftest

pin-table: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	@mkdir -p $(CLOCK_REPORT_DIR)
	python3 scripts/pin_table.py $(FLOW_DIR)/final/$(DESIGN).def $(CLOCK_REPORT_DIR)/pins.rst

# A cut of the final DEF with one pin moved off the die edge, which the
# generator must refuse.
pin-table-selftest: | $(STAMP_DIR)/finish.$(FINISH_KEY)
	@mkdir -p $(CLOCK_REPORT_DIR)/selftest
	@sed -e '/^COMPONENTS /,/^END COMPONENTS/d' -e '/^END PINS/q' $(FLOW_DIR)/final/$(DESIGN).def \
	    | sed '/^    - clk /,/;/s/PLACED ( [0-9]* [0-9]* )/PLACED ( 100000 100000 )/' > $(CLOCK_REPORT_DIR)/selftest/moved_pin.def
	@grep -q 'PLACED ( 100000 100000 )' $(CLOCK_REPORT_DIR)/selftest/moved_pin.def \
	    || { echo "pin-table-selftest: could not move the clk pin"; exit 1; }
	@if python3 scripts/pin_table.py $(CLOCK_REPORT_DIR)/selftest/moved_pin.def \
	    $(CLOCK_REPORT_DIR)/selftest/moved_pin.rst > $(CLOCK_REPORT_DIR)/selftest/moved_pin.log; then \
	    echo "pin-table-selftest: FAIL, the generator took a DEF with a pin off the edge"; exit 1; \
	fi
	@echo "pin-table-selftest: moved pin refused:"; cat $(CLOCK_REPORT_DIR)/selftest/moved_pin.log
