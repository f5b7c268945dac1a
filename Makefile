SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

OPENROAD ?= openroad
YOSYS ?= yosys
SIGNOFF ?= signoff
FLOW_THREADS ?= 8
SIGNOFF_CORES ?= 4
export FLOW_THREADS

KIT := $(FLOW_HOME)/platforms/asap7
PLATFORM := build/platform
DESIGN := build/det_slice
LOGS := $(DESIGN)/logs
CONFIG := signoff/det_slice.toml

# RTL
# design.json names the sources once it exists, in the order that they are read.
ifneq ($(wildcard design.json),)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
DESIGN_JSON := design.json
else
RTL := rtl/det_pkg.sv $(filter-out rtl/det_pkg.sv,$(sort $(wildcard rtl/*.sv)))
DESIGN_JSON :=
endif
ifeq ($(strip $(RTL)),)
$(error no RTL files found)
endif

# STAGES
# A stage reruns when the content of its inputs changes, not their dates,
# because the checkout is laid anew in every session while build/ is kept.
# Its output's .hash file holds the hash of the inputs that made it, the
# tools' versions and the settings that change results among them.
TOOL_VERSIONS := $(shell $(YOSYS) -V; $(OPENROAD) -version)

define run_stage
	@mkdir -p $(LOGS)
	@hash=$$(scripts/content_hash --text "$(TOOL_VERSIONS)" --text "FLOW_THREADS=$(FLOW_THREADS)" \
	  --text "SYNTH_VTS=$${SYNTH_VTS:-}" $(2)); \
	if [ -f $(1) ] && [ "$$(cat $(1).hash 2>/dev/null)" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(1) $(1).hash; \
	  $(3) 2>&1 | tee $(LOGS)/$(or $(4),$(notdir $(basename $(1)))).log; \
	  test -f $(1); \
	  $(5) \
	  echo $$hash > $(1).hash; \
	fi
endef

PLATFORM_IN := flow/platform.tcl $(KIT)/lef/asap7_tech_1x_201209.lef \
  $(KIT)/KLayout/asap7.lyt $(KIT)/KLayout/asap7.lyp $(KIT)/setRC.tcl $(KIT)/openRoad/make_tracks.tcl \
  $(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*))
SYNTH_IN := flow/synth.tcl $(RTL) $(DESIGN_JSON) $(PLATFORM)/asap7_tech_m7.lef.hash
FLOORPLAN_IN := flow/floorplan.tcl flow/common.tcl constraints/func.sdc $(DESIGN)/1_synth.v
PDN_IN := flow/pdn.tcl flow/common.tcl constraints/func.sdc $(DESIGN)/2_floorplan.odb
GPL_IN := flow/place_global.tcl $(sort $(wildcard flow/scan*.tcl)) flow/common.tcl constraints/func.sdc \
  $(DESIGN)/3_pdn.odb
PLACE_IN := flow/place_detail.tcl flow/common.tcl constraints/func.sdc $(DESIGN)/4_gpl.odb

OPENROAD_STAGE := $(OPENROAD) -no_init -no_splash -exit

# BACK END
# The stages after placement run on 8 threads of their own. The value is
# private, so that the stages before them keep FLOW_THREADS and their hashes.
BACKEND_THREADS ?= 8
# Detailed routing is the longest stage and runs alone, on 12 threads.
ROUTE_THREADS ?= 12
CTS_IN := flow/cts.tcl flow/common.tcl constraints/func.sdc constraints/shift.sdc $(DESIGN)/5_place.odb
GRT_IN := flow/route_global.tcl flow/common.tcl constraints/func.sdc $(DESIGN)/6_cts.odb
ROUTE_IN := flow/route.tcl flow/common.tcl constraints/func.sdc $(DESIGN)/7_grt.odb
ECO_IN := flow/eco.tcl flow/eco_cells.tcl flow/eco_route.tcl flow/common.tcl constraints/func.sdc \
  constraints/shift.sdc $(DESIGN)/7_route.odb $(DESIGN)/7_route.spef
VIAS_IN := flow/eco_vias.tcl flow/eco_vias_move.tcl flow/eco_vias_route.tcl flow/eco_vias_pairs.tcl flow/common.tcl constraints/func.sdc $(DESIGN)/8_eco_route.odb
FINAL_IN := flow/finish.tcl flow/eco_hold_swaps.tcl flow/eco_swaps.tcl flow/common.tcl constraints/func.sdc \
  constraints/shift.sdc $(DESIGN)/8_vias.odb
GDS_IN := scripts/stream_gds.py $(PLATFORM)/asap7.lyt $(DESIGN)/8_final.def $(DESIGN)/8_final.odb

.PHONY: platform synth floorplan pdn gpl place
platform:
	$(call run_stage,$(PLATFORM)/asap7_tech_m7.lef,$(PLATFORM_IN),tclsh flow/platform.tcl)

synth: platform
	$(call run_stage,$(DESIGN)/1_synth.v,$(SYNTH_IN),$(YOSYS) -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,$(DESIGN)/2_floorplan.odb,$(FLOORPLAN_IN),$(OPENROAD_STAGE) flow/floorplan.tcl)

pdn: floorplan
	$(call run_stage,$(DESIGN)/3_pdn.odb,$(PDN_IN),$(OPENROAD_STAGE) flow/pdn.tcl)

gpl: pdn
	$(call run_stage,$(DESIGN)/4_gpl.odb,$(GPL_IN),$(OPENROAD_STAGE) flow/place_global.tcl)

place: gpl
	$(call run_stage,$(DESIGN)/5_place.odb,$(PLACE_IN),$(OPENROAD_STAGE) flow/place_detail.tcl)

.PHONY: cts grt route eco vias final gds
cts grt: private FLOW_THREADS = $(BACKEND_THREADS)
# The ECO stage routes the whole design again.
route eco vias: private FLOW_THREADS = $(ROUTE_THREADS)
final: private FLOW_THREADS = $(BACKEND_THREADS)

# The global router drops a net's non-default rule from its own route when
# it cannot remove the overflow otherwise (GRT-0273), but the rule stays on
# the net in the database, and the detailed router keeps it. The top of the
# clock tree is built on its spacing rule, so the tree, global route and ECO
# stages check that every top net still carries it, and their database goes
# if one does not.
define keeps_rules
	grep 'GRT-0273' $(LOGS)/$(1).log || true; \
	if ! TOP_RULES_DB=$(DESIGN)/$(1).odb $(OPENROAD_STAGE) scripts/check_top_rules.tcl; then \
	  rm -f $(DESIGN)/$(1).odb; exit 1; \
	fi;
endef

cts: place
	$(call run_stage,$(DESIGN)/6_cts.odb,$(CTS_IN),$(OPENROAD_STAGE) flow/cts.tcl,,$(call keeps_rules,6_cts))

grt: cts
	$(call run_stage,$(DESIGN)/7_grt.odb,$(GRT_IN),$(OPENROAD_STAGE) flow/route_global.tcl,,$(call keeps_rules,7_grt))

route: grt
	$(call run_stage,$(DESIGN)/7_route.odb,$(ROUTE_IN),$(OPENROAD_STAGE) flow/route.tcl)

eco: route
	$(call run_stage,$(DESIGN)/8_eco_route.odb,$(ECO_IN),$(OPENROAD_STAGE) flow/eco.tcl,,$(call keeps_rules,8_eco_route))

# Cells whose own V1 cuts lie too close to a routed one move and are
# routed again (flow/eco_vias.tcl).
vias: eco
	$(call run_stage,$(DESIGN)/8_vias.odb,$(VIAS_IN),$(OPENROAD_STAGE) flow/eco_vias.tcl,,$(call keeps_rules,8_vias))

final: vias
	$(call run_stage,$(DESIGN)/8_final.odb,$(FINAL_IN),$(OPENROAD_STAGE) flow/finish.tcl)

gds: final
	$(call run_stage,$(DESIGN)/8_final.gds,$(GDS_IN),python3 scripts/stream_gds.py $(DESIGN)/8_final.def $(DESIGN)/8_final.gds,8_final_gds)

# CHECKS
.PHONY: ci-flow early check bench mutants test
# The flow's own reading of the SDC names every object that matches nothing.
# Sign-off's macro and grid checks judge the grid stage, because cells that
# global placement has not legalized yet lie over macros and off the rails.
# Every check runs, so that one failure does not hide the others.
ci-flow: gpl
	printf 'source flow/common.tcl\nwrite_checks 4_gpl\n' | $(OPENROAD_STAGE) /dev/stdin 2>&1 | tee $(LOGS)/ci_flow.log
	@failed=""; \
	if grep -E "^\[WARNING STA-[0-9]+\] .*('[^']*' (clock )?not found|no valid objects)" $(LOGS)/ci_flow.log; then \
	  failed="$$failed unmatched"; \
	fi; \
	test ! -s $(DESIGN)/reports/4_gpl.unconstrained.rpt || failed="$$failed unconstrained"; \
	test ! -s $(DESIGN)/reports/4_gpl.supplies.rpt || failed="$$failed supplies"; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only macros,grid -D stage=3_pdn --out build/signoff-ci-flow \
	  || failed="$$failed macros-grid"; \
	if [ -n "$$failed" ]; then echo "make ci-flow failed:$$failed"; exit 1; fi

early: gpl
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --early $(DESIGN)/4_gpl.odb --out build/signoff-early

check: gpl
	$(OPENROAD_STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants,coverage --out build/signoff-mutants

# Every part runs, so that one failure does not hide the others.
test:
	@failed=""; \
	for target in mutants ci-flow early check model-check; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make test failed:$$failed"; exit 1; fi

# BACK-END CHECKS
# Clock insertion and skew over every core_clk sink at both corners, after
# the tree and on the final routed design, and no shape above M7 in the GDS.
.PHONY: clock-report final-check gds-check picture
clock-report: final
	@failed=""; \
	for stage in 6_cts 8_final; do \
	  CLOCK_REPORT_STAGE=$$stage $(OPENROAD_STAGE) scripts/clock_report.tcl 2>&1 \
	    | tee $(LOGS)/clock_report_$$stage.log || failed="$$failed $$stage"; \
	done; \
	if [ -n "$$failed" ]; then echo "make clock-report failed:$$failed"; exit 1; fi

# The floorplan, scan and Vt check again on the final database.
final-check: final
	FLOORPLAN_CHECK_DB=$(DESIGN)/8_final.odb $(OPENROAD_STAGE) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_final.log

gds-check: gds
	python3 scripts/check_gds_layers.py $(DESIGN)/8_final.gds 2>&1 | tee $(LOGS)/check_gds_layers.log

# The layout picture in runs/ is made from the final DEF.
picture: final
	klayout -zz -rd def_file=$(DESIGN)/8_final.def -rd png=runs/det_slice_route.png \
	  -rd platform=$(PLATFORM) -r scripts/layout_picture.py

# IR MAPS
# Sign-off's static drop per supply pin as a picture for runs/: make ir-map
# after make signoff. VDD is 0.7 V at the typical corner that sign-off uses.
IR_DIR ?= build/signoff-full/ir
SUPPLY_VOLTS ?= 0.7

.PHONY: ir-map
ir-map:
	python3 scripts/ir_map.py $(IR_DIR)/VDD.voltage.csv $(SUPPLY_VOLTS) runs/det_slice_ir_vdd.png --die 282.96 176.85
	python3 scripts/ir_map.py $(IR_DIR)/VSS.voltage.csv $(SUPPLY_VOLTS) runs/det_slice_ir_vss.png --ground --die 282.96 176.85

# REPORTS
# Timing of both modes and the static drop of each rail on the final
# database, in one openroad session a corner. The old reports go first, so
# that a session that stops leaves no stale file behind.
REPORTS := $(DESIGN)/reports

.PHONY: reports
reports: final
	@mkdir -p $(REPORTS) $(LOGS)
	rm -f $(REPORTS)/summary_*.txt $(REPORTS)/paths_*.rpt $(REPORTS)/power_*.rpt $(REPORTS)/ir_*
	for corner in slow fast; do \
	  REPORTS_CORNER=$$corner $(OPENROAD_STAGE) scripts/reports.tcl 2>&1 | tee $(LOGS)/reports_$$corner.log; \
	done

# VIEWS
# Each corner runs in an openroad session of its own, which loads that
# corner's Liberty alone. The old views go first, so that the check never
# passes on a file that an earlier run left.
VIEWS := $(DESIGN)/views

.PHONY: views
views: final gds
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS) $(LOGS)
	for corner in slow fast; do \
	  VIEWS_CORNER=$$corner $(OPENROAD_STAGE) flow/views.tcl 2>&1 | tee $(LOGS)/views_$$corner.log; \
	done
	cp $(DESIGN)/8_final.gds $(VIEWS)/det_slice.gds
	cp $(DESIGN)/chains.txt $(VIEWS)/det_slice.chains.txt
	tclsh scripts/check_views.tcl $(VIEWS) 2>&1 | tee $(LOGS)/check_views.log

# DELAY CELLS AND LEAKAGE
# Review row DR-10's count of hold cells fails above HOLD_CELL_LIMIT.
# Leakage is read at TT and SS on the final database.
HOLD_CELL_LIMIT ?= 5000
MEASURE := $(DESIGN)/measure

.PHONY: hold-cells leakage
hold-cells: final
	@mkdir -p $(LOGS) $(MEASURE)
	HOLD_CELLS_STAGE=8_final HOLD_CELLS_LIMIT=$(HOLD_CELL_LIMIT) HOLD_CELLS_OUT=$(MEASURE) \
	  $(OPENROAD_STAGE) scripts/hold_cells.tcl 2>&1 | tee $(LOGS)/hold_cells_8_final.log

leakage: final
	@mkdir -p $(LOGS)
	@failed=""; \
	for corner in TT SS; do \
	  LEAKAGE_STAGE=8_final LEAKAGE_CORNER=$$corner $(OPENROAD_STAGE) scripts/leakage.tcl 2>&1 \
	    | tee $(LOGS)/leakage_8_final_$$corner.log || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "make leakage failed:$$failed"; exit 1; fi

# MACRO CLOCK GATES
# The bench cannot see a macro gate on the wrong enable or a tied test
# enable, so the RTL's gate structure is checked on its own.
.PHONY: gate-check
gate-check:
	@mkdir -p $(LOGS)
	python3 scripts/check_macro_gates.py . 2>&1 | tee $(LOGS)/macro_gates.log

# RELEASE
# Every part runs, so that one failure does not hide the others. A target
# that make cannot find counts as failed. $(1) sign-off configuration,
# $(2) sign-off folder, $(3) own checks
# A dry run of a target whose recipe calls make runs that recipe, so each
# target is looked up in make's database instead.
define release_checks
	@failed=""; \
	$(SIGNOFF) run $(1) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(2) || failed="$$failed signoff"; \
	for target in $(3); do \
	  if $(MAKE) --no-print-directory -pq no-such-target 2>/dev/null | grep -q "^$$target:"; then \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  else \
	    echo "make $@: no target $$target"; failed="$$failed $$target"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "make $@ failed:$$failed"; exit 1; fi
endef

# The whole flow from a clean checkout to GDS, then sign-off and the
# project's own checks. make signoff SIGNOFF_FLAGS=--record renews the
# release's rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: gds
	$(call release_checks,$(CONFIG),build/signoff-full,clock-report final-check gds-check scan-sim xcheck \
	  views reports hold-cells leakage gate-check model-check own-mutants)

# CLEAN
.PHONY: clean
clean:
	rm -rf $(PLATFORM) $(DESIGN) $(VERIF) build/model-check build/signoff-ci-flow build/signoff-early \
	  build/signoff-bench build/signoff-mutants build/signoff-full

# VERIFICATION SCRIPTS
-include tests/verif.mk
