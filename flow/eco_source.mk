# Sources of release 1.2: a copy of the frozen RTL, model and testbench with the patches in eco/ applied

ECO_SOURCE := $(dir $(BUILD))eco/source
ECO_PATCHES := eco/saturation_rtl.patch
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
