# ==========================================================================
# config.mk
# ORFS settings for ketou_fbc
# ==========================================================================

export KETOU_ROOT             := $(abspath $(dir $(DESIGN_CONFIG))..)
export KETOU_BUILD            ?= $(KETOU_ROOT)/build/ketou_fbc

export DESIGN_NAME             = ketou_fbc
export DESIGN_NICKNAME         = ketou_fbc
export PLATFORM                = asap7

export NUM_CORES               = 8

# ==========================================================================
# Kit
# ==========================================================================

# LVT comes first, so flops, ties and clock buffers are LVT and repair may
# swap to SLVT. DONT_USE_CELLS is set on make's command line, because the
# platform overwrites it here.
export ASAP7_USE_VT            = LVT SLVT
export CORNER                  = WC

export KETOU_SRAM_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                                 $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                                 $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export KETOU_SRAM_LIBS         = $(KETOU_BUILD)/libs/fakeram_256x64.lib \
                                 $(KETOU_BUILD)/libs/fakeram7_256x32.lib \
                                 $(KETOU_BUILD)/libs/fakeram7_64x256.lib

export ADDITIONAL_LEFS         = $(KETOU_SRAM_LEFS)
export ADDITIONAL_LIBS         = $(KETOU_SRAM_LIBS)

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES) $(KETOU_SRAM_LIBS)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES) $(KETOU_SRAM_LIBS)

# ==========================================================================
# Constraints
# ==========================================================================

export KETOU_CONSTRAINTS       = $(KETOU_ROOT)/constraints
export SDC_FILE                = $(KETOU_CONSTRAINTS)/ketou_fbc_flow.sdc
export KETOU_FLOW_SDC          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS  = 888.889

# ==========================================================================
# Synthesis
# ==========================================================================

# The SRAM models under rtl/models are for simulation, so the macros stay
# black boxes from their Liberty views.
export VERILOG_FILES           = $(sort $(wildcard $(KETOU_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND      = slang
export VERILOG_TOP_PARAMS      = LANES 4

# Adders are left to ABC and Yosys's own ABC pass is skipped. The kit's
# full-adder map and the stock script are known to give slow logic on this
# kit at this size.
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc -nofsm
export ABC_AREA                = 0
export SYNTH_REPEATABLE_BUILD  = 1

# Flops keep the names and encodings of the RTL, so that the sign-off can
# pair every register. State machines are not recoded, and register arrays
# become flops before the memory passes reshape them.
export SYNTH_CANONICALIZE_TCL  = $(KETOU_ROOT)/flow/synth/keep_registers.tcl

# ==========================================================================
# Floorplan
# ==========================================================================

-include $(KETOU_BUILD)/outline.mk

# The pin plan follows the placed buffers, so pins are placed after the
# macro row and before the taps.
export MACRO_PLACEMENT_TCL     = $(KETOU_ROOT)/flow/floorplan/macros.tcl
export POST_MACRO_PLACE_TCL    = $(KETOU_ROOT)/flow/floorplan/blockages.tcl
export PRE_TAPCELL_TCL         = $(KETOU_ROOT)/flow/floorplan/pins.tcl
export PDN_TCL                 = $(KETOU_ROOT)/flow/floorplan/pdn.tcl

export MACRO_PLACE_HALO        = 1.08 1.08
export MACRO_ROWS_HALO_X       = 1.08
export MACRO_ROWS_HALO_Y       = 1.08

export POST_FLOORPLAN_TCL      = $(KETOU_ROOT)/flow/scan/scan_swap.tcl

# ==========================================================================
# Placement
# ==========================================================================

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(KETOU_ROOT)/flow/scan/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL   = $(KETOU_ROOT)/flow/place/placed_checks.tcl

# ==========================================================================
# Clock tree
# ==========================================================================

# The SRAM clock pins are set aside before the tree and hung on it after.
# Root nets keep the default rule, because repair after the tree stops on
# the rule's wires (ODB-0445).
export PRE_CTS_TCL             = $(KETOU_ROOT)/flow/cts/pre_cts.tcl
export CTS_ARGS                = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
                                 -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Port budgets count from the built tree, so timing repair waits for the
# constraints to be read again after the tree.
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(KETOU_ROOT)/flow/cts/post_cts.tcl
export HOLD_SLACK_MARGIN       = 10
export SETUP_SLACK_MARGIN      = 0

# ==========================================================================
# Routing
# ==========================================================================

export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M7

# The stock repair after global route legalizes every cell again; it
# moved cells by up to 19 um, and the incremental route that followed ran
# for over an hour (run r11). The hook repairs with only new and resized
# cells free to move. Margins are in ps and percent. At a 15 ps hold
# margin 3,640 endpoints needed a buffer each (run r16, 40 minutes), so
# the margin is 10 ps, as after the tree.
export SKIP_INCREMENTAL_REPAIR = 1
# The setup repair at global route reached +0.1 ps by its own estimate
# (run r18), and legalization, the hold buffers and the incremental route
# after it left -32.9 ps; the routed database then read -70.4 ps (run
# r17). The repair keeps a margin of 40 ps for the first of those losses.
export GRT_SETUP_MARGIN        = 40
export GRT_HOLD_MARGIN         = 10
export GRT_SLEW_MARGIN         = 15
export GRT_CAP_MARGIN          = 15


export PRE_GLOBAL_ROUTE_TCL    = $(KETOU_ROOT)/flow/route/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL   = $(KETOU_ROOT)/flow/route/post_global_route.tcl

# ==========================================================================
# Detailed route
# ==========================================================================

# In run r12 the router was down to 3 violations after 14 passes and to
# one after 20, and then spent over 20 more passes, about 2 minutes each,
# on that last one. Passes stop at 20; a violation left over is repaired by
# the ECO stage's own route or listed.
export DETAILED_ROUTE_END_ITERATION = 20

# ==========================================================================
# ECO
# ==========================================================================

# Margins in ps and percent for the repair on the routed database, and
# its hold buffers at most 0.5% of the cells, so that the route after it
# stays small. The setup repair read +10.8 ps by its own estimate where
# the extracted database then read -6.2 ps (run r19), so its margin is
# 20 ps.
export ECO_SETUP_MARGIN        = 20
export ECO_SETUP_ITERATIONS    = 300
export ECO_HOLD_MARGIN         = 5
export ECO_SLEW_MARGIN         = 10
export ECO_CAP_MARGIN          = 10
export ECO_MAX_BUFFER_PERCENT  = 0.5

# ==========================================================================
# Final
# ==========================================================================

export PRE_FINAL_REPORT_TCL    = $(KETOU_ROOT)/flow/final/pre_final_report.tcl
export POST_FINAL_REPORT_TCL   = $(KETOU_ROOT)/flow/final/post_final_report.tcl
