# SYNTHESIS SETTINGS FOR ORFS
# RDEC_ROOT, RDEC_RTL and PLATFORM_DIR come from flow/flow.mk.
export DESIGN_NAME = rdec
export DESIGN_NICKNAME = rdec
export PLATFORM = asap7

export VERILOG_FILES = $(RDEC_RTL)
export SDC_FILE = $(RDEC_ROOT)/constraints/rdec_func.sdc
export SYNTH_HDL_FRONTEND = slang
ifneq ($(strip $(LANES)),)
export VERILOG_TOP_PARAMS = LANES $(LANES)
endif

# slow corner, three threshold flavours, LVT first for the flops and clock buffers
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map and ABC inside synth were slow at this size.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The context initialization table is a 256 x 24 ROM, which the memory check would refuse.
export SYNTH_MEMORY_MAX_BITS = 8192

# MACROS
RDEC_MACROS = fakeram_256x64 fakeregfile_64x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(RDEC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(RDEC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corner lists for the later multi-corner stages, with the typical-only macro views in both.
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
