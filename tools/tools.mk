# How each step is run: synthesis (gatesyn), layout (laypnr), equivalence (eqcheck)

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis runs the script with the settings in its environment
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl

# Layout stages take OpenROAD's command line
LAYOUT = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS)

# Pictures need OpenROAD's own viewer, which the layout tool lacks
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS)

# Equivalence: the generator writes the reference, the job and a netlist copy without scan outputs
EQUIV_JOB = tools/eqcheck_job.sh
EQUIV_FILES = tools/eqcheck_job.sh tools/eqcheck.yaml.in tools/tools.mk
EQUIV = $(EQUIV_TOOL) --config

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version; $(EQUIV_TOOL) --version

.PHONY: check-tools
check-tools:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL); do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(TOOL_VERSIONS)

# Simulation: four-state, with the bench's ns delays at ps precision
SIM = poppy sim --timescale 1ns/1ps
