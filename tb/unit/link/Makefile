# Board link unit benches (Verilator)
ROOT  ?= ../../..
BUILD ?= $(ROOT)/build/link/unit
VFLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style

COMMON = $(addprefix $(ROOT)/rtl/common/,rtr_pkg.sv buffer_pkg.sv cdc_sync.sv cdc_gray.sv \
         cdc_pulse.sv cdc_word.sv reset_sync.sv reset_bridge.sv lutram_fifo.sv)
LINK   = $(ROOT)/rtl/link/link_pkg.sv $(filter-out %/link_pkg.sv,$(wildcard $(ROOT)/rtl/link/*.sv))

.PHONY: all coding phy link clean

all: coding phy link

coding:
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module tb_coding -Mdir $(BUILD)/coding -o tb_coding \
	  $(ROOT)/rtl/link/link_pkg.sv tb_coding.sv
	$(BUILD)/coding/tb_coding | tee $(BUILD)/coding.log
	grep -q '^1 passed, 0 failed' $(BUILD)/coding.log

phy:
	verilator $(VFLAGS) --top-module tb_phy -Mdir $(BUILD)/phy -o tb_phy $(COMMON) $(LINK) tb_phy.sv
	$(BUILD)/phy/tb_phy | tee $(BUILD)/phy.log
	grep -q ' 0 failed' $(BUILD)/phy.log

link:
	verilator $(VFLAGS) --top-module tb_link -Mdir $(BUILD)/link -o tb_link $(COMMON) \
	  $(ROOT)/rtl/common/bram_512x36.sv $(ROOT)/rtl/common/reset_bridge_side.sv \
	  $(ROOT)/rtl/common/ingress_buffer.sv $(ROOT)/rtl/common/egress_buffer.sv \
	  $(LINK) link_wire.sv link_core_end.sv tb_link.sv > $(BUILD)/link.build.log
	$(BUILD)/link/tb_link | tee $(BUILD)/link.log
	grep -q ' 0 failed' $(BUILD)/link.log

clean:
	rm -rf $(BUILD)
