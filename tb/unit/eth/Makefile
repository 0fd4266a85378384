# Unit bench for the Ethernet port
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/eth/unit_eth
VERILATOR ?= verilator
VFLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

PACKAGES  := $(ROOT)/rtl/common/rtr_pkg.sv $(ROOT)/rtl/common/buffer_pkg.sv $(ROOT)/rtl/eth/eth_pkg.sv
SOURCES   := $(PACKAGES) $(filter-out $(PACKAGES),$(wildcard $(ROOT)/rtl/common/*.sv) $(wildcard $(ROOT)/rtl/eth/*.sv))

.PHONY: test lint clean mutants xcheck
test: xcheck
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_eth_port -Mdir $(BUILD)/obj $(SOURCES) tb_eth_port.sv > $(BUILD)/build.log 2>&1
	$(BUILD)/obj/Vtb_eth_port | tee $(BUILD)/run.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/run.log

# four-state run in Icarus: no unknown control output after reset
xcheck:
	mkdir -p $(BUILD)
	iverilog -g2012 -o $(BUILD)/xcheck.vvp -s tb_eth_port_x $(SOURCES) tb_eth_port_x.sv 2> $(BUILD)/xcheck.build.log
	vvp -n $(BUILD)/xcheck.vvp | tee $(BUILD)/xcheck.log
	grep -q '^PASS' $(BUILD)/xcheck.log

lint:
	$(VERILATOR) --lint-only -Wall -Wno-UNUSEDPARAM --top-module eth_port lint.vlt $(SOURCES)

clean:
	rm -rf $(BUILD)

# Each mutant must make the bench fail: a wrong FCS residue, padding one
# byte short, a CAM search that takes every match, not only the first, a
# receive clock monitor that leaves reset counting the clock as lost, a
# policer that takes no tokens for a committed frame, a policer that lands
# a control or depth write on the bucket being decided, and a transmitter
# that takes a lookup made ahead without checking its routing ID.
MUTANT = $(BUILD)/mutant
mutants:
	rm -rf $(MUTANT) && mkdir -p $(MUTANT)
	for m in residue pad cam monitor policer hold ahead; do mkdir -p $(MUTANT)/$$m/rtl && cp -r $(ROOT)/rtl/common $(ROOT)/rtl/eth $(MUTANT)/$$m/rtl/; done
	sed -i "s/CRC_RESIDUE = 32'hDEBB_20E3;/CRC_RESIDUE = 32'hDEBB_20E2;/" $(MUTANT)/residue/rtl/eth/eth_pkg.sv
	! cmp -s $(MUTANT)/residue/rtl/eth/eth_pkg.sv $(ROOT)/rtl/eth/eth_pkg.sv
	sed -i "s/6'(MIN_PAYLOAD - 1)/6'(MIN_PAYLOAD - 2)/g" $(MUTANT)/pad/rtl/eth/eth_tx.sv
	! cmp -s $(MUTANT)/pad/rtl/eth/eth_tx.sv $(ROOT)/rtl/eth/eth_tx.sv
	sed -i "s/assign first_hit = matching \&\& \&slice_equal \&\& !search_hit;/assign first_hit = matching \&\& \&slice_equal;/" $(MUTANT)/cam/rtl/eth/eth_cam.sv
	! cmp -s $(MUTANT)/cam/rtl/eth/eth_cam.sv $(ROOT)/rtl/eth/eth_cam.sv
	sed -i "s/rx_lost      <= 1'b0;/rx_lost      <= 1'b1;/" $(MUTANT)/monitor/rtl/eth/eth_rx_capture.sv
	! cmp -s $(MUTANT)/monitor/rtl/eth/eth_rx_capture.sv $(ROOT)/rtl/eth/eth_rx_capture.sv
	sed -i "s/else if (decide_now \&\& !(asked_room \&\& tokens_cover)) asked_length/else if (decide_now) asked_length/" $(MUTANT)/policer/rtl/eth/eth_policer.sv
	! cmp -s $(MUTANT)/policer/rtl/eth/eth_policer.sv $(ROOT)/rtl/eth/eth_policer.sv
	sed -i "s/assign held \( *\)= op_settings \&\& span \&\& target == bucket;/assign held \1= 1'b0;/" $(MUTANT)/hold/rtl/eth/eth_policer.sv
	! cmp -s $(MUTANT)/hold/rtl/eth/eth_policer.sv $(ROOT)/rtl/eth/eth_policer.sv
	sed -i "s/ \&\& lookup_rid == header_rid;/;/" $(MUTANT)/ahead/rtl/eth/eth_tx.sv
	! cmp -s $(MUTANT)/ahead/rtl/eth/eth_tx.sv $(ROOT)/rtl/eth/eth_tx.sv
	for m in residue pad cam monitor policer hold ahead; do \
	  if $(MAKE) test ROOT=$(MUTANT)/$$m BUILD=$(MUTANT)/$$m/obj > $(MUTANT)/$$m.log 2>&1; then \
	    echo "mutant $$m not caught"; exit 1; fi; \
	done
	@echo "all seven mutants caught"
