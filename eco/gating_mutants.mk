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

.PHONY: gating-own-mutants gating-gate-check \
  $(addprefix gating-own-mutants-,$(GATING_MUTANT_WRAPPERS)) $(addprefix gating-bench-mutants-,$(GATING_MUTANT_WRAPPERS))

# BENCH RUN FOR ONE WRAPPER
$(addprefix gating-bench-mutants-,$(GATING_MUTANT_WRAPPERS)): gating-bench-mutants-%: gating-copy rowshift-copy
	@mkdir -p $(GATING_MUTANT_DIR)/tables
	python3 -c "$$gating_mutant_table" $(GATING_MUTANT_TABLE) rtl/$*.sv $(GATING_MUTANT_DIR)/tables/$*.toml \
	  $(GATING_MUTANT_WRAPPERS)
	$(call own_mutants,$(GATING_MUTANT_DIR)/tables/$*.toml,$(GATING_DIR),$(GATING_MUTANT_DIR)/$*,$(GATING_MUTANT_RTL))

# STRUCTURE OF THE GATES
# Gating on ce_q, we_q or re_q instead of macro_ce, macro_we or macro_re is
# the same clock while test_mode drives the test enable, and a tied test
# enable or an ungated or shared macro clock differs only where the macro is
# idle. The bench passes such mutants, so each one that it passes is then
# checked against the planned gate structure, and is killed if that check
# fails. The bench run ends non-zero whenever a mutant passes it, so its log,
# not its exit code, decides whether it reached its verdict.
GATE_CHECK := scripts/check_macro_gates.py

$(addprefix gating-own-mutants-,$(GATING_MUTANT_WRAPPERS)): gating-own-mutants-%: platform
	@mkdir -p $(GATING_MUTANT_DIR)/logs
	@log=$(GATING_MUTANT_DIR)/logs/$*.bench.log; \
	verdicts=$(GATING_MUTANT_DIR)/logs/$*.verdicts; \
	rm -f $$verdicts; \
	status=0; \
	$(MAKE) --no-print-directory gating-bench-mutants-$* 2>&1 | tee $$log || status=$$?; \
	bench="gating-bench-mutants-$*:"; \
	if ! grep -qx "$$bench base passed" $$log || ! grep -Eqx "$$bench [0-9]+ of [0-9]+ mutants caught" $$log; then \
	  echo "$@: the bench run stopped before its verdict (exit $$status)"; exit 1; \
	fi; \
	folder=$(GATING_MUTANT_DIR)/$*; \
	if ! python3 $(GATE_CHECK) $$folder/base --design $(GATING_DIR)/design.json > $$folder/base/gate_check.log 2>&1; then \
	  cat $$folder/base/gate_check.log; \
	  echo "$@: the structural check fails on the unmutated copy"; exit 1; \
	fi; \
	echo "$@: base passes the structural check"; \
	survived=""; by_bench=0; by_structure=0; \
	for name in $$(cat $$folder/mutants.txt); do \
	  line=$$(grep -m 1 "^$$bench $$name " $$log || true); \
	  if [ "$$line" = "$$bench $$name passed" ]; then \
	    if python3 $(GATE_CHECK) $$folder/$$name --design $(GATING_DIR)/design.json > $$folder/$$name/gate_check.log 2>&1; then \
	      echo "$@: $$name survived the bench and the structural check"; \
	      echo "$$name survived" >> $$verdicts; \
	      survived="$$survived $$name"; \
	    elif grep -q 'macro gate check FAILED' $$folder/$$name/gate_check.log; then \
	      echo "$@: $$name killed by structure, $$(grep -m 1 -E 'MISS|^FAIL:' $$folder/$$name/gate_check.log)"; \
	      echo "$$name structure" >> $$verdicts; \
	      by_structure=$$((by_structure + 1)); \
	    else \
	      cat $$folder/$$name/gate_check.log; \
	      echo "$@: the structural check stopped on $$name"; exit 1; \
	    fi; \
	  elif [ "$${line#$$bench $$name failed}" != "$$line" ]; then \
	    echo "$@: $$name killed by bench,$${line#$$bench $$name failed}"; \
	    echo "$$name bench" >> $$verdicts; \
	    by_bench=$$((by_bench + 1)); \
	  else \
	    echo "$@: no bench verdict for $$name"; exit 1; \
	  fi; \
	done; \
	total=$$(wc -l < $$folder/mutants.txt); \
	echo "$@: $$((by_bench + by_structure)) of $$total mutants killed, $$by_bench by bench, $$by_structure by structure"; \
	if [ -n "$$survived" ]; then echo "$@: survived:$$survived"; exit 1; fi

# Every wrapper runs, so that one survivor does not hide the others.
gating-own-mutants:
	@failed=""; \
	for wrapper in $(GATING_MUTANT_WRAPPERS); do \
	  $(MAKE) --no-print-directory gating-own-mutants-$$wrapper || failed="$$failed $$wrapper"; \
	done; \
	echo "$@: mutant, killed by"; \
	for wrapper in $(GATING_MUTANT_WRAPPERS); do \
	  sed "s/^/$@:   /" $(GATING_MUTANT_DIR)/logs/$$wrapper.verdicts 2>/dev/null || echo "$@:   $$wrapper has no verdicts"; \
	done; \
	if [ -n "$$failed" ]; then echo "make $@ failed:$$failed"; exit 1; fi; \
	echo "make $@ passed"

# GATE STRUCTURE OF RELEASE 1.6
gating-gate-check: platform gating-copy
	@mkdir -p $(GATING_LOGS)
	python3 $(GATE_CHECK) $(GATING_DIR) 2>&1 | tee $(GATING_LOGS)/macro_gates.log
