# Synthesis of herkimer_sm with OpenROAD-flow-scripts

export DESIGN_NAME = herkimer_sm
export DESIGN_NICKNAME = herkimer_sm
export PLATFORM = asap7

export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/pkg/herkimer_pkg.sv $(sort $(filter-out $(PROJECT_DIR)/rtl/pkg/herkimer_pkg.sv,$(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Slow corner, 943.3 ps for ABC
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 943.3

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Mapping
# RVT comes first so that flops, ties and clock buffers are RVT. The stock
# adder map (FAx1, HAxp5) and the early ABC pass give slow carry chains.
export ASAP7_USE_VT = RVT LVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export SYNTH_REPEATABLE_BUILD = 1
