# carpinus_det flow: ORFS synthesis, then the top's own stages

TOP := build/carpinus_det
TOP_ORFS := $(PROJECT_ROOT)/$(TOP)/orfs
TOP_ORFS_RESULTS := $(TOP_ORFS)/results/asap7/carpinus_det/base
TOP_THREADS ?= 4

# RTL as listed in the design file; the partitions inside it are black boxes
TOP_VERILOG ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/carpinus_det.json'))['files']))")
TOP_SDC := flow/constraints/carpinus_det.sdc

# The platform sets DONT_USE_CELLS itself, so the list goes on ORFS's command line.
# DFFHQx4 has no scan twin.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Partition views: an abstract of its floorplan until the partition writes its own
DET_PART_FLOORPLAN ?= build/det_part/2_floorplan.odb
DET_PART_LEF ?= $(PROJECT_ROOT)/$(TOP)/abstract/det_part.lef
DET_PART_LIB_SLOW ?=

# Kit views at the slow corner, in the flavours that synthesis uses
TOP_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TOP_SLOW_LIBS := $(foreach vt,R L,$(TOP_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(TOP_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz $(TOP_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(DET_PART_LIB_SLOW)
TOP_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(DET_PART_LEF)

TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_STAGE = mkdir -p $(TOP)/logs && TOP_SCRIPTS=flow/carpinus_det TOP_SDC=$(TOP_SDC) TOP_SLOW_LIBS="$(TOP_SLOW_LIBS)" \
  TOP_LEFS="$(TOP_LEFS)" TOP_IN=$(2) TOP_OUT=$(3) TOP_BUMPS=$(TOP)/bumps.tsv TOP_SOURCES=$(TOP)/power_sources.toml \
  /usr/bin/time -f "$(1): %e s, %M KB" $(TOP_OPENROAD) -log $(TOP)/logs/$(1).log flow/carpinus_det/$(1).tcl

# Floorplan and scan check of a top database
TOP_CHECK = TOP_SCRIPTS=flow/carpinus_det TOP_IN=$(1) TOP_BUMPS=$(TOP)/bumps.tsv \
  $(TOP_OPENROAD) -log $(TOP)/logs/check_$(notdir $(basename $(1))).log flow/carpinus_det/check_floorplan.tcl

.PHONY: carpinus_det-abstract carpinus_det-synth carpinus_det-floorplan carpinus_det-taps carpinus_det-power \
  carpinus_det-place carpinus_det-check carpinus_det-early carpinus_det-ci carpinus_det-image carpinus_det-clean

# Partition abstract from its floorplan. The floorplan is the partition flow's own product, so it is
# read as it stands and never rebuilt from here; carpinus_det-abstract takes a newer one.
carpinus_det-abstract:
	rm -f $(TOP)/abstract/det_part.lef
	$(MAKE) $(TOP)/abstract/det_part.lef

# A checkout without the partition floorplan builds it first.
$(TOP)/abstract/det_part.lef: flow/carpinus_det/abstract.tcl
	test -f $(DET_PART_FLOORPLAN) || $(MAKE) det_part-floorplan
	mkdir -p $(dir $@)
	$(call TOP_STAGE,abstract,$(DET_PART_FLOORPLAN),$@)

# Synthesis
carpinus_det-synth: $(TOP)/1_synth.v

$(TOP)/1_synth.v: flow/carpinus_det/config.mk flow/carpinus_det/canonicalize.tcl $(TOP_VERILOG) $(TOP_SDC) $(TOP)/abstract/det_part.lef
	rm -rf $(TOP_ORFS)
	mkdir -p $(TOP)
	/usr/bin/time -f "1_synth: %e s, %M KB" $(MAKE) -C $(FLOW_HOME) \
	  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/carpinus_det/config.mk \
	  WORK_HOME=$(TOP_ORFS) NUM_CORES=$(TOP_THREADS) \
	  DONT_USE_CELLS="$(TOP_DONT_USE)" \
	  CARPINUS_DET_VERILOG="$(abspath $(TOP_VERILOG))" \
	  DET_PART_LEF="$(DET_PART_LEF)" DET_PART_LIB_SLOW="$(DET_PART_LIB_SLOW)" \
	  $(TOP_ORFS_RESULTS)/1_2_yosys.v
	cp $(TOP_ORFS)/reports/asap7/carpinus_det/base/synth_stat.txt $(TOP)/1_synth_stat.txt
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan: outline, partitions, rows and pins, then taps and the power grid with its bumps
carpinus_det-floorplan: $(TOP)/2_3_power.odb

$(TOP)/2_1_floorplan.odb: $(TOP)/1_synth.v flow/carpinus_det/floorplan.tcl flow/carpinus_det/settings.tcl $(TOP_SDC)
	$(call TOP_STAGE,floorplan,$<,$@)

carpinus_det-taps: $(TOP)/2_2_taps.odb

$(TOP)/2_2_taps.odb: $(TOP)/2_1_floorplan.odb flow/carpinus_det/taps.tcl flow/carpinus_det/open.tcl
	$(call TOP_STAGE,taps,$<,$@)

carpinus_det-power: $(TOP)/2_3_power.odb

$(TOP)/2_3_power.odb: $(TOP)/2_2_taps.odb flow/carpinus_det/power.tcl flow/carpinus_det/settings.tcl flow/carpinus_det/open.tcl
	$(call TOP_STAGE,power,$<,$@)

# Placement in the strips and the west block, and repair at the slow corner
carpinus_det-place: $(TOP)/3_place.odb

$(TOP)/3_place.odb: $(TOP)/2_3_power.odb flow/carpinus_det/place.tcl flow/carpinus_det/staging.tcl flow/carpinus_det/open.tcl $(TOP_SDC)
	$(call TOP_STAGE,place,$<,$@)

# Floorplan and scan check of the placed top
carpinus_det-check: $(TOP)/3_place.odb flow/carpinus_det/check_floorplan.tcl flow/carpinus_det/settings.tcl
	$(call TOP_CHECK,$<)

# Constraints and taps before routing
carpinus_det-early: $(TOP)/3_place.odb
	signoff run -j $(TOP_THREADS) signoff/carpinus_det.toml --early $(TOP)/3_place.odb --out build/signoff_top_early

# CI: synthesis, the floorplan through the power grid, its check, and the constraints on it
carpinus_det-ci: $(TOP)/2_3_power.odb flow/carpinus_det/check_floorplan.tcl flow/carpinus_det/settings.tcl
	$(call TOP_CHECK,$<)
	signoff run -j $(TOP_THREADS) signoff/carpinus_det.toml --early $< --out build/signoff_top_early

CI_TARGETS += carpinus_det-ci

# Layout picture of the placed top
carpinus_det-image: $(TOP)/3_place.png

$(TOP)/3_place.png: $(TOP)/3_place.odb flow/carpinus_det/image.tcl flow/carpinus_det/image.py
	TOP_IN=$< TOP_OUT=$(TOP)/3_place_boxes.tsv $(TOP_OPENROAD) flow/carpinus_det/image.tcl
	TOP_BOXES=$(TOP)/3_place_boxes.tsv TOP_PNG=$@ klayout -zz -r flow/carpinus_det/image.py

carpinus_det-clean:
	rm -rf $(TOP)
