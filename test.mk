# CHECKS THAT CI RUNS
# The flow targets (synth, floorplan, place) come from flow/flow.mk.

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/cric.toml
GENERATED := build/generated

.PHONY: ci model-test generated-check function early xprop reset-tests

ci: model-test checks-test generated-check function reset-tests place floorplan-check-fault floorplan-check xprop early

model-test:
	$(PYTHON) -m pytest model -q

# Committed generated files must equal their generators' output; def_layers/, pin_check/ and unit_map/ are the checks' own cases.
# The pin list is written from the floorplan DEF.
generated-check: floorplan
	rm -rf $(GENERATED)
	mkdir -p $(GENERATED)
	$(PYTHON) scripts/gen_taps.py --output $(GENERATED)/resampler_taps.svh
	cmp $(GENERATED)/resampler_taps.svh rtl/resampler_taps.svh
	$(PYTHON) model/gen_vectors.py --output $(GENERATED)/cases
	diff -r --exclude=def_layers --exclude=pin_check --exclude=unit_map $(GENERATED)/cases tests/cases
	$(PYTHON) scripts/pin_list.py --def $(PIN_LIST_DEF) --lef $(PAD_LEF) --output $(GENERATED)/pins.rst
	diff $(GENERATED)/pins.rst doc/pins.rst

function:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants

# FOUR-STATE RESET CHECK (Icarus)
# The RTL and a netlist from reset, then a copy of the RTL without adc_cnv's reset, which must fail.
# NETLIST=FILE names the netlist; otherwise the final one, else the synthesised one, else the RTL alone.
XPROP_DIR ?= build/xprop
XPROP_NETLIST = $(if $(filter command line environment,$(origin NETLIST)),$(NETLIST),$(firstword $(wildcard build/flow/6_final.v build/flow/1_synth.v)))

xprop:
	$(PYTHON) tests/xprop/run_xprop.py --work $(XPROP_DIR) $(if $(XPROP_NETLIST),--netlist $(XPROP_NETLIST))
	$(PYTHON) tests/xprop/run_xprop.py --work $(XPROP_DIR) --remove-reset adc_cnv

# RESET TESTS (Icarus)
# rst_n at its 200 ns minimum from a random state, in each cycle of a host FIFO crossing and of an output frame,
# and the first host byte and ADC frame after reset; checked at the pins (Kermesite-CRIC specification, Reset).
RESET_DIR ?= build/reset

reset-tests:
	$(PYTHON) tests/reset/run_reset.py --work $(RESET_DIR)

early: global_place
	$(SIGNOFF) run $(CONFIG) --early build/flow/3_1_global_place.odb

# FULL SIGN-OFF
# Every stage from the RTL to the sealed, filled GDS, the project's own checks on the final layout,
# the hand-off views and the sign-off command. Takes hours; not part of CI.
# The final extraction is made once, first: the clock report and the views both read it.
# Then the sign-off run (8 jobs), the own checks (power runs 3 x 2 jobs) and the views (one thread each)
# run side by side, within the machine's 15 cores; sign-off's LVS alone took 83 min in run pass-4.
# -k lets each of the three finish when another fails, so one run reports them all.
.PHONY: signoff signoff-record own-checks
# Every own check runs, whichever fails; the target then fails and names them.
OWN_CHECKS := "clock_final" \
  "flush NETLIST=build/flow/6_final.v CHAINS=build/flow/reports/scan_chains.txt" \
  "gated-flops GATED_NETLIST=build/flow/6_final.v" \
  "def-layers LAYERS_DEF=build/flow/6_final.def" \
  "utilisation UTILISATION_ODB=build/flow/6_final.odb" \
  "bank-enable" \
  "-j 3 power-runs" \
  "power-ratio" "ir-map" \
  "pin-check PIN_DEF=build/flow/6_final.def"
own-checks: final
	@failed=""; for check in $(OWN_CHECKS); do \
	  $(TIMED) "own-check $$check" $(MAKE) $$check || failed="$$failed [$$check]"; \
	done; \
	test -z "$$failed" || { echo "own checks failed:$$failed"; exit 1; }

signoff-record: gds
	$(TIMED) signoff_record $(SIGNOFF) run $(CONFIG) --record -j 8

# The final extraction comes first, alone; the clock report is one of the own checks, so a clock miss
# no longer stops the sign-off run and the views (run pass-6 stopped there on a 0.627 ns skew).
# The sign-off run then runs alone until its rtl check has ended; the own checks and views start then,
# whatever its verdict (scripts/signoff_then_checks.sh). Beside them, pass-13's rtl check failed
# (896 registers unmatched; its folder holds a second, optimised RTL reading and an ABC run that wrote
# nothing); the same check on the same database passed alone and in a full sign-off run alone
# (probes 13d and 13f).
signoff: gds
	$(MAKE) $(FINAL_SPEF)
	@mkdir -p $(FLOW_BUILD)/logs
	scripts/signoff_then_checks.sh "$(MAKE)" $(FLOW_BUILD)/logs/signoff_record.log

# The deck's extra rules on the final GDS, alone: hours on one core (part 0).
.PHONY: drc-extra
drc-extra: gds
	$(SIGNOFF) run signoff/cric_extra.toml --only drc -j 3 --out build/so_drc_extra
