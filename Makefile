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
FINAL_IN := flow/finish.tcl flow/eco_hold_swaps.tcl flow/eco_swaps.tcl flow/common.tcl constraints/func.sdc \
  constraints/shift.sdc $(DESIGN)/8_eco_route.odb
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

.PHONY: cts grt route eco final gds
cts grt: private FLOW_THREADS = $(BACKEND_THREADS)
# The ECO stage routes the whole design again.
route eco: private FLOW_THREADS = $(ROUTE_THREADS)
final: private FLOW_THREADS = $(BACKEND_THREADS)

# The global router gives up a net's non-default rule when it cannot remove
# its overflow otherwise (GRT-0273). The top of the clock tree is built on
# its spacing rule, so the tree, global route and ECO stages fail when a
# net loses it, and their database goes.
define keeps_rules
	if grep -q 'GRT-0273' $(LOGS)/$(1).log; then \
	  grep 'GRT-0273' $(LOGS)/$(1).log; echo "$(1): a net lost its non-default rule"; \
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

final: eco
	$(call run_stage,$(DESIGN)/8_final.odb,$(FINAL_IN),$(OPENROAD_STAGE) flow/finish.tcl)

gds: final
	$(call run_stage,$(DESIGN)/8_final.gds,$(GDS_IN),python3 scripts/stream_gds.py $(DESIGN)/8_final.def $(DESIGN)/8_final.gds,8_final_gds)

# RELAXED PAIR STEP
# Release 1.3 is an ECO on release 1.2's final database: gates in free
# sites, an incremental route and flavour swaps where the new gates' paths
# need them (eco/stage.tcl with eco/relax_cells.tcl). The stages before it
# stay release 1.2's.
ECO_STAGE_IN := eco/stage.tcl eco/route.tcl eco/swaps.tcl eco/finish.tcl eco/same_wires.py flow/common.tcl \
  constraints/func.sdc constraints/shift.sdc
RELAX_IN := $(ECO_STAGE_IN) eco/relax_cells.tcl $(DESIGN)/8_final.odb $(DESIGN)/8_final.def $(DESIGN)/8_final.spef
RELAX_GDS_IN := scripts/stream_gds.py $(PLATFORM)/asap7.lyt $(DESIGN)/9_relax.def $(DESIGN)/9_relax.odb

.PHONY: relax relax-gds
relax: private FLOW_THREADS = $(ROUTE_THREADS)
relax: final
	$(call run_stage,$(DESIGN)/9_relax.odb,$(RELAX_IN),ECO_STAGE=9_relax ECO_START=8_final ECO_CELLS=relax_cells.tcl \
	  $(OPENROAD_STAGE) eco/stage.tcl,,$(call keeps_rules,9_relax))

relax-gds: relax
	$(call run_stage,$(DESIGN)/9_relax.gds,$(RELAX_GDS_IN),python3 scripts/stream_gds.py $(DESIGN)/9_relax.def $(DESIGN)/9_relax.gds,9_relax_gds)

# SCALED CLAMP
# Release 1.4 is an ECO on release 1.3's database by the same stage script
# (eco/clamp_cells.tcl adds its cells).
CLAMP_IN := $(ECO_STAGE_IN) eco/clamp_cells.tcl eco/branch_net.py $(DESIGN)/1_synth.v $(DESIGN)/9_relax.odb $(DESIGN)/9_relax.def $(DESIGN)/9_relax.spef
CLAMP_GDS_IN := scripts/stream_gds.py $(PLATFORM)/asap7.lyt $(DESIGN)/10_clamp.def $(DESIGN)/10_clamp.odb

.PHONY: clamp clamp-gds
clamp: private FLOW_THREADS = $(ROUTE_THREADS)
clamp: relax
	$(call run_stage,$(DESIGN)/10_clamp.odb,$(CLAMP_IN),ECO_STAGE=10_clamp ECO_START=9_relax ECO_CELLS=clamp_cells.tcl \
	  $(OPENROAD_STAGE) eco/stage.tcl,,$(call keeps_rules,10_clamp))

clamp-gds: clamp
	$(call run_stage,$(DESIGN)/10_clamp.gds,$(CLAMP_GDS_IN),python3 scripts/stream_gds.py $(DESIGN)/10_clamp.def $(DESIGN)/10_clamp.gds,10_clamp_gds)

# PART SHIFT FOR EACH ROW
# Release 1.5 is an ECO on release 1.4's database by the same stage script.
# eco/row_cells.tcl finds the nets that the new logic reads, maps
# eco/row_shift_logic.sv, adds twelve scan flops on len_max's clock leaf and
# their chains, and writes the new chain file beside the database.
ROWSHIFT_IN := $(ECO_STAGE_IN) eco/row_cells.tcl eco/row_nets.py eco/row_plan.py eco/netlist_sim.py \
  eco/row_synth.tcl eco/row_shift_logic.sv flow/scan.tcl $(DESIGN)/10_clamp.odb $(DESIGN)/10_clamp.def \
  $(DESIGN)/10_clamp.spef
ROWSHIFT_GDS_IN := scripts/stream_gds.py $(PLATFORM)/asap7.lyt $(DESIGN)/11_rowshift.def $(DESIGN)/11_rowshift.odb

.PHONY: rowshift rowshift-gds
rowshift: private FLOW_THREADS = $(ROUTE_THREADS)
rowshift: clamp
	$(call run_stage,$(DESIGN)/11_rowshift.odb,$(ROWSHIFT_IN),ECO_STAGE=11_rowshift ECO_START=10_clamp \
	  ECO_CELLS=row_cells.tcl $(OPENROAD_STAGE) eco/stage.tcl,,$(call keeps_rules,11_rowshift))

rowshift-gds: rowshift
	$(call run_stage,$(DESIGN)/11_rowshift.gds,$(ROWSHIFT_GDS_IN),python3 scripts/stream_gds.py $(DESIGN)/11_rowshift.def $(DESIGN)/11_rowshift.gds,11_rowshift_gds)

# MACRO CLOCK GATING
# Release 1.6 gates each macro clock pin by its access enable and takes out
# the delay cells that no longer serve, on release 1.5's database.
# eco/gate_cells.tcl lists the removed cells beside the database. A second
# stage on the routed result gives the few inputs that the route left short
# of hold a delay cell each (eco/gate_hold.tcl).
GATING_IN := $(ECO_STAGE_IN) eco/cells.tcl eco/gate_cells.tcl $(DESIGN)/11_rowshift.odb $(DESIGN)/11_rowshift.def \
  $(DESIGN)/11_rowshift.spef
GATING_HOLD_IN := $(ECO_STAGE_IN) eco/cells.tcl eco/gate_hold.tcl $(DESIGN)/12_gating.odb $(DESIGN)/12_gating.def \
  $(DESIGN)/12_gating.spef
GATING_FINAL := 13_gating_hold
GATING_GDS_IN := scripts/stream_gds.py $(PLATFORM)/asap7.lyt $(DESIGN)/$(GATING_FINAL).def $(DESIGN)/$(GATING_FINAL).odb

.PHONY: gating gating-hold gating-gds
gating: private FLOW_THREADS = $(ROUTE_THREADS)
gating: rowshift
	$(call run_stage,$(DESIGN)/12_gating.odb,$(GATING_IN),ECO_STAGE=12_gating ECO_START=11_rowshift \
	  ECO_CELLS=gate_cells.tcl $(OPENROAD_STAGE) eco/stage.tcl,,$(call keeps_rules,12_gating))

gating-hold: private FLOW_THREADS = $(ROUTE_THREADS)
gating-hold: gating
	$(call run_stage,$(DESIGN)/13_gating_hold.odb,$(GATING_HOLD_IN),ECO_STAGE=13_gating_hold ECO_START=12_gating \
	  ECO_CELLS=gate_hold.tcl $(OPENROAD_STAGE) eco/stage.tcl,,$(call keeps_rules,13_gating_hold))

# The committed frozen table must list what the stage replaced and removed.
GATING_LISTS := $(addprefix $(DESIGN)/12_gating.,leaf_drivers gates removed)

.PHONY: gating-frozen
gating-frozen: gating
	python3 eco/gate_frozen.py $(DESIGN)/11_rowshift.def $(GATING_LISTS) $(DESIGN)/12_gating.frozen.toml
	diff -u signoff/det_slice_gating.frozen.toml $(DESIGN)/12_gating.frozen.toml

gating-gds: gating-hold
	$(call run_stage,$(DESIGN)/$(GATING_FINAL).gds,$(GATING_GDS_IN),python3 scripts/stream_gds.py $(DESIGN)/$(GATING_FINAL).def $(DESIGN)/$(GATING_FINAL).gds,$(GATING_FINAL)_gds)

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
	for target in mutants ci-flow early check gating-bench gating-model-check; do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make test failed:$$failed"; exit 1; fi

# BACK-END CHECKS
# Clock insertion and skew over every core_clk sink at both corners, after
# the tree and on the final routed design, and no shape above M7 in the GDS.
.PHONY: clock-report final-check gds-check picture relax-picture clamp-picture signoff signoff-1.2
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

# The picture of release 1.3.
relax-picture: relax
	klayout -zz -rd def_file=$(DESIGN)/9_relax.def -rd png=runs/det_slice_route.png \
	  -rd platform=$(PLATFORM) -r scripts/layout_picture.py

# The picture of release 1.4.
clamp-picture: clamp
	klayout -zz -rd def_file=$(DESIGN)/10_clamp.def -rd png=runs/det_slice_route.png \
	  -rd platform=$(PLATFORM) -r scripts/layout_picture.py

# IR MAPS
# Sign-off's static drop per supply pin as a picture for runs/: make ir-map
# after make signoff. VDD is 0.7 V at the typical corner that sign-off uses.
IR_DIR ?= build/signoff-gating-full/ir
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

# RELEASE 1.2
# Release 1.2's database, its sign-off and the project's own checks on it.
# make signoff-1.2 SIGNOFF_FLAGS=--record renews its rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff-1.2: gds
	$(call release_checks,$(CONFIG),build/signoff-full,clock-report final-check gds-check scan-sim xcheck views \
	  model-check)

# RELEASE 1.3
# The relaxed pair step on release 1.2's database. The project's own checks
# run on the ECO's database and on the patched copy of the RTL.
RELAX_VIEWS := build/eco-views

# flow/views.tcl takes its paths from its own place, so a copy of it runs
# in a folder whose final database is the ECO's. build/ can be a link, so
# the link to the constraints is absolute. $(1) stage, $(2) folder, $(3)
# chain file
define eco_views
	rm -rf $(2)
	@mkdir -p $(2)/flow $(2)/build/det_slice $(LOGS)
	cp flow/views.tcl $(2)/flow/
	ln -s $(CURDIR)/constraints $(2)/constraints
	ln -s ../../platform $(2)/build/platform
	ln -s ../../../det_slice/$(1).odb $(2)/build/det_slice/8_final.odb
	for corner in slow fast; do \
	  VIEWS_CORNER=$$corner $(OPENROAD_STAGE) $(2)/flow/views.tcl 2>&1 | tee $(LOGS)/views_$(1)_$$corner.log; \
	done
	cp $(DESIGN)/$(1).gds $(2)/build/det_slice/views/det_slice.gds
	cp $(3) $(2)/build/det_slice/views/det_slice.chains.txt
	tclsh scripts/check_views.tcl $(2)/build/det_slice/views 2>&1 | tee $(LOGS)/check_views_$(1).log
endef

.PHONY: relax-clock-report relax-final-check relax-gds-check relax-scan-sim relax-xcheck relax-views
relax-clock-report: relax
	CLOCK_REPORT_STAGE=9_relax $(OPENROAD_STAGE) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_9_relax.log

relax-final-check: relax
	FLOORPLAN_CHECK_DB=$(DESIGN)/9_relax.odb $(OPENROAD_STAGE) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_9_relax.log

relax-gds-check: relax-gds
	python3 scripts/check_gds_layers.py $(DESIGN)/9_relax.gds 2>&1 | tee $(LOGS)/check_gds_layers_9_relax.log

relax-scan-sim: relax
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=9_relax

relax-xcheck: eco-copy
	$(MAKE) --no-print-directory xcheck RTL="$(ECO_RTL)" XCHECK_DIR=$(VERIF)/xcheck-eco

relax-views: relax-gds
	$(call eco_views,9_relax,$(RELAX_VIEWS),$(DESIGN)/chains.txt)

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

# Release 1.3's sign-off. make signoff-1.3 SIGNOFF_FLAGS=--record renews
# its rows of runs/signoff.csv.
.PHONY: signoff-1.3
signoff-1.3: relax-gds eco-copy eco-synth
	$(call release_checks,$(ECO_CONFIG),build/signoff-eco-full,relax-clock-report relax-final-check \
	  relax-gds-check relax-scan-sim relax-xcheck relax-views eco-model-check)

# RELEASE 1.4
# The scaled clamp on release 1.3's database, with the same checks and the
# reports.
CLAMP_VIEWS := build/clamp-views

.PHONY: clamp-clock-report clamp-final-check clamp-gds-check clamp-scan-sim clamp-xcheck clamp-views clamp-reports
clamp-clock-report: clamp
	CLOCK_REPORT_STAGE=10_clamp $(OPENROAD_STAGE) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/clock_report_10_clamp.log

clamp-final-check: clamp
	FLOORPLAN_CHECK_DB=$(DESIGN)/10_clamp.odb $(OPENROAD_STAGE) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(LOGS)/check_10_clamp.log

clamp-gds-check: clamp-gds
	python3 scripts/check_gds_layers.py $(DESIGN)/10_clamp.gds 2>&1 | tee $(LOGS)/check_gds_layers_10_clamp.log

clamp-scan-sim: clamp
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=10_clamp

clamp-xcheck: clamp-copy
	$(MAKE) --no-print-directory xcheck RTL="$(CLAMP_RTL)" XCHECK_DIR=$(VERIF)/xcheck-clamp

clamp-views: clamp-gds
	$(call eco_views,10_clamp,$(CLAMP_VIEWS),$(DESIGN)/chains.txt)

clamp-reports: clamp
	@mkdir -p $(LOGS)
	rm -rf $(DESIGN)/reports-10_clamp
	for corner in slow fast; do \
	  REPORTS_STAGE=10_clamp REPORTS_CORNER=$$corner $(OPENROAD_STAGE) scripts/reports.tcl 2>&1 \
	    | tee $(LOGS)/reports_10_clamp_$$corner.log; \
	done

# Release 1.4's sign-off. make signoff-1.4 SIGNOFF_FLAGS=--record renews
# its rows of runs/signoff.csv.
.PHONY: signoff-1.4
signoff-1.4: clamp-gds clamp-copy clamp-synth
	$(call release_checks,$(CLAMP_CONFIG),build/signoff-clamp-full,clamp-clock-report clamp-final-check \
	  clamp-gds-check clamp-scan-sim clamp-xcheck clamp-views clamp-reports clamp-own-mutants clamp-model-check)

# RELEASE 1.5
# The part shift for each row on release 1.4's database. Its chain file
# lists the new flops.
ROWSHIFT_VIEWS := build/rowshift-views
ROWSHIFT_CHAINS := $(DESIGN)/11_rowshift.chains.txt

.PHONY: rowshift-clock-report rowshift-final-check rowshift-gds-check rowshift-scan-sim rowshift-xcheck \
  rowshift-views rowshift-reports rowshift-picture
rowshift-clock-report: rowshift
	CLOCK_REPORT_STAGE=11_rowshift $(OPENROAD_STAGE) scripts/clock_report.tcl 2>&1 \
	  | tee $(LOGS)/clock_report_11_rowshift.log

rowshift-final-check: rowshift
	FLOORPLAN_CHECK_DB=$(DESIGN)/11_rowshift.odb FLOORPLAN_CHECK_CHAINS=$(ROWSHIFT_CHAINS) \
	  $(OPENROAD_STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_11_rowshift.log

rowshift-gds-check: rowshift-gds
	python3 scripts/check_gds_layers.py $(DESIGN)/11_rowshift.gds 2>&1 | tee $(LOGS)/check_gds_layers_11_rowshift.log

rowshift-scan-sim: rowshift
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=11_rowshift SCAN_CHAINS=$(ROWSHIFT_CHAINS)

rowshift-xcheck: rowshift-copy
	$(MAKE) --no-print-directory xcheck RTL="$(ROWSHIFT_RTL)" XCHECK_DIR=$(VERIF)/xcheck-rowshift

rowshift-views: rowshift-gds
	$(call eco_views,11_rowshift,$(ROWSHIFT_VIEWS),$(ROWSHIFT_CHAINS))

rowshift-reports: rowshift
	@mkdir -p $(LOGS)
	rm -rf $(DESIGN)/reports-11_rowshift
	for corner in slow fast; do \
	  REPORTS_STAGE=11_rowshift REPORTS_CORNER=$$corner $(OPENROAD_STAGE) scripts/reports.tcl 2>&1 \
	    | tee $(LOGS)/reports_11_rowshift_$$corner.log; \
	done

# The picture of release 1.5.
rowshift-picture: rowshift
	klayout -zz -rd def_file=$(DESIGN)/11_rowshift.def -rd png=runs/det_slice_route.png \
	  -rd platform=$(PLATFORM) -r scripts/layout_picture.py

# Release 1.5's sign-off. make signoff-1.5 SIGNOFF_FLAGS=--record renews
# its rows of runs/signoff.csv.
.PHONY: signoff-1.5
signoff-1.5: rowshift-gds rowshift-copy rowshift-synth
	$(call release_checks,$(ROWSHIFT_CONFIG),build/signoff-rowshift-full,rowshift-clock-report \
	  rowshift-final-check rowshift-gds-check rowshift-scan-sim rowshift-xcheck rowshift-views rowshift-reports \
	  rowshift-own-mutants rowshift-model-check)

# RELEASE 1.6
# Macro clock gating and fewer delay cells on release 1.5's database. The
# chains are release 1.5's, since the ECO adds no flop.
GATING_VIEWS := build/gating-views

.PHONY: gating-clock-report gating-final-check gating-gds-check gating-scan-sim gating-xcheck gating-views \
  gating-reports gating-picture gating-hold-cells gating-leakage
gating-clock-report: gating-hold
	CLOCK_REPORT_STAGE=$(GATING_FINAL) $(OPENROAD_STAGE) scripts/clock_report.tcl 2>&1 \
	  | tee $(LOGS)/clock_report_$(GATING_FINAL).log

gating-final-check: gating-hold
	FLOORPLAN_CHECK_DB=$(DESIGN)/$(GATING_FINAL).odb FLOORPLAN_CHECK_CHAINS=$(ROWSHIFT_CHAINS) \
	  $(OPENROAD_STAGE) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_$(GATING_FINAL).log

gating-gds-check: gating-gds
	python3 scripts/check_gds_layers.py $(DESIGN)/$(GATING_FINAL).gds 2>&1 | tee $(LOGS)/check_gds_layers_$(GATING_FINAL).log

gating-scan-sim: gating-hold
	$(MAKE) --no-print-directory scan-sim SCAN_STAGE=$(GATING_FINAL) SCAN_CHAINS=$(ROWSHIFT_CHAINS)

gating-xcheck: gating-copy
	$(MAKE) --no-print-directory xcheck RTL="$(GATING_RTL)" XCHECK_DIR=$(VERIF)/xcheck-gating

gating-views: gating-gds
	$(call eco_views,$(GATING_FINAL),$(GATING_VIEWS),$(ROWSHIFT_CHAINS))

gating-reports: gating-hold
	@mkdir -p $(LOGS)
	rm -rf $(DESIGN)/reports-$(GATING_FINAL)
	for corner in slow fast; do \
	  REPORTS_STAGE=$(GATING_FINAL) REPORTS_CORNER=$$corner $(OPENROAD_STAGE) scripts/reports.tcl 2>&1 \
	    | tee $(LOGS)/reports_$(GATING_FINAL)_$$corner.log; \
	done

gating-hold-cells: gating-hold
	$(MAKE) --no-print-directory hold-cells STAGE=$(GATING_FINAL)

gating-leakage: gating-hold
	$(MAKE) --no-print-directory leakage STAGE=$(GATING_FINAL) CORNER=TT
	$(MAKE) --no-print-directory leakage STAGE=$(GATING_FINAL) CORNER=SS

# The picture of release 1.6.
gating-picture: gating-hold
	klayout -zz -rd def_file=$(DESIGN)/$(GATING_FINAL).def -rd png=runs/det_slice_route.png \
	  -rd platform=$(PLATFORM) -r scripts/layout_picture.py

# The whole flow from a clean checkout to release 1.6's GDS, then its
# sign-off and the project's own checks. make signoff SIGNOFF_FLAGS=--record
# renews release 1.6's rows of runs/signoff.csv.
signoff: gating-gds gating-frozen gating-copy gating-synth
	$(call release_checks,$(GATING_CONFIG),build/signoff-gating-full,gating-clock-report \
	  gating-final-check gating-gds-check gating-scan-sim gating-xcheck gating-views gating-reports \
	  gating-hold-cells gating-leakage gating-gate-check gating-own-mutants gating-model-check)

# CLEAN
.PHONY: clean
clean:
	rm -rf $(PLATFORM) $(DESIGN) build/signoff-ci-flow build/signoff-early build/signoff-bench build/signoff-mutants \
	  build/signoff-full build/eco build/eco-views build/signoff-eco-bench build/signoff-eco-mutants build/signoff-eco-full \
	  build/clamp build/clamp-views build/signoff-clamp-bench build/signoff-clamp-mutants build/signoff-clamp-full \
	  build/rowshift build/rowshift-views build/signoff-rowshift-bench build/signoff-rowshift-mutants \
	  build/signoff-rowshift-full build/clamp-own-mutants build/rowshift-own-mutants \
	  build/gating build/gating-views build/signoff-gating-bench build/signoff-gating-mutants \
	  build/signoff-gating-full build/gating-own-mutants

# VERIFICATION SCRIPTS
-include tests/verif.mk
-include eco/eco.mk
-include scripts/measure.mk
