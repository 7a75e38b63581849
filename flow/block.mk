# Stages of one level: make -f flow/block.mk DESIGN=lzc_lane STAGE
# A stage target rebuilds what is out of date. do-STAGE runs that stage alone from the
# saved database of the stage before.

include flow/common.mk
include flow/$(DESIGN)/config.mk

export
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LOGS := $(BLOCK_DIR)/logs
OPENROAD := openroad -no_init -exit -threads $(NUM_CORES)

.PHONY: libs synth floorplan place_gp place_repair place_dp place views
.PHONY: print-check-settings do-synth do-floorplan do-place_gp do-place_repair do-place_dp do-views

libs: $(SYNTH_LIBS)
synth: $(BLOCK_DIR)/1_synth.v
floorplan: $(BLOCK_DIR)/2_floorplan.odb
place_gp: $(BLOCK_DIR)/3_1_place_gp.odb
place_repair: $(BLOCK_DIR)/3_2_place_repair.odb
place_dp place: $(BLOCK_DIR)/3_place.odb
views: $(BLOCK_DIR)/views/$(DESIGN).lef

# Yosys and ABC read plain Liberty.
$(SYNTH_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	zcat $< > $@
$(SYNTH_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	cp $< $@

$(BLOCK_DIR)/1_synth.v: $(RTL_FILES) flow/$(DESIGN)/config.mk flow/scripts/synth.tcl | $(SYNTH_LIBS)
	$(MAKE) -f flow/block.mk do-synth
$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/1_synth.v $(SDC_FILE) flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/pin_order.txt scripts/outline.py $(MACRO_LEFS)
	$(MAKE) -f flow/block.mk do-floorplan
$(BLOCK_DIR)/3_1_place_gp.odb: $(BLOCK_DIR)/2_floorplan.odb
	$(MAKE) -f flow/block.mk do-place_gp
$(BLOCK_DIR)/3_2_place_repair.odb: $(BLOCK_DIR)/3_1_place_gp.odb
	$(MAKE) -f flow/block.mk do-place_repair
$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/3_2_place_repair.odb
	$(MAKE) -f flow/block.mk do-place_dp
$(BLOCK_DIR)/views/$(DESIGN).lef: $(BLOCK_DIR)/3_place.odb
	$(MAKE) -f flow/block.mk do-views

do-synth: | $(SYNTH_LIBS)
	mkdir -p $(BLOCK_DIR) $(LOGS)
	yosys -c flow/scripts/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -30 $(LOGS)/1_synth.log; exit 1)
	grep -A3 'Chip area' $(BLOCK_DIR)/synth_stat.txt | tail -4
do-floorplan:
	mkdir -p $(LOGS)
	python3 scripts/outline.py > $(BLOCK_DIR)/outline.tcl
	cat $(BLOCK_DIR)/outline.tcl
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
do-place_gp:
	$(OPENROAD) flow/scripts/place_gp.tcl 2>&1 | tee $(LOGS)/3_1_place_gp.log
do-place_repair:
	$(OPENROAD) flow/scripts/place_repair.tcl 2>&1 | tee $(LOGS)/3_2_place_repair.log
do-place_dp:
	$(OPENROAD) flow/scripts/place_dp.tcl 2>&1 | tee $(LOGS)/3_3_place_dp.log

# Each timing view is written in a session with one corner loaded, so every view has
# its own corner's clock-to-output.
do-views:
	mkdir -p $(BLOCK_DIR)/views $(LOGS)
	for corner in slow typical fast; do \
	  CORNERS=$$corner SDC_NO_DRIVERS=1 $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOGS)/4_views_$$corner.log || exit 1; \
	done

# settings that the floorplan check reads
print-check-settings:
	@echo "export MACRO_HALO='$(MACRO_HALO)' MAX_ROUTING_LAYER='$(MAX_ROUTING_LAYER)' SCAN_CHAINS='$(SCAN_CHAINS)'"
