# OWN MUTANTS OF THE MACRO CLOCK GATES
# The same runs as the scaled clamp's, on release 1.6's copy. The mutation
# script takes one file, so the table is cut into one table for each
# wrapper, and each wrapper's mutants run in a folder of their own.
GATING_MUTANT_TABLE ?= eco/gating_mutants.toml
GATING_MUTANT_DIR := build/gating-own-mutants
GATING_MUTANT_WRAPPERS := det_sram_256x64 det_sram_256x128 det_rf_128x64 det_rf_32x46
GATING_MUTANT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATING_DIR)/design.json"))["files"]))')

# TABLE FOR ONE WRAPPER
define gating_mutant_table
import json, sys, tomllib
table, target, out, *wrappers = sys.argv[1:]
every = tomllib.load(open(table, "rb"))["mutant"]
strays = [mutant["name"] for mutant in every if mutant["file"] not in [f"rtl/{name}.sv" for name in wrappers]]
if strays:
    sys.exit(f"{table}: {' '.join(strays)} in no wrapper of GATING_MUTANT_WRAPPERS")
mutants = [mutant for mutant in every if mutant["file"] == target]
if not mutants:
    sys.exit(f"{table}: no mutant of {target}")
lines = [f"file = {json.dumps(target)}"]
for mutant in mutants:
    lines += ["", "[[mutant]]"]
    lines += [f"{key} = {json.dumps(mutant[key])}" for key in ("name", "text", "mutation")]
open(out, "w").write("\n".join(lines) + "\n")
endef
export gating_mutant_table

.PHONY: gating-own-mutants $(addprefix gating-own-mutants-,$(GATING_MUTANT_WRAPPERS))

$(addprefix gating-own-mutants-,$(GATING_MUTANT_WRAPPERS)): gating-own-mutants-%: gating-copy rowshift-copy
	@mkdir -p $(GATING_MUTANT_DIR)/tables
	python3 -c "$$gating_mutant_table" $(GATING_MUTANT_TABLE) rtl/$*.sv $(GATING_MUTANT_DIR)/tables/$*.toml \
	  $(GATING_MUTANT_WRAPPERS)
	$(call own_mutants,$(GATING_MUTANT_DIR)/tables/$*.toml,$(GATING_DIR),$(GATING_MUTANT_DIR)/$*,$(GATING_MUTANT_RTL))

# Every wrapper runs, so that one survivor does not hide the others.
gating-own-mutants:
	@failed=""; \
	for wrapper in $(GATING_MUTANT_WRAPPERS); do \
	  $(MAKE) --no-print-directory gating-own-mutants-$$wrapper || failed="$$failed $$wrapper"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $@ failed:$$failed"; exit 1; fi
