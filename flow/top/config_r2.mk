include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The two-rasterizer derivative's die, 3,117.52 x 2,079 um: two sector
# columns of 1,523.76 um with the released channels, two sector rows of
# 888.3 um around the released 264.6 um spine.
export DIE_AREA = 0 0 3117.52 2079
export CORE_AREA = 0 3.78 3117.12 2075.22

# PINS
# Every pin but the buses' on the south edge, the scan data pins at the foot
# of the west and east edge channels.
export SCAN_DATA_PINS = south
