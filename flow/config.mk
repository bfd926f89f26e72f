# =============================================================================
# config.mk : OpenROAD-flow-scripts settings for crw
# =============================================================================

export CRW_ROOT        := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export CRW_FLOW        := $(CRW_ROOT)/flow

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------
export DESIGN_NAME      = crw
export DESIGN_NICKNAME  = crw
export PLATFORM         = asap7

export VERILOG_FILES    = $(sort $(wildcard $(CRW_ROOT)/rtl/*.v))
export SDC_FILE         = $(CRW_ROOT)/constraints/func.sdc

# Register files, with a typical view only (derated in the SDC)
export MACRO_NAMES      = fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS  = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACRO_NAMES),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY  = fake.*

# -----------------------------------------------------------------------------
# Libraries and corners
# -----------------------------------------------------------------------------
# The first Vt gives the flops and the clock buffers
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# Arithmetic is left to the final ABC mapping, with no stock adder map and no
# early ABC pass inside synth
export ADDER_MAP_FILE  :=
export SYNTH_ARGS       = -noabc

# Every module keeps its hierarchy. Flat synthesis merged registers that the
# modules hold alike and gave a fifth fewer cells, but its span to lane paths
# missed the placed slack target by over 100 ps.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_SCRIPT            = $(CRW_FLOW)/synth.tcl

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------
# The core is sized from the scan netlist at this utilization (cells and
# macros over the core), twice as wide as tall, unless CRW_CORE_SIZE gives
# a fixed width and height in um. Since RTL freeze it holds the outline
# that sizing gave for the frozen netlist (crw Specification, section 7.1).
export CRW_UTILIZATION  = 52
export CRW_ASPECT       = 2.0
export CRW_CORE_SIZE   ?= 241.650x120.960
export CRW_CORE_MARGIN  = 2.16

export PRE_FLOORPLAN_TCL   = $(CRW_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(CRW_FLOW)/keepout.tcl
export IO_CONSTRAINTS      = $(CRW_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(CRW_FLOW)/macros.tcl
export TAPCELL_TCL         = $(CRW_FLOW)/tapcell.tcl
export PDN_TCL             = $(CRW_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(CRW_FLOW)/pdn_vias.tcl

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CRW_FLOW)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(CRW_FLOW)/place_ties.tcl
# The flow clears its floorplan variables before placement, so the tie
# cells reach place_ties.tcl under names of their own
export CRW_TIELO                     = $(TIELO_CELL_AND_PORT)
export CRW_TIEHI                     = $(TIEHI_CELL_AND_PORT)
export CRW_TIE_SEPARATION            = $(TIE_SEPARATION)
export POST_RESIZE_TCL               = $(CRW_FLOW)/place_repair.tcl
export POST_DETAIL_PLACE_TCL         = $(CRW_FLOW)/supply_connect.tcl
export CRW_SCAN_CHAINS               = 16
export CRW_SCAN_MAX_LENGTH           = 600

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------
# Margins in ps, the unit of the ASAP7 libraries
export HOLD_SLACK_MARGIN      = 20
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(CRW_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(CRW_FLOW)/cts_post.tcl
export CRW_SDC_FILE           = $(SDC_FILE)

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(CRW_FLOW)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(CRW_FLOW)/grt_post.tcl

# -----------------------------------------------------------------------------
# Final report
# -----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(CRW_FLOW)/final_rc.tcl
