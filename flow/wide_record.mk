# ----------------------------------------------------------------------------
# wide_record.mk  Layout flow settings of release 1.6, the wide record store
# ----------------------------------------------------------------------------

# Release 1.6 takes release 1.5's flow, outline and settings and stores the
# instance records in one 256x256 and one 256x128 macro (specification,
# section on the wide record store). The floorplan script lays the record
# row out anew when it finds the wide macro. Later assignments win.
include $(dir $(lastword $(MAKEFILE_LIST)))compact.mk

MACRO_NAMES += fakeram7_256x256
