# RELAXED PAIR STEP
# The ECO's RTL, bench, model and cases live in a patched copy under
# build/eco, so that the frozen tree still rebuilds release 1.2's database.
ECO_DIR := build/eco
ECO_LOGS := $(ECO_DIR)/logs
ECO_PATCH := eco/relaxed_step.patch
ECO_CONFIG := signoff/det_slice_eco.toml

.PHONY: eco-copy eco-synth eco-bench eco-mutants eco-model-check model-check

# COPY
# Sign-off runs from the repository root, so signoff.json in a copy names
# the copy's files from there. The copy's own design.json keeps its paths
# relative to the copy, for the copy's synthesis.
define eco_signoff_json
import json, os
folder = os.environ["COPY_DIR"]
design = json.load(open(folder + "/design.json"))
inside = lambda paths: [folder + "/" + path for path in paths]
design["files"] = inside(design["files"])
design["inc"] = inside(design["inc"])
design["model"] = folder + "/" + design["model"]
for key in ("files", "inc", "data"):
    design["bench"][key] = inside(design["bench"].get(key, []))
json.dump(design, open(folder + "/signoff.json.tmp", "w"), indent=2)
endef
export eco_signoff_json

# $(1) copy folder, $(2) patches in the order they apply
define eco_copy
	@mkdir -p $(1)/logs
	@hash=$$(scripts/content_hash --text "$$(python3 -V)" $(ECO_TREE) $(2)); \
	if [ -f $(1)/signoff.json ] && [ "$$(cat $(1)/signoff.json.hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1)/signoff.json: inputs unchanged"; \
	else \
	  rm -rf $(1)/rtl $(1)/tb $(1)/model $(1)/tests $(1)/flow \
	    $(1)/design.json $(1)/signoff.json $(1)/signoff.json.hash; \
	  mkdir -p $(1)/flow; \
	  cp -r rtl tb model tests $(1)/; \
	  cp flow/synth.tcl $(1)/flow/; \
	  cp design.json $(1)/; \
	  find $(1) -name __pycache__ -prune -exec rm -rf {} +; \
	  : > $(1)/logs/patch.log; \
	  for patch in $(2); do \
	    patch -p1 -d $(1) -F0 -N --no-backup-if-mismatch -r - < $$patch 2>&1 | tee -a $(1)/logs/patch.log; \
	  done; \
	  if grep -Eq 'FAILED|fuzz|rej|malformed|Reversed' $(1)/logs/patch.log; then \
	    echo "$(1): a patch does not apply cleanly"; exit 1; \
	  fi; \
	  python3 $(1)/model/gen_cases.py 2>&1 | tee $(1)/logs/gen_cases.log; \
	  COPY_DIR=$(1) python3 -c "$$eco_signoff_json"; \
	  mv $(1)/signoff.json.tmp $(1)/signoff.json; \
	  echo $$hash > $(1)/signoff.json.hash; \
	fi
endef

ECO_TREE := $(shell find rtl tb model tests -type f -not -path '*/__pycache__/*' | LC_ALL=C sort) \
  flow/synth.tcl design.json

eco-copy:
	$(call eco_copy,$(ECO_DIR),$(ECO_PATCH))

# SYNTHESIS
# The frozen script runs inside the copy and takes the copy as its root, so
# the copy's build/platform points back at the shared platform.
ECO_RTL = $(addprefix $(ECO_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))'))
ECO_SYNTH_IN = $(ECO_DIR)/flow/synth.tcl $(ECO_RTL) $(ECO_DIR)/design.json $(PLATFORM)/asap7_tech_m7.lef.hash

eco-synth: LOGS = $(ECO_LOGS)
eco-synth: platform eco-copy
	@mkdir -p $(ECO_DIR)/build
	ln -sfn ../../platform $(ECO_DIR)/build/platform
	$(call run_stage,$(ECO_DIR)/build/det_slice/1_synth.v,$(ECO_SYNTH_IN),$(YOSYS) -c $(ECO_DIR)/flow/synth.tcl,eco_synth)

# BENCH, COVERAGE AND MUTANTS
eco-bench: eco-copy
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-eco-bench

eco-mutants: eco-copy
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff-eco-mutants

# MODEL CHECK

eco-model-check: eco-copy
	$(call model_check,$(ECO_DIR)/model/check_model.py,$(ECO_LOGS)/check_model.log,detection_gain_db weak_user_db,$(MODEL_WEAK_USER) $(MODEL_RELAX_ARITHMETIC),detection_gain_db=$(DETECTION_GAIN_GOAL_DB))

# Release 1.2's own model and cases.
model-check:
	$(call model_check,model/check_model.py,build/model-check/check_model.log,,$(MODEL_WEAK_USER),)

# SCALED CLAMP (RELEASE 1.4)
# The second patch applies after the first, to a copy of its own, so that
# release 1.3's copy stays as it was built.
CLAMP_DIR := build/clamp
CLAMP_LOGS := $(CLAMP_DIR)/logs
CLAMP_PATCHES := $(ECO_PATCH) eco/scaled_clamp.patch
CLAMP_CONFIG := signoff/det_slice_clamp.toml

.PHONY: clamp-copy clamp-synth clamp-bench clamp-mutants clamp-model-check

clamp-copy:
	$(call eco_copy,$(CLAMP_DIR),$(CLAMP_PATCHES))

CLAMP_RTL = $(addprefix $(CLAMP_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(CLAMP_DIR)/design.json"))["files"]))'))
CLAMP_SYNTH_IN = $(CLAMP_DIR)/flow/synth.tcl $(CLAMP_RTL) $(CLAMP_DIR)/design.json $(PLATFORM)/asap7_tech_m7.lef.hash

clamp-synth: LOGS = $(CLAMP_LOGS)
clamp-synth: platform clamp-copy
	@mkdir -p $(CLAMP_DIR)/build
	ln -sfn ../../platform $(CLAMP_DIR)/build/platform
	$(call run_stage,$(CLAMP_DIR)/build/det_slice/1_synth.v,$(CLAMP_SYNTH_IN),$(YOSYS) -c $(CLAMP_DIR)/flow/synth.tcl,clamp_synth)

clamp-bench: clamp-copy
	$(SIGNOFF) run $(CLAMP_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-clamp-bench

clamp-mutants: clamp-copy
	$(SIGNOFF) run $(CLAMP_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff-clamp-mutants

# The pair step must contract on every pair of every case (goal of release
# 1.4).
CONTRACTION_GOAL := 1.0

clamp-model-check: clamp-copy
	$(call model_check,$(CLAMP_DIR)/model/check_model.py,$(CLAMP_LOGS)/check_model.log,detection_gain_db weak_user_db contraction,$(MODEL_WEAK_USER) $(MODEL_RELAX_ARITHMETIC),detection_gain_db=$(DETECTION_GAIN_GOAL_DB),contraction=$(CONTRACTION_GOAL))

-include eco/clamp_mutants.mk

# PART SHIFT FOR EACH ROW (RELEASE 1.5)
# The third patch applies after the first two, to a copy of its own.
ROWSHIFT_DIR := build/rowshift
ROWSHIFT_LOGS := $(ROWSHIFT_DIR)/logs
ROWSHIFT_PATCHES := $(CLAMP_PATCHES) eco/row_shift.patch
ROWSHIFT_CONFIG := signoff/det_slice_rowshift.toml

.PHONY: rowshift-copy rowshift-synth rowshift-bench rowshift-mutants rowshift-model-check

rowshift-copy:
	$(call eco_copy,$(ROWSHIFT_DIR),$(ROWSHIFT_PATCHES))

ROWSHIFT_RTL = $(addprefix $(ROWSHIFT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ROWSHIFT_DIR)/design.json"))["files"]))'))
ROWSHIFT_SYNTH_IN = $(ROWSHIFT_DIR)/flow/synth.tcl $(ROWSHIFT_RTL) $(ROWSHIFT_DIR)/design.json $(PLATFORM)/asap7_tech_m7.lef.hash

rowshift-synth: LOGS = $(ROWSHIFT_LOGS)
rowshift-synth: platform rowshift-copy
	@mkdir -p $(ROWSHIFT_DIR)/build
	ln -sfn ../../platform $(ROWSHIFT_DIR)/build/platform
	$(call run_stage,$(ROWSHIFT_DIR)/build/det_slice/1_synth.v,$(ROWSHIFT_SYNTH_IN),$(YOSYS) -c $(ROWSHIFT_DIR)/flow/synth.tcl,rowshift_synth)

rowshift-bench: rowshift-copy
	$(SIGNOFF) run $(ROWSHIFT_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-rowshift-bench

rowshift-mutants: rowshift-copy
	$(SIGNOFF) run $(ROWSHIFT_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff-rowshift-mutants

# Every pair of every case must contract, apart from the pairs of the
# singular case that the model lists with their review row.
MODEL_SINGULAR := model_singular_pairs=^FAIL[[:space:]]\(e\)[[:space:]]singular[[:space:]]

rowshift-model-check: rowshift-copy
	$(call model_check,$(ROWSHIFT_DIR)/model/check_model.py,$(ROWSHIFT_LOGS)/check_model.log,detection_gain_db weak_user_db contraction,$(MODEL_WEAK_USER) $(MODEL_RELAX_ARITHMETIC) $(MODEL_SINGULAR),detection_gain_db=$(DETECTION_GAIN_GOAL_DB),contraction=$(CONTRACTION_GOAL))

-include eco/row_mutants.mk

# MACRO CLOCK GATING (RELEASE 1.6)
# The fourth patch applies after the first three, to a copy of its own. The
# bench is release 1.5's, which reads its cases from release 1.5's copy, so
# the runs of the bench need that copy too.
GATING_DIR := build/gating
GATING_LOGS := $(GATING_DIR)/logs
GATING_PATCHES := $(ROWSHIFT_PATCHES) eco/macro_gating.patch
GATING_CONFIG := signoff/det_slice_gating.toml

.PHONY: gating-copy gating-synth gating-bench gating-mutants gating-model-check

gating-copy:
	$(call eco_copy,$(GATING_DIR),$(GATING_PATCHES))

GATING_RTL = $(addprefix $(GATING_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATING_DIR)/design.json"))["files"]))'))
GATING_SYNTH_IN = $(GATING_DIR)/flow/synth.tcl $(GATING_RTL) $(GATING_DIR)/design.json $(PLATFORM)/asap7_tech_m7.lef.hash

gating-synth: LOGS = $(GATING_LOGS)
gating-synth: platform gating-copy
	@mkdir -p $(GATING_DIR)/build
	ln -sfn ../../platform $(GATING_DIR)/build/platform
	$(call run_stage,$(GATING_DIR)/build/det_slice/1_synth.v,$(GATING_SYNTH_IN),$(YOSYS) -c $(GATING_DIR)/flow/synth.tcl,gating_synth)

gating-bench: gating-copy rowshift-copy
	$(SIGNOFF) run $(GATING_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-gating-bench

gating-mutants: gating-copy rowshift-copy
	$(SIGNOFF) run $(GATING_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage \
	  --out build/signoff-gating-mutants

# The algorithm is release 1.5's, so the check and its listed rows are too.
gating-model-check: gating-copy
	$(call model_check,$(GATING_DIR)/model/check_model.py,$(GATING_LOGS)/check_model.log,detection_gain_db weak_user_db contraction,$(MODEL_WEAK_USER) $(MODEL_RELAX_ARITHMETIC) $(MODEL_SINGULAR),detection_gain_db=$(DETECTION_GAIN_GOAL_DB),contraction=$(CONTRACTION_GOAL))

-include eco/gating_mutants.mk
