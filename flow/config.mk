# -----------------------------------------------------------------------------
# config.mk: flow settings of the beam tracker
# -----------------------------------------------------------------------------

ifndef BTK_ROOT
BTK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
endif
BUILD_DIR ?= $(BTK_ROOT)/build
VIEWS_DIR ?= $(BUILD_DIR)/views
KIT_LIBS  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME = btk
export PLATFORM    = sky130hd

# =============================================================================
# Design
# =============================================================================

ifndef VERILOG_FILES
export VERILOG_FILES := $(addprefix $(BTK_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(BTK_ROOT)/design.json))
endif
export SDC_FILE      ?= $(BTK_ROOT)/constraints/btk_func.sdc
export SYNTH_HDL_FRONTEND = slang

# SRAM views made at run time by flow/macro_views.py
SRAM_NAMES             = sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(VIEWS_DIR)/$(name).lib)

# Corners, with the SRAMs' typical view in both
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(KIT_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(KIT_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# =============================================================================
# Synthesis
# =============================================================================

export SYNTH_HIERARCHICAL     = 1
export ABC_CLOCK_PERIOD_IN_PS = 12000

# Parallel-prefix adders: the ABC area script maps for delay, and without the
# kit's full adder map and the early ABC pass adders stay Kogge-Stone trees.
export ABC_AREA       = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS     = -noabc

# Flops with an enable have only a slow scan twin, so enables stay in logic
# ahead of plain flops.
export DONT_USE_CELLS = sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1

# =============================================================================
# Floorplan
# =============================================================================

export CORE_UTILIZATION = 46
export CORE_ASPECT      = 3.0
export PLACE_SITE       = unithd
export TAP_CELL_NAME    = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE     = 14

# =============================================================================
# Placement
# =============================================================================

# The cells fill a fifth of the free rows, so a low target density spreads
# them enough to route globally without overflow and without routability mode.
export PLACE_DENSITY = 0.40

# Timing weights are a knob, off by default (place_global.tcl)
export GPL_TIMING_DRIVEN ?= 0

# Signals stay on met1 to met4, with the clock on met3 and met4
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4
export MIN_CLK_ROUTING_LAYER = met3
export NUM_CORES ?= 8
