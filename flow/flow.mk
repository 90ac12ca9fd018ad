FLOW_DIR := flow
FLOW_BUILD := build/flow
export FLOW_DIR FLOW_BUILD

RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RTL_INCLUDE_DIRS ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['inc']))")
NSTA ?=
export RTL_FILES RTL_INCLUDE_DIRS NSTA

YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON ?= python3
# Each stage's wall time goes to one CSV file (stage, start, seconds, status), for the run's record.
STAGE_TIMES := $(FLOW_BUILD)/stage_times.csv
TIMED = scripts/stage_time.sh $(STAGE_TIMES)
export STAGE_TIMES

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
IMAGE_LEFS := $(addprefix $(PLATFORM_LEF)/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef \
  RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

CORNER_NAMES := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

SYNTH_INPUTS := $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/common.tcl
FLOORPLAN_INPUTS := $(FLOW_BUILD)/1_synth.v $(FLOW_DIR)/common.tcl $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pads.tcl \
  $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/macros.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/cric_func.sdc
GLOBAL_PLACE_INPUTS := $(FLOW_BUILD)/2_floorplan.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/cric_func.sdc
PLACE_INPUTS := $(FLOW_BUILD)/3_1_global_place.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/place.tcl $(FLOW_DIR)/cric_func.sdc
SCAN_INPUTS := $(FLOW_BUILD)/3_place.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/cric_func.sdc
TREE_INPUTS := $(FLOW_BUILD)/4_1_scan.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_split.tcl \
  $(FLOW_DIR)/cric_func.sdc
BALANCE_INPUTS := $(FLOW_BUILD)/4_1_tree.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/clock_balance.tcl $(FLOW_DIR)/cric_shift.sdc
CTS_INPUTS := $(FLOW_BUILD)/4_2_balance.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/cric_func.sdc
GRT_INPUTS := $(FLOW_BUILD)/4_cts.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/global_route.tcl $(FLOW_DIR)/cric_func.sdc
ROUTE_INPUTS := $(FLOW_BUILD)/5_1_grt.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/route.tcl
SIGNOFF ?= signoff
ROUTE_PARASITICS := $(FLOW_BUILD)/route_parasitics
ROUTE_SPEF := $(foreach corner,$(CORNER_NAMES),$(ROUTE_PARASITICS)/parasitics/$(corner).spef)
ECO_INPUTS := $(FLOW_BUILD)/5_2_route.odb $(ROUTE_SPEF) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_split.tcl \
  $(FLOW_DIR)/rebuffer_chains.tcl $(FLOW_DIR)/weak_drivers.tcl \
  $(FLOW_DIR)/cric_func.sdc
# The second ECO round repairs on sign-off's extraction of the first round's database.
ECO2_PARASITICS := $(FLOW_BUILD)/eco_parasitics
ECO2_SPEF := $(foreach corner,$(CORNER_NAMES),$(ECO2_PARASITICS)/parasitics/$(corner).spef)
ECO2_INPUTS := $(FLOW_BUILD)/5_3_eco.odb $(ECO2_SPEF) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_split.tcl \
  $(FLOW_DIR)/rebuffer_chains.tcl $(FLOW_DIR)/weak_drivers.tcl \
  $(FLOW_DIR)/cric_func.sdc
# The hold stage repairs hold on sign-off's extraction of the second round's database.
HOLD_PARASITICS := $(FLOW_BUILD)/hold_parasitics
HOLD_SPEF := $(foreach corner,$(CORNER_NAMES),$(HOLD_PARASITICS)/parasitics/$(corner).spef)
HOLD_INPUTS := $(FLOW_BUILD)/5_4_eco.odb $(HOLD_SPEF) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl \
  $(FLOW_DIR)/hold_eco.tcl $(FLOW_DIR)/cric_func.sdc
# The final clock report reads sign-off's extraction of the final database, one SPEF a corner.
FINAL_PARASITICS := $(FLOW_BUILD)/final_parasitics
FINAL_SPEF := $(foreach corner,$(CORNER_NAMES),$(FINAL_PARASITICS)/parasitics/$(corner).spef)
# The final ECO stage: clock leaf repeaters, then setup and hold repair on the hold stage's extraction.
FINAL_ECO_INPUTS := $(FLOW_BUILD)/5_5_hold.odb $(HOLD_SPEF) $(FLOW_DIR)/common.tcl $(FLOW_DIR)/eco_common.tcl \
  $(FLOW_DIR)/final_eco.tcl $(FLOW_DIR)/weak_drivers.tcl $(FLOW_DIR)/cric_func.sdc
FINAL_INPUTS := $(FLOW_BUILD)/5_6_final_eco.odb $(FLOW_DIR)/common.tcl $(FLOW_DIR)/final.tcl $(FLOW_DIR)/cric_func.sdc
CLOCK_REPORT_INPUTS := $(FLOW_DIR)/common.tcl $(FLOW_DIR)/clock_report.tcl $(FLOW_DIR)/cric_shift.sdc

.PHONY: synth floorplan global_place place scan cts global_route route eco eco2 hold final_eco final clock_cts clock_final clean FORCE
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
global_place: $(FLOW_BUILD)/3_1_global_place.odb
place: $(FLOW_BUILD)/3_place.odb
scan: $(FLOW_BUILD)/4_1_scan.odb
cts: $(FLOW_BUILD)/4_cts.odb
global_route: $(FLOW_BUILD)/5_1_grt.odb
route: $(FLOW_BUILD)/5_2_route.odb
eco: $(FLOW_BUILD)/5_3_eco.odb
eco2: $(FLOW_BUILD)/5_4_eco.odb
hold: $(FLOW_BUILD)/5_5_hold.odb
final_eco: $(FLOW_BUILD)/5_6_final_eco.odb
final: $(FLOW_BUILD)/6_final.odb
clock_cts: $(foreach corner,$(CORNER_NAMES),$(FLOW_BUILD)/reports/clock_cts_$(corner).rpt)
clock_final: $(foreach corner,$(CORNER_NAMES),$(FLOW_BUILD)/reports/clock_final_$(corner).rpt)

# CONTENT STAMPS
# STAGE.inputs holds the checksums of a stage's inputs and is rewritten only when they change,
# so a stage is redone for changed content and never for a date alone.
# A second argument adds settings that change the result, such as NSTA.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(FLOW_BUILD)/synth.inputs: FORCE
	$(call stamp,$(SYNTH_INPUTS) $(wildcard $(addsuffix /*.svh,$(RTL_INCLUDE_DIRS))),NSTA=$(NSTA))

$(FLOW_BUILD)/floorplan.inputs: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS))

$(FLOW_BUILD)/global_place.inputs: $(GLOBAL_PLACE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_PLACE_INPUTS))

$(FLOW_BUILD)/place.inputs: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS))

$(FLOW_BUILD)/scan.inputs: $(SCAN_INPUTS) FORCE
	$(call stamp,$(SCAN_INPUTS))

$(FLOW_BUILD)/tree.inputs: $(TREE_INPUTS) FORCE
	$(call stamp,$(TREE_INPUTS))

$(FLOW_BUILD)/balance.inputs: $(BALANCE_INPUTS) FORCE
	$(call stamp,$(BALANCE_INPUTS))

$(FLOW_BUILD)/cts.inputs: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS))

$(FLOW_BUILD)/grt.inputs: $(GRT_INPUTS) FORCE
	$(call stamp,$(GRT_INPUTS))

$(FLOW_BUILD)/route.inputs: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS))

$(FLOW_BUILD)/route_parasitics.inputs: $(FLOW_BUILD)/5_2_route.odb FORCE
	$(call stamp,$(FLOW_BUILD)/5_2_route.odb)

$(FLOW_BUILD)/eco.inputs: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS))

$(FLOW_BUILD)/eco_parasitics.inputs: $(FLOW_BUILD)/5_3_eco.odb FORCE
	$(call stamp,$(FLOW_BUILD)/5_3_eco.odb)

$(FLOW_BUILD)/eco2.inputs: $(ECO2_INPUTS) FORCE
	$(call stamp,$(ECO2_INPUTS))

$(FLOW_BUILD)/hold_parasitics.inputs: $(FLOW_BUILD)/5_4_eco.odb FORCE
	$(call stamp,$(FLOW_BUILD)/5_4_eco.odb)

$(FLOW_BUILD)/hold.inputs: $(HOLD_INPUTS) FORCE
	$(call stamp,$(HOLD_INPUTS))

$(FLOW_BUILD)/final_eco.inputs: $(FINAL_ECO_INPUTS) FORCE
	$(call stamp,$(FINAL_ECO_INPUTS))

$(FLOW_BUILD)/final.inputs: $(FINAL_INPUTS) FORCE
	$(call stamp,$(FINAL_INPUTS))

$(FLOW_BUILD)/clock_cts.inputs: $(FLOW_BUILD)/4_cts.odb $(CLOCK_REPORT_INPUTS) FORCE
	$(call stamp,$(FLOW_BUILD)/4_cts.odb $(CLOCK_REPORT_INPUTS))

$(FLOW_BUILD)/final_parasitics.inputs: $(FLOW_BUILD)/6_final.odb FORCE
	$(call stamp,$(FLOW_BUILD)/6_final.odb)

$(FLOW_BUILD)/clock_final.inputs: $(FLOW_BUILD)/6_final.odb $(FINAL_SPEF) $(CLOCK_REPORT_INPUTS) FORCE
	$(call stamp,$(FLOW_BUILD)/6_final.odb $(FINAL_SPEF) $(CLOCK_REPORT_INPUTS))

# STAGES
# abc hangs on a long TMPDIR.
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	TMPDIR=/tmp $(TIMED) 1_synth $(YOSYS) -c $(FLOW_DIR)/synth.tcl > $(FLOW_BUILD)/logs/1_synth.log 2>&1

$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(TIMED) 2_floorplan $(OPENROAD) -no_init -exit $(FLOW_DIR)/floorplan.tcl > $(FLOW_BUILD)/logs/2_floorplan.log 2>&1
	$(PYTHON) $(FLOW_DIR)/image.py $(FLOW_BUILD)/2_floorplan.def $(FLOW_BUILD)/reports/floorplan.png $(IMAGE_LEFS) \
	  > $(FLOW_BUILD)/logs/2_floorplan_image.log 2>&1

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/global_place.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(TIMED) 3_1_global_place $(OPENROAD) -no_init -exit $(FLOW_DIR)/global_place.tcl > $(FLOW_BUILD)/logs/3_1_global_place.log 2>&1

$(FLOW_BUILD)/3_place.odb: $(FLOW_BUILD)/place.inputs
	@mkdir -p $(FLOW_BUILD)/logs
	$(TIMED) 3_place $(OPENROAD) -no_init -exit $(FLOW_DIR)/place.tcl > $(FLOW_BUILD)/logs/3_place.log 2>&1
	$(PYTHON) $(FLOW_DIR)/image.py $(FLOW_BUILD)/3_place.def $(FLOW_BUILD)/reports/place.png $(IMAGE_LEFS) \
	  > $(FLOW_BUILD)/logs/3_place_image.log 2>&1

$(FLOW_BUILD)/4_1_scan.odb: $(FLOW_BUILD)/scan.inputs
	$(TIMED) 4_1_scan $(OPENROAD) -no_init -exit $(FLOW_DIR)/scan_stitch.tcl > $(FLOW_BUILD)/logs/4_1_scan.log 2>&1

$(FLOW_BUILD)/4_1_tree.odb: $(FLOW_BUILD)/tree.inputs
	$(TIMED) 4_1_tree $(OPENROAD) -no_init -exit $(FLOW_DIR)/cts.tcl > $(FLOW_BUILD)/logs/4_1_tree.log 2>&1

$(FLOW_BUILD)/4_2_balance.odb: $(FLOW_BUILD)/balance.inputs
	$(TIMED) 4_2_balance $(OPENROAD) -no_init -exit $(FLOW_DIR)/clock_balance.tcl > $(FLOW_BUILD)/logs/4_2_balance.log 2>&1

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/cts.inputs
	$(TIMED) 4_cts $(OPENROAD) -no_init -exit $(FLOW_DIR)/cts_repair.tcl > $(FLOW_BUILD)/logs/4_cts.log 2>&1

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/grt.inputs
	$(TIMED) 5_1_grt $(OPENROAD) -no_init -exit $(FLOW_DIR)/global_route.tcl > $(FLOW_BUILD)/logs/5_1_grt.log 2>&1

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/route.inputs
	$(TIMED) 5_2_route $(OPENROAD) -no_init -exit $(FLOW_DIR)/route.tcl > $(FLOW_BUILD)/logs/5_2_route.log 2>&1

# Each ECO round repairs on sign-off's own extraction of its input database, one SPEF a corner.
# The run's verdict belongs to the final layout, where the pending list is judged, so it is not the
# stage's status: the stage fails when a SPEF is missing or empty (the run empties its folder first).
# Arguments: database name, output folder, SPEF files, parallel jobs.
# Each extraction runs alone in the flow: at 8 jobs sign-off's extraction of pass-14's final database
# took 322 s against 515 s at 4, with the same SPEF files but for their date lines.
EXTRACTION_JOBS := 8
# A run of one check ends SIGNOFF PARTIAL with a non-zero status, so the check's own line decides: an
# extraction with open or unrouted nets stops the flow (run pass-11 went on into ECO round 2 with four
# open clock nets while only the SPEF files were tested).
define signoff_spef
	-$(TIMED) $(notdir $(2)) $(SIGNOFF) run signoff/cric.toml --only parasitics -D database=$(1) --out $(2) -j $(4) \
	  > $(FLOW_BUILD)/logs/$(notdir $(2)).log 2>&1
	@grep -q '^PASS  parasitics' $(FLOW_BUILD)/logs/$(notdir $(2)).log || \
	  { echo "sign-off's parasitics check did not pass on $(1)"; tail -n 20 $(FLOW_BUILD)/logs/$(notdir $(2)).log; exit 1; }
	@for spef in $(3); do \
	  test -s $$spef || { echo "no SPEF $$spef"; tail -n 20 $(FLOW_BUILD)/logs/$(notdir $(2)).log; exit 1; }; \
	done
endef

$(ROUTE_SPEF) &: $(FLOW_BUILD)/route_parasitics.inputs
	$(call signoff_spef,5_2_route,$(ROUTE_PARASITICS),$(ROUTE_SPEF),$(EXTRACTION_JOBS))

$(ECO2_SPEF) &: $(FLOW_BUILD)/eco_parasitics.inputs
	$(call signoff_spef,5_3_eco,$(ECO2_PARASITICS),$(ECO2_SPEF),$(EXTRACTION_JOBS))

$(HOLD_SPEF) &: $(FLOW_BUILD)/hold_parasitics.inputs
	$(call signoff_spef,5_4_eco,$(HOLD_PARASITICS),$(HOLD_SPEF),$(EXTRACTION_JOBS))

$(FINAL_SPEF) &: $(FLOW_BUILD)/final_parasitics.inputs
	$(call signoff_spef,6_final,$(FINAL_PARASITICS),$(FINAL_SPEF),$(EXTRACTION_JOBS))

# Round 1 leaves antennas to round 2, which always follows: each antenna reroute costs a chip-wide
# detailed route (run pass-4's round 2 took three: 27, then 2, then 0 nets).
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/eco.inputs
	ECO_ANTENNA_ROUNDS=0 $(TIMED) 5_3_eco $(OPENROAD) -no_init -exit $(FLOW_DIR)/eco.tcl > $(FLOW_BUILD)/logs/5_3_eco.log 2>&1

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/eco2.inputs
	ECO_INPUT=$(FLOW_BUILD)/5_3_eco.odb ECO_OUTPUT=$(FLOW_BUILD)/5_4_eco.odb \
	  ECO_PARASITICS=$(ECO2_PARASITICS)/parasitics \
	  $(TIMED) 5_4_eco $(OPENROAD) -no_init -exit $(FLOW_DIR)/eco.tcl > $(FLOW_BUILD)/logs/5_4_eco.log 2>&1

$(FLOW_BUILD)/5_5_hold.odb: $(FLOW_BUILD)/hold.inputs
	$(TIMED) 5_5_hold $(OPENROAD) -no_init -exit $(FLOW_DIR)/hold_eco.tcl > $(FLOW_BUILD)/logs/5_5_hold.log 2>&1

$(FLOW_BUILD)/5_6_final_eco.odb: $(FLOW_BUILD)/final_eco.inputs
	$(TIMED) 5_6_final_eco $(OPENROAD) -no_init -exit $(FLOW_DIR)/final_eco.tcl > $(FLOW_BUILD)/logs/5_6_final_eco.log 2>&1

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/final.inputs
	$(TIMED) 6_final $(OPENROAD) -no_init -exit $(FLOW_DIR)/final.tcl > $(FLOW_BUILD)/logs/6_final.log 2>&1
	$(PYTHON) $(FLOW_DIR)/image.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/reports/final.png $(IMAGE_LEFS) \
	  > $(FLOW_BUILD)/logs/6_final_image.log 2>&1

# Clock insertion and skew, one corner a session; the report is kept when the limits are missed.
# After the tree: placement parasitics. Final: sign-off's extraction of each corner.
$(FLOW_BUILD)/reports/clock_cts_%.rpt: $(FLOW_BUILD)/clock_cts.inputs
	CLOCK_DB=$(FLOW_BUILD)/4_cts.odb CLOCK_CORNER=$* CLOCK_PARASITICS=placement CLOCK_REPORT=$@.new \
	  $(TIMED) clock_cts_$* $(OPENROAD) -no_init -exit $(FLOW_DIR)/clock_report.tcl > $(FLOW_BUILD)/logs/clock_cts_$*.log 2>&1; \
	  status=$$?; mv $@.new $@; exit $$status

$(FLOW_BUILD)/reports/clock_final_%.rpt: $(FLOW_BUILD)/clock_final.inputs
	CLOCK_DB=$(FLOW_BUILD)/6_final.odb CLOCK_CORNER=$* CLOCK_PARASITICS=spef \
	  CLOCK_SPEF=$(FINAL_PARASITICS)/parasitics/$*.spef CLOCK_REPORT=$@.new \
	  $(TIMED) clock_final_$* $(OPENROAD) -no_init -exit $(FLOW_DIR)/clock_report.tcl > $(FLOW_BUILD)/logs/clock_final_$*.log 2>&1; \
	  status=$$?; mv $@.new $@; exit $$status

clean:
	rm -rf $(FLOW_BUILD)/*.inputs $(FLOW_BUILD)/abc.constr $(FLOW_BUILD)/[123456]_* $(FLOW_BUILD)/reports $(FLOW_BUILD)/logs
