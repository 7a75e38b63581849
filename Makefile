# Burzil-LZC build: flow stages of both levels, project checks and CI

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
NUM_CORES ?= 8
BLOCK_MAKE := $(MAKE) --no-print-directory -f flow/block.mk NUM_CORES=$(NUM_CORES)
STAGES := synth floorplan place_gp place_repair place views_place cts grt route eco final gds views

.PHONY: all lane top signoff eco-rtl eco-lane-synth eco-lane-layout eco-lane-views eco-lane-moved check-eco-moved-fault handoff check-handoff-fault check-floorplan check-floorplan-fault ci
all: top

# lane-STAGE and top-STAGE rebuild what is out of date; do-lane-STAGE and do-top-STAGE
# rerun one stage from the database that the stage before saved.
lane-%:
	$(BLOCK_MAKE) DESIGN=lzc_lane $*
do-lane-%:
	$(BLOCK_MAKE) DESIGN=lzc_lane do-$*
top-%:
	$(BLOCK_MAKE) DESIGN=lzc_top $*
do-top-%:
	$(BLOCK_MAKE) DESIGN=lzc_top do-$*

# The top is placed against the placed lane's timing views and the routed lane's abstract,
# takes the routed lane's timing views from its own tree on, and needs the routed lane's layout for its GDS.
# Each top target rebuilds the top's earlier stages, so each needs every lane input.
top-floorplan top-place_gp top-place_repair top-place: lane-views_place lane-views
top-cts top-grt top-route top-eco top-final: lane-views_place lane-views
top-gds top-views: lane-views_place lane-views lane-gds

lane: lane-views lane-gds
top: top-gds

# Both levels to GDS, sign-off of each, and the project's own checks
signoff: lane top
	scripts/signoff_all.sh

# The ECO revision's RTL: a copy of rtl/ with eco/lane.patch applied, so that rtl/ stays the
# base. The copy is patched aside and moved in only when every hunk applies without fuzz.
ECO_RTL := build/eco/rtl
RTL_FILES := $(wildcard rtl/*/*.sv)

eco-rtl: $(ECO_RTL)/.patched
$(ECO_RTL)/.patched: eco/lane.patch $(RTL_FILES)
	rm -rf $(ECO_RTL) $(ECO_RTL).new
	mkdir -p $(dir $(ECO_RTL))
	cp -r rtl $(ECO_RTL).new
	patch -d $(ECO_RTL).new -p2 --fuzz=0 --forward --batch --no-backup-if-mismatch < eco/lane.patch
	mv $(ECO_RTL).new $(ECO_RTL)
	touch $@

# The ECO lane's netlist: the whole lane synthesised from the ECO copy of the RTL with the
# base flow's script and settings, into build/eco/flow/lzc_lane/1_synth.v
ECO_BUILD_DIR := build/eco/flow
ECO_RTL_FILES = $(sort $(wildcard $(ECO_RTL)/common/*.sv)) $(sort $(wildcard $(ECO_RTL)/lane/*.sv))
ECO_BLOCK_MAKE = $(BLOCK_MAKE) DESIGN=lzc_lane BUILD_DIR=$(ECO_BUILD_DIR) RTL_FILES="$(ECO_RTL_FILES)"

eco-lane-synth: $(ECO_BUILD_DIR)/lzc_lane/1_synth.v
$(ECO_BUILD_DIR)/lzc_lane/1_synth.v: $(ECO_RTL)/.patched
	$(ECO_BLOCK_MAKE) synth

# The ECO lane's layout: a patch of the routed base lane (build/flow/lzc_lane), never a new
# placement or tree. The base products are taken as they are and never rebuilt from here.
# The detailed route of the changed nets starts only with 30 GB of memory available.
BASE_LANE := build/flow/lzc_lane
ECO_LANE := $(ECO_BUILD_DIR)/lzc_lane
ECO_MAX_MOVED := 300
lane_setting = $(shell $(MAKE) --no-print-directory -s -f flow/common.mk -f flow/lzc_lane/config.mk --eval 'print-%: ; @echo $$($$*)' print-$(1))

eco-lane-layout: $(ECO_LANE)/6_final.gds

$(ECO_LANE)/eco_patch.tcl: $(ECO_LANE)/1_synth.v $(BASE_LANE)/6_final.v eco/cone_patch.py
	mkdir -p $(ECO_LANE)/logs
	python3 eco/cone_patch.py --base $(BASE_LANE)/6_final.v --eco $(ECO_LANE)/1_synth.v \
	  --liberty $(call lane_setting,SLOW_LIBS) $(call lane_setting,MACRO_LIBS) \
	  --out $(ECO_LANE)/eco_patch.json --tcl $@.new | tee $(ECO_LANE)/logs/5_3_eco_patch.log
	mv $@.new $@
$(ECO_LANE)/5_3_eco_placed.odb: $(ECO_LANE)/eco_patch.tcl $(BASE_LANE)/5_3_eco.odb flow/scripts/eco_layout.tcl
	ECO_START=$(BASE_LANE)/5_3_eco.odb $(ECO_BLOCK_MAKE) tcl SCRIPT=flow/scripts/eco_layout.tcl 2>&1 | tee $(ECO_LANE)/logs/5_3_eco_layout.log
	test -f $@
$(ECO_LANE)/eco_wires.tcl: $(ECO_LANE)/5_3_eco_placed.odb flow/scripts/eco_route.tcl
	@available=$$(awk '/^MemAvailable/ {print int($$2 / 1048576)}' /proc/meminfo); \
	if [ $$available -lt 30 ]; then echo "only $$available GB of memory available, 30 needed for a detailed route"; exit 1; fi
	rm -f $@
	$(ECO_BLOCK_MAKE) NUM_CORES=2 tcl SCRIPT=flow/scripts/eco_route.tcl 2>&1 | tee $(ECO_LANE)/logs/5_3_eco_route.log
	test -f $@
$(ECO_LANE)/5_3_eco.odb: $(ECO_LANE)/eco_wires.tcl flow/scripts/eco_splice.tcl
	$(ECO_BLOCK_MAKE) tcl SCRIPT=flow/scripts/eco_splice.tcl 2>&1 | tee $(ECO_LANE)/logs/5_3_eco_splice.log
	test -f $@
$(ECO_LANE)/6_final.odb: $(ECO_LANE)/5_3_eco.odb
	$(ECO_BLOCK_MAKE) do-final
$(ECO_LANE)/6_final.gds: $(ECO_LANE)/6_final.odb
	$(ECO_BLOCK_MAKE) do-gds

eco-lane-views: $(ECO_LANE)/6_final.odb
	$(ECO_BLOCK_MAKE) do-views

# cells of the base lane that the late change moved, against the limit of the plan
eco-lane-moved: $(ECO_LANE)/6_final.odb
	python3 scripts/cells_moved.py $(BASE_LANE)/6_final.def $(ECO_LANE)/6_final.def --max-moved $(ECO_MAX_MOVED) \
	  --list $(ECO_LANE)/reports/cells_moved.txt | tee $(ECO_LANE)/reports/cells_moved.rpt

# The count must fail on a copy of the base lane with 301 cells moved.
check-eco-moved-fault:
	tests/eco/fault.sh $(BASE_LANE)/6_final.def

# Hand-off of both levels of one revision into HANDOFF_DIR/REVISION, taken from the
# revision's built and signed-off products. It builds nothing and fails on a missing product.
# A revision's build folder holds flow/LEVEL/ and signoff/LEVEL/report.json.
REVISION ?= base
HANDOFF_DIR ?= build/handoff
REVISION_BUILD_base := build
REVISION_BUILD_eco := build/eco
handoff:
	scripts/handoff.sh $(REVISION) "$(REVISION_BUILD_$(REVISION))" $(HANDOFF_DIR) $(NUM_CORES)

# The hand-off check must fail on spoilt copies of a hand-off folder.
check-handoff-fault:
	tests/handoff/fault.sh

# floorplan targets of the placed levels
check-floorplan:
	scripts/check_floorplan.sh lzc_lane build/flow/lzc_lane/3_1_place_gp.odb

# The check must fail on a copy of the lane whose hash bank is turned the wrong way.
check-floorplan-fault:
	scripts/check_floorplan_fault.sh

ci:
	scripts/ci_checks.sh
