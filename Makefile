# pdaf_wsched build

DESIGN := pdaf_wsched
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_SDC ?= constraints/func.sdc

BUILD := build
WORK := $(BUILD)/flow
OUT := $(BUILD)/$(DESIGN)
STAMPS := $(WORK)/stamps
REPORTS := $(WORK)/reports/asap7/$(DESIGN)/base
RESULTS := $(WORK)/results/asap7/$(DESIGN)/base

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# The platform overwrites DONT_USE_CELLS from a design configuration, so it is
# given here on the command line. DFFHQx4 has no scan twin and must stay unused.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(WORK) \
	FLOW_SDC=$(abspath $(FLOW_SDC)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
FLOW_ENV = WORK=$(CURDIR)/$(WORK) RESULTS=$(CURDIR)/$(RESULTS)

RTL := rtl/pdaf_pkg.sv $(filter-out rtl/pdaf_pkg.sv rtl/pdaf_wsched.sv,$(sort $(wildcard rtl/*.sv))) rtl/pdaf_wsched.sv

# Inputs of each stage, hashed by content. Synthesis takes its clock period
# from the configuration, so the constraints enter at the floorplan, which
# loads the netlist with them.
SYNTH_INPUTS := $(RTL) flow/config.mk scripts/report_unit_cells.tcl
FLOORPLAN_INPUTS := $(STAMPS)/synth $(FLOW_SDC) flow/floorplan.mk flow/outline.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/pdn_trim.tcl flow/scan_swap.tcl
GPLACE_INPUTS := $(STAMPS)/floorplan flow/scan_stitch.tcl flow/clock_port.tcl
PLACE_INPUTS := $(STAMPS)/gplace
CTS_INPUTS := $(STAMPS)/place flow/backend.mk flow/cts.tcl flow/post_cts.tcl flow/clock_balance.tcl
GRT_INPUTS := $(STAMPS)/cts flow/route.tcl
ROUTE_INPUTS := $(STAMPS)/grt flow/pad_fill.tcl
ECO_INPUTS := $(STAMPS)/route flow/extract.tcl flow/eco.tcl flow/eco_check.tcl flow/eco_check_run.tcl \
	flow/eco_hold.tcl flow/eco_reroute.tcl flow/eco_finish.tcl flow/eco_after.tcl flow/eco_clock_tt.tcl flow/clock_tree_walk.tcl \
	scripts/timing_session.tcl scripts/corner_libraries.tcl $(FLOW_SDC)
FINAL_INPUTS := $(STAMPS)/eco flow/final.tcl flow/pad_fill.tcl

# Rewrite a stamp only when the hash of its inputs changes, so make redoes a
# stage on a change of content and never on a change of date alone.
define content_stamp
	@mkdir -p $(STAMPS)
	@{ echo '$(DONT_USE)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
endef

.PHONY: FORCE
FORCE:

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(SYNTH_INPUTS))
$(STAMPS)/floorplan: FORCE $(STAMPS)/synth
	$(call content_stamp,$(FLOORPLAN_INPUTS))
$(STAMPS)/gplace: FORCE $(STAMPS)/floorplan
	$(call content_stamp,$(GPLACE_INPUTS))
$(STAMPS)/place: FORCE $(STAMPS)/gplace
	$(call content_stamp,$(PLACE_INPUTS))
$(STAMPS)/cts: FORCE $(STAMPS)/place
	$(call content_stamp,$(CTS_INPUTS))
$(STAMPS)/grt: FORCE $(STAMPS)/cts
	$(call content_stamp,$(GRT_INPUTS))
$(STAMPS)/route: FORCE $(STAMPS)/grt
	$(call content_stamp,$(ROUTE_INPUTS))
$(STAMPS)/eco: FORCE $(STAMPS)/route
	@mkdir -p $(STAMPS)
	@{ echo '$(DONT_USE) ECO_REPORT_ONLY=$(ECO_REPORT_ONLY)'; sha256sum $(ECO_INPUTS); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $(notdir $@) changed"; fi
$(STAMPS)/final: FORCE $(STAMPS)/eco
	$(call content_stamp,$(FINAL_INPUTS))

# Stages
.PHONY: all gds synth floorplan gplace place cts grt route eco final
all gds: final
synth: $(OUT)/synth.v
floorplan: $(OUT)/floorplan.odb
gplace: $(OUT)/gplaced.odb
place: $(OUT)/placed.odb
cts: $(OUT)/cts.odb
grt: $(OUT)/grt.odb
route: $(OUT)/routed.odb
eco: $(OUT)/eco.odb
final: $(OUT)/final.gds

$(OUT)/synth.v: $(STAMPS)/synth
	@echo "== synthesis"
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@mkdir -p $(OUT)
	cp $(RESULTS)/1_synth.odb $(OUT)/synth.odb
	cp $(RESULTS)/1_2_yosys.v $@.tmp
	$(FLOW_ENV) $(OPENROAD) scripts/report_unit_cells.tcl
	mv $@.tmp $@

$(OUT)/floorplan.odb: $(OUT)/synth.v $(STAMPS)/floorplan
	@echo "== scan swap and floorplan"
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_synth.odb $(OUT)/synth.odb
	$(FLOW_ENV) SYNTH_ODB=$(OUT)/synth.odb SCANNED_ODB=$(RESULTS)/1_synth.odb $(OPENROAD) flow/scan_swap.tcl
	$(FLOW_ENV) $(OPENROAD) flow/outline.tcl
	$(ORFS) CORE_AREA="$$(sed -n 's/^CORE_AREA=//p' $(WORK)/outline.mk)" \
		DIE_AREA="$$(sed -n 's/^DIE_AREA=//p' $(WORK)/outline.mk)" do-floorplan
	cp $(RESULTS)/2_floorplan.odb $@

$(OUT)/gplaced.odb: $(OUT)/floorplan.odb $(STAMPS)/gplace
	@echo "== global placement and scan stitching"
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(RESULTS)/3_3_place_gp.odb $@

$(OUT)/placed.odb: $(OUT)/gplaced.odb $(STAMPS)/place
	@echo "== repair and detailed placement"
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(RESULTS)/3_place.odb $@
	cp $(RESULTS)/3_place.sdc $(OUT)/placed.sdc

$(OUT)/cts.odb: $(OUT)/placed.odb $(STAMPS)/cts
	@echo "== clock tree"
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@

$(OUT)/grt.odb: $(OUT)/cts.odb $(STAMPS)/grt
	@echo "== global routing and repair"
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@

$(OUT)/routed.odb: $(OUT)/grt.odb $(STAMPS)/route
	@echo "== detailed routing"
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@

# ECO_REPORT_ONLY=1 makes the ECO stage report the slacks and pass the
# routed database on unchanged (see flow/eco.tcl); a change of the setting
# redoes the stage
ECO_REPORT_ONLY ?= 0

# The last violations are repaired on the routed database with extracted
# parasitics; the final stage then starts from the repaired database
$(OUT)/eco.odb: $(OUT)/routed.odb $(STAMPS)/eco
	@echo "== ECO on the routed database"
	rm -f $(RESULTS)/5_4_eco.odb
	cp $(OUT)/routed.odb $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
		SPEF_OUT=$(CURDIR)/$(RESULTS)/eco_before.spef
	DESIGN_ODB=$(RESULTS)/5_route.odb SPEF=$(RESULTS)/eco_before.spef LEAVES_OUT=$(RESULTS)/eco_tt_leaves.txt \
		$(OPENROAD) flow/eco_clock_tt.tcl
	ECO_REPORT_ONLY=$(ECO_REPORT_ONLY) $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_OUT=$(CURDIR)/$(RESULTS)/5_4_eco.odb ECO_REPORT=$(CURDIR)/$(REPORTS)/eco.txt \
		ECO_TT_LEAVES=$(CURDIR)/$(RESULTS)/eco_tt_leaves.txt
	cp $(RESULTS)/5_4_eco.odb $(RESULTS)/5_route.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_after \
		SPEF_OUT=$(CURDIR)/$(RESULTS)/eco_after.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_after.tcl RUN_LOG_NAME_STEM=5_4_eco_after \
		SPEF_IN=$(CURDIR)/$(RESULTS)/eco_after.spef ECO_REPORT=$(CURDIR)/$(REPORTS)/eco.txt
	cp $(RESULTS)/5_4_eco.odb $@

$(OUT)/final.gds: $(OUT)/eco.odb $(STAMPS)/final
	@echo "== final report and GDS"
	$(ORFS) do-finish do-gds
	cp $(RESULTS)/6_final.odb $(OUT)/final.odb
	cp $(RESULTS)/6_final.gds $@

# Early proof on the placed design
PROOF := $(WORK)/proof
.PHONY: proof
proof: $(OUT)/placed.odb
	@mkdir -p $(PROOF)
	$(ORFS) run PROOF_DIR=$(CURDIR)/$(PROOF) RUN_LOG_NAME_STEM=proof_timing RUN_SCRIPT=$(CURDIR)/scripts/report_placement_timing.tcl
	$(ORFS) run PROOF_DIR=$(CURDIR)/$(PROOF) RUN_LOG_NAME_STEM=proof_congestion RUN_SCRIPT=$(CURDIR)/scripts/report_congestion.tcl
	DESIGN_ODB=$(OUT)/placed.odb IMAGE=$(PROOF)/placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/save_layout_image.tcl

# Continuous integration: lock, design and bench checks, the flow through
# global placement with scan stitched, and the early sign-off on that database
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
# Bench cases from the reference model; check-cases fails when the committed
# files differ from freshly generated ones
.PHONY: cases check-cases unit
cases:
	python3 model/gen_cases.py
check-cases:
	rm -rf $(BUILD)/cases && mkdir -p $(BUILD)/cases
	python3 tests/model/test_model.py
	python3 model/gen_cases.py --out $(BUILD)/cases
	diff -r --exclude='*.log' tests/cases $(BUILD)/cases
	python3 model/pdaf_model.py tests/cases/*.hex

# Unit benches
unit:
	for bench in tests/unit/*/run.sh; do bash $$bench || exit 1; done

# The sign-off checks run beside the flow, since synthesis and global
# placement use few threads. Make's own -j would also run the flow's stage
# targets side by side, so the checks go to the background instead.
.PHONY: ci ci-checks ci-flow
ci: check-cases
	@status=0; \
	{ $(MAKE) --no-print-directory ci-checks 2>&1 | sed -u 's/^/ci-checks: /'; } & checks=$$!; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	wait $$checks || status=1; \
	exit $$status
ci-checks:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/ci
ci-flow:
	$(MAKE) --no-print-directory gplace
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/gplaced.odb --out $(BUILD)/signoff/early
	FLOORPLAN_ODB=$(OUT)/floorplan.odb PLACED_ODB=$(OUT)/gplaced.odb FLOW_CONFIG=flow/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl

# Project checks on the final layout, beside the sign-off command
.PHONY: checks
checks: $(OUT)/final.gds
	@failed=0; \
	FLOORPLAN_ODB=$(OUT)/floorplan.odb PLACED_ODB=$(OUT)/placed.odb FLOW_CONFIG=flow/config.mk \
		$(OPENROAD) scripts/check_floorplan.tcl || failed=1; \
	FLOORPLAN_ODB=$(OUT)/floorplan.odb FINAL_ODB=$(OUT)/final.odb $(OPENROAD) scripts/check_utilization.tcl || failed=1; \
	DESIGN_ODB=$(OUT)/final.odb $(OPENROAD) scripts/check_vt_share.tcl || failed=1; \
	scripts/check_timing_targets.sh $(OUT)/final.odb || failed=1; \
	scripts/check_reset_x.sh || failed=1; \
	scripts/check_reset_capture.sh || failed=1; \
	scripts/check_reset_release.sh || failed=1; \
	scripts/check_read_latency.sh || failed=1; \
	scripts/check_scan_shift.sh $(OUT)/final.odb || failed=1; \
	if [ $$failed -ne 0 ]; then echo "checks: FAIL"; exit 1; fi; \
	echo "checks: PASS"

# Hand-off views from the routed database: GDS, abstract, netlists, an early
# and a late timing model per mode and corner, one parasitics file per corner,
# and the constraints by mode and corner. Each model and each constraints file
# is written in a session of its own. The views are then read back into the
# tools that use them.
VIEWS := $(BUILD)/views
.PHONY: views
views: $(OUT)/final.gds
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(OUT)/final.gds $(VIEWS)/pdaf_wsched.gds
	DESIGN_ODB=$(OUT)/final.odb VIEWS_DIR=$(VIEWS) $(OPENROAD) scripts/write_abstract.tcl
	for mode in func shift; do \
		for corner in SS TT FF; do \
			DESIGN_ODB=$(OUT)/final.odb MODE=$$mode CORNER=$$corner SPEF=$(VIEWS)/pdaf_wsched_slow.spef \
				VIEWS_DIR=$(VIEWS) $(OPENROAD) scripts/write_views.tcl || exit 1; \
		done; \
	done
	for mode in func shift; do \
		for pair in SS:slow TT:typical FF:fast; do \
			DESIGN_ODB=$(OUT)/final.odb MODE=$$mode CORNER=$${pair%%:*} SPEF=$(VIEWS)/pdaf_wsched_$${pair##*:}.spef \
				VIEWS_DIR=$(VIEWS) $(OPENROAD) scripts/write_handoff_sdc.tcl || exit 1; \
		done; \
	done
	$(MAKE) --no-print-directory check-views
	$(MAKE) --no-print-directory check-handoff-sdc

# Read the views back: LEF and netlists into OpenROAD, each timing model with
# each mode's SDC into OpenSTA, the parasitics with the netlist, GDS into KLayout
.PHONY: check-views
check-views:
	THREADS=$(NUM_CORES) scripts/check_views.sh $(VIEWS)

# Hand-off constraints read back into OpenSTA with the final netlist, and
# compared slack by slack with the block's own on the final database
.PHONY: check-handoff-sdc
check-handoff-sdc:
	THREADS=$(NUM_CORES) scripts/check_handoff_sdc.sh $(OUT)/final.odb $(VIEWS)

# Every port of each timing model against the block, on the final database
# with the views' parasitics, in both modes at every corner, and the models'
# clock tree path arcs against the block's register clock arrival
.PHONY: compare-model compare-model-fail
compare-model:
	THREADS=$(NUM_CORES) VIEWS_DIR=$(VIEWS) scripts/compare_timing_model.sh $(OUT)/final.odb

# Show that the comparison fails on a model with one arc moved
compare-model-fail:
	THREADS=$(NUM_CORES) VIEWS_DIR=$(VIEWS) scripts/compare_timing_model_fail.sh $(OUT)/final.odb

.PHONY: signoff
# Run the project checks beside the sign-off command (run 9 ran them after it,
# 30 of its 104 minutes), and fail if either fails
SIGNOFF_ARGS ?= -j $(NUM_CORES)
signoff: $(OUT)/final.gds
	@echo "== sign-off and project checks"
	@status=0; \
	{ $(MAKE) --no-print-directory checks 2>&1 | sed -u 's/^/checks: /'; } & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) || status=1; \
	wait $$checks || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(WORK) $(OUT)
