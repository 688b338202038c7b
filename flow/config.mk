export DESIGN_NAME     = baguio_ldpc
export DESIGN_NICKNAME = baguio_ldpc
export PLATFORM        = asap7

BAGUIO_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BAGUIO_FLOW = $(BAGUIO_HOME)/flow
export WORK_HOME  ?= $(BAGUIO_HOME)/build/flow

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(BAGUIO_HOME)/build/synth/baguio_ldpc.v
export SDC_FILE            ?= $(BAGUIO_HOME)/constraints/func.sdc
export BAGUIO_SDC          ?= $(SDC_FILE)
# the constraints leave scan free in the layout, so that shift paths get hold repair
export BAGUIO_LAYOUT_SDC   = 1

# slow corner for setup, fast corner for hold, LVT with SLVT for repair
export CORNER        = WC
export ASAP7_USE_VT  = LVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN       = 20
export CAP_MARGIN        = 10

# SRAM views
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
# The first outline comes from these. The footprint script then widens the die to whole
# M7 periods and keeps the height at width / 1.3. The width is held at the 29 periods of the
# RTL freeze (356.4 x 274.1 um), which the engine's syndrome would have widened to 30.
export CORE_UTILIZATION     = 62
export CORE_ASPECT_RATIO    = 0.76923
export BAGUIO_M7_PERIODS    = 29
export BAGUIO_MACRO_HALO    = 2.0
export CORE_MARGIN          = 2.16
export FOOTPRINT_TCL        = $(BAGUIO_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(BAGUIO_FLOW)/scan_swap.tcl
export MACRO_PLACE_HALO     = 2 2
export MACRO_ROWS_HALO_X    = 2
export MACRO_ROWS_HALO_Y    = 2

# M7 reservation for the north-south buses of the row: 64 of every 192 tracks
export BAGUIO_M7_PERIOD     = 12.288
export BAGUIO_M7_RESERVED   = 4.096

# power grid
export PRE_PDN_TCL          = $(BAGUIO_FLOW)/m7_stripes.tcl
export PDN_TCL              = $(BAGUIO_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY        = 0.62
export PRE_GLOBAL_PLACE_TCL  = $(BAGUIO_FLOW)/edge_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(BAGUIO_FLOW)/global_place_post.tcl
export BAGUIO_SCAN_CHAINS   = 16

# spare cells for metal-only changes: clusters on a grid of at most this pitch (um), none farther
# than the reach from any row point, and each holding these cells (LVT, kind and count)
export BAGUIO_SPARE_PITCH      = 40
export BAGUIO_SPARE_REACH      = 31
export BAGUIO_SPARE_SUFFIX     = ASAP7_75t_L
export BAGUIO_SPARE_CELLS      = INVx2 3 BUFx2 3 NAND2x1 3 NOR2x1 3 AOI21x1 2 OAI21x1 2 XOR2x1 1 XNOR2x1 1 DFFHQNx1 2
export BAGUIO_SPARE_TIE_FANOUT = 12

# clock tree
export PRE_CTS_TCL            = $(BAGUIO_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(BAGUIO_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers without BUFx4 took the latest register from 407 to 335 ps at SS on the r04 placement.
export CTS_BUF_LIST           = BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
# leaf trimming after the tree (flow/clock_trim.tcl): window, late band and slew cap in ps at the
# slow corner, from placement parasitics
export BAGUIO_TRIM_WINDOW     = 35
export BAGUIO_TRIM_LATE       = 8
export BAGUIO_TRIM_SLEW       = 50
# SRAM clocks (flow/sram_clock.tcl): from BAGUIO_SRAM_EARLY before to BAGUIO_SRAM_LATE after the
# registers' median estimated arrival, in ps at the slow corner
export BAGUIO_SRAM_EARLY      = 3
export BAGUIO_SRAM_LATE       = 25

# routing, then the clock ECO and the hold ECO on the routed design; the clock ECO's window is in
# ps of late arrival at the slow corner (flow/clock_eco.tcl)
export POST_DETAIL_ROUTE_TCL    = $(BAGUIO_FLOW)/post_route.tcl
export BAGUIO_CLOCK_ECO_WINDOW  = 52
export BAGUIO_CLOCK_ECO_SLEW    = 60
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export NUM_CORES ?= 4
