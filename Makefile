SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

TOP := rmdec
BUILD := build/rmdec
CONFIG := signoff/rmdec.toml
CONFIG_REVB := signoff/rmdec_revb.toml
CONFIG_150 := signoff/rmdec_150.toml
CONFIG_REVB_150 := signoff/rmdec_revb_150.toml
THREADS ?= 8
LEAF_ENGINES ?= 3
CI_MUTANTS ?= ,mutants
PDK_ROOT ?= /opt/pdk
export PDK_ROOT

include tools/tools.mk

# SOURCES
# design.json holds the file order and the bench's runs, so they are read from there.
design = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL := $(call design,["files"])
# GRADES
# One layout serves both grades. It is built on the 150 MHz grade's constraints, and
# reports, views and the sign-off judge it at each grade (GRADE=125 or GRADE=150).
SDC_FUNC_125 := constraints/rmdec_func.sdc
SDC_FUNC_150 := constraints/rmdec_func_150.sdc
SDC_FLOW := $(SDC_FUNC_150)
GRADE ?= 125
SDC_FUNC := $(SDC_FUNC_$(GRADE))
GRADE_TAG := $(if $(filter 150,$(GRADE)),_150)
SDC_SHIFT := constraints/rmdec_shift.sdc
BENCH_LIST := tb/rmdec.f

# KIT
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
LIBS_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# LAYOUT SCRIPTS
# A stage's inputs are its script and the settings files that the script sources.
FLOW_COMMON := $(wildcard $(PNR_HOOKS)/*.tcl)
stage_inputs = flow/$(1).tcl $(addprefix flow/,$(shell grep -o 'settings/[a-z_]*\.tcl' flow/$(1).tcl 2>/dev/null | sort -u))\
               $(if $(filter final,$(1)),flow/merge_gds.py flow/fill_front.py) $(if $(filter eco,$(1)),flow/eco_nets.py)\
               $(if $(filter fill,$(1)),flow/metal_fill.tcl flow/settings/fill.json)
FLOW_ENV = RMDEC_HOOKS=$(PNR_HOOKS) RMDEC_BUILD=$(BUILD) RMDEC_SDC=$(SDC_FLOW) RMDEC_SHIFT_SDC=$(SDC_SHIFT) RMDEC_THREADS=$(THREADS)
# The final layout that extraction, reports and views read: revision A's own final stage, or
# revision B's ECO database when these are built for revision B (see revb-views).
FINAL_DEF ?= $(BUILD)/final/final.def
FINAL_DB ?= $(BUILD)/final/final.odb
# The cell models of the reports and views: the sign-off's (signoff) or the kit's newer revision
# (kit), which needs its own REPORTS or VIEWS folder.
CELL_LIBRARY ?= signoff
VIEWS_ENV_DB = RMDEC_FINAL_DB=$(FINAL_DB) RMDEC_CELL_LIBRARY=$(CELL_LIBRARY) RMDEC_SDC=$(SDC_FUNC) RMDEC_GRADE_TAG=$(GRADE_TAG)
FLOORPLAN_CHECK := scripts/check_floorplan.py

# Content stamp of a stage: its inputs' hashes and the words given. It is rewritten only when
# these change, so a stage is redone on a change of content and never on a date alone.
stamp = mkdir -p $(@D); { echo "$(2)"; sha256sum $(1); } > $@.next; \
        if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

.PHONY: unit xcheck check-final test-floorplan-check scan-shift test-scan-shift picture all sim synth floorplan scan_swap pdn global_place spares scan_stitch place cts route eco fill final equivalence early check check-floorplan signoff clean FORCE
all: place

# SIMULATION
# The bench under Verilator, as the sign-off runs it, and under the four-state simulator.
SIM := $(BUILD)/sim
RUNS := python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'
PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

sim: $(SIM)/verilator.pass $(SIM)/fourstate.pass reset-run

$(SIM)/inputs.sha256: FORCE
	@$(call stamp,$(RTL) $(BENCH_LIST) $(shell test -f $(BENCH_LIST) && grep -Eo '^[^-+#][^ ]*' $(BENCH_LIST)),$(SIM_VERSION) LEAF_ENGINES=$(LEAF_ENGINES))

$(SIM)/verilator.pass: $(SIM)/inputs.sha256
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(TOP)_tb -f $(BENCH_LIST) \
	  -Mdir $(SIM)/verilator -o $(TOP)_tb > $(SIM)/verilator_build.log 2>&1 || { tail -30 $(SIM)/verilator_build.log; exit 1; }
	$(RUNS) | while IFS= read -r args; do \
	  log=$(SIM)/verilator_$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  $(SIM)/verilator/$(TOP)_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$args"; \
	  else echo "FAIL  $$args ($$log)"; exit 1; fi; \
	done
	touch $@

$(SIM)/fourstate.pass: $(SIM)/inputs.sha256
	$(RUNS) | while IFS= read -r args; do \
	  log=$(SIM)/fourstate_$$(echo "$$args" | tr -c 'A-Za-z0-9=\n' '_').log; \
	  $(call SIMULATE,1) -f $(BENCH_LIST) --top $(TOP)_tb $$args +period_ns=$(PERIOD_NS) > $$log 2>&1 || true; \
	  if grep -v '^- ' $$log | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then echo "pass  $$args"; \
	  else echo "FAIL  $$args ($$log)"; exit 1; fi; \
	done
	touch $@

# FABRIC RESET IN THE RUN CROSSING
# A bench of its own beside the locked one: hresetn in each hclk cycle after a write of RUN and
# after a core reset with RUN at 1, and RUN set for one or two hclk cycles with no reset, under
# both simulators at both core clock periods. The rtl/ of RESET_RUN_SRC is run, so revision B's
# copy and older revisions run the same bench.
RESET_RUN_SRC ?= .
RESET_RUN ?= $(BUILD)/reset_run
RESET_RUN_ARGS ?=
RESET_RUN_BENCH := tb/rmdec_reset_run_tb.sv
RESET_RUN_PERIODS := 8.0 6.666
reset_run_verdict = if [ $(2) -eq 0 ] && grep -v '^- ' $(1) | tail -1 | grep -qx 'BENCH PASS'; then echo "pass  $(3)"; \
                    else grep -m 20 '^BENCH FAIL' $(1) || true; echo "FAIL  $(3) ($(1))"; status=1; fi
.PHONY: reset-run reset-run-revb

reset-run: $(RESET_RUN)/verilator.pass $(RESET_RUN)/fourstate.pass

$(RESET_RUN)/inputs.sha256: FORCE
	@$(call stamp,$(addprefix $(RESET_RUN_SRC)/,$(RTL)) $(RESET_RUN_BENCH) $(BENCH_LIST) tests/cases/codes.hex \
	  $(filter-out tb/rmdec_tb.sv,$(filter tb/%,$(shell grep -Eo '^[^-+#][^ ]*' $(BENCH_LIST)))),$(SIM_VERSION) $(RESET_RUN_ARGS))

$(RESET_RUN)/bench.f: $(RESET_RUN)/inputs.sha256
	sed -e 's|^rtl/|$(RESET_RUN_SRC)/rtl/|' -e 's|^tb/rmdec_tb\.sv$$|$(RESET_RUN_BENCH)|' $(BENCH_LIST) > $@.next
	grep -qx '$(RESET_RUN_BENCH)' $@.next || { echo "reset-run: $(BENCH_LIST) names no tb/rmdec_tb.sv"; exit 1; }
	mv -f $@.next $@

$(RESET_RUN)/verilator.pass: $(RESET_RUN)/bench.f
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module rmdec_reset_run_tb -f $< \
	  -Mdir $(RESET_RUN)/verilator -o tb > $(RESET_RUN)/verilator_build.log 2>&1 || { tail -30 $(RESET_RUN)/verilator_build.log; exit 1; }
	status=0; for period in $(RESET_RUN_PERIODS); do \
	  log=$(RESET_RUN)/verilator_$$period.log; rc=0; \
	  $(RESET_RUN)/verilator/tb +period_ns=$$period $(RESET_RUN_ARGS) > $$log 2>&1 || rc=$$?; \
	  $(call reset_run_verdict,$$log,$$rc,reset-run verilator clk $$period ns); \
	done; exit $$status
	touch $@

$(RESET_RUN)/fourstate.pass: $(RESET_RUN)/bench.f
	status=0; for period in $(RESET_RUN_PERIODS); do \
	  log=$(RESET_RUN)/fourstate_$$period.log; rc=0; \
	  $(call SIMULATE,1) -f $< --top rmdec_reset_run_tb +period_ns=$$period $(RESET_RUN_ARGS) > $$log 2>&1 || rc=$$?; \
	  $(call reset_run_verdict,$$log,$$rc,reset-run four-state clk $$period ns); \
	done; exit $$status
	touch $@

# Revision B's copy with the registered llr_ready of its LLR port.
reset-run-revb:
	$(MAKE) revb-rtl
	$(MAKE) reset-run RESET_RUN_SRC=$(REVB_SRC) RESET_RUN=$(REVB_BUILD)/reset_run RESET_RUN_ARGS=+handshake=registered

# POWER WORKLOAD
# The bench's workload run with the power probes bound in from outside the locked bench. The
# register probe is written from the list of register groups.
POWER := $(BUILD)/power
POWER_GROUPS := scripts/power/ungated_groups.tsv
.PHONY: power-workload
power-workload:
	mkdir -p $(POWER)
	python3 scripts/power/group_probe.py --groups $(POWER_GROUPS) --out $(POWER)/group_probe.sv
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(TOP)_tb -f $(BENCH_LIST) \
	  scripts/power/power_probe.sv $(POWER)/group_probe.sv -Mdir $(POWER)/obj -o $(TOP)_tb \
	  > $(POWER)/build.log 2>&1 || { tail -30 $(POWER)/build.log; exit 1; }
	$(POWER)/obj/$(TOP)_tb +verilator+seed+1 +test=workload +period_ns=$(PERIOD_NS) > $(POWER)/workload.log 2>&1 || true
	grep -v '^- ' $(POWER)/workload.log | grep -v '^PROBE ' | tail -1 | grep -q '^BENCH PASS' || { tail -20 $(POWER)/workload.log; exit 1; }
	grep -q '^PROBE cycles [0-9]' $(POWER)/workload.log || { echo "power-workload: no probe counts"; exit 1; }
	grep -E '^FIGURE codeword_cycles|^PROBE (cycles|bank)' $(POWER)/workload.log

# HOLD MARGIN
# What the flow's hold margin costs: the clock tree stage's hold buffers taken out and hold
# repaired again at each margin, one session a margin, from the same database.
HOLD_MARGINS ?= 0.00 0.03 0.05 0.10
.PHONY: hold-margin
hold-margin: $(BUILD)/cts/cts.def
	mkdir -p $(BUILD)/hold_margin
	for margin in $(HOLD_MARGINS); do \
	  RMDEC_HOLD_MARGIN=$$margin $(FLOW_ENV) $(call PNR,$(BUILD)/hold_margin/$$margin.log) scripts/hold_margin.tcl > /dev/null \
	    || { tail -30 $(BUILD)/hold_margin/$$margin.log; exit 1; }; \
	  grep -h '^hold_margin: margin' $(BUILD)/hold_margin/$$margin.log || { echo "hold-margin: no figure for $$margin"; exit 1; }; \
	done

# SYNTHESIS
synth: $(BUILD)/synth/$(TOP).v

$(BUILD)/synth/inputs.sha256: FORCE
	@$(call stamp,$(RTL) $(SYNTH_SCRIPT) $(SDC_FLOW),$(SYNTH_VERSION) LEAF_ENGINES=$(LEAF_ENGINES))

$(BUILD)/synth/$(TOP).v: $(BUILD)/synth/inputs.sha256
	rm -rf $(@D)/stages
	STAGE_OUT=$(@D) RTL_FILES="$(RTL)" SDC_FUNC=$(SDC_FLOW) LEAF_ENGINES=$(LEAF_ENGINES) THREADS=$(THREADS) \
	TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEFS="$(SRAM_LEFS)" LIBS_SLOW="$(LIBS_SLOW)" \
	  $(call SYNTHESIZE,$(@D)) > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-04[0-2]' $(@D)/synth.log || true

# FLOORPLAN
floorplan: $(BUILD)/floorplan/floorplan.def

$(BUILD)/floorplan/inputs.sha256: $(BUILD)/synth/$(TOP).v FORCE
	@$(call stamp,$< $(SDC_FLOW) $(FLOW_COMMON) $(call stage_inputs,floorplan),$(PNR_VERSION))

$(BUILD)/floorplan/floorplan.def: $(BUILD)/floorplan/inputs.sha256
	$(FLOW_ENV) RMDEC_NETLIST=$(BUILD)/synth/$(TOP).v $(call PNR,$(@D)/floorplan.log) flow/floorplan.tcl > /dev/null \
	  || { tail -30 $(@D)/floorplan.log; exit 1; }

# LATER LAYOUT STAGES
# Each reads the database of the stage before it and writes its own database and DEF.
define layout_stage
$(1): $(BUILD)/$(1)/$(1).def

$(BUILD)/$(1)/inputs.sha256: $(BUILD)/$(2)/$(2).def FORCE
	@$$(call stamp,$(BUILD)/$(2)/$(2).def $(BUILD)/$(2)/$(2).odb $(SDC_FLOW) $(SDC_SHIFT) $(FLOW_COMMON) $$(call stage_inputs,$(1)),$$(PNR_VERSION))

$(BUILD)/$(1)/$(1).def: $(BUILD)/$(1)/inputs.sha256
	$$(FLOW_ENV) $$(call PNR,$$(@D)/$(1).log) flow/$(1).tcl > /dev/null || { tail -30 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,scan_swap,floorplan))
$(eval $(call layout_stage,pdn,scan_swap))
$(eval $(call layout_stage,global_place,pdn))
$(eval $(call layout_stage,spares,global_place))
$(eval $(call layout_stage,scan_stitch,spares))
$(eval $(call layout_stage,place,scan_stitch))
$(eval $(call layout_stage,cts,place))
$(eval $(call layout_stage,route,cts))
$(eval $(call layout_stage,eco,route))
$(eval $(call layout_stage,fill,eco))
$(eval $(call layout_stage,final,fill))

# CHECKS ON THE PLACED DESIGN
# The placed design is held to the constraints that built it, the 150 MHz grade's.
early: $(BUILD)/place/place.def
	signoff run $(CONFIG_150) --early $<

check-floorplan: $(BUILD)/place/place.def
	python3 $(FLOORPLAN_CHECK) --placed $< --start $(BUILD)/scan_swap/scan_swap.def --settings flow/settings

# EQUIVALENCE
# Two proofs: the placed netlist against the synthesized one, register by register, then the
# synthesized netlist against the RTL, guided by the stages of its own synthesis run. The checker
# refuses paths through links and inputs in its own folder, so each proof runs in its real folder
# with the inputs one level down.
EQUIV_DIR := $(BUILD)/equivalence
EQUIV_NETLIST ?= $(BUILD)/place/place.v
EQUIV_SYNTH := $(BUILD)/synth/$(TOP).v
EQUIV_STAGES ?= $(BUILD)/synth/stages
# The RTL of the reference; RTL itself stays revision A's, whose stage rules read it.
EQUIV_RTL ?= $(RTL)
# A metal-only revision names the spares in use and the registers that its spare flops serve.
EQUIV_NETLIST_FLAGS ?=
EQUIV_NETLIST_INPUTS ?=
comma := ,
empty :=
space := $(empty) $(empty)
equiv_job = sed -e "s|@LIBS@|'$(subst $(space),'$(comma) ',$(strip $(LIBS_SLOW)))'|" -e 's|@THREADS@|$(THREADS)|' $(1) > $(2)/job.yaml
equiv_run = cd "$$(realpath $(1))" && $(EQUIV) job.yaml > run.log 2>&1 || { tail -30 run.log; exit 1; }

equivalence: $(EQUIV_DIR)/pass

# The placement stage writes the netlist beside its DEF.
$(BUILD)/place/place.v: $(BUILD)/place/place.def ;
$(BUILD)/final/final.v: $(BUILD)/final/final.def ;

$(EQUIV_DIR)/inputs.sha256: $(EQUIV_NETLIST) $(EQUIV_SYNTH) FORCE
	@$(call stamp,$(EQUIV_RTL) $(EQUIV_NETLIST) $(EQUIV_NETLIST_INPUTS) $(EQUIV_SYNTH) $(EQUIV_RTL_JOB) $(EQUIV_LAYOUT_JOB) $(EQUIV_PREPARE_SCRIPT),$(EQUIV_VERSION) $(SYNTH_VERSION) LEAF_ENGINES=$(LEAF_ENGINES))

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/inputs.sha256
	rm -rf $(@D)/layout $(@D)/rtl $@
	mkdir -p $(@D)/layout/in $(@D)/rtl/in

	$(EQUIV_PREPARE) $(foreach lib,$(LIBS_SLOW),--lib $(lib)) $(EQUIV_KEEP_SPARES) $(EQUIV_SYNTH) $(@D)/rtl/in/synth.v
	$(EQUIV_PREPARE) $(foreach lib,$(LIBS_SLOW),--lib $(lib)) $(EQUIV_NETLIST_FLAGS) $(EQUIV_NETLIST) $(@D)/layout/in/net.v
	cp $(@D)/rtl/in/synth.v $(@D)/layout/in/synth.v
	$(call equiv_job,$(EQUIV_LAYOUT_JOB),$(@D)/layout)
	$(call equiv_run,$(@D)/layout)
	tail -1 $(@D)/layout/run.log

	$(EQUIV_REFERENCE) $(foreach lib,$(LIBS_SLOW),--lib $(lib)) --findings $(@D)/rtl/in/ref.findings -o $(@D)/rtl/in/ref.v $(EQUIV_RTL) \
	  > $(@D)/rtl/reference.log 2>&1 || { tail -30 $(@D)/rtl/reference.log; exit 1; }
	cp -r $(EQUIV_STAGES) $(@D)/rtl/in/stages
	$(call equiv_job,$(EQUIV_RTL_JOB),$(@D)/rtl)
	$(call equiv_run,$(@D)/rtl)
	tail -1 $(@D)/rtl/run.log
	touch $@

# OWN CHECKS
# The unit benches of the leaf engine, the SRAM wrappers and the stage memory, the four-state
# reset check, the routed layout's figures, and the floorplan check with its own test on
# doctored copies.
UNIT := $(BUILD)/unit
UNIT_MACROS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v) \
               $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_FHT := tb/rmdec_fht_engine_tb.sv rtl/rmdec_fht_engine.sv rtl/rmdec_clock_gate.sv tb/models/sg13g2_slgcp_1.v
UNIT_SRAM := tb/rmdec_sram_wrapper_tb.sv rtl/rmdec_sram_512x64.sv rtl/rmdec_sram_256x32.sv rtl/rmdec_clock_gate.sv \
             tb/models/sg13g2_slgcp_1.v $(UNIT_MACROS)
UNIT_STAGE := tb/rmdec_stage_mem_tb.sv rtl/rmdec_stage_mem.sv rtl/rmdec_sram_512x64.sv rtl/rmdec_clock_gate.sv \
              tb/models/sg13g2_slgcp_1.v $(UNIT_MACROS)
unit_bench = verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(1) -Mdir $(UNIT)/$(1) -o tb $(2) \
               > $(UNIT)/$(1)_build.log 2>&1 || { tail -30 $(UNIT)/$(1)_build.log; exit 1; }; \
             $(UNIT)/$(1)/tb +seed=1 +verilator+rand+reset+2 > $(UNIT)/$(1).log 2>&1 || true; \
             grep -v '^- ' $(UNIT)/$(1).log | tail -1 | grep -qx 'BENCH PASS' || { tail -20 $(UNIT)/$(1).log; exit 1; }; \
             echo "pass  $(1)"
unit:
	mkdir -p $(UNIT)
	$(call unit_bench,rmdec_fht_engine_tb,$(UNIT_FHT))
	$(call unit_bench,rmdec_sram_wrapper_tb,$(UNIT_SRAM))
	$(call unit_bench,rmdec_stage_mem_tb,$(UNIT_STAGE))

# The wrapper and stage memory benches on mutants of a copy of the RTL, each of which must fail
# them, and on the RTL itself, which must pass.
.PHONY: test-unit-mutants
test-unit-mutants:
	python3 tests/unit/test_unit_mutants.py --out $(BUILD)/unit_mutants --threads $(THREADS) \
	  --bench rmdec_sram_wrapper_tb $(UNIT_SRAM) --bench rmdec_stage_mem_tb $(UNIT_STAGE)

# The bench's check on the stage memory, seen to fire: one run under Verilator and one under the
# four-state simulator on a copy of the RTL whose sequencer raises a pass start in every prune
# cycle. Each run must stop with the check's own message.
STAGE_MEM_ASSERT ?= $(BUILD)/stage_mem_assert
STAGE_MEM_PATCH := tests/stage_mem/prune_with_pass_start.patch
STAGE_MEM_MESSAGE := stage memory: pass start in a prune cycle
STAGE_MEM_RUN := +test=codes
stage_mem_stopped = if [ $(2) -ne 0 ] && grep -q '$(STAGE_MEM_MESSAGE)' $(1) && ! grep -v '^- ' $(1) | tail -1 | grep -q '^BENCH PASS'; \
                    then echo "pass  $(3) stopped: $$(grep -m1 '$(STAGE_MEM_MESSAGE)' $(1))"; \
                    else echo "FAIL  $(3) did not stop on the check (exit $(2), $(1))"; exit 1; fi

.PHONY: test-stage-mem-assert
test-stage-mem-assert:
	rm -rf $(STAGE_MEM_ASSERT)
	mkdir -p $(STAGE_MEM_ASSERT)
	cp -r rtl $(STAGE_MEM_ASSERT)/
	patch -d $(STAGE_MEM_ASSERT) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(STAGE_MEM_PATCH)
	sed 's|^rtl/|$(STAGE_MEM_ASSERT)/rtl/|' $(BENCH_LIST) > $(STAGE_MEM_ASSERT)/bench.f
	grep -qx 'tb/rmdec_stage_mem_checks.sv' $(STAGE_MEM_ASSERT)/bench.f || { echo "test-stage-mem-assert: the check is not in $(BENCH_LIST)"; exit 1; }

	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module $(TOP)_tb -f $(STAGE_MEM_ASSERT)/bench.f \
	  -Mdir $(STAGE_MEM_ASSERT)/verilator -o $(TOP)_tb > $(STAGE_MEM_ASSERT)/verilator_build.log 2>&1 \
	  || { tail -30 $(STAGE_MEM_ASSERT)/verilator_build.log; exit 1; }
	status=0; \
	$(STAGE_MEM_ASSERT)/verilator/$(TOP)_tb $(STAGE_MEM_RUN) +period_ns=$(PERIOD_NS) > $(STAGE_MEM_ASSERT)/verilator.log 2>&1 || status=$$?; \
	$(call stage_mem_stopped,$(STAGE_MEM_ASSERT)/verilator.log,$$status,verilator)

	status=0; \
	$(call SIMULATE,1) -f $(STAGE_MEM_ASSERT)/bench.f --top $(TOP)_tb $(STAGE_MEM_RUN) +period_ns=$(PERIOD_NS) \
	  > $(STAGE_MEM_ASSERT)/fourstate.log 2>&1 || status=$$?; \
	$(call stage_mem_stopped,$(STAGE_MEM_ASSERT)/fourstate.log,$$status,four-state)

xcheck:
	scripts/xcheck.sh 1

# The same check on the routed netlist, and its own tests on doctored copies. The table of
# reset registers is made again from the RTL and the netlist and must equal the committed one,
# which reset-registers writes anew for both revisions.
.PHONY: xcheck-netlist test-xcheck-netlist reset-registers
xcheck-netlist: $(BUILD)/final/final.v
	python3 scripts/reset_registers.py table --rtl rtl --netlist $< --work build/xcheck/tables/reva \
	  --out build/xcheck/tables/reset_registers.tsv --check tests/xcheck/reset_registers.tsv
	scripts/xcheck.sh --netlist $< 1

test-xcheck-netlist: $(BUILD)/final/final.v
	python3 tests/xcheck/test_xcheck_netlist.py --netlist $< --out build/xcheck_test
	python3 tests/xcheck/test_reset_registers.py --netlist $< --out build/xcheck_test/tables

reset-registers:
	python3 scripts/reset_registers.py table --rtl rtl --netlist $(BUILD)/final/final.v \
	  --work build/xcheck/tables/reva --out tests/xcheck/reset_registers.tsv
	python3 scripts/reset_registers.py table --rtl $(REVB_SRC)/rtl --netlist $(REVB_BUILD)/layout/revb.v \
	  --spares $(REVB_BUILD)/layout/registers.tsv --work build/xcheck/tables/revb --out tests/xcheck/reset_registers_revb.tsv

check-final: $(BUILD)/final/final.def
	python3 scripts/check_final.py --route-log $(BUILD)/route/route.log --route-log $(BUILD)/eco/eco.log --final-log $(BUILD)/final/final.log

test-floorplan-check: $(BUILD)/place/place.def
	python3 tests/floorplan/test_check_floorplan.py

# SCAN SHIFT
# Every chain of the routed netlist is traced and shifted in the simulator, and the check's own
# test runs it on doctored copies.
scan-shift: $(BUILD)/final/final.v
	python3 scripts/scan_shift.py --netlist $(BUILD)/final/final.v --chains $(BUILD)/scan_stitch/chains.txt --out $(BUILD)/scan_shift

test-scan-shift: $(BUILD)/final/final.v
	python3 tests/scan/test_scan_shift.py --netlist $(BUILD)/final/final.v --chains $(BUILD)/scan_stitch/chains.txt --out $(BUILD)/scan_shift_test

# CONTINUOUS INTEGRATION
check:
	signoff run $(CONFIG) --only lock,design,bench,coverage$(CI_MUTANTS) --out build/signoff/ci_function
	python3 model/test_model.py
	$(MAKE) unit
	$(MAKE) reset-run
	$(MAKE) test-unit-mutants
	$(MAKE) xcheck
	$(MAKE) final
	$(MAKE) check-final
	$(MAKE) scan-shift
	$(MAKE) test-scan-shift
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) test-floorplan-check
	$(MAKE) equivalence-final
	$(MAKE) test-stage-mem-assert
	$(MAKE) revb-rtl
	$(MAKE) reset-run-revb
	signoff run $(CONFIG_REVB) --only lock,design,bench,coverage$(CI_MUTANTS) --out build/signoff/ci_revb_function
	$(MAKE) revb-eco
	$(MAKE) check-revb-eco
	$(MAKE) test-check-revb-eco
	$(MAKE) revb-equivalence
	$(MAKE) xcheck-netlist
	$(MAKE) test-xcheck-netlist
	$(MAKE) revb-xcheck
	$(MAKE) revb-scan-shift
	$(MAKE) xor
	$(MAKE) test-xor

# PICTURE
# The layout picture in doc/images is drawn from the final DEF by this target.
picture: $(BUILD)/final/final.def
	RMDEC_BUILD=$(BUILD) RMDEC_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl \
	  > $(BUILD)/final/picture.log 2>&1 || { tail -20 $(BUILD)/final/picture.log; exit 1; }
	cp $(BUILD)/final/final.png doc/images/rmdec_layout.png

# PARASITICS
VIEWS_SETTINGS := flow/views_settings.tcl flow/settings/common.tcl
# One extraction of the final layout, written out for each extraction corner.
SPEF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SPEF_DIR := $(BUILD)/views/spef
SPEFS := $(foreach corner,$(SPEF_CORNERS),$(SPEF_DIR)/$(corner).spef)

.PHONY: spef timing-reports units-picture
spef: $(SPEFS)

# The open extractor reads the DEF, since the router's own extraction disagrees with the
# sign-off's (run 13).
$(SPEFS) &: $(FINAL_DEF) flow/extract.tcl flow/settings/common.tcl flow/settings/route.tcl
	mkdir -p $(SPEF_DIR)
	$(FLOW_ENV) RMDEC_FINAL_DEF=$(FINAL_DEF) RMDEC_SPEF_DIR=$(SPEF_DIR) openroad -exit -no_splash -threads $(THREADS) \
	  -log $(SPEF_DIR)/extract.log flow/extract.tcl > /dev/null || { tail -30 $(SPEF_DIR)/extract.log; exit 1; }
	grep -q 'RCX-0443' $(SPEF_DIR)/extract.log || { tail -30 $(SPEF_DIR)/extract.log; exit 1; }

# TIMING REPORTS
# One timer session for each mode and corner, with that corner's Liberty and SPEF alone.
REPORTS := $(BUILD)/reports$(GRADE_TAG)
TIMING_MODES := func shift
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(SPEF_CORNERS),$(REPORTS)/$(mode)_$(corner).rpt))

timing-reports: $(REPORTS)/summary.txt

define timing_report
$(REPORTS)/$(1)_$(2).rpt: $(SPEF_DIR)/$(2).spef scripts/report_timing.tcl $(VIEWS_SETTINGS) $(SDC_FUNC) $(SDC_SHIFT)
	mkdir -p $$(@D)
	$$(FLOW_ENV) $$(VIEWS_ENV_DB) RMDEC_MODE=$(1) RMDEC_CORNER=$(2) RMDEC_SPEF=$$< RMDEC_REPORTS=$$(@D) \
	  $$(call PNR,$$(@D)/$(1)_$(2).log) scripts/report_timing.tcl > /dev/null || { tail -30 $$(@D)/$(1)_$(2).log; exit 1; }
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SPEF_CORNERS),$(eval $(call timing_report,$(mode),$(corner)))))

$(REPORTS)/summary.txt: $(TIMING_REPORTS)
	cat $(TIMING_REPORTS:.rpt=.summary) > $@

# TIMING CORRELATION
# Our timer against the sign-off's on the 20 worst functional setup endpoints at the slow corner
# and hold endpoints at the fast corner of either timer, from a sign-off run of the same layout.
.PHONY: timing-correlation test-timing-correlation
SIGNOFF_TIMING ?= build/signoff/rmdec/timing/func
CORRELATION := $(REPORTS)/correlation
timing-correlation: $(CORRELATION)/compare.txt

define correlation_run
$(CORRELATION)/$(1).txt: $(SPEF_DIR)/$(2).spef $(SIGNOFF_TIMING)/$(2)/sta.tsv scripts/timing_correlation.tcl scripts/timing_correlation.py $(VIEWS_SETTINGS) $(SDC_FUNC)
	mkdir -p $$(@D)
	python3 scripts/timing_correlation.py endpoints --signoff $(SIGNOFF_TIMING)/$(2)/sta.tsv --side $(3) --endpoints $$(@D)/$(1)_endpoints.txt
	$$(FLOW_ENV) $$(VIEWS_ENV_DB) RMDEC_MODE=func RMDEC_CORNER=$(2) RMDEC_SPEF=$$< RMDEC_ENDPOINTS=$$(@D)/$(1)_endpoints.txt \
	  RMDEC_WORST_COUNT=20 RMDEC_CORRELATION_OUT=$$@ $$(call PNR,$$(@D)/$(1).log) scripts/timing_correlation.tcl > /dev/null \
	  || { rm -f $$@; tail -30 $$(@D)/$(1).log; exit 1; }
endef
$(eval $(call correlation_run,setup,slow_1p08V_125C,max))
$(eval $(call correlation_run,hold,fast_1p32V_m40C,min))

$(CORRELATION)/compare.txt: $(CORRELATION)/setup.txt $(CORRELATION)/hold.txt
	python3 scripts/timing_correlation.py compare --setup-signoff $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv \
	  --setup-own $(CORRELATION)/setup.txt --hold-signoff $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv \
	  --hold-own $(CORRELATION)/hold.txt --out $@.next
	mv $@.next $@

test-timing-correlation: $(CORRELATION)/compare.txt
	python3 tests/timing/test_correlation.py --signoff $(SIGNOFF_TIMING) --own $(CORRELATION) --out $(CORRELATION)/test

# TIMING CORRELATION IN OPENROAD
# The same script and endpoints under OpenROAD's own timer, on the same SPEF, cell models and SDC.
# OpenROAD cannot read the router's database, so the final DEF is first written into one of its own.
.PHONY: timing-correlation-openroad
OPENROAD_CORRELATION := $(CORRELATION)/openroad
timing-correlation-openroad: $(OPENROAD_CORRELATION)/compare.txt

$(OPENROAD_CORRELATION)/final.odb: $(FINAL_DEF) scripts/final_database.tcl flow/settings/common.tcl
	mkdir -p $(@D)
	$(FLOW_ENV) RMDEC_FINAL_DEF=$(FINAL_DEF) RMDEC_DATABASE=$@ openroad -exit -no_splash -threads $(THREADS) \
	  -log $(@D)/database.log scripts/final_database.tcl > /dev/null || { rm -f $@; tail -30 $(@D)/database.log; exit 1; }

define openroad_correlation_run
$(OPENROAD_CORRELATION)/$(1).txt: $(OPENROAD_CORRELATION)/final.odb $(SPEF_DIR)/$(2).spef $(SIGNOFF_TIMING)/$(2)/sta.tsv scripts/timing_correlation.tcl scripts/timing_correlation.py $(VIEWS_SETTINGS) $(SDC_FUNC)
	python3 scripts/timing_correlation.py endpoints --signoff $(SIGNOFF_TIMING)/$(2)/sta.tsv --side $(3) --endpoints $$(@D)/$(1)_endpoints.txt
	$$(FLOW_ENV) RMDEC_FINAL_DB=$$< RMDEC_CELL_LIBRARY=$(CELL_LIBRARY) RMDEC_MODE=func RMDEC_CORNER=$(2) RMDEC_SPEF=$(SPEF_DIR)/$(2).spef \
	  RMDEC_ENDPOINTS=$$(@D)/$(1)_endpoints.txt RMDEC_WORST_COUNT=20 RMDEC_CORRELATION_OUT=$$@ \
	  openroad -exit -no_splash -threads $(THREADS) -log $$(@D)/$(1).log scripts/timing_correlation.tcl > /dev/null \
	  || { rm -f $$@; tail -30 $$(@D)/$(1).log; exit 1; }
endef
$(eval $(call openroad_correlation_run,setup,slow_1p08V_125C,max))
$(eval $(call openroad_correlation_run,hold,fast_1p32V_m40C,min))

$(OPENROAD_CORRELATION)/compare.txt: $(OPENROAD_CORRELATION)/setup.txt $(OPENROAD_CORRELATION)/hold.txt
	python3 scripts/timing_correlation.py compare --setup-signoff $(SIGNOFF_TIMING)/slow_1p08V_125C/sta.tsv \
	  --setup-own $(OPENROAD_CORRELATION)/setup.txt --hold-signoff $(SIGNOFF_TIMING)/fast_1p32V_m40C/sta.tsv \
	  --hold-own $(OPENROAD_CORRELATION)/hold.txt --out $@.next
	mv $@.next $@

# IR REPORTS
# The static drop of each rail at the typical corner, at a stated activity, with its worst place
# and the supply pins assumed.
.PHONY: ir-reports
IR_ACTIVITY ?= 0.1
ir-reports: $(REPORTS)/ir.txt

$(REPORTS)/ir.txt: $(SPEF_DIR)/typ_1p20V_25C.spef scripts/report_ir.tcl $(VIEWS_SETTINGS) $(SDC_FUNC)
	mkdir -p $(@D)
	$(FLOW_ENV) $(VIEWS_ENV_DB) RMDEC_SPEF=$< RMDEC_REPORTS=$(@D) RMDEC_ACTIVITY=$(IR_ACTIVITY) \
	  $(call PNR,$(@D)/ir.log) scripts/report_ir.tcl > /dev/null || { tail -30 $(@D)/ir.log; exit 1; }

# HAND-OFF VIEWS
# The abstract, the models, the netlists and the SDC of each mode, from the final database of the
# revision that BUILD names. Each timing session loads one corner and its SPEF.
VIEWS := $(BUILD)/views
VIEWS_LAYOUT := $(FINAL_DEF)
VIEWS_SPEF := $(SPEF_DIR)
VIEWS_ENV = $(FLOW_ENV) $(VIEWS_ENV_DB) RMDEC_VIEWS=$(VIEWS) RMDEC_SPEF_DIR=$(VIEWS_SPEF)
views_session = $(VIEWS_ENV) $(2) $(call PNR,$(1)) $(3) > /dev/null || { tail -30 $(1); exit 1; }

.PHONY: views views-readback test-views-readback clock-tree

views: $(VIEWS)/lef/$(TOP).lef $(VIEWS)/verilog/$(TOP).v $(VIEWS)/verilog/$(TOP)_pg.v \
       $(foreach corner,$(SPEF_CORNERS),$(VIEWS)/lib/$(TOP)_$(corner).lib $(VIEWS)/lib/$(TOP)_$(corner).ports) \
       $(VIEWS)/sdc/$(TOP)_func.sdc $(VIEWS)/sdc/$(TOP)_func_150.sdc $(VIEWS)/sdc/$(TOP)_shift.sdc

$(VIEWS)/lef/$(TOP).lef $(VIEWS)/verilog/$(TOP).v $(VIEWS)/verilog/$(TOP)_pg.v &: $(VIEWS_LAYOUT) flow/views_abstract.tcl flow/settings/route.tcl $(VIEWS_SETTINGS)
	mkdir -p $(VIEWS)/lef
	$(call views_session,$(VIEWS)/lef/abstract.log,,flow/views_abstract.tcl)

# The models are written from the functional mode without its driving cells.
$(VIEWS)/lib/$(TOP)_func_undriven.sdc: $(SDC_FUNC)
	mkdir -p $(@D)
	sed '/^set_driving_cell /d' $< > $@

$(VIEWS)/lib/$(TOP)_%.lib $(VIEWS)/lib/$(TOP)_%.ports: $(VIEWS_LAYOUT) $(VIEWS_SPEF)/%.spef $(VIEWS)/lib/$(TOP)_func_undriven.sdc flow/views_liberty.tcl $(VIEWS_SETTINGS)
	$(call views_session,$(@D)/$(TOP)_$*.log,RMDEC_CORNER=$* RMDEC_VIEWS_SDC=$(VIEWS)/lib/$(TOP)_func_undriven.sdc,flow/views_liberty.tcl)

# Each grade's functional SDC, and the shift SDC that both grades share.
define views_sdc
$(VIEWS)/sdc/$(TOP)_$(1)$(2).sdc: $(VIEWS_LAYOUT) $(VIEWS_SPEF)/slow_1p08V_125C.spef $(3) flow/views_sdc.tcl $(VIEWS_SETTINGS)
	mkdir -p $$(@D)
	$$(call views_session,$$(@D)/$(TOP)_$(1)$(2).log,RMDEC_MODE=$(1) RMDEC_SDC=$(SDC_FUNC_$(4)) RMDEC_GRADE_TAG=$(2),flow/views_sdc.tcl)
endef
$(eval $(call views_sdc,func,,$(SDC_FUNC_125),125))
$(eval $(call views_sdc,func,_150,$(SDC_FUNC_150),150))
$(eval $(call views_sdc,shift,,$(SDC_SHIFT),125))

# READ-BACK
# Each model with the abstract in a top of one instance, against the block's own flat timing.
views-readback: $(VIEWS)/readback/compare.txt

$(VIEWS)/readback/$(TOP)_%.ports: $(VIEWS)/lib/$(TOP)_%.lib $(VIEWS)/lib/$(TOP)_%.ports $(VIEWS)/lef/$(TOP).lef \
                                  tests/views/readback.tcl tests/views/rmdec_top.v tests/views/rmdec_top.sdc $(VIEWS_SETTINGS)
	mkdir -p $(@D)
	$(call views_session,$(@D)/$(TOP)_$*.log,RMDEC_CORNER=$*,tests/views/readback.tcl)

$(VIEWS)/readback/compare.txt: $(foreach corner,$(SPEF_CORNERS),$(VIEWS)/readback/$(TOP)_$(corner).ports) tests/views/compare_ports.py
	python3 tests/views/compare_ports.py --views $(VIEWS) --out $@ $(SPEF_CORNERS)

test-views-readback: $(VIEWS)/readback/compare.txt
	python3 tests/views/test_compare_ports.py --views $(VIEWS)

# CLOCK TREES
# Insertion delay, skew and clock-pin slew of each clock, one file for each mode and corner.
clock-tree: $(foreach mode,$(TIMING_MODES),$(foreach corner,$(SPEF_CORNERS),$(VIEWS)/clock_tree/$(corner)_$(mode)$(GRADE_TAG).txt))

define clock_tree_table
$(VIEWS)/clock_tree/$(2)_$(1)$(GRADE_TAG).txt: $(VIEWS_LAYOUT) $(VIEWS_SPEF)/$(2).spef $(SDC_FUNC) $(SDC_SHIFT) scripts/clock_tree.tcl $(VIEWS_SETTINGS)
	mkdir -p $$(@D)
	$$(call views_session,$$(@D)/$(2)_$(1)$(GRADE_TAG).log,RMDEC_MODE=$(1) RMDEC_CORNER=$(2),scripts/clock_tree.tcl)
endef
$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SPEF_CORNERS),$(eval $(call clock_tree_table,$(mode),$(corner)))))

# UNIT PICTURE
# The placement coloured by unit, drawn from the final DEF into doc/images.
units-picture: $(BUILD)/final/final.def
	$${PYTHON_EXE:-python3} scripts/unit_picture.py --def $< $(foreach lef,$(CELL_LEF) $(SRAM_LEFS),--lef $(lef)) \
	  --out $(BUILD)/final/units.png > $(BUILD)/final/units.log || { tail -20 $(BUILD)/final/units.log; exit 1; }
	cp $(BUILD)/final/units.png doc/images/rmdec_units.png

# SIGN-OFF
# Both revisions: the command on each configuration, then our own checks of both. Every check
# runs to its end. One that fails counts as open where tb/pending lists it under its target's
# name with underscores (timing_correlation), and one that passes must not be listed.
SIGNOFF_FLAGS ?=
# Configurations judged side by side (SIGNOFF_JOBS), and the cores that each run takes
# (SIGNOFF_CORES; empty leaves the sign-off's own choice). Each run's output goes to
# build/signoff_logs/NAME.log and is printed when the run ends.
SIGNOFF_JOBS ?= 1
SIGNOFF_CORES ?=
OWN_CHECKS := xcheck xcheck-netlist test-xcheck-netlist revb-xcheck check-final check-revb-eco test-check-revb-eco \
              reset-run reset-run-revb scan-shift test-scan-shift \
              revb-scan-shift check-floorplan test-floorplan-check equivalence-final revb-equivalence xor test-xor \
              test-stage-mem-assert timing-correlation test-timing-correlation revb-timing-correlation
signoff: final revb-rtl revb-synth revb-eco
	status=0; mkdir -p build/signoff_logs; \
	printf '%s\n' $(CONFIG) $(CONFIG_150) $(CONFIG_REVB) $(CONFIG_REVB_150) | \
	  xargs -P $(SIGNOFF_JOBS) -I '{}' bash -c 'log=build/signoff_logs/$$(basename {} .toml).log; \
	    signoff run {} $(if $(SIGNOFF_CORES),-j $(SIGNOFF_CORES)) $(SIGNOFF_FLAGS) > $$log 2>&1; rc=$$?; \
	    cat $$log; echo "signoff run {}: exit $$rc"; exit $$rc' || status=1; \
	for check in $(OWN_CHECKS); do \
	  key=$${check//-/_}; \
	  listed=$$(grep -c "^$$key[[:space:]]" tb/pending || true); \
	  if $(MAKE) $$check; then \
	    if [ "$$listed" -gt 0 ]; then echo "FAIL  $$check passes and is listed in tb/pending; remove the row"; status=1; \
	    else echo "pass  $$check"; fi; \
	  elif [ "$$listed" -gt 0 ]; then echo "open  $$check (tb/pending: $$(grep "^$$key[[:space:]]" tb/pending | cut -c1-100))"; \
	  else echo "FAIL  $$check"; status=1; fi; \
	done; \
	exit $$status

.PHONY: equivalence-final
equivalence-final:
	$(MAKE) equivalence EQUIV_NETLIST=$(BUILD)/final/final.v

clean:
	rm -rf $(BUILD)

# REVISION B
# The metal-only revision is the frozen RTL with the patches of eco/ applied in order to a copy,
# so rtl/ itself never changes. The copy holds rtl/, tb/ and every other top-level path that a
# patch touches, and it is made again when a patch, the list of patches or a copied file changes.
REVB_PATCHES ?= eco/llr_ready.patch eco/tie.patch eco/llr_ready_tb.patch eco/tie_tb.patch
REVB_BUILD ?= build/revb
REVB_SRC := $(REVB_BUILD)/src
REVB_TOUCHED := $(shell sed -n 's|^+++ b/\([^/]*\).*|\1|p' $(REVB_PATCHES) 2>/dev/null | sort -u)
REVB_COPY := $(sort rtl tb $(wildcard $(REVB_TOUCHED)))
REVB_RTL := $(addprefix $(REVB_SRC)/,$(RTL))

.PHONY: revb-rtl revb-synth

revb-rtl: $(REVB_SRC)/patched

$(REVB_SRC)/inputs.sha256: FORCE
	@$(call stamp,$(REVB_PATCHES) $(shell find $(REVB_COPY) -type f | sort),$(REVB_PATCHES))

$(REVB_SRC)/patched: $(REVB_SRC)/inputs.sha256
	rm -rf $(addprefix $(REVB_SRC)/,$(sort $(REVB_COPY) $(REVB_TOUCHED))) $@
	cp -r $(REVB_COPY) $(REVB_SRC)/
	for patch in $(REVB_PATCHES); do \
	  echo "apply $$patch"; \
	  patch -d $(REVB_SRC) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch; \
	done
	touch $@

# The synthesis rule of the frozen design, run on the patched copy into its own folder.
revb-synth: $(REVB_SRC)/patched
	$(MAKE) synth BUILD=$(REVB_BUILD) RTL="$(REVB_RTL)"

# REVISION B ON SPARES
# The gate lists of eco/ are mapped onto free spares of revision A's final layout. The plan
# stops after the incremental global route and reports slack through every spare used.
REVB_GATES ?= eco/llr_ready.gates eco/tie.gates
REVB_ENV = $(FLOW_ENV) RMDEC_BASE=$(BUILD) RMDEC_REVB_GATES="$(REVB_GATES)"

.PHONY: revb-plan revb-table
revb-plan: $(BUILD)/final/final.def
	mkdir -p $(REVB_BUILD)/plan
	$(REVB_ENV) RMDEC_REVB_OUT=$(REVB_BUILD)/plan RMDEC_REVB_MODE=plan $(call PNR,$(REVB_BUILD)/plan/plan.log) flow/revb_eco.tcl > /dev/null \
	  || { tail -30 $(REVB_BUILD)/plan/plan.log; exit 1; }
	cat $(REVB_BUILD)/plan/timing_global_route.txt

# The ECO itself: the same edits, then the detailed route of the touched nets, with the
# DEF, netlist and merged GDS of revision B.
.PHONY: revb-eco
revb-eco: $(REVB_BUILD)/layout/revb.def

$(REVB_BUILD)/layout/inputs.sha256: $(BUILD)/final/final.def FORCE
	@$(call stamp,$(BUILD)/final/final.def $(BUILD)/final/final.odb $(BUILD)/final/final.gds $(REVB_GATES) flow/revb_eco.tcl flow/revb_map.py \
	  flow/merge_gds.py flow/fill_front.py flow/metal_fill.tcl flow/settings/common.tcl flow/settings/route.tcl flow/settings/fill.tcl flow/settings/fill.json $(SDC_FLOW),$(PNR_VERSION))

$(REVB_BUILD)/layout/revb.def: $(REVB_BUILD)/layout/inputs.sha256
	$(REVB_ENV) RMDEC_REVB_OUT=$(@D) RMDEC_REVB_MODE=route $(call PNR,$(@D)/eco.log) flow/revb_eco.tcl > /dev/null \
	  || { tail -30 $(@D)/eco.log; exit 1; }

$(REVB_BUILD)/layout/revb.gds $(REVB_BUILD)/layout/revb.v $(REVB_BUILD)/layout/mapping.tsv $(REVB_BUILD)/layout/registers.tsv: $(REVB_BUILD)/layout/revb.def ;

# The ECO route's figures from the stage's own summary lines, judged as revision A's route is,
# and the check's own test on doctored copies of the log.
.PHONY: check-revb-eco test-check-revb-eco
check-revb-eco: $(REVB_BUILD)/layout/revb.def
	python3 scripts/check_final.py --eco-log $(REVB_BUILD)/layout/eco.log

test-check-revb-eco: $(REVB_BUILD)/layout/revb.def
	python3 tests/eco/test_check_revb_eco.py --eco-log $(REVB_BUILD)/layout/eco.log --out $(REVB_BUILD)/check_eco_test

# Revision B's final netlist against the patched RTL: the same two proofs as revision A's, on
# revision B's own synthesis, with the spares in use kept and their flops under the names of
# the registers that they serve. The layout proof leaves registers free from the reset on,
# since revision B's synthesis keeps 24 registers that revision A's had merged away.
.PHONY: revb-equivalence
revb-equivalence: $(REVB_BUILD)/layout/revb.def revb-synth
	$(MAKE) equivalence EQUIV_RTL="$(REVB_RTL)" EQUIV_DIR=$(REVB_BUILD)/equivalence EQUIV_SYNTH=$(REVB_BUILD)/synth/$(TOP).v \
	  EQUIV_STAGES=$(REVB_BUILD)/synth/stages EQUIV_NETLIST=$(REVB_BUILD)/layout/revb.v EQUIV_LAYOUT_JOB=$(EQUIV_REVB_LAYOUT_JOB) \
	  EQUIV_NETLIST_FLAGS="--used $(REVB_BUILD)/layout/mapping.tsv --registers $(REVB_BUILD)/layout/registers.tsv --names $(REVB_BUILD)/synth/$(TOP).v" \
	  EQUIV_NETLIST_INPUTS="$(REVB_BUILD)/layout/mapping.tsv $(REVB_BUILD)/layout/registers.tsv"

# The mapping table of the specification is drawn from the last plan.
REVB_PLAN_RUN ?= the base layout
revb-table:
	python3 scripts/revb_mapping_table.py --mapping $(REVB_BUILD)/plan/mapping.txt --timing $(REVB_BUILD)/plan/timing_global_route.txt \
	  --run "$(REVB_PLAN_RUN)" --out doc/revb_mapping.rst

# BASE-LAYER XOR
# Revision B's merged GDS against revision A's on every layer outside the routing, and the
# check's own test on doctored copies of a piece of revision A.
.PHONY: xor test-xor
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
REVB_GDS ?= $(REVB_BUILD)/layout/revb.gds

$(BUILD)/final/final.gds: $(BUILD)/final/final.def ;

xor: $(BUILD)/final/final.gds $(REVB_GDS)
	$(KLAYOUT_PYTHON) scripts/xor_base_layers.py --a $< --b $(REVB_GDS) --top $(TOP) --report $(REVB_BUILD)/layout/xor.rpt

test-xor: $(BUILD)/final/final.gds $(REVB_GDS)
	$(KLAYOUT_PYTHON) tests/xor/test_xor_base_layers.py --gds $< --out $(BUILD)/xor_test

# REVISION B'S OWN CHECKS, REPORTS AND VIEWS
# The chains of revision A pass through revision B's netlist unchanged, spare flops included.
.PHONY: revb-scan-shift revb-reports revb-views
revb-scan-shift: $(REVB_BUILD)/layout/revb.def
	python3 scripts/scan_shift.py --netlist $(REVB_BUILD)/layout/revb.v --chains $(BUILD)/scan_stitch/chains.txt --out $(REVB_BUILD)/scan_shift

# The four-state reset check on the patched RTL and on revision B's netlist.
.PHONY: revb-xcheck
revb-xcheck: $(REVB_BUILD)/layout/revb.def $(REVB_SRC)/patched
	python3 scripts/reset_registers.py table --rtl $(REVB_SRC)/rtl --netlist $(REVB_BUILD)/layout/revb.v \
	  --spares $(REVB_BUILD)/layout/registers.tsv --work build/xcheck/tables/revb \
	  --out build/xcheck/tables/reset_registers_revb.tsv --check tests/xcheck/reset_registers_revb.tsv
	scripts/xcheck.sh --rtl $(REVB_SRC)/rtl --table tests/xcheck/reset_registers_revb.tsv 1
	scripts/xcheck.sh --netlist $(REVB_BUILD)/layout/revb.v --table tests/xcheck/reset_registers_revb.tsv \
	  --spares $(REVB_BUILD)/layout/registers.tsv 1

# Extraction, timing and IR reports and the hand-off views of revision B, by the rules above
# with its ECO database in place of the final stage's and its own output folders (BUILD stays
# revision A's, whose stage rules must not be redirected).
REVB_VIEWS_MAKE = $(MAKE) FINAL_DEF=$(REVB_BUILD)/layout/revb.def FINAL_DB=$(REVB_BUILD)/layout/revb.odb \
  SPEF_DIR=$(REVB_BUILD)/views/spef REPORTS=$(REVB_BUILD)/reports$(GRADE_TAG) VIEWS=$(REVB_BUILD)/views
revb-reports: $(REVB_BUILD)/layout/revb.def
	$(REVB_VIEWS_MAKE) timing-reports ir-reports
revb-views: $(REVB_BUILD)/layout/revb.def
	$(REVB_VIEWS_MAKE) views views-readback clock-tree
.PHONY: revb-timing-correlation revb-timing-correlation-openroad
SIGNOFF_TIMING_REVB ?= build/signoff/rmdec_revb/timing/func
revb-timing-correlation: $(REVB_BUILD)/layout/revb.def
	$(REVB_VIEWS_MAKE) SIGNOFF_TIMING=$(SIGNOFF_TIMING_REVB) timing-correlation
revb-timing-correlation-openroad: $(REVB_BUILD)/layout/revb.def
	$(REVB_VIEWS_MAKE) SIGNOFF_TIMING=$(SIGNOFF_TIMING_REVB) timing-correlation-openroad

# SPARES USED AND LEFT
# Read from both layouts; a copy of the list stands beside its generator.
.PHONY: spares-report
spares-report: $(REVB_BUILD)/layout/revb.def
	python3 scripts/spares_report.py --base $(BUILD)/final/final.def --revb $< --mapping $(REVB_BUILD)/layout/mapping.txt \
	  --out $(REVB_BUILD)/layout/spares.txt
	cp $(REVB_BUILD)/layout/spares.txt scripts/spares_revb.txt
