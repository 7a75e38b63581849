# Page buffer and memory wrapper unit benches (Verilator and Icarus)

REPO  := $(abspath ../../..)
BUILD := $(REPO)/build/unit/pagebuf
RTL   := $(REPO)/rtl/common/lzc_icg.sv $(REPO)/rtl/common/lzc_rf128x64.sv \
         $(REPO)/rtl/common/lzc_sram256x256.sv $(REPO)/rtl/lane/lzc_page_buffer.sv
MODELS := $(REPO)/rtl/models/fakeregfile_128x64.sv $(REPO)/rtl/models/fakeram7_256x256.sv
BENCHES := tb_page_buffer tb_rf128x64 tb_sram256x256

.PHONY: all verilator icarus clean
all: verilator icarus

verilator: $(addprefix verilator-,$(BENCHES))
icarus: $(addprefix icarus-,$(BENCHES))

verilator-%: %.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/$*
	verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHTRUNC --top-module $* \
	  -Mdir $(BUILD)/$* -o $* $(RTL) $(MODELS) $<
	$(BUILD)/$*/$*

icarus-%: %.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)
	iverilog -g2012 -s $* -o $(BUILD)/$*.vvp $(RTL) $(MODELS) $<
	vvp -n $(BUILD)/$*.vvp

clean:
	rm -rf $(BUILD)
