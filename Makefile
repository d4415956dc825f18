DESIGN := horcajo_em
BUILD ?= build/$(DESIGN)
THREADS ?= 6
FUNC_SDC := constraints/horcajo_em_func.sdc
SDC_FILES := $(FUNC_SDC) constraints/horcajo_em_shift.sdc constraints/horcajo_em_common.sdc
PIN_ORDER ?=
export PIN_ORDER
SIGNOFF_CORES ?= 8

include tools/tools.mk

# RTL from design.json, or from the patched copy's for the two ECO revisions, else the packages and then the rest
# of rtl/
REVISION ?= base
export REVISION
# The core period in ps by revision: the fast grade's own, the specification's for the others. The constraints,
# synthesis and the layout read it from the environment.
CORE_PERIOD_fast := 914.2
CORE_PERIOD = $(or $(CORE_PERIOD_$(REVISION)),1066.7)
export CORE_PERIOD
ECO_REVISIONS := eco lp_eco
ECO_SOURCE ?= build/eco/source
# the wide-SRAM derivative: the base RTL with its memory changed by the patches of wide/, in a copy of its own
WIDE_SOURCE ?= build/wide/source
WIDE_PATCHES = $(sort $(wildcard wide/*.patch))
# the metal-only ECO on the wide revision: the wide patches and then the eco revision's, in a copy of its own
WIDE_ECO_SOURCE ?= build/wide_eco/source
DESIGN_JSON = $(if $(filter $(ECO_REVISIONS),$(REVISION)),$(ECO_SOURCE)/design.json,$(if $(filter fast,$(REVISION)),design_fast.json,$(if $(filter wide,$(REVISION)),$(WIDE_SOURCE)/design.json,$(if $(filter wide_eco,$(REVISION)),$(WIDE_ECO_SOURCE)/design.json,design.json))))
RTL_FILES ?= $(shell if [ -f $(DESIGN_JSON) ]; then \
    python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON); \
    elif [ -n "$(filter $(ECO_REVISIONS) wide wide_eco,$(REVISION))" ]; then echo $(DESIGN_JSON)-is-missing; \
    else ls rtl/*_pkg.sv; ls rtl/*.sv | grep -v '_pkg\.sv$$'; fi)

LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps

# A stage runs again when the content of its inputs (files, the core period, and the stamp of the stage before)
# differs from what its stamp holds, whatever the files' dates. Arguments: name, inputs, output, command.
define stage
	@mkdir -p $(LOGS) $(STAMPS)
	@digest=$$( (echo "$(2) $(CORE_PERIOD)"; cat $(2)) | sha256sum | cut -c1-16); \
	if [ -f $(3) ] && [ "$$digest" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): up to date"; \
	else \
	    echo "$(1): running"; rm -f $(STAMPS)/$(1); \
	    if $(4) > $(LOGS)/$(1).log 2>&1; then echo $$digest > $(STAMPS)/$(1); \
	    else tail -30 $(LOGS)/$(1).log; echo "$(1): failed, see $(LOGS)/$(1).log"; exit 1; fi; \
	fi
endef

.PHONY: synth floorplan pdn scan_swap global_place spares scan_stitch detail_place place report picture \
        clock_tree tree_repair global_route detail_route route_eco finish gds views route final_report \
        final_picture layout-picture signoff bench model ci check-stage check-floorplan check-pin-order check-floorplan-fault ci-flow equivalence versions clean

synth: $(if $(filter wide,$(REVISION)),wide-source) $(if $(filter wide_eco,$(REVISION)),wide-eco-source)
	$(call stage,synth,$(RTL_FILES) $(SDC_FILES) tools/synth.tcl,$(BUILD)/synth/$(DESIGN).v,$(SYNTHESIS))

floorplan: synth
	$(call stage,floorplan,$(STAMPS)/synth flow/settings.tcl flow/floorplan.tcl flow/pin_order.tcl flow/horcajo_em.pins $(PIN_ORDER),$(BUILD)/floorplan.odb,$(LAYOUT) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(STAMPS)/floorplan flow/pdn.tcl,$(BUILD)/pdn.odb,$(LAYOUT) flow/pdn.tcl)

scan_swap: pdn
	$(call stage,scan_swap,$(STAMPS)/pdn flow/scan_swap.tcl,$(BUILD)/scan_swap.odb,$(LAYOUT) flow/scan_swap.tcl)

global_place: scan_swap
	$(call stage,global_place,$(STAMPS)/scan_swap $(SDC_FILES) flow/global_place.tcl,$(BUILD)/global_place.odb,$(LAYOUT) flow/global_place.tcl)

# the wide revision's spare cells, placed after global placement so that the chains take the spare flip-flops
spares: global_place
	$(call stage,spares,$(STAMPS)/global_place flow/spares.tcl,$(BUILD)/spares.odb,$(LAYOUT) flow/spares.tcl)

STITCH_FROM = $(if $(filter wide,$(REVISION)),spares,global_place)
scan_stitch: $(STITCH_FROM)
	$(call stage,scan_stitch,$(STAMPS)/$(STITCH_FROM) flow/scan_trace.tcl flow/scan_stitch.tcl,$(BUILD)/scan_stitch.odb,$(LAYOUT) flow/scan_stitch.tcl)

detail_place: scan_stitch
	$(call stage,detail_place,$(STAMPS)/scan_stitch $(SDC_FILES) flow/detail_place.tcl,$(BUILD)/detail_place.odb,$(LAYOUT) flow/detail_place.tcl)

report: detail_place
	$(call stage,report,$(STAMPS)/detail_place flow/report_timing.tcl,$(BUILD)/reports/detail_place_timing.txt,REPORT_STAGE=detail_place $(LAYOUT) flow/report_timing.tcl)
	@tail -1 $(LOGS)/report.log

picture: detail_place
	$(call stage,picture,$(STAMPS)/detail_place flow/picture.tcl,$(BUILD)/detail_place.png,BUILD_DIR=$(BUILD) PICTURE_STAGE=detail_place QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl)

place: report picture

# clock tree to GDS, outside CI
clock_tree: detail_place
	$(call stage,clock_tree,$(STAMPS)/detail_place $(LAYOUT_HOOKS) flow/scan_trace.tcl flow/clock_tree.tcl,$(BUILD)/clock_tree.odb,$(LAYOUT) flow/clock_tree.tcl)

tree_repair: clock_tree
	$(call stage,tree_repair,$(STAMPS)/clock_tree $(SDC_FILES) flow/sram_hold.tcl flow/tree_repair.tcl,$(BUILD)/tree_repair.odb,$(LAYOUT) flow/tree_repair.tcl)

global_route: tree_repair
	$(call stage,global_route,$(STAMPS)/tree_repair $(LAYOUT_HOOKS) flow/sram_hold.tcl flow/global_route.tcl,$(BUILD)/global_route.odb,$(LAYOUT) flow/global_route.tcl)

detail_route: global_route
	$(call stage,detail_route,$(STAMPS)/global_route flow/detail_route.tcl,$(BUILD)/detail_route.odb,$(LAYOUT) flow/detail_route.tcl)

route_eco: detail_route
	$(call stage,route_eco,$(STAMPS)/detail_route $(LAYOUT_HOOKS) flow/sram_hold.tcl flow/route_eco.tcl,$(BUILD)/route_eco.odb,$(LAYOUT) flow/route_eco.tcl)

# The ECO revisions fill the database that their ECO stage leaves, the others the one of route_eco.
ECO_BUILD ?= build/eco
BASE_BUILD ?= build/$(DESIGN)
FINISH_FROM := $(if $(filter $(ECO_REVISIONS) wide_eco,$(REVISION)),eco,route_eco)

finish: $(FINISH_FROM)
	$(call stage,finish,$(STAMPS)/$(FINISH_FROM) $(LAYOUT_HOOKS) flow/finish.tcl,$(BUILD)/final.def,FINISH_FROM=$(FINISH_FROM) $(LAYOUT) flow/finish.tcl)

gds: finish
	$(call stage,gds,$(STAMPS)/finish flow/gds.py,$(BUILD)/final.gds,klayout -zz -rd build=$(BUILD) -rd platform=$(FLOW_HOME)/platforms/asap7 -r flow/gds.py)

final_report: finish
	$(call stage,final_report,$(STAMPS)/finish $(LAYOUT_HOOKS) flow/report_final.tcl,$(BUILD)/reports/final_timing.txt,$(LAYOUT) flow/report_final.tcl)
	@tail -1 $(LOGS)/final_report.log

# worst paths into and out of the victim choice's registers, outside make signoff
.PHONY: victim-paths
victim-paths: finish
	@mkdir -p $(LOGS)
	@$(LAYOUT) flow/report_victim_paths.tcl > $(LOGS)/victim_paths.log 2>&1 || { tail -20 $(LOGS)/victim_paths.log; exit 1; }
	@grep -h "^victim\|slack\|^Startpoint\|^Endpoint\|^Mode\|^Corner" $(BUILD)/reports/victim_paths.txt

# setup slack of the paths through the nets that the victim-choice change taps, for the wide revision's spares,
# outside make signoff
.PHONY: spare-taps
spare-taps: finish
	@mkdir -p $(LOGS)
	@$(LAYOUT) flow/report_spare_taps.tcl > $(LOGS)/spare_taps.log 2>&1 || { tail -20 $(LOGS)/spare_taps.log; exit 1; }
	@grep -h "^spare tap" $(LOGS)/spare_taps.log

# The masks that the wide_eco revision changes against the wide revision's layout, a hand-off view, which the
# metal-only change must keep to M1 to M7 and V1 to V7.
MASK_BEFORE ?= $(WIDE_BUILD)/final.gds
MASK_LIST = klayout -zz -rd platform=$(FLOW_HOME)/platforms/asap7 -rd before=$(MASK_BEFORE) -r scripts/mask_list.py
MASK_FAULTS = $(FAULTS)/mask_list

.PHONY: mask-list mask-list-fault
mask-list: gds
	@mkdir -p $(BUILD)/views
	@$(MASK_LIST) -rd after=$(BUILD)/final.gds -rd output=$(BUILD)/views/$(DESIGN)_masks.txt > $(LOGS)/mask_list.log 2>&1; \
	    status=$$?; cat $(BUILD)/views/$(DESIGN)_masks.txt; exit $$status

# The list must fail on a copy with one logic cell shifted by one site and name its base layers, pass on a copy
# with one M3 wire moved by one track, and fail, not pass, on a missing GDS.
mask-list-fault:
	@mkdir -p $(MASK_FAULTS)
	@python3 tests/cases/plant_mask_fault.py $(MASK_BEFORE) $(MASK_FAULTS)
	@if $(MASK_LIST) -rd after=$(MASK_FAULTS)/base.gds -rd output=$(MASK_FAULTS)/base.txt > $(MASK_FAULTS)/base.log 2>&1 || \
	    ! grep -q "^result: FAIL, layers outside the allowed set differ: .*Active drawing" $(MASK_FAULTS)/base.txt; then \
	    cat $(MASK_FAULTS)/base.log; echo "mask-list-fault: the shifted cell's base layers were not reported"; exit 1; fi
	@if ! $(MASK_LIST) -rd after=$(MASK_FAULTS)/metal.gds -rd output=$(MASK_FAULTS)/metal.txt > $(MASK_FAULTS)/metal.log 2>&1 || \
	    ! grep -q "^M3 drawing " $(MASK_FAULTS)/metal.txt; then \
	    cat $(MASK_FAULTS)/metal.log; echo "mask-list-fault: the moved M3 wire was not listed, or failed"; exit 1; fi
	@if $(MASK_LIST) -rd after=$(MASK_FAULTS)/missing.gds -rd output=$(MASK_FAULTS)/missing.txt > $(MASK_FAULTS)/missing.log 2>&1 || \
	    ! grep -q "^result: ERROR" $(MASK_FAULTS)/missing.txt; then \
	    cat $(MASK_FAULTS)/missing.log; echo "mask-list-fault: a missing GDS did not fail"; exit 1; fi
	@grep "^result" $(MASK_FAULTS)/base.txt | cut -c1-120
	@echo "mask-list-fault: the list failed on the shifted cell and a missing GDS, and passed the moved M3 wire"

# paths that the core period binds (counters, ports) and the clock arrival at the main registers, outside make
# signoff
.PHONY: grade-paths
grade-paths: finish
	@mkdir -p $(LOGS)
	@$(LAYOUT) flow/report_grade_paths.tcl > $(LOGS)/grade_paths.log 2>&1 || { tail -20 $(LOGS)/grade_paths.log; exit 1; }
	@grep -h "^core period\|slack\|^Startpoint\|^Endpoint\|^late clock arrival" $(BUILD)/reports/grade_paths.txt

final_picture: finish
	$(call stage,final_picture,$(STAMPS)/finish flow/picture.tcl,$(BUILD)/final.png,BUILD_DIR=$(BUILD) PICTURE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl)

route: gds final_report final_picture

# the README's picture, committed: the routed layout before fill; LAYOUT_PICTURE names another file for another
# revision's record
LAYOUT_PICTURE ?= doc/layout.png
layout-picture: detail_route
	BUILD_DIR=$(BUILD) PICTURE_STAGE=detail_route PICTURE_WIDTH=360 PICTURE_WIRES=1 PICTURE_FILE=$(LAYOUT_PICTURE) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init flow/picture.tcl > $(LOGS)/layout_picture.log 2>&1

# the wide revision's spare cells over the whole die, committed for its record, and for wide_eco the used and
# unused spares apart, and the layout with the nets of the change drawn
.PHONY: spare-picture
spare-picture: $(if $(filter wide_eco,$(REVISION)),eco,detail_route)
	BUILD_DIR=$(BUILD) PICTURE_FILE=runs/$(REVISION)_spares.png SPARE_CHANGES=$(SPARE_CHANGES) QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -gui -no_init flow/picture_spares.tcl > $(LOGS)/spare_picture.log 2>&1
	$(if $(SPARE_CHANGES),BUILD_DIR=$(BUILD) PICTURE_FILE=runs/$(REVISION)_layout.png SPARE_CHANGES=$(SPARE_CHANGES) PICTURE_NETS=1 \
	    QT_QPA_PLATFORM=offscreen timeout 300 openroad -gui -no_init flow/picture_spares.tcl > $(LOGS)/layout_picture.log 2>&1)

# the ECO's cells around the victim choice, committed for an ECO revision's record
.PHONY: eco-picture
eco-picture: eco
	BUILD_DIR=$(BUILD) PICTURE_FILE=runs/$(REVISION)_cells.png QT_QPA_PLATFORM=offscreen \
	    timeout 300 openroad -gui -no_init flow/picture_eco.tcl > $(LOGS)/eco_picture.log 2>&1

# hand-off views: each corner's timing view in a session of its own
views: gds timing_view_slow timing_view_typical timing_view_fast $(if $(filter wide_eco,$(REVISION)),mask-list)
	$(call stage,views,$(STAMPS)/finish flow/views.tcl,$(BUILD)/views/$(DESIGN).spef,$(LAYOUT) flow/views.tcl)
	@cp $(BUILD)/final.gds $(BUILD)/views/$(DESIGN).gds
	@cp $(BUILD)/scan_chains.txt $(BUILD)/views/$(DESIGN)_scan_chains.txt
	@ls $(BUILD)/views

timing_view_%: finish
	$(call stage,timing_view_$*,$(STAMPS)/finish $(SDC_FILES) $(LAYOUT_HOOKS) flow/timing_view.tcl,$(BUILD)/views/$(DESIGN)_$*.lib,VIEW_CORNER=$* $(LAYOUT) flow/timing_view.tcl)

# this revision's abstract and timing views against the base's, for a drop-in at the chip; the lp and lp_eco
# revisions run it among their own checks, lp_eco with DROPIN_BUILD naming the base's build
DROPIN_BUILD ?= $(BASE_BUILD)
VIEW_DROPIN = $(call own_check,$(OWN_CHECKS),view_dropin.py) $(DROPIN_BUILD)/views $(BUILD)/views

.PHONY: view-dropin view-dropin-fault
view-dropin:
	@$(VIEW_DROPIN)


# The check must fail on copies of the base's views with a pin shape moved by one track, an obstruction dropped or
# an arc removed, and must fail, not pass, on a missing input.
define dropin_planted
	$(call planted,view_dropin,$(call own_check,$(FAULTS),view_dropin.py) $(BASE_BUILD)/views \
	    $(FAULTS)/view_dropin/$(1)/views,view_dropin.py)
	@grep -q "^view_dropin: $(2)" $(FAULTS)/view_dropin.log || { echo "view_dropin did not name $(1)"; exit 1; }
endef

view-dropin-fault:
	@mkdir -p $(FAULTS)
	@python3 tests/cases/plant_view_dropin.py $(BASE_BUILD)/views $(FAULTS)/view_dropin
	$(call dropin_planted,pin_moved,lef: pin result_valid shapes differ)
	$(call dropin_planted,obstruction_dropped,lef: obstruction on M5 differs)
	$(call dropin_planted,arc_removed,typical: pin learn_valid arc hold_rising from clk only in the base)
	@echo "view-dropin-fault: the check failed on each planted fault and on a missing input"

# port arcs of each corner's timing view against the routed block, in sessions of their own
VIEW_ARCS_DIR ?= $(BUILD)/view_arcs
.PHONY: view-arcs view-arcs-fault
view-arcs:
	@mkdir -p $(VIEW_ARCS_DIR); rm -f $(VIEW_ARCS_DIR)/block_*.txt $(VIEW_ARCS_DIR)/view_*.txt
	@for corner in slow typical fast; do for part in block view; do \
	    ARCS_DIR=$(VIEW_ARCS_DIR) VIEW_CORNER=$$corner VIEW_PART=$$part $(VIEW_ARCS) scripts/view_arcs.tcl \
	        > $(VIEW_ARCS_DIR)/$${part}_$$corner.log 2>&1 || tail -3 $(VIEW_ARCS_DIR)/$${part}_$$corner.log; \
	done; done
	@ARCS_DIR=$(VIEW_ARCS_DIR) VIEW_PART=compare $(VIEW_ARCS) scripts/view_arcs.tcl > $(VIEW_ARCS_DIR)/compare.log 2>&1; \
	    status=$$?; sed -n '/^corner /,$$p' $(VIEW_ARCS_DIR)/compare.log; \
	    grep -q "^CHECK view_arcs PASS" $(VIEW_ARCS_DIR)/compare.log && exit $$status; \
	    grep -q "^CHECK view_arcs" $(VIEW_ARCS_DIR)/compare.log || echo "CHECK view_arcs FAIL cannot run"; exit 1

# The check must fail on views with one arc shortened.
view-arcs-fault:
	@python3 tests/cases/plant_view_arc.py $(BUILD) $(VIEW_ARCS_DIR)/planted
	@if $(MAKE) --no-print-directory view-arcs BUILD=$(VIEW_ARCS_DIR)/planted VIEW_ARCS_DIR=$(VIEW_ARCS_DIR)/planted/arcs \
	    > $(VIEW_ARCS_DIR)/planted.log 2>&1; then echo "view_arcs passed views with a planted arc"; exit 1; fi
	@grep "result_valid\|^CHECK" $(VIEW_ARCS_DIR)/planted.log

# the whole sign-off of the seven revisions: the base, the ECO on the base's routed database, the low-power layout
# of the base RTL, which is judged against the base's pins, outline and straps, the same ECO on the low-power
# layout's routed database, judged against that layout and, for the chip's views, against the base, and the fast
# grade, a layout of the base RTL at 1093.75 MHz with limits of its own, judged against the base like lp, and the
# wide revision, the base RTL with one 256 x 256 SRAM for each bank and spare cells, with limits of its own and
# judged against the base's chip view, and the wide_eco revision, the ECO made on the wide revision's routed
# database in metal only, judged against that layout and, for the chip's views, against the base
LP_BUILD ?= build/lp
LP_ECO_BUILD ?= build/lp_eco
FAST_BUILD ?= build/fast
WIDE_BUILD ?= build/wide
WIDE_ECO_BUILD ?= build/wide_eco
.PHONY: signoff-revision eco
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-revision || status=1; \
	$(MAKE) --no-print-directory eco-source && \
	$(MAKE) --no-print-directory signoff-revision REVISION=eco BUILD=$(ECO_BUILD) BASE_BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-revision REVISION=lp BUILD=$(LP_BUILD) BASE_BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-revision REVISION=lp_eco BUILD=$(LP_ECO_BUILD) BASE_BUILD=$(LP_BUILD) \
	    DROPIN_BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-revision REVISION=fast BUILD=$(FAST_BUILD) BASE_BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-revision REVISION=wide BUILD=$(WIDE_BUILD) BASE_BUILD=$(BUILD) || status=1; \
	$(MAKE) --no-print-directory signoff-revision REVISION=wide_eco BUILD=$(WIDE_ECO_BUILD) BASE_BUILD=$(WIDE_BUILD) \
	    DROPIN_BUILD=$(BUILD) SIGNOFF_ARGS="$(filter-out --release,$(SIGNOFF_ARGS))" || status=1; \
	grep -h "^revision " $(BUILD)/logs/verdict.txt $(ECO_BUILD)/logs/verdict.txt $(LP_BUILD)/logs/verdict.txt \
	    $(LP_ECO_BUILD)/logs/verdict.txt $(FAST_BUILD)/logs/verdict.txt $(WIDE_BUILD)/logs/verdict.txt \
	    $(WIDE_ECO_BUILD)/logs/verdict.txt; \
	exit $$status

# one revision: layout to GDS and views, the sign-off command, then the project's own checks
# SIGNOFF_ARGS may add --record, to renew runs/signoff.csv. The wide_eco revision runs without --release, because
# its sign-off equivalence is open as tb/pending lists. The fast grade has a top configuration of its own, with
# its own limits, and so has the wide revision; the other revisions are variants of the block's configuration.
SIGNOFF_ARGS ?= --release
SIGNOFF_CONFIG = $(if $(filter fast,$(REVISION)),signoff/$(DESIGN)_$(REVISION).toml,$(if $(filter wide wide_eco,$(REVISION)),\
    signoff/$(DESIGN)_wide.toml -D variant=$(REVISION),signoff/$(DESIGN).toml -D variant=$(REVISION)))
signoff-revision: views
	@status=0; own=pass; \
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) -D base=$(BASE_BUILD) -j $(SIGNOFF_CORES) \
	    $(SIGNOFF_ARGS) > $(LOGS)/signoff.log 2>&1 || status=1; \
	grep -E "^(PASS|FAIL|OPEN|N/A|ERROR) |^SIGNOFF" $(LOGS)/signoff.log; \
	$(MAKE) --no-print-directory own-checks || { status=1; own=fail; }; \
	grep -q "^OPEN " $(LOGS)/own_*.pending 2>/dev/null && [ $$own = pass ] && own="pass, with open items listed in tb/pending"; \
	echo "revision $(REVISION): $$(grep -h '^SIGNOFF' $(LOGS)/signoff.log | tail -1 | cut -d: -f1), own checks $$own" \
	    | tee $(LOGS)/verdict.txt; \
	exit $$status

# The ECO revisions: the patched RTL's synthesis, its difference from the routed netlist that it starts from, and
# the ECO script on that routed database. Run with REVISION=eco BUILD=$(ECO_BUILD) on the base, or with
# REVISION=lp_eco BUILD=$(LP_ECO_BUILD) BASE_BUILD=$(LP_BUILD) on the lp revision, which is made first.
ECO_LIBERTY = $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*))
ECO_START_REVISION = $(if $(filter lp_eco,$(REVISION)),lp,base)
ifeq ($(REVISION),wide_eco)
# The wide_eco revision: the same patch, from the wide revision's routed netlist, mapped onto the spare functions
# against the taps' arrivals on that layout, assigned to the placed spares in passes that are each timed, and made
# on that database in metal only. Run with REVISION=wide_eco BUILD=$(WIDE_ECO_BUILD) BASE_BUILD=$(WIDE_BUILD).
eco:
	@$(MAKE) --no-print-directory finish REVISION=wide BUILD=$(BASE_BUILD)
	@$(MAKE) --no-print-directory synth REVISION=$(REVISION) BUILD=$(BUILD)
	$(call stage,spare_patch,$(BASE_BUILD)/stamps/finish $(STAMPS)/synth flow/eco_diff.py scripts/spare_patch.py \
	    flow/report_tap_times.tcl tools/spare_map.tcl flow/settings.tcl $(SDC_FILES) $(LAYOUT_HOOKS),\
	    $(BUILD)/spare_map/spare_mapped.v,\
	    { python3 flow/eco_diff.py $(BASE_BUILD)/final.v $(BUILD)/synth/$(DESIGN).v $(BUILD)/eco_patch.txt $(ECO_LIBERTY) && \
	    mkdir -p $(BUILD)/spare_map && ECO_PATCH=$(BUILD)/eco_patch.txt PATCH_SDC=$(BUILD)/spare_map/patch.sdc \
	        BASE_BUILD=$(BASE_BUILD) $(LAYOUT) flow/report_tap_times.tcl && \
	    $(MAKE) --no-print-directory spare-map-one SPARE_PATCH=$(BUILD)/eco_patch.txt SPARE_DIR=$$(realpath $(BUILD)/spare_map); })
	$(call stage,spare_assign,$(STAMPS)/spare_patch flow/spare_assign.py flow/spare_passes.sh flow/spare_eco.tcl \
	    flow/report_spare_paths.tcl,$(BUILD)/spare_changes.txt,\
	    { BUILD_DIR=$(BUILD) BASE_BUILD=$(BASE_BUILD) LAYOUT="$(LAYOUT)" LIBERTY="$(ECO_LIBERTY)" PASSES=$(SPARE_PASSES) \
	        SLEW_TARGET=$(SPARE_SLEW_TARGET) sh flow/spare_passes.sh && \
	    $(MAKE) --no-print-directory spare-assigned-one SPARE_DIR=$$(realpath $(BUILD)/spare_map); })
	@grep -h "^pass\|^spare assignment" $(LOGS)/spare_assign.log
	$(call stage,eco,$(STAMPS)/spare_assign flow/synth_names.py,$(BUILD)/eco.odb,\
	    { python3 flow/synth_names.py $(BUILD)/synth/$(DESIGN).v $(BUILD)/spare_changes.txt \
	        $(BUILD)/synth/$(DESIGN)_named.v && \
	    SPARE_STAGE=eco SPARE_CHANGE_LIST=spare_changes.txt BASE_BUILD=$(BASE_BUILD) $(LAYOUT) flow/spare_eco.tcl && \
	    SPARE_STAGE=eco SPARE_CHANGE_LIST=spare_changes.txt $(LAYOUT) flow/report_spare_paths.tcl \
	        > $(BUILD)/reports/spare_paths.txt; })
	@grep -h "^spare_eco\|^stage eco" $(LOGS)/eco.log; grep -h "^spare paths" $(BUILD)/reports/spare_paths.txt
else
eco:
	@$(MAKE) --no-print-directory finish REVISION=$(ECO_START_REVISION) BUILD=$(BASE_BUILD)
	@$(MAKE) --no-print-directory eco-source
	@$(MAKE) --no-print-directory synth REVISION=$(REVISION) BUILD=$(BUILD)
	$(call stage,eco,$(BASE_BUILD)/stamps/finish $(STAMPS)/synth flow/eco_diff.py flow/eco.tcl flow/settings.tcl \
	    $(SDC_FILES) $(LAYOUT_HOOKS) flow/sram_hold.tcl,$(BUILD)/eco.odb,\
	    python3 flow/eco_diff.py $(BASE_BUILD)/final.v $(BUILD)/synth/$(DESIGN).v $(BUILD)/eco_patch.txt $(ECO_LIBERTY) && \
	    BASE_BUILD=$(BASE_BUILD) $(LAYOUT) flow/eco.tcl)
	@grep -h "^eco" $(LOGS)/eco.log | tail -12
endif

# testbench runs and the Murphi models
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench --out $(BUILD)/signoff_bench -j $(THREADS)

model:
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; }
	$(MAKE) -C murphi

# Sources of the eco revision: a copy of rtl/, tb/ and design.json with every eco/*.patch applied in name order.
# The copy's design.json names the copied files. It is remade only when the digest of its inputs changes.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco-source

eco-source:
	@digest=$$(find rtl tb design.json $(ECO_PATCHES) -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-16); \
	if [ -f $(ECO_SOURCE)/design.json ] && [ "$$digest" = "$$(cat $(ECO_SOURCE)/.digest 2>/dev/null)" ]; then \
	    echo "eco-source: up to date"; exit 0; fi; \
	rm -rf $(ECO_SOURCE); mkdir -p $(ECO_SOURCE); cp -r rtl tb design.json $(ECO_SOURCE)/; \
	for patch in $(ECO_PATCHES); do \
	    echo "eco-source: $$patch"; \
	    patch -p1 -s -F 0 -N -r - --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || \
	        { echo "eco-source: $$patch does not apply"; rm -rf $(ECO_SOURCE); exit 1; }; \
	done; \
	python3 -c 'import json, os, sys; root = sys.argv[1]; path = os.path.join(root, "design.json"); \
	    design = json.load(open(path)); \
	    copied = lambda names: [os.path.join(root, name) if os.path.exists(os.path.join(root, name)) else name for name in names]; \
	    design["files"], design["inc"] = copied(design["files"]), copied(design["inc"]); \
	    design["bench"]["files"], design["bench"]["inc"] = copied(design["bench"]["files"]), copied(design["bench"]["inc"]); \
	    json.dump(design, open(path, "w"), indent=2)' $(ECO_SOURCE) || { rm -rf $(ECO_SOURCE); exit 1; }; \
	echo $$digest > $(ECO_SOURCE)/.digest; echo "eco-source: $(ECO_SOURCE) written"

# The spare list of the wide revision: the victim-choice patch of each ECO revision mapped onto the spare functions
# alone, and the mapped module proved equal to the patch, outside make signoff. It reads the patches that the eco
# and lp_eco builds leave.
SPARE_PATCHES ?= $(ECO_BUILD)/eco_patch.txt $(LP_ECO_BUILD)/eco_patch.txt
# The wide_eco mapping, timed against the taps, took 12 OR2x2 where the layout holds 9. Without OR2x2 it fits
# every function of the spare list.
SPARE_BARRED_wide_eco := OR2x2
SPARE_PASSES ?= 6
# Sign-off limits slew to 320 ps at SS; its extraction read slews some 10% above the flow's.
SPARE_SLEW_TARGET ?= 290
.PHONY: spare-map spare-map-one
spare-map:
	@for patch in $(SPARE_PATCHES); do \
	    [ -f $$patch ] || { echo "spare-map: no $$patch"; exit 1; }; \
	    name=$$(basename $$(dirname $$patch)); mkdir -p build/spare_map/$$name; \
	    echo "spare-map: $$patch"; \
	    $(MAKE) --no-print-directory spare-map-one SPARE_PATCH=$$patch SPARE_DIR=$$(realpath build/spare_map/$$name) || exit 1; \
	done

spare-map-one:
	@python3 scripts/spare_patch.py $(SPARE_PATCH) $(SPARE_DIR)/patch.v $(ECO_LIBERTY) > $(SPARE_DIR)/taps.txt
	@SPARE_BARRED="$(SPARE_BARRED_$(REVISION))" $(SPARE_MAP) > $(SPARE_DIR)/map.log 2>&1 || { tail -20 $(SPARE_DIR)/map.log; exit 1; }
	@$(SPARE_EQUIVALENCE) > $(SPARE_DIR)/equivalence.txt 2>&1 || { tail -20 $(SPARE_DIR)/equivalence.txt; exit 1; }
	@grep -m1 "EQUIVALENT" $(SPARE_DIR)/equivalence.txt
	@cat $(SPARE_DIR)/spare_counts.txt

# the assigned patch, with its repeaters, proved equal to the patch
.PHONY: spare-assigned-one
spare-assigned-one:
	@$(SPARE_ASSIGNED_EQUIVALENCE) > $(SPARE_DIR)/assigned_equivalence.txt 2>&1 || \
	    { tail -20 $(SPARE_DIR)/assigned_equivalence.txt; exit 1; }
	@grep -m1 "EQUIVALENT" $(SPARE_DIR)/assigned_equivalence.txt | sed "s/^/spare assignment: /"

.PHONY: wide-source wide-eco-source
wide-source:
	@$(MAKE) --no-print-directory eco-source ECO_PATCHES="$(WIDE_PATCHES)" ECO_SOURCE=$(WIDE_SOURCE)

wide-eco-source:
	@$(MAKE) --no-print-directory eco-source ECO_PATCHES="$(WIDE_PATCHES) $(ECO_PATCHES)" ECO_SOURCE=$(WIDE_ECO_SOURCE)

# Bench runs that must fail, outside CI. Each makes its own copy of the sources under NEGATIVE with eco-source, a
# configuration with the specification's limits that names the copy's design.json, and a sign-off run of design and
# bench. A base copy is eco-source with no patch.
NEGATIVE ?= build/negative
NEGATIVE_RUN = python3 tests/cases/negative_run.py

.PHONY: eco-bench-on-base chain-end-reversed chain-end-reversed-base chain-end-reversed-eco

# the eco revision's bench on the base's update_engine.sv: the victim test and high_fill fail, the other ten pass
eco-bench-on-base:
	@rm -rf $(NEGATIVE)/eco_on_base
	@$(MAKE) --no-print-directory eco-source ECO_SOURCE=$(NEGATIVE)/eco_on_base/source
	@cp rtl/update_engine.sv $(NEGATIVE)/eco_on_base/source/rtl/update_engine.sv
	@$(NEGATIVE_RUN) config $(NEGATIVE)/eco_on_base/source $(NEGATIVE)/eco_on_base/signoff.toml --name $(DESIGN)-eco-on-base
	@signoff run $(NEGATIVE)/eco_on_base/signoff.toml --only design,bench --out $(NEGATIVE)/eco_on_base/signoff \
	    -j $(THREADS) > $(NEGATIVE)/eco_on_base/signoff.log 2>&1; grep "^SIGNOFF" $(NEGATIVE)/eco_on_base/signoff.log; \
	    $(NEGATIVE_RUN) verdict $(NEGATIVE)/eco_on_base/signoff --fail test=chains,then=victim --fail test=high_fill || \
	    { echo "eco-bench-on-base: the runs did not end as expected"; exit 1; }
	@echo "eco-bench-on-base: the victim test and high_fill fail on the base RTL, the other runs pass"

# The eco bench's victim and high_fill runs on routed netlists by sign-off gatesim: on the lp and wide revisions',
# whose victim choice is the base's, both fail from every start, and on the lp_eco and wide_eco revisions' both pass.
# The wide pair runs on the wide_eco sources, with the wide limits and the 256 x 256 SRAM's model.
ECO_NETLIST_lp := --fail test=chains,then=victim --fail test=high_fill
ECO_NETLIST_lp_eco :=
ECO_NETLIST_wide := $(ECO_NETLIST_lp)
ECO_NETLIST_wide_eco :=
ECO_NETLIST_SOURCE = $(if $(filter wide%,$*),wide-eco-source WIDE_ECO_SOURCE,eco-source ECO_SOURCE)
ECO_NETLIST_CONFIG = $(if $(filter wide%,$*),--limits signoff/$(DESIGN)_wide.limits.toml \
    --configuration signoff/$(DESIGN)_wide.toml)

.PHONY: eco-bench-on-lp eco-bench-on-wide eco-bench-on-netlist-lp eco-bench-on-netlist-lp_eco \
    eco-bench-on-netlist-wide eco-bench-on-netlist-wide_eco
eco-bench-on-lp: eco-bench-on-netlist-lp eco-bench-on-netlist-lp_eco
eco-bench-on-wide: eco-bench-on-netlist-wide eco-bench-on-netlist-wide_eco

eco-bench-on-netlist-lp eco-bench-on-netlist-lp_eco eco-bench-on-netlist-wide eco-bench-on-netlist-wide_eco: \
    eco-bench-on-netlist-%:
	@rm -rf $(NEGATIVE)/eco_on_$*
	@$(MAKE) --no-print-directory $(ECO_NETLIST_SOURCE)=$(NEGATIVE)/eco_on_$*/source
	@$(NEGATIVE_RUN) config $(NEGATIVE)/eco_on_$*/source $(NEGATIVE)/eco_on_$*/signoff.toml --name $(DESIGN)-eco-on-$* \
	    --run +test=chains --run +test=high_fill --netlist build/$*/final.v --layout build/$*/final.def \
	    $(ECO_NETLIST_CONFIG)
	@signoff run $(NEGATIVE)/eco_on_$*/signoff.toml --only design,gatesim --out $(NEGATIVE)/eco_on_$*/signoff \
	    -j $(THREADS) > $(NEGATIVE)/eco_on_$*/signoff.log 2>&1; grep "^SIGNOFF" $(NEGATIVE)/eco_on_$*/signoff.log; \
	    $(NEGATIVE_RUN) verdict $(NEGATIVE)/eco_on_$*/signoff --netlists $(ECO_NETLIST_$*) || \
	    { echo "eco-bench-on-netlist-$*: the runs did not end as expected"; exit 1; }
	@echo "eco-bench-on-netlist-$*: the victim and high_fill runs end as expected on the $* netlist"

# the chains run of each revision, with the chain end taking the highest free slot, must fail in the three-move case
REVERSED_RUN_base := test=chains
REVERSED_RUN_eco := test=chains,then=victim

chain-end-reversed:
	@status=0; \
	$(MAKE) --no-print-directory chain-end-reversed-base || status=1; \
	$(MAKE) --no-print-directory chain-end-reversed-eco || status=1; \
	exit $$status

chain-end-reversed-base chain-end-reversed-eco: chain-end-reversed-%:
	@rm -rf $(NEGATIVE)/reversed_$*
	@$(MAKE) --no-print-directory eco-source ECO_SOURCE=$(NEGATIVE)/reversed_$*/source $(if $(filter base,$*),ECO_PATCHES=)
	@patch -p1 -s -F 0 -N -r - --no-backup-if-mismatch -d $(NEGATIVE)/reversed_$*/source \
	    < tests/cases/chain_end_highest_slot.patch
	@$(NEGATIVE_RUN) config $(NEGATIVE)/reversed_$*/source $(NEGATIVE)/reversed_$*/signoff.toml \
	    --name $(DESIGN)-reversed-$* --run +test=chains
	@signoff run $(NEGATIVE)/reversed_$*/signoff.toml --only design,bench --out $(NEGATIVE)/reversed_$*/signoff \
	    -j $(THREADS) > $(NEGATIVE)/reversed_$*/signoff.log 2>&1; grep "^SIGNOFF" $(NEGATIVE)/reversed_$*/signoff.log; \
	    $(NEGATIVE_RUN) verdict $(NEGATIVE)/reversed_$*/signoff --fail $(REVERSED_RUN_$*) \
	        --section chain_of_three_end_two_free || \
	    { echo "chain-end-reversed-$*: the chains run did not fail in chain_of_three_end_two_free"; exit 1; }
	@echo "chain-end-reversed-$*: the chains run fails in chain_of_three_end_two_free"

# checks of every landing
ci:
	bash scripts/ci.sh

# gates of CI: constraints, macros and supplies in both modes, then the floorplan and scan targets
CHECK_STAGE ?= scan_stitch
check-stage: $(CHECK_STAGE)
	@mkdir -p $(LOGS)
	@for mode in func shift; do \
	    CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$$mode $(LAYOUT) flow/check_stage.tcl > $(LOGS)/check_$(CHECK_STAGE)_$$mode.log 2>&1; \
	    status=$$?; grep -h "^FAIL\|^check " $(LOGS)/check_$(CHECK_STAGE)_$$mode.log; \
	    [ $$status -eq 0 ] || exit 1; \
	done

check-floorplan: $(CHECK_STAGE)
	@mkdir -p $(LOGS)
	@CHECK_DEF=$(BUILD)/$(CHECK_STAGE).def $(LAYOUT) scripts/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_$(CHECK_STAGE).log 2>&1; status=$$?; \
	    grep -h "^FAIL\|^check_floorplan" $(LOGS)/check_floorplan_$(CHECK_STAGE).log; exit $$status

# The floorplan check must fail on a layout with known faults planted in it.
check-floorplan-fault: scan_stitch
	@mkdir -p $(LOGS)
	@$(LAYOUT) tests/cases/floorplan_faults.tcl > $(LOGS)/floorplan_faults.log 2>&1 || \
	    { tail -20 $(LOGS)/floorplan_faults.log; exit 1; }
	@if CHECK_DEF=$(BUILD)/floorplan_faults.def $(LAYOUT) scripts/check_floorplan.tcl \
	    > $(LOGS)/check_floorplan_faults.log 2>&1; then \
	    echo "check_floorplan passed a layout with planted faults"; exit 1; fi
	@grep -h "^FAIL" $(LOGS)/check_floorplan_faults.log
	@echo "check-floorplan-fault: the planted faults were found"

ci-flow: scan_stitch
	@$(MAKE) --no-print-directory check-stage check-floorplan check-pin-order CHECK_STAGE=scan_stitch

# the committed pin order file must equal what its generator gives for this outline
check-pin-order: floorplan
	@if diff flow/horcajo_em.pins $(BUILD)/pin_order_generated.txt > $(LOGS)/pin_order.diff; then \
	    echo "check-pin-order: flow/horcajo_em.pins equals the generator's output"; \
	else head -20 $(LOGS)/pin_order.diff; echo "check-pin-order: flow/horcajo_em.pins differs from the generator's output"; exit 1; fi

equivalence: scan_stitch
	@mkdir -p $(BUILD)/equivalence $(LOGS)
	@$(EQUIVALENCE) > $(LOGS)/equivalence.log 2>&1; status=$$?; tail -3 $(LOGS)/equivalence.log; exit $$status

# Equivalence from reset of the RTL and a copy with MUTANT_PATCH applied, outside CI. It passes only on a proof.
MUTANT_PATCH ?= tests/cases/step_end_mutant.patch
PROOF_DIR ?= build/mutant_proof
PROOF_SECONDS ?= 3600

.PHONY: mutant-proof
mutant-proof:
	@rm -rf $(PROOF_DIR); mkdir -p $(PROOF_DIR)/golden/rtl $(PROOF_DIR)/mutant/rtl
	@cp $(RTL_FILES) $(PROOF_DIR)/golden/rtl/
	@cp $(RTL_FILES) $(PROOF_DIR)/mutant/rtl/
	@patch -p1 -s -F 0 -N -r - --no-backup-if-mismatch -d $(PROOF_DIR)/mutant < $(MUTANT_PATCH)
	@$(MUTANT_PROOF) > $(PROOF_DIR)/proof.log 2>&1; status=$$?; tail -3 $(PROOF_DIR)/proof.log; exit $$status

# The same comparison in open tools, outside CI: each copy as a model of a global step in which either clock may
# tick, with the memories cut at their pins, proved by register correspondence and PDR. It passes only on a proof.
.PHONY: mutant-proof-open
mutant-proof-open:
	@rm -rf $(PROOF_DIR); mkdir -p $(PROOF_DIR)/golden/rtl $(PROOF_DIR)/mutant/rtl
	@cp $(RTL_FILES) $(PROOF_DIR)/golden/rtl/
	@cp $(RTL_FILES) $(PROOF_DIR)/mutant/rtl/
	@patch -p1 -s -F 0 -N -r - --no-backup-if-mismatch -d $(PROOF_DIR)/mutant < $(MUTANT_PATCH)
	@start=$$(date +%s); DESIGN_TOP=$(DESIGN) RTL_FILES="$(RTL_FILES)" PROOF_DIR=$(PROOF_DIR) \
	    PROOF_SECONDS=$(PROOF_SECONDS) MUTANT_PATCH=$(MUTANT_PATCH) \
	    timeout $$(( $(PROOF_SECONDS) + 120 )) python3 scripts/mutant_proof.py > $(PROOF_DIR)/proof.log 2>&1; \
	    status=$$?; tail -5 $(PROOF_DIR)/proof.log; \
	    echo "mutant-proof-open: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# The flush handshake of the RTL against a copy with FLUSH_PROOF_PATCHES applied, under the interface's clocks, by
# PDR, outside CI. It passes only on a proof. FLUSH_PROOF_CLOCKS=free lets clk stop after power-up.
# FLUSH_PROOF_COMPARE=leaving compares only the subsystem's outputs to the rest of the design, handshake adds the
# request and acknowledge levels on both sides of their synchronizers, and core_ack adds the core's acknowledge.
FLUSH_PROOF_PATCHES ?= tests/cases/flush_ack_mutant.patch
FLUSH_PROOF_DIR ?= build/handshake_proof
FLUSH_PROOF_CLOCKS ?= interface
FLUSH_PROOF_COMPARE ?= handshake
FLUSH_PROOF_SECONDS ?= 2700

.PHONY: handshake-proof handshake-proof-fault
handshake-proof:
	@rm -rf $(FLUSH_PROOF_DIR); mkdir -p $(FLUSH_PROOF_DIR)/golden/rtl $(FLUSH_PROOF_DIR)/mutant/rtl
	@cp $(RTL_FILES) $(FLUSH_PROOF_DIR)/golden/rtl/
	@cp $(RTL_FILES) $(FLUSH_PROOF_DIR)/mutant/rtl/
	@for patch in $(FLUSH_PROOF_PATCHES); do \
	    patch -p1 -s -F 0 -N -r - --no-backup-if-mismatch -d $(FLUSH_PROOF_DIR)/mutant < $$patch || exit 1; done
	@PROOF_DIR=$(abspath $(FLUSH_PROOF_DIR)) PROOF_CLOCKS=$(FLUSH_PROOF_CLOCKS) PROOF_COMPARE=$(FLUSH_PROOF_COMPARE) \
	    PROOF_SECONDS=$(FLUSH_PROOF_SECONDS) yosys -q -l $(FLUSH_PROOF_DIR)/miter.log -c scripts/handshake_proof.tcl
	@start=$$(date +%s); \
	    timeout $$(( $(FLUSH_PROOF_SECONDS) + 60 )) sby -j 1 -f -d $(FLUSH_PROOF_DIR)/sby $(FLUSH_PROOF_DIR)/flush_handshake.sby \
	    > $(FLUSH_PROOF_DIR)/sby.log 2>&1; status=$$?; \
	    grep -h "Checking assertions\|Assert failed\|summary: \(Elapsed\|engine\)\|DONE" $(FLUSH_PROOF_DIR)/sby.log | cut -d] -f2- | head -8; \
	    echo "handshake-proof: exit $$status after $$(( $$(date +%s) - start )) s"; exit $$status

# The proof must end with a trace, not with a pass or a time-out, when clk may stop, on mutants of the flush
# handshake that its ports can tell apart, and on the core's acknowledge, where the mutant's extra pulse is seen.
FLUSH_FAULT_DIR ?= build/handshake_proof_fault
define flush_proof_fault
	@if $(MAKE) --no-print-directory handshake-proof FLUSH_PROOF_DIR=$(FLUSH_FAULT_DIR)/$(1) FLUSH_PROOF_CLOCKS=$(2) \
	    FLUSH_PROOF_COMPARE=$(3) FLUSH_PROOF_PATCHES="$(4)" > $(FLUSH_FAULT_DIR)/$(1).log 2>&1; then \
	    cat $(FLUSH_FAULT_DIR)/$(1).log; echo "handshake-proof passed on $(1)"; exit 1; fi
	@if [ ! -f $(FLUSH_FAULT_DIR)/$(1)/sby/FAIL ]; then \
	    cat $(FLUSH_FAULT_DIR)/$(1).log; echo "handshake-proof gave no trace on $(1)"; exit 1; fi
	@echo "$(1):"; cat $(FLUSH_FAULT_DIR)/$(1).log
endef

handshake-proof-fault:
	@rm -rf $(FLUSH_FAULT_DIR); mkdir -p $(FLUSH_FAULT_DIR)
	$(call flush_proof_fault,clk_free,free,leaving,tests/cases/flush_ack_mutant.patch)
	$(call flush_proof_fault,stale_ack_ignored,interface,handshake,tests/cases/flush_ack_mutant.patch \
	    tests/cases/handshake_stale_ack_ignored.patch)
	$(call flush_proof_fault,withdrawn_ignored,interface,leaving,tests/cases/flush_ack_mutant.patch \
	    tests/cases/flush_ack_withdrawn_mutant.patch)
	$(call flush_proof_fault,core_ack,interface,core_ack,tests/cases/flush_ack_mutant.patch)
	@echo "handshake-proof-fault: the proof failed with a trace on each"

# own checks of the targets that sign-off does not measure, each ending on a line CHECK NAME PASS|FAIL
OWN_CHECKS := $(BUILD)/own_checks
FAULTS := $(BUILD)/faults
own_check = BUILD_DIR=$(BUILD) CHECK_DIR=$(1) RTL_FILES="$(RTL_FILES)" THREADS=$(THREADS) \
            FOUR_STATE_SIM="$(FOUR_STATE_SIM)" POWER_ANALYSIS="$(POWER_ANALYSIS)" \
            FLOORPLAN_CHECK="$(FLOORPLAN_CHECK)" HOLD_BUFFER_REPORT="$(HOLD_BUFFER_REPORT)" python3 scripts/$(2)
XCHECK = $(call own_check,$(OWN_CHECKS),xcheck.py) $(BUILD)/final.v
SCAN_SHIFT = $(call own_check,$(OWN_CHECKS),scan_shift.py) $(BUILD)/final.v $(BUILD)/scan_chains.txt
SLVT_SHARE = $(call own_check,$(OWN_CHECKS),slvt_share.py) $(BUILD)/final.v
# the ECO revisions' outline is that of the database that they start from
OUTLINE_BUILD = $(if $(filter $(ECO_REVISIONS) wide_eco,$(REVISION)),$(BASE_BUILD),$(BUILD))
OUTLINE = $(call own_check,$(OWN_CHECKS),outline.py) $(OUTLINE_BUILD)/pdn.def
GRID_FROZEN = $(call own_check,$(OWN_CHECKS),grid_frozen.py) $(BASE_BUILD)/final.def $(BUILD)/final.def
FROZEN_EXCEPT = $(call own_check,$(OWN_CHECKS),frozen_except.py) signoff/$(DESIGN)_$(REVISION).toml \
                $(BUILD)/reports/eco_cells.txt

# The lp revision's own targets, held on top of the specification's, and the fast grade's full-load power: the
# base's 9.21 mW scaled to its clock, which keeps the base's energy for each lookup. The other revisions get empty
# bars.
HOLD_BUFFERS_MAX_lp := 1266
POWER_FULL_MAX_MW_lp := 8.75
POWER_IDLE_MAX_MW_lp := 1.16
POWER_FULL_MAX_MW_fast := 10.75
# The workload of the power check runs at the revision's clock, from its design file. The ECO revisions run the
# base's bench, whose workload their patch leaves as it is.
POWER_DESIGN_JSON = $(if $(filter fast,$(REVISION)),design_fast.json,$(if $(filter wide wide_eco,$(REVISION)),$(DESIGN_JSON),design.json))
IDLE_POWER = POWER_FULL_MAX_MW=$(POWER_FULL_MAX_MW_$(REVISION)) POWER_IDLE_MAX_MW=$(POWER_IDLE_MAX_MW_$(REVISION)) \
             DESIGN_FILE=$(POWER_DESIGN_JSON) $(call own_check,$(OWN_CHECKS),idle_power.py) $(BUILD)/final.v \
             $(BUILD)/views/$(DESIGN).spef
HOLD_BUFFERS = HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_MAX_$(REVISION)) $(call own_check,$(OWN_CHECKS),hold_buffers.py) \
               $(BUILD)/final.odb
HANDSHAKE_RULES = $(call own_check,$(OWN_CHECKS),handshake_rules.py) $(DESIGN_JSON)
# the wide_eco revision's routed netlist proved against the synthesized netlist that sign-off reads, where sign-off's
# own equivalence leaves the transform cones undecided
EQUIVALENCE_LAYOUT = LAYOUT_EQUIVALENCE="$(LAYOUT_EQUIVALENCE)" $(call own_check,$(OWN_CHECKS),layout_equivalence.py) \
                     $(BUILD)/synth/$(DESIGN)_named.v $(BUILD)/final.v
# the wide_eco revision's wires against the wide revision's, and its spares against its change list
ROUTE_CHANGES = $(call own_check,$(OWN_CHECKS),route_changes.py) $(BASE_BUILD)/final.def $(BUILD)/final.def \
                $(BUILD)/spare_changes.txt
# the learn port across core resets, on the revision's RTL and on its routed netlist
LEARN_RESET = $(call own_check,$(OWN_CHECKS),learn_reset.py)
# the counters, drop_seen and the last dropped entry across core and management resets, on the RTL and routed netlist
SNAPSHOT_RESET = $(call own_check,$(OWN_CHECKS),snapshot_reset.py)
SPARE_CHANGES = $(if $(filter wide_eco,$(REVISION)),$(BUILD)/spare_changes.txt)
SPARES = SPARE_REPORT="$(SPARE_REPORT)" $(call own_check,$(OWN_CHECKS),spares.py) $(BUILD)/final.odb $(BUILD)/scan_chains.txt \
         $(SPARE_CHANGES)

.PHONY: xcheck scan-shift slvt-share outline idle-power hold-buffers handshake-rules spare-cells own-checks check-faults \
    grid-frozen-fault frozen-except-fault spares-fault route-changes-fault layout-equivalence-fault handshake-rules-fault hold-buffers-fault power-breakdown power-breakdown-fault pending-check-fault

xcheck: finish
	@$(XCHECK)

scan-shift: finish
	@$(SCAN_SHIFT)

slvt-share: finish
	@$(SLVT_SHARE)

outline: pdn
	@$(OUTLINE)

idle-power: views
	@$(IDLE_POWER)

# Standard-cell area and power by class, over the full-load and idle windows that idle-power leaves in its work
# folder. It depends on no stage, so that it never rebuilds the layout it reads.
POWER_WINDOWS ?= $(OWN_CHECKS)/idle_power_final
power_breakdown = $(call own_check,$(1),power_breakdown.py) $(BUILD)/final.v $(BUILD)/views/$(DESIGN).spef

power-breakdown:
	@for window in full idle; do $(call power_breakdown,$(OWN_CHECKS)) $(POWER_WINDOWS)/$$window.vcd || exit 1; echo; done

# The breakdown must stop on a missing activity file and on one that names none of the netlist's cells.
power-breakdown-fault:
	@mkdir -p $(FAULTS)
	@sed '4,$$ s/^\$$scope module \(.*\) \$$end/$$scope module \1_other $$end/' $(POWER_WINDOWS)/idle.vcd \
	    > $(FAULTS)/other_cells.vcd
	@for activity in $(FAULTS)/missing.vcd $(FAULTS)/other_cells.vcd; do \
	    if $(call power_breakdown,$(FAULTS)) $$activity > $(FAULTS)/power_breakdown.log 2>&1; then \
	        cat $(FAULTS)/power_breakdown.log; echo "power_breakdown gave figures for $$activity"; exit 1; fi; \
	    cat $(FAULTS)/power_breakdown.log; \
	done

hold-buffers: finish
	@$(HOLD_BUFFERS)

spare-cells: finish
	@$(SPARES)

# RTL only, so it needs no layout and runs on every landing as well
handshake-rules:
	@$(HANDSHAKE_RULES)

.PHONY: learn-reset learn-reset-rtl learn-reset-fault
learn-reset: finish
	@$(LEARN_RESET) $(BUILD)/final.v

# RTL only, from the sources that make eco-source, wide-source or wide-eco-source leave for the patched revisions
learn-reset-rtl:
	@$(LEARN_RESET)

# The check must fail on a copy of the RTL whose ready register is cleared by the core reset alone, and must fail,
# not pass, on missing sources.
LEARN_RESET_FAULT := $(FAULTS)/learn_ready_late
learn_reset_on = BUILD_DIR=$(BUILD) CHECK_DIR=$(FAULTS) RTL_FILES="$(1)" THREADS=$(THREADS) \
                 FOUR_STATE_SIM="$(FOUR_STATE_SIM)" python3 scripts/learn_reset.py
learn-reset-fault:
	@$(MAKE) --no-print-directory eco-source ECO_PATCHES=tests/cases/learn_ready_late.patch ECO_SOURCE=$(LEARN_RESET_FAULT)
	@files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(LEARN_RESET_FAULT)/design.json); \
	$(call learn_reset_on,$$files) > $(FAULTS)/learn_reset.log 2>&1; status=$$?; cat $(FAULTS)/learn_reset.log; \
	if [ $$status -eq 0 ] || ! grep -q "^CHECK learn_reset FAIL" $(FAULTS)/learn_reset.log || \
	    grep -q "^CHECK learn_reset FAIL cannot run" $(FAULTS)/learn_reset.log; then \
	    echo "learn_reset missed its planted fault"; exit 1; fi
	@if $(call learn_reset_on,$(FAULTS)/missing.sv) > $(FAULTS)/learn_reset_missing.log 2>&1 || \
	    ! grep -q "^CHECK learn_reset FAIL cannot run" $(FAULTS)/learn_reset_missing.log; then \
	    cat $(FAULTS)/learn_reset_missing.log; echo "learn_reset did not fail on missing sources"; exit 1; fi
	@echo "learn-reset-fault: the check failed on the late ready register and on missing sources"

.PHONY: snapshot-reset snapshot-reset-rtl snapshot-reset-fault
snapshot-reset: finish
	@$(SNAPSHOT_RESET) $(BUILD)/final.v

# RTL only, from the sources that make eco-source, wide-source or wide-eco-source leave for the patched revisions
snapshot-reset-rtl:
	@$(SNAPSHOT_RESET)

# The check must fail on a copy of the RTL whose core reset sets the last dropped entry to all ones, and must fail,
# not pass, on missing sources.
SNAPSHOT_RESET_FAULT := $(FAULTS)/drop_entry_reset_ones
snapshot_reset_on = BUILD_DIR=$(BUILD) CHECK_DIR=$(FAULTS) RTL_FILES="$(1)" THREADS=$(THREADS) \
                    FOUR_STATE_SIM="$(FOUR_STATE_SIM)" python3 scripts/snapshot_reset.py
snapshot-reset-fault:
	@$(MAKE) --no-print-directory eco-source ECO_PATCHES=tests/cases/drop_entry_reset_ones.patch \
	    ECO_SOURCE=$(SNAPSHOT_RESET_FAULT)
	@files=$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	    $(SNAPSHOT_RESET_FAULT)/design.json); \
	$(call snapshot_reset_on,$$files) > $(FAULTS)/snapshot_reset.log 2>&1; status=$$?; cat $(FAULTS)/snapshot_reset.log; \
	if [ $$status -eq 0 ] || ! grep -q "^CHECK snapshot_reset FAIL" $(FAULTS)/snapshot_reset.log || \
	    grep -q "^CHECK snapshot_reset FAIL cannot run" $(FAULTS)/snapshot_reset.log; then \
	    echo "snapshot_reset missed its planted fault"; exit 1; fi
	@if $(call snapshot_reset_on,$(FAULTS)/missing.sv) > $(FAULTS)/snapshot_reset_missing.log 2>&1 || \
	    ! grep -q "^CHECK snapshot_reset FAIL cannot run" $(FAULTS)/snapshot_reset_missing.log; then \
	    cat $(FAULTS)/snapshot_reset_missing.log; echo "snapshot_reset did not fail on missing sources"; exit 1; fi
	@echo "snapshot-reset-fault: the check failed on the last dropped entry reset to ones and on missing sources"

# A check that fails only by bars that tb/pending lists for this revision is open, not failed. Its rows are keyed
# by the revision's name (lp:idle_power:full_load), since the sign-off command takes a row keyed by its own
# configuration's name for one of its checks.
define barred_check
	$(1) > $(LOGS)/own_$(2).log 2>&1; result=$$?; cat $(LOGS)/own_$(2).log; \
	[ $$result -eq 0 ] || { python3 scripts/pending_check.py $(REVISION) $(2) $(LOGS)/own_$(2).log \
	    > $(LOGS)/own_$(2).pending; result=$$?; cat $(LOGS)/own_$(2).pending; [ $$result -eq 0 ] || status=1; };
endef

own-checks: views
	@mkdir -p $(LOGS); rm -f $(LOGS)/own_*.pending; status=0; \
	$(XCHECK) || status=1; \
	$(SCAN_SHIFT) || status=1; \
	$(SLVT_SHARE) || status=1; \
	$(OUTLINE) || status=1; \
	$(call barred_check,$(IDLE_POWER),idle_power) \
	$(call barred_check,$(HOLD_BUFFERS),hold_buffers) \
	$(HANDSHAKE_RULES) || status=1; \
	$(LEARN_RESET) $(BUILD)/final.v || status=1; \
	$(SNAPSHOT_RESET) $(BUILD)/final.v || status=1; \
	$(if $(filter eco lp lp_eco fast wide_eco,$(REVISION)),$(GRID_FROZEN) || status=1;) \
	$(if $(filter $(ECO_REVISIONS),$(REVISION)),$(FROZEN_EXCEPT) || status=1;) \
	$(if $(filter lp lp_eco fast wide wide_eco,$(REVISION)),$(VIEW_DROPIN) || status=1;) \
	$(if $(filter wide wide_eco,$(REVISION)),$(SPARES) || status=1;) \
	$(if $(filter wide_eco,$(REVISION)),$(ROUTE_CHANGES) || status=1;) \
	$(if $(filter wide_eco,$(REVISION)),$(EQUIVALENCE_LAYOUT) || status=1;) \
	exit $$status

# Each check must fail on a copy of the layout with a fault planted in it, and must fail, not pass, on a missing input.
define planted
	@$(2) > $(FAULTS)/$(1).log 2>&1; status=$$?; cat $(FAULTS)/$(1).log; \
	    if [ $$status -eq 0 ] || ! grep -q "^CHECK $(1) FAIL" $(FAULTS)/$(1).log || \
	        grep -q "^CHECK $(1) FAIL cannot run" $(FAULTS)/$(1).log; then echo "$(1) missed its planted fault"; exit 1; fi
	@if $(call own_check,$(FAULTS),$(3)) $(FAULTS)/missing.v $(FAULTS)/missing.txt > $(FAULTS)/$(1)_missing.log 2>&1 || \
	    ! grep -q "^CHECK $(1) FAIL cannot run" $(FAULTS)/$(1)_missing.log; then \
	    cat $(FAULTS)/$(1)_missing.log; echo "$(1) did not fail on a missing input"; exit 1; fi
endef

# The grid check of the eco revision must fail on a layout with a supply wire dropped and an SRAM moved.
grid-frozen-fault:
	@mkdir -p $(FAULTS)
	@python3 tests/cases/plant_grid_fault.py $(BASE_BUILD)/final.def $(FAULTS)/grid_changed.def
	$(call planted,grid_frozen,$(call own_check,$(FAULTS),grid_frozen.py) $(BASE_BUILD)/final.def $(FAULTS)/grid_changed.def,grid_frozen.py)

# The layout equivalence of the wide_eco revision must fail on a copy of its routed netlist with two inputs of a
# used spare swapped.
layout-equivalence-fault:
	@mkdir -p $(FAULTS)
	@python3 tests/cases/plant_equivalence_fault.py $(BUILD)/final.v $(FAULTS)/equivalence/final.v
	$(call planted,layout_equivalence,LAYOUT_EQUIVALENCE="$(LAYOUT_EQUIVALENCE)" \
	    $(call own_check,$(FAULTS),layout_equivalence.py) $(BUILD)/synth/$(DESIGN)_named.v \
	    $(FAULTS)/equivalence/final.v,layout_equivalence.py)

# The wire check of the wide_eco revision must fail on a copy of its routed layout with a clock wire moved.
route-changes-fault:
	@mkdir -p $(FAULTS)
	@python3 tests/cases/plant_route_fault.py $(BUILD)/final.def $(FAULTS)/route_changed.def
	$(call planted,route_changes,$(call own_check,$(FAULTS),route_changes.py) $(BASE_BUILD)/final.def \
	    $(FAULTS)/route_changed.def $(BUILD)/spare_changes.txt,route_changes.py)

# The exceptions check of an ECO revision must fail on a copy of its configuration that excepts a cell which the
# ECO did not remove, as a name left from another revision's database would be.
frozen-except-fault:
	@mkdir -p $(FAULTS)
	@sed 's/^except = \[/except = ["_00000_", /' signoff/$(DESIGN)_$(REVISION).toml > $(FAULTS)/stale_except.toml
	$(call planted,frozen_except,$(call own_check,$(FAULTS),frozen_except.py) $(FAULTS)/stale_except.toml \
	    $(BUILD)/reports/eco_cells.txt,frozen_except.py)

# The hold buffer count must fail on a copy of the routed database with one buffer more than the lp revision's
# limit planted ahead of register inputs, judged against that limit. The copy exceeds it whatever the revision.
hold-buffers-fault:
	@mkdir -p $(FAULTS)
	@PLANT_DIR=$(FAULTS) HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_MAX_lp) $(LAYOUT) tests/cases/plant_hold_buffers.tcl \
	    > $(FAULTS)/plant_hold_buffers.log 2>&1 || { tail -20 $(FAULTS)/plant_hold_buffers.log; exit 1; }
	$(call planted,hold_buffers,HOLD_BUFFERS_MAX=$(HOLD_BUFFERS_MAX_lp) $(call own_check,$(FAULTS),hold_buffers.py) \
	    $(FAULTS)/hold_planted.odb,hold_buffers.py)

# The spare check of the wide revision must fail on a copy of its routed database with a spare removed, one freed,
# one untied and a spare flip-flop behind a clock gate, and after the metal-only change with a used spare tied again
# and an unused one wired to a net of the change.
spares-fault:
	@mkdir -p $(FAULTS)
	@PLANT_DIR=$(FAULTS) SPARE_CHANGES=$(SPARE_CHANGES) $(LAYOUT) tests/cases/plant_spares.tcl > $(FAULTS)/plant_spares.log 2>&1 || \
	    { tail -20 $(FAULTS)/plant_spares.log; exit 1; }
	$(call planted,spares,SPARE_REPORT="$(SPARE_REPORT)" $(call own_check,$(FAULTS),spares.py) $(FAULTS)/spares_planted.odb \
	    $(BUILD)/scan_chains.txt $(SPARE_CHANGES),spares.py)
	@$(if $(SPARE_CHANGES),grep -q "tied again" $(FAULTS)/plant_spares.log && grep -c "^spares: FAULT" $(FAULTS)/spares.log \
	    | xargs echo "spares: faults found on the planted copy:",)

# The handshake rules must fail on each copy of the RTL with one of the four handshake faults of tests/cases in it.
HANDSHAKE_FAULTS := ack_without_request stale_ack_ignored request_late confirm_too_early

handshake-rules-fault: $(addprefix handshake-rules-fault-,$(HANDSHAKE_FAULTS))
	@echo "handshake-rules-fault: the rules failed on every planted fault"

handshake-rules-fault-%: RTL_FILES := $(addprefix $(FAULTS)/handshake/,$(RTL_FILES))
handshake-rules-fault-%:
	@rm -rf $(FAULTS)/handshake && mkdir -p $(FAULTS)/handshake && cp -r rtl $(FAULTS)/handshake/
	@patch -p1 -s -F 0 -N -r - --no-backup-if-mismatch -d $(FAULTS)/handshake < tests/cases/handshake_$*.patch
	$(call planted,handshake_rules,$(call own_check,$(FAULTS),handshake_rules.py) $(DESIGN_JSON),handshake_rules.py)

# The open-item rule must keep a check failed when a bar over its limit is not listed, when it failed other than by
# a bar, and when its log or the list is missing.
PENDING_FAULTS := $(FAULTS)/pending
pending-check-fault:
	@rm -rf $(PENDING_FAULTS); mkdir -p $(PENDING_FAULTS)
	@echo "lp:idle_power:full_load  planted row" > $(PENDING_FAULTS)/pending
	@echo "CHECK idle_power FAIL idle 1.10 mW over full load 9.03 mW = 12.2% (limits 15%, full load 8.75 mW, idle 1.16 mW); over the limit: full load 9.03 mW" \
	    > $(PENDING_FAULTS)/listed.log
	@sed 's/over the limit: full load 9.03 mW/over the limit: full load 9.03 mW, idle 1.20 mW/' $(PENDING_FAULTS)/listed.log \
	    > $(PENDING_FAULTS)/unlisted.log
	@echo "CHECK idle_power FAIL cannot run: planted" > $(PENDING_FAULTS)/cannot_run.log
	@python3 scripts/pending_check.py lp idle_power $(PENDING_FAULTS)/listed.log $(PENDING_FAULTS)/pending
	@for case in "lp unlisted.log pending" "lp cannot_run.log pending" \
	    "base listed.log pending" "lp missing.log pending" "lp listed.log missing"; do \
	    set -- $$case; \
	    if python3 scripts/pending_check.py $$1 idle_power $(PENDING_FAULTS)/$$2 $(PENDING_FAULTS)/$$3; then \
	        echo "pending_check took $$case as open"; exit 1; fi; \
	done
	@echo "pending-check-fault: every planted case stayed failed"

check-faults: views
	@mkdir -p $(FAULTS)
	@python3 tests/cases/plant_faults.py $(BUILD) $(FAULTS) $(OUTLINE_BUILD) $(if $(filter wide_eco,$(REVISION)),$(BASE_BUILD)/final.v)
	$(call planted,xcheck,$(call own_check,$(FAULTS),xcheck.py) $(FAULTS)/lost_reset.v,xcheck.py)
	$(call planted,scan_shift,$(call own_check,$(FAULTS),scan_shift.py) $(FAULTS)/broken_chain.v \
	    $(BUILD)/scan_chains.txt,scan_shift.py)
	$(call planted,scan_shift,$(call own_check,$(FAULTS),scan_shift.py) $(BUILD)/final.v \
	    $(FAULTS)/unlisted_chain.txt,scan_shift.py)
	$(call planted,slvt_share,$(call own_check,$(FAULTS),slvt_share.py) $(FAULTS)/slvt_everywhere.v,slvt_share.py)
	$(call planted,outline,$(call own_check,$(FAULTS),outline.py) $(FAULTS)/wider_outline.def,outline.py)
	$(if $(filter $(ECO_REVISIONS),$(REVISION)),@echo "idle_power: no planted fault in an ECO revision (no victim counter)",\
	$(call planted,idle_power,DESIGN_FILE=$(POWER_DESIGN_JSON) $(call own_check,$(FAULTS),idle_power.py) $(FAULTS)/counter_at_idle.v \
	    $(BUILD)/views/$(DESIGN).spef,idle_power.py))
	@$(MAKE) --no-print-directory hold-buffers-fault
	@$(MAKE) --no-print-directory learn-reset-fault
	@$(MAKE) --no-print-directory snapshot-reset-fault
	$(if $(filter wide wide_eco,$(REVISION)),@$(MAKE) --no-print-directory spares-fault)
	$(if $(filter wide_eco,$(REVISION)),@$(MAKE) --no-print-directory grid-frozen-fault route-changes-fault mask-list-fault \
	    layout-equivalence-fault)
	@echo "check-faults: every check failed on its planted fault and on a missing input"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(BUILD)
