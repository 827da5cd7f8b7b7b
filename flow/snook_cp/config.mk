# Snook-CP top level settings

export DESIGN_NAME = snook_cp
export PLATFORM    = ihp-sg13g2

# Instances are named from the layout's root
export CORE_PATH =

export FLOW_LEVEL_DIR  := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export FLOW_COMMON_DIR := $(abspath $(FLOW_LEVEL_DIR)/../common)
export FLOW_SDC_FILE   = $(SDC_FILE)

# Libraries and views, with the partition's abstract
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM     = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/voxel_bank.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/voxel_bank_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/voxel_bank_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/voxel_bank_typ.lib
export CORNERS              = slow fast
export LAYER_PARASITICS_FILE = $(FLOW_COMMON_DIR)/parasitics.tcl

# Floorplan from the partition's outline in its abstract: two partitions across
# with a 29.76 um channel between them, the same width inside the west and east
# die edges, and a 30.24 um moat (8 rows) inside the south and north edges. The
# moats hold no cells. The die is square, and the band between the partition
# rows takes what the two rows leave of its height. A partition plus the
# channel is 19 strap pitches, so that every copy lands on the strap lattice.
CHANNEL := 29.76
MOAT    := 30.24
PARTITION_WIDTH := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(PARTITION_VIEWS)/voxel_bank.lef 2>/dev/null)
ifeq ($(PARTITION_WIDTH),)
  $(error no partition outline in $(PARTITION_VIEWS)/voxel_bank.lef)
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
export SPARE_KEEP_OUT   = u_test_clocking.u_line_bank* stagger_trim_* u_test_clocking.u_mux_*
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
export STAGGER_SCRIPT      = $(abspath $(FLOW_LEVEL_DIR)/../../scripts/stagger_spacing.tcl)
export STAGGER_SDC         = $(abspath $(FLOW_LEVEL_DIR)/../../constraints/snook_cp/shift.sdc)
export STAGGER_LIBS_fast   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)
export STAGGER_LIBS_slow   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export EXTRACT_EXE         = $(or $(OPENROAD),openroad)

# Clock tree, with the timing repair after it in the hook. The tree's skew
# is bounded, or the tree builder spends it on setup.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_LEVEL_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.1

# Skew of the ring-to-core crossing in shift, bounded after the tree by
# buffers at the ring tree's root
export SHIFT_TREE_SKEW    = 0.05
export SHIFT_TREE_BUFFER  = sg13g2_buf_2
export SHIFT_TREE_BUFFERS = 6

# Global route, with diodes at the partitions' pins placed first and the
# channels given more of the routing layers
export PARTITION_DIODE_CELL  = sg13g2_antennanp
export CHANNEL_ADJUSTMENT   = 0
export CHANNEL_LINE_MARGIN  = 7.2
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_LEVEL_DIR)/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON_DIR)/post_global_route.tcl
export SKIP_ANTENNA_REPAIR   = 1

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
