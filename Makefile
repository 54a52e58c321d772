FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
# RESULTS may be given on the command line to build the views from another routed database
RESULTS ?= $(CURDIR)/$(BUILD)/results/ihp-sg13g2/aude_pct/base
STAMPS := $(BUILD)/stamps
# the platform's configuration overwrites MATCH_CELL_FOOTPRINT from flow/config.mk, so it is repeated here
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(CURDIR)/$(BUILD) MATCH_CELL_FOOTPRINT=0 $(if $(RTL_FILES),VERILOG_FILES="$(abspath $(wildcard $(RTL_FILES)))")

SYNTH_INPUTS = $(if $(RTL_FILES),$(wildcard $(RTL_FILES)),$(sort $(wildcard rtl/*.sv))) constraints/func.sdc \
  $(STAMPS)/synth-settings.mk
FLOORPLAN_INPUTS = $(STAMPS)/synth.sha256 flow/config.mk constraints/func.sdc flow/floorplan.tcl flow/pins.tcl \
  flow/tracks.tcl flow/fastroute.tcl flow/scan.tcl flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/checks.tcl
GPLACE_INPUTS = $(STAMPS)/floorplan.sha256 flow/config.mk constraints/func.sdc flow/fastroute.tcl \
  flow/global_place.tcl flow/scan_stitch.tcl flow/place.tcl flow/checks.tcl
PLACE_INPUTS = $(STAMPS)/gplace.sha256 flow/detail_place.tcl
CTS_INPUTS = $(STAMPS)/place.sha256 flow/cts_pre.tcl flow/clock_trees.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/capture_hold.tcl constraints/capture.sdc
GRT_INPUTS = $(STAMPS)/cts.sha256 flow/grt_pre.tcl flow/route_layers.tcl
ROUTE_INPUTS = $(STAMPS)/grt.sha256
ECO_INPUTS = $(STAMPS)/route.sha256 flow/extract.tcl flow/eco.tcl flow/route_layers.tcl constraints/func.sdc \
  constraints/shift.sdc constraints/capture.sdc
FINAL_INPUTS = $(STAMPS)/$(if $(filter 1,$(ECO_LAST)),eco_last,eco_again).sha256

# a stage is rebuilt when the hash of its inputs changes or its result is missing; ORFS judges by date, so the
# results of the stages before are passed as old files (-o) once they are up to date by content, and ORFS then
# never goes back to them
define stage
	@mkdir -p $(STAMPS)
	@sha256sum $(2) > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256 && [ -f $(3) ]; then \
	  rm $(STAMPS)/$(1).new; echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  rm -f $(STAMPS)/$(1).sha256 && $(5) && $(ORFS) $(4) $(if $(6),&& $(6)) && mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; \
	fi
endef

KEEP_SYNTH = -o $(RESULTS)/1_synth.odb -o $(RESULTS)/1_synth.sdc
KEEP_FLOORPLAN = $(KEEP_SYNTH) -o $(RESULTS)/2_floorplan.odb -o $(RESULTS)/2_floorplan.sdc
KEEP_GPLACE = $(KEEP_FLOORPLAN) -o $(RESULTS)/3_1_place_gp_skip_io.odb -o $(RESULTS)/3_2_place_iop.odb \
  -o $(RESULTS)/3_3_place_gp.odb
KEEP_PLACE = $(KEEP_GPLACE) -o $(RESULTS)/3_4_place_resized.odb -o $(RESULTS)/3_5_place_dp.odb \
  -o $(RESULTS)/3_place.odb -o $(RESULTS)/3_place.sdc
KEEP_CTS = $(KEEP_PLACE) -o $(RESULTS)/4_1_cts.odb -o $(RESULTS)/4_cts.odb -o $(RESULTS)/4_cts.sdc
KEEP_GRT = $(KEEP_CTS) -o $(RESULTS)/5_1_grt.odb
KEEP_ROUTE = $(KEEP_GRT) -o $(RESULTS)/5_2_route.odb -o $(RESULTS)/5_3_fillcell.odb -o $(RESULTS)/5_route.odb \
  -o $(RESULTS)/5_route.sdc

.PHONY: synth floorplan global-place place cts grt route eco eco-again eco-last final ci-flow check-floorplan

# synthesis reads only the settings above the floorplan section of the configuration
synth:
	@mkdir -p $(STAMPS) && sed '/^# floorplan/,$$d' flow/config.mk > $(STAMPS)/synth-settings.mk
	$(call stage,synth,$(SYNTH_INPUTS),$(RESULTS)/1_synth.odb,synth,$(ORFS) clean_synth)
	@grep -A3 "Chip area" $(BUILD)/reports/ihp-sg13g2/aude_pct/base/synth_stat.txt

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_INPUTS),$(RESULTS)/2_floorplan.odb,$(KEEP_SYNTH) floorplan,$(ORFS) clean_floorplan)

global-place: floorplan
	$(call stage,gplace,$(GPLACE_INPUTS),$(RESULTS)/3_3_place_gp.odb,$(KEEP_FLOORPLAN) $(RESULTS)/3_3_place_gp.odb,$(ORFS) clean_place)

# buffering, legalisation and setup repair on the legal placement, the database that placed timing is judged on
place: global-place
	$(call stage,place,$(PLACE_INPUTS),$(RESULTS)/3_place.odb,$(KEEP_GPLACE) place,rm -f $(RESULTS)/3_4_* $(RESULTS)/3_5_* $(RESULTS)/3_place.*)

# the tree, then hold repair for a capture pulse in a session of its own
cts: place
	$(call stage,cts,$(CTS_INPUTS),$(RESULTS)/4_cts.odb,$(KEEP_PLACE) cts,$(ORFS) clean_cts,RESULTS_DIR=$(RESULTS) openroad -no_init -no_splash -threads 6 -exit flow/capture_hold.tcl > $(BUILD)/capture_hold.log 2>&1)

grt: cts
	$(call stage,grt,$(GRT_INPUTS),$(RESULTS)/5_1_grt.odb,$(KEEP_CTS) $(RESULTS)/5_1_grt.odb,$(ORFS) clean_route)

# the router's result is kept as 5_4_routed.odb, and the ECO below writes 5_route.odb, which the final stage reads;
# detailed routing takes most of the flow's time and runs on more threads than the other stages (pinned here)
ROUTE_THREADS ?= 10
route: grt
	$(call stage,route,$(ROUTE_INPUTS),$(RESULTS)/5_4_routed.odb,$(KEEP_GRT) NUM_CORES=$(ROUTE_THREADS) route,rm -f $(RESULTS)/5_2_* $(RESULTS)/5_3_* $(RESULTS)/5_4_* $(RESULTS)/5_5_* $(RESULTS)/5_6_* $(RESULTS)/5_7_* $(RESULTS)/5_route.*,cp $(RESULTS)/5_route.odb $(RESULTS)/5_4_routed.odb)

# repair on a routed database against its extracted parasitics, then routing of the changed nets (flow/eco.tcl); the
# parasitics come from a session of their own (flow/extract.tcl). Arguments: stamp, inputs, database in, database
# out, settings (kept in the stamp, so that a change of settings redoes the round)
define eco_round
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo "settings: $(5)"; } > $(STAMPS)/$(1).new
	@if cmp -s $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256 && [ -f $(RESULTS)/$(4).odb ]; then \
	  rm $(STAMPS)/$(1).new; echo "$(1): inputs unchanged, $(4).odb kept"; \
	else \
	  rm -f $(STAMPS)/$(1).sha256 $(RESULTS)/$(4)* && \
	  ECO_IN=$(RESULTS)/$(3).odb ECO_SPEF=$(RESULTS)/$(4)_in.spef FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(BUILD)/$(1)_extract.log 2>&1 && \
	  ECO_IN=$(RESULTS)/$(3).odb ECO_SPEF=$(RESULTS)/$(4)_in.spef ECO_OUT=$(RESULTS)/$(4).odb \
	    ECO_THREADS=$(ECO_THREADS) FLOW_HOME=$(FLOW_HOME) $(5) \
	    openroad -no_init -no_splash -exit flow/eco.tcl > $(BUILD)/$(1).log 2>&1 && \
	  mv $(STAMPS)/$(1).new $(STAMPS)/$(1).sha256; \
	fi
endef

ECO_THREADS ?= 8
# ECO_DETOUR scales the estimate of the nets that a round changes; ECO_REPAIR_DESIGN 1 lets repair_design run as well
# (flow/eco.tcl says why both). The first round repairs the router's result with repair_design and the plain
# estimate; the second repairs what is left on a fresh extraction without repair_design, with the changed nets'
# estimate scaled (run r12c: +0.14 ns at the scaled slow corner after its reroute, where r12b's second round, with
# repair_design and the plain estimate, read -0.35 ns at the nominal extraction)
# ECO_LIMIT_MARGIN and ECO_LIMIT_FIX set how the pass at the slew and capacitance limits reads and repairs them, and
# ECO_SIZE_ONLY keeps setup repair to resizing (flow/eco.tcl). The first round keeps run r12c's pass. The second
# reads the limits at a 3% margin and repairs them on the driver's side (run r13b): r12c's pass in both rounds left
# one pin 0.8 fF over its capacitance limit in run r13's full sign-off run. That second round clears every limit but
# costs setup (-0.249 ns at sign-off in r13b, where its own timer read +0.12 ns before the reroute), which the third
# round below wins back (run r13c). runs/r13_clean_rebuild.rst gives all three. Run r13's layout is rebuilt with
# ECO_AGAIN_SETTINGS="ECO_DETOUR=1.6 ECO_REPAIR_DESIGN=0 ECO_LIMIT_MARGIN=0 ECO_LIMIT_FIX=load" ECO_LAST=0
ECO_SETTINGS ?= ECO_DETOUR=1.0 ECO_REPAIR_DESIGN=1 ECO_LIMIT_MARGIN=0 ECO_LIMIT_FIX=load
ECO_AGAIN_SETTINGS ?= ECO_DETOUR=1.6 ECO_REPAIR_DESIGN=0 ECO_LIMIT_MARGIN=0.03 ECO_LIMIT_FIX=driver
eco: route
	$(call eco_round,eco,$(ECO_INPUTS),5_4_routed,5_5_eco,$(ECO_SETTINGS))

# a second round repairs, on a fresh extraction, what the first round's estimates of the nets it changed had missed
# (run r10e: one path estimated at +0.30 ns read -0.63 ns once routed and extracted)
eco-again: eco
	$(call eco_round,eco_again,$(STAMPS)/eco.sha256 $(filter-out $(STAMPS)/%,$(ECO_INPUTS)),5_5_eco,5_6_eco,$(ECO_AGAIN_SETTINGS))
	cp $(RESULTS)/5_6_eco.odb $(RESULTS)/5_route.odb

# ECO_LAST=1 (the default) adds a third round on the second round's database; its settings repair setup by resizing
# alone, so that the round adds no net, and read the limits at a 3% margin and repair them on the driver's side
# (run r13c, on r13b's second round: setup from -0.25 to +0.11 ns at sign-off, by 5 resizes and 40 nets rerouted)
ECO_LAST ?= 1
ECO_LAST_SETTINGS ?= ECO_DETOUR=1.6 ECO_REPAIR_DESIGN=0 ECO_LIMIT_MARGIN=0.03 ECO_LIMIT_FIX=driver ECO_SIZE_ONLY=1
eco-last: eco-again
	$(call eco_round,eco_last,$(STAMPS)/eco_again.sha256 $(filter-out $(STAMPS)/%,$(ECO_INPUTS)),5_6_eco,5_7_eco,$(ECO_LAST_SETTINGS))
	cp $(RESULTS)/5_7_eco.odb $(RESULTS)/5_route.odb

# ECO=1 (the default) runs the ECO rounds before the finish stage; ECO=0 finishes the router's own database
# (5_4_routed.odb) without them
ECO ?= 1
ifeq ($(ECO),0)
final: route
	$(call stage,final,$(STAMPS)/route.sha256,$(RESULTS)/6_final.gds,$(KEEP_ROUTE) finish,$(ORFS) clean_finish && rm -f $(RESULTS)/5_5_eco* $(RESULTS)/5_6_eco* $(RESULTS)/5_7_eco* $(STAMPS)/eco.sha256 $(STAMPS)/eco_again.sha256 $(STAMPS)/eco_last.sha256 && cp $(RESULTS)/5_4_routed.odb $(RESULTS)/5_route.odb)
else
final: $(if $(filter 1,$(ECO_LAST)),eco-last,eco-again)
	$(call stage,final,$(FINAL_INPUTS),$(RESULTS)/6_final.gds,$(KEEP_ROUTE) finish,$(ORFS) clean_finish)
endif

check-floorplan:
	openroad -python -no_init -no_splash -exit scripts/check_floorplan.py $(or $(ODB),$(RESULTS)/3_3_place_gp.odb)

ci-flow: global-place
	$(MAKE) --no-print-directory check-floorplan

# verification and continuous integration
SIGNOFF_CONFIG = signoff/aude_pct.toml
PLACED_DB = $(RESULTS)/3_3_place_gp.odb

.PHONY: model-test cases bench early ci signoff crossings

model-test:
	python3 model/selftest.py

cases:
	python3 tests/gen_cases.py

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)

# the whole sign-off from a clean checkout: release 1.0's layout rebuilt to GDS and checked against run r14's, the ECO
# of release 1.1 on it, every check of signoff run on the ECO's configuration, the project's own checks on the ECO's
# database, its hand-off views, and one summary of their verdicts. The own checks and the views run beside signoff
# run, whose longest check is one single-threaded DRC deck; each step's wall time goes to build/signoff_times.log
SIGNOFF_CORES ?= 12
# more arguments of signoff run; make signoff-release-1.0 SIGNOFF_ARGS=--record writes that run's figures to
# runs/signoff.csv, while a run at the release bars (make signoff) only compares its figures with that file
SIGNOFF_ARGS ?=
# release 1.0's final database as run r14 built it
RELEASE_SHA256 = ba623f39fa4cebc990ba352c04783192323c5a1756d585a6323f490ca330b199
# layout hash of the release 1.1 GDS on which a signoff run with the kit's extra DRC rules passed, and that run.
# scripts/gds_hash.py zeroes the library and cell dates before hashing, since every stream-out writes its own
ECO_GDS_LAYOUT = 9e90dfd915f728fdb9e247d0e6d7b84208139fdce36a258273adf9bac4d09795
ECO_GDS_RUN = r24
ECO_RESULTS = build/eco/layout
ECO_FOUR_STATE = --rtl $(ECO_SRC)/rtl --start-pos 0x00200000

.PHONY: release-check signoff-release-1.0

release-check: final
	@date -u +"%F %T release 1.0 rebuilt" >> build/signoff_times.log
	@echo "$(RELEASE_SHA256)  $(RESULTS)/6_final.odb" | sha256sum --check --quiet \
	  && echo "release-check: 6_final.odb equals run r14's ($(RELEASE_SHA256))"

# Wall time: release 1.0's flow is about 3 hours and fixed by its release; the ECO's synthesis needs only release
# 1.0's synthesis, so it runs beside the rest of that flow, and the cone comparison (about 8 minutes) follows the
# flow, since it reads the cells of release 1.0's final database; the ECO's layout steps (about 120 minutes) run on
# ECO_LAYOUT_THREADS. Sign-off is one signoff run at the release bars, which at this
# size runs the kit's main DRC rules and leaves out the extra ones (about 110 minutes of DRC, two decks on one core
# each), and which compares its figures with the committed runs/signoff.csv. Beside it run the cone check of the
# final netlist, the own checks, the views with the pin table, the crossing report, the layout picture and the
# antenna ratios of the GDS with the metal inside the SRAMs (make eco-antenna, over half an hour). One
# signoff run at a time: each holds 11 to 12 GB in its own process, and two at once ran the 48 GB out
# (runs/r17_eco.rst)
signoff:
	@mkdir -p build && date -u +"%F %T start" > build/signoff_times.log
	$(MAKE) --no-print-directory synth
	{ $(MAKE) --no-print-directory release-check > build/release_check.log 2>&1; echo $$? > build/release_check.status; } & \
	 { $(MAKE) --no-print-directory eco-synth > build/eco_synth.log 2>&1; echo $$? > build/eco_synth.status; \
	   date -u +"%F %T eco synthesis done" >> build/signoff_times.log; } ; wait
	@tail -n 2 build/release_check.log
	@[ "$$(cat build/release_check.status)" = 0 ] && [ "$$(cat build/eco_synth.status)" = 0 ]
	$(MAKE) --no-print-directory eco-cones > build/eco_cones.log 2>&1 || { tail -n 4 build/eco_cones.log; exit 1; }
	@date -u +"%F %T eco cones done" >> build/signoff_times.log && tail -n 4 build/eco_cones.log
	$(MAKE) --no-print-directory eco-layout
	@date -u +"%F %T eco done, signoff start" >> build/signoff_times.log
	-{ signoff run -j $(SIGNOFF_CORES) --release $(SIGNOFF_ARGS) $(ECO_CONFIG) > build/signoff_run.log 2>&1; \
	   date -u +"%F %T signoff run done" >> build/signoff_times.log; } & \
	 { $(MAKE) --no-print-directory eco-check > build/eco_check.log 2>&1; \
	   date -u +"%F %T eco cone check done" >> build/signoff_times.log; \
	   FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb FOUR_STATE_ARGS="$(ECO_FOUR_STATE)" \
	     scripts/own_checks.sh $(ECO_RESULTS) > build/own_checks.log 2>&1; \
	   date -u +"%F %T own checks done" >> build/signoff_times.log; \
	   $(MAKE) --no-print-directory eco-views > build/views.log 2>&1; \
	   date -u +"%F %T views done" >> build/signoff_times.log; \
	   $(MAKE) --no-print-directory eco-crossings > build/crossings.log 2>&1 && \
	   $(MAKE) --no-print-directory eco-picture > build/picture.log 2>&1; echo $$? > build/reports.status; \
	   date -u +"%F %T crossing report and picture done" >> build/signoff_times.log; } & \
	 { $(MAKE) --no-print-directory eco-antenna > build/antenna.log 2>&1; echo $$? > build/antenna.status; \
	   date -u +"%F %T antenna ratios of the GDS done" >> build/signoff_times.log; } ; wait
	@echo "sign-off at the release bars: $$(tail -n 1 build/signoff_run.log)"
	@echo "ECO cone check: $$(tail -n 1 build/eco_check.log)"
	@cat build/own_checks.log
	@echo "hand-off views: $$(grep '^views:' build/views.log | tail -n 1)"
	@echo "crossing report and layout picture: exit $$(cat build/reports.status)"
	@echo "antenna ratios of the GDS: $$(grep '^antenna_gds:' build/antenna.log | tail -n 1)"
	@[ "$$(python3 scripts/gds_hash.py $(ECO_RESULTS)/6_final.gds | cut -d ' ' -f 1)" = "$(ECO_GDS_LAYOUT)" ] \
	  && echo "kit's extra DRC rules: passed on this layout in run $(ECO_GDS_RUN) (6_final.gds equal but for its dates)" \
	  || echo "kit's extra DRC rules: not run on this 6_final.gds (last passed in run $(ECO_GDS_RUN))"
	@tail -n 1 build/signoff_run.log | grep -q "SIGNOFF PASS" && tail -n 1 build/eco_check.log | grep -q "PASS" \
	  && tail -n 1 build/own_checks.log | grep -q "PASS" && grep -q "^views: PASS" build/views.log \
	  && [ "$$(cat build/reports.status)" = 0 ] && [ "$$(cat build/antenna.status)" = 0 ]

# release 1.0's own sign-off, as run r14 ran it on its rebuilt database
signoff-release-1.0: final
	@date -u +"%F %T signoff start" > build/signoff_times.log
	-{ signoff run -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) $(SIGNOFF_CONFIG) > build/signoff_run.log 2>&1; \
	   date -u +"%F %T signoff run done" >> build/signoff_times.log; } & \
	 { scripts/own_checks.sh $(RESULTS) > build/own_checks.log 2>&1; \
	   date -u +"%F %T own checks done" >> build/signoff_times.log; \
	   $(MAKE) --no-print-directory views > build/views.log 2>&1; \
	   date -u +"%F %T views done" >> build/signoff_times.log; } ; wait
	@echo "sign-off: $$(tail -n 1 build/signoff_run.log)"
	@cat build/own_checks.log
	@echo "hand-off views: $$(tail -n 1 build/views.log)"
	@tail -n 1 build/signoff_run.log | grep -q "SIGNOFF PASS" && tail -n 1 build/own_checks.log | grep -q "PASS" \
	  && tail -n 1 build/views.log | grep -q "PASS"

# clock-domain crossing report of the final database, on its slow-corner parasitics (flow/extract.tcl); the
# extraction runs in a session of its own because extract_parasitics drops the router's patches
CROSSINGS ?= build/crossings
CROSSINGS_LABEL ?= $(RESULTS)
# release 1.1's report is runs/crossings_eco.rst (make eco-crossings), beside release 1.0's
CROSSINGS_REPORT ?= runs/crossings.rst
crossings:
	@mkdir -p $(CROSSINGS)
	ECO_IN=$(RESULTS)/6_final.odb ECO_SPEF=$(CROSSINGS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads 1 -exit flow/extract.tcl > $(CROSSINGS)/extract.log 2>&1
	python3 scripts/crossings.py --odb $(RESULTS)/6_final.odb --spef $(CROSSINGS)/6_final_slow.spef \
	  --out $(CROSSINGS) --report $(CROSSINGS_REPORT) --label "$(CROSSINGS_LABEL)"

# release 1.1's crossing report, views and pin table, from the ECO's final database
# the generated reports name the database and the commit that built it
ECO_LABEL ?= release 1.1's ECO database ($(ECO_RESULTS)) built at commit $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)
.PHONY: eco-crossings eco-views
eco-crossings:
	$(MAKE) --no-print-directory crossings RESULTS=$(CURDIR)/$(ECO_RESULTS) CROSSINGS=build/eco/crossings \
	  CROSSINGS_REPORT=runs/crossings_eco.rst CROSSINGS_LABEL="$(ECO_LABEL)"
eco-views:
	$(MAKE) --no-print-directory views RESULTS=$(CURDIR)/$(ECO_RESULTS)
	$(MAKE) --no-print-directory pin-table RESULTS=$(CURDIR)/$(ECO_RESULTS) PIN_TABLE_LABEL="$(ECO_LABEL)"

# release 1.1's patched RTL and bench run after release 1.0's checks, on the copies that eco-src makes
ci: model-test antenna-selftest
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_ci
	$(MAKE) --no-print-directory ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB)
	$(MAKE) --no-print-directory eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench --out build/signoff_ci_eco

# hand-off views
# built from the routed database alone, so that RESULTS can name any finished run; each OpenROAD session loads one
# timing corner and runs on two threads, and the slow corner reads the maximum-RC parasitics and the fast corner
# the minimum, as sign-off does
VIEWS = build/views
VIEW_MODES = func shift
VIEW_CORNERS = slow_1p08V_125C fast_1p32V_m40C
VIEW_INPUTS = $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
OPENROAD = openroad -no_init -no_splash -threads 2 -exit

.PHONY: views check-liberty check-lef check-sdc pin-table

# the pin table of the integration notes (doc/pin_table.rst, generated and committed) from the built LEF
PIN_TABLE_LABEL ?= $(RESULTS)
pin-table:
	python3 scripts/pin_table.py $(VIEWS)/aude_pct.lef doc/pin_table.rst --label "$(PIN_TABLE_LABEL)"

views:
	@for input in $(VIEW_INPUTS); do test -f $$input || { echo "views: $$input not found"; exit 1; }; done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/work
	cp $(RESULTS)/6_final.gds $(VIEWS)/aude_pct.gds
	ECO_IN=$(RESULTS)/6_final.odb ECO_SPEF=$(CURDIR)/$(VIEWS)/aude_pct.spef FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) flow/extract.tcl > $(VIEWS)/work/extract.log 2>&1
	VIEW_ODB=$(RESULTS)/6_final.odb VIEW_DIR=$(VIEWS) $(OPENROAD) flow/netlist.tcl > $(VIEWS)/work/netlist.log 2>&1
	openroad -python -no_init -no_splash -exit scripts/write_lef.py $(RESULTS)/6_final.odb $(VIEWS)/aude_pct.lef \
	  > $(VIEWS)/work/lef.log 2>&1
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_ODB=$(RESULTS)/6_final.odb \
	    VIEW_SPEF=$(VIEWS)/aude_pct_$${corner%%_*}.spef VIEW_DIR=$(VIEWS) FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) flow/views.tcl > $(VIEWS)/work/$${mode}_$$corner.log 2>&1 || exit 1; \
	done; done
	$(MAKE) -k --no-print-directory check-liberty check-lef check-sdc
	@echo "views: PASS, $(VIEWS) from $(RESULTS)"

# each model against OpenSTA's figures on the routed database, at its mode and corner
check-liberty:
	@mkdir -p $(VIEWS)/check
	@failed=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS)/check/$${mode}_$$corner; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DIR=$(VIEWS)/check CHECK_ODB=$(RESULTS)/6_final.odb \
	    CHECK_SPEF=$(VIEWS)/aude_pct_$${corner%%_*}.spef FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) scripts/check_liberty.tcl > $$log.block.log 2>&1; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DIR=$(VIEWS)/check CHECK_LIBERTY=$(VIEWS)/aude_pct_$${mode}_$$corner.lib \
	    sta -no_init -no_splash -exit scripts/check_liberty.tcl > $$log.log 2>&1; \
	  cat $$log.log; \
	  tail -n 1 $$log.log | grep -q "^PASS" || failed=1; \
	done; done; \
	exit $$failed

# each SDC file against the mode's constraints, at the pins of every budget from the mean arrival
check-sdc:
	@mkdir -p $(VIEWS)/check
	@failed=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  log=$(VIEWS)/check/$${mode}_$${corner}_sdc; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DIR=$(VIEWS)/check CHECK_ODB=$(RESULTS)/6_final.odb \
	    CHECK_SPEF=$(VIEWS)/aude_pct_$${corner%%_*}.spef FLOW_HOME=$(FLOW_HOME) \
	    $(OPENROAD) scripts/check_sdc.tcl > $$log.block.log 2>&1; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DIR=$(VIEWS)/check CHECK_ODB=$(RESULTS)/6_final.odb \
	    CHECK_SPEF=$(VIEWS)/aude_pct_$${corner%%_*}.spef CHECK_SDC=$(VIEWS)/aude_pct_$${mode}_$$corner.sdc \
	    FLOW_HOME=$(FLOW_HOME) $(OPENROAD) scripts/check_sdc.tcl > $$log.log 2>&1; \
	  grep "^check_sdc: .* counts from" $$log.block.log; \
	  grep -E "^(  miss: |PASS sdc |FAIL sdc )" $$log.log; \
	  tail -n 1 $$log.log | grep -q "^PASS sdc " || { failed=1; \
	    grep -q "^FAIL sdc " $$log.log || echo "FAIL sdc $$mode $$corner: no verdict, see $$log.block.log and $$log.log"; }; \
	done; done; \
	exit $$failed

check-lef:
	@mkdir -p $(VIEWS)/check
	@FLOW_HOME=$(FLOW_HOME) openroad -python -no_init -no_splash -exit scripts/check_lef.py $(VIEWS)/aude_pct.lef \
	  $(RESULTS)/6_final.odb $(VIEWS)/aude_pct.gds > $(VIEWS)/check/lef.log 2>&1; \
	grep -E "^(PASS|FAIL)" $(VIEWS)/check/lef.log; tail -n 1 $(VIEWS)/check/lef.log | grep -q "^PASS lef check"

# release 1.1: the ECO's sources are release 1.0's RTL, bench and cases with the patches of eco/ applied to a copy
# under build/eco/src; ECO_RTL=0 leaves the RTL patch out, so that the patched bench runs on release 1.0's RTL
ECO_SRC = build/eco/src
ECO_RTL ?= 1
ECO_CONFIG = signoff/aude_pct_eco.toml

.PHONY: eco-src

# the copy is replaced only when its content changes, because make signoff runs sign-off on it beside targets that
# make it again
eco-src:
	rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	$(if $(filter 1,$(ECO_RTL)),patch -s -p1 -d $(ECO_SRC).new < eco/rtl.patch)
	patch -s -p1 -d $(ECO_SRC).new < eco/tb.patch
	if diff -r -q $(ECO_SRC).new $(ECO_SRC) > /dev/null 2>&1; then rm -rf $(ECO_SRC).new; \
	  else rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); fi
	@echo "eco-src: $(ECO_SRC) with $(if $(filter 1,$(ECO_RTL)),the RTL patch and ,release 1.0's RTL and )the bench patch"

# every output of the main bench's twelve runs at every core and ring edge, on the patched RTL and on one mutant of
# it (a patch on build/eco/src, MUTANT); it stands in for sign-off's proof where that proof stays undecided
MUTANT ?= tests/mutants/track_gate_open.patch
.PHONY: mutant-outputs
mutant-outputs: eco-src
	python3 scripts/mutant_outputs.py $(MUTANT)

# release 1.1 layout
# the patched RTL goes through the release's own synthesis into build/eco/flow; the cones that the patch changes
# are copied into release 1.0's final database in stages under build/eco/layout, each a database of its own that a
# change of its inputs' content redoes: the patch and placement, the reroute of the changed nets, the release's ECO
# rounds and the finish. ECO_START names another routed database of the release (its 5_4_routed.odb, say) for a
# trial run
ECO_FLOW = build/eco/flow
ECO_LAYOUT = build/eco/layout
ECO_STAMPS = $(ECO_LAYOUT)/stamps
RELEASE_RESULTS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/aude_pct/base
ECO_START ?= $(RELEASE_RESULTS)/6_final.odb
ECO_SYNTH = $(ECO_FLOW)/results/ihp-sg13g2/aude_pct/base/1_2_yosys.v
ECO_SYNTH_RTL ?= $(ECO_SRC)/rtl/*.sv
# threads of every ECO step, pinned so that a run repeats exactly, and kept in each step's stamp; the ECO runs alone
# in make signoff, and 12 threads leave three cores to the rest of the machine
ECO_LAYOUT_THREADS ?= 12
ECO_OPENROAD = openroad -no_init -no_splash -threads $(ECO_LAYOUT_THREADS) -exit

# a step is redone when the hash of its inputs or its settings changes or its result is missing; each step's wall
# time goes to $(ECO_LAYOUT)/times.log. Arguments: stamp, inputs, result, command, settings
define eco_step
	@mkdir -p $(ECO_STAMPS)
	@{ sha256sum $(2); echo "settings: $(5)"; } > $(ECO_STAMPS)/$(1).new
	@if cmp -s $(ECO_STAMPS)/$(1).new $(ECO_STAMPS)/$(1).sha256 && [ -f $(3) ]; then \
	  rm $(ECO_STAMPS)/$(1).new; echo "$(1): inputs unchanged, $(notdir $(3)) kept"; \
	else \
	  rm -f $(ECO_STAMPS)/$(1).sha256 && start=$$(date +%s) && $(4) && \
	  echo "$$(date -u '+%F %T') $(1): $$(( $$(date +%s) - start )) s" | tee -a $(ECO_LAYOUT)/times.log && \
	  mv $(ECO_STAMPS)/$(1).new $(ECO_STAMPS)/$(1).sha256; \
	fi
endef

.PHONY: eco-synth eco-cones eco-patch eco-route eco-setup eco-diodes eco-rounds eco-finish eco-check eco-layout

# the patched sources are copied afresh each time (eco-src), so that a clean checkout has them before synthesis
eco-synth: eco-src
	$(MAKE) --no-print-directory synth BUILD=$(ECO_FLOW) RTL_FILES='$(ECO_SYNTH_RTL)' NUM_CORES=$(ECO_LAYOUT_THREADS)

# registers whose cones the patch changes, new registers, and the patch of new cones (scripts/eco_cones.py); a net
# of a new cone that a gate of the start database computes already is taken from that gate, if the gate's net comes
# near the registers that the net serves (--released, --centres)
eco-cones: eco-synth eco-released
	@mkdir -p $(ECO_LAYOUT)/cones
	$(call eco_step,cones,$(RELEASE_RESULTS)/1_2_yosys.v $(ECO_SYNTH) $(ECO_RELEASED) $(ECO_CENTRES) scripts/eco_cones.py,$(ECO_LAYOUT)/eco.patch,\
	  TMPDIR=/tmp python3 scripts/eco_cones.py $(RELEASE_RESULTS)/1_2_yosys.v $(ECO_SYNTH) --patch $(ECO_LAYOUT)/eco.patch \
	    --released $(ECO_RELEASED) --centres $(ECO_CENTRES) --report $(ECO_LAYOUT)/cones.txt --work $(ECO_LAYOUT)/cones > $(ECO_LAYOUT)/cones.log 2>&1)
	@grep "^eco_cones\|^changed endpoints by" $(ECO_LAYOUT)/cones.txt

# the new cones, registers, scan and clock connections into a copy of the start database, placed with every
# released cell locked
eco-patch: eco-cones
	$(call eco_step,patch,$(ECO_STAMPS)/cones.sha256 $(ECO_START) $(dir $(ECO_START))scan_chains.txt flow/eco_patch.tcl,\
	  $(ECO_LAYOUT)/eco_1_patched.odb,\
	  ECO_IN=$(ECO_START) ECO_PATCH=$(ECO_LAYOUT)/eco.patch ECO_CHAINS_IN=$(dir $(ECO_START))scan_chains.txt \
	    ECO_CHAINS_OUT=$(ECO_LAYOUT)/scan_chains.txt ECO_NETS=$(ECO_LAYOUT)/eco_1_nets.txt \
	    ECO_OUT=$(ECO_LAYOUT)/eco_1_patched.odb ECO_THREADS=$(ECO_LAYOUT_THREADS) \
	    $(ECO_OPENROAD) flow/eco_patch.tcl > $(ECO_LAYOUT)/eco_1_patched.log 2>&1,threads $(ECO_LAYOUT_THREADS))
	@grep "^eco_patch: figures" $(ECO_LAYOUT)/eco_1_patched.log

# the changed nets routed again around the kept wires of every other net
eco-route: eco-patch
	$(call eco_step,route,$(ECO_STAMPS)/patch.sha256 flow/eco_route.tcl flow/route_layers.tcl,\
	  $(ECO_LAYOUT)/eco_2_routed.odb,\
	  ECO_IN=$(ECO_LAYOUT)/eco_1_patched.odb ECO_NETS=$(ECO_LAYOUT)/eco_1_nets.txt \
	    ECO_OUT=$(ECO_LAYOUT)/eco_2_routed.odb ECO_THREADS=$(ECO_LAYOUT_THREADS) \
	    $(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_LAYOUT)/eco_2_routed.log 2>&1,threads $(ECO_LAYOUT_THREADS))
	@grep "^eco_route: .* nets rerouted" $(ECO_LAYOUT)/eco_2_routed.log

# the release's three ECO rounds with its own settings, on extracted parasitics (eco_round above)
ECO_ROUNDS = eco-round1 eco-round2 eco-round3
$(ECO_ROUNDS): RESULTS = $(CURDIR)/$(ECO_LAYOUT)
$(ECO_ROUNDS): BUILD = $(ECO_LAYOUT)
$(ECO_ROUNDS): STAMPS = $(CURDIR)/$(ECO_STAMPS)
$(ECO_ROUNDS): ECO_THREADS = $(ECO_LAYOUT_THREADS)
.PHONY: $(ECO_ROUNDS)

# a round's wall time is logged when it ran
define eco_timed_round
	@date +%s > $(ECO_STAMPS)/$(1).start
	$(call eco_round,$(1),$(2),$(3),$(4),$(5))
	@if [ $(ECO_STAMPS)/$(1).sha256 -nt $(ECO_STAMPS)/$(1).start ]; then \
	  echo "$$(date -u '+%F %T') $(1): $$(( $$(date +%s) - $$(cat $(ECO_STAMPS)/$(1).start) )) s" | tee -a $(ECO_LAYOUT)/times.log; fi
	@grep -E "^eco: (routed|after routing, corner extraction)" -A 3 $(ECO_LAYOUT)/$(1).log | grep -E "^eco:|^worst slack|^tns" || true
endef

# every round keeps each cell of release 1.0's final database in its place (ECO_KEEP_CELLS, flow/eco.tcl), since the
# ECO's sign-off holds the released placement: in run r15, whose rounds legalised resized cells afresh, four released
# cells ended up to 2.9 um from their places. The ECO's own cells stay free: a trial of run r16 that held them too
# read -1.22 ns after its first round. The threads go into the settings, and so into the stamp
ECO_RELEASED = $(ECO_LAYOUT)/released_cells.txt
ECO_CENTRES = $(ECO_LAYOUT)/released_centres.txt
ECO_LAYOUT_KEEP = ECO_KEEP_CELLS=$(CURDIR)/$(ECO_RELEASED) ECO_THREADS=$(ECO_LAYOUT_THREADS)
.PHONY: eco-released
eco-released:
	@mkdir -p $(ECO_LAYOUT)
	$(call eco_step,released,$(ECO_START) scripts/cell_names.py,$(ECO_RELEASED),\
	  openroad -python -no_init -no_splash -threads 1 -exit scripts/cell_names.py $(ECO_START) $(ECO_RELEASED) \
	    $(ECO_CENTRES) > $(ECO_LAYOUT)/released_cells.log 2>&1)
# the first round leaves repair_design out and repairs the pins over their limits on the driver's side: the start
# database carries release 1.0's antenna diodes, which repair_design counts as fanout (flow/eco.tcl), and in run r16
# it split the released net of wire38989 (5 loads and 5 diodes) behind a new sg13g2_buf_4, whose 0.39 to 0.49 ns
# sat on both paths that missed setup at sign-off (-0.120 ns); release 1.0's own rounds keep ECO_SETTINGS
ECO_LAYOUT_SETTINGS ?= ECO_DETOUR=1.0 ECO_REPAIR_DESIGN=0 ECO_LIMIT_MARGIN=0 ECO_LIMIT_FIX=driver
eco-round1: eco-route eco-released
	$(call eco_timed_round,round1,$(ECO_STAMPS)/route.sha256 $(ECO_RELEASED) $(filter-out $(STAMPS)/%,$(ECO_INPUTS)),eco_2_routed,eco_3_round1,$(ECO_LAYOUT_SETTINGS) $(ECO_LAYOUT_KEEP))

# the second round takes the release's settings: its repair_timing once stopped with signal 11 in a buffer removal
# (rsz::Resizer::stitchTrees), which ECO_KEEP_CELLS leaves out. Resizing alone, as run r15 had it after that crash,
# is not enough once released cells keep their places: in a trial of this run, half of the released cells had no free
# site to their right, nine resizes no longer fitted and went back, and the second round read -0.65 ns once rerouted
ECO_LAYOUT_AGAIN_SETTINGS ?= $(ECO_AGAIN_SETTINGS)
eco-round2: eco-round1
	$(call eco_timed_round,round2,$(ECO_STAMPS)/round1.sha256 $(ECO_RELEASED) $(filter-out $(STAMPS)/%,$(ECO_INPUTS)),eco_3_round1,eco_4_round2,$(ECO_LAYOUT_AGAIN_SETTINGS) $(ECO_LAYOUT_KEEP))

# the last round starts from paths that miss setup by less than ECO_SETUP_MARGIN on the second round's extracted
# parasitics: the ECO's own buffers on a path that misses come out again, a released driver that slews over
# ECO_SETUP_SLEW drives its long net through a new buffer beside it (flow/eco_setup.tcl), and the nets they change are
# routed afresh
ECO_SETUP_SETTINGS = ECO_SETUP_MARGIN=0.1 ECO_SETUP_SLEW=1.0
eco-setup: eco-round2
	$(call eco_step,setup,$(ECO_STAMPS)/round2.sha256 $(ECO_RELEASED) flow/eco_setup.tcl flow/eco_route.tcl flow/route_layers.tcl constraints/func.sdc,\
	  $(ECO_LAYOUT)/eco_4_setup.odb,\
	  ECO_IN=$(ECO_LAYOUT)/eco_4_round2.odb ECO_SPEF=$(ECO_LAYOUT)/eco_4_round2_slow.spef ECO_KEEP_CELLS=$(ECO_RELEASED) \
	    ECO_NETS=$(ECO_LAYOUT)/eco_4_setup_nets.txt ECO_OUT=$(ECO_LAYOUT)/eco_4_setup_placed.odb \
	    ECO_THREADS=$(ECO_LAYOUT_THREADS) FLOW_HOME=$(FLOW_HOME) $(ECO_SETUP_SETTINGS) \
	    $(ECO_OPENROAD) flow/eco_setup.tcl > $(ECO_LAYOUT)/eco_4_setup_placed.log 2>&1 && \
	  if [ -s $(ECO_LAYOUT)/eco_4_setup_nets.txt ]; then \
	    ECO_IN=$(ECO_LAYOUT)/eco_4_setup_placed.odb ECO_NETS=$(ECO_LAYOUT)/eco_4_setup_nets.txt \
	      ECO_OUT=$(ECO_LAYOUT)/eco_4_setup.odb ECO_THREADS=$(ECO_LAYOUT_THREADS) \
	      $(ECO_OPENROAD) flow/eco_route.tcl > $(ECO_LAYOUT)/eco_4_setup.log 2>&1; \
	  else cp $(ECO_LAYOUT)/eco_4_round2.odb $(ECO_LAYOUT)/eco_4_setup.odb; fi,threads $(ECO_LAYOUT_THREADS) $(ECO_SETUP_SETTINGS))
	@grep "^eco_setup:" $(ECO_LAYOUT)/eco_4_setup_placed.log

eco-round3: eco-setup
	$(call eco_timed_round,round3,$(ECO_STAMPS)/setup.sha256 $(ECO_RELEASED) $(filter-out $(STAMPS)/%,$(ECO_INPUTS)),eco_4_setup,eco_5_round3,$(ECO_LAST_SETTINGS) $(ECO_LAYOUT_KEEP))

# the rounds and the setup step put some nets of the patch's antenna diodes behind new buffers and leave the diodes
# in place; flow/eco_diodes.tcl puts every patch diode that no longer lies within ECO_DIODE_REACH um of an SRAM pin or
# of a gate that an SRAM output drives, on its net, beside such a pin that has no diode within that reach, removes the
# rest, routes their nets again and runs the router's antenna repair, as every round does. The reach is 80 um: the
# rows stop about 21 um short of an SRAM and fill up at its pins, and the patch's legalisation put diodes up to 65 um
# from the SRAM pin that they protect, while every diode that a round had stranded lay more than 230 um from any such
# pin of its net (run r23's last round)
ECO_DIODE_SETTINGS = ECO_DIODE_REACH=80
eco-diodes: eco-round3
	$(call eco_step,diodes,$(ECO_STAMPS)/round3.sha256 flow/eco_diodes.tcl flow/route_layers.tcl,\
	  $(ECO_LAYOUT)/eco_6_diodes.odb,\
	  ECO_IN=$(ECO_LAYOUT)/eco_5_round3.odb ECO_OUT=$(ECO_LAYOUT)/eco_6_diodes.odb ECO_THREADS=$(ECO_LAYOUT_THREADS) \
	    $(ECO_DIODE_SETTINGS) $(ECO_OPENROAD) flow/eco_diodes.tcl > $(ECO_LAYOUT)/eco_6_diodes.log 2>&1,\
	  threads $(ECO_LAYOUT_THREADS) $(ECO_DIODE_SETTINGS))
	@grep "^eco_diodes: [0-9]" $(ECO_LAYOUT)/eco_6_diodes.log

eco-rounds: eco-diodes

# the finish of the release (the flow's final report, netlist, parasitics and GDS) on the diode step's database,
# with the release's own constraints; the floorplan database is the release's, for the floorplan check
ECO_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk MATCH_CELL_FOOTPRINT=0 \
  WORK_HOME=$(CURDIR)/$(ECO_LAYOUT)/work RESULTS_DIR=$(CURDIR)/$(ECO_LAYOUT) LOG_DIR=$(CURDIR)/$(ECO_LAYOUT)/logs \
  REPORTS_DIR=$(CURDIR)/$(ECO_LAYOUT)/reports OBJECTS_DIR=$(CURDIR)/$(ECO_LAYOUT)/objects NUM_CORES=$(ECO_LAYOUT_THREADS)
eco-finish: eco-rounds
	$(call eco_step,finish,$(ECO_STAMPS)/diodes.sha256 $(RELEASE_RESULTS)/5_route.sdc,$(ECO_LAYOUT)/6_final.gds,\
	  rm -f $(ECO_LAYOUT)/6_* && cp $(ECO_LAYOUT)/eco_6_diodes.odb $(ECO_LAYOUT)/5_route.odb && \
	  cp $(RELEASE_RESULTS)/5_route.sdc $(ECO_LAYOUT)/5_route.sdc && \
	  cp $(RELEASE_RESULTS)/2_floorplan.odb $(RELEASE_RESULTS)/clock_period.txt $(ECO_LAYOUT)/ && \
	  $(ECO_ORFS) do-finish do-gds > $(ECO_LAYOUT)/finish.log 2>&1,threads $(ECO_LAYOUT_THREADS))

# the final netlist against the patched synthesis on every functional endpoint (random vectors and ABC's cec), a
# quick look ahead of sign-off's equivalence check
eco-check: eco-finish
	@mkdir -p $(ECO_LAYOUT)/check
	TMPDIR=/tmp python3 scripts/eco_cones.py $(ECO_SYNTH) $(ECO_LAYOUT)/6_final.v --check --work $(ECO_LAYOUT)/check \
	  > $(ECO_LAYOUT)/check.log 2>&1; status=$$?; tail -n 1 $(ECO_LAYOUT)/check.log; exit $$status

# antenna ratios of the GDS with the metal and gates inside the SRAMs, each diode or driver counted only from the
# metal that joins it (scripts/antenna_gds.py, a run-time copy of the kit's antenna deck); sign-off's antenna check
# reads the routed database, where an SRAM is its abstract. make antenna reads release 1.0's GDS, make eco-antenna
# release 1.1's, and make antenna-selftest draws three gates on which the check must flag two
ANTENNA_THREADS ?= 4
.PHONY: antenna eco-antenna antenna-selftest
antenna:
	python3 scripts/antenna_gds.py $(RESULTS)/6_final.gds --odb $(RESULTS)/6_final.odb --work $(or $(ANTENNA_WORK),build/antenna) \
	  --threads $(ANTENNA_THREADS)
eco-antenna:
	$(MAKE) --no-print-directory antenna RESULTS=$(CURDIR)/$(ECO_RESULTS) ANTENNA_WORK=build/eco/antenna
antenna-selftest:
	python3 scripts/antenna_gds.py --selftest --work build/antenna_selftest

# the ECO's figures against the start database
eco-layout: eco-finish
	openroad -python -no_init -no_splash -threads 1 -exit scripts/eco_figures.py $(ECO_START) $(ECO_LAYOUT)/6_final.odb \
	  $(ECO_LAYOUT)/added_cells.txt > $(ECO_LAYOUT)/figures.txt 2>&1
	@grep "^eco figures" $(ECO_LAYOUT)/figures.txt
	@cat $(ECO_LAYOUT)/times.log

# the layout picture of the ECO's database, its added cells marked in red (runs/routed_eco.png, committed)
.PHONY: eco-picture
eco-picture:
	openroad -python -no_init -no_splash -threads 1 -exit scripts/layout_picture.py $(ECO_LAYOUT)/6_final.odb \
	  runs/routed_eco.png 900 - $(ECO_LAYOUT)/added_cells.txt
