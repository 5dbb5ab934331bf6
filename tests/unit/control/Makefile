# ----------------------------------------------------------------------------
# Makefile - control unit testbenches
# ----------------------------------------------------------------------------

ROOT      := $(abspath ../../..)
RTL       := $(ROOT)/rtl
BUILD     := $(ROOT)/build/control
VERILATOR := verilator --binary --timing -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
             -Wno-UNDRIVEN -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-BLKSEQ -Wno-MULTIDRIVEN \
             -Wno-PROCASSINIT -Wno-VARHIDDEN -Wno-UNUSEDPARAM -Wno-INITIALDLY
SEED      ?= 1
BREAK     ?= 0

# Verilator makes its output folder but not the folders above it.
$(shell mkdir -p $(BUILD))

.PHONY: all ingest assembler htx_ctrl pass_table clean

all: ingest assembler htx_ctrl pass_table

ingest: $(BUILD)/tb_ingest/Vtb_ingest
	$< +seed=$(SEED) +break=$(BREAK)

assembler: $(BUILD)/tb_assembler/Vtb_assembler
	$< +seed=$(SEED) +break=$(BREAK)

htx_ctrl: $(BUILD)/tb_htx_ctrl/Vtb_htx_ctrl
	$< +seed=$(SEED) +break=$(BREAK)

pass_table: $(BUILD)/tb_pass_table/Vtb_pass_table
	$< +seed=$(SEED) +break=$(BREAK)

# The clock gate cell is a behavioural model, since the kit's model needs its timing checks.
$(BUILD)/tb_ingest/Vtb_ingest: tb_ingest.sv icg_model.sv $(RTL)/ingest.sv $(RTL)/clock_gate.sv
	$(VERILATOR) --top-module tb_ingest -Mdir $(BUILD)/tb_ingest -o Vtb_ingest tb_ingest.sv icg_model.sv \
	    $(RTL)/clock_gate.sv $(RTL)/ingest.sv

$(BUILD)/tb_assembler/Vtb_assembler: tb_assembler.sv $(RTL)/assembler.sv
	$(VERILATOR) --top-module tb_assembler -Mdir $(BUILD)/tb_assembler -o Vtb_assembler tb_assembler.sv $(RTL)/assembler.sv

$(BUILD)/tb_htx_ctrl/Vtb_htx_ctrl: tb_htx_ctrl.sv $(RTL)/htx_ctrl.sv
	$(VERILATOR) --top-module tb_htx_ctrl -Mdir $(BUILD)/tb_htx_ctrl -o Vtb_htx_ctrl tb_htx_ctrl.sv $(RTL)/htx_ctrl.sv

# The 128x64 macro model stands in for the kit's empty stub.
$(BUILD)/tb_pass_table/Vtb_pass_table: tb_pass_table.sv $(RTL)/pass_table.sv
	$(VERILATOR) --top-module tb_pass_table -Mdir $(BUILD)/tb_pass_table -o Vtb_pass_table tb_pass_table.sv \
	    $(RTL)/pass_table.sv $(RTL)/sram_128x64.sv $(ROOT)/tb/models/fakeram7_128x64.sv

clean:
	rm -rf $(BUILD)/tb_ingest $(BUILD)/tb_assembler $(BUILD)/tb_htx_ctrl $(BUILD)/tb_pass_table
