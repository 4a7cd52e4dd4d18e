PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
PLATFORM_COPY ?= $(PROJECT_ROOT)/build/platform

# DESIGN
export DESIGN_NAME = abe
export DESIGN_NICKNAME = abe
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PLATFORM_COPY)

export TOP_DIR := $(PROJECT_ROOT)/flow/top
export RULES_DIR := $(PROJECT_ROOT)/flow/rules
export COMMON_DIR := $(PROJECT_ROOT)/flow/common
export TOOL_HOOKS_DIR := $(PROJECT_ROOT)/tools

# NETLIST AND CONSTRAINTS
TOP_NETLIST ?= $(PROJECT_ROOT)/build/abe/synth/abe.v
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(TOP_DIR)/abe.sdc
export TOP_SDC = $(TOP_DIR)/abe.sdc

# SECTOR VIEWS
SECTOR_VIEWS ?= $(PROJECT_ROOT)/build/abe_sector/views
export ADDITIONAL_LEFS = $(SECTOR_VIEWS)/abe_sector.lef
export ADDITIONAL_GDS = $(SECTOR_VIEWS)/abe_sector.gds
export PARTITION_MASTERS = abe_sector
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SECTOR_VIEWS)/abe_sector_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SECTOR_VIEWS)/abe_sector_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SECTOR_VIEWS)/abe_sector_typ.lib
export CORNERS ?= slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The core is the whole die less one row at the north and south edges, which
# keeps the rails inside the die, and part of a site at the east edge. There is
# no ring: the grid is fed at its TopMetal2 pins.
export DIE_AREA = 0 0 2890 1927.8
export CORE_AREA = 0 3.78 2889.6 1924.02
export MAKE_TRACKS = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/hooks/post_floorplan.tcl
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
# Release 2.0's top keeps its scan data pins on the west and east edges, and
# the scan pin ECO (eco/scanpins) moves them to the south edge.
export SCAN_DATA_PINS ?= sides
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 0 0
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY ?= 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RULES_DIR)/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(RULES_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/hooks/post_global_place.tcl
export PRE_RESIZE_TCL = $(RULES_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(RULES_DIR)/padding.tcl

# CLOCK TREE
# Leaf clusters may span 300 um, as in the sector, so that leaves fill up
# to the fanout limit of 8.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 300 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(TOP_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/hooks/post_cts.tcl
export HOLD_SLACK_MARGIN ?= 0.1
export SETUP_SLACK_MARGIN ?= 0.05
export TNS_END_PERCENT = 100

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/hooks/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/hooks/pre_detail_route.tcl
export SKIP_ANTENNA_REPAIR_PRE_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISH
# Decap cells break Metal1 spacing after routing, so the rows get fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FILLCELL_TCL = $(RULES_DIR)/padding.tcl
export SKIP_REPORT_METRICS = 1
