# ----------------------------------------------------------------------------
# side_by_side.mk  Release 1.6 against release 1.2.1, cycle by cycle
# ----------------------------------------------------------------------------

SIDE_BUILD     = $(BUILD)/side_by_side
SIDE_INPUTS    = $(METAL_BUILD)/stamp $(WIDE_BUILD)/stamp
SIDE_ARGUMENTS = --reference-rtl $(METAL_BUILD)/rtl --models tests/models --design $(METAL_BUILD)/design.json \
                 --bench $(METAL_BUILD)/tb/$(TOP)_tb.sv --cases $(METAL_BUILD)/tests/cases \
                 --simulator $(SIMULATE) --threads $(CHECK_THREADS)

.PHONY: side-by-side side-by-side-selftest record-mutants

# Both releases in one simulation, the bench's runs and random traffic
side-by-side: $(SIDE_INPUTS)
	@$(CHECK_PIN) python3 tests/side_by_side/side_by_side.py $(SIDE_ARGUMENTS) \
	  --candidate-rtl $(WIDE_BUILD)/rtl --out $(SIDE_BUILD)/release_1_6

# Passes only when rows 0 and 1 swapped in the wide write word fail the run
side-by-side-selftest: $(SIDE_INPUTS)
	@$(CHECK_PIN) python3 tests/side_by_side/mutants.py $(SIDE_ARGUMENTS) \
	  --design-rtl $(WIDE_BUILD)/rtl --selftest --out $(SIDE_BUILD)/selftest

# Hand-written mutants of the record store, each on its own copy
record-mutants: $(SIDE_INPUTS)
	@$(CHECK_PIN) python3 tests/side_by_side/mutants.py $(SIDE_ARGUMENTS) \
	  --design-rtl $(WIDE_BUILD)/rtl --out $(SIDE_BUILD)/mutants
