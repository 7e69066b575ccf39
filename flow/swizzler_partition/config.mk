# ORFS runs only synthesis here. The project's own stages take its netlist.
export PLATFORM = asap7
export DESIGN_NAME = swizzler_partition
export DESIGN_NICKNAME = swizzler_partition

export VERILOG_FILES ?= $(sort $(wildcard $(REPO_ROOT)/rtl/partition/*.v)) $(REPO_ROOT)/rtl/common/clock_gate.v
export SDC_FILE = $(REPO_ROOT)/constraints/swizzler_partition_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 893

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# slow corner
export CORNER = WC

# LVT first, so flops and clock buffers come out LVT
export ASAP7_USE_VT = LVT RVT SLVT

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this clock.
export ADDER_MAP_FILE =

export SYNTH_HIERARCHICAL = 0
export SKIP_REPORT_METRICS = 1
