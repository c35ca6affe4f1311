# ----------------------------------------------------------------------------
# tools.mk  Tool commands for synthesis and layout
# ----------------------------------------------------------------------------

# Synthesis
SYNTHESIS      = gatesyn tools/synth.tcl

# Place and route, run by OpenROAD-flow-scripts as its OPENROAD_EXE
LAYOUT_EXE     = /usr/local/bin/laypnr
LAYOUT         = $(LAYOUT_EXE) -exit -no_init -threads $(THREADS)

# Hooks with the router's own commands, which the layout scripts source:
# wire estimates from the extraction rules, and repair on a routed database
TOOLS_DIR                  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export WIRE_ESTIMATES_HOOK  = $(TOOLS_DIR)/wire_estimates.tcl
export ROUTED_REPAIR_HOOK   = $(TOOLS_DIR)/routed_repair.tcl

# Placement checks for ci-flow: the run record fails the run on a failed
# check, and --no-guess on a constraint that matches nothing
PLACE_CHECK    = $(LAYOUT_EXE) --run-record $(CHECK_RECORD) --no-guess -exit -no_init \
                 -threads $(THREADS) tools/check_place.tcl

# Pictures, from a DEF (the layout tool's database is its own)
PICTURE        = QT_QPA_PLATFORM=offscreen openroad -exit -no_init

# Four-state simulation for the project's checks
SIMULATE       = tools/simulate.sh

# Equivalence of the placed netlist with the RTL, from a synthesis that also
# writes its inner stages
EQUIVALENCE    = python3 tools/equivalence.py --synthesis "$(SYNTHESIS)"
