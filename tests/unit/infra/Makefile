ROOT := ../../..
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit_infra
SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog
IVERILOG := iverilog -g2005 -Wall -Wno-timescale -Wno-implicit-dimensions
MODEL_512X32 := $(BUILD)/sky130_sram_2kbyte_1rw1r_32x512_8.v
MODEL_1024X8 := $(BUILD)/sky130_sram_1kbyte_1rw1r_8x1024_8.v

.PHONY: all slot_buffer pattern_lib apb slots clean

all: slot_buffer pattern_lib apb slots

# Icarus wants the macro model's memory declared before its first use, so
# the benches compile a copy with that declaration moved up.
$(BUILD)/%.v: $(SRAM)/%.v
	mkdir -p $(BUILD)
	sed -e '/^reg \[DATA_WIDTH-1:0\] *mem/d' \
	    -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $< > $@

slot_buffer: $(MODEL_512X32)
	$(IVERILOG) -o $(BUILD)/slot_buffer.vvp slot_buffer_bench.v $(RTL)/slot_buffer.v $(RTL)/sram_512x32.v $(MODEL_512X32)
	vvp -n $(BUILD)/slot_buffer.vvp | tee $(BUILD)/slot_buffer.log
	grep -q "^1 passed, 0 failed" $(BUILD)/slot_buffer.log

pattern_lib: $(MODEL_1024X8)
	$(IVERILOG) -o $(BUILD)/pattern_lib.vvp pattern_lib_bench.v $(RTL)/pattern_lib.v $(RTL)/sram_1024x8.v $(MODEL_1024X8)
	vvp -n $(BUILD)/pattern_lib.vvp | tee $(BUILD)/pattern_lib.log
	! grep -q "WARNING: Writing and reading" $(BUILD)/pattern_lib.log
	grep -q "^1 passed, 0 failed" $(BUILD)/pattern_lib.log

APB_RTL := $(RTL)/apb_regs.v $(RTL)/cdc_handshake.v $(RTL)/sync_2ff.v $(RTL)/sync_reset.v $(RTL)/reset_delay.v \
  $(RTL)/pattern_lib.v $(RTL)/sram_1024x8.v

apb: $(MODEL_1024X8)
	python3 apb_vectors.py $(BUILD)/apb_vectors.hex
	$(IVERILOG) -o $(BUILD)/apb.vvp apb_bench.v $(APB_RTL) $(MODEL_1024X8)
	cd $(BUILD) && vvp -n apb.vvp | tee apb.log
	! grep -q "WARNING: Writing and reading" $(BUILD)/apb.log
	grep -q "^1 passed, 0 failed" $(BUILD)/apb.log

slots:
	python3 slot_vectors.py $(BUILD)
	$(IVERILOG) -o $(BUILD)/slots.vvp slots_bench.v $(RTL)/ingress.v $(RTL)/slot_ctrl.v $(RTL)/egress.v $(RTL)/sync_reset.v
	cd $(BUILD) && vvp -n slots.vvp | tee slots.log
	grep -q "^1 passed, 0 failed" $(BUILD)/slots.log

clean:
	rm -f $(BUILD)/*.vvp $(BUILD)/*.log $(MODEL_512X32) $(MODEL_1024X8)
