# OWN CHECKS: POWER RATIO, BANK ENABLES, GATED FLIP-FLOPS, UTILISATION, DEF LAYERS, FLOORPLAN, PIN LIST
# Each target writes its report under $(CHECKS_BUILD) and fails on a failed check.
# Kermesite-CRIC specification, Bank access order (B-6), Clock gating (G-3, G-5), Performance (P-3, P-4, P-8).

PYTHON ?= python3
SIGNOFF ?= signoff
CHECKS_BUILD ?= build/checks
# Flat netlist and database judged: the synthesised netlist and the placed database until the final ones exist.
GATED_NETLIST ?= build/flow/1_synth.v
BANK_NETLIST ?=
UTILISATION_ODB ?= build/flow/3_place.odb
# Utilisation at placement, shown beside the judged figure
PLACED_REPORT ?= build/flow/reports/place.rpt
# The final DEF and the technology LEF whose vias it uses
LAYERS_DEF ?= build/flow/6_final.def
TECH_LEF ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
# The placed database and the floorplan stage's report. Its prediction is for the place stage, after
# repair: global placement holds no repair buffers yet (run pass-5: 45.1% there, 47.4% predicted and placed).
FLOORPLAN_DB ?= build/flow/3_place.odb
FLOORPLAN_REPORT ?= build/flow/reports/floorplan.rpt
OPENROAD ?= openroad
OPENROAD_PYTHON := $(OPENROAD) -python -no_init -no_splash -threads 1 -exit
# One sign-off power run per bench run (signoff/cric.toml: [vars] load, and [power] workload = "test=$load").
POWER_RUNS_DIR ?= build/signoff_power
POWER_RUNS := workload idle two
# The final DEF, whose + USE CLOCK nets name the clock network of the power ratio's clock column
POWER_DEF ?= build/flow/6_final.def

.PHONY: checks checks-test power-runs power-ratio bank-enable gated-flops utilisation ir-map def-layers floorplan-check floorplan-check-fault
.PHONY: pin-list pin-check unit-map stage-inputs

checks: checks-test bank-enable gated-flops utilisation

checks-test: stage-inputs
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest scripts/tests -q -p no:cacheprovider

# Every flow script that a stage's scripts source is in that stage's content stamp (flow/flow.mk).
stage-inputs:
	$(PYTHON) scripts/stage_inputs_check.py

# The workload run also runs sign-off's IR check, whose per-pin voltages the IR map draws.
# One target a run, so that make -j 3 runs them side by side at 2 jobs each.
POWER_RUN_JOBS ?= 2
power-runs: $(addprefix power-run-,$(POWER_RUNS))

power-run-%:
	checks=power; if [ $* = workload ]; then checks=power,ir; fi; \
	  $(SIGNOFF) run signoff/cric.toml --only $$checks -D load=$* --out $(POWER_RUNS_DIR)/$* -j $(POWER_RUN_JOBS)

power-ratio:
	$(PYTHON) scripts/power_ratio.py $(POWER_RUNS_DIR) --def $(POWER_DEF) --report $(CHECKS_BUILD)/power_ratio.rpt

bank-enable:
	$(PYTHON) scripts/bank_enable_check.py --runs $(POWER_RUNS) --out $(CHECKS_BUILD)/bank_enable \
	  $(if $(BANK_NETLIST),--netlist $(BANK_NETLIST)) --report $(CHECKS_BUILD)/bank_enable.rpt

gated-flops:
	$(PYTHON) scripts/gated_flops.py $(GATED_NETLIST) --report $(CHECKS_BUILD)/gated_flops.rpt

utilisation:
	$(PYTHON) scripts/utilisation.py $(UTILISATION_ODB) --placed-report $(PLACED_REPORT) --report $(CHECKS_BUILD)/utilisation.rpt

# Kermesite-CRIC requirements, Targets: signals on Metal1 to Metal5.
# Sign-off's routing check counts the bond pads' TopMetal2 pins against its top layer; this check stands in.
def-layers:
	$(PYTHON) scripts/def_layers.py $(LAYERS_DEF) --lef $(TECH_LEF) --report $(CHECKS_BUILD)/def_layers.rpt

# Floorplan and scan targets on the placed database, and the flow's settings
floorplan-check:
	$(OPENROAD_PYTHON) scripts/floorplan_check.py --database $(FLOORPLAN_DB) --floorplan-report $(FLOORPLAN_REPORT) \
	  --report $(CHECKS_BUILD)/floorplan_check.rpt

# Copies of that database with one SRAM turned must fail the SRAM ring item.
floorplan-check-fault:
	FLOORPLAN_DB=$(FLOORPLAN_DB) OPENROAD=$(OPENROAD) PYTHONDONTWRITEBYTECODE=1 \
	  $(PYTHON) -m pytest tests/floorplan -q -p no:cacheprovider

# IR map from the workload power run's per-pin voltages
ir-map:
	$(PYTHON) scripts/ir_map.py $(POWER_RUNS_DIR)/workload/ir $(CHECKS_BUILD)/ir_map.png

# PIN LIST
# pin-list writes doc/pins.rst from the floorplan DEF, pin-check compares it with the final DEF.
# Pads are fixed at the floorplan and do not move after it.
PIN_LIST_DEF ?= $(FLOW_BUILD)/2_floorplan.def
PIN_DEF ?= $(FLOW_BUILD)/6_final.def
PAD_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef

pin-list: floorplan
	$(PYTHON) scripts/pin_list.py --def $(PIN_LIST_DEF) --lef $(PAD_LEF) --output doc/pins.rst

pin-check:
	$(PYTHON) scripts/pin_check.py --table doc/pins.rst --def $(PIN_DEF) --lef $(PAD_LEF) \
	  --report $(CHECKS_BUILD)/pin_check.rpt

# UNIT MAP
# Placement picture coloured by unit, and the per-unit cell count, area and bounding box.
# Cell sizes from the standard-cell, pad, bond pad and SRAM LEFs; UNIT_MAP_RUN names the run in the report.
UNIT_MAP_DEF ?= build/flow/3_place.def
UNIT_MAP_RUN ?=
UNIT_MAP_LEFS := $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/lef/,sg13g2_stdcell.lef sg13g2_io.lef \
  bondpad_70x70.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

unit-map:
	$(PYTHON) scripts/unit_map.py $(UNIT_MAP_DEF) $(addprefix --lef ,$(UNIT_MAP_LEFS)) \
	  --png $(CHECKS_BUILD)/unit_map.png --report $(CHECKS_BUILD)/unit_map.rpt $(if $(UNIT_MAP_RUN),--run $(UNIT_MAP_RUN))
