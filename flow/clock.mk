# Clock branches at SS: sinks, leaf buffers and arrival behind every clock gate

# The tree with placement parasitics by default. For the routed layout, point CLOCK_DB at
# 6_final.odb and CLOCK_SPEF at the SS parasitics that sign-off extracted.
CLOCK_DB ?= $(BUILD)/cts.odb
CLOCK_SPEF ?= placement
CLOCK_REPORT ?= $(BUILD)/reports/clock_branches.rpt

.PHONY: clock-report clock-report-bad

clock-report: $(CLOCK_DB) flow/clock_report.tcl flow/common.tcl
	@mkdir -p $(dir $(CLOCK_REPORT))
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_REPORT=$(CLOCK_REPORT) \
		$(LAYOUT) flow/clock_report.tcl > $(CLOCK_REPORT:.rpt=.log) 2>&1 \
		|| { tail -20 $(CLOCK_REPORT:.rpt=.log); exit 1; }
	@grep -E "^(group|overall|leaf)" $(CLOCK_REPORT)

# Bad inputs
# The report must stop on the placed database, which has no tree yet, and on a SPEF that does
# not exist, each with its own message.
CLOCK_BAD := $(BUILD)/reports/clock_bad

# $(1) case, $(2) make arguments, $(3) message that the log must hold
define clock_report_failure
	@mkdir -p $(CLOCK_BAD)
	@if $(MAKE) --no-print-directory clock-report $(2) CLOCK_REPORT=$(CLOCK_BAD)/$(1).rpt \
		> $(CLOCK_BAD)/$(1).out 2>&1; then echo "the clock report passed $(1)"; exit 1; fi
	@grep -m1 -E "$(3)" $(CLOCK_BAD)/$(1).out \
		|| { tail -5 $(CLOCK_BAD)/$(1).out; echo "the clock report failed on $(1), but not with the expected message"; exit 1; }
endef

clock-report-bad: $(BUILD)/detail_place.odb $(BUILD)/cts.odb
	$(call clock_report_failure,no_tree,CLOCK_DB=$(BUILD)/detail_place.odb,core_clk has no tree)
	$(call clock_report_failure,missing_spef,CLOCK_DB=$(BUILD)/cts.odb CLOCK_SPEF=$(CLOCK_BAD)/missing.spef,no SPEF at)
	@echo "the clock report fails on a database without a tree and on a missing SPEF, as it must"

# The tree builder's own tree on the same placement, a reference for the planned tree, and the
# planned tree before its repair, each as a DEF for the power breakdown
.PHONY: cts-reference
cts-reference: $(BUILD)/cts.odb flow/cts_reference.tcl
	$(LAYOUT) flow/cts_reference.tcl > $(BUILD)/logs/cts_reference.log 2>&1 || { tail -20 $(BUILD)/logs/cts_reference.log; exit 1; }
	@cat $(BUILD)/reports/cts_reference.rpt
