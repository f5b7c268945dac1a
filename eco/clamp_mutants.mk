# OWN MUTANTS OF THE SCALED CLAMP
# Hand-written mutants of the clamp of sh in the pair inverses, each run on
# the bench's fullscale run, which plays the branch case. The run must pass
# unmutated and fail, or hang into its watchdog, with every mutant.
CLAMP_MUTANT_TABLE ?= eco/clamp_mutants.toml
CLAMP_MUTANT_DIR := build/clamp-own-mutants
CLAMP_MUTANT_RUN := +test=fullscale +period_ns=1.0
CLAMP_MUTANT_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(CLAMP_DIR)/design.json"))["files"]))')

# The C++ is compiled without optimization: about a minute per build and
# 4 s per run, against 5 minutes and 1 s with the default flags.
VERILATOR ?= verilator
CLAMP_MUTANT_VERILATOR = $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  --top-module det_slice_tb -j 4 --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"


# $(1) mutant table, $(2) patched copy, $(3) output folder, $(4) RTL files
define own_mutants
	@command -v $(VERILATOR) > /dev/null || { echo "$@: $(VERILATOR) not found"; exit 1; }
	rm -rf $(3)
	python3 eco/clamp_mutate.py $(1) $(2) $(3)
	@survived=""; caught=0; \
	for name in base $$(cat $(3)/mutants.txt); do \
	  folder=$(3)/$$name; \
	  sources=""; \
	  for file in $(4); do sources="$$sources $$folder/$$file"; done; \
	  if ! timeout 1800 $(CLAMP_MUTANT_VERILATOR) -Mdir $$folder/obj -o sim $$sources \
	      $$folder/tb/cells/ICG*.sv $$folder/tb/macros/*.sv $$folder/tb/det_slice_tb.sv \
	      > $$folder/build.log 2>&1; then \
	    grep -m 10 '%Error' $$folder/build.log; \
	    echo "$@: $$name does not build"; exit 1; \
	  fi; \
	  status=0; \
	  timeout 300 $$folder/obj/sim $(CLAMP_MUTANT_RUN) > $$folder/run.log 2>&1 || status=$$?; \
	  last=$$(grep -v '^- ' $$folder/run.log | tail -n 1); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -Eq 'BENCH FAIL|%Error' $$folder/run.log; then \
	    verdict=passed; \
	  else \
	    verdict="failed (exit $$status), $$(grep -m 1 -E '^ERROR|%Error' $$folder/run.log || echo "$$last")"; \
	  fi; \
	  echo "$@: $$name $$verdict"; \
	  if [ $$name = base ]; then \
	    if [ "$$verdict" != passed ]; then echo "$@: the unmutated run does not pass"; exit 1; fi; \
	  elif [ "$$verdict" = passed ]; then \
	    survived="$$survived $$name"; \
	  else \
	    caught=$$((caught + 1)); \
	  fi; \
	done; \
	total=$$(wc -l < $(3)/mutants.txt); \
	echo "$@: $$caught of $$total mutants caught"; \
	if [ -n "$$survived" ]; then echo "$@: survived:$$survived"; exit 1; fi
endef

.PHONY: clamp-own-mutants

clamp-own-mutants: clamp-copy
	$(call own_mutants,$(CLAMP_MUTANT_TABLE),$(CLAMP_DIR),$(CLAMP_MUTANT_DIR),$(CLAMP_MUTANT_RTL))
