# Snook-CP top level settings, 1024-word memories

export DESIGN_NAME = snook_cp_1k
export PLATFORM    = ihp-sg13g2

# Instances are named under the wrapper's instance
export CORE_PATH = u_core.

export FLOW_LEVEL_DIR  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON_DIR := $(abspath $(FLOW_LEVEL_DIR)/../common)
export FLOW_SDC_FILE   = $(SDC_FILE)
PROJECT_ROOT := $(abspath $(FLOW_LEVEL_DIR)/../..)

# Libraries and views, with the partition's abstract. The ingress buffer is a
# 1024-word SRAM and the output merge keeps its two 512-word ones.
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS    = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) $(PARTITION_VIEWS)/voxel_bank_1k.lef
export ADDITIONAL_GDS       = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib) $(PARTITION_VIEWS)/voxel_bank_1k_slow.lib
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib) $(PARTITION_VIEWS)/voxel_bank_1k_fast.lib
export ADDITIONAL_TYP_LIBS  = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib) $(PARTITION_VIEWS)/voxel_bank_1k_typ.lib
export CORNERS              = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_COMMON_DIR)/parasitics.tcl

# Floorplan from the partition's outline in its abstract, as in release 3.0:
# two partitions across with a 29.76 um channel between them, the same width
# inside the west and east die edges, and a 30.24 um moat (8 rows) inside the
# south and north edges. The die is square, and the band between the partition
# rows takes what the two rows leave of its height. A partition plus the
# channel is a whole number of strap pitches (24 at 1732.80 um), so that every
# copy lands on the strap lattice.
CHANNEL := 29.76
MOAT    := 30.24
PARTITION_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(PARTITION_VIEWS)/voxel_bank_1k.lef 2>/dev/null)
ifeq ($(PARTITION_WIDTH),)
  $(error no partition outline in $(PARTITION_VIEWS)/voxel_bank_1k.lef)
endif
DIE_SIZE   := $(shell awk 'BEGIN {printf "%.2f", 2 * $(PARTITION_WIDTH) + 3 * $(CHANNEL)}')
CORE_EAST  := $(shell awk 'BEGIN {printf "%.2f", $(DIE_SIZE) - $(CHANNEL)}')
CORE_NORTH := $(shell awk 'BEGIN {printf "%.2f", $(DIE_SIZE) - $(MOAT)}')
export DIE_AREA  = 0 0 $(DIE_SIZE) $(DIE_SIZE)
export CORE_AREA = $(CHANNEL) $(MOAT) $(CORE_EAST) $(CORE_NORTH)
export MAKE_TRACKS        = $(FLOW_COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL      = $(FLOW_COMMON_DIR)/layers.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = TopMetal1
export PRE_FLOORPLAN_TCL  = $(FLOW_LEVEL_DIR)/keep_cells.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON_DIR)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_COMMON_DIR)/post_macro_place.tcl
export TAPCELL_TCL        = $(FLOW_COMMON_DIR)/rows.tcl
export MACRO_ROW_HALO     = 0.96
export MACRO_PLACE_HALO   = 0 0
export SRAM_HALO          = 10
export SRAM_END_MARGIN    = 120
export PIN_PITCH_SIDE     = 2.52
export PIN_PITCH_SOUTH    = 0.96
export CHANNEL_DENSITY    = 10
export CHANNEL_FIXED_ROWS = 92
export CHANNEL_MOUTH      = 600 100 50
export PDN_TCL            = $(FLOW_LEVEL_DIR)/power_grid.tcl
export POST_PDN_TCL       = $(FLOW_LEVEL_DIR)/post_power_grid.tcl

# Power grid
export PG_STRAP_PITCH = 73.44
export PG_STRAP_WIDTH = 6
export PG_STRAP_EDGE  = 20
export PG_TOP_STRAP_WIDTH = 20
export PG_CHANNEL_STRAP_WIDTH     = 3
export PG_CHANNEL_STRAP_OFFSET    = 7.44
export PG_CHANNEL_TOP_STRAP_WIDTH  = 18
export PG_CHANNEL_TOP_STRAP_OFFSET = 11.5
export PG_BAR_WIDTH   = 12
export PG_RAIL_VIA_COLUMNS = 4
export PG_SRAM_STRAP_WIDTH  = 4
export PG_SRAM_STRAP_PITCH  = 24
export PG_SRAM_STRAP_OFFSET = 6
export PG_SRAM_HALO         = $(MACRO_ROW_HALO)

# Scan
export SCAN_CHAINS = 4

# Placement
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_COMMON_DIR)/post_first_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/post_global_place.tcl
export POST_RESIZE_TCL       = $(FLOW_COMMON_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/post_detail_place.tcl

# Spare clusters on a staggered grid, each standard cell within 200 um of
# one. The grid aims 5 um short of that for the legaliser's moves.
export SPARE_PREFIX     = spare
export SPARE_GRID_REACH = 195
export SPARE_KEEP_OUT   = $(CORE_PATH)u_test_clocking.u_line_bank* stagger_trim_* $(CORE_PATH)u_test_clocking.u_mux_*
export SKIP_REPORT_METRICS = 1

# Trim that placement puts behind each shift stagger line, from bank 0 to
# bank 3, as cells in series. The first line's trim also covers the top's tree
# against the partition's clock path. These are a start only: the routed top
# measures the steps and chooses the trims again, for the widest margin that
# both the least step over 1.0 ns at the fast corner and the five groups'
# window under 10 ns at the slow one leave.
export STAGGER_TRIM = sg13g2_dlygate4sd2_1 sg13g2_buf_1,sg13g2_buf_1 sg13g2_buf_1 sg13g2_dlygate4sd1_1

# The routed top's trims are chosen again from these cells after the stagger
# has been measured on the extracted layout, for up to four rounds. Each has
# its delay in a line at the fast and slow corners (ns), as the trims' swaps
# changed the steps on the routed top.
export STAGGER_TRIM_CELLS  = sg13g2_buf_1:0.039:0.088 sg13g2_dlygate4sd1_1:0.080:0.190 sg13g2_dlygate4sd2_1:0.118:0.272
export STAGGER_TRIM_ROUNDS = 4
export STAGGER_SCRIPT      = $(PROJECT_ROOT)/scripts/stagger_spacing.tcl
export STAGGER_SDC         = $(PROJECT_ROOT)/build/constraints/snook_cp_1k/shift.sdc
export STAGGER_LIBS_fast   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export STAGGER_LIBS_slow   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export EXTRACT_EXE         = $(or $(OPENROAD),openroad)

# Clock tree, with the timing repair after it in the hook. The tree's skew
# is bounded, or the tree builder spends it on setup.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(FLOW_LEVEL_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(FLOW_LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# Skew of the ring-to-core crossing in shift, bounded after the tree by
# buffers at the ring tree's root
export SHIFT_TREE_SKEW    = 0.05
export SHIFT_TREE_BUFFER  = sg13g2_buf_2
export SHIFT_TREE_BUFFERS = 6

# Functional clock of each partition, delayed after the tree on the global
# routes by buffers on its mux's clock leg, each worth about the given step of
# hold at the fast corner, until the hold into and out of the partition is
# about even or its outputs keep the hold margin and the guard (ns)
export PARTITION_CLOCK_BUFFER  = sg13g2_dlygate4sd3_1
export PARTITION_CLOCK_BUFFERS = 2
export PARTITION_CLOCK_STEP    = 0.25
export PARTITION_CLOCK_GUARD   = 0.25

# Layers of the global route that checks the tree, since the stage clears the
# routing settings
export TREE_ROUTING_LAYERS = $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)

# Global route, with diodes at the partitions' pins placed first and the
# channels given more of the routing layers
export PARTITION_DIODE_CELL  = sg13g2_antennanp
export CHANNEL_ADJUSTMENT   = 0
export CHANNEL_LINE_MARGIN  = 7.2
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_LEVEL_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1

# Clock trunks, the tree's nets that reach no register or macro, on the upper
# layers, where the tree is built, checked and routed alike
export CLOCK_ROUTING_LAYERS  = Metal4 TopMetal1

# Clock nets that span 200 um or more route first, each held to its span
# times 1 + 0.1 per pin after the first, plus 100 um: in the layout of release
# 4.0 such nets came out at most 1.18 times their span with two pins and 1.5
# times with nine, but for one trunk taken round a partition (the router's
# hook, LONG_CLOCK_NET_HOOK, is set in tools.mk)
export LONG_CLOCK_NET_SPAN    = 200
export LONG_CLOCK_NET_STRETCH = 0.1
export LONG_CLOCK_NET_SLACK   = 100

# Detailed route, with the stagger trims chosen again after it
export POST_DETAIL_ROUTE_TCL = $(FLOW_LEVEL_DIR)/post_detail_route.tcl

# Repair on the extracted wires after detailed routing, as in the partition
export ECO_CAP_MARGIN        = 15
export ECO_SETUP_MARGIN      = 0.05
export ECO_HOLD_MARGIN       = 0.05

# Cells that carry the reset nets, which the routed repair leaves as they are
export RESET_BUFFER_CELLS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 \
  sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# Decap within reach of the clock elements, placed before detailed routing.
# The capacitance of each cell (fF) is the kit netlist's at 1.20 V.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_COMMON_DIR)/pre_detail_route.tcl
export DECAP_CELLS       = sg13g2_decap_8:35.5 sg13g2_decap_4:17.9
export DECAP_REACH       = 10
export DECAP_LEVEL_GROUP = root

# Fill, without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
