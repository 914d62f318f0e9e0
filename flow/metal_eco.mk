# Metal-only ECO on the final layout, its comparison with the base and its sign-off

export METAL_ECO_DIR ?= $(dir $(BUILD))metal_eco
export METAL_ECO_CHANGES ?= eco/rehearsal.tcl
METAL_ECO_LOGS := $(METAL_ECO_DIR)/logs
METAL_ECO_REPORTS := $(METAL_ECO_DIR)/reports
PYTHON_EXE ?= python3

.PHONY: metal-eco metal-eco-bad metal-eco-diff metal-eco-diff-bad metal-eco-signoff

# The stage runs again when the base layout, its script, the change list or the shared flow files change
$(METAL_ECO_DIR)/metal_eco.stamp: $(BUILD)/6_final.odb flow/metal_eco.tcl $(METAL_ECO_CHANGES) FORCE
	$(call stamp,$(BUILD)/6_final.odb flow/metal_eco.tcl $(METAL_ECO_CHANGES) $(FLOW_COMMON))

$(METAL_ECO_DIR)/metal_eco.odb: $(METAL_ECO_DIR)/metal_eco.stamp
	@mkdir -p $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	$(LAYOUT) flow/metal_eco.tcl > $(METAL_ECO_LOGS)/metal_eco.log 2>&1 || { tail -40 $(METAL_ECO_LOGS)/metal_eco.log; exit 1; }
	@cat $(METAL_ECO_REPORTS)/metal_eco.rpt

$(METAL_ECO_DIR)/metal_eco.gds: $(METAL_ECO_DIR)/metal_eco.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(METAL_ECO_DIR)/metal_eco.def -rd gds_file=$@ \
		> $(METAL_ECO_LOGS)/stream_gds.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/stream_gds.log; exit 1; }

# The stage must stop on a change list that gives a net two drivers, and on one that moves a cell
METAL_ECO_BAD := $(METAL_ECO_DIR)/bad

$(METAL_ECO_BAD)/two_drivers.tcl: $(METAL_ECO_CHANGES)
	@mkdir -p $(dir $@)
	printf 'source %s\neco_connect $$spare $$output $$net_name\n' $(METAL_ECO_CHANGES) > $@

$(METAL_ECO_BAD)/moved_cell.tcl: $(METAL_ECO_CHANGES)
	@mkdir -p $(dir $@)
	printf 'source %s\nset cell [$$load getInst]\nlassign [$$cell getLocation] x y\n$$cell setLocation [expr {$$x + 54}] $$y\n' \
		$(METAL_ECO_CHANGES) > $@

metal-eco-bad: $(METAL_ECO_BAD)/two_drivers.tcl $(METAL_ECO_BAD)/moved_cell.tcl $(BUILD)/6_final.odb
	@for case in "two_drivers:drivers and" "moved_cell:not metal-only"; do \
		name=$${case%%:*}; \
		if METAL_ECO_DIR=$(METAL_ECO_BAD)/$$name METAL_ECO_CHANGES=$(METAL_ECO_BAD)/$$name.tcl \
			$(LAYOUT) flow/metal_eco.tcl > $(METAL_ECO_BAD)/$$name.log 2>&1; then \
			echo "metal_eco passed the change list $$name"; exit 1; fi; \
		grep "$${case#*:}" $(METAL_ECO_BAD)/$$name.log || { echo "metal_eco stopped on $$name for another reason"; exit 1; }; \
	done
	@echo "metal_eco stops on two drivers and on a moved cell, as it must"

# Cells, pins, die and the supply layers must match the base, and only signal wiring may differ
METAL_ECO_KEEP_LAYERS := M8,M9,V7,V8
LAYOUT_DIFF = $(PYTHON_EXE) scripts/layout_diff.py --keep $(METAL_ECO_KEEP_LAYERS)

metal-eco-diff: $(METAL_ECO_DIR)/metal_eco.gds $(BUILD)/6_final.gds
	$(LAYOUT_DIFF) $(BUILD)/6_final.def $(METAL_ECO_DIR)/metal_eco.def \
		--gds $(BUILD)/6_final.gds $(METAL_ECO_DIR)/metal_eco.gds --report $(METAL_ECO_REPORTS)/layout_diff.rpt

metal-eco: metal-eco-diff

# The comparison must fail on a layout with one cell moved by a site, and on a missing file
$(METAL_ECO_DIR)/bad_moved.def: $(METAL_ECO_DIR)/metal_eco.odb
	awk '/^COMPONENTS/ { inside = 1 } \
		inside && !done && match($$0, /\+ PLACED \( [0-9]+ /) { \
			x = substr($$0, RSTART + 11, RLENGTH - 12); \
			$$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " (x + 54) " " substr($$0, RSTART + RLENGTH); done = 1 } \
		{ print }' $(METAL_ECO_DIR)/metal_eco.def > $@
	@cmp -s $@ $(METAL_ECO_DIR)/metal_eco.def && { echo "no cell was moved"; exit 1; } || true

metal-eco-diff-bad: $(METAL_ECO_DIR)/bad_moved.def
	@if $(LAYOUT_DIFF) $(METAL_ECO_DIR)/metal_eco.def $(METAL_ECO_DIR)/bad_moved.def > $(METAL_ECO_LOGS)/layout_diff_bad.log 2>&1; then \
		echo "layout_diff passed a moved cell"; exit 1; fi
	@grep -E "^(instances|FAIL)" $(METAL_ECO_LOGS)/layout_diff_bad.log
	@grep -q "^FAIL: 1 instances moved" $(METAL_ECO_LOGS)/layout_diff_bad.log || { echo "layout_diff missed the moved cell"; exit 1; }
	@if $(LAYOUT_DIFF) $(METAL_ECO_DIR)/metal_eco.def $(METAL_ECO_DIR)/missing.def >> $(METAL_ECO_LOGS)/layout_diff_bad.log 2>&1; then \
		echo "layout_diff passed a missing file"; exit 1; fi
	@tail -2 $(METAL_ECO_LOGS)/layout_diff_bad.log
	@echo "layout_diff fails on a moved cell and on a missing file, as it must"

# Sign-off of the changed layout against the base, with the limits of the base
METAL_ECO_SIGNOFF_OUT := build/signoff/$(DESIGN_TOP)_metal_eco
metal-eco-signoff: $(METAL_ECO_DIR)/metal_eco.gds
	signoff run signoff/$(DESIGN_TOP)_metal_eco.toml --out $(METAL_ECO_SIGNOFF_OUT) \
		-D base=$(BUILD) -D eco=$(METAL_ECO_DIR) $(SIGNOFF_ARGS)
