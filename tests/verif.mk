VERIF := build/verif
SIM_MODELS := $(sort $(wildcard tb/cells/ICG*.sv)) $(sort $(wildcard tb/macros/*.sv))

# SCAN SHIFT SIMULATION
# The netlist is written from the final database unless SCAN_STAGE names an
# earlier one (make scan-sim SCAN_STAGE=5_place).
SCAN_STAGE ?= 8_final
SCAN_ODB := $(DESIGN)/$(SCAN_STAGE).odb
SCAN_CHAINS := $(DESIGN)/chains.txt
SCAN_DIR := $(VERIF)/scan
SCAN_RUN := $(SCAN_DIR)/$(SCAN_STAGE)
SCAN_LIBERTY := $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT, \
  $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

# The negative run bypasses one flop of a chain (its position from the scan
# input, counted from 0) in a copy of the netlist.
SCAN_BREAK_CHAIN ?= 5
SCAN_BREAK_AT ?= 480

# Cell models come from the kit's Liberty. Yosys leaves out the clock gate,
# whose function is a state table, so each ICG that the flow uses (ICGx1,
# and the tree stage's ICGx5 and ICGx8DC) has a hand-written model.
$(SCAN_DIR)/cells.v:
	@mkdir -p $(@D)
	@if [ $(words $(SCAN_LIBERTY)) -ne 15 ]; then echo "scan-sim: expected 15 Liberty files in $(KIT)/lib/NLDM"; exit 1; fi
	$(YOSYS) -q -l $(SCAN_DIR)/cells.log \
	  -p '$(foreach lib,$(SCAN_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.tmp'
	mv $@.tmp $@

$(SCAN_RUN)/det_slice.v: $(SCAN_ODB) $(SCAN_CHAINS) tests/scan/netlist.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$@.tmp SCAN_BREAK= \
	  $(OPENROAD_STAGE) tests/scan/netlist.tcl 2>&1 | tee $(@D)/netlist.log
	mv $@.tmp $@

$(SCAN_RUN)/broken/det_slice.v: $(SCAN_ODB) $(SCAN_CHAINS) tests/scan/netlist.tcl
	@mkdir -p $(@D)
	SCAN_ODB=$(SCAN_ODB) SCAN_CHAINS=$(SCAN_CHAINS) SCAN_NETLIST=$@.tmp SCAN_BREAK="$(SCAN_BREAK_CHAIN) $(SCAN_BREAK_AT)" \
	  $(OPENROAD_STAGE) tests/scan/netlist.tcl 2>&1 | tee $(@D)/netlist.log
	mv $@.tmp $@

# The C++ is compiled without optimization, which takes a tenth of the
# time. The simulation still runs in about a second.
%/obj/scan_sim: %/det_slice.v $(SCAN_DIR)/cells.v tests/scan/scan_tb.sv $(SIM_MODELS)
	rm -rf $(@D)
	timeout 3600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb \
	  --build-jobs 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir $(@D) -o scan_sim \
	  tests/scan/scan_tb.sv $(SCAN_DIR)/cells.v $(SIM_MODELS) $< > $*/build.log 2>&1 \
	  || { grep -m 20 '%Error' $*/build.log; exit 1; }

.PHONY: scan-sim scan-sim-bad
scan-sim: $(SCAN_RUN)/obj/scan_sim
	timeout 600 $< +chains=$(SCAN_CHAINS) 2>&1 | tee $(SCAN_RUN)/scan_sim.log
	grep -q '^SCAN PASS' $(SCAN_RUN)/scan_sim.log

# Passes only when the simulation fails on the broken chain and on no other.
scan-sim-bad: $(SCAN_RUN)/broken/obj/scan_sim
	@if timeout 600 $< +chains=$(SCAN_CHAINS) > $(SCAN_RUN)/broken/scan_sim.log 2>&1; then \
	  cat $(SCAN_RUN)/broken/scan_sim.log; echo "scan-sim-bad: a broken chain passed"; exit 1; \
	fi
	cat $(SCAN_RUN)/broken/scan_sim.log
	grep -Eq '^chain +$(SCAN_BREAK_CHAIN) .*FAIL' $(SCAN_RUN)/broken/scan_sim.log
	test $$(grep -c 'FAIL,' $(SCAN_RUN)/broken/scan_sim.log) -eq 1

# FOUR-STATE RUN
XCHECK_DIR := $(VERIF)/xcheck

$(XCHECK_DIR)/xcheck.vvp: $(RTL) $(SIM_MODELS) tests/xcheck/xcheck_tb.sv
	@mkdir -p $(@D)
	timeout 1800 iverilog -g2012 -s xcheck_tb -o $@.tmp $(RTL) $(SIM_MODELS) tests/xcheck/xcheck_tb.sv \
	  > $(XCHECK_DIR)/compile.log 2>&1 || { grep -m 20 -v 'warning:' $(XCHECK_DIR)/compile.log; exit 1; }
	mv $@.tmp $@

.PHONY: xcheck xcheck-bad
xcheck: $(XCHECK_DIR)/xcheck.vvp
	timeout 300 vvp -n $< 2>&1 | tee $(XCHECK_DIR)/xcheck.log
	grep -qx 'XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# Each fault must make the run fail on the output that it reaches.
xcheck-bad: $(XCHECK_DIR)/xcheck.vvp
	@failed=""; \
	for fault_port in core_reset:s_samp_tready x_samp_tvalid:s_samp_tready; do \
	  fault=$${fault_port%%:*}; port=$${fault_port##*:}; log=$(XCHECK_DIR)/xcheck_$$fault.log; \
	  timeout 300 vvp -n $< +fault=$$fault > $$log 2>&1 || true; \
	  cat $$log; \
	  if ! grep -q '^XCHECK FAIL' $$log || ! grep -q "^unknown: $$port at" $$log; then \
	    failed="$$failed $$fault"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "xcheck-bad: no failure for$$failed"; exit 1; fi

# GDS LAYER CHECK ON BAD INPUTS
# The check must pass a GDS with shapes up to M7 and fail one with a shape
# on M8 and one that it cannot read.
GDS_CASES := $(VERIF)/gds

.PHONY: gds-check-bad
gds-check-bad:
	python3 tests/gds/make_cases.py $(GDS_CASES)
	python3 scripts/check_gds_layers.py $(GDS_CASES)/m7_only.gds
	@failed=""; \
	for case in m8_shape truncated; do \
	  if python3 scripts/check_gds_layers.py $(GDS_CASES)/$$case.gds; then failed="$$failed $$case"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "gds-check-bad: the check passed$$failed"; exit 1; fi; \
	echo "gds-check-bad: the check failed on both bad inputs"

# MODEL CHECK
# A FAIL line that a row of signoff/pending names is reported as that row's
# listed miss. Each entry of MODEL_LISTED is ROW=PATTERN, where PATTERN
# matches the row's FAIL lines, with [[:space:]] for a space. Any other FAIL line, a run that stops
# before its verdict, a missing FIGURE line or a figure below its goal fails
# the target. MODEL_CHECK_FLAGS=--break=STAGE perturbs the model for a
# negative run.
MODEL_CHECK_FLAGS ?=
MODEL_WEAK_USER := model_weak_user=^FAIL[[:space:]]\((b|c)\)[[:space:]]weak:[[:space:]]user[[:space:]]5[^0-9]
MODEL_RELAX_ARITHMETIC := model_relax_arithmetic=^FAIL[[:space:]]\(b\)[[:space:]](strong:[[:space:]]user[[:space:]][013]|wide:[[:space:]]user[[:space:]]0)[[:space:]]arithmetic
# A listed pair's line names the figure that it is kept out of. A listed
# pair that contracts, or a pair of singular that is not listed, has no
# such ending and stays unlisted.
MODEL_SINGULAR := model_singular_pairs=^FAIL[[:space:]]\(e\)[[:space:]]singular[[:space:]].*kept[[:space:]]out[[:space:]]of[[:space:]]FIGURE[[:space:]]contraction[[:space:]]\(

# Goals of the model: the relaxed step must raise every channel case's
# worst user against ZF by at least this much over the plain step, and
# every pair must contract.
DETECTION_GAIN_GOAL_DB := 1.0
CONTRACTION_GOAL := 1.0

# $(1) script, $(2) log, $(3) FIGURE names that the script must print,
# $(4) listed rows, $(5) FIGURE=MIN goals, $(6) FIGURE=MAX goals, each met
# only below its ceiling
define model_check
	@mkdir -p $(dir $(2))
	@status=0; \
	python3 $(1) $(MODEL_CHECK_FLAGS) > $(2) 2>&1 || status=$$?; \
	cat $(2); \
	failed=""; \
	if ! tail -n 1 $(2) | grep -Eqx 'model check (passed|FAILED)'; then \
	  failed="$$failed stopped(exit $$status)"; \
	fi; \
	for figure in $(3); do \
	  grep -q "^FIGURE $$figure " $(2) || failed="$$failed no-FIGURE-$$figure"; \
	done; \
	for goal in $(5); do \
	  value=$$(awk -v name="$${goal%%=*}" '$$1 == "FIGURE" && $$2 == name {print $$3}' $(2)); \
	  if [ -z "$$value" ] || ! awk -v value="$$value" -v low="$${goal#*=}" 'BEGIN {exit !(value >= low)}'; then \
	    echo "model check: $${goal%%=*} is $${value:-missing}, goal at least $${goal#*=}"; \
	    failed="$$failed goal-$${goal%%=*}"; \
	  fi; \
	done; \
	for goal in $(6); do \
	  value=$$(awk -v name="$${goal%%=*}" '$$1 == "FIGURE" && $$2 == name {print $$3}' $(2)); \
	  if [ -z "$$value" ] || ! awk -v value="$$value" -v high="$${goal#*=}" 'BEGIN {exit !(value < high)}'; then \
	    echo "model check: $${goal%%=*} is $${value:-missing}, goal below $${goal#*=}"; \
	    failed="$$failed goal-$${goal%%=*}"; \
	  fi; \
	done; \
	grep '^FAIL ' $(2) > $(2).unlisted || true; \
	for entry in $(foreach row,$(4),'$(row)'); do \
	  row="$${entry%%=*}"; pattern="$${entry#*=}"; \
	  grep -E "$$pattern" $(2).unlisted > $(2).listed || true; \
	  if [ -s $(2).listed ] && grep -q "^$$row[[:space:]]" signoff/pending; then \
	    sed "s/^FAIL /model check: listed miss $$row, /" $(2).listed; \
	    grep -Ev "$$pattern" $(2).unlisted > $(2).rest || true; \
	    mv $(2).rest $(2).unlisted; \
	  fi; \
	done; \
	if [ -s $(2).unlisted ]; then \
	  sed 's/^FAIL /model check: unlisted, /' $(2).unlisted; \
	  failed="$$failed unlisted-FAIL"; \
	fi; \
	if [ -n "$$failed" ]; then echo "make $@ failed:$$failed"; exit 1; fi; \
	echo "make $@ passed"
endef

.PHONY: model-check
model-check:
	$(call model_check,model/check_model.py,build/model-check/check_model.log,detection_gain_db weak_user_db contraction,$(MODEL_WEAK_USER) $(MODEL_RELAX_ARITHMETIC) $(MODEL_SINGULAR),detection_gain_db=$(DETECTION_GAIN_GOAL_DB),contraction=$(CONTRACTION_GOAL))

# OWN MUTANTS
# Sign-off's drawn mutants miss the pair step's clamp and row shift and the
# macro clock gates, so those have hand-written mutants, each run on the
# bench's fullscale run. A macro gate mutant that the bench passes changes
# the clock only where the macro is idle, and is then judged by the gate
# check. The set release's mutants run on the workload run, whose set 2
# waits for a bank pair, and then on the modall run. A survivor, a copy
# that does not build or an unmutated run that fails makes the target
# fail.
OWN_MUTANTS := $(VERIF)/mutants

.PHONY: own-mutants
own-mutants: platform
	@failed=""; \
	python3 tests/mutants/run.py tests/mutants/pair_step.toml $(OWN_MUTANTS)/pair_step || failed="$$failed pair_step"; \
	python3 tests/mutants/run.py tests/mutants/macro_gates.toml $(OWN_MUTANTS)/macro_gates --structure || \
	  failed="$$failed macro_gates"; \
	python3 tests/mutants/run.py tests/mutants/set_release.toml $(OWN_MUTANTS)/set_release \
	  --test workload --test modall || failed="$$failed set_release"; \
	if [ -n "$$failed" ]; then echo "make $@ failed:$$failed"; exit 1; fi; \
	echo "make $@ passed"
