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

STAGES := synth floorplan place_gp place_repair place_dp place views_place cts views_cts grt route eco final gds views
.PHONY: libs $(STAGES) tcl print-check-settings $(addprefix do-,$(STAGES))

libs: $(SYNTH_LIBS)
synth: $(BLOCK_DIR)/1_synth.v
floorplan: $(BLOCK_DIR)/2_floorplan.odb
place_gp: $(BLOCK_DIR)/3_1_place_gp.odb
place_repair: $(BLOCK_DIR)/3_2_place_repair.odb
place_dp place: $(BLOCK_DIR)/3_place.odb
cts: $(BLOCK_DIR)/4_cts.odb
grt: $(BLOCK_DIR)/5_1_grt.odb
route: $(BLOCK_DIR)/5_2_route.odb
eco: $(BLOCK_DIR)/5_3_eco.odb
final: $(BLOCK_DIR)/6_final.odb
gds: $(BLOCK_DIR)/6_final.gds
views_place: $(BLOCK_DIR)/views_place/$(DESIGN).lef
views_cts: $(BLOCK_DIR)/views_cts/$(DESIGN).lef
views: $(BLOCK_DIR)/views/$(DESIGN).lef

# Stage inputs from the checkout are followed by content, through stamps that change only
# when a file's content or a setting does, so a fresh checkout reruns nothing that is built.
SETTINGS := $(foreach name,$(sort $(STAGE_SETTINGS)),$(name)=$($(name)))
stamp = $(or $(shell scripts/stamp.sh $(BLOCK_DIR)/stamps/$(1) $(2) -- $(SETTINGS)),$(error cannot stamp the inputs of $(1)))
unexport stamp
OPEN_TCL := flow/scripts/open.tcl
SYNTH_STAMP := $(call stamp,synth,$(RTL_FILES) flow/scripts/synth.tcl flow/scripts/lzc_icg_cell.v)
FLOORPLAN_STAMP := $(call stamp,floorplan,$(SDC_FILE) $(OPEN_TCL) flow/scripts/floorplan.tcl flow/scripts/scan.tcl flow/scripts/pins.tcl flow/scripts/macros.tcl flow/$(DESIGN)/floorplan.tcl flow/$(DESIGN)/pdn.tcl flow/pin_order.txt scripts/outline.py flow/$(DESIGN)/outline.tcl $(MACRO_LEFS) $(PLACE_MACRO_LIBS))
PLACE_GP_STAMP := $(call stamp,place_gp,$(SDC_FILE) $(OPEN_TCL) flow/scripts/place_gp.tcl flow/scripts/scan.tcl)
PLACE_HOOK := $(wildcard flow/$(DESIGN)/place_hook.tcl)
PLACE_REPAIR_STAMP := $(call stamp,place_repair,$(SDC_FILE) $(OPEN_TCL) flow/scripts/place_repair.tcl $(PLACE_HOOK))
PLACE_DP_STAMP := $(call stamp,place_dp,$(SDC_FILE) $(OPEN_TCL) flow/scripts/place_dp.tcl flow/scripts/report_paths.tcl)
CTS_STAMP := $(call stamp,cts,$(SDC_FILE) $(OPEN_TCL) flow/scripts/cts.tcl flow/$(DESIGN)/clock.tcl $(FINAL_MACRO_LIBS))
GRT_HOOK := $(wildcard flow/$(DESIGN)/grt_hook.tcl)
GRT_STAMP := $(call stamp,grt,$(SDC_FILE) $(OPEN_TCL) flow/scripts/grt.tcl $(GRT_HOOK) $(if $(GRT_HOOK),flow/$(DESIGN)/clock.tcl))
ROUTE_STAMP := $(call stamp,route,$(OPEN_TCL) flow/scripts/route.tcl)
ECO_STAMP := $(call stamp,eco,$(SDC_FILE) $(OPEN_TCL) flow/scripts/eco.tcl flow/scripts/eco_swaps.tcl flow/common.mk flow/$(DESIGN)/config.mk)
# A design's final hook (the top's clock branch trim) runs after the final stage, on its
# database and parasitics.
FINAL_HOOK := $(wildcard flow/$(DESIGN)/final_hook.tcl)
FINAL_STAMP := $(call stamp,final,$(SDC_FILE) $(OPEN_TCL) flow/scripts/final.tcl $(if $(FINAL_HOOK),$(FINAL_HOOK) flow/scripts/clock_trim.tcl))
GDS_STAMP := $(call stamp,gds,flow/block.mk)
VIEWS_STAMP := $(call stamp,views,$(SDC_FILE) $(OPEN_TCL) flow/scripts/views.tcl)

# Yosys and ABC read plain Liberty.
$(SYNTH_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib.gz
	mkdir -p $(@D)
	zcat $< > $@
$(SYNTH_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	cp $< $@

$(BLOCK_DIR)/1_synth.v: $(SYNTH_STAMP) | $(SYNTH_LIBS)
	$(MAKE) -f flow/block.mk do-synth
$(BLOCK_DIR)/2_floorplan.odb: $(BLOCK_DIR)/1_synth.v $(FLOORPLAN_STAMP)
	$(MAKE) -f flow/block.mk do-floorplan
$(BLOCK_DIR)/3_1_place_gp.odb: $(BLOCK_DIR)/2_floorplan.odb $(PLACE_GP_STAMP)
	$(MAKE) -f flow/block.mk do-place_gp
$(BLOCK_DIR)/3_2_place_repair.odb: $(BLOCK_DIR)/3_1_place_gp.odb $(PLACE_REPAIR_STAMP)
	$(MAKE) -f flow/block.mk do-place_repair
$(BLOCK_DIR)/3_place.odb: $(BLOCK_DIR)/3_2_place_repair.odb $(PLACE_DP_STAMP)
	$(MAKE) -f flow/block.mk do-place_dp
$(BLOCK_DIR)/4_cts.odb: $(BLOCK_DIR)/3_place.odb $(CTS_STAMP)
	$(MAKE) -f flow/block.mk do-cts
$(BLOCK_DIR)/5_1_grt.odb: $(BLOCK_DIR)/4_cts.odb $(GRT_STAMP)
	$(MAKE) -f flow/block.mk do-grt
$(BLOCK_DIR)/5_2_route.odb: $(BLOCK_DIR)/5_1_grt.odb $(ROUTE_STAMP)
	$(MAKE) -f flow/block.mk do-route
$(BLOCK_DIR)/5_3_eco.odb: $(BLOCK_DIR)/5_2_route.odb $(ECO_STAMP)
	$(MAKE) -f flow/block.mk do-eco
$(BLOCK_DIR)/6_final.odb: $(BLOCK_DIR)/5_3_eco.odb $(FINAL_STAMP)
	$(MAKE) -f flow/block.mk do-final
$(BLOCK_DIR)/6_final.gds: $(BLOCK_DIR)/6_final.odb $(GDS_STAMP)
	$(MAKE) -f flow/block.mk do-gds
$(BLOCK_DIR)/views_place/$(DESIGN).lef: $(BLOCK_DIR)/3_place.odb $(VIEWS_STAMP)
	$(MAKE) -f flow/block.mk do-views_place
$(BLOCK_DIR)/views_cts/$(DESIGN).lef: $(BLOCK_DIR)/4_cts.odb $(VIEWS_STAMP)
	$(MAKE) -f flow/block.mk do-views_cts
$(BLOCK_DIR)/views/$(DESIGN).lef: $(BLOCK_DIR)/6_final.odb $(VIEWS_STAMP)
	$(MAKE) -f flow/block.mk do-views

do-synth: | $(SYNTH_LIBS)
	mkdir -p $(BLOCK_DIR) $(LOGS)
	yosys -c flow/scripts/synth.tcl > $(LOGS)/1_synth.log 2>&1 || (tail -30 $(LOGS)/1_synth.log; exit 1)
	grep -A3 'Chip area' $(BLOCK_DIR)/synth_stat.txt | tail -4
do-floorplan:
	mkdir -p $(LOGS)
	python3 scripts/outline.py --fixed flow/$(DESIGN)/outline.tcl > $(BLOCK_DIR)/outline.tcl
	cat $(BLOCK_DIR)/outline.tcl
	$(OPENROAD) flow/scripts/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log
do-place_gp:
	$(OPENROAD) flow/scripts/place_gp.tcl 2>&1 | tee $(LOGS)/3_1_place_gp.log
do-place_repair:
	$(OPENROAD) flow/scripts/place_repair.tcl 2>&1 | tee $(LOGS)/3_2_place_repair.log
do-place_dp:
	$(OPENROAD) flow/scripts/place_dp.tcl 2>&1 | tee $(LOGS)/3_3_place_dp.log

# From the tree on, hold is repaired at the fast corner beside setup at the slow one, and
# a partition's views after its own tree stand in for its placed ones.
do-cts do-grt do-route do-eco do-final: VIEW_SET := cts
do-cts:
	CORNERS="slow fast" $(OPENROAD) flow/scripts/cts.tcl 2>&1 | tee $(LOGS)/4_cts.log
do-grt:
	CORNERS="slow fast" $(OPENROAD) flow/scripts/grt.tcl 2>&1 | tee $(LOGS)/5_1_grt.log
do-route:
	$(OPENROAD) flow/scripts/route.tcl 2>&1 | tee $(LOGS)/5_2_route.log
# An ECO of swaps alone leaves a list, applied to the routed database in a session of its own.
do-eco:
ifeq ($(ECO_REPAIR),1)
	rm -f $(BLOCK_DIR)/5_3_eco.odb $(BLOCK_DIR)/5_3_eco_swaps.txt
	CORNERS="slow fast" $(OPENROAD) flow/scripts/eco.tcl 2>&1 | tee $(LOGS)/5_3_eco.log
	if [ -f $(BLOCK_DIR)/5_3_eco_swaps.txt ]; then \
	  $(OPENROAD) flow/scripts/eco_swaps.tcl 2>&1 | tee $(LOGS)/5_3_eco_swaps.log; fi
	test -f $(BLOCK_DIR)/5_3_eco.odb
else
	cp $(BLOCK_DIR)/5_2_route.odb $(BLOCK_DIR)/5_3_eco.odb
endif
do-final:
	CORNERS="slow fast" $(OPENROAD) flow/scripts/final.tcl 2>&1 | tee $(LOGS)/6_final.log
	$(if $(FINAL_HOOK),CORNERS="slow fast" $(OPENROAD) $(FINAL_HOOK) 2>&1 | tee $(LOGS)/6_final_hook.log)

# The GDS merges the kit's cell layouts into the routed DEF. The register files and
# staging RAMs have no layout in the kit, so their cells stay empty.
do-gds:
	mkdir -p $(BLOCK_DIR)/gds
	cp $(TECH_LEF) $(BLOCK_DIR)/gds/tech.lef
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BLOCK_DIR)/gds/klayout.lyt --lef-files $(abspath $(BLOCK_DIR)/gds/tech.lef) $(CELL_LEFS) $(abspath $(MACRO_LEFS)) \
	  --reference-dir $(BLOCK_DIR)
	klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(BLOCK_DIR)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(MACRO_GDS)" -rd seal_file="" \
	  -rd out_file=$(BLOCK_DIR)/6_final.gds -rd tech_file=$(BLOCK_DIR)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log

# Each timing view is written in a session with one corner loaded, so every view has
# its own corner's clock-to-output. The routed views of a level read the routed views of
# the level below, as its stages from the tree on do.
do-views: VIEW_SET := cts
do-views_place do-views_cts do-views: do-%:
	mkdir -p $(LOGS)
	for corner in slow typical fast; do \
	  VIEW_SET=$(or $(subst views,final,$(subst views_,,$*)),final) CORNERS=$$corner SDC_NO_DRIVERS=1 \
	    $(OPENROAD) flow/scripts/views.tcl 2>&1 | tee $(LOGS)/$*_$$corner.log || exit 1; \
	done

# An own script in the session of the stages from the tree on (analysis, ECO trials):
#   make -f flow/block.mk DESIGN=lzc_top tcl SCRIPT=file.tcl
tcl: VIEW_SET := cts
tcl:
	CORNERS="$(or $(TCL_CORNERS),slow fast)" $(OPENROAD) $(SCRIPT)

# settings that the floorplan check reads
print-check-settings:
	@echo "export MACRO_HALO='$(MACRO_HALO)' MAX_ROUTING_LAYER='$(MAX_ROUTING_LAYER)' SCAN_CHAINS='$(SCAN_CHAINS)'"
