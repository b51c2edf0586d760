# ORFS SETTINGS OF THE UNIT TIMING RUNS
# UNIT (entropy or binloop), RDEC_ROOT and PLATFORM_DIR come from flow/unit/Makefile.
export PLATFORM = asap7
RTL ?= $(RDEC_ROOT)/rtl
BIN_LOOP_RTL = arith_decoder context_store context_table regfile_64x64 sram_128x64
ENTROPY_RTL = regfile_64x64 sram_128x64 context_table context_store context_select arith_decoder bitstream \
              entropy_skid template level_assembly residual_control entropy

ifeq ($(UNIT),binloop)
export DESIGN_NAME = rdec_binloop
export DESIGN_NICKNAME = binloop
export VERILOG_FILES = $(addprefix $(RTL)/rdec_,$(addsuffix .sv,$(BIN_LOOP_RTL))) $(RDEC_ROOT)/flow/unit/rdec_binloop.sv
export SDC_FILE = $(RDEC_ROOT)/flow/unit/binloop.sdc
export DIE_AREA = 0 0 70 70
export CORE_AREA = 2 2 68 68
export PLACE_DENSITY = 0.55
else
export DESIGN_NAME = rdec_entropy
export DESIGN_NICKNAME = entropy
export VERILOG_FILES = $(addprefix $(RTL)/rdec_,$(addsuffix .sv,$(ENTROPY_RTL)))
export SDC_FILE = $(RDEC_ROOT)/flow/unit/entropy.sdc
export CORE_UTILIZATION = 45
export CORE_ASPECT_RATIO = 1
export PLACE_DENSITY = 0.60
endif

# SYNTHESIS
# Same settings as the top-level synthesis, so the unit figures predict the top-level run.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export SYNTH_MEMORY_MAX_BITS = 8192
export ADDER_MAP_FILE =

# SLOW CORNER, THREE FLAVOURS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# MACROS
RDEC_MACROS = fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(RDEC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RDEC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN AND PLACEMENT
export MACRO_PLACE_HALO = 3 3
export TNS_END_PERCENT = 100
