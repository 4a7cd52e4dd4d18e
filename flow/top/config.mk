TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)

# DESIGN
export DESIGN_NAME = abe
export DESIGN_NICKNAME = abe
export PLATFORM = ihp-sg13g2
export PLATFORM_DIR ?= $(PROJECT_DIR)/build/platform
export SDC_FILE = $(TOP_FLOW_DIR)/abe.sdc
export TOP_SDC = $(SDC_FILE)
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/abe/synth/abe.v

# SECTOR VIEWS
SECTOR_VIEWS ?= $(PROJECT_DIR)/build/abe_sector/views
export SECTOR_LEF ?= $(SECTOR_VIEWS)/abe_sector.lef
export SECTOR_GDS ?= $(SECTOR_VIEWS)/abe_sector.gds
SECTOR_SLOW_LIB ?= $(SECTOR_VIEWS)/abe_sector_slow.lib
SECTOR_FAST_LIB ?= $(SECTOR_VIEWS)/abe_sector_fast.lib
SECTOR_TYP_LIB ?= $(SECTOR_VIEWS)/abe_sector_typ.lib
export ADDITIONAL_LEFS = $(SECTOR_LEF)
export ADDITIONAL_GDS = $(SECTOR_GDS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SECTOR_SLOW_LIB)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SECTOR_FAST_LIB)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SECTOR_TYP_LIB)
export LIB_FILES = $(SLOW_LIB_FILES)

# FLOORPLAN
# The core is the whole die less the part of a site at the east edge. There is
# no ring: the grid is fed at its TopMetal2 pins.
export DIE_AREA = 0 0 2890 1927.8
export CORE_AREA = 0 0 2889.6 1927.8
export MAKE_TRACKS = $(PROJECT_DIR)/flow/common/make_tracks.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(TOP_FLOW_DIR)/pins.tcl
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 0 0

# PLACEMENT
export PLACE_DENSITY = 0.55
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 0

# TIMING REPAIR
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export SKIP_REPORT_METRICS = 1
