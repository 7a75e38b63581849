# Burzil-LZC build: flow stages of both levels, project checks and CI

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
NUM_CORES ?= 8
BLOCK_MAKE := $(MAKE) --no-print-directory -f flow/block.mk NUM_CORES=$(NUM_CORES)
STAGES := synth floorplan place_gp place_repair place views_place cts grt route eco final gds views

.PHONY: all lane top signoff eco-rtl eco-lane-synth handoff check-handoff-fault check-floorplan check-floorplan-fault ci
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

eco-lane-synth: eco-rtl
	$(ECO_BLOCK_MAKE) synth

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
