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
# The simulator reports an $error and runs on to the end, where the bench may still print its
# pass line, so the run is ended at the first error.
SIMULATE = poppy sim --seed $(1) -nospecify --stop-after-errors 1

# EQUIVALENCE
# The reference is the RTL as word-level cells. Scan outputs are taken off every side, and the
# spare cells off the placed netlist, after a check that they drive nothing functional.
EQUIV_REFERENCE = gatesyn ref --top rmdec --threads $(THREADS) -G LEAF_ENGINES=$(LEAF_ENGINES) --remove-port scan_out
EQUIV_RTL_JOB := tools/eqcheck.yaml
EQUIV_LAYOUT_JOB := tools/eqcheck_layout.yaml
EQUIV_REVB_LAYOUT_JOB := tools/eqcheck_layout_reset.yaml
EQUIV_PREPARE_SCRIPT := tools/equiv_netlist.py
EQUIV_PREPARE = python3 $(EQUIV_PREPARE_SCRIPT) --remove-port scan_out
EQUIV_KEEP_SPARES := --keep-spares
EQUIV = eqcheck --config
