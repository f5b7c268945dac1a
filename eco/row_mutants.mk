# OWN MUTANTS OF THE PART SHIFT FOR EACH ROW
# The same runs as the scaled clamp's, on release 1.5's copy.
ROW_MUTANT_TABLE ?= eco/row_mutants.toml
ROW_MUTANT_DIR := build/rowshift-own-mutants
ROW_MUTANT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROWSHIFT_DIR)/design.json"))["files"]))')

.PHONY: rowshift-own-mutants

rowshift-own-mutants: rowshift-copy
	$(call own_mutants,$(ROW_MUTANT_TABLE),$(ROWSHIFT_DIR),$(ROW_MUTANT_DIR),$(ROW_MUTANT_RTL))
