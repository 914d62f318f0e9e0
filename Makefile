# Pohang-FRC: synthesis, layout, equivalence and checks

BUILD ?= build/flow
.DEFAULT_GOAL := place
export FLOW_DIR := $(BUILD)
export SYNTH_DIR := $(BUILD)/synth

include flow/settings.mk
include flow/outline.mk
include tools/tools.mk
-include tb/tb.mk

# Every local bench run and activity run takes the core period of design.json, the value that the
# sign-off command passes to the bench and that the functional constraints give core_clk
CORE_PERIOD_NS := $(shell python3 -c 'import json; print(*[c["period_ns"] for c in json.load(open("design.json"))["clocks"] if c["port"] == "core_clk"])')
export CORE_PERIOD_NS
include scripts/checks.mk

# The bench's own targets read the cell models, the generated Vt models among them
lanes6 bench-local bench-bad bench-periods bench-period-bad: $(CHECKS)/vt_models.v

# The disable run on the RTL at core periods from 850 to 1,000 ps, so at many ratios to cfg_clk.
# Every period must pass.
BENCH_PERIODS_PS := $(shell seq 850 5 1000) 888.88 941.18
.PHONY: bench-periods bench-period-bad
bench-periods: $(TB_BUILD)/pohang_frc_tb.f
	$(if $(SIM),,$(error SIM, the simulator command, is not set))
	@mkdir -p $(TB_BUILD)/periods
	@passed=0; failed=""; for period in $(BENCH_PERIODS_PS); do \
	  log=$(TB_BUILD)/periods/disable.$$period.log; \
	  $(SIM) -f $(TB_BUILD)/pohang_frc_tb.f --top pohang_frc_tb --seed 1 +test=disable +seed=1 \
	    +period_ns=$$(echo "$$period" | awk '{ print $$1 / 1000 }') > $$log 2>&1; \
	  clock=$$(sed -n 's/^test .*, core_clk \([0-9]* ps\) .*/\1/p' $$log); \
	  covered=$$(sed -n 's/^disable sweep: .*covered:\(.*\)$$/\1/p' $$log); \
	  if grep -q '^BENCH PASS$$' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=pass; passed=$$((passed + 1)); else verdict=FAIL; failed="$$failed $$period"; fi; \
	  echo "$$period ps: run at $${clock:-no clock}, offsets covered:$${covered:- none}, $$verdict"; \
	done; \
	echo "$$passed of $(words $(BENCH_PERIODS_PS)) periods pass"; \
	if [ -n "$$failed" ]; then echo "failed at:$$failed ps"; exit 1; fi

# A run without a core period, or with one too short or too long to use, must stop instead of
# taking a period of its own
bench-period-bad: $(TB_BUILD)/pohang_frc_tb.f
	$(if $(SIM),,$(error SIM, the simulator command, is not set))
	@mkdir -p $(TB_BUILD)/logs
	@for trial in none:: zero:+period_ns=0:'shorter than' long:+period_ns=5000000:'too long'; do \
	  name=$${trial%%:*}; option=$$(echo $$trial | cut -d: -f2); reason=$${trial##*:}; \
	  log=$(TB_BUILD)/logs/pohang_frc_tb.period_$$name.log; \
	  $(SIM) -f $(TB_BUILD)/pohang_frc_tb.f --top pohang_frc_tb --seed 1 +test=idle +seed=1 $$option > $$log 2>&1; \
	  if grep -q '^BENCH PASS$$' $$log || ! grep -q "^BENCH FAIL .*$${reason:-no core period given}" $$log; then \
	    echo "FAIL bench-period-bad: the run with period $$name was not stopped (see $$log)"; exit 1; fi; \
	  echo "pass bench-period-bad: the run with period $$name was stopped"; \
	done

include flow/reports.mk
include flow/clock.mk

export SYNTH_NETLIST := $(BUILD)/1_synth.v
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
FLOW_COMMON := flow/common.tcl flow/settings.mk tools/tools.mk $(wildcard tools/hooks/*.tcl) $(SDC_FUNC)

.PHONY: synth floorplan grid place picture ci-flow equivalence early check-floorplan check-floorplan-test \
	cts route eco clock-trim vt-swap finish handoff signoff versions doc-pictures
.DELETE_ON_ERROR:
FORCE:

# Content stamps
# A stamp is rewritten only when the checksums of its inputs change, so a stage runs again when
# what it reads changes and not when a file is merely touched or rebuilt the same.
define stamp
	@mkdir -p $(dir $@) $(LOGS) $(REPORTS)
	@{ sha256sum $(1); echo "LANES=$(LANES) CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(BUILD)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk flow/settings.mk)

$(SYNTH_NETLIST): $(BUILD)/synth.stamp
	@mkdir -p $(SYNTH_DIR)/stages
	$(SYNTHESIZE) > $(LOGS)/synth.log 2>&1 || { tail -40 $(LOGS)/synth.log; exit 1; }
	@grep -E "^(area|worst slack|total negative slack)" $(SYNTH_DIR)/results.rpt
	@cat $(SYNTH_DIR)/summary.rpt

synth: $(SYNTH_NETLIST)

# Layout stages
# Each script reads the database of the stage before it and writes its own .odb and .def.
# The stage runs again when that database, its script or the shared flow files change.
define layout_stage
$(BUILD)/$(1).stamp: $(2) flow/$(1).tcl FORCE
	$$(call stamp,$(2) flow/$(1).tcl $$(FLOW_COMMON))

$(BUILD)/$(1).odb: $(BUILD)/$(1).stamp
	$$(LAYOUT) flow/$(1).tcl > $$(LOGS)/$(1).log 2>&1 || { tail -40 $$(LOGS)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,power_grid,$(BUILD)/floorplan.odb))
$(eval $(call layout_stage,scan_insert,$(BUILD)/power_grid.odb))
$(eval $(call layout_stage,global_place,$(BUILD)/scan_insert.odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/global_place.odb))
$(eval $(call layout_stage,spare_cells,$(BUILD)/scan_stitch.odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/spare_cells.odb))
$(eval $(call layout_stage,cts,$(BUILD)/detail_place.odb))
$(eval $(call layout_stage,route,$(BUILD)/cts.odb))
$(eval $(call layout_stage,eco,$(BUILD)/route.odb))
$(eval $(call layout_stage,clock_trim,$(BUILD)/eco.odb))
$(eval $(call layout_stage,vt_swap,$(BUILD)/clock_trim.odb))

floorplan: $(BUILD)/floorplan.odb
grid: $(BUILD)/power_grid.odb
ci-flow: $(BUILD)/spare_cells.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
clock-trim: $(BUILD)/clock_trim.odb
vt-swap: $(BUILD)/vt_swap.odb

# Fill and the final database, DEF and netlist
$(BUILD)/finish.stamp: $(BUILD)/vt_swap.odb flow/finish.tcl FORCE
	$(call stamp,$(BUILD)/vt_swap.odb flow/finish.tcl $(FLOW_COMMON))

$(BUILD)/6_final.odb: $(BUILD)/finish.stamp
	$(LAYOUT) flow/finish.tcl > $(LOGS)/finish.log 2>&1 || { tail -40 $(LOGS)/finish.log; exit 1; }

# GDS with the platform's cell layouts, merged by KLayout
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ \
		> $(LOGS)/stream_gds.log 2>&1 || { tail -20 $(LOGS)/stream_gds.log; exit 1; }

# Routed layout, small
$(BUILD)/route.png: $(BUILD)/route.odb flow/picture.tcl
	PICTURE_STAGE=route PICTURE_WIDTH=800 $(PICTURE) flow/picture.tcl > $(LOGS)/picture_route.log 2>&1 \
		|| { tail -20 $(LOGS)/picture_route.log; exit 1; }

finish: $(BUILD)/6_final.gds $(BUILD)/route.png

# Pictures for the README and the release history, routed and placed with the spare clusters, reduced to 8-bit colour
doc-pictures: $(BUILD)/route.png $(BUILD)/spare_cells.png
	convert $(BUILD)/route.png -colors 128 PNG8:doc/images/pohang_frc_layout.png
	convert $(BUILD)/spare_cells.png -colors 64 PNG8:doc/images/pohang_frc_placement.png

include flow/handoff.mk
include flow/release.mk
include flow/metal_eco.mk

# Sign-off
# The whole sign-off of the final layout, then on the same layout the project's own checks, the
# timing reports and the clock branches with the parasitics that sign-off extracted, the hand-off
# views with their reading by a one-instance top at SS and FF, and the footprint against release 1.0. Then the metal-only
# rehearsal on that layout (which first holds the base to the sums of the release that it patches),
# its comparison with the base, the scan and floorplan checks and spare report of its netlist with
# its change list, and its own sign-off. All run, and any failing fails the target.
SIGNOFF_OUT := $(dir $(BUILD))signoff/$(DESIGN_TOP)
SIGNOFF_ARGS ?=

# The steps call make by name rather than through MAKE. make -n would otherwise run the whole
# recipe, sign-off included, because the line names MAKE.
SIGNOFF_STEP = make --no-print-directory

signoff: $(BUILD)/6_final.gds
	@status=0; \
	signoff run signoff/$(DESIGN_TOP).toml --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	$(SIGNOFF_STEP) checks FINAL_NETLIST=$(BUILD)/6_final.v FINAL_DEF=$(BUILD)/6_final.def \
		SCAN_NETLIST=$(BUILD)/6_final.v FINAL_SPEF=$(SIGNOFF_OUT)/parasitics/TT.spef || status=1; \
	$(SIGNOFF_STEP) timing-reports TIMING_SIGNOFF=$(SIGNOFF_OUT) || status=1; \
	$(SIGNOFF_STEP) clock-report CLOCK_DB=$(BUILD)/6_final.odb CLOCK_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
		CLOCK_REPORT=$(REPORTS)/clock_branches_final.rpt || status=1; \
	$(SIGNOFF_STEP) handoff || status=1; \
	$(SIGNOFF_STEP) handoff-check || status=1; \
	$(SIGNOFF_STEP) footprint-check || status=1; \
	$(SIGNOFF_STEP) metal-eco || status=1; \
	$(SIGNOFF_STEP) eco-checks || status=1; \
	$(SIGNOFF_STEP) metal-eco-signoff || status=1; \
	exit $$status

# Placed timing at the slow corner, and the picture
$(BUILD)/place_report.stamp: $(BUILD)/detail_place.odb flow/place_report.tcl FORCE
	$(call stamp,$(BUILD)/detail_place.odb flow/place_report.tcl $(FLOW_COMMON))

$(REPORTS)/place_timing.rpt: $(BUILD)/place_report.stamp
	$(LAYOUT) flow/place_report.tcl > $(LOGS)/place_report.log 2>&1 || { tail -40 $(LOGS)/place_report.log; exit 1; }
	@grep -E "^(wns|tns|whs|cells|flops|utilization|slvt|gated|scan_en)" $@

$(BUILD)/place.png: $(BUILD)/detail_place.odb flow/picture.tcl
	$(PICTURE) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

place: $(REPORTS)/place_timing.rpt $(BUILD)/place.png

# Picture of another stage, for example make picture PICTURE_STAGE=floorplan
export PICTURE_STAGE ?= detail_place
picture:
	$(PICTURE) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# Equivalence of the placed netlist with scan chains and spares against the RTL, scan held off
EQUIV_DIR := $(BUILD)/equivalence

$(BUILD)/equivalence.stamp: $(BUILD)/spare_cells.odb FORCE
	$(call stamp,$(BUILD)/spare_cells.v $(RTL_FILES) $(EQUIV_FILES))

$(EQUIV_DIR)/job.yaml: $(BUILD)/equivalence.stamp
	$(EQUIV_JOB) $(EQUIV_DIR) $(BUILD)/spare_cells.v $(SYNTH_DIR)/stages $(RTL_FILES) \
		> $(LOGS)/equivalence_job.log 2>&1 || { tail -20 $(LOGS)/equivalence_job.log; exit 1; }

equivalence: $(EQUIV_DIR)/job.yaml
	cd $(realpath $(EQUIV_DIR)) && $(EQUIV) job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; exit $$status

# Constraints and taps of the placed design, judged by the sign-off command
early: $(BUILD)/spare_cells.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/spare_cells.def --out $(BUILD)/early

# Floorplan and scan targets of the placed design; CHECK_STAGE=detail_place judges the legalized one
CHECK_STAGE ?= spare_cells
CHECK_FLOORPLAN_SCRIPT = python3 scripts/check_floorplan.py $(FROZEN_OUTLINE)
CHECK_FLOORPLAN = $(CHECK_FLOORPLAN_SCRIPT) $(BUILD)/floorplan.def
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	$(CHECK_FLOORPLAN) $(BUILD)/$(CHECK_STAGE).def $(BUILD)/scan_chains.txt

# The check must fail on a design whose in_valid pin sits on the east edge, on a floorplan whose die
# is one site wider than the frozen one, and on a missing file
$(BUILD)/bad_pin.def: $(BUILD)/$(CHECK_STAGE).odb
	awk '/^DIEAREA/ { east = $$7 } \
		/^    - in_valid / { moving = 1 } \
		moving && /(PLACED|FIXED) \(/ { sub(/\( [0-9]+ /, "( " east " "); moving = 0 } \
		{ print }' $(BUILD)/$(CHECK_STAGE).def > $@
	@grep -A4 "^    - in_valid " $@ | grep -q -E "(PLACED|FIXED) \( [1-9]" || { echo "in_valid was not moved"; exit 1; }

$(BUILD)/bad_die.def: $(BUILD)/floorplan.odb
	$(call widen_die,$(BUILD)/floorplan.def,$@)

# A west bank of a pair turned to face west, away from its partner
$(BUILD)/bad_bank.def: $(BUILD)/$(CHECK_STAGE).odb
	awk '/^    - g_bank\\\[0\\\]\.u_bank\.u_ram\.u_macro / { turned = sub(/\) FN /, ") N ") } { print } END { exit !turned }' \
		$(BUILD)/$(CHECK_STAGE).def > $@

# A north table slice moved to the core's west edge, out of its pair
$(BUILD)/bad_slice.def: $(BUILD)/$(CHECK_STAGE).odb
	awk '/^    - u_taps\.u_table0\.g_slice\\\[0\\\]\.u_macro / { moving = 1 } \
		moving && /(PLACED|FIXED) \(/ { moved = sub(/\( [0-9]+ /, "( 1998 "); moving = 0 } \
		{ print } END { exit !moved }' $(BUILD)/$(CHECK_STAGE).def > $@

check-floorplan-test: $(BUILD)/bad_pin.def $(BUILD)/bad_die.def $(BUILD)/bad_bank.def $(BUILD)/bad_slice.def
	@if $(CHECK_FLOORPLAN) $(BUILD)/bad_pin.def $(BUILD)/scan_chains.txt > $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a pin on the wrong edge"; exit 1; fi
	@grep "MISS" $(LOGS)/check_floorplan_bad.log
	@grep -q "^MISS  pin in_valid on the east edge" $(LOGS)/check_floorplan_bad.log || \
		{ echo "check_floorplan did not report in_valid on the east edge"; exit 1; }
	@if $(CHECK_FLOORPLAN_SCRIPT) $(BUILD)/bad_die.def $(BUILD)/$(CHECK_STAGE).def $(BUILD)/scan_chains.txt \
		> $(LOGS)/check_floorplan_bad_die.log 2>&1; then echo "check_floorplan passed a die other than the frozen one"; exit 1; fi
	@grep "MISS" $(LOGS)/check_floorplan_bad_die.log
	@grep -q "^MISS  die .*, frozen " $(LOGS)/check_floorplan_bad_die.log || \
		{ echo "check_floorplan did not report the die against the frozen one"; exit 1; }
	@if $(CHECK_FLOORPLAN) $(BUILD)/bad_bank.def $(BUILD)/scan_chains.txt > $(LOGS)/check_floorplan_bad_bank.log 2>&1; then \
		echo "check_floorplan passed a bank turned away from its partner"; exit 1; fi
	@grep -q "^MISS  bank g_bank.*0.*pins east facing" $(LOGS)/check_floorplan_bad_bank.log || \
		{ echo "check_floorplan did not report the turned bank"; exit 1; }
	@grep "MISS  bank" $(LOGS)/check_floorplan_bad_bank.log
	@if $(CHECK_FLOORPLAN) $(BUILD)/bad_slice.def $(BUILD)/scan_chains.txt > $(LOGS)/check_floorplan_bad_slice.log 2>&1; then \
		echo "check_floorplan passed a table slice out of its place in the row"; exit 1; fi
	@grep -q "^MISS  table slice u_taps.u_table0.g_slice.*0.* in the north row" $(LOGS)/check_floorplan_bad_slice.log || \
		{ echo "check_floorplan did not report the moved slice"; exit 1; }
	@grep "MISS  table slice" $(LOGS)/check_floorplan_bad_slice.log
	@if $(CHECK_FLOORPLAN) $(BUILD)/missing.def $(BUILD)/scan_chains.txt >> $(LOGS)/check_floorplan_bad.log 2>&1; then \
		echo "check_floorplan passed a missing file"; exit 1; fi
	@tail -1 $(LOGS)/check_floorplan_bad.log
	@echo "check_floorplan fails on a moved pin, on a die other than the frozen one, on a turned bank, on a moved table slice and on a missing file, as it must"

versions:
	@$(TOOL_VERSIONS)
