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

SYNTH_INPUTS = $(wildcard rtl/*.sv) $(wildcard constraints/*.sdc) flow/config.mk $(SRAM_LIBS)
CONSTRAINTS_INPUTS = $(wildcard constraints/*.sdc) flow/sdc_check.tcl
FLOORPLAN_INPUTS = flow/config.mk flow/core_size.tcl flow/pins.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/scan.tcl flow/scan_replace.tcl flow/floorplan.tcl flow/pdn.tcl \
  flow/pdn_check.tcl flow/supply_check.tcl
PLACE_INPUTS = flow/config.mk flow/scan.tcl flow/scan_stitch.tcl flow/place_check.tcl \
  flow/supply_check.tcl

.PHONY: all synth constraints floorplan place check place-report power-sources clean

all: place

# The SRAM's Liberty gives A_DOUT a limit of 6.4e-14 pF, which stops the
# resizer, so the flow reads copies that hold the 0.064 pF where its tables end
build/flow/lib/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance : 0.064/' $< > $@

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

clean:
	rm -rf build/flow
