# Unit benches of the register file, the command crossing, the core control
# and the pass-through pipe. Run from the repository root or from here.

ROOT  ?= $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit/control
SEED  ?= 1

RTL = $(ROOT)/rtl
SIM = $(ROOT)/sim

CONTROL_SOURCES = control_tb.sv $(RTL)/itd_reset_sync.v $(RTL)/itd_apb_regs.v $(RTL)/itd_apb_byte.v \
                  $(RTL)/itd_cmd_cdc.v $(RTL)/itd_ctrl.v $(RTL)/itd_sync.v $(RTL)/itd_cgate.v $(SIM)/asap7_icg.v
WDB_SOURCES = wdb_pipe_tb.sv $(RTL)/itd_wdb_pipe.v $(RTL)/itd_cgate.v $(SIM)/asap7_icg.v

VERILATOR = verilator --binary --timing -j 4 -Wno-fatal

.PHONY: all verilator icarus clean

all: verilator icarus

verilator: $(BUILD)/control/control_tb $(BUILD)/wdb/wdb_pipe_tb
	$(BUILD)/control/control_tb +seed=$(SEED)
	$(BUILD)/wdb/wdb_pipe_tb

# four-state runs of the same benches
icarus: $(BUILD)/control.vvp $(BUILD)/wdb.vvp
	vvp -n $(BUILD)/control.vvp +seed=$(SEED)
	vvp -n $(BUILD)/wdb.vvp

$(BUILD)/control/control_tb: $(CONTROL_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module control_tb -Mdir $(BUILD)/control -o control_tb $(CONTROL_SOURCES)

$(BUILD)/wdb/wdb_pipe_tb: $(WDB_SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module wdb_pipe_tb -Mdir $(BUILD)/wdb -o wdb_pipe_tb $(WDB_SOURCES)

$(BUILD)/control.vvp: $(CONTROL_SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $(CONTROL_SOURCES)

$(BUILD)/wdb.vvp: $(WDB_SOURCES)
	mkdir -p $(BUILD)
	iverilog -g2012 -o $@ $(WDB_SOURCES)

clean:
	rm -rf $(BUILD)
