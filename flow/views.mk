# like the own checks, these rules read the final databases as they stand and never start a stage of the flow, so
# a missing input fails with its name
VIEWS_DIR ?= build/views
VIEWS_ENGINE_BUILD ?= $(EB)
VIEWS_TOP_BUILD ?= $(TOP_BUILD)
VIEWS_TOP_STAGE ?= 9_eco
VIEWS_JOBS = 3
VIEWS_THREADS = 1
VIEWS_CORNERS = SS TT FF
VIEWS_ENGINE_MODES = func shift
VIEWS_TOP_MODES = func shift capture

VE = $(VIEWS_DIR)/$(ENGINE)
VT = $(VIEWS_DIR)/$(TOP)
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CHECK = $(VIEWS_DIR)/check
VIEWS_TEST = $(VIEWS_DIR)/test

VIEWS_ENGINE_DB = $(VIEWS_ENGINE_BUILD)/final.odb
VIEWS_ENGINE_MADE = $(addprefix $(VIEWS_ENGINE_BUILD)/,final.gds final.def final.v final.spef views/$(ENGINE).lef \
	$(foreach mode,$(VIEWS_ENGINE_MODES),$(foreach corner,$(VIEWS_CORNERS),views/$(ENGINE).$(mode).$(corner).lib)))
VIEWS_TOP_DB = $(VIEWS_TOP_BUILD)/$(VIEWS_TOP_STAGE).odb
VIEWS_TOP_MADE = $(addprefix $(VIEWS_TOP_BUILD)/,$(addprefix $(VIEWS_TOP_STAGE),.def .v .spef) final.gds)
VIEWS_CELLS = $(VIEWS_ENGINE_BUILD)/cells
VIEWS_INPUTS = $(VIEWS_ENGINE_DB) $(VIEWS_ENGINE_MADE) $(VIEWS_ENGINE_BUILD)/1_synth.v $(VIEWS_TOP_DB) $(VIEWS_TOP_MADE) \
	$(VIEWS_TOP_BUILD)/1_synth.v $(VIEWS_CELLS)/cell_list.tsv $(VIEWS_CELLS)/dont_use.txt

VIEWS_COMMIT = $(shell git rev-parse --short HEAD 2>/dev/null || echo unknown)$(if $(shell git status --porcelain --untracked-files=no 2>/dev/null), with uncommitted changes)

views_need = for file in $(1); do test -s $$file || { echo "views: FAIL no $$file"; exit 1; }; done
# a file written from a database before the database itself is left over from an earlier run
views_fresh = for file in $(2); do test ! $$file -ot $(1) || { echo "views: FAIL $$file is older than $(1)"; exit 1; }; done
# each rule notes what made its file, and the folder's README.txt lists the notes
views_note = printf '%s\t%s\n' '$(notdir $@)' "$(1)" >> $(VIEWS_WORK)/$(notdir $(@D)).notes

VIEWS_ENGINE_FILES = $(VE)/$(ENGINE).gds $(VE)/$(ENGINE).lef $(VE)/$(ENGINE).synth.v $(VE)/$(ENGINE).final.v \
	$(foreach mode,$(VIEWS_ENGINE_MODES),$(VE)/$(ENGINE).$(mode).sdc $(foreach corner,$(VIEWS_CORNERS),$(VE)/$(ENGINE).$(mode).$(corner).lib)) \
	$(foreach corner,$(VIEWS_CORNERS),$(VE)/$(ENGINE).$(corner).spef) $(VE)/$(ENGINE).pins.txt $(VE)/cell_list.txt
VIEWS_TOP_FILES = $(VT)/$(TOP).gds $(VT)/$(TOP).lef $(VT)/$(TOP).synth.v $(VT)/$(TOP).final.v \
	$(foreach mode,$(VIEWS_TOP_MODES),$(VT)/$(TOP).$(mode).sdc $(foreach corner,$(VIEWS_CORNERS),$(VT)/$(TOP).$(mode).$(corner).lib)) \
	$(foreach corner,$(VIEWS_CORNERS),$(VT)/$(TOP).$(corner).spef) $(VT)/$(TOP).pins.txt $(VT)/cell_list.txt

.PHONY: views views-files views-check views-check-all test-views-check
views-files views-check-all test-views-check: override THREADS = $(VIEWS_THREADS)

# the folders are written afresh each time, so that no view outlives the database it came from
views:
	@$(call views_need,$(VIEWS_INPUTS))
	@$(call views_fresh,$(VIEWS_ENGINE_DB),$(VIEWS_ENGINE_MADE))
	@$(call views_fresh,$(VIEWS_TOP_DB),$(VIEWS_TOP_MADE))
	@rm -rf $(VE) $(VT) $(VIEWS_WORK)
	@mkdir -p $(VE) $(VT) $(VIEWS_WORK)/logs
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(VIEWS_JOBS) views-files || exit 1; \
	echo "views: $(VE) and $(VT) written in $$(($$(date +%s) - start)) s"
	@$(MAKE) --no-print-directory views-check

views-files: $(VE)/README.txt $(VT)/README.txt

# partition: copies of what its flow wrote from its final database
$(VE)/$(ENGINE).gds:
	cp $(VIEWS_ENGINE_BUILD)/final.gds $@
	@$(call views_note,layout streamed by flow/stream_gds.py from final.def with the memories as empty black boxes (copy of $(VIEWS_ENGINE_BUILD)/final.gds))

$(VE)/$(ENGINE).lef:
	cp $(VIEWS_ENGINE_BUILD)/views/$(ENGINE).lef $@
	@$(call views_note,abstract with its pins and obstructions and the M6 supply straps as pins; written by the router (flow/engine/views.tcl) from final.odb)

$(VE)/$(ENGINE).%.lib:
	cp $(VIEWS_ENGINE_BUILD)/views/$(ENGINE).$*.lib $@
	@$(call views_note,timing view of mode $(word 1,$(subst ., ,$*)) at $(word 2,$(subst ., ,$*)); written by the router (flow/engine/views.tcl) from final.odb and final.spef in a session with that corner's libraries alone)

$(VE)/$(ENGINE).synth.v:
	cp $(VIEWS_ENGINE_BUILD)/1_synth.v $@
	@$(call views_note,synthesized netlist (copy of $(VIEWS_ENGINE_BUILD)/1_synth.v))

$(VE)/$(ENGINE).final.v:
	cp $(VIEWS_ENGINE_BUILD)/final.v $@
	@$(call views_note,final netlist with the scan chains and the physical cells (copy of $(VIEWS_ENGINE_BUILD)/final.v))

$(VE)/$(ENGINE).%.spef:
	cp $(VIEWS_ENGINE_BUILD)/final.spef $@
	@$(call views_note,parasitics of final.odb; the kit has one RC rule set so every corner holds the same extraction (copy of $(VIEWS_ENGINE_BUILD)/final.spef))

$(VE)/$(ENGINE).pins.txt:
	@python3 scripts/pin_order.py $(VIEWS_ENGINE_BUILD)/final.def --out $@
	@$(call views_note,pin order written by scripts/pin_order.py from final.def)

# top: the layout, netlists and parasitics as its flow wrote them, and its abstract and timing views written here
$(VT)/$(TOP).gds:
	cp $(VIEWS_TOP_BUILD)/final.gds $@
	@$(call views_note,the routed top with the partitions' layouts merged in by flow/top/merge_gds.py (copy of $(VIEWS_TOP_BUILD)/final.gds))

$(VT)/$(TOP).synth.v:
	cp $(VIEWS_TOP_BUILD)/1_synth.v $@
	@$(call views_note,synthesized netlist with the partitions as instances (copy of $(VIEWS_TOP_BUILD)/1_synth.v))

$(VT)/$(TOP).final.v:
	cp $(VIEWS_TOP_BUILD)/$(VIEWS_TOP_STAGE).v $@
	@$(call views_note,final netlist with the scan chains and the partitions as instances (copy of $(VIEWS_TOP_BUILD)/$(VIEWS_TOP_STAGE).v))

$(VT)/$(TOP).%.spef:
	cp $(VIEWS_TOP_BUILD)/$(VIEWS_TOP_STAGE).spef $@
	@$(call views_note,parasitics of $(VIEWS_TOP_STAGE).odb; the kit has one RC rule set so every corner holds the same extraction (copy of $(VIEWS_TOP_BUILD)/$(VIEWS_TOP_STAGE).spef))

$(VT)/$(TOP).pins.txt:
	@python3 scripts/pin_order.py $(VIEWS_TOP_BUILD)/$(VIEWS_TOP_STAGE).def --out $@
	@$(call views_note,pin order written by scripts/pin_order.py from $(VIEWS_TOP_STAGE).def)

# one session a mode and corner; the partition has no capture view, so capture takes its functional one, as
# sign-off does
views_partition_mode = $(if $(filter shift,$(1)),shift,func)

define views_top_lib
$(VT)/$(TOP).$(1).$(2).lib: $(VE)/$(ENGINE).$(call views_partition_mode,$(1)).$(2).lib
	@echo "views: $(TOP) $(1) $(2)"
	@BUILD_DIR=$(VIEWS_WORK)/$(TOP)_$(1)_$(2) DESIGN=$(TOP) LIB_FILES="$$(LIBS_$(2)) $$<" FAST_LIB_FILES= \
	SDC_FILE=constraints/$(TOP)_$(1).sdc DONT_USE_FILES="$(VIEWS_CELLS)/dont_use.txt flow/dont_use_flow.txt" \
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_OUT=$(VT) VIEW_DB=$(VIEWS_TOP_DB) VIEW_SPEF=$(VIEWS_TOP_BUILD)/$(VIEWS_TOP_STAGE).spef \
	$$(PNR_RUN) $$(PNR_LOG) $(VIEWS_WORK)/logs/$(TOP)_$(1)_$(2).log flow/top/views.tcl > /dev/null \
	|| { grep -E '^(\[ERROR|Error)' $(VIEWS_WORK)/logs/$(TOP)_$(1)_$(2).log | tail -5; exit 1; }
	@$$(call views_note,timing view of mode $(1) at $(2); written by the router (flow/top/views.tcl) from $(VIEWS_TOP_STAGE).odb and $(VIEWS_TOP_STAGE).spef in a session with the $(2) cell libraries and $$(notdir $$<) alone)
endef
$(foreach mode,$(VIEWS_TOP_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_top_lib,$(mode),$(corner)))))

$(VT)/$(TOP).lef: $(VT)/$(TOP).func.SS.lib
	@test -s $@ || { echo "views: FAIL no $@ from the func SS session"; exit 1; }
	@$(call views_note,abstract with its pins and obstructions and the M9 supply straps as pins; written by the router (flow/top/views.tcl) from $(VIEWS_TOP_STAGE).odb)

# both levels: constraints and the generated cell list
$(VE)/$(ENGINE).%.sdc: constraints/$(ENGINE)_%.sdc
	cp $< $@
	@$(call views_note,constraints of mode $* (copy of $<); they source the sign-off command's SDC procedures from /opt/signoff/sdc.tcl)

$(VT)/$(TOP).%.sdc: constraints/$(TOP)_%.sdc
	cp $< $@
	@$(call views_note,constraints of mode $* (copy of $<); they source the sign-off command's SDC procedures from /opt/signoff/sdc.tcl)

$(VE)/cell_list.txt:
	@python3 scripts/cell_list_view.py --cells $(VIEWS_CELLS) --lef $(CELL_LEFS) --lib $(LIBS_SS) --out $@
	@$(call views_note,the kit's cells removed from use by class with the kit release; written by scripts/cell_list_view.py from $(VIEWS_CELLS)/cell_list.tsv)

$(VT)/cell_list.txt: $(VE)/cell_list.txt
	cp $< $@
	@$(call views_note,the kit's cells removed from use by class with the kit release; the partition's list serves both levels)

$(VE)/README.txt: $(VIEWS_ENGINE_FILES)
	@python3 scripts/views_manifest.py $(VE) --notes $(VIEWS_WORK)/$(ENGINE).notes --title "$(ENGINE) hand-off views" \
		--source $(VIEWS_ENGINE_DB) --commit "$(VIEWS_COMMIT)"

$(VT)/README.txt: $(VIEWS_TOP_FILES)
	@python3 scripts/views_manifest.py $(VT) --notes $(VIEWS_WORK)/$(TOP).notes --title "$(TOP) hand-off views" \
		--source $(VIEWS_TOP_DB) --source "$(VIEWS_ENGINE_DB) (the partition's views)" --commit "$(VIEWS_COMMIT)"

# read-back: each abstract and timing view by the router and each timing view by the timer, linked under a netlist
# that holds the block once, and each layout by KLayout against its final netlist's cells and its abstract's layers
views-check:
	@$(call views_need,$(VIEWS_ENGINE_FILES) $(VIEWS_TOP_FILES) $(VE)/README.txt $(VT)/README.txt)
	@rm -rf $(VIEWS_CHECK)
	@mkdir -p $(VIEWS_CHECK)
	@$(MAKE) --no-print-directory -k -j $(VIEWS_JOBS) views-check-all 2>&1 | tee $(VIEWS_CHECK)/summary.txt

$(VIEWS_CHECK)/%_wrapper.v:
	@python3 scripts/view_wrapper.py $(VIEWS_DIR)/$*/$*.final.v --top $* --out $@

# $(call views_read_rules,LEVEL,MODE,CORNER)
define views_read_rules
.PHONY: views-read-$(1)-$(2)-$(3)
views-check-all: views-read-$(1)-$(2)-$(3)
views-read-$(1)-$(2)-$(3): $(VIEWS_CHECK)/$(1)_wrapper.v
	@VIEW_BLOCK=$(1) VIEW_LIB=$(VIEWS_DIR)/$(1)/$(1).$(2).$(3).lib VIEW_NETLIST=$$< \
	VIEW_LEFS="$(TECH_LEF) $(VIEWS_DIR)/$(1)/$(1).lef" \
	scripts/read_back.sh $(VIEWS_CHECK)/$(1).$(2).$(3).router.log '$$(VIEWS_ACCEPTED)' $$(PNR_RUN) scripts/read_view.tcl
	@VIEW_BLOCK=$(1) VIEW_LIB=$(VIEWS_DIR)/$(1)/$(1).$(2).$(3).lib VIEW_NETLIST=$$< \
	scripts/read_back.sh $(VIEWS_CHECK)/$(1).$(2).$(3).timer.log '$$(VIEWS_ACCEPTED)' $$(STA_RUN) scripts/read_view.tcl
endef
$(foreach mode,$(VIEWS_ENGINE_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_read_rules,$(ENGINE),$(mode),$(corner)))))
$(foreach mode,$(VIEWS_TOP_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_read_rules,$(TOP),$(mode),$(corner)))))

VIEWS_GDS_CHECK = python3 scripts/check_gds.py --lyt $(KLAYOUT_TECH) --kit-gds $(GDS_FILES) --black-boxes $(MACROS)

# the partition inside the top's layout must be the partition's own layout, handed off beside it
.PHONY: views-gds-$(ENGINE) views-gds-$(TOP)
views-check-all: views-gds-$(ENGINE) views-gds-$(TOP)
views-gds-$(ENGINE):
	@scripts/read_back.sh $(VIEWS_CHECK)/$(ENGINE).gds.log '' $(VIEWS_GDS_CHECK) --gds $(VE)/$(ENGINE).gds --top $(ENGINE) \
		--netlist $(VE)/$(ENGINE).final.v --lef $(VE)/$(ENGINE).lef

views-gds-$(TOP):
	@scripts/read_back.sh $(VIEWS_CHECK)/$(TOP).gds.log '' $(VIEWS_GDS_CHECK) --gds $(VT)/$(TOP).gds --top $(TOP) \
		--netlist $(VT)/$(TOP).final.v --lef $(VT)/$(TOP).lef --same $(ENGINE) $(VE)/$(ENGINE).gds

# each check seen to fail on a bad input of its own
test-views-check:
	@mkdir -p $(VIEWS_TEST)
	@for case in views_gds views_gds_moved; do \
	  klayout -zz -rd design_def=tests/cases/$$case.def -rd lefs="$(TECH_LEF) $(word 1,$(CELL_LEFS))" \
	    -rd gds="$(word 1,$(GDS_FILES))" -rd tech=$(KLAYOUT_TECH) -rd top=views_gds -rd abstract= \
	    -rd out=$(VIEWS_TEST)/$$case.gds -r flow/stream_gds.py > $(VIEWS_TEST)/$$case.stream.log 2>&1 \
	  || { tail -3 $(VIEWS_TEST)/$$case.stream.log; exit 1; }; \
	done
	@$(VIEWS_GDS_CHECK) --gds $(VIEWS_TEST)/views_gds.gds --top views_gds --netlist tests/cases/views_gds.v --lef tests/cases/views_gds.lef
	@$(call expect_fail,$(VIEWS_GDS_CHECK) --gds $(VIEWS_TEST)/views_gds.gds --top views_gds \
		--netlist tests/cases/views_gds_bad.v --lef tests/cases/views_gds.lef,FAIL no cell DFFHQNx1_ASAP7_75t_R)
	@$(call expect_fail,$(VIEWS_GDS_CHECK) --gds $(VIEWS_TEST)/views_gds.gds --top views_gds \
		--netlist tests/cases/views_gds.v --lef tests/cases/views_gds_bad.lef,FAIL no layer M5 (50/0))
	@$(call expect_fail,$(VIEWS_GDS_CHECK) --gds $(VIEWS_TEST)/views_gds.gds --top views_gds --netlist tests/cases/views_gds.v \
		--lef tests/cases/views_gds.lef --same views_gds $(VIEWS_TEST)/views_gds_moved.gds,FAIL views_gds differs)
	@python3 scripts/view_wrapper.py tests/cases/views_block.v --top views_block --out $(VIEWS_TEST)/views_block_wrapper.v
	@$(call expect_fail,VIEW_BLOCK=views_block VIEW_LIB=tests/cases/views_block.lib \
		VIEW_NETLIST=$(VIEWS_TEST)/views_block_wrapper.v VIEW_LEFS="$(TECH_LEF) tests/cases/views_block.lef" \
		scripts/read_back.sh $(VIEWS_TEST)/router.log '$(VIEWS_ACCEPTED)' $(PNR_RUN) scripts/read_view.tcl,FAIL port b of the netlist)
	@$(call expect_fail,VIEW_BLOCK=views_block VIEW_LIB=tests/cases/views_block.lib \
		VIEW_NETLIST=$(VIEWS_TEST)/views_block_wrapper.v \
		scripts/read_back.sh $(VIEWS_TEST)/timer.log '$(VIEWS_ACCEPTED)' $(STA_RUN) scripts/read_view.tcl,FAIL port b of the netlist)
	@$(call expect_fail,python3 scripts/pin_order.py tests/cases/views_gds_moved.def --out $(VIEWS_TEST)/pins.txt,FAIL a touches 0 edges)
	@$(call expect_fail,python3 scripts/cell_list_view.py --cells tests/cases/views_cells --lef $(CELL_LEFS) --lib $(LIBS_SS) \
		--out $(VIEWS_TEST)/cell_list.txt,FAIL AND2x2_ASAP7_75t_R removed for an unknown reason)
	@rm -rf $(VIEWS_TEST)/manifest
	@mkdir -p $(VIEWS_TEST)/manifest
	@echo view > $(VIEWS_TEST)/manifest/stray.lib
	@: > $(VIEWS_TEST)/manifest.notes
	@$(call expect_fail,python3 scripts/views_manifest.py $(VIEWS_TEST)/manifest --notes $(VIEWS_TEST)/manifest.notes \
		--title test --commit test,FAIL stray.lib has no note)
