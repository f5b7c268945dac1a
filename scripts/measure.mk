# MEASUREMENTS
# Figures of a routed database and of a sign-off run, for the run records.
# STAGE names the database, CORNER the kit corner and MEASURE_RUN the
# sign-off folder. The targets read what make has built and build nothing,
# and each script fails on a database or folder that it cannot read.
STAGE ?= 11_rowshift
CORNER ?= TT
MEASURE_RUN ?= build/signoff-rowshift-full
MEASURE := $(DESIGN)/measure
HOLD_CELL_LIMIT ?= 5000
# The clock slew at the macro leaf drivers' inputs at TT. With it the
# standalone BUFx16f draws sign-off's power for those drivers.
LEAF_SLEW ?= 25

.PHONY: hold-cells leakage hold-slack macro-clock leaf-gate gating-power hold-summary clock-move gating-measure

# DR-10's count: fails above HOLD_CELL_LIMIT.
hold-cells:
	@mkdir -p $(LOGS) $(MEASURE)
	HOLD_CELLS_STAGE=$(STAGE) HOLD_CELLS_LIMIT=$(HOLD_CELL_LIMIT) HOLD_CELLS_OUT=$(MEASURE) \
	  $(OPENROAD_STAGE) scripts/hold_cells.tcl 2>&1 | tee $(LOGS)/hold_cells_$(STAGE).log

leakage:
	@mkdir -p $(LOGS)
	LEAKAGE_STAGE=$(STAGE) LEAKAGE_CORNER=$(CORNER) $(OPENROAD_STAGE) scripts/leakage.tcl 2>&1 \
	  | tee $(LOGS)/leakage_$(STAGE)_$(CORNER).log

# Both modes at FF on the stage's own extraction, one large session.
hold-slack:
	@mkdir -p $(LOGS) $(MEASURE)
	HOLD_SLACK_STAGE=$(STAGE) HOLD_SLACK_OUT=$(MEASURE) $(OPENROAD_STAGE) scripts/hold_slack.tcl 2>&1 \
	  | tee $(LOGS)/hold_slack_$(STAGE).log

# One session a corner, as in the clock report.
macro-clock:
	@mkdir -p $(LOGS) $(MEASURE)
	for corner in SS FF; do \
	  MACRO_CLOCK_STAGE=$(STAGE) MACRO_CLOCK_CORNER=$$corner MACRO_CLOCK_OUT=$(MEASURE) \
	    $(OPENROAD_STAGE) scripts/macro_clock.tcl 2>&1 | tee $(LOGS)/macro_clock_$(STAGE)_$$corner.log; \
	done

leaf-gate:
	@mkdir -p $(LOGS) $(MEASURE)
	for corner in TT SS FF; do \
	  LEAF_GATE_CORNER=$$corner LEAF_GATE_SLEW=$(LEAF_SLEW) LEAF_GATE_SPEF=$(DESIGN)/$(STAGE).spef \
	    LEAF_GATE_OUT=$(MEASURE) $(OPENROAD_STAGE) scripts/leaf_gate.tcl 2>&1 | tee $(LOGS)/leaf_gate_$$corner.log; \
	done

gating-power:
	python3 scripts/gating_power.py --run $(MEASURE_RUN) --leaf $(MEASURE)/leaf_gate_TT.tsv 2>&1 \
	  | tee $(LOGS)/gating_power.log

hold-summary:
	python3 scripts/hold_summary.py --slack $(MEASURE)/hold_slack_$(STAGE).tsv --run $(MEASURE_RUN) 2>&1 \
	  | tee $(LOGS)/hold_summary.log

clock-move:
	python3 scripts/clock_move.py --tables $(MEASURE) --slack $(MEASURE)/hold_slack_$(STAGE).tsv 2>&1 \
	  | tee $(LOGS)/clock_move.log

# Every part runs, so that one failure does not hide the others. On
# release 1.5 the hold cell count fails, which is DR-10's open miss.
gating-measure:
	@failed=""; \
	for target in leaf-gate gating-power hold-cells hold-slack hold-summary macro-clock clock-move; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for corner in TT SS; do \
	  $(MAKE) --no-print-directory leakage CORNER=$$corner || failed="$$failed leakage-$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "make gating-measure failed:$$failed"; exit 1; fi
