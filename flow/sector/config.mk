export DESIGN_NAME = abe_sector
export DESIGN_NICKNAME = abe_sector
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR = $(PLATFORM_COPY)

export SECTOR_DIR := $(PROJECT_ROOT)/flow/sector
export RULES_DIR := $(PROJECT_ROOT)/flow/rules
export COMMON_DIR := $(PROJECT_ROOT)/flow/common

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(SECTOR_NETLIST)
export SDC_FILE = $(SECTOR_DIR)/abe_sector.sdc
export SECTOR_SDC = $(SECTOR_DIR)/abe_sector.sdc

# LIBRARIES
SRAM_1P = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_1P).lef $(PLATFORM_DIR)/lef/$(SRAM_2P).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM_1P).gds $(PLATFORM_DIR)/gds/$(SRAM_2P).gds
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib \
                        $(PLATFORM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib \
                       $(PLATFORM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib
export CORNERS ?= slow fast
export LIB_FILES = $(SLOW_LIB_FILES)
export LAYER_PARASITICS_FILE = $(COMMON_DIR)/layer_rc.tcl

# FLOORPLAN
# 1,410 x 812.7 um die; the core keeps 18.9 um (five rows, nine Metal5
# reservation periods) clear at the north and south edges and whole sites at
# the east and west edges.
export DIE_AREA = 0 0 1410 812.7
export CORE_AREA = 0.96 18.9 1408.8 793.8
export MAKE_TRACKS = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(SECTOR_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(SECTOR_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(SECTOR_DIR)/pins.tcl
export PDN_TCL = $(SECTOR_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(SECTOR_DIR)/hooks/post_floorplan.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(COMMON_DIR)/cut_rows.tcl

# PLACEMENT
export PLACE_DENSITY ?= 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 0
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(RULES_DIR)/padding.tcl
export PRE_GLOBAL_PLACE_TCL = $(RULES_DIR)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(SECTOR_DIR)/hooks/post_global_place.tcl
export PRE_RESIZE_TCL = $(RULES_DIR)/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(RULES_DIR)/padding.tcl

# CLOCK TREE
# The kit's fanout limit of 8 binds the tree's leaves too. A leaf cluster
# may span 300 um, the width of a bank column with its street, so that
# leaves fill up to that limit. At 50 um most leaves drove three registers.
export CTS_ARGS = -sink_clustering_size 8 -sink_clustering_max_diameter 300 $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(SECTOR_DIR)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(SECTOR_DIR)/hooks/post_cts.tcl

# REPAIR
# Sign-off extracts afresh and has found up to 14% more load on a long net
# than the estimates that repair goes by, so repair keeps that much back.
export CAP_MARGIN = 20
export SLEW_MARGIN = 10
# Hold is repaired to 0.05 ns, as the ECO stage does. Sign-off's extraction
# gave 0.097 ns at release 1.1 from a margin of 0.1 ns.
export HOLD_SLACK_MARGIN ?= 0.05
export SETUP_SLACK_MARGIN ?= 0.05
export TNS_END_PERCENT = 100

# Global route's estimate read the claim banks' worst path 1.73 ns short,
# where the routed and extracted sector met it with 0.24 ns to spare, and
# repair there added about 640 cells for that. Repair at global route stops
# 0.3 ns short of the period, and the repairs on extracted wires after
# routing do the rest (pre_global_route.tcl).
export GRT_SETUP_SLACK_MARGIN = -0.3

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(SECTOR_DIR)/hooks/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(SECTOR_DIR)/hooks/post_global_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(SECTOR_DIR)/hooks/pre_detail_route.tcl
export SKIP_ANTENNA_REPAIR_PRE_GRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3

# FINISH
# Decap cells break Metal1 spacing after routing, so the rows get fill cells only.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export PRE_FILLCELL_TCL = $(RULES_DIR)/padding.tcl
