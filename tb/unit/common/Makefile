# Unit benches for the clock-crossing blocks and the dual-clock buffers
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/eth/unit_common
VERILATOR ?= verilator
VFLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
RTL       := $(ROOT)/rtl/common
SEED      ?= 1

BASE    := $(RTL)/buffer_pkg.sv $(RTL)/cdc_sync.sv $(RTL)/cdc_word.sv $(RTL)/bram_512x36.sv $(RTL)/bram_2048x9.sv \
	         $(RTL)/reset_bridge.sv $(RTL)/reset_bridge_side.sv
IB_SRC  := $(BASE) $(RTL)/ingress_buffer.sv tb_ingress_buffer.sv
EB_SRC  := $(BASE) $(RTL)/egress_buffer.sv tb_egress_buffer.sv
LF_SRC  := $(RTL)/cdc_sync.sv $(RTL)/cdc_gray.sv $(RTL)/cdc_pulse.sv $(RTL)/lutram_fifo.sv tb_lutram_fifo.sv

# ingress sizes: one block, two blocks, the link size and the Ethernet size
IB_SIZES := 1 2 9 23
# egress size and mode pairs (0 cut-through, 1 store-and-forward, 2 accept-whole)
EB_CASES := 2-0 5-1 1-1 1-2

.PHONY: test lint clean mutants cells
test: $(IB_SIZES:%=ib-%) $(EB_CASES:%=eb-%) lf

# The same benches on the block RAM wrappers as synthesis builds them, with
# DP16KD cells in output-register mode and the netlist test's model of the cell.
CELL_MODEL := $(ROOT)/tb/netlist/DP16KD.sv
cells:
	$(MAKE) ib-9 ib-23 eb-5-1 eb-2-0 BUILD=$(BUILD)/cells VFLAGS="$(VFLAGS) -DSYNTHESIS" BASE="$(BASE) $(CELL_MODEL)"

ib-%:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_ingress_buffer -Mdir $(BUILD)/$@ -GDEPTH_BLOCKS=$* -GSEED=$(SEED) $(IB_SRC) > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_ingress_buffer | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log

eb-%:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_egress_buffer -Mdir $(BUILD)/$@ \
	  -GDEPTH_BLOCKS=$(word 1,$(subst -, ,$*)) -GMODE=$(word 2,$(subst -, ,$*)) -GSEED=$(SEED) $(EB_SRC) > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_egress_buffer | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log

lf:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_lutram_fifo -Mdir $(BUILD)/$@ -GSEED=$(SEED) $(LF_SRC) > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_lutram_fifo | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log

lint:
	for top in ingress_buffer egress_buffer lutram_fifo cdc_pulse reset_sync; do \
	  $(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module $$top lint.vlt $(RTL)/buffer_pkg.sv \
	    $(filter-out $(RTL)/buffer_pkg.sv $(RTL)/rtr_pkg.sv,$(wildcard $(RTL)/*.sv)) || exit 1; \
	done

clean:
	rm -rf $(BUILD)

# Each mutant must make its bench fail: a header slot written non-zero, a
# store-and-forward egress that shows words before the end of the packet,
# a reset bridge that acknowledges before an abort has been delivered, an
# ingress buffer whose 512x36 blocks after the banks are decoded one bank
# too high, and one that lets the old release pointer cross after a clear.
MUTANT = $(BUILD)/mutant
mutants:
	rm -rf $(MUTANT) && mkdir -p $(MUTANT)
	for m in header early cut bank stale; do mkdir -p $(MUTANT)/$$m/rtl/common && cp $(RTL)/*.sv $(MUTANT)/$$m/rtl/common/; done
	sed -i "s/2'd2: begin write_next = 1'b1; write_ptr_next = slot_ptr; write_data_next = '0; end/2'd2: begin write_next = 1'b1; write_ptr_next = slot_ptr; write_data_next = 36'd1; end/" $(MUTANT)/header/rtl/common/ingress_buffer.sv
	! cmp -s $(MUTANT)/header/rtl/common/ingress_buffer.sv $(RTL)/ingress_buffer.sv
	sed -i "s/            if (!CUT) commit_ptr <= advance(wr_ptr);/            commit_ptr <= advance(wr_ptr);/; s/        if (CUT \&\& write_now) commit_ptr <= advance(wr_ptr);/        if (write_now) commit_ptr <= advance(wr_ptr);/" $(MUTANT)/early/rtl/common/egress_buffer.sv
	! cmp -s $(MUTANT)/early/rtl/common/egress_buffer.sv $(RTL)/egress_buffer.sv
	sed -i "s/if (!ack \&\& peer_request_seen \&\& !busy) ack_next = 1'b1;/if (!ack \&\& peer_request_seen) ack_next = 1'b1;/" $(MUTANT)/cut/rtl/common/reset_bridge_side.sv
	! cmp -s $(MUTANT)/cut/rtl/common/reset_bridge_side.sv $(RTL)/reset_bridge_side.sv
	sed -i "s/(address >> 9) == AW'(3 \* BANKS + s)/(address >> 9) == AW'(4 * BANKS + s)/" $(MUTANT)/bank/rtl/common/ingress_buffer.sv
	! cmp -s $(MUTANT)/bank/rtl/common/ingress_buffer.sv $(RTL)/ingress_buffer.sv
	! $(MAKE) ib-2 RTL=$(MUTANT)/header/rtl/common BUILD=$(MUTANT)/header/obj
	! $(MAKE) eb-1-1 RTL=$(MUTANT)/early/rtl/common BUILD=$(MUTANT)/early/obj
	! $(MAKE) eb-2-0 RTL=$(MUTANT)/cut/rtl/common BUILD=$(MUTANT)/cut/obj
	sed -i "s/.src_hold(core_clear || release_stale)/.src_hold(core_clear)/" $(MUTANT)/stale/rtl/common/ingress_buffer.sv
	! cmp -s $(MUTANT)/stale/rtl/common/ingress_buffer.sv $(RTL)/ingress_buffer.sv
	! $(MAKE) ib-9 RTL=$(MUTANT)/bank/rtl/common BUILD=$(MUTANT)/bank/obj
	! $(MAKE) ib-9 RTL=$(MUTANT)/stale/rtl/common BUILD=$(MUTANT)/stale/obj
	@echo "all five mutants caught"
