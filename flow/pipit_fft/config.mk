export PLATFORM = asap7
export DESIGN_NAME = pipit_fft
export PROJECT_HOME := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export WORK_HOME = $(PROJECT_HOME)/build/pipit_fft/orfs

# sources
FFT_RTL ?= $(PROJECT_HOME)/rtl/pipit_fft.sv
export VERILOG_FILES = $(PROJECT_HOME)/rtl/pipit_pkg.sv \
                       $(FFT_RTL) \
                       $(wildcard $(PROJECT_HOME)/rtl/pipit_fft_*.sv) \
                       $(wildcard $(PROJECT_HOME)/rtl/pipit_sram_*.sv) \
                       $(PROJECT_HOME)/rtl/pipit_clock_gate.sv \
                       $(PROJECT_HOME)/rtl/pipit_sync.sv
export SDC_FILE = $(PROJECT_HOME)/constraints/pipit_fft.func.sdc

# delay-line macros
FFT_MACROS = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach m,$(FFT_MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(FFT_MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_CANONICALIZE_TCL = $(PROJECT_HOME)/flow/scripts/synth_names.tcl
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS = -noabc
# The Booth rows that enter the twiddle multipliers' compressor trees carry constant bits, which a tree mapped
# as a module of its own did not see: fft-1.0 tied 4,872 of its gates' pins. Hierarchical optimization pushes
# constants across module boundaries (synthesis 40,034 to 34,178 cells); flattening the trees did as much, but
# the partition then routed with 78 overflow iterations against 15 (runs, "Size and FFT width").
export SYNTH_OPT_HIER = 1
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941

# the twiddle tables (256 x 29) are ROMs in logic by design
export SYNTH_MEMORY_MAX_BITS = 8192
