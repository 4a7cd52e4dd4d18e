include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The two-rasterizer derivative's outline, 1,523.76 x 888.3 um, the sector's
# synthesized cells and SRAMs at 52% of the core. The core keeps the released
# margins: 18.9 um at the north and south edges, whole sites east and west.
export DIE_AREA = 0 0 1523.76 888.3
export CORE_AREA = 0.96 18.9 1522.56 869.4
