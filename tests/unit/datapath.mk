ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/datapath/unit
LANES ?= 16
MACROS := $(ROOT)/tb/macros/rdec_probe_pkg.sv $(ROOT)/tb/macros/fakeram_256x64.sv $(ROOT)/tb/macros/ICGx1_ASAP7_75t_R.sv
DATAPATH := $(addprefix $(ROOT)/rtl/,rdec_clock_gate.sv rdec_sram_256x64.sv rdec_dequant_lane.sv rdec_dequant.sv \
  rdec_coef_walk.sv rdec_coef_buffer.sv rdec_residual_return.sv rdec_recon_fifo.sv)
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style -MAKEFLAGS OPT_FAST=-O1

.PHONY: all datapath dequant axi_regs

all: datapath dequant axi_regs

$(BUILD)/datapath_$(LANES)/Vrdec_datapath_tb: rdec_datapath_tb.sv datapath.mk $(DATAPATH) $(MACROS)
	$(VERILATOR) -DLANES=$(LANES) --top-module rdec_datapath_tb -Mdir $(BUILD)/datapath_$(LANES) $(MACROS) $(DATAPATH) rdec_datapath_tb.sv

datapath: $(BUILD)/datapath_$(LANES)/Vrdec_datapath_tb

$(BUILD)/dequant_$(LANES)/Vrdec_dequant_tb: rdec_dequant_tb.sv $(DATAPATH) $(MACROS)
	$(VERILATOR) -DLANES=$(LANES) --top-module rdec_dequant_tb -Mdir $(BUILD)/dequant_$(LANES) $(MACROS) $(DATAPATH) rdec_dequant_tb.sv

dequant: $(BUILD)/dequant_$(LANES)/Vrdec_dequant_tb

$(BUILD)/axi_regs/Vrdec_axi_regs_tb: rdec_axi_regs_tb.sv $(ROOT)/rtl/rdec_axi_regs.sv $(ROOT)/rtl/rdec_axi_regs_counter.sv $(ROOT)/rtl/rdec_clock_gate.sv $(ROOT)/rtl/rdec_reset_sync.sv $(MACROS)
	$(VERILATOR) --top-module rdec_axi_regs_tb -Mdir $(BUILD)/axi_regs $(MACROS) $(ROOT)/rtl/rdec_clock_gate.sv $(ROOT)/rtl/rdec_reset_sync.sv $(ROOT)/rtl/rdec_axi_regs_counter.sv $(ROOT)/rtl/rdec_axi_regs.sv rdec_axi_regs_tb.sv

axi_regs: $(BUILD)/axi_regs/Vrdec_axi_regs_tb
