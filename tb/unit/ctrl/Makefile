# Unit benches of the control unit
ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/ctrl/unit
VERILATOR ?= verilator
VFLAGS    := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style
SEED      ?= 1

COMMON := $(ROOT)/rtl/common
CTRL   := $(ROOT)/rtl/ctrl
PKG    := $(COMMON)/rtr_pkg.sv $(COMMON)/buffer_pkg.sv $(CTRL)/ctrl_pkg.sv
UNIT   := $(PKG) $(filter-out %_pkg.sv,$(wildcard $(COMMON)/*.sv) $(wildcard $(CTRL)/*.sv))

.PHONY: test counters tables unit xcheck sc-port sc-port-mutant
test: counters tables unit xcheck

counters:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_event_counters -Mdir $(BUILD)/$@ -GSEED=$(SEED) \
	  $(COMMON)/rtr_pkg.sv $(CTRL)/ctrl_pkg.sv $(CTRL)/event_counters.sv tb_event_counters.sv > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_event_counters | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log

tables:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_route_tables -Mdir $(BUILD)/$@ -GSEED=$(SEED) \
	  $(COMMON)/rtr_pkg.sv $(CTRL)/ctrl_pkg.sv $(CTRL)/route_tables.sv tb_route_tables.sv > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_route_tables | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log

unit:
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_ctrl_unit -Mdir $(BUILD)/$@ -GSEED=$(SEED) \
	  $(UNIT) tb_ctrl_unit.sv > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_ctrl_unit | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log

# four-state run in Icarus: no control output unknown after reset
xcheck:
	mkdir -p $(BUILD)
	iverilog -g2012 -s tb_ctrl_unit_x -o $(BUILD)/xcheck.vvp $(UNIT) tb_ctrl_unit_x.sv 2> $(BUILD)/xcheck.build.log
	vvp -n $(BUILD)/xcheck.vvp | tee $(BUILD)/xcheck.log
	grep -q '^PASS' $(BUILD)/xcheck.log

# One spacecraft-computer port at the fastest and the slowest baud. The bench
# is clocked from its own C++ main and has no timed processes, which brings
# the slowest rate's 14 s of simulated time down to about eight minutes.
PORT       := $(PKG) $(filter-out %_pkg.sv,$(wildcard $(COMMON)/*.sv)) $(CTRL)/sc_port.sv $(CTRL)/sc_uart_tx.sv
PORT_FLAGS := --cc --exe --build -CFLAGS -O2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

sc-port:
	mkdir -p $(BUILD)
	$(VERILATOR) $(PORT_FLAGS) --top-module tb_sc_port -Mdir $(BUILD)/$@ -GSEED=$(SEED) \
	  $(PORT) $(CTRL)/sc_uart_rx.sv tb_sc_port.sv $(CURDIR)/tb_sc_port_main.cpp > $(BUILD)/$@.build.log 2>&1
	$(BUILD)/$@/Vtb_sc_port +clock_file=$(BUILD)/$@.clock | tee $(BUILD)/$@.log | grep -v '^-'
	grep -q '^PASS' $(BUILD)/$@.log

# A receiver whose bit time keeps only 15 bits passes the fastest phase and
# must fail the slowest, here with one smallest packet each way.
sc-port-mutant:
	mkdir -p $(MUTANT_DIR)
	sed -e 's/bit_time <= divider_less_one;/bit_time <= {1'"'"'b0, divider_less_one[14:0]};/' \
	    $(CTRL)/sc_uart_rx.sv > $(MUTANT_DIR)/sc_uart_rx.sv
	! cmp -s $(CTRL)/sc_uart_rx.sv $(MUTANT_DIR)/sc_uart_rx.sv
	$(VERILATOR) $(PORT_FLAGS) --top-module tb_sc_port -Mdir $(MUTANT_DIR)/sc_port -GSEED=$(SEED) \
	  $(PORT) $(MUTANT_DIR)/sc_uart_rx.sv tb_sc_port.sv $(CURDIR)/tb_sc_port_main.cpp > $(MUTANT_DIR)/sc_port.build.log 2>&1
	$(MUTANT_DIR)/sc_port/Vtb_sc_port +only=1 > $(MUTANT_DIR)/sc_port_fastest.log
	grep -q '^PASS tb_sc_port' $(MUTANT_DIR)/sc_port_fastest.log
	$(MUTANT_DIR)/sc_port/Vtb_sc_port +only=2 +short > $(MUTANT_DIR)/sc_port.log
	grep -q '^FAIL tb_sc_port' $(MUTANT_DIR)/sc_port.log
	@echo "PASS the slowest rate caught the 15-bit receiver bit time"

# Each bench must fail on its planted fault: pending counts that wrap after 127 events,
# the table write bypass removed, a MAC register read that does not wait for a
# lookup, a bridge that drops a strobe arriving while the last access drains,
# a UART line without its reset value, and a space packet cut by an abort
# that is closed with its true CRC.
MUTANT_DIR := $(BUILD)/mutants

.PHONY: mutants
mutants:
	mkdir -p $(MUTANT_DIR)
	sed -e 's/~(state\[7\] ^ state\[5\] ^ state\[4\] ^ state\[3\])/~(state[6] ^ state[5])/' \
	    $(CTRL)/event_counters.sv > $(MUTANT_DIR)/event_counters.sv
	! cmp -s $(CTRL)/event_counters.sv $(MUTANT_DIR)/event_counters.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_event_counters -Mdir $(MUTANT_DIR)/counters \
	  $(COMMON)/rtr_pkg.sv $(CTRL)/ctrl_pkg.sv $(MUTANT_DIR)/event_counters.sv tb_event_counters.sv > $(MUTANT_DIR)/counters.build.log 2>&1
	$(MUTANT_DIR)/counters/Vtb_event_counters > $(MUTANT_DIR)/counters.log
	grep -q '^FAIL tb_event_counters' $(MUTANT_DIR)/counters.log
	sed -e 's/lk_entry <= lk_collide ? lk_bypass : route_a_q;/lk_entry <= route_a_q;/' \
	    $(CTRL)/route_tables.sv > $(MUTANT_DIR)/route_tables.sv
	! cmp -s $(CTRL)/route_tables.sv $(MUTANT_DIR)/route_tables.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_route_tables -Mdir $(MUTANT_DIR)/tables \
	  $(COMMON)/rtr_pkg.sv $(CTRL)/ctrl_pkg.sv $(MUTANT_DIR)/route_tables.sv tb_route_tables.sv > $(MUTANT_DIR)/tables.build.log 2>&1
	$(MUTANT_DIR)/tables/Vtb_route_tables > $(MUTANT_DIR)/tables.log
	grep -q '^FAIL tb_route_tables' $(MUTANT_DIR)/tables.log
	sed -e 's/  assign mac_read_now = mac_read_pending \&\& !mac_lookup;/  assign mac_read_now = mac_read_pending;/' \
	    $(CTRL)/route_tables.sv > $(MUTANT_DIR)/route_tables_mac.sv
	! cmp -s $(CTRL)/route_tables.sv $(MUTANT_DIR)/route_tables_mac.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_route_tables -Mdir $(MUTANT_DIR)/tables_mac \
	  $(COMMON)/rtr_pkg.sv $(CTRL)/ctrl_pkg.sv $(MUTANT_DIR)/route_tables_mac.sv tb_route_tables.sv > $(MUTANT_DIR)/tables_mac.build.log 2>&1
	$(MUTANT_DIR)/tables_mac/Vtb_route_tables > $(MUTANT_DIR)/tables_mac.log
	grep -q '^FAIL tb_route_tables' $(MUTANT_DIR)/tables_mac.log
	sed -e 's/if ((s_write || s_read) \&\& src_state != S_IDLE) begin/if (1'"'"'b0) begin/' \
	    $(CTRL)/reg_cdc.sv > $(MUTANT_DIR)/reg_cdc.sv
	! cmp -s $(CTRL)/reg_cdc.sv $(MUTANT_DIR)/reg_cdc.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_ctrl_unit -Mdir $(MUTANT_DIR)/unit -GSEED=$(SEED) \
	  $(filter-out $(CTRL)/reg_cdc.sv,$(UNIT)) $(MUTANT_DIR)/reg_cdc.sv tb_ctrl_unit.sv > $(MUTANT_DIR)/unit.build.log 2>&1
	$(MUTANT_DIR)/unit/Vtb_ctrl_unit +tests=2 > $(MUTANT_DIR)/unit.log
	grep -q '^FAIL tb_ctrl_unit' $(MUTANT_DIR)/unit.log
	sed -e "s/      txd       <= 1'b1;/      txd       <= txd;/" $(CTRL)/sc_uart_tx.sv > $(MUTANT_DIR)/sc_uart_tx.sv
	! cmp -s $(CTRL)/sc_uart_tx.sv $(MUTANT_DIR)/sc_uart_tx.sv
	iverilog -g2012 -s tb_ctrl_unit_x -o $(MUTANT_DIR)/xcheck.vvp $(filter-out $(CTRL)/sc_uart_tx.sv,$(UNIT)) \
	  $(MUTANT_DIR)/sc_uart_tx.sv tb_ctrl_unit_x.sv 2> $(MUTANT_DIR)/xcheck.build.log
	vvp -n $(MUTANT_DIR)/xcheck.vvp > $(MUTANT_DIR)/xcheck.log
	grep -q '^FAIL tb_ctrl_unit_x' $(MUTANT_DIR)/xcheck.log
	sed -e 's/ \^ {8{tx_cut}};/;/' \
	    $(CTRL)/sc_port.sv > $(MUTANT_DIR)/sc_port.sv
	! cmp -s $(CTRL)/sc_port.sv $(MUTANT_DIR)/sc_port.sv
	$(VERILATOR) $(VFLAGS) --top-module tb_ctrl_unit -Mdir $(MUTANT_DIR)/cut -GSEED=$(SEED) \
	  $(filter-out $(CTRL)/sc_port.sv,$(UNIT)) $(MUTANT_DIR)/sc_port.sv tb_ctrl_unit.sv > $(MUTANT_DIR)/cut.build.log 2>&1
	$(MUTANT_DIR)/cut/Vtb_ctrl_unit +only=12 > $(MUTANT_DIR)/cut.log
	grep -q '^FAIL tb_ctrl_unit' $(MUTANT_DIR)/cut.log
	@echo "PASS every planted fault was caught"
