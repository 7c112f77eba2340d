# det_part flow: ORFS synthesis, then the project's own stages

PART := build/det_part
PART_ORFS := $(PROJECT_ROOT)/$(PART)/orfs
PART_ORFS_RESULTS := $(PART_ORFS)/results/asap7/det_part/base

# RTL as listed in the design file; a trial may pass its own list
PART_VERILOG ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/det_part.json'))['files']))")
PART_SDC := flow/constraints/det_part.sdc flow/constraints/common.tcl

# The platform sets DONT_USE_CELLS itself, so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin.
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Top-level parameters for a synthesis trial in a folder of its own, for example
#   make build/det_part_hidden3/1_synth.v PART=build/det_part_hidden3 PART_PARAMS="HIDDEN 3"
PART_PARAMS ?=

PART_STAGE = mkdir -p $(PART)/logs && LEVEL=det_part BUILD_DIR=$(PART) \
  /usr/bin/time -f "$(1): %e s, %M KB" $(OPENROAD) -log $(PART)/logs/$(1).log flow/scripts/$(2)

.PHONY: det_part-synth det_part-floorplan det_part-tap det_part-pdn det_part-scan det_part-place \
  det_part-global-place det_part-repair det_part-legalize det_part-check det_part-early det_part-ci det_part-image det_part-clean

# Synthesis; the SDC is read from the floorplan on, since ABC takes its period from config.mk
det_part-synth: $(PART)/1_synth.v

$(PART)/1_synth.v: flow/det_part/config.mk $(PART_VERILOG)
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
	cp $(PART_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan: outline, SRAMs and pins, taps, power grid, scan flops
det_part-floorplan: $(PART)/2_floorplan.odb
det_part-tap: $(PART)/2_2_tap.odb
det_part-pdn: $(PART)/2_3_pdn.odb
det_part-scan: $(PART)/2_4_scan.odb

$(PART)/2_1_floorplan.odb: $(PART)/1_synth.v flow/scripts/floorplan.tcl flow/scripts/read_libraries.tcl flow/scripts/read_constraints.tcl \
  flow/det_part/floorplan.tcl flow/det_part/settings.tcl $(PART_SDC)
	$(call PART_STAGE,2_1_floorplan,floorplan.tcl)

$(PART)/2_2_tap.odb: $(PART)/2_1_floorplan.odb flow/scripts/tap.tcl
	$(call PART_STAGE,2_2_tap,tap.tcl)

$(PART)/2_3_pdn.odb: $(PART)/2_2_tap.odb flow/scripts/pdn.tcl flow/scripts/check_supplies.tcl flow/det_part/pdn.tcl
	$(call PART_STAGE,2_3_pdn,pdn.tcl)

$(PART)/2_4_scan.odb: $(PART)/2_3_pdn.odb flow/scripts/scan.tcl flow/scripts/check_supplies.tcl
	$(call PART_STAGE,2_4_scan,scan.tcl)

$(PART)/2_floorplan.odb: $(PART)/2_4_scan.odb
	cp $< $@

# Placement: timing-driven global placement, repair at the slow corner, legalization
det_part-place: $(PART)/3_place.odb
det_part-global-place: $(PART)/3_1_global_place.odb
det_part-repair: $(PART)/3_2_repair.odb
det_part-legalize: $(PART)/3_3_legalize.odb

$(PART)/3_1_global_place.odb: $(PART)/2_floorplan.odb flow/scripts/global_place.tcl flow/scripts/read_libraries.tcl \
  flow/scripts/read_constraints.tcl flow/det_part/place.tcl $(PART_SDC)
	$(call PART_STAGE,3_1_global_place,global_place.tcl)

$(PART)/3_2_repair.odb: $(PART)/3_1_global_place.odb flow/scripts/repair.tcl flow/det_part/place.tcl
	$(call PART_STAGE,3_2_repair,repair.tcl)

$(PART)/3_3_legalize.odb: $(PART)/3_2_repair.odb flow/scripts/legalize.tcl
	$(call PART_STAGE,3_3_legalize,legalize.tcl)

$(PART)/3_place.odb: $(PART)/3_3_legalize.odb flow/scripts/check_floorplan.tcl flow/det_part/settings.tcl
	LEVEL=det_part CHECK_DB=$< $(OPENROAD) -log $(PART)/logs/3_check.log flow/scripts/check_floorplan.tcl
	cp $< $@

# Floorplan and scan targets on the placed partition
det_part-check: $(PART)/3_place.odb
	LEVEL=det_part CHECK_DB=$< $(OPENROAD) flow/scripts/check_floorplan.tcl

# Constraints and taps before routing
det_part-early: $(PART)/3_place.odb
	signoff run -j $(THREADS) signoff/det_part.toml --early $(PART)/3_place.odb --out build/signoff_part_early

# What CI runs on the partition: synthesis, placement, the floorplan check and the early sign-off
det_part-ci: det_part-check det_part-early
CI_TARGETS += det_part-ci

# Layout picture of the placed partition
det_part-image: $(PART)/3_place.png

$(PART)/3_place.png: $(PART)/3_place.odb flow/scripts/save_image.tcl
	LEVEL=det_part BUILD_DIR=$(PART) QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/scripts/save_image.tcl
	@echo "Layout picture: $@"

det_part-clean:
	rm -rf $(PART)
