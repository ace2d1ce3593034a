NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/build/flow NUM_CORES=$(NUM_CORES)
OPENROAD = openroad -exit -no_splash -no_init
RESULTS = build/flow/results/ihp-sg13g2/frf/base
STAGE = flow/stage.sh
MODES = flow func shift capture

SRAM = RM_IHPSG13_1P_1024x64_c2_bm_bist
SRAM_LIBS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,build/flow/lib/$(SRAM)_$(corner).lib)

SYNTH_INPUTS = flow/synth.tcl $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) flow/config.mk $(SRAM_LIBS)
CONSTRAINTS_INPUTS = $(wildcard constraints/*.sdc) flow/sdc_check.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/core_size.tcl flow/pins.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan.tcl flow/scan_replace.tcl flow/floorplan.tcl flow/pdn.tcl \
  flow/pdn_check.tcl flow/supply_check.tcl
PLACE_INPUTS = flow/config.mk flow/scan.tcl flow/scan_stitch.tcl flow/place_check.tcl \
  flow/supply_check.tcl

.PHONY: all synth constraints floorplan place cts grt route repair clock_sinks final handoff check place-report \
  power-sources signoff clean eco1-netlist eco2-netlist eco1 eco2

all: place

# The flow platform's copy of the SRAM Liberty gives A_DOUT a max_capacitance
# of "6.4e-14", farads in a library whose unit is 1 pF, which stops the
# resizer. The kit's own Liberty gives 0.064 (64 fF), and the flow reads
# copies that hold that value
build/flow/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

# The platform's metal fill rules cover TopMetal2, which belongs to the chip,
# so the final stage reads a copy without that layer
FILL_RULES = build/flow/lib/fill.json
$(FILL_RULES): $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["TopMetal2"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

# Flow stages. Each one reruns only when the content of its own inputs or of
# an earlier stage's inputs has changed, and leaves its databases in RESULTS.
synth: $(SRAM_LIBS)
	$(STAGE) synth $(RESULTS)/1_synth.odb none -- $(SYNTH_INPUTS) -- \
	  bash -c '$(ORFS) clean_synth && $(ORFS) synth'

constraints: synth
	$(STAGE) constraints build/flow/constraints.ok synth -- $(CONSTRAINTS_INPUTS) -- \
	  bash -c 'for mode in $(MODES); do FRF_ODB=$(RESULTS)/1_synth.odb FRF_MODE_SDC=constraints/frf_$$mode.sdc \
	    $(OPENROAD) flow/sdc_check.tcl || exit 1; done && touch build/flow/constraints.ok'

floorplan: constraints
	$(STAGE) floorplan $(RESULTS)/2_floorplan.odb constraints -- $(FLOORPLAN_INPUTS) -- \
	  $(ORFS) do-floorplan

place: floorplan
	$(STAGE) place $(RESULTS)/3_place.odb floorplan -- $(PLACE_INPUTS) -- \
	  $(ORFS) do-place

# Back end, each stage from the database that the one before saved
CTS_INPUTS = flow/back_end.mk flow/clock_root.tcl flow/cts.tcl flow/clock_balance.tcl $(wildcard constraints/*.sdc)
GRT_INPUTS = flow/back_end.mk flow/global_route.tcl flow/antennas.tcl flow/hold_clock_cells.tcl
ROUTE_INPUTS = flow/back_end.mk
REPAIR_INPUTS = flow/back_end.mk flow/set_rc.tcl flow/route_repair.tcl flow/route_procs.tcl flow/hold_clock_cells.tcl flow/extract.tcl flow/global_route.tcl \
  flow/open_nets.py \
  $(wildcard constraints/*.sdc)
OBJECTS = build/flow/objects/ihp-sg13g2/frf/base
FINAL_INPUTS = flow/back_end.mk

cts: place
	$(STAGE) cts $(RESULTS)/4_cts.odb place -- $(CTS_INPUTS) -- \
	  $(ORFS) do-cts

grt: cts
	$(STAGE) grt $(RESULTS)/5_1_grt.odb cts -- $(GRT_INPUTS) -- \
	  $(ORFS) do-grt

# Detailed route alone, saved as 5_2_route.odb
route: grt
	$(STAGE) route $(RESULTS)/5_2_route.odb grt -- $(ROUTE_INPUTS) -- \
	  $(ORFS) do-5_2_route

# Repair on the routed database (flow/route_repair.tcl), then fill cells,
# written as the flow's 5_route.odb once an extraction of the result at the
# slow corner finds no open net
repair: route
	$(STAGE) repair $(RESULTS)/5_route.odb route -- $(REPAIR_INPUTS) -- \
	  bash -c 'rm -f $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc && mkdir -p $(OBJECTS) && \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_repair && \
	    cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc && \
	    FRF_ODB=$(RESULTS)/5_route.odb FRF_CORNER=slow FRF_SPEF=$(OBJECTS)/5_route_check.spef \
	      $(OPENROAD) -threads $(NUM_CORES) flow/extract.tcl > build/flow/5_route_extract.log 2>&1 && \
	    python3 flow/open_nets.py $(OBJECTS)/5_route_check.spef || { rm -f $(RESULTS)/5_route.odb; exit 1; }'

# Clock sinks on the repaired database (flow/clock_sinks.tcl): registers that
# the tree hung on a branch net and that miss the clock slew target or arrive
# before the skew window move to a leaf net below it. Written as the flow's
# 6_1_fill.odb (no metal fill is drawn), once an extraction at the slow corner
# finds no open net. $(1) is the flow folder, $(2) its results folder.
CLOCK_SINKS_INPUTS = flow/back_end.mk flow/set_rc.tcl flow/clock_sinks.tcl flow/clock_sinks_report.tcl \
  flow/route_procs.tcl flow/hold_clock_cells.tcl flow/extract.tcl flow/global_route.tcl flow/open_nets.py \
  $(SRAM_LIBS) $(wildcard constraints/*.sdc)
define clock_sinks
	bash -c 'rm -f $(2)/6_1_fill.odb $(2)/6_1_fill.sdc && mkdir -p $(1)/objects/ihp-sg13g2/frf/base && \
	  $(ECO_ORFS) WORK_HOME=$(CURDIR)/$(1) run RUN_SCRIPT=$(CURDIR)/flow/clock_sinks.tcl RUN_LOG_NAME_STEM=5_4_clock_sinks && \
	  cp $(2)/5_route.sdc $(2)/6_1_fill.sdc && \
	  FRF_ODB=$(2)/6_1_fill.odb FRF_CORNER=slow FRF_SPEF=$(1)/objects/ihp-sg13g2/frf/base/6_1_fill_check.spef \
	    $(OPENROAD) -threads $(NUM_CORES) flow/extract.tcl > $(1)/6_1_fill_extract.log 2>&1 && \
	  python3 flow/open_nets.py $(1)/objects/ihp-sg13g2/frf/base/6_1_fill_check.spef || { rm -f $(2)/6_1_fill.odb; exit 1; }'
endef

clock_sinks: repair
	$(STAGE) clock_sinks $(RESULTS)/6_1_fill.odb repair -- $(CLOCK_SINKS_INPUTS) -- \
	  $(call clock_sinks,build/flow,$(RESULTS))

# Final report, netlist and GDS from 6_1_fill.odb
final: clock_sinks $(FILL_RULES)
	$(STAGE) final $(RESULTS)/6_final.gds clock_sinks -- $(FINAL_INPUTS) -- \
	  $(ORFS) do-6_final.sdc do-6_report elapsed do-gds

# Hand-off views: GDS, LEF, netlist, the mode constraints, and SPEF and
# Liberty for each corner, every corner in an openroad session of its own
HANDOFF = build/handoff
HANDOFF_INPUTS = flow/handoff.tcl flow/handoff_sdc.tcl flow/abstract.tcl $(wildcard constraints/*.sdc)
HANDOFF_ENV = FRF_ODB=$(RESULTS)/6_final.odb FRF_HANDOFF=$(HANDOFF)

handoff: final
	$(STAGE) handoff $(HANDOFF)/frf.lef final -- $(HANDOFF_INPUTS) -- \
	  bash -c 'rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/lib $(HANDOFF)/spef $(HANDOFF)/sdc && \
	    for corner in slow typ fast; do \
	      $(HANDOFF_ENV) FRF_CORNER=$$corner $(OPENROAD) -threads $(NUM_CORES) flow/handoff.tcl || exit 1; done && \
	    cp $(RESULTS)/6_final.gds $(HANDOFF)/frf.gds && \
	    $(HANDOFF_ENV) $(OPENROAD) -threads $(NUM_CORES) flow/abstract.tcl'

# ECO revisions. Each is built in a copy of the sources with its patches
# applied (ECO 2 on top of ECO 1), synthesized with the base's settings in a
# flow folder of its own, and made by flow/eco_revision.tcl on the final
# database of the revision before it. Each stage key takes in the key of the
# revision before, so a change there rebuilds the ECO too.
ECO = build/eco
ECO_RESULTS = flow/results/ihp-sg13g2/frf/base
ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  NUM_CORES=$(NUM_CORES)
ECO_SOURCES = rtl tb tests model design.json
ECO_SOURCE_INPUTS = $(shell find $(ECO_SOURCES) -type f -not -path 'tests/cases/eco*' -not -name '*.pyc') \
  flow/eco_design.py
ECO_ROUTE_INPUTS = flow/back_end.mk flow/set_rc.tcl flow/eco_revision.tcl flow/eco_patch.py flow/route_repair.tcl flow/route_procs.tcl \
  flow/hold_clock_cells.tcl flow/global_route.tcl flow/extract.tcl flow/open_nets.py $(wildcard constraints/*.sdc)

# Sources and synthesis of one revision, which need no database: $(1) its
# name, $(2) the folders it copies. The ECO's bench cases are generated in
# the copy and reached from the project's root through tests/cases/NAME,
# where the sign-off bench opens them.
define eco_netlist
	$(STAGE) $(1)-sources $(ECO)/$(1)/design.json none -- $(ECO_SOURCE_INPUTS) eco/$(1)/rtl.patch \
	  eco/$(1)/unit_tests.patch eco/$(1)/tests.patch $(if $(filter eco2,$(1)),build/flow/stamps/eco1-sources.key) -- \
	  bash -c 'rm -rf $(ECO)/$(1)/src && mkdir -p $(ECO)/$(1)/src && cp -r $(2) $(ECO)/$(1)/src/ && \
	    rm -rf $(ECO)/$(1)/src/tests/cases/eco* && \
	    for part in rtl unit_tests tests; do patch -s -p1 -d $(ECO)/$(1)/src < eco/$(1)/$$part.patch || exit 1; done && \
	    (cd $(ECO)/$(1)/src && python3 model/gen_cases.py --revision $(1)) && \
	    ln -sfn ../../$(ECO)/$(1)/src/tests/cases/$(1) tests/cases/$(1) && \
	    python3 flow/eco_design.py $(ECO)/$(1)/src $(1) > $(ECO)/$(1)/design.json'
	$(STAGE) $(1)-synth $(ECO)/$(1)/$(ECO_RESULTS)/1_2_yosys.v $(1)-sources -- $(SYNTH_INPUTS) -- \
	  bash -c 'files="$(CURDIR)/$(ECO)/$(1)/src/rtl/frf_pkg.sv $$(ls $(CURDIR)/$(ECO)/$(1)/src/rtl/*.sv | grep -v /frf_pkg.sv | xargs)" && \
	    $(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO)/$(1)/flow VERILOG_FILES="$$files" clean_synth && \
	    $(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO)/$(1)/flow VERILOG_FILES="$$files" synth'
endef

# The revision's layout: $(1) its name, $(2) the stage that made the
# database it starts from, $(3) that database
define eco_layout
	$(STAGE) $(1)-route $(ECO)/$(1)/$(ECO_RESULTS)/5_route.odb $(1)-synth -- $(ECO_ROUTE_INPUTS) \
	  build/flow/stamps/$(2).key -- \
	  bash -c 'rm -f $(ECO)/$(1)/$(ECO_RESULTS)/5_1_eco.odb $(ECO)/$(1)/$(ECO_RESULTS)/5_route.odb && \
	    FRF_START_ODB=$(CURDIR)/$(3) FRF_ECO_NETLIST=$(CURDIR)/$(ECO)/$(1)/$(ECO_RESULTS)/1_2_yosys.v FRF_ECO_NAME=$(1) \
	      $(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO)/$(1)/flow run RUN_SCRIPT=$(CURDIR)/flow/eco_revision.tcl \
	      RUN_LOG_NAME_STEM=5_1_eco && \
	    mkdir -p $(ECO)/$(1)/flow/objects/ihp-sg13g2/frf/base && \
	    FRF_REPAIR_INPUT=5_1_eco.odb FRF_DIODE_PREFIX=$(1) \
	      $(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO)/$(1)/flow run \
	      RUN_SCRIPT=$(CURDIR)/flow/route_repair.tcl RUN_LOG_NAME_STEM=5_3_repair && \
	    FRF_ODB=$(ECO)/$(1)/$(ECO_RESULTS)/5_route.odb FRF_CORNER=slow FRF_SPEF=$(ECO)/$(1)/5_route.spef \
	      $(OPENROAD) -threads $(NUM_CORES) flow/extract.tcl > $(ECO)/$(1)/5_route_extract.log 2>&1 && \
	    python3 flow/open_nets.py $(ECO)/$(1)/5_route.spef'
	$(STAGE) $(1)-clock-sinks $(ECO)/$(1)/$(ECO_RESULTS)/6_1_fill.odb $(1)-route -- $(CLOCK_SINKS_INPUTS) -- \
	  $(call clock_sinks,$(ECO)/$(1)/flow,$(ECO)/$(1)/$(ECO_RESULTS))
	$(STAGE) $(1)-final $(ECO)/$(1)/$(ECO_RESULTS)/6_final.gds $(1)-clock-sinks -- $(FINAL_INPUTS) -- \
	  $(ECO_ORFS) WORK_HOME=$(CURDIR)/$(ECO)/$(1)/flow do-6_final.sdc do-6_report elapsed do-gds
	$(STAGE) $(1)-handoff $(HANDOFF)/$(1)/frf.lef $(1)-final -- $(HANDOFF_INPUTS) -- \
	  bash -c 'rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)/lib $(HANDOFF)/$(1)/spef $(HANDOFF)/$(1)/sdc && \
	    for corner in slow typ fast; do FRF_ODB=$(ECO)/$(1)/$(ECO_RESULTS)/6_final.odb FRF_HANDOFF=$(HANDOFF)/$(1) \
	      FRF_CORNER=$$corner $(OPENROAD) -threads $(NUM_CORES) flow/handoff.tcl || exit 1; done && \
	    cp $(ECO)/$(1)/$(ECO_RESULTS)/6_final.gds $(HANDOFF)/$(1)/frf.gds && \
	    FRF_ODB=$(ECO)/$(1)/$(ECO_RESULTS)/6_final.odb FRF_HANDOFF=$(HANDOFF)/$(1) $(OPENROAD) -threads $(NUM_CORES) \
	      flow/abstract.tcl'
endef

eco1-netlist: $(SRAM_LIBS)
	$(call eco_netlist,eco1,$(ECO_SOURCES))

eco2-netlist: eco1-netlist
	$(call eco_netlist,eco2,$(addprefix $(ECO)/eco1/src/,$(ECO_SOURCES)))

eco1: final eco1-netlist $(FILL_RULES)
	$(call eco_layout,eco1,final,$(RESULTS)/6_final.odb)

eco2: eco1 eco2-netlist
	$(call eco_layout,eco2,eco1-final,$(ECO)/eco1/$(ECO_RESULTS)/6_final.odb)

# Floorplan and scan targets, on the floorplan and on the placed design
check: place
	FRF_STAGE=floorplan FRF_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl
	FRF_STAGE=place FRF_ODB=$(RESULTS)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# Slow-corner timing, routing estimate and picture of the placed design
place-report: place
	FRF_ODB=$(RESULTS)/3_place.odb FRF_REPORTS=build/flow/reports/place QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/place_report.tcl

# The sign-off feed points for the current grid
power-sources: floorplan
	FRF_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/power_sources.tcl

# Everything from the checkout: the flow to the hand-off views, the sign-off
# command and the project's own scripts on the final database. Every step
# runs, and the target fails at the end if any of them failed.
# The sign-off run and the hand-off SDC checks that read its reports run in
# one job, the project's scripts in another beside it (run 26: 44 minutes for
# the sign-off run at 8 cores, 27 for the idle power script).
FINAL = $(RESULTS)/6_final.odb
SIGNOFF_CORES ?= 8
SIGNOFF_STEPS = \
  "signoff run signoff/frf.toml --record -j $(SIGNOFF_CORES) --out build/signoff/frf" \
  $(foreach mode,func shift capture,$(foreach corner,slow fast, \
    "scripts/handoff_sdc.sh $(HANDOFF) build/signoff/frf $(mode) $(corner) build/handoff_sdc/$(mode)_$(corner)"))
SCRIPT_STEPS = \
  "sh tests/latency/run.sh" \
  "sh scripts/four_state.sh" \
  "scripts/scan_shift.sh $(FINAL) build/gate/scan" \
  "scripts/idle_power.sh $(FINAL) build/gate/power $(HANDOFF)/spef/frf_typ.spef" \
  "FRF_ODB=$(RESULTS)/4_cts.odb $(OPENROAD) scripts/clock_tree.tcl" \
  "FRF_ODB=$(FINAL) FRF_SPEF=$(HANDOFF)/spef/frf_slow.spef $(OPENROAD) scripts/clock_tree.tcl" \
  "FRF_STAGE=final FRF_ODB=$(FINAL) $(OPENROAD) scripts/utilization.tcl"

# The ECO revisions' steps: the sign-off run, the latency and four-state runs
# on the revision's RTL, the scan shift, the clock tree, utilization and the
# cells moved against the revision before. Idle power is measured on the base
# alone, since its bench run reads the base revision's workload.
define eco_signoff_steps
  "signoff run signoff/frf_$(1).toml --record -j $(SIGNOFF_CORES) --out build/signoff/frf_$(1)" \
  $(foreach mode,func shift capture,$(foreach corner,slow fast, \
    "scripts/handoff_sdc.sh $(HANDOFF)/$(1) build/signoff/frf_$(1) $(mode) $(corner) build/handoff_sdc/$(1)_$(mode)_$(corner)")) \
  "sh $(ECO)/$(1)/src/tests/latency/run.sh" \
  "sh scripts/four_state.sh $(ECO)/$(1)/src/rtl build/eco/$(1)/four_state" \
  "scripts/scan_shift.sh $(ECO)/$(1)/$(ECO_RESULTS)/6_final.odb build/gate/$(1)/scan" \
  "FRF_ODB=$(ECO)/$(1)/$(ECO_RESULTS)/6_final.odb FRF_SPEF=$(HANDOFF)/$(1)/spef/frf_slow.spef $(OPENROAD) scripts/clock_tree.tcl" \
  "FRF_STAGE=final FRF_ODB=$(ECO)/$(1)/$(ECO_RESULTS)/6_final.odb FRF_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb $(OPENROAD) scripts/utilization.tcl" \
  "FRF_START_ODB=$(2) FRF_ODB=$(ECO)/$(1)/$(ECO_RESULTS)/6_final.odb $(OPENROAD) scripts/moved_cells.tcl"
endef

# Each revision's steps start as soon as its views are built, so the base's
# sign-off runs while ECO 1 is made and ECO 1's while ECO 2 is made. Each
# revision's steps run in order with a log of their own, and the target fails
# at the end if any step or build failed.
SIGNOFF_LOGS = build/signoff/steps
signoff: handoff eco2-netlist
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS) && \
	run() { \
	  name=$$1; shift; failed=0; \
	  for step in "$$@"; do \
	    echo "== $$step"; bash -c "$$step" || { echo "FAILED: $$step"; failed=1; }; \
	  done > $(SIGNOFF_LOGS)/$$name.log 2>&1; \
	  grep -h '^FAILED: ' $(SIGNOFF_LOGS)/$$name.log; \
	  echo "$$name: $$(grep -c '^== ' $(SIGNOFF_LOGS)/$$name.log) steps, $$(grep -c '^FAILED: ' $(SIGNOFF_LOGS)/$$name.log) failed"; \
	  return $$failed; \
	}; \
	failed=0; jobs=""; \
	run frf $(SIGNOFF_STEPS) & jobs="$$jobs $$!"; \
	run frf_scripts $(SCRIPT_STEPS) & jobs="$$jobs $$!"; \
	if $(MAKE) --no-print-directory eco1; then \
	  run frf_eco1 $(call eco_signoff_steps,eco1,$(FINAL)) & jobs="$$jobs $$!"; \
	  if $(MAKE) --no-print-directory eco2; then \
	    run frf_eco2 $(call eco_signoff_steps,eco2,$(ECO)/eco1/$(ECO_RESULTS)/6_final.odb) & jobs="$$jobs $$!"; \
	  else echo "FAILED: make eco2"; failed=1; fi; \
	else echo "FAILED: make eco1, so ECO 2 was not built"; failed=1; fi; \
	for job in $$jobs; do wait $$job || failed=1; done; \
	echo "logs in $(SIGNOFF_LOGS)"; exit $$failed

clean:
	rm -rf build/flow build/handoff
