# Metal-only ECO on the final layout, its comparison with the base and its sign-off

export METAL_ECO_DIR ?= $(dir $(BUILD))metal_eco
export METAL_ECO_CHANGES ?= eco/saturation.changes
METAL_ECO_LOGS := $(METAL_ECO_DIR)/logs
METAL_ECO_REPORTS := $(METAL_ECO_DIR)/reports
PYTHON_EXE ?= python3

.PHONY: metal-eco metal-eco-bad metal-eco-diff metal-eco-diff-bad metal-eco-signoff metal-eco-rehearsal \
	metal-eco-base-bad eco-changes eco-changes-check

# The base must be the layout of release 1.1 as its release run built it, byte for byte
ECO_BASE_SUMS := eco/base_r08.sha256
ECO_BASE_CHECK = sed 's| build/flow/| $(BUILD)/|' $(1) | sha256sum --check --strict

$(METAL_ECO_DIR)/base.checked: $(BUILD)/6_final.def $(BUILD)/6_final.gds $(ECO_BASE_SUMS)
	@mkdir -p $(dir $@)
	$(call ECO_BASE_CHECK,$(ECO_BASE_SUMS)) || { echo "the base is not the layout of run r08: the ECO stops"; exit 1; }
	@touch $@

# The check must stop on sums that differ from the base
metal-eco-base-bad: $(BUILD)/6_final.gds
	@mkdir -p $(METAL_ECO_DIR)/bad
	sed '1s/^./0/' $(ECO_BASE_SUMS) > $(METAL_ECO_DIR)/bad/base.sha256
	@if $(call ECO_BASE_CHECK,$(METAL_ECO_DIR)/bad/base.sha256) > $(METAL_ECO_DIR)/bad/base.log 2>&1; then \
		echo "the base check passed a DEF sum that differs"; exit 1; fi
	@grep FAILED $(METAL_ECO_DIR)/bad/base.log
	@echo "the base check stops on a sum that differs, as it must"

# The stage runs again when the base layout, its script, the change list or the shared flow files change
$(METAL_ECO_DIR)/metal_eco.stamp: $(BUILD)/6_final.odb flow/metal_eco.tcl $(METAL_ECO_CHANGES) FORCE
	$(call stamp,$(BUILD)/6_final.odb flow/metal_eco.tcl $(METAL_ECO_CHANGES) $(FLOW_COMMON))

$(METAL_ECO_DIR)/metal_eco.odb: $(METAL_ECO_DIR)/metal_eco.stamp $(METAL_ECO_DIR)/base.checked
	@mkdir -p $(METAL_ECO_LOGS) $(METAL_ECO_REPORTS)
	$(LAYOUT) flow/metal_eco.tcl > $(METAL_ECO_LOGS)/metal_eco.log 2>&1 || { tail -40 $(METAL_ECO_LOGS)/metal_eco.log; exit 1; }
	@cat $(METAL_ECO_REPORTS)/metal_eco.rpt

$(METAL_ECO_DIR)/metal_eco.gds: $(METAL_ECO_DIR)/metal_eco.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(METAL_ECO_DIR)/metal_eco.def -rd gds_file=$@ \
		> $(METAL_ECO_LOGS)/stream_gds.log 2>&1 || { tail -20 $(METAL_ECO_LOGS)/stream_gds.log; exit 1; }

# The stage must stop on a change list that gives a net two drivers, and on one that moves a cell
METAL_ECO_BAD := $(METAL_ECO_DIR)/bad

# Both start from the rehearsal, a spare buffer put on a register port net
METAL_ECO_REHEARSAL := eco/rehearsal.tcl

$(METAL_ECO_BAD)/two_drivers.tcl: $(METAL_ECO_REHEARSAL)
	@mkdir -p $(dir $@)
	printf 'source %s\neco_connect $$spare $$output $$net_name\n' $(METAL_ECO_REHEARSAL) > $@

$(METAL_ECO_BAD)/moved_cell.tcl: $(METAL_ECO_REHEARSAL)
	@mkdir -p $(dir $@)
	printf 'source %s\nset cell [$$load getInst]\nlassign [$$cell getLocation] x y\n$$cell setLocation [expr {$$x + 54}] $$y\n' \
		$(METAL_ECO_REHEARSAL) > $@

metal-eco-bad: $(METAL_ECO_BAD)/two_drivers.tcl $(METAL_ECO_BAD)/moved_cell.tcl $(BUILD)/6_final.odb $(METAL_ECO_DIR)/base.checked
	@for case in "two_drivers:drivers and" "moved_cell:not metal-only"; do \
		name=$${case%%:*}; \
		if METAL_ECO_DIR=$(METAL_ECO_BAD)/$$name METAL_ECO_CHANGES=$(METAL_ECO_BAD)/$$name.tcl \
			$(LAYOUT) flow/metal_eco.tcl > $(METAL_ECO_BAD)/$$name.log 2>&1; then \
			echo "metal_eco passed the change list $$name"; exit 1; fi; \
		grep "$${case#*:}" $(METAL_ECO_BAD)/$$name.log || { echo "metal_eco stopped on $$name for another reason"; exit 1; }; \
	done
	@echo "metal_eco stops on two drivers and on a moved cell, as it must"

# Cells, pins, die and the supply layers must match the base, and only signal wiring may differ
METAL_ECO_KEEP_LAYERS := M1,M8,M9,V7,V8
LAYOUT_DIFF = $(PYTHON_EXE) scripts/layout_diff.py --keep $(METAL_ECO_KEEP_LAYERS)

metal-eco-diff: $(METAL_ECO_DIR)/metal_eco.gds $(BUILD)/6_final.gds
	$(LAYOUT_DIFF) $(BUILD)/6_final.def $(METAL_ECO_DIR)/metal_eco.def \
		--gds $(BUILD)/6_final.gds $(METAL_ECO_DIR)/metal_eco.gds --report $(METAL_ECO_REPORTS)/layout_diff.rpt

metal-eco: metal-eco-diff

# The comparison must fail on a layout with one cell moved by a site, on a GDS with one M1 box added
# (19/0 is M1 in the platform's layer map), and on a missing file
$(METAL_ECO_DIR)/bad_moved.def: $(METAL_ECO_DIR)/metal_eco.odb
	awk '/^COMPONENTS/ { inside = 1 } \
		inside && !done && match($$0, /\+ PLACED \( [0-9]+ /) { \
			x = substr($$0, RSTART + 11, RLENGTH - 12); \
			$$0 = substr($$0, 1, RSTART - 1) "+ PLACED ( " (x + 54) " " substr($$0, RSTART + RLENGTH); done = 1 } \
		{ print }' $(METAL_ECO_DIR)/metal_eco.def > $@
	@cmp -s $@ $(METAL_ECO_DIR)/metal_eco.def && { echo "no cell was moved"; exit 1; } || true

metal-eco-diff-bad: $(METAL_ECO_DIR)/bad_moved.def $(METAL_ECO_DIR)/metal_eco.gds
	@if $(LAYOUT_DIFF) $(METAL_ECO_DIR)/metal_eco.def $(METAL_ECO_DIR)/bad_moved.def > $(METAL_ECO_LOGS)/layout_diff_bad.log 2>&1; then \
		echo "layout_diff passed a moved cell"; exit 1; fi
	@grep -E "^(instances|FAIL)" $(METAL_ECO_LOGS)/layout_diff_bad.log
	@grep -q "^FAIL: 1 instances moved" $(METAL_ECO_LOGS)/layout_diff_bad.log || { echo "layout_diff missed the moved cell"; exit 1; }
	@if $(LAYOUT_DIFF) $(METAL_ECO_DIR)/metal_eco.def $(METAL_ECO_DIR)/missing.def >> $(METAL_ECO_LOGS)/layout_diff_bad.log 2>&1; then \
		echo "layout_diff passed a missing file"; exit 1; fi
	@tail -2 $(METAL_ECO_LOGS)/layout_diff_bad.log
	$(PYTHON_EXE) -c 'import klayout.db as kdb, sys; \
		layout = kdb.Layout(); layout.read(sys.argv[1]); top = layout.top_cell(); \
		top.shapes(layout.layer(19, 0)).insert(kdb.Box(1000, 1000, 1200, 1018)); layout.write(sys.argv[2])' \
		$(METAL_ECO_DIR)/metal_eco.gds $(METAL_ECO_DIR)/bad_m1.gds
	@if $(LAYOUT_DIFF) $(METAL_ECO_DIR)/metal_eco.def $(METAL_ECO_DIR)/metal_eco.def \
		--gds $(METAL_ECO_DIR)/metal_eco.gds $(METAL_ECO_DIR)/bad_m1.gds >> $(METAL_ECO_LOGS)/layout_diff_bad.log 2>&1; then \
		echo "layout_diff passed an M1 shape added to the GDS"; exit 1; fi
	@grep -q "the mask of kept layer M1 differs" $(METAL_ECO_LOGS)/layout_diff_bad.log || { echo "layout_diff missed the M1 shape"; exit 1; }
	@echo "layout_diff fails on a moved cell, an M1 shape added and a missing file, as it must"

# The rehearsal of release 1.1 stays as a test of the stage, in a folder of its own
METAL_ECO_REHEARSAL_DIR := $(dir $(BUILD))metal_eco_rehearsal
metal-eco-rehearsal: $(BUILD)/6_final.gds
	$(MAKE) metal-eco-diff METAL_ECO_DIR=$(METAL_ECO_REHEARSAL_DIR) METAL_ECO_CHANGES=$(METAL_ECO_REHEARSAL)

# Change list of release 1.2, from the base netlist and the nets that carry the patch's signals.
# The committed list must be what the scripts write from the base.
ECO_NETS := $(dir $(BUILD))eco/base_nets.rpt
ECO_LIBERTY = $(filter-out %SRAM% %FAKE%,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*))

$(ECO_NETS): $(BUILD)/6_final.def eco/find_base_nets.py scripts/netlist.py
	@mkdir -p $(dir $@)
	$(PYTHON) eco/find_base_nets.py --netlist $(BUILD)/6_final.v --def $(BUILD)/6_final.def --liberty $(ECO_LIBERTY) \
		--report $@

eco-changes: $(ECO_NETS) eco/make_changes.py
	$(PYTHON) eco/make_changes.py --netlist $(BUILD)/6_final.v --def $(BUILD)/6_final.def --nets $(ECO_NETS) \
		--chains $(BUILD)/scan_chains.txt --out $(dir $(BUILD))eco/saturation.changes
	cmp $(dir $(BUILD))eco/saturation.changes eco/saturation.changes || \
		{ echo "eco/saturation.changes differs from what eco/make_changes.py writes"; exit 1; }

# Sign-off of the changed layout against the base, with the limits of the base and the patched sources
METAL_ECO_SIGNOFF_OUT := build/signoff/$(DESIGN_TOP)_metal_eco
metal-eco-signoff: $(METAL_ECO_DIR)/metal_eco.gds eco-source $(ECO_SYNTH_NETLIST)
	signoff run signoff/$(DESIGN_TOP)_metal_eco.toml --out $(METAL_ECO_SIGNOFF_OUT) \
		-D base=$(BUILD) -D eco=$(METAL_ECO_DIR) -D source=$(ECO_SOURCE) -D synth=$(ECO_BUILD) $(SIGNOFF_ARGS)

# The ECO layout as the final layout of a build folder of its own, for the hand-off views, their
# reading by a top, the footprint against release 1.0 and the timing reports. Its files are links
# to the ECO's outputs, which that folder's make must take as they are.
ECO_FINAL := $(dir $(BUILD))eco/final
ECO_FINAL_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_FINAL) \
	-o $(ECO_FINAL)/6_final.odb -o $(ECO_FINAL)/6_final.gds -o $(ECO_FINAL)/6_final.def

.PHONY: eco-final eco-handoff eco-handoff-check eco-footprint-check eco-timing-reports

eco-final: $(METAL_ECO_DIR)/metal_eco.gds
	@mkdir -p $(ECO_FINAL)/logs $(ECO_FINAL)/reports
	@for pair in 6_final.odb:metal_eco.odb 6_final.def:metal_eco.def 6_final.v:metal_eco.v 6_final.gds:metal_eco.gds \
			scan_chains.txt:scan_chains.txt; do \
		ln -sfn $(abspath $(METAL_ECO_DIR))/$${pair#*:} $(ECO_FINAL)/$${pair%%:*}; \
	done
	@ln -sfn $(abspath $(BUILD))/floorplan.def $(ECO_FINAL)/floorplan.def
	@ls -l $(ECO_FINAL) | awk 'NR > 1 { print $$9, $$10, $$11 }'

# The views are written again from the ECO's outputs every time
eco-handoff: eco-final
	rm -rf $(dir $(ECO_FINAL))handoff
	$(ECO_FINAL_MAKE) handoff

eco-handoff-check: eco-handoff
	$(ECO_FINAL_MAKE) handoff-check

eco-footprint-check: eco-handoff
	$(ECO_FINAL_MAKE) footprint-check RELEASE_DIR=$(RELEASE_DIR)

eco-timing-reports: eco-final
	$(MAKE) --no-print-directory timing-reports TIMING_DB=$(ECO_FINAL)/6_final.odb TIMING_SIGNOFF=$(METAL_ECO_SIGNOFF_OUT) \
		TIMING_DIR=$(dir $(BUILD))eco/timing

# Every bad-input case of the ECO's stage, comparison and checks
.PHONY: eco-bad
eco-bad:
	$(call run_sessions,metal-eco-base-bad metal-eco-bad metal-eco-diff-bad eco-checks-bad spare-report-eco-bad)
