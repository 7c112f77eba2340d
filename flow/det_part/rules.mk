# det_part flow: ORFS synthesis, then the project's own stages

PART := build/det_part
PART_ORFS := $(PROJECT_ROOT)/$(PART)/orfs
PART_ORFS_RESULTS := $(PART_ORFS)/results/asap7/det_part/base

# RTL as listed in the design file; a trial may pass its own list
PART_VERILOG ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/det_part.json'))['files']))")
PART_SDC := flow/constraints/det_part.sdc flow/constraints/common.tcl flow/constraints/derates.tcl
PART_VIEW_SDC := flow/constraints/det_part_views.sdc flow/constraints/derates.tcl

# The platform sets DONT_USE_CELLS itself, so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Top-level parameters for a synthesis trial in a folder of its own, for example
#   make build/det_part_hidden3/1_synth.v PART=build/det_part_hidden3 PART_PARAMS="HIDDEN 3"
PART_PARAMS ?=

# A stage's settings files, where its script is shared with the top, go to it in SETTINGS
PART_STAGE = mkdir -p $(PART)/logs && LEVEL=det_part BUILD_DIR=$(PART) SETTINGS="$(PART_SETTINGS_$(1))" $(3) \
  /usr/bin/time -f "$(1): %e s, %M KB" $(OPENROAD) -log $(PART)/logs/$(1).log flow/scripts/$(2)

PART_STAMPS := $(PART)/stamps

# Files that every stage sources with the shared procedures, and with them those that open a
# database for timing
PART_PROCS := flow/scripts/procs.tcl flow/det_part/level.tcl
PART_OPEN := $(PART_PROCS) flow/scripts/read_constraints.tcl $(PART_SDC)

$(PART_STAMPS)/%: content-check
	$(write_stamp)

.PHONY: det_part-synth det_part-floorplan det_part-tap det_part-pdn det_part-scan det_part-place \
  det_part-global-place det_part-scan-chains det_part-repair det_part-legalize det_part-check det_part-early \
  det_part-cts det_part-clock-tree det_part-repair-timing det_part-clock-report \
  det_part-global-route det_part-fill det_part-detail-route det_part-hold-eco det_part-final det_part-gds det_part-views \
  det_part-check-scan det_part-ci det_part-image det_part-clean

# Synthesis; the SDC is read from the floorplan on, since ABC takes its period from config.mk
det_part-synth: $(PART)/1_synth.v

STAMP_SETTINGS_1_synth = $(PART_DONT_USE) $(PART_PARAMS)
$(PART_STAMPS)/1_synth: flow/det_part/config.mk $(PART_VERILOG)
# The netlist leaves out the source attributes, which hold the checkout's path, so that every clone
# gives the same file
$(PART)/1_synth.v: $(PART_STAMPS)/1_synth
	rm -rf $(PART_ORFS)
	mkdir -p $(PART)
	/usr/bin/time -f "1_synth: %e s, %M KB" $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/det_part/config.mk \
	  WORK_HOME=$(PART_ORFS) NUM_CORES=$(THREADS) \
	  DONT_USE_CELLS="$(PART_DONT_USE)" \
	  DET_PART_VERILOG="$(abspath $(PART_VERILOG))" \
	  VERILOG_TOP_PARAMS="$(PART_PARAMS)" \
	  $(PART_ORFS_RESULTS)/1_2_yosys.v
	cp $(PART_ORFS)/reports/asap7/det_part/base/synth_stat.txt $(PART)/1_synth_stat.txt
	sed -E '/^\s*\(\* src = "[^"]*" \*\)\s*$$/d' $(PART_ORFS_RESULTS)/1_2_yosys.v > $@

# Floorplan: outline, SRAMs and pins, taps, power grid, scan flops
det_part-floorplan: $(PART)/2_floorplan.odb
det_part-tap: $(PART)/2_2_tap.odb
det_part-pdn: $(PART)/2_3_pdn.odb
det_part-scan: $(PART)/2_4_scan.odb

PART_SETTINGS_2_1_floorplan := flow/det_part/settings.tcl
$(PART_STAMPS)/2_1_floorplan: $(PART)/1_synth.v flow/scripts/floorplan.tcl $(PART_OPEN) flow/det_part/floorplan.tcl \
  $(PART_SETTINGS_2_1_floorplan)
$(PART)/2_1_floorplan.odb: $(PART_STAMPS)/2_1_floorplan
	$(call PART_STAGE,2_1_floorplan,floorplan.tcl)

PART_SETTINGS_2_2_tap := flow/det_part/settings.tcl
$(PART_STAMPS)/2_2_tap: $(PART)/2_1_floorplan.odb flow/scripts/tap.tcl $(PART_PROCS) $(PART_SETTINGS_2_2_tap)
$(PART)/2_2_tap.odb: $(PART_STAMPS)/2_2_tap
	$(call PART_STAGE,2_2_tap,tap.tcl)

$(PART_STAMPS)/2_3_pdn: $(PART)/2_2_tap.odb flow/scripts/pdn.tcl $(PART_PROCS) flow/det_part/pdn.tcl flow/det_part/settings.tcl
$(PART)/2_3_pdn.odb: $(PART_STAMPS)/2_3_pdn
	$(call PART_STAGE,2_3_pdn,pdn.tcl)

$(PART_STAMPS)/2_4_scan: $(PART)/2_3_pdn.odb flow/scripts/scan.tcl $(PART_PROCS) flow/det_part/settings.tcl
$(PART)/2_4_scan.odb: $(PART_STAMPS)/2_4_scan
	$(call PART_STAGE,2_4_scan,scan.tcl)

$(PART_STAMPS)/2_floorplan: $(PART)/2_4_scan.odb
$(PART)/2_floorplan.odb: $(PART_STAMPS)/2_floorplan
	cp $(PART)/2_4_scan.odb $@

# Placement: timing-driven global placement, scan chains by location, repair at the slow corner, legalization
det_part-place: $(PART)/3_place.odb
det_part-global-place: $(PART)/3_1_global_place.odb
det_part-scan-chains: $(PART)/3_2_scan_chains.odb
det_part-repair: $(PART)/3_3_repair.odb
det_part-legalize: $(PART)/3_4_legalize.odb

$(PART_STAMPS)/3_1_global_place: $(PART)/2_floorplan.odb flow/scripts/global_place.tcl $(PART_OPEN) \
  flow/det_part/settings.tcl flow/det_part/place.tcl
$(PART)/3_1_global_place.odb: $(PART_STAMPS)/3_1_global_place
	$(call PART_STAGE,3_1_global_place,global_place.tcl)

# The chain order goes to scan_chains.txt for the shift simulation
$(PART_STAMPS)/3_2_scan_chains: $(PART)/3_1_global_place.odb flow/scripts/scan_chains.tcl $(PART_PROCS) flow/det_part/settings.tcl
$(PART)/3_2_scan_chains.odb: $(PART_STAMPS)/3_2_scan_chains
	$(call PART_STAGE,3_2_scan_chains,scan_chains.tcl)

$(PART_STAMPS)/3_3_repair: $(PART)/3_2_scan_chains.odb flow/scripts/repair.tcl $(PART_OPEN) flow/det_part/settings.tcl \
  flow/det_part/place.tcl
$(PART)/3_3_repair.odb: $(PART_STAMPS)/3_3_repair
	$(call PART_STAGE,3_3_repair,repair.tcl)

$(PART_STAMPS)/3_4_legalize: $(PART)/3_3_repair.odb flow/scripts/legalize.tcl $(PART_OPEN) flow/det_part/settings.tcl
$(PART)/3_4_legalize.odb: $(PART_STAMPS)/3_4_legalize
	$(call PART_STAGE,3_4_legalize,legalize.tcl)

$(PART_STAMPS)/3_place: $(PART)/3_4_legalize.odb flow/scripts/check_floorplan.tcl $(PART_PROCS) flow/det_part/settings.tcl
$(PART)/3_place.odb: $(PART_STAMPS)/3_place
	LEVEL=det_part CHECK_DB=$(PART)/3_4_legalize.odb $(OPENROAD) -log $(PART)/logs/3_check.log flow/scripts/check_floorplan.tcl
	cp $(PART)/3_4_legalize.odb $@

# Clock tree: the registers' tree with the SRAMs hung on it ahead of their registers and the scan
# chains stitched again by leaf net, which rewrites scan_chains.txt, then setup repair at the slow
# corner and hold repair at the fast corner against the constraints read again
det_part-cts: $(PART)/4_cts.odb
det_part-clock-tree: $(PART)/4_1_clock_tree.odb
det_part-repair-timing: $(PART)/4_2_repair_timing.odb

$(PART_STAMPS)/4_1_clock_tree: $(PART)/3_place.odb flow/scripts/clock_tree.tcl flow/scripts/scan_chains_by_leaf.tcl \
  $(PART_OPEN) flow/det_part/settings.tcl flow/det_part/cts.tcl flow/det_part/place.tcl
$(PART)/4_1_clock_tree.odb: $(PART_STAMPS)/4_1_clock_tree
	$(call PART_STAGE,4_1_clock_tree,clock_tree.tcl)

PART_SETTINGS_4_2_repair_timing := flow/det_part/settings.tcl flow/det_part/place.tcl flow/det_part/cts.tcl
$(PART_STAMPS)/4_2_repair_timing: $(PART)/4_1_clock_tree.odb flow/scripts/repair_timing.tcl $(PART_OPEN) \
  $(PART_SETTINGS_4_2_repair_timing)
$(PART)/4_2_repair_timing.odb: $(PART_STAMPS)/4_2_repair_timing
	$(call PART_STAGE,4_2_repair_timing,repair_timing.tcl)

$(PART_STAMPS)/4_cts: $(PART)/4_2_repair_timing.odb
$(PART)/4_cts.odb: $(PART_STAMPS)/4_cts
	cp $(PART)/4_2_repair_timing.odb $@

# Clock arrivals, skew and slew at both corners, one session a corner; CLOCK_STAGE picks the database
CLOCK_STAGE ?= 4_cts
det_part-clock-report: $(PART)/$(CLOCK_STAGE).odb
	for corner in slow fast; do \
	  LEVEL=det_part CORNER=$$corner CLOCK_DB=$< $(if $(filter 6_final,$(CLOCK_STAGE)),SPEF=$(PART)/6_final.spef) \
	    $(OPENROAD) -log $(PART)/logs/clock_$(CLOCK_STAGE)_$$corner.log flow/scripts/clock_report.tcl || exit 1; \
	done

# Routing on M2 to M6: global route, fill, detailed route
det_part-global-route: $(PART)/5_1_global_route.odb
det_part-fill: $(PART)/5_2_fill.odb
det_part-detail-route: $(PART)/5_3_detail_route.odb

PART_SETTINGS_5_1_global_route := flow/det_part/settings.tcl flow/det_part/place.tcl flow/det_part/cts.tcl flow/det_part/route.tcl
$(PART_STAMPS)/5_1_global_route: $(PART)/4_cts.odb flow/scripts/global_route.tcl $(PART_OPEN) $(PART_SETTINGS_5_1_global_route)
$(PART)/5_1_global_route.odb: $(PART_STAMPS)/5_1_global_route
	$(call PART_STAGE,5_1_global_route,global_route.tcl)

PART_SETTINGS_5_2_fill := flow/det_part/settings.tcl flow/det_part/fill.tcl
$(PART_STAMPS)/5_2_fill: $(PART)/5_1_global_route.odb flow/scripts/fill.tcl $(PART_PROCS) $(PART_SETTINGS_5_2_fill)
$(PART)/5_2_fill.odb: $(PART_STAMPS)/5_2_fill
	$(call PART_STAGE,5_2_fill,fill.tcl)

PART_SETTINGS_5_3_detail_route := flow/det_part/settings.tcl
$(PART_STAMPS)/5_3_detail_route: $(PART)/5_2_fill.odb flow/scripts/detail_route.tcl $(PART_PROCS) $(PART_SETTINGS_5_3_detail_route)
# Detailed routing is most of the partition's run time, and in make signoff it runs alone, so it gets
# more threads
PART_ROUTE_THREADS = 14
STAMP_SETTINGS_5_3_detail_route = threads $(PART_ROUTE_THREADS)
$(PART)/5_3_detail_route.odb: private THREADS = $(PART_ROUTE_THREADS)
$(PART)/5_3_detail_route.odb: $(PART_STAMPS)/5_3_detail_route
	$(call PART_STAGE,5_3_detail_route,detail_route.tcl)

# Hold repair against extracted parasitics by threshold swaps, which need no new routes
det_part-hold-eco: $(PART)/5_4_hold_eco.odb

PART_SETTINGS_5_4_hold_eco := flow/det_part/settings.tcl flow/det_part/eco.tcl
$(PART_STAMPS)/5_4_hold_eco: $(PART)/5_3_detail_route.odb flow/scripts/extract.tcl flow/scripts/hold_eco.tcl $(PART_OPEN) \
  $(PART_SETTINGS_5_4_hold_eco)
$(PART)/5_4_hold_eco.odb: $(PART_STAMPS)/5_4_hold_eco
	$(call PART_STAGE,5_4_extract,extract.tcl,EXTRACT_STAGE=5_3_detail_route)
	$(call PART_STAGE,5_4_hold_eco,hold_eco.tcl)

# Final database, DEF, netlist, parasitics and timing at both corners, then the GDS
det_part-final: $(PART)/6_final.odb
det_part-gds: $(PART)/6_final.gds

PART_SETTINGS_6_final := flow/det_part/settings.tcl flow/det_part/fill.tcl
$(PART_STAMPS)/6_final: $(PART)/5_4_hold_eco.odb flow/scripts/final.tcl flow/scripts/check_floorplan.tcl $(PART_OPEN) \
  $(PART_SETTINGS_6_final)
$(PART)/6_final.odb: $(PART_STAMPS)/6_final
	$(call PART_STAGE,6_final,final.tcl)
	LEVEL=det_part CHECK_DB=$@ $(OPENROAD) -log $(PART)/logs/6_check.log flow/scripts/check_floorplan.tcl || (rm -f $@; exit 1)

PART_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram7_128x64.lef $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
PART_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The SRAMs have no layout in the kit, so their cells stay empty, as the platform allows
$(PART_STAMPS)/6_final.gds: $(PART)/6_final.odb
$(PART)/6_final.gds: $(PART_STAMPS)/6_final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(PART)/klayout.lyt --lef-files $(PART_LEFS) --reference-dir $(PART)
	GDS_ALLOW_EMPTY='fakeram.*' /usr/bin/time -f "6_final.gds: %e s, %M KB" klayout -zz -rd design_name=det_part \
	  -rd in_def=$(PART)/6_final.def -rd in_files="$(PART_CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(PART)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(PART)/logs/6_gds.log 2>&1 || (tail $(PART)/logs/6_gds.log; rm -f $@; exit 1)
	tail -n 3 $(PART)/logs/6_gds.log

# Views for the top: the abstract, and one Liberty model a corner, each in an openroad session of its own
det_part-views: $(PART)/views/det_part.lef $(PART)/views/det_part_slow.lib $(PART)/views/det_part_fast.lib \
  $(PART)/views/det_part_typical.lib

$(PART_STAMPS)/views_lef: $(PART)/6_final.odb flow/scripts/write_abstract.tcl
$(PART)/views/det_part.lef: $(PART_STAMPS)/views_lef
	mkdir -p $(PART)/views
	$(call PART_STAGE,views_lef,write_abstract.tcl)

$(PART_STAMPS)/views_slow $(PART_STAMPS)/views_fast $(PART_STAMPS)/views_typical: $(PART)/6_final.odb flow/scripts/write_views.tcl \
  $(PART_PROCS) $(PART_VIEW_SDC)
$(PART)/views/det_part_%.lib: $(PART_STAMPS)/views_%
	mkdir -p $(PART)/views
	$(call PART_STAGE,views_$*,write_views.tcl,CORNER=$*)

# Floorplan and scan targets on the placed partition
det_part-check: $(PART)/3_place.odb
	LEVEL=det_part CHECK_DB=$< $(OPENROAD) flow/scripts/check_floorplan.tcl

# Scan chains of the final database against the order that the shift simulation reads
det_part-check-scan: $(PART)/6_final.odb
	LEVEL=det_part BUILD_DIR=$(PART) CHECK_DB=$< $(OPENROAD) flow/scripts/check_scan_chains.tcl

# Constraints and taps before routing
det_part-early: $(PART)/3_place.odb
	signoff run -j $(THREADS) signoff/det_part.toml --early $(PART)/3_place.odb --out build/signoff_part_early

# What CI runs on the partition: synthesis, placement, the floorplan check and the early sign-off
det_part-ci: det_part-check det_part-early
CI_TARGETS += det_part-ci

# Layout pictures of the placed and the routed partition
det_part-image: $(PART)/3_place.png $(PART)/6_final.png

$(PART_STAMPS)/image_3_place: $(PART)/3_place.odb flow/scripts/save_image.tcl flow/det_part/settings.tcl
$(PART_STAMPS)/image_6_final: $(PART)/6_final.odb flow/scripts/save_image.tcl flow/det_part/settings.tcl
$(PART)/%.png: $(PART_STAMPS)/image_%
	LEVEL=det_part BUILD_DIR=$(PART) IMAGE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/scripts/save_image.tcl
	@echo "Layout picture: $@"

det_part-clean:
	rm -rf $(PART)
