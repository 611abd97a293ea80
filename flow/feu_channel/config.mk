# ------------------------------------------------------------------------
# config.mk: channel partition synthesis settings for ORFS
# ------------------------------------------------------------------------

CHANNEL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM    = asap7
export DESIGN_NAME = feu_channel

# ------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------

export VERILOG_FILES = $(addprefix $(CHANNEL_ROOT)/rtl/, \
    feu_clock_gate.v \
    feu_sram.v \
    feu_sine_table.v \
    feu_nco.v \
    feu_mixer.v \
    feu_bin_accumulator.v \
    feu_update.v \
    feu_canceller.v \
    feu_capture.v \
    feu_sequencer.v \
    feu_channel.v)
export VERILOG_INCLUDE_DIRS   = $(CHANNEL_ROOT)/rtl
export SDC_FILE               = $(CHANNEL_ROOT)/constraints/feu_channel_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# ------------------------------------------------------------------------
# SRAM
# ------------------------------------------------------------------------

export ADDITIONAL_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib

# ------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------

# Slow corner, and LVT first so that flops and clock buffers are LVT
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass give slow
# arithmetic at 1 GHz: both are left out, and ABC maps once, for delay,
# from the SDC's period.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS,
# so flow/feu_channel.mk passes the list on make's command line.
