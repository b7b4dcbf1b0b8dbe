# the databases are read as they stand, and no stage of either flow is run from here

HOLD_DIR ?= build/hold_causes
HOLD_THREADS = 2
HOLD_TOP_BUILD ?= build/btree_top
HOLD_TOP_STAGE ?= 9_eco
HOLD_ENGINE_BUILD ?= build/btree_engine
HOLD_ENGINE_VIEWS ?= $(HOLD_ENGINE_BUILD)/views
HOLD_CORNERS = FF SS

# the margins that the repairs padded to
HOLD_TOP_MARGIN = $(shell sed -n 's/^set eco_hold_margin \([0-9.]*\)$$/\1/p' flow/top/settings.tcl)
HOLD_ENGINE_MARGIN = $(shell sed -n 's/^set hold_margin \([0-9.]*\)$$/\1/p' flow/engine/settings.tcl)

# the top is timed by the partitions' functional views in every mode, as its timing round after routing is
hold_top_corners = $(foreach corner,$(HOLD_CORNERS),--corner $(corner) $(LIBS_$(corner)) \
	$(HOLD_ENGINE_VIEWS)/btree_engine.func.$(corner).lib)
hold_engine_corners = $(foreach corner,$(HOLD_CORNERS),--corner $(corner) $(LIBS_$(corner)) $(MACRO_LIBS))
HOLD_RUN = python3 scripts/hold_causes.py --runner "$(PNR_RUN)" --work $(HOLD_DIR)

.PHONY: hold-causes hold-causes-top hold-causes-engine
hold-causes hold-causes-top hold-causes-engine: THREADS = $(HOLD_THREADS)

hold-causes: hold-causes-top hold-causes-engine

hold-causes-top:
	@test -n "$(HOLD_TOP_MARGIN)" || { echo "FAIL no eco_hold_margin in flow/top/settings.tcl"; exit 1; }
	@$(HOLD_RUN) --name top --db $(HOLD_TOP_BUILD)/$(HOLD_TOP_STAGE).odb --spef $(HOLD_TOP_BUILD)/$(HOLD_TOP_STAGE).spef \
		--margin $(HOLD_TOP_MARGIN) $(hold_top_corners) \
		--mode func $(TOP_SDC_FUNC) --mode shift $(TOP_SDC_SHIFT) --mode capture $(TOP_SDC_CAPTURE)

# the partition's repairs time its functional mode alone
hold-causes-engine:
	@test -n "$(HOLD_ENGINE_MARGIN)" || { echo "FAIL no hold_margin in flow/engine/settings.tcl"; exit 1; }
	@$(HOLD_RUN) --name partition_tree --db $(HOLD_ENGINE_BUILD)/7_cts.odb --margin $(HOLD_ENGINE_MARGIN) \
		$(hold_engine_corners) --mode func $(ENGINE_SDC_FUNC)
	@$(HOLD_RUN) --name partition_final --db $(HOLD_ENGINE_BUILD)/final.odb --spef $(HOLD_ENGINE_BUILD)/final.spef \
		--margin $(HOLD_ENGINE_MARGIN) $(hold_engine_corners) --mode func $(ENGINE_SDC_FUNC)

# the top's input-port ends as the flow's last timing round reads them (its own extraction) and as the same timer
# reads them from sign-off's parasitics of the same layout: one mode at one corner a session, the same libraries
CORR_DIR ?= build/port_correlation
CORR_TOP_BUILD ?= $(HOLD_TOP_BUILD)
CORR_SIGNOFF ?= build/signoff/btree_top
CORR_THREADS = 4
CORR_CHECKS = func.SS.max capture.FF.min shift.FF.min
CORR_SDC_func = $(TOP_SDC_FUNC)
CORR_SDC_shift = $(TOP_SDC_SHIFT)
CORR_SDC_capture = $(TOP_SDC_CAPTURE)

corr_word = $(word $(2),$(subst ., ,$(1)))
# $(call corr_session,CHECK,SIDE)
define corr_session
$(CORR_DIR)/$(2).$(1).tsv: $(CORR_TOP_BUILD)/9_eco.odb scripts/port_correlation.tcl $(CORR_SDC_$(call corr_word,$(1),1))
	@mkdir -p $(CORR_DIR)
	@$(if $(filter signoff,$(2)),test -s $(CORR_SIGNOFF)/parasitics/$(call corr_word,$(1),2).spef || \
		{ echo "port correlation: FAIL no $(CORR_SIGNOFF)/parasitics/$(call corr_word,$(1),2).spef"; exit 1; })
	@CORR_LIBS="$(LIBS_$(call corr_word,$(1),2)) $(HOLD_ENGINE_VIEWS)/btree_engine.func.$(call corr_word,$(1),2).lib" \
	CORR_DB=$(CORR_TOP_BUILD)/9_eco.odb CORR_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	CORR_SPEF=$(if $(filter signoff,$(2)),$(CORR_SIGNOFF)/parasitics/$(call corr_word,$(1),2).spef) \
	CORR_SDC=$(CORR_SDC_$(call corr_word,$(1),1)) CORR_SIDE=$(call corr_word,$(1),3) CORR_OUT=$$@ \
	$(PNR_RUN) $(PNR_LOG) $$@.log scripts/port_correlation.tcl > /dev/null || { tail -3 $$@.log; exit 1; }
endef
$(foreach check,$(CORR_CHECKS),$(foreach side,flow signoff,$(eval $(call corr_session,$(check),$(side)))))

.PHONY: port-correlation
port-correlation: THREADS = $(CORR_THREADS)
port-correlation: $(foreach check,$(CORR_CHECKS),$(CORR_DIR)/flow.$(check).tsv $(CORR_DIR)/signoff.$(check).tsv)
	@python3 scripts/port_correlation.py $(foreach check,$(CORR_CHECKS),--check $(check) \
		$(CORR_DIR)/flow.$(check).tsv $(CORR_DIR)/signoff.$(check).tsv) | tee $(CORR_DIR)/summary.txt

# the top's clock arrivals at the slow corner in functional mode, each group's latest register and each partition's
# pin, read from the flow's extraction and from sign-off's parasitics of the same layout
CLOCK_CORR_LIBS = $(LIBS_SS) $(HOLD_ENGINE_VIEWS)/btree_engine.func.SS.lib
$(CORR_DIR)/flow.clocks.tsv $(CORR_DIR)/signoff.clocks.tsv: $(CORR_DIR)/%.clocks.tsv: $(CORR_TOP_BUILD)/9_eco.odb \
		scripts/clock_correlation.tcl $(TOP_SDC_FUNC)
	@mkdir -p $(CORR_DIR)
	@$(if $(filter signoff,$*),test -s $(CORR_SIGNOFF)/parasitics/SS.spef || \
		{ echo "clock correlation: FAIL no $(CORR_SIGNOFF)/parasitics/SS.spef"; exit 1; })
	@CORR_LIBS="$(CLOCK_CORR_LIBS)" CORR_DB=$(CORR_TOP_BUILD)/9_eco.odb CORR_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	CORR_SPEF=$(if $(filter signoff,$*),$(CORR_SIGNOFF)/parasitics/SS.spef) CORR_SDC=$(TOP_SDC_FUNC) CORR_OUT=$@ \
	$(PNR_RUN) $(PNR_LOG) $@.log scripts/clock_correlation.tcl > /dev/null || { tail -3 $@.log; exit 1; }

.PHONY: clock-correlation
clock-correlation: THREADS = $(CORR_THREADS)
clock-correlation: $(CORR_DIR)/flow.clocks.tsv $(CORR_DIR)/signoff.clocks.tsv
	@python3 scripts/clock_correlation.py $^ | tee $(CORR_DIR)/clocks.txt
