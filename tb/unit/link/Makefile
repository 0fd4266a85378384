# Board link unit benches (Verilator)
ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/link/unit
VFLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style

COMMON = $(addprefix $(ROOT)/rtl/common/,rtr_pkg.sv buffer_pkg.sv cdc_sync.sv cdc_gray.sv \
         cdc_pulse.sv cdc_word.sv reset_sync.sv reset_bridge.sv lutram_fifo.sv)
LINK_RTL   = $(ROOT)/rtl/link/link_pkg.sv $(filter-out %/link_pkg.sv,$(wildcard $(ROOT)/rtl/link/*.sv))

.PHONY: all coding phy link mutants clean

all: coding phy link

coding:
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module tb_coding -Mdir $(BUILD)/coding -o tb_coding \
	  $(ROOT)/rtl/link/link_pkg.sv tb_coding.sv
	g++ -O2 -std=c++17 -o $(BUILD)/coding_ref coding_ref.cpp $(ROOT)/refmodel/code8b10b.cpp
	$(BUILD)/coding_ref > $(BUILD)/coding_ref.txt
	$(BUILD)/coding/tb_coding +reference=$(BUILD)/coding_ref.txt | tee $(BUILD)/coding.log
	grep -q '^1 passed, 0 failed' $(BUILD)/coding.log

phy:
	verilator $(VFLAGS) --top-module tb_phy -Mdir $(BUILD)/phy -o tb_phy $(COMMON) $(LINK_RTL) tb_phy.sv
	$(BUILD)/phy/tb_phy | tee $(BUILD)/phy.log
	grep -q ' 0 failed' $(BUILD)/phy.log

link:
	mkdir -p $(BUILD)
	verilator $(VFLAGS) --top-module tb_link -Mdir $(BUILD)/link -o tb_link $(COMMON) \
	  $(ROOT)/rtl/common/bram_512x36.sv $(ROOT)/rtl/common/reset_bridge_side.sv \
	  $(ROOT)/rtl/common/ingress_buffer.sv $(ROOT)/rtl/common/egress_buffer.sv \
	  $(LINK_RTL) link_wire.sv link_core_end.sv tb_link.sv > $(BUILD)/link.build.log
	$(BUILD)/link/tb_link | tee $(BUILD)/link.log
	grep -q ' 0 failed' $(BUILD)/link.log

clean:
	rm -rf $(BUILD)

# Each mutant must make its bench fail: a wrong code table entry, a credit
# word gap over the limit, and a credit word that counts the open frame.
MUTANT = $(BUILD)/mutant
mutants: coding
	rm -rf $(MUTANT) && mkdir -p $(MUTANT)/code $(MUTANT)/gap $(MUTANT)/open
	cp $(ROOT)/rtl/link/*.sv $(MUTANT)/code/
	sed -i "s/5'd13: return 6'b101100;/5'd13: return 6'b101010;/" $(MUTANT)/code/link_pkg.sv
	! cmp -s $(MUTANT)/code/link_pkg.sv $(ROOT)/rtl/link/link_pkg.sv
	verilator $(VFLAGS) --top-module tb_coding -Mdir $(MUTANT)/code/obj -o tb_coding \
	  $(MUTANT)/code/link_pkg.sv tb_coding.sv > $(MUTANT)/code.build.log
	$(MUTANT)/code/obj/tb_coding +reference=$(BUILD)/coding_ref.txt > $(MUTANT)/code.log || true
	grep -q '^0 passed, 1 failed' $(MUTANT)/code.log
	cp $(ROOT)/rtl/link/*.sv $(MUTANT)/gap/
	sed -i "s/CREDIT_GAP = 248;/CREDIT_GAP = 300;/" $(MUTANT)/gap/link_pkg.sv
	! cmp -s $(MUTANT)/gap/link_pkg.sv $(ROOT)/rtl/link/link_pkg.sv
	$(MAKE) link BUILD=$(MUTANT)/gap/obj LINK_RTL="$(MUTANT)/gap/link_pkg.sv $$(ls $(MUTANT)/gap/link_*.sv | grep -v link_pkg | tr '\n' ' ')" || true
	grep -q ' passed, [1-9][0-9]* failed' $(MUTANT)/gap/obj/link.log
	cp $(ROOT)/rtl/link/*.sv $(MUTANT)/open/
	sed -i "s/assign cw_next = '{charged: ended,/assign cw_next = '{charged: charged,/" $(MUTANT)/open/link_tx_frame.sv
	! cmp -s $(MUTANT)/open/link_tx_frame.sv $(ROOT)/rtl/link/link_tx_frame.sv
	$(MAKE) link BUILD=$(MUTANT)/open/obj LINK_RTL="$(MUTANT)/open/link_pkg.sv $$(ls $(MUTANT)/open/link_*.sv | grep -v link_pkg | tr '\n' ' ')" || true
	grep -q ' passed, [1-9][0-9]* failed' $(MUTANT)/open/obj/link.log
	@echo "all mutants caught"
