FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
RESULTS := $(CURDIR)/$(BUILD)/results/ihp-sg13g2/aude_pct/base
STAMPS := $(BUILD)/stamps
# the platform's configuration overwrites MATCH_CELL_FOOTPRINT from flow/config.mk, so it is repeated here
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) MATCH_CELL_FOOTPRINT=0 $(if $(RTL_FILES),VERILOG_FILES="$(abspath $(wildcard $(RTL_FILES)))")

SYNTH_INPUTS = $(if $(RTL_FILES),$(wildcard $(RTL_FILES)),$(sort $(wildcard rtl/*.sv))) constraints/func.sdc \
  $(STAMPS)/synth-settings.mk
FLOORPLAN_INPUTS = $(STAMPS)/synth.sha256 flow/config.mk constraints/func.sdc flow/floorplan.tcl flow/pins.tcl \
  flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/checks.tcl
PLACE_INPUTS = $(STAMPS)/floorplan.sha256 flow/config.mk constraints/func.sdc flow/fastroute.tcl flow/place.tcl flow/checks.tcl

# a stage is rebuilt when the hash of its inputs changes or its result is missing; ORFS judges by date, so the
# results of the stages before are passed as old files (-o) once they are up to date by content, and ORFS then
# never goes back to them
define stage
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256 && [ -f $(3) ]; then \
	  rm $(STAMPS)/$(1).new; echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  rm -f $(STAMPS)/$(1).sha256 && $(ORFS) clean_$(1) && $(ORFS) $(4) && mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: synth floorplan place place-repair global-place ci-flow check-floorplan

# synthesis reads only the settings above the floorplan section of the configuration
synth:
	@mkdir -p $(STAMPS) && sed '/^# floorplan/,$$d' flow/config.mk > $(STAMPS)/synth-settings.mk
	$(call stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,synth)
	@grep -A3 "Chip area" $(BUILD)/reports/ihp-sg13g2/aude_pct/base/synth_stat.txt

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,-o $(RESULTS)/1_synth.odb -o $(RESULTS)/1_synth.sdc floorplan)

global-place: floorplan
	$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/3_3_place_gp.odb,-o $(RESULTS)/2_floorplan.odb -o $(RESULTS)/2_floorplan.sdc $(RESULTS)/3_3_place_gp.odb)

place: global-place
	$(ORFS) -o $(RESULTS)/1_synth.odb -o $(RESULTS)/1_synth.sdc -o $(RESULTS)/2_floorplan.odb \
	  -o $(RESULTS)/2_floorplan.sdc -o $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc

# setup repair on the legal placement, the database that placed timing is judged on
place-repair: place
	$(ORFS) -o $(RESULTS)/1_synth.odb -o $(RESULTS)/1_synth.sdc -o $(RESULTS)/2_floorplan.odb \
	  -o $(RESULTS)/2_floorplan.sdc -o $(RESULTS)/3_3_place_gp.odb -o $(RESULTS)/3_5_place_dp.odb \
	  -o $(RESULTS)/3_place.odb -o $(RESULTS)/3_place.sdc place_repair_timing

check-floorplan:
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(or $(ODB),$(RESULTS)/3_3_place_gp.odb)

ci-flow: global-place
	$(MAKE) --no-print-directory check-floorplan

# verification and continuous integration
SIGNOFF_CONFIG = signoff/aude_pct.toml
PLACED_DB = $(RESULTS)/3_3_place_gp.odb

.PHONY: model-test cases bench early ci

model-test:
	python3 model/selftest.py

cases:
	python3 tests/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

ci: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff_ci
	$(MAKE) --no-print-directory ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)
