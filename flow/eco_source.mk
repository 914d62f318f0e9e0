# Sources of release 1.2: a copy of the frozen RTL, model and testbench with the patches in eco/ applied

ECO_SOURCE := $(dir $(BUILD))eco/source
ECO_PATCHES := eco/saturation_rtl.patch eco/saturation_bench.patch
ECO_DESIGN := $(ECO_SOURCE)/design.json
ECO_RTL_FILES = $(sort $(wildcard $(ECO_SOURCE)/rtl/*.v))
PYTHON ?= python3

.PHONY: eco-source eco-synth

# The copy is remade whenever a patch or a frozen source changes. The cases come from the patched model,
# and the design file names the copy's files from the project's root.
$(ECO_SOURCE)/patch.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(sort $(wildcard rtl/*.v rtl/macros/*.v tb/* model/*.py)) flow/eco_source.mk)

$(ECO_DESIGN): $(ECO_SOURCE)/patch.stamp
	rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/tb $(ECO_SOURCE)/model $(ECO_SOURCE)/tests
	mkdir -p $(ECO_SOURCE)/tests/cases
	cp -r rtl tb model $(ECO_SOURCE)/
	cp design.json $(ECO_SOURCE)/design.json
	for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch --forward < $$patch > $(LOGS)/eco_patch.log 2>&1 \
			|| { cat $(LOGS)/eco_patch.log; rm -f $@; exit 1; }; \
	done
	$(PYTHON) $(ECO_SOURCE)/model/gen_cases.py --out $(ECO_SOURCE)/tests/cases > $(LOGS)/eco_cases.log 2>&1 \
		|| { tail -20 $(LOGS)/eco_cases.log; rm -f $@; exit 1; }
	$(PYTHON) -c 'import json, sys; \
		path = sys.argv[1]; prefix = sys.argv[2] + "/"; design = json.load(open(path)); \
		moved = lambda names: [name if name.startswith(prefix) else prefix + name for name in names]; \
		design["files"] = moved(design["files"]); design["model"] = moved([design["model"]])[0]; \
		design["bench"]["files"] = moved(design["bench"]["files"]); design["bench"]["data"] = moved(design["bench"]["data"]); \
		json.dump(design, open(path, "w"), indent=2)' $@ $(ECO_SOURCE)

eco-source: $(ECO_DESIGN)

# Synthesis of the patched RTL, by the project's synthesis script, in a build folder of its own
ECO_BUILD := $(dir $(BUILD))eco/flow
ECO_SYNTH_NETLIST := $(ECO_BUILD)/1_synth.v

$(ECO_SYNTH_NETLIST): $(ECO_DESIGN) FORCE
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

eco-synth: $(ECO_SYNTH_NETLIST)

# The test command of release 1.2: the patched bench and its mutants on the patched RTL, as the ECO's
# sign-off judges them
ECO_SIGNOFF_CI_OUT ?= build/signoff/eco_ci
.PHONY: eco-test
eco-test: eco-source
	signoff run signoff/$(DESIGN_TOP)_metal_eco.toml --only lock,design,bench,coverage,mutants --out $(ECO_SIGNOFF_CI_OUT) \
		-D source=$(ECO_SOURCE)

# The patched bench in the simulator, one run per test from the project's root, judged by its last line.
# make eco-lanes6 runs the LANES 6 bench. make eco-strict-minimum runs the customer's definition at the
# low limit, under which a value that the round-up carries onto -0x8000 is not clipped. Release 1.2
# flags it, so this test fails, as a listed miss.
ECO_TB_BUILD := $(dir $(BUILD))eco/tb
ECO_LANES6_TESTS := masked workload random
ECO_GATE_MODEL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: eco-lanes6 eco-strict-minimum

$(ECO_TB_BUILD)/%.f: $(ECO_DESIGN)
	@mkdir -p $(ECO_TB_BUILD)
	$(PYTHON) -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(ECO_DESIGN) > $@
	ls $(ECO_SOURCE)/rtl/macros/*.v >> $@
	echo "-v $(ECO_GATE_MODEL)" >> $@
	echo "$(ECO_SOURCE)/tb/$*.sv" >> $@

define run_eco_bench
	$(if $(SIM),,$(error SIM, the simulator command, is not set))
	@mkdir -p $(ECO_TB_BUILD)/logs
	@failed=""; for test in $(2); do \
	  log=$(ECO_TB_BUILD)/logs/$(1).$$test.log; \
	  $(SIM) -f $(ECO_TB_BUILD)/$(1).f --top $(1) --seed 1 +test=$$test +seed=1 +period_ns=$(CORE_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(tail -1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$test"; \
	  else grep 'BENCH FAIL' $$log | head -8; echo "FAIL $$test (see $$log)"; failed="$$failed $$test"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi
endef

eco-lanes6: $(ECO_TB_BUILD)/pohang_frc_lanes6_tb.f
	$(call run_eco_bench,pohang_frc_lanes6_tb,$(ECO_LANES6_TESTS))

eco-strict-minimum: $(ECO_TB_BUILD)/pohang_frc_tb.f
	$(call run_eco_bench,pohang_frc_tb,fold_strict)
