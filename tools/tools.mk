# VERSIONS
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
SIM_VERSION := $(shell poppy --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# SYNTHESIS
# The script takes its inputs from the environment that the Makefile exports.
SYNTH_SCRIPT := tools/synth.tcl
SYNTHESIZE = gatesyn --run-record $(1)/run.json $(SYNTH_SCRIPT)

# LAYOUT
# A stage script is run once, with the kit and stage folders in the environment. Tool-only
# settings are hooks that the stage scripts source by name.
PNR_HOOKS := tools/hooks
PNR = laypnr -exit -no_splash -threads $(THREADS) -log $(1)

# SIMULATION
SIMULATE = poppy sim --seed $(1)

# EQUIVALENCE
# The reference is the RTL as word-level cells; scan outputs are taken off both sides.
EQUIV_REFERENCE = gatesyn ref --top rmdec --threads $(THREADS) -G LEAF_ENGINES=$(LEAF_ENGINES) --remove-port scan_out
EQUIV_TEMPLATE := tools/eqcheck.yaml
EQUIV_STRIP := python3 tools/strip_ports.py
EQUIV = eqcheck
