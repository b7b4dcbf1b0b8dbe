SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 6
SLOTS ?= 12
SYNTH_EFFORT ?= medium

include tools/tools.mk

.DEFAULT_GOAL := ci-engine-place
-include tb/bench.mk
-include model/model.mk
-include flow/top/top.mk

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LEF_DIR = $(PLATFORM_DIR)/lef
VTS = RVT LVT SLVT
CELL_GROUPS = AO INVBUF OA SEQ SIMPLE
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,$(VTS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_2*))))
LIBS_SS = $(call corner_libs,SS)
LIBS_FF = $(call corner_libs,FF)
LIBS_TT = $(call corner_libs,TT)
MACROS = fakeram7_64x256 fakeram_256x128 fakeram7_64x21
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(LEF_DIR)/$(macro).lef)
# the memories' typical view, renamed for the fast corner of a two-corner session, which takes a library name once
MACRO_LIBS_FAST = $(foreach macro,$(MACROS),$(ENGINE_BUILD)/kit/$(macro)_fast.lib)
TECH_LEF = $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# partition
ENGINE = btree_engine
ENGINE_BUILD ?= build/btree_engine
ENGINE_RTL ?= $(sort $(wildcard rtl/engine/*.v)) $(sort $(wildcard rtl/common/*.v))
ENGINE_SDC_FUNC = constraints/btree_engine_func.sdc
ENGINE_KEEP_MODULES ?=
CELL_DIR ?= $(ENGINE_BUILD)/cells
DONT_USE_SYNTH = $(CELL_DIR)/dont_use.txt flow/dont_use_flow.txt flow/dont_use_synth.txt
DONT_USE_LAYOUT = $(CELL_DIR)/dont_use.txt flow/dont_use_flow.txt

EB = $(ENGINE_BUILD)
FLOW_COMMON = flow/common.tcl flow/engine/settings.tcl flow/dont_use_flow.txt $(ENGINE_SDC_FUNC) $(FLOW_HOOKS)

# a stage is redone when the content of its inputs, its settings or the tools change; the signature file is
# rewritten only then, and the stage's products depend on it
define signature
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' '$(3)' '$(TOOL_VERSIONS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

.PHONY: FORCE
FORCE:

$(ENGINE_BUILD)/kit/%_fast.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	sed -e 's/^\(\s*library\s*(\s*\)$*\b/\1$*_fast/' $< > $@
	@grep -q 'library *( *$*_fast' $@

# cell list
$(eval $(call signature,$(CELL_DIR)/cells.sig,scripts/cell_list.py $(LIBS_SS) $(CELL_LEFS),$(VTS)))

$(CELL_DIR)/dont_use.txt: $(CELL_DIR)/cells.sig
	@python3 scripts/cell_list.py $(addprefix --lef ,$(CELL_LEFS)) $(addprefix --lib ,$(LIBS_SS)) --out $(CELL_DIR)

.PHONY: cell-list
cell-list: $(CELL_DIR)/dont_use.txt

# layout environment
export PLATFORM_DIR
export FLOW_HOOKS
LAYOUT_ENV = BUILD_DIR=$(EB) DESIGN=$(ENGINE) LIB_FILES="$(LIBS_SS) $(MACRO_LIBS)" FAST_LIB_FILES="$(LIBS_FF) $(MACRO_LIBS_FAST)" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" \
	SDC_FILE=$(ENGINE_SDC_FUNC) DONT_USE_FILES="$(DONT_USE_LAYOUT)" THREADS=$(THREADS)

# run a layout stage: $(call layout_stage,SCRIPT,LOG[,ENVIRONMENT])
layout_stage = @echo "$(2): $(1)"; mkdir -p $(EB)/logs; $(LAYOUT_ENV) $(3) $(PNR_RUN) $(PNR_LOG) $(EB)/logs/$(2).log $(1) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' $(EB)/logs/$(2).log | tail -5; exit 1; }

# synthesis
$(eval $(call signature,$(EB)/synth.sig,$(ENGINE_RTL) $(ENGINE_SDC_FUNC) tools/synth.tcl flow/dont_use_flow.txt flow/dont_use_synth.txt,SLOTS=$(SLOTS) $(SYNTH_EFFORT) $(ENGINE_KEEP_MODULES) $(ENGINE_RTL)))

$(EB)/1_synth.v: $(EB)/synth.sig $(DONT_USE_SYNTH)
	@mkdir -p $(EB)/logs $(EB)/synth
	@echo "1_synth: SLOTS=$(SLOTS)"
	@SYNTH_OUT=$(EB)/synth SYNTH_THREADS=$(THREADS) SYNTH_TOP=$(ENGINE) SYNTH_PARAMS="SLOTS=$(SLOTS)" \
	SYNTH_RTL="$(ENGINE_RTL)" SYNTH_SDC=$(ENGINE_SDC_FUNC) SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE_SYNTH)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP_MODULES="$(ENGINE_KEEP_MODULES)" \
	$(call synth_run,$(EB)/synth) > $(EB)/logs/1_synth.log 2>&1 || { tail -20 $(EB)/logs/1_synth.log; exit 1; }
	cp $(EB)/synth/synth.v $@
	python3 scripts/cell_audit.py --cells $(CELL_DIR) $@

# floorplan, tap cells, power grid, scan flops, placement and chains
$(eval $(call signature,$(EB)/floorplan.sig,flow/engine/floorplan.tcl $(FLOW_COMMON),))
$(eval $(call signature,$(EB)/tapcell.sig,flow/engine/tapcell.tcl $(FLOW_COMMON),))
$(eval $(call signature,$(EB)/pdn.sig,flow/engine/pdn.tcl $(FLOW_COMMON),))
$(eval $(call signature,$(EB)/scan.sig,flow/engine/scan_swap.tcl flow/scan.tcl $(FLOW_COMMON),))
$(eval $(call signature,$(EB)/place.sig,flow/engine/place.tcl flow/scan.tcl $(FLOW_COMMON),))
$(eval $(call signature,$(EB)/cts.sig,flow/engine/cts.tcl $(FLOW_COMMON),))
$(eval $(call signature,$(EB)/route.sig,flow/engine/route.tcl $(FLOW_COMMON),))
$(eval $(call signature,$(EB)/eco.sig,flow/engine/eco.tcl $(FLOW_COMMON),))

$(EB)/2_floorplan.odb: $(EB)/1_synth.v $(EB)/floorplan.sig $(MACRO_LIBS_FAST)
	$(call layout_stage,flow/engine/floorplan.tcl,2_floorplan)

$(EB)/3_tapcell.odb: $(EB)/2_floorplan.odb $(EB)/tapcell.sig
	$(call layout_stage,flow/engine/tapcell.tcl,3_tapcell)

$(EB)/4_pdn.odb: $(EB)/3_tapcell.odb $(EB)/pdn.sig
	$(call layout_stage,flow/engine/pdn.tcl,4_pdn)

$(EB)/5_scan.odb: $(EB)/4_pdn.odb $(EB)/scan.sig
	$(call layout_stage,flow/engine/scan_swap.tcl,5_scan)

$(EB)/6_place.odb: $(EB)/5_scan.odb $(EB)/place.sig
	$(call layout_stage,flow/engine/place.tcl,6_place)

$(EB)/7_cts.odb: $(EB)/6_place.odb $(EB)/cts.sig
	$(call layout_stage,flow/engine/cts.tcl,7_cts)

$(EB)/8_route.odb: $(EB)/7_cts.odb $(EB)/route.sig
	$(call layout_stage,flow/engine/route.tcl,8_route)

# a timing round on the routed partition, on extracted wires
$(EB)/9_eco.odb: $(EB)/8_route.odb $(EB)/eco.sig
	$(call layout_stage,flow/engine/eco.tcl,9_eco)

# fill, the final database and its DEF, which sign-off reads
$(eval $(call signature,$(EB)/final.sig,flow/engine/final.tcl $(FLOW_COMMON),))

$(EB)/final.odb: $(EB)/9_eco.odb $(EB)/final.sig
	$(call layout_stage,flow/engine/final.tcl,10_final)

$(EB)/final.def $(EB)/final.spef: $(EB)/final.odb

# the GDS: the kit's cell layouts under the final DEF, streamed with the platform's layer map; the memories
# have no layout in the kit and stay black boxes
GDS_FILES = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

$(EB)/final.gds: $(EB)/final.odb flow/stream_gds.py
	klayout -zz -rd design_def=$(EB)/final.def -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
		-rd gds="$(GDS_FILES)" -rd tech=$(KLAYOUT_TECH) -rd top=$(ENGINE) -rd abstract="$(MACROS)" \
		-rd out=$@ -r flow/stream_gds.py > $(EB)/logs/11_gds.log 2>&1 || { tail -5 $(EB)/logs/11_gds.log; exit 1; }
	@tail -1 $(EB)/logs/11_gds.log

# a picture of the routed partition
$(EB)/btree_engine.png: $(EB)/final.odb flow/engine/picture.tcl
	BUILD_DIR=$(EB) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS)" QT_QPA_PLATFORM=offscreen \
		openroad -no_splash -threads $(THREADS) -gui flow/engine/picture.tcl > $(EB)/logs/12_picture.log 2>&1
	@test -s $@ || { tail -3 $(EB)/logs/12_picture.log; exit 1; }

# timing views, one session a corner; the abstract, netlist and parasitics with the slow one
$(eval $(call signature,$(EB)/views.sig,flow/engine/views.tcl $(FLOW_COMMON) constraints/btree_engine_shift.sdc,))
view_libs = $(LIBS_$(1)) $(MACRO_LIBS)

define view_rule
$(EB)/views/$(ENGINE).$(1).$(2).lib: $(EB)/final.odb $(EB)/views.sig
	@mkdir -p $$(@D)
	$$(call layout_stage,flow/engine/views.tcl,9_views_$(1)_$(2),VIEW_CORNER=$(2) VIEW_MODE=$(1) \
		SDC_FILE=constraints/btree_engine_$(1).sdc LIB_FILES="$$(call view_libs,$(2))" FAST_LIB_FILES=)
endef
$(EB)/views/$(ENGINE).lef: $(EB)/views/$(ENGINE).func.SS.lib

VIEW_MODES = func shift
VIEW_CORNERS = SS TT FF
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_rule,$(mode),$(corner)))))

.PHONY: engine-cells engine-synth engine-floorplan engine-tapcell engine-pdn engine-scan engine-place engine-cts engine-route engine-eco engine-final engine-gds engine-views engine-picture engine
engine-cells: cell-list
engine-synth: $(EB)/1_synth.v
engine-floorplan: $(EB)/2_floorplan.odb
engine-tapcell: $(EB)/3_tapcell.odb
engine-pdn: $(EB)/4_pdn.odb
engine-scan: $(EB)/5_scan.odb
engine-place: $(EB)/6_place.odb
engine-cts: $(EB)/7_cts.odb
engine-route: $(EB)/8_route.odb
engine-eco: $(EB)/9_eco.odb
engine-final: $(EB)/final.odb
engine-gds: $(EB)/final.gds
engine-picture: $(EB)/btree_engine.png
engine-views: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(EB)/views/$(ENGINE).$(mode).$(corner).lib))

# everything that sign-off and the top read
engine: engine-gds engine-views engine-picture $(EB)/views/$(ENGINE).lef

# a trial global route of the placement, for its congestion
.PHONY: engine-congestion
engine-congestion: $(EB)/6_place.odb
	$(call layout_stage,flow/engine/congestion.tcl,6_congestion)
	@grep -E 'GRT-9010|GRT-0(096|101|103|104|111|115|116)' $(EB)/logs/6_congestion.log || echo 'congestion: no gcell edge over its capacity'

# checks on the placed partition
.PHONY: engine-check-cells engine-check-floorplan ci-engine-place
engine-check-cells: $(EB)/6_place.odb
	python3 scripts/cell_audit.py --cells $(CELL_DIR) $(EB)/6_place.def

engine-check-floorplan: $(EB)/6_place.odb
	python3 scripts/check_floorplan.py --def $(EB)/6_place.def --settings $(EB)/6_place.settings.json \
		--lefs $(CELL_LEFS) $(MACRO_LEFS)

ci-engine-place: engine-place engine-check-cells engine-check-floorplan engine-equiv

# sign-off's early checks of constraints and taps on the placed partition
.PHONY: engine-early
engine-early: $(EB)/6_place.odb
	signoff run signoff/btree_engine.toml -j $(THREADS) --early $(EB)/6_place.def

# equivalence with the RTL: the synthesized netlist, and the placed one with its scan chains
.PHONY: engine-equiv-synth engine-equiv
engine-equiv-synth: $(EB)/1_synth.v
	$(call eq_job,$(EB)/eq_synth,$(EB)/synth/reference.v,$(EB)/1_synth.v,$(EB)/synth/stages,0,$(LIBS_SS) $(MACRO_LIBS))
	$(call eq_run,$(EB)/eq_synth)

$(EB)/eq/reference.v: $(EB)/1_synth.v
	@mkdir -p $(@D)
	$(call eq_reference,$(ENGINE),SLOTS=$(SLOTS),$(LIBS_SS) $(MACRO_LIBS),scan_out,$@,$(ENGINE_RTL))

engine-equiv: $(EB)/6_place.odb $(EB)/eq/reference.v
	$(call eq_job,$(EB)/eq_place,$(EB)/eq/reference.v,$(EB)/6_place.v,$(EB)/synth/stages,1,$(LIBS_SS) $(MACRO_LIBS))
	$(call eq_run,$(EB)/eq_place)

# checks seen to fail on bad inputs: each must exit 1 and name the fault planted in its input
expect_fail = out=$$($(1) 2>&1); status=$$?; echo "$$out" | tail -4; \
	test $$status -eq 1 && echo "$$out" | grep -q -- '$(2)' || { echo "expected a failure naming '$(2)'"; exit 1; }

.PHONY: test-checks
test-checks: $(CELL_DIR)/dont_use.txt
	@$(call expect_fail,python3 scripts/cell_audit.py --cells $(CELL_DIR) tests/cases/cell_audit_removed.v,FAIL removed cell DHLx1_ASAP7_75t_R)
	@$(call expect_fail,python3 scripts/cell_audit.py --cells $(CELL_DIR) tests/cases/cell_audit_slvt.def,FAIL SLVT share 50.0%)
	@$(call expect_fail,python3 scripts/cell_audit.py --cells $(CELL_DIR) tests/cases/cell_audit_clock.def,FAIL clock tree cell off RVT and LVT BUFx4_ASAP7_75t_SL)
	@$(call expect_fail,python3 scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
		--settings tests/cases/floorplan_bad.settings.json --lefs $(CELL_LEFS) $(MACRO_LEFS),FAIL u_context_store.u_ctx_ram.u_mem in orientation E)

# the project's own checks of what sign-off does not measure
include signoff/own.mk
include hold.mk
include power.mk

# the hand-off views of both levels and their read-back
include flow/views.mk

# the whole sign-off: both levels built from the committed files to GDS, their hand-off views, the sign-off of each
# level in turn (the partition first, since the top's run reads its verdict), then the project's own checks; every
# part after the build runs, and the target fails if one of them did. SIGNOFF_FLAGS=--record renews runs/signoff.csv
SIGNOFF_FLAGS ?=
.PHONY: signoff signoff-engine signoff-top
signoff:
	$(MAKE) --no-print-directory engine
	$(MAKE) --no-print-directory top-final
	@failed=""; \
	for target in views signoff-engine signoff-top own-checks; do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi

signoff-engine:
	signoff run signoff/$(ENGINE).toml $(SIGNOFF_FLAGS)

signoff-top:
	signoff run signoff/btree_top.toml $(SIGNOFF_FLAGS)

# continuous integration: the function checks of both levels, the partition through global placement with its
# checks and equivalence proof, and the early sign-off of both levels
.PHONY: ci ci-function-engine ci-function-top
ci: ci-function-engine ci-function-top ci-engine-place engine-early ci-top-synth

ci-function-engine:
	signoff run signoff/btree_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_engine

ci-function-top:
	signoff run signoff/btree_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_top
