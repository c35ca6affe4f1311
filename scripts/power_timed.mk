# ----------------------------------------------------------------------------
# power_timed.mk  Power from activity with the routed layout's delays
# ----------------------------------------------------------------------------

# The routed netlist runs the bench's workload, half and idle windows with
# the delays of its layout at the slow corner, written by the timer from the
# layout's extracted parasitics. Power is reported beside that of the
# zero-delay activity that check-power-routed recorded, which must be newer
# than the netlist.
POWER_TIMED_DIR   ?= $(CHECKS)/power_timed
POWER_TIMED_SPEF  ?= $(dir $(FINAL_ODB))6_final.spef
POWER_TIMED_STEPS ?= sdf simulate report
POWER_TIMED_RUNS  ?= workload half idle
POWER_TIMED_WINDOW_NS ?=

.PHONY: check-power-timed
check-power-timed: $(CHECKS)/final/stamp $(CELL_MODELS)
	@$(CHECK_PIN) python3 scripts/check_power_timed.py --steps $(POWER_TIMED_STEPS) \
	  --netlist $(CHECKS)/final/$(TOP).v --def $(CHECKS)/final/$(TOP).def \
	  --odb $(FINAL_ODB) --spef $(POWER_TIMED_SPEF) --layout "$(CHECK_LAYOUT)" --sdf-script scripts/write_sdf.tcl \
	  --cell-models $(CELL_MODELS) --ram-models $(RAM_MODELS) --bench $(BENCH) --wrapper scripts/power_window.sv \
	  --simulator $(SIMULATE) --threads $(CHECK_THREADS) --period-ns $(POWER_PERIOD_NS) \
	  --timer "$(CHECK_TIMER)" --power-script scripts/report_power.tcl --lefs $(CELL_LEFS) \
	  --libs $(SLOW_LIBS) $(MACRO_LIBS) --sdc $(SDC_FUNC) --zero-delay $(CHECKS)/power_routed \
	  --runs $(POWER_TIMED_RUNS) $(if $(POWER_TIMED_WINDOW_NS),--window-ns $(POWER_TIMED_WINDOW_NS)) \
	  --out $(POWER_TIMED_DIR) $(if $(POWER_MACRO_IDLE_MW),--macro-idle-max-mw $(POWER_MACRO_IDLE_MW))
