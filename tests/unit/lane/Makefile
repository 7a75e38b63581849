# Lane unit benches: stand-in engines (tb_lane) and both real engines (smoke)

REPO   := $(abspath ../../..)
BUILD  := $(REPO)/build/unit/lane
COMMON := $(REPO)/rtl/common/lzc_icg.sv $(REPO)/rtl/common/lzc_rf128x64.sv $(REPO)/rtl/common/lzc_sram256x256.sv
MODELS := $(REPO)/rtl/models/fakeregfile_128x64.sv
FRAME  := $(REPO)/rtl/lane/lzc_lane.sv $(REPO)/rtl/lane/lzc_lane_ctrl.sv $(REPO)/rtl/lane/lzc_page_buffer.sv
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND

.PHONY: all stand_in stand_in_icarus smoke smoke_icarus clean
all: stand_in stand_in_icarus

stand_in:
	mkdir -p $(BUILD)/tb_lane
	verilator $(VFLAGS) --top-module tb_lane -Mdir $(BUILD)/tb_lane -o tb_lane \
	  $(COMMON) $(FRAME) stand_in/*.sv $(MODELS) tb_lane.sv
	$(BUILD)/tb_lane/tb_lane

stand_in_icarus:
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_lane -o $(BUILD)/tb_lane.vvp $(COMMON) $(FRAME) stand_in/*.sv $(MODELS) tb_lane.sv
	vvp -n $(BUILD)/tb_lane.vvp

smoke:
	mkdir -p $(BUILD)/tb_lane_smoke
	python3 smoke_jobs.py --out $(BUILD)/smoke_jobs.txt
	verilator $(VFLAGS) --top-module tb_lane_smoke -Mdir $(BUILD)/tb_lane_smoke -o tb_lane_smoke \
	  $(COMMON) $(sort $(wildcard $(REPO)/rtl/lane/*.sv)) $(MODELS) tb_lane_smoke.sv
	$(BUILD)/tb_lane_smoke/tb_lane_smoke +jobs=$(BUILD)/smoke_jobs.txt

smoke_icarus:
	mkdir -p $(BUILD)
	python3 smoke_jobs.py --out $(BUILD)/smoke_jobs.txt
	iverilog -g2012 -s tb_lane_smoke -o $(BUILD)/tb_lane_smoke.vvp \
	  $(COMMON) $(sort $(wildcard $(REPO)/rtl/lane/*.sv)) $(MODELS) tb_lane_smoke.sv
	vvp -n $(BUILD)/tb_lane_smoke.vvp +jobs=$(BUILD)/smoke_jobs.txt

clean:
	rm -rf $(BUILD)
