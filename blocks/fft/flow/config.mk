FFT_VARIANT ?= full
BLOCK_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(BLOCK_DIR)/flow/$(FFT_VARIANT).mk

SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# DESIGN
export DESIGN_NAME        = fft_top
export DESIGN_NICKNAME    = fft_$(FFT_VARIANT)
export PLATFORM           = ihp-sg13g2
export VERILOG_FILES      = $(sort $(wildcard $(BLOCK_DIR)/rtl/*.v))
export VERILOG_DEFINES    = $(FFT_DEFINES)
export SDC_FILE           = $(BLOCK_DIR)/sdc/fft_func.sdc
export FFT_SDC            = $(SDC_FILE)
export FFT_PERIOD_NS
export ABC_CLOCK_PERIOD_IN_PS = $(shell echo "$(FFT_PERIOD_NS) * 1000" | bc)

# MACRO VIEWS
# SRAM Liberty is read from the kit, not from the platform's copies.
export ADDITIONAL_LEFS = $(foreach m,$(FFT_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS  = $(foreach m,$(FFT_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(FFT_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export LIB_FILES       = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(ADDITIONAL_LIBS)
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach m,$(FFT_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach m,$(FFT_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# SYNTHESIS
export ABC_AREA           = 1

# The flow's tie repair gives each SRAM BIST and unused port pin a tie cell
# of its own (about 1,400 at full size). It stays on: the start is the stock
# flow with every repair step it has.


# FLOORPLAN
export DIE_AREA          = $(FFT_DIE_AREA)
export CORE_AREA         = $(FFT_CORE_AREA)
export MACRO_PLACE_HALO  = 40 40
export MACRO_PLACEMENT_TCL = $(FFT_MACRO_TCL)
export TAPCELL_TCL        = $(BLOCK_DIR)/flow/tapcell.tcl
export FFT_SPINE_Y
export PDN_TCL           = $(BLOCK_DIR)/flow/pdn.tcl
export MAKE_TRACKS       = $(BLOCK_DIR)/flow/make_tracks.tcl
export FASTROUTE_TCL     = $(BLOCK_DIR)/flow/fastroute.tcl

# PLACEMENT
export PLACE_DENSITY     = $(FFT_PLACE_DENSITY)

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree too.
export CTS_CLUSTER_SIZE  = 8
export CTS_BUF_DISTANCE  = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(BLOCK_DIR)/flow/post_cts.tcl

# REPAIR
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT   = 100

# ROUTING AND FILL
# The SRAMs block Metal1 to Metal4 and Metal5 runs across, so without
# TopMetal1 a net whose pins lie on both sides of the middle band of SRAMs
# detoured around its end: a 115 um connection was routed over 800 um.
export MAX_ROUTING_LAYER = TopMetal1
export FILL_CELLS        = sg13g2_fill_1 sg13g2_fill_2
export USE_FILL          = 1

# The test-mode clock select sits ahead of the reference pins, where the
# metrics report never ends.
export SKIP_REPORT_METRICS = 1
