# stages after placement

STITCH_SETTINGS := SCAN_CORE_CHAINS SCAN_CORE_STRIP SCAN_LANE_STRIP SIGNAL_LAYERS
SPARE_SETTINGS := SPARE_PITCH SPARE_REACH SPARE_SAMPLE
CTS_SETTINGS := CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_CLUSTER_SIZE CTS_MACRO_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BUF_LIST CTS_ROOT_BUF \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN CTS_REPAIR_PASSES NUM_CORES
GRT_SETTINGS := ROUTE_LAYER_ADJUSTMENTS GRT_REPAIR_MARGIN ANTENNA_CELL ANTENNA_ITERATIONS ANTENNA_RATIO_MARGIN FILL_CELLS \
  DECAP_CELLS DECAP_TARGET_PF DECAP_RESERVE DECAP_NEAR DECAP_FIRST_SHARE DECAP_BIN \
  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN NUM_CORES
ROUTE_SETTINGS := ROUTE_END_ITERATION ANTENNA_CELL ANTENNA_ITERATIONS NUM_CORES
REPAIR_SETTINGS := ROUTE_LAYER_ADJUSTMENTS ROUTE_REPAIR_MARGIN ROUTE_REPAIR_SETUP_MARGIN ROUTE_REPAIR_HOLD_MARGIN ROUTE_LEAF_WINDOW \
  DECAP_CELLS DECAP_YIELD \
  FILL_CELLS ROUTE_END_ITERATION ANTENNA_CELL ANTENNA_ITERATIONS NUM_CORES
ECO_SETTINGS := ECO_MARGIN ECO_SETUP_MARGIN DECAP_CELLS DECAP_YIELD ROUTE_LAYER_ADJUSTMENTS FILL_CELLS ROUTE_END_ITERATION ANTENNA_CELL ANTENNA_ITERATIONS NUM_CORES
FINISH_SETTINGS := SRAM_NAME

$(eval $(call stage_key,stitch,flow/stitch.tcl $(COMMON) $(CONSTRAINTS),$(STITCH_SETTINGS),place))
$(eval $(call stage_key,spares,flow/spares.tcl flow/rows.tcl $(COMMON),$(SPARE_SETTINGS),stitch))
$(eval $(call stage_key,cts,flow/cts.tcl flow/clock_tree.tcl $(COMMON) $(CONSTRAINTS),$(CTS_SETTINGS),spares))
$(eval $(call stage_key,grt,flow/global_route.tcl flow/decap.tcl flow/rows.tcl $(DECAP_TABLE) $(COMMON) $(CONSTRAINTS),$(GRT_SETTINGS),cts))
$(eval $(call stage_key,route,flow/route.tcl flow/reroute.tcl $(COMMON),$(ROUTE_SETTINGS),grt))
$(eval $(call stage_key,extract,flow/extract.tcl $(COMMON),,route))
$(eval $(call stage_key,repair,flow/route_repair.tcl flow/reroute.tcl flow/room.tcl flow/clock_tree.tcl flow/corner_report.tcl $(COMMON) $(CONSTRAINTS),$(REPAIR_SETTINGS),extract))
$(eval $(call stage_key,extract_repair,flow/extract.tcl $(COMMON),ECO_MARGIN,repair))
$(eval $(call stage_key,eco,flow/eco.tcl flow/reroute.tcl flow/room.tcl flow/corner_report.tcl $(COMMON) $(CONSTRAINTS),$(ECO_SETTINGS),extract_repair))
$(eval $(call stage_key,finish,flow/finish.tcl $(COMMON),$(FINISH_SETTINGS),eco))

.PHONY: stitch spares cts grt route extract repair extract-repair eco finish gds layout-image backend signoff-full

stitch: $(RESULTS)/6_stitch.odb
$(RESULTS)/6_stitch.odb: $(STAMPS)/stitch.key | $(RESULTS)/5_place.odb
	$(OPENROAD) flow/stitch.tcl 2>&1 | tee $(LOGS)/6_stitch.log

# spare cells, after the chains are stitched so that they stay off them
spares: $(RESULTS)/6_spares.odb
$(RESULTS)/6_spares.odb: $(STAMPS)/spares.key | $(RESULTS)/6_stitch.odb
	$(OPENROAD) flow/spares.tcl 2>&1 | tee $(LOGS)/6_spares.log

cts: $(RESULTS)/7_cts.odb
$(RESULTS)/7_cts.odb: $(STAMPS)/cts.key | $(RESULTS)/6_spares.odb
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/7_cts.log

grt: $(RESULTS)/8_1_grt.odb
$(RESULTS)/8_1_grt.odb: $(STAMPS)/grt.key | $(RESULTS)/7_cts.odb
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/8_1_grt.log

route: $(RESULTS)/8_route.odb
$(RESULTS)/8_route.odb: $(STAMPS)/route.key | $(RESULTS)/8_1_grt.odb
	$(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/8_route.log

# extracted parasitics of the routed design, for the repair after routing
extract: $(RESULTS)/8_route_slow.spef
$(RESULTS)/8_route_slow.spef: $(STAMPS)/extract.key | $(RESULTS)/8_route.odb
	EXTRACT_STAGE=8_route $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_2_extract.log

repair: $(RESULTS)/8_2_repair.odb
$(RESULTS)/8_2_repair.odb: $(STAMPS)/repair.key | $(RESULTS)/8_route_slow.spef
	$(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(LOGS)/8_2_repair.log

# ECO on the repaired database, from its own extraction
extract-repair: $(RESULTS)/8_2_repair_slow.spef
$(RESULTS)/8_2_repair_slow.spef: $(STAMPS)/extract_repair.key | $(RESULTS)/8_2_repair.odb
	EXTRACT_STAGE=8_2_repair EXTRACT_MARGIN=$(ECO_MARGIN) $(OPENROAD) flow/extract.tcl 2>&1 | tee $(LOGS)/8_3_extract.log

eco: $(RESULTS)/8_3_eco.odb
$(RESULTS)/8_3_eco.odb: $(STAMPS)/eco.key | $(RESULTS)/8_2_repair_slow.spef
	$(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/8_3_eco.log

finish: $(RESULTS)/final.odb
$(RESULTS)/final.odb: $(STAMPS)/finish.key | $(RESULTS)/8_3_eco.odb
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/9_finish.log

# stream out
# The .lyt names its LEF files relative to the DEF's folder, so it is
# written into the results folder beside final.def. Streamed from another
# folder, the GDS loses its vias with a warning only.
KLAYOUT_TECH := $(RESULTS)/klayout.lyt
STREAM_GDS := $(FLOW_HOME)/platforms/$(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

gds: $(RESULTS)/final.gds
$(RESULTS)/final.gds: $(RESULTS)/final.odb
	cp $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_tech.lef $(RESULTS)/klayout_tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.lyt \
	  --output $(KLAYOUT_TECH) \
	  --lef-files $(RESULTS)/klayout_tech.lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef $(ADDITIONAL_LEFS) \
	  --reference-dir $(RESULTS) \
	  --map-files $(FLOW_HOME)/platforms/$(PLATFORM)/sg13g2.map
	GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' klayout -zz \
	  -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(RESULTS)/final.def \
	  -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= \
	  -rd out_file=$(RESULTS)/final_stream.gds \
	  -rd tech_file=$(KLAYOUT_TECH) \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/9_gds.log
	mv $(RESULTS)/final_stream.gds $@

# picture of the routed layout
# The decap cells and spare clusters are marked from the final database.
layout-image: $(REPORTS)/layout.png
$(REPORTS)/layout.png: $(RESULTS)/final.gds flow/layout_image.py scripts/layout_boxes.tcl
	PICTURE_DB=$(RESULTS)/final.odb PICTURE_BOXES=$(REPORTS)/layout_marks.txt openroad -no_init -exit scripts/layout_boxes.tcl > $(LOGS)/layout_marks.log 2>&1
	klayout -zz -rd gds=$(RESULTS)/final.gds -rd marks=$(REPORTS)/layout_marks.txt -rd image=$@ -rd width=800 -r flow/layout_image.py

backend: gds layout-image

# full sign-off of the routed block
signoff-full: $(RESULTS)/final.gds $(RELEASE_1_0_ODB)
	signoff run signoff/marialite_ts.toml --out build/signoff/full -j $(NUM_CORES)

# make signoff, one command from a clean checkout: the flow to GDS, release 1.0's
# database for the frozen comparison (make -j2 builds both side by side),
# the hand-off views, sign-off, the own checks on the final database with
# their bad cases, the strict antenna deck, and a row of the run table. Every step runs, and the
# target fails if any of them failed. SIGNOFF_RECORD=1 renews runs/signoff.csv.
RUN ?= run-$(shell git rev-parse --short HEAD)
SIGNOFF_OUT := build/signoff/full
# The clock and Gray reports read sign-off's extraction of the same database.
SIGNOFF_CHECKS := CHECK_SPEF_SLOW=$(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef CHECK_SPEF_FAST=$(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
signoff: gds layout-image views $(RELEASE_1_0_ODB)
	@status=0; \
	signoff run signoff/marialite_ts.toml --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(if $(SIGNOFF_RECORD),--record) \
	  2>&1 | tee build/signoff_full.log || status=1; \
	$(MAKE) --no-print-directory checks $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-cases $(SIGNOFF_CHECKS) || status=1; \
	$(MAKE) --no-print-directory check-views check-views-cases || status=1; \
	$(MAKE) --no-print-directory antenna-strict antenna-strict-case || status=1; \
	$(MAKE) --no-print-directory model-check bench-probes bench-probes-cases bench-witness bench-witness-cases || status=1; \
	$(MAKE) --no-print-directory decap-cap-check decap-cap-cases || status=1; \
	python3 scripts/run_table.py add --run $(RUN) --report $(SIGNOFF_OUT)/report.json --grt-log $(LOGS)/8_1_grt.log || status=1; \
	tail -1 build/signoff_full.log; \
	exit $$status

.PHONY: signoff

# strict antenna deck
# The kit's deck counts a diode that only a higher metal joins, so it
# passes most nets that cross the block's edge. Its run-time copy counts a
# diode on a layer only where the layers up to it reach the diode, and
# holds every gate to the limit without one. A ratio up to ANTENNA_ALLOWANCE
# percent over the deck's limit (220 on metal) may stand.
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_BUILD := $(BUILD)/antenna
ANTENNA_DECK := $(ANTENNA_BUILD)/antenna_strict.drc
ANTENNA_ALLOWANCE := 10
ANTENNA_THREADS ?= $(NUM_CORES)

# $(call antenna_deck,gds,top cell,report)
define antenna_deck
klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(1)) -rd topcell=$(2) \
  -rd report=$(abspath $(3)) -rd threads=$(ANTENNA_THREADS)
endef



.PHONY: antenna-strict antenna-strict-case

$(ANTENNA_DECK): $(ANTENNA_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $< > $@.tmp
	@for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '"; do \
	  if [ "$$(grep -cF "$$pattern" $@.tmp)" -ne 1 ]; then echo "$< no longer matches the strict edit at '$$pattern'"; exit 1; fi; \
	done
	mv $@.tmp $@

antenna-strict: $(RESULTS)/final.gds $(ANTENNA_DECK)
	rm -f $(ANTENNA_BUILD)/antenna.lyrdb
	$(call antenna_deck,$<,$(DESIGN_NAME),$(ANTENNA_BUILD)/antenna.lyrdb) > $(ANTENNA_BUILD)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_BUILD)/antenna.log; echo "the strict antenna deck failed"; exit 1; }
	$(PYTHON_EXE) scripts/antenna_summary.py $(ANTENNA_BUILD)/antenna.lyrdb $(DESIGN_NAME) $(ANTENNA_ALLOWANCE) \
	  | tee $(ANTENNA_BUILD)/antenna_summary.txt

# A gate under a large Metal1 plate must fail, with its ratio.
antenna-strict-case: $(ANTENNA_DECK)
	@mkdir -p $(ANTENNA_BUILD)/case
	$(PYTHON_EXE) scripts/antenna_case.py $(ANTENNA_BUILD)/case/antenna_case.gds
	rm -f $(ANTENNA_BUILD)/case/antenna.lyrdb
	$(call antenna_deck,$(ANTENNA_BUILD)/case/antenna_case.gds,antenna_case,$(ANTENNA_BUILD)/case/antenna.lyrdb) \
	  > $(ANTENNA_BUILD)/case/antenna.log 2>&1 || { tail -20 $(ANTENNA_BUILD)/case/antenna.log; echo "the strict antenna deck failed"; exit 1; }
	@if $(PYTHON_EXE) scripts/antenna_summary.py $(ANTENNA_BUILD)/case/antenna.lyrdb antenna_case $(ANTENNA_ALLOWANCE) \
	    > $(ANTENNA_BUILD)/case/summary.txt 2>&1; then \
	  cat $(ANTENNA_BUILD)/case/summary.txt; echo "the case passed but must fail"; exit 1; \
	fi
	@grep -q "^Ant.b_Metal1: ratio 500.0.*over the allowance" $(ANTENNA_BUILD)/case/summary.txt \
	  && grep -q "^STRICT ANTENNA FAIL: 1 of 1 violations" $(ANTENNA_BUILD)/case/summary.txt \
	  || { cat $(ANTENNA_BUILD)/case/summary.txt; echo "the case did not fail with its ratio of 500"; exit 1; }
	@cat $(ANTENNA_BUILD)/case/summary.txt
