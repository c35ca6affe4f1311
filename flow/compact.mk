# ----------------------------------------------------------------------------
# compact.mk  Layout flow settings of release 1.5, the compact outline
# ----------------------------------------------------------------------------

# Release 1.5 takes release 1.4's flow and changes the outline and the
# settings below (specification, section on the compact outline). Later
# assignments win.
include $(dir $(lastword $(MAKEFILE_LIST)))lowpower.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# A 1.4:1 die of 3,668 sites by 524 rows, 28,023 um2, with the margins of
# releases 1.0 to 1.4 (56 sites, 8 rows) around the core.
export DIE_AREA  = 0 0 198.072 141.480
export CORE_AREA = 3.024 2.160 195.048 139.320

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY = 0.60
