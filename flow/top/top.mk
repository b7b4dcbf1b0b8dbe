# the root Makefile includes this file before its own variables and macros, so prerequisites here name their
# files directly and the stage signature has a macro of its own; recipes expand at run time and use the kit's

TOP = btree_top
TOP_BUILD ?= build/btree_top
TOP_THREADS ?= 4
TOP_ENGINE_VIEWS ?= build/btree_engine/views
TOP_CELL_DIR ?= build/btree_engine/cells
TOP_RTL = $(sort $(wildcard rtl/top/*.v)) $(addprefix rtl/common/,clock_gate.v clock_mux.v reset_sync.v sync_cell.v)
TOP_SDC_FUNC = constraints/btree_top_func.sdc
TOP_SDC_SHIFT = constraints/btree_top_shift.sdc
TOP_SDC_CAPTURE = constraints/btree_top_capture.sdc
TOP_VIEWS = $(TOP_ENGINE_VIEWS)/btree_engine.func.SS.lib $(TOP_ENGINE_VIEWS)/btree_engine.func.FF.lib $(TOP_ENGINE_VIEWS)/btree_engine.func.TT.lib $(TOP_ENGINE_VIEWS)/btree_engine.lef
TOP_COMMON = flow/common.tcl flow/top/settings.tcl flow/top/top.tcl flow/dont_use_flow.txt $(TOP_SDC_FUNC) $(FLOW_HOOKS) $(TOP_VIEWS)

TB = $(TOP_BUILD)

# the top's stages run on their own thread count
$(TB)/%: THREADS = $(TOP_THREADS)

# the partition's views and layout are read as they stand and never made from here, since the partition has
# a flow of its own; their content goes into the stage signatures instead
top_need = for file in $(1); do test -s $$file || { echo "$(TOP): no $$file"; exit 1; }; done

define top_signature
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); printf '%s\n' '$(3)' '$$(TOOL_VERSIONS)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

TOP_LAYOUT_ENV = BUILD_DIR=$(TB) DESIGN=$(TOP) \
	LIB_FILES="$(LIBS_SS) $(TOP_ENGINE_VIEWS)/btree_engine.func.SS.lib" \
	FAST_LIB_FILES="$(LIBS_FF) $(TOP_ENGINE_VIEWS)/btree_engine.func.FF.lib" \
	TYPICAL_LIB_FILES="$(LIBS_TT) $(TOP_ENGINE_VIEWS)/btree_engine.func.TT.lib" \
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(TOP_ENGINE_VIEWS)/btree_engine.lef" \
	SDC_FILE=$(TOP_SDC_FUNC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT) TOP_SDC_CAPTURE=$(TOP_SDC_CAPTURE) DONT_USE_FILES="$(TOP_CELL_DIR)/dont_use.txt flow/dont_use_flow.txt" THREADS=$(TOP_THREADS)

# $(call top_stage,SCRIPT,LOG[,ENVIRONMENT])
top_stage = @echo "$(TOP) $(2): $(1)"; mkdir -p $(TB)/logs; $(TOP_LAYOUT_ENV) $(3) $(PNR_RUN) $(PNR_LOG) $(TB)/logs/$(2).log $(1) > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' $(TB)/logs/$(2).log | tail -5; exit 1; }

# synthesis: the partitions stay instances of the hardened block, timed by its slow view
$(eval $(call top_signature,$(TB)/synth.sig,$$(TOP_RTL) $$(TOP_SDC_FUNC) tools/synth.tcl flow/dont_use_flow.txt flow/dont_use_synth.txt $$(TOP_VIEWS),$$(SYNTH_EFFORT) $$(TOP_RTL)))

$(TB)/1_synth.v: $(TB)/synth.sig $(TOP_CELL_DIR)/dont_use.txt
	@$(call top_need,$(TOP_VIEWS))
	@mkdir -p $(TB)/logs $(TB)/synth
	@echo "$(TOP) 1_synth"
	@SYNTH_OUT=$(TB)/synth SYNTH_THREADS=$(TOP_THREADS) SYNTH_TOP=$(TOP) SYNTH_PARAMS= \
	SYNTH_RTL="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC_FUNC) SYNTH_LIBS="$(LIBS_SS)" \
	SYNTH_MACRO_LIBS="$(TOP_ENGINE_VIEWS)/btree_engine.func.SS.lib" \
	SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS) $(TOP_ENGINE_VIEWS)/btree_engine.lef" \
	SYNTH_DONT_USE="$(TOP_CELL_DIR)/dont_use.txt flow/dont_use_flow.txt flow/dont_use_synth.txt" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP_MODULES= \
	$(call synth_run,$(TB)/synth) > $(TB)/logs/1_synth.log 2>&1 || { tail -20 $(TB)/logs/1_synth.log; exit 1; }
	cp $(TB)/synth/synth.v $@
	python3 scripts/cell_audit.py --cells $(TOP_CELL_DIR) --macros btree_engine $@

# floorplan, tap cells, grid, scan flops, placement, clock tree, routing
$(eval $(call top_signature,$(TB)/floorplan.sig,flow/top/floorplan.tcl $$(TOP_COMMON),))
$(eval $(call top_signature,$(TB)/tapcell.sig,flow/top/tapcell.tcl $$(TOP_COMMON),))
$(eval $(call top_signature,$(TB)/pdn.sig,flow/top/pdn.tcl $$(TOP_COMMON),))
$(eval $(call top_signature,$(TB)/scan.sig,flow/top/scan_swap.tcl flow/scan.tcl $$(TOP_COMMON),))
$(eval $(call top_signature,$(TB)/place.sig,flow/top/place.tcl flow/scan.tcl $$(TOP_COMMON),))
$(eval $(call top_signature,$(TB)/cts.sig,flow/top/cts.tcl flow/top/shift_hold.tcl $$(TOP_SDC_SHIFT) $$(TOP_COMMON),))
$(eval $(call top_signature,$(TB)/route.sig,flow/top/route.tcl $$(TOP_COMMON),))
$(eval $(call top_signature,$(TB)/balance.sig,flow/top/balance.tcl $$(TOP_COMMON),))
$(eval $(call top_signature,$(TB)/eco.sig,flow/top/eco.tcl $$(TOP_SDC_SHIFT) $$(TOP_SDC_CAPTURE) $$(TOP_COMMON),))

$(TB)/2_floorplan.odb: $(TB)/1_synth.v $(TB)/floorplan.sig
	$(call top_stage,flow/top/floorplan.tcl,2_floorplan)

$(TB)/3_tapcell.odb: $(TB)/2_floorplan.odb $(TB)/tapcell.sig
	$(call top_stage,flow/top/tapcell.tcl,3_tapcell)

$(TB)/4_pdn.odb: $(TB)/3_tapcell.odb $(TB)/pdn.sig
	$(call top_stage,flow/top/pdn.tcl,4_pdn)

$(TB)/5_scan.odb: $(TB)/4_pdn.odb $(TB)/scan.sig
	$(call top_stage,flow/top/scan_swap.tcl,5_scan)

$(TB)/6_place.odb: $(TB)/5_scan.odb $(TB)/place.sig
	$(call top_stage,flow/top/place.tcl,6_place)

$(TB)/7_cts.odb: $(TB)/6_place.odb $(TB)/cts.sig
	$(call top_stage,flow/top/cts.tcl,7_cts)
	$(call top_stage,flow/top/shift_hold.tcl,7_cts_shift)

$(TB)/8_route.odb: $(TB)/7_cts.odb $(TB)/route.sig
	$(call top_stage,flow/top/route.tcl,8_route)

# the routed tree balanced again on extracted wires
$(TB)/8_balance.odb: $(TB)/8_route.odb $(TB)/balance.sig
	$(call top_stage,flow/top/balance.tcl,8_balance)

# a timing round on the routed top, every mode at both corners at once
$(TB)/9_eco.odb: $(TB)/8_balance.odb $(TB)/eco.sig
	$(call top_stage,flow/top/eco.tcl,9_eco,ECO_FROM=8_balance ECO_TO=9_eco ECO_STRIP_HOLD=1)

# GDS: the routed top with the cells' and the partitions' layouts in place of their abstracts
TOP_PARTITION_GDS ?= build/btree_engine/final.gds
TOP_CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TB)/final.def: $(TB)/9_eco.odb
	cp $(TB)/9_eco.def $@

$(eval $(call top_signature,$(TB)/gds.sig,flow/top/merge_gds.py $$(TOP_PARTITION_GDS),))

$(TB)/final.gds: $(TB)/final.def $(TB)/gds.sig
	@$(call top_need,$(TOP_PARTITION_GDS))
	@echo "$(TOP) gds"
	@klayout -zz -rd def=$(TB)/final.def -rd top=$(TOP) -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(TOP_ENGINE_VIEWS)/btree_engine.lef" \
	-rd gds="$(TOP_CELL_GDS) $(TOP_PARTITION_GDS)" -rd out=$@ -r flow/top/merge_gds.py \
	> $(TB)/logs/9_gds.log 2>&1 && test -s $@ || { tail -5 $(TB)/logs/9_gds.log; rm -f $@; exit 1; }

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-route top-balance top-eco top-final
top-synth: $(TB)/1_synth.v
top-floorplan: $(TB)/3_tapcell.odb
top-pdn: $(TB)/4_pdn.odb
top-place: $(TB)/6_place.odb
top-cts: $(TB)/7_cts.odb
top-route: $(TB)/8_route.odb
top-balance: $(TB)/8_balance.odb
top-eco: $(TB)/9_eco.odb
top-final: $(TB)/final.gds

# a picture of a stage's layout: drawn fine enough that the cells show, then scaled down
$(TB)/%.png: $(TB)/%.odb flow/top/picture.tcl
	@echo "$(TOP) picture $*"
	@QT_QPA_PLATFORM=offscreen STAGE=$* BUILD_DIR=$(TB) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(TOP_ENGINE_VIEWS)/btree_engine.lef" PICTURE_RESOLUTION=0.15 openroad -no_splash -exit -threads 1 \
	flow/top/picture.tcl > $(TB)/logs/picture_$*.log 2>&1 || { tail -5 $(TB)/logs/picture_$*.log; exit 1; }
	@convert $@ -resize 1000x $@

.PHONY: top-picture
top-picture: $(TB)/6_place.png

# the routed top, with its wires
$(TB)/final.png: $(TB)/final.def flow/top/picture.tcl
	@echo "$(TOP) picture final"
	@QT_QPA_PLATFORM=offscreen STAGE=final BUILD_DIR=$(TB) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	MACRO_LEFS="$(TOP_ENGINE_VIEWS)/btree_engine.lef" PICTURE_RESOLUTION=0.3 PICTURE_ROUTING=1 \
	openroad -no_splash -exit -threads 1 flow/top/picture.tcl > $(TB)/logs/picture_final.log 2>&1 \
	|| { tail -5 $(TB)/logs/picture_final.log; exit 1; }
	@convert $@ -resize 1000x -colors 128 $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: top-final-picture
top-final-picture: $(TB)/final.png

# CI: synthesis with the partitions as black boxes, which needs no partition views, then sign-off's early checks
# of the constraints on that netlist; the partition's ports come from its RTL
TOP_CI = $(TB)/ci
TOP_BOX_RTL = rtl/engine/btree_engine.v
$(eval $(call top_signature,$(TOP_CI)/synth.sig,$$(TOP_RTL) $$(TOP_BOX_RTL) $$(TOP_SDC_FUNC) tools/synth.tcl flow/dont_use_flow.txt flow/dont_use_synth.txt,$$(SYNTH_EFFORT) $$(TOP_RTL)))

$(TOP_CI)/1_synth.v: $(TOP_CI)/synth.sig $(TOP_CELL_DIR)/dont_use.txt
	@mkdir -p $(TOP_CI)/synth
	@echo "$(TOP) 1_synth, partitions as black boxes"
	@SYNTH_OUT=$(TOP_CI)/synth SYNTH_THREADS=$(TOP_THREADS) SYNTH_TOP=$(TOP) SYNTH_PARAMS= \
	SYNTH_RTL="$(TOP_RTL) $(TOP_BOX_RTL)" SYNTH_BLACKBOXES=btree_engine SYNTH_SDC=$(TOP_SDC_FUNC) \
	SYNTH_LIBS="$(LIBS_SS)" SYNTH_MACRO_LIBS= SYNTH_TECH_LEF=$(TECH_LEF) SYNTH_LEFS="$(CELL_LEFS)" \
	SYNTH_DONT_USE="$(TOP_CELL_DIR)/dont_use.txt flow/dont_use_flow.txt flow/dont_use_synth.txt" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP_MODULES= \
	$(call synth_run,$(TOP_CI)/synth) > $(TOP_CI)/synth.log 2>&1 || { tail -20 $(TOP_CI)/synth.log; exit 1; }
	cp $(TOP_CI)/synth/synth.v $@
	python3 scripts/cell_audit.py --cells $(TOP_CELL_DIR) --macros btree_engine $@

.PHONY: ci-top-synth
ci-top-synth: $(TOP_CI)/1_synth.v
	signoff run signoff/$(TOP).toml --early $(TOP_CI)/1_synth.v -D engine_views=$(TOP_CI)/no_views

# the placed top held to its floorplan, and the check seen to fail on a bad one
.PHONY: top-check-floorplan top-check-cells top-test-checks
top-check-floorplan: $(TB)/6_place.odb
	python3 scripts/check_top_floorplan.py --def $(TB)/6_place.def --lefs $(TOP_ENGINE_VIEWS)/btree_engine.lef

top-check-cells: $(TB)/6_place.odb
	python3 scripts/cell_audit.py --cells $(TOP_CELL_DIR) --macros btree_engine $(TB)/6_place.def

top-test-checks:
	@out=$$(python3 scripts/check_top_floorplan.py --def tests/cases/top_floorplan_bad.def \
		--lefs tests/cases/top_floorplan_partition.lef 2>&1); status=$$?; echo "$$out" | tail -5; \
	test $$status -eq 1 && echo "$$out" | grep -q 'FAIL u_engine5 in orientation FS' || { echo "expected a failure naming u_engine5"; exit 1; }

# supply feed points for sign-off's [power] table, at the bump pitch and pad size of the integration notes
TOP_BUMP_PITCH = 50
TOP_BUMP_PAD = 16
$(TB)/power_sources.toml: $(TB)/4_pdn.odb scripts/top_power_sources.py
	python3 scripts/top_power_sources.py --def $(TB)/4_pdn.def --pitch $(TOP_BUMP_PITCH) --pad $(TOP_BUMP_PAD) > $@

.PHONY: top-power-sources
top-power-sources: $(TB)/power_sources.toml
