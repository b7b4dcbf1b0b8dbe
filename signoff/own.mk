OWN_DIR = build/own_checks
OWN_THREADS = 2

# databases judged: the partition's final database, which its timing views come from, and the routed top
# the checks read them as they stand and never start a stage of the flow, so a missing one fails the check
OWN_ENGINE_BUILD ?= $(EB)
OWN_ENGINE_STAGE ?= final
OWN_ENGINE_DB ?= $(OWN_ENGINE_BUILD)/$(OWN_ENGINE_STAGE).odb
OWN_ENGINE_NETLIST ?= $(OWN_ENGINE_BUILD)/$(OWN_ENGINE_STAGE).v
OWN_ENGINE_PLACED ?= $(OWN_ENGINE_BUILD)/6_place.def
OWN_TOP_BUILD ?= build/btree_top
OWN_TOP_STAGE ?= 9_eco
OWN_TOP_DB ?= $(OWN_TOP_BUILD)/$(OWN_TOP_STAGE).odb
OWN_TOP_NETLIST ?= $(OWN_TOP_BUILD)/$(OWN_TOP_STAGE).v
OWN_TOP_SPEF ?= $(OWN_TOP_BUILD)/$(OWN_TOP_STAGE).spef
OWN_ENGINES = $(foreach index,0 1 2 3 4 5 6 7,u_engine$(index))

# the flow's parasitics of the stage where it writes them, else an extraction of our own
OWN_ENGINE_EXTRACTED = $(OWN_DIR)/engine/$(OWN_ENGINE_STAGE).spef
OWN_ENGINE_SPEF ?= $(or $(wildcard $(OWN_ENGINE_BUILD)/$(OWN_ENGINE_STAGE).spef),$(OWN_ENGINE_EXTRACTED))

# a database older than a stage before it is left over from an earlier run and is not judged, and the final
# database comes after every numbered stage
own_current = for database in $(1) $(2); do test -e $$database || { echo "FAIL no $$database"; exit 1; }; done; \
	judged=$$(basename $(1)); judged=$${judged%%_*}; case $$judged in [0-9]) ;; *) judged=99 ;; esac; \
	for earlier in $(wildcard $(dir $(1))[0-9]_*.odb); do \
	  stage=$$(basename $$earlier); stage=$${stage%%_*}; \
	  if [ $$stage -lt $$judged ] && [ $$earlier -nt $(1) ]; then echo "FAIL $(1) is older than $$earlier"; exit 1; fi; \
	done

# simulation models: the kit's cells under every flavour's name, and the memories' models of the testbench
OWN_CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
OWN_MEMORY_MODELS = $(sort $(wildcard tb/macros/*.v))

# the four-state simulator's command line, with its thread counts, comes from the tools make include
OWN_SIM_RUN ?=
own_need_simulator = if [ -z "$(OWN_SIM_RUN)" ]; then echo "FAIL OWN_SIM_RUN is not set"; exit 1; fi

OWN_CORNERS = --corner SS $(LIBS_SS) $(MACRO_LIBS) --corner FF $(LIBS_FF) $(MACRO_LIBS) --corner TT $(LIBS_TT) $(MACRO_LIBS)
OWN_TOP_MODES = --mode func constraints/btree_top_func.sdc --mode shift constraints/btree_top_shift.sdc \
	--mode capture constraints/btree_top_capture.sdc

OWN_CHECKS = own-cells-engine own-cells-top own-scan-engine own-scan-top own-reset-engine own-reset-top \
	own-layout-engine own-layout-top own-flat-timing own-flat-timing-signoff own-input-floor

.PHONY: own-checks test-own-checks own-engine-parasitics own-top-current $(OWN_CHECKS)
own-checks test-own-checks own-engine-parasitics own-top-current $(OWN_CHECKS): THREADS = $(OWN_THREADS)

# every check runs, and the target fails if one of them did
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

# the partition's parasitics, extracted as the flow does where it writes none, again whenever the database is newer
own-engine-parasitics:
	@$(call own_current,$(OWN_ENGINE_DB),$(OWN_ENGINE_NETLIST))
	@if [ "$(OWN_ENGINE_SPEF)" != "$(OWN_ENGINE_EXTRACTED)" ]; then \
	  test ! $(OWN_ENGINE_SPEF) -ot $(OWN_ENGINE_DB) || { echo "FAIL $(OWN_ENGINE_SPEF) is older than $(OWN_ENGINE_DB)"; exit 1; }; \
	elif [ ! $(OWN_ENGINE_SPEF) -nt $(OWN_ENGINE_DB) ]; then \
	  echo "extracting $(OWN_ENGINE_DB)"; mkdir -p $(dir $(OWN_ENGINE_SPEF)); \
	  CHECK_DB=$(OWN_ENGINE_DB) CHECK_RULES=$(PLATFORM_DIR)/rcx_patterns.rules CHECK_SPEF_OUT=$(OWN_ENGINE_SPEF) \
	  $(PNR_RUN) scripts/extract_parasitics.tcl > $(OWN_ENGINE_SPEF).log 2>&1 \
	  || { rm -f $(OWN_ENGINE_SPEF); tail -5 $(OWN_ENGINE_SPEF).log; exit 1; }; \
	fi

own-top-current:
	@$(call own_current,$(OWN_TOP_DB),$(OWN_TOP_NETLIST) $(OWN_TOP_SPEF))

# removed-cell instances and the SLVT share at every stage, from the synthesized netlist to the final database
OWN_ENGINE_STAGES = 1_synth.v 6_place.def 7_cts.def 8_route.def 9_eco.def final.def
OWN_TOP_STAGES = 1_synth.v 6_place.def 7_cts.def 8_route.def 8_balance.def 9_eco.def
own_cells = failed=0; for file in $(1); do \
	  test -s $$file || { echo "FAIL no $$file"; failed=1; continue; }; \
	  python3 scripts/cell_audit.py --cells $(CELL_DIR) $(2) $$file || failed=1; \
	done; exit $$failed

own-cells-engine:
	@$(call own_cells,$(addprefix $(OWN_ENGINE_BUILD)/,$(OWN_ENGINE_STAGES)),)

own-cells-top:
	@$(call own_cells,$(addprefix $(OWN_TOP_BUILD)/,$(OWN_TOP_STAGES)),--macros btree_engine)

# scan shift through every chain
own-scan-engine:
	@$(own_need_simulator)
	@$(call own_current,$(OWN_ENGINE_DB),$(OWN_ENGINE_NETLIST))
	@mkdir -p $(OWN_DIR)/scan_engine
	@python3 scripts/sim_cells.py --models $(OWN_CELL_MODELS) --out $(OWN_DIR)/scan_engine/cells.v $(OWN_ENGINE_NETLIST)
	@python3 scripts/scan_shift.py --engine $(OWN_ENGINE_NETLIST) --models $(OWN_DIR)/scan_engine/cells.v \
		$(OWN_MEMORY_MODELS) --simulator "$(OWN_SIM_RUN)" --work $(OWN_DIR)/scan_engine

own-scan-top: own-top-current
	@$(own_need_simulator)
	@$(call own_current,$(OWN_ENGINE_DB),$(OWN_ENGINE_NETLIST))
	@mkdir -p $(OWN_DIR)/scan_top
	@python3 scripts/sim_cells.py --models $(OWN_CELL_MODELS) --out $(OWN_DIR)/scan_top/cells.v \
		$(OWN_ENGINE_NETLIST) $(OWN_TOP_NETLIST)
	@python3 scripts/scan_shift.py --engine $(OWN_ENGINE_NETLIST) --top $(OWN_TOP_NETLIST) \
		--models $(OWN_DIR)/scan_top/cells.v $(OWN_MEMORY_MODELS) --simulator "$(OWN_SIM_RUN)" --work $(OWN_DIR)/scan_top

# control outputs known after each reset at its minimum length, from an unknown start
own-reset-engine:
	@$(own_need_simulator)
	@$(call own_current,$(OWN_ENGINE_DB),$(OWN_ENGINE_NETLIST))
	@mkdir -p $(OWN_DIR)/reset_engine
	@python3 scripts/sim_cells.py --models $(OWN_CELL_MODELS) --out $(OWN_DIR)/reset_engine/cells.v $(OWN_ENGINE_NETLIST)
	@python3 scripts/reset_x.py --engine $(OWN_ENGINE_NETLIST) --models $(OWN_DIR)/reset_engine/cells.v \
		$(OWN_MEMORY_MODELS) --simulator "$(OWN_SIM_RUN)" --work $(OWN_DIR)/reset_engine

own-reset-top: own-top-current
	@$(own_need_simulator)
	@$(call own_current,$(OWN_ENGINE_DB),$(OWN_ENGINE_NETLIST))
	@mkdir -p $(OWN_DIR)/reset_top
	@python3 scripts/sim_cells.py --models $(OWN_CELL_MODELS) --out $(OWN_DIR)/reset_top/cells.v \
		$(OWN_ENGINE_NETLIST) $(OWN_TOP_NETLIST)
	@python3 scripts/reset_x.py --engine $(OWN_ENGINE_NETLIST) --top $(OWN_TOP_NETLIST) \
		--models $(OWN_DIR)/reset_top/cells.v $(OWN_MEMORY_MODELS) --simulator "$(OWN_SIM_RUN)" --work $(OWN_DIR)/reset_top

# clock skew and insertion at the slow corner, and the partition's utilization
own-layout-engine: own-engine-parasitics
	@python3 scripts/layout_targets.py --runner "$(PNR_RUN)" --engine-netlist $(OWN_ENGINE_NETLIST) \
		--engine-spef $(OWN_ENGINE_SPEF) --libs $(LIBS_SS) $(MACRO_LIBS) --sdc $(ENGINE_SDC_FUNC) \
		--all-sdc $(wildcard constraints/btree_engine_*.sdc) --placed-def $(OWN_ENGINE_PLACED) \
		--lefs $(CELL_LEFS) $(MACRO_LEFS) --work $(OWN_DIR)/layout_engine

own-layout-top: own-engine-parasitics own-top-current
	@python3 scripts/layout_targets.py --runner "$(PNR_RUN)" --engine-netlist $(OWN_ENGINE_NETLIST) \
		--engine-spef $(OWN_ENGINE_SPEF) --top-netlist $(OWN_TOP_NETLIST) --top-spef $(OWN_TOP_SPEF) \
		--instances $(OWN_ENGINES) --libs $(LIBS_SS) $(MACRO_LIBS) --sdc constraints/btree_top_func.sdc \
		--all-sdc $(wildcard constraints/btree_top_*.sdc) --work $(OWN_DIR)/layout_top

# the top flat with its partitions, every mode at every corner
own-flat-timing: own-engine-parasitics own-top-current
	@python3 scripts/flat_timing.py --runner "$(PNR_RUN)" --engine-netlist $(OWN_ENGINE_NETLIST) \
		--engine-spef $(OWN_ENGINE_SPEF) --top-netlist $(OWN_TOP_NETLIST) --top-spef $(OWN_TOP_SPEF) \
		--instances $(OWN_ENGINES) $(OWN_CORNERS) $(OWN_TOP_MODES) --work $(OWN_DIR)/flat

# flat timing once more on the extraction that each level's sign-off wrote, which reads the long nets of the top's
# clock trees later against the partitions than the flow's extraction does (runs/top_closure.rst, release 1.2).
# Sign-off extracts each level once and writes the same file for every corner. The check needs both levels'
# sign-off first, and fails without their files or where one is older than the database that it describes
OWN_SIGNOFF_DIR ?= build/signoff
OWN_ENGINE_SIGNOFF_SPEF ?= $(OWN_SIGNOFF_DIR)/$(ENGINE)/parasitics/SS.spef
OWN_TOP_SIGNOFF_SPEF ?= $(OWN_SIGNOFF_DIR)/btree_top/parasitics/SS.spef
own-flat-timing-signoff: own-top-current
	@for pair in "$(OWN_ENGINE_SIGNOFF_SPEF) $(OWN_ENGINE_DB)" "$(OWN_TOP_SIGNOFF_SPEF) $(OWN_TOP_DB)"; do \
	  set -- $$pair; \
	  test -s $$1 || { echo "FAIL no $$1: the level's sign-off writes it"; exit 1; }; \
	  test ! $$1 -ot $$2 || { echo "FAIL $$1 is older than $$2"; exit 1; }; \
	done
	@python3 scripts/flat_timing.py --runner "$(PNR_RUN)" --engine-netlist $(OWN_ENGINE_NETLIST) \
		--engine-spef $(OWN_ENGINE_SIGNOFF_SPEF) --top-netlist $(OWN_TOP_NETLIST) --top-spef $(OWN_TOP_SIGNOFF_SPEF) \
		--instances $(OWN_ENGINES) $(OWN_CORNERS) $(OWN_TOP_MODES) --work $(OWN_DIR)/flat_signoff

# the partitions' minimum input delays against the earliest data that the top gives them, flat at the fast corner
# on both levels' sign-off parasitics, in every mode of the top with the partition constraints that it reads
OWN_ENGINE_SIGNOFF_SPEF_FF ?= $(OWN_SIGNOFF_DIR)/$(ENGINE)/parasitics/FF.spef
OWN_TOP_SIGNOFF_SPEF_FF ?= $(OWN_SIGNOFF_DIR)/btree_top/parasitics/FF.spef
own-input-floor: own-top-current
	@for pair in "$(OWN_ENGINE_SIGNOFF_SPEF_FF) $(OWN_ENGINE_DB)" "$(OWN_TOP_SIGNOFF_SPEF_FF) $(OWN_TOP_DB)"; do \
	  set -- $$pair; \
	  test -s $$1 || { echo "FAIL no $$1: the level's sign-off writes it"; exit 1; }; \
	  test ! $$1 -ot $$2 || { echo "FAIL $$1 is older than $$2"; exit 1; }; \
	done
	@python3 scripts/input_floor.py --runner "$(PNR_RUN)" --engine-netlist $(OWN_ENGINE_NETLIST) \
		--engine-spef $(OWN_ENGINE_SIGNOFF_SPEF_FF) --top-netlist $(OWN_TOP_NETLIST) --top-spef $(OWN_TOP_SIGNOFF_SPEF_FF) \
		--instances $(OWN_ENGINES) --libs $(LIBS_FF) $(MACRO_LIBS) \
		--mode func constraints/btree_top_func.sdc $(ENGINE_SDC_FUNC) \
		--mode capture constraints/btree_top_capture.sdc $(ENGINE_SDC_FUNC) \
		--mode shift constraints/btree_top_shift.sdc constraints/btree_engine_shift.sdc --work $(OWN_DIR)/input_floor

# each check seen to fail on a bad input of its own
test-own-checks:
	@$(own_need_simulator)
	@mkdir -p $(OWN_DIR)/test
	@python3 scripts/sim_cells.py --models $(OWN_CELL_MODELS) --out $(OWN_DIR)/test/cells.v \
		tests/cases/scan_gated_engine.v tests/cases/reset_x_engine.v > /dev/null
	@$(call expect_fail,python3 scripts/scan_shift.py --engine tests/cases/scan_gated_engine.v \
		--models $(OWN_DIR)/test/cells.v --simulator "$(OWN_SIM_RUN)" --work $(OWN_DIR)/test/scan,FAIL chain 2: 201 bits wrong)
	@$(call expect_fail,python3 scripts/reset_x.py --engine tests/cases/reset_x_engine.v \
		--models $(OWN_DIR)/test/cells.v --simulator "$(OWN_SIM_RUN)" --work $(OWN_DIR)/test/reset,FAIL evt_hit unknown)
	@$(call expect_fail,python3 scripts/layout_targets.py --runner "$(PNR_RUN)" \
		--engine-netlist tests/cases/skewed_engine.v --engine-spef tests/cases/skewed_engine.spef \
		--libs $(LIBS_SS) --sdc tests/cases/skewed_engine.sdc --all-sdc tests/cases/skewed_engine.sdc \
		--placed-def tests/cases/floorplan_bad.def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
		--work $(OWN_DIR)/test/layout,FAIL skew 100.9 ps over 50 ps)
	@$(call expect_fail,python3 scripts/layout_targets.py --runner "$(PNR_RUN)" \
		--engine-netlist tests/cases/skewed_engine.v --engine-spef tests/cases/skewed_engine.spef \
		--libs $(LIBS_SS) --sdc tests/cases/skewed_engine.sdc --all-sdc tests/cases/skewed_engine.sdc \
		--placed-def tests/cases/floorplan_bad.def --lefs $(CELL_LEFS) $(MACRO_LEFS) \
		--work $(OWN_DIR)/test/layout,FAIL utilization 38.1% outside 50 to 52%)
	@$(call expect_fail,python3 scripts/layout_targets.py --runner "$(PNR_RUN)" \
		--engine-netlist tests/cases/skewed_engine.v --engine-spef tests/cases/skewed_engine.spef \
		--libs $(LIBS_SS) --sdc tests/cases/clock_slew_limit.sdc --all-sdc tests/cases/clock_slew_limit.sdc \
		--work $(OWN_DIR)/test/layout,FAIL a clock slew limit stands in tests/cases/clock_slew_limit.sdc)
	@$(call expect_fail,python3 scripts/flat_timing.py --runner "$(PNR_RUN)" \
		--engine-netlist tests/cases/skewed_engine.v --engine-spef tests/cases/skewed_engine.spef \
		--top-netlist tests/cases/skewed_top.v --top-spef tests/cases/skewed_top.spef --instances u_engine0 \
		--corner SS $(LIBS_SS) --mode func tests/cases/skewed_top.sdc --work $(OWN_DIR)/test/flat,FAIL func SS hold WNS -20.0 ps)
	@$(call expect_fail,python3 scripts/input_floor.py --runner "$(PNR_RUN)" \
		--engine-netlist tests/cases/skewed_engine.v --engine-spef tests/cases/skewed_engine.spef \
		--top-netlist tests/cases/skewed_top.v --top-spef tests/cases/skewed_top.spef --instances u_engine0 \
		--libs $(LIBS_FF) --mode func tests/cases/skewed_top.sdc tests/cases/input_floor_engine.sdc \
		--work $(OWN_DIR)/test/input_floor,FAIL func data: u_engine0/d_in comes)
