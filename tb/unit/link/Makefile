# Board link unit benches (Verilator)
LINK_ROOT  ?= $(abspath ../../..)
UNIT_BUILD ?= $(LINK_ROOT)/build/link/unit
VFLAGS = --binary --timing -Wno-fatal -Wno-lint -Wno-style

COMMON = $(addprefix $(LINK_ROOT)/rtl/common/,rtr_pkg.sv buffer_pkg.sv cdc_sync.sv cdc_gray.sv \
         cdc_pulse.sv cdc_word.sv reset_sync.sv reset_copy.sv reset_bridge.sv lutram_fifo.sv skid_register.sv)
LINK_RTL   = $(LINK_ROOT)/rtl/link/link_pkg.sv $(filter-out %/link_pkg.sv,$(wildcard $(LINK_ROOT)/rtl/link/*.sv))

.PHONY: all coding phy align link four-state mutants clean

all: coding phy align link four-state

coding:
	mkdir -p $(UNIT_BUILD)
	verilator $(VFLAGS) --top-module tb_coding -Mdir $(UNIT_BUILD)/coding -o tb_coding \
	  $(LINK_ROOT)/rtl/link/link_pkg.sv tb_coding.sv
	g++ -O2 -std=c++17 -o $(UNIT_BUILD)/coding_ref coding_ref.cpp $(LINK_ROOT)/refmodel/code8b10b.cpp
	$(UNIT_BUILD)/coding_ref > $(UNIT_BUILD)/coding_ref.txt
	$(UNIT_BUILD)/coding/tb_coding +reference=$(UNIT_BUILD)/coding_ref.txt | tee $(UNIT_BUILD)/coding.log
	grep -q '^1 passed, 0 failed' $(UNIT_BUILD)/coding.log

phy:
	mkdir -p $(UNIT_BUILD)
	verilator $(VFLAGS) --top-module tb_phy -Mdir $(UNIT_BUILD)/phy -o tb_phy $(COMMON) $(LINK_RTL) tb_phy.sv
	$(UNIT_BUILD)/phy/tb_phy | tee $(UNIT_BUILD)/phy.log
	grep -q ' 0 failed' $(UNIT_BUILD)/phy.log

align:
	mkdir -p $(UNIT_BUILD)
	verilator $(VFLAGS) --top-module tb_align -Mdir $(UNIT_BUILD)/align -o tb_align $(COMMON) $(LINK_RTL) tb_align.sv
	$(UNIT_BUILD)/align/tb_align | tee $(UNIT_BUILD)/align.log
	grep -q '^1 passed, 0 failed' $(UNIT_BUILD)/align.log

link:
	mkdir -p $(UNIT_BUILD)
	verilator $(VFLAGS) --top-module tb_link -Mdir $(UNIT_BUILD)/link -o tb_link $(COMMON) \
	  $(LINK_ROOT)/rtl/common/bram_512x36.sv $(LINK_ROOT)/rtl/common/bram_2048x9.sv $(LINK_ROOT)/rtl/common/reset_bridge_side.sv \
	  $(LINK_ROOT)/rtl/common/ingress_buffer.sv $(LINK_ROOT)/rtl/common/egress_buffer.sv \
	  $(LINK_RTL) link_wire.sv link_core_end.sv tb_link.sv > $(UNIT_BUILD)/link.build.log
	$(UNIT_BUILD)/link/tb_link | tee $(UNIT_BUILD)/link.log
	grep -q ' 0 failed' $(UNIT_BUILD)/link.log

four-state:
	mkdir -p $(UNIT_BUILD)
	iverilog -g2012 -o $(UNIT_BUILD)/four_state.vvp -s tb_four_state $(COMMON) \
	  $(LINK_ROOT)/rtl/common/bram_512x36.sv $(LINK_ROOT)/rtl/common/bram_2048x9.sv $(LINK_ROOT)/rtl/common/reset_bridge_side.sv \
	  $(LINK_ROOT)/rtl/common/ingress_buffer.sv $(LINK_ROOT)/rtl/common/egress_buffer.sv \
	  $(LINK_RTL) tb_four_state.sv > $(UNIT_BUILD)/four_state.build.log 2>&1
	vvp -n $(UNIT_BUILD)/four_state.vvp | tee $(UNIT_BUILD)/four_state.log
	grep -q '^1 passed, 0 failed' $(UNIT_BUILD)/four_state.log

clean:
	rm -rf $(UNIT_BUILD)

# Each mutant must make its bench fail: a wrong code table entry, a credit
# word gap over the limit, a credit word that counts the open frame, an
# aligner that checks the wrong offset when a candidate falls on its own
# boundary's phase, a receive FIFO whose read pointer crosses one word
# late, and a deskew that pairs any two commas instead of two markers.
MUTANT = $(UNIT_BUILD)/mutant
mutants: coding
	rm -rf $(MUTANT) && mkdir -p $(MUTANT)/code $(MUTANT)/gap $(MUTANT)/open $(MUTANT)/move $(MUTANT)/fifo $(MUTANT)/marker
	cp $(LINK_ROOT)/rtl/link/*.sv $(MUTANT)/code/
	sed -i "s/5'd13: return 6'b101100;/5'd13: return 6'b101010;/" $(MUTANT)/code/link_pkg.sv
	! cmp -s $(MUTANT)/code/link_pkg.sv $(LINK_ROOT)/rtl/link/link_pkg.sv
	verilator $(VFLAGS) --top-module tb_coding -Mdir $(MUTANT)/code/obj -o tb_coding \
	  $(MUTANT)/code/link_pkg.sv tb_coding.sv > $(MUTANT)/code.build.log
	$(MUTANT)/code/obj/tb_coding +reference=$(UNIT_BUILD)/coding_ref.txt > $(MUTANT)/code.log || true
	grep -q '^0 passed, 1 failed' $(MUTANT)/code.log
	cp $(LINK_ROOT)/rtl/link/*.sv $(MUTANT)/gap/
	sed -i "s/CREDIT_GAP = 248;/CREDIT_GAP = 300;/" $(MUTANT)/gap/link_pkg.sv
	! cmp -s $(MUTANT)/gap/link_pkg.sv $(LINK_ROOT)/rtl/link/link_pkg.sv
	$(MAKE) link UNIT_BUILD=$(MUTANT)/gap/obj LINK_RTL="$(MUTANT)/gap/link_pkg.sv $$(ls $(MUTANT)/gap/link_*.sv | grep -v link_pkg | tr '\n' ' ')" || true
	grep -q ' passed, [1-9][0-9]* failed' $(MUTANT)/gap/obj/link.log
	cp $(LINK_ROOT)/rtl/link/*.sv $(MUTANT)/open/
	sed -i "s/{ended, rx_limit/{charged, rx_limit/g" $(MUTANT)/open/link_tx_frame.sv
	! cmp -s $(MUTANT)/open/link_tx_frame.sv $(LINK_ROOT)/rtl/link/link_tx_frame.sv
	$(MAKE) link UNIT_BUILD=$(MUTANT)/open/obj LINK_RTL="$(MUTANT)/open/link_pkg.sv $$(ls $(MUTANT)/open/link_*.sv | grep -v link_pkg | tr '\n' ' ')" || true
	grep -q ' passed, [1-9][0-9]* failed' $(MUTANT)/open/obj/link.log
	cp $(LINK_ROOT)/rtl/link/*.sv $(MUTANT)/move/
	sed -i "s/!(phase\[1\] && !offset);/!(phase[1] \&\& offset);/" $(MUTANT)/move/link_rx_lane.sv
	! cmp -s $(MUTANT)/move/link_rx_lane.sv $(LINK_ROOT)/rtl/link/link_rx_lane.sv
	$(MAKE) align UNIT_BUILD=$(MUTANT)/move/obj LINK_RTL="$(MUTANT)/move/link_pkg.sv $$(ls $(MUTANT)/move/link_*.sv | grep -v link_pkg | tr '\n' ' ')" || true
	grep -q '^0 passed, 1 failed' $(MUTANT)/move/obj/align.log
	cp $(LINK_ROOT)/rtl/link/*.sv $(MUTANT)/fifo/
	sed -i "s/rd_gray  <= gray(rd_ptr_next);/rd_gray  <= gray(rd_ptr);/" $(MUTANT)/fifo/link_rx_fifo.sv
	! cmp -s $(MUTANT)/fifo/link_rx_fifo.sv $(LINK_ROOT)/rtl/link/link_rx_fifo.sv
	$(MAKE) align UNIT_BUILD=$(MUTANT)/fifo/obj LINK_RTL="$(MUTANT)/fifo/link_pkg.sv $$(ls $(MUTANT)/fifo/link_*.sv | grep -v link_pkg | tr '\n' ' ')" || true
	grep -q '^0 passed, 1 failed' $(MUTANT)/fifo/obj/align.log
	cp $(LINK_ROOT)/rtl/link/*.sv $(MUTANT)/marker/
	sed -i "s/head_marker\[l\] <= is_marker(lane_code\[l\]);/head_marker[l] <= is_comma(lane_code[l]);/" $(MUTANT)/marker/link_rx_deskew.sv
	! cmp -s $(MUTANT)/marker/link_rx_deskew.sv $(LINK_ROOT)/rtl/link/link_rx_deskew.sv
	$(MAKE) phy UNIT_BUILD=$(MUTANT)/marker/obj LINK_RTL="$(MUTANT)/marker/link_pkg.sv $$(ls $(MUTANT)/marker/link_*.sv | grep -v link_pkg | tr '\n' ' ')" || true
	grep -q 'skew sweep: [0-9]* runs, [1-9][0-9]* failed' $(MUTANT)/marker/obj/phy.log
	@echo "all mutants caught"
