# Timing reports of the final layout

# Inputs: the final database, the parasitics and timing reports of a sign-off run, and the
# constraints of each mode. Any of them can be pointed elsewhere, for example at a closing layout.
TIMING_DIR ?= $(BUILD)/timing
TIMING_DB ?= $(BUILD)/6_final.odb
TIMING_SIGNOFF ?= build/signoff/$(DESIGN_TOP)
TIMING_SPEF_SS ?= $(TIMING_SIGNOFF)/parasitics/SS.spef
TIMING_SPEF_FF ?= $(TIMING_SIGNOFF)/parasitics/FF.spef
TIMING_SDC_func ?= $(SDC_FUNC)
TIMING_SDC_shift ?= $(SDC_SHIFT)
export TIMING_DB
export TIMING_PATH_COUNT ?= 5
export TIMING_PATHS_PER_ENDPOINT ?= 32
export TIMING_STAGES ?= 5
export TIMING_AGREEMENT_PS ?= 2.0

TIMING_SCRIPTS := flow/path_report.tcl flow/scan_enable_report.tcl flow/common.tcl

.PHONY: timing-reports timing-paths timing-scan-enable timing-reports-bad timing-paths-bad \
	timing-scan-enable-bad

# One layout session at a time, so the sessions run one after the other even under make -j
run_sessions = @for session in $(1); do $(MAKE) --no-print-directory $$session || exit 1; done

timing-reports:
	$(call run_sessions,timing-paths timing-scan-enable)

# Worst paths by class, in mode $(1) at corner $(2), compared with sign-off's own reports
define path_report
.PHONY: timing-paths-$(1)-$(2)
timing-paths-$(1)-$(2): $$(TIMING_DB) $$(TIMING_SPEF_$(2)) $$(TIMING_SDC_$(1)) $(TIMING_SCRIPTS)
	@mkdir -p $$(TIMING_DIR)
	TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=$$(TIMING_SDC_$(1)) TIMING_SPEF=$$(TIMING_SPEF_$(2)) \
		TIMING_SIGNOFF_REPORTS=$$(TIMING_SIGNOFF_REPORTS_$(1)_$(2)) TIMING_REPORT=$$(TIMING_DIR)/paths_$(1)_$(2).rpt \
		$$(LAYOUT) flow/path_report.tcl > $$(TIMING_DIR)/paths_$(1)_$(2).log 2>&1 \
		|| { tail -20 $$(TIMING_DIR)/paths_$(1)_$(2).log; exit 1; }
	@grep -E "^(clock|setup|hold)" $$(TIMING_DIR)/paths_$(1)_$(2).rpt
TIMING_SIGNOFF_REPORTS_$(1)_$(2) ?= $$(TIMING_SIGNOFF)/timing/$(1)/$(2)
endef

$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call path_report,$(mode),$(corner)))))

timing-paths:
	$(call run_sessions,timing-paths-func-SS timing-paths-func-FF timing-paths-shift-SS timing-paths-shift-FF)

# scan_en at every SE pin at corner $(1), from the functional constraints
define scan_enable_report
.PHONY: timing-scan-enable-$(1)
timing-scan-enable-$(1): $$(TIMING_DB) $$(TIMING_SPEF_$(1)) $$(TIMING_SDC_func) $(TIMING_SCRIPTS)
	@mkdir -p $$(TIMING_DIR)
	TIMING_CORNER=$(1) TIMING_SDC=$$(TIMING_SDC_func) TIMING_SPEF=$$(TIMING_SPEF_$(1)) \
		TIMING_REPORT=$$(TIMING_DIR)/scan_enable_$(1).rpt TIMING_TABLE=$$(TIMING_DIR)/scan_enable_$(1).tsv \
		$$(LAYOUT) flow/scan_enable_report.tcl > $$(TIMING_DIR)/scan_enable_$(1).log 2>&1 \
		|| { tail -20 $$(TIMING_DIR)/scan_enable_$(1).log; exit 1; }
	@grep -E "^(tree|loads|  scan_en must|  and)" $$(TIMING_DIR)/scan_enable_$(1).rpt
endef

$(foreach corner,SS FF,$(eval $(call scan_enable_report,$(corner))))

timing-scan-enable:
	$(call run_sessions,timing-scan-enable-SS timing-scan-enable-FF)

# Bad inputs
# Each run must stop with its own message. The path report runs against sign-off reports whose
# slacks were raised by 5 ps, against empty ones and against a folder without them. The scan_en
# report runs with constraints that cut every path from scan_en, and with ones that cut every
# path into an SE pin.
TIMING_BAD := $(TIMING_DIR)/bad

# $(1) target, $(2) log, $(3) message that the log must hold
define expect_failure
	@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
		echo "$(1) passed on a bad input"; exit 1; fi
	@grep -m1 -E "$(3)" $(2) || { tail -5 $(2); echo "$(1) failed, but not with the expected message"; exit 1; }
endef

$(TIMING_BAD)/raised/setup.rpt $(TIMING_BAD)/raised/hold.rpt: $(TIMING_BAD)/raised/%.rpt: $(TIMING_SIGNOFF_REPORTS_func_SS)/%.rpt
	@mkdir -p $(dir $@)
	awk '/slack \((MET|VIOLATED)\)/ { sub(/-?[0-9.]+/, sprintf("%.4f", $$1 + 0.005)) } { print }' $< > $@
	@! cmp -s $< $@ || { echo "no slack line was raised in $@"; exit 1; }

$(TIMING_BAD)/empty/setup.rpt $(TIMING_BAD)/empty/hold.rpt:
	@mkdir -p $(dir $@)
	: > $@

$(TIMING_BAD)/from_scan_enable.sdc $(TIMING_BAD)/into_scan_enable.sdc: $(SDC_FUNC)
	@mkdir -p $(dir $@)
	{ cat $<; echo; echo "# Bad input"; \
		echo "set_false_path $(if $(findstring from_,$@),-from [get_ports scan_en],-to [get_pins */SE])"; } > $@

timing-paths-bad: $(addprefix $(TIMING_BAD)/,raised/setup.rpt raised/hold.rpt empty/setup.rpt empty/hold.rpt)
	$(call expect_failure,timing-paths-func-SS TIMING_SIGNOFF_REPORTS_func_SS=$(TIMING_BAD)/raised \
		TIMING_DIR=$(TIMING_BAD),$(TIMING_BAD)/raised.log,differs from sign-off)
	$(call expect_failure,timing-paths-func-SS TIMING_SIGNOFF_REPORTS_func_SS=$(TIMING_BAD)/empty \
		TIMING_DIR=$(TIMING_BAD),$(TIMING_BAD)/empty.log,no slack line)
	$(call expect_failure,timing-paths-func-SS TIMING_SIGNOFF_REPORTS_func_SS=$(TIMING_BAD)/missing \
		TIMING_DIR=$(TIMING_BAD),$(TIMING_BAD)/missing.log,couldn't open)
	@echo "the path report fails on raised, empty and missing sign-off reports, as it must"

timing-scan-enable-bad: $(TIMING_BAD)/from_scan_enable.sdc $(TIMING_BAD)/into_scan_enable.sdc
	$(call expect_failure,timing-scan-enable-SS TIMING_SDC_func=$(TIMING_BAD)/from_scan_enable.sdc \
		TIMING_DIR=$(TIMING_BAD),$(TIMING_BAD)/from_scan_enable.log,scan_en has no arrival)
	$(call expect_failure,timing-scan-enable-SS TIMING_SDC_func=$(TIMING_BAD)/into_scan_enable.sdc \
		TIMING_DIR=$(TIMING_BAD),$(TIMING_BAD)/into_scan_enable.log,SE pins have no setup or hold check)
	@echo "the scan_en report fails when its paths are cut, as it must"

timing-reports-bad:
	$(call run_sessions,timing-paths-bad timing-scan-enable-bad)

# Trial timing by class on the layout before routing, at SS in the functional mode: the placement
# with ideal clocks, the tree before repair and the tree after repair, on placement parasitics
TRIAL_DIR ?= $(BUILD)/trial
TRIAL_STAGES := detail_place:ideal cts_tree:propagated cts:propagated

.PHONY: trial-reports
trial-reports: $(BUILD)/cts.odb
	@mkdir -p $(TRIAL_DIR)
	@for entry in $(TRIAL_STAGES); do \
		stage=$${entry%%:*}; clocks=$${entry##*:}; \
		TIMING_MODE=func TIMING_CORNER=SS TIMING_SDC=$(SDC_FUNC) TIMING_SPEF=placement TIMING_CLOCKS=$$clocks \
			TIMING_DB=$(BUILD)/$$stage.odb TIMING_SIGNOFF_REPORTS=none TIMING_REPORT=$(TRIAL_DIR)/paths_$$stage.rpt \
			$(LAYOUT) flow/path_report.tcl > $(TRIAL_DIR)/paths_$$stage.log 2>&1 \
			|| { tail -20 $(TRIAL_DIR)/paths_$$stage.log; exit 1; }; \
		echo "$$stage, $$clocks clocks:"; grep -E "^(clock|setup|hold)" $(TRIAL_DIR)/paths_$$stage.rpt; \
	done

# Cell area by unit and band of a layout, and its density in square windows. The bands are given
# by their east edges in um, west to east. The default is the floorplan of release 5.0; release
# 4.0's bands were strip 7.5 tables 42.75 kernel 88.29 banks 151.73 output 159.73.
BUDGET_STAGE ?= 6_final
BUDGET_BANDS ?= strip 6.5 tables 69.94 kernel 84.78 banks 148.22 output 156.22
BUDGET_WINDOW ?= 10
BUDGET_REPORT ?= $(REPORTS)/band_budget_$(BUDGET_STAGE).rpt

.PHONY: band-budget
band-budget: $(BUILD)/$(BUDGET_STAGE).odb
	BUDGET_DB=$< BUDGET_BANDS="$(BUDGET_BANDS)" BUDGET_WINDOW=$(BUDGET_WINDOW) BUDGET_REPORT=$(BUDGET_REPORT) \
		$(LAYOUT) scripts/band_budget.tcl > $(LOGS)/band_budget.log 2>&1 || { tail -20 $(LOGS)/band_budget.log; exit 1; }
	@cat $(BUDGET_REPORT)
