# Hand-off folder and its read-back

HANDOFF := build/handoff
HANDOFF_RUN ?= not named
# Timing sessions that run side by side, one thread each
HANDOFF_SESSIONS ?= 2
PYTHON_EXE ?= python3

.PHONY: carpinus_det-handoff handoff-check handoff-check-damaged handoff-check-cut-boundary

# The final stage of each level writes its netlist and parasitics beside its database
$(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb
$(PART)/6_final.v $(PART)/6_final.spef: $(PART)/6_final.odb

# Everything that chip integration takes, in one folder written afresh, with its manifest.
# The top's GDS already holds the partition's layout, which its stream step reads in.
carpinus_det-handoff: carpinus_det-views $(TOP)/6_final.gds $(TOP)/6_final.v $(TOP)/6_final.spef \
  $(PART)/6_final.v $(PART)/6_final.spef flow/upf/carpinus_det.upf flow/handoff/manifest.py flow/handoff/check.py
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(TOP)/6_final.gds $(HANDOFF)/carpinus_det.gds
	cp $(TOP)/views/carpinus_det.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/views/carpinus_det_$(corner).lib) $(HANDOFF)/
	cp $(foreach mode,$(TOP_MODES),$(TOP)/views/carpinus_det_$(mode).sdc) $(HANDOFF)/
	cp $(TOP)/6_final.v $(HANDOFF)/carpinus_det.v
	cp $(TOP)/6_final.spef $(HANDOFF)/carpinus_det.spef
	cp $(PART)/6_final.v $(HANDOFF)/det_part.v
	cp $(PART)/6_final.spef $(HANDOFF)/det_part.spef
	cp flow/upf/carpinus_det.upf $(HANDOFF)/
	$(PYTHON_EXE) -u flow/handoff/check.py $(HANDOFF) --steps gds
	$(PYTHON_EXE) -u flow/handoff/manifest.py $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  --database $(TOP)/6_final.odb --database $(PART)/6_final.odb
	ls -l $(HANDOFF)

# Read every view back as chip integration will: the manifest, the GDS, the LEF and each Liberty in
# OpenROAD, and the netlists with their SPEF and SDC in sta in each mode and corner. The folder is
# read as it stands, so that no check starts a rebuild.
HANDOFF_CHECK_DIR ?= $(HANDOFF)
HANDOFF_CHECK_OUT ?= build/handoff_check
HANDOFF_CHECK_ARGS ?=

handoff-check:
	$(call run_check,handoff-check,$(HANDOFF_CHECK_OUT),$(PYTHON_EXE) -u flow/handoff/check.py $(HANDOFF_CHECK_DIR) \
	  --out $(HANDOFF_CHECK_OUT) --sessions $(HANDOFF_SESSIONS) $(HANDOFF_CHECK_ARGS))

# Bad input: a copy of the folder whose top SPEF lacks one net that has loads, whose functional SDC
# names a port that does not exist, and whose slow timing model lacks the arcs of one output, read in
# the functional mode at the slow corner
HANDOFF_DAMAGED := build/handoff_damaged

handoff-check-damaged:
	rm -rf $(HANDOFF_DAMAGED)
	mkdir -p $(HANDOFF_DAMAGED)
	for name in $$(ls $(HANDOFF)); do ln -s $(abspath $(HANDOFF))/$$name $(HANDOFF_DAMAGED)/$$name; done
	rm $(HANDOFF_DAMAGED)/carpinus_det.spef $(HANDOFF_DAMAGED)/carpinus_det_func.sdc $(HANDOFF_DAMAGED)/carpinus_det_slow.lib
	$(PYTHON_EXE) -u flow/handoff/damage.py $(HANDOFF) $(HANDOFF_DAMAGED)
	$(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_DAMAGED) \
	  HANDOFF_CHECK_OUT=build/handoff_check_damaged HANDOFF_CHECK_ARGS="--modes func --corners slow"

# Bad input: a copy of the folder whose partition SPEF lacks the net of one input port, so that its
# loads inside every partition copy lie across a boundary without parasitics. The read-back must fail
# on the unannotated loads and count them as boundary loads.
HANDOFF_CUT := build/handoff_cut

handoff-check-cut-boundary:
	rm -rf $(HANDOFF_CUT)
	mkdir -p $(HANDOFF_CUT)
	for name in $$(ls $(HANDOFF)); do ln -s $(abspath $(HANDOFF))/$$name $(HANDOFF_CUT)/$$name; done
	rm $(HANDOFF_CUT)/det_part.spef
	$(PYTHON_EXE) -u flow/handoff/damage.py $(HANDOFF) $(HANDOFF_CUT) partition-spef
	$(MAKE) --no-print-directory handoff-check HANDOFF_CHECK_DIR=$(HANDOFF_CUT) \
	  HANDOFF_CHECK_OUT=build/handoff_check_cut HANDOFF_CHECK_ARGS="--modes func --corners slow"
