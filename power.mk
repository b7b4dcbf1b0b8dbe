# the databases are read as they stand, and no stage of either flow is run from here

POWER_DIR ?= build/power
POWER_THREADS = 2
POWER_ENGINE_BUILD ?= build/btree_engine
POWER_TOP_BUILD ?= build/btree_top
POWER_TOP_STAGE ?= 9_eco
POWER_IR_ENGINE ?= build/signoff/btree_engine
POWER_IR_TOP ?= build/signoff/btree_top
POWER_IR_BUDGET = 3
POWER_CORNERS = TT SS
POWER_SIM_RUN ?= $(OWN_SIM_RUN)
POWER_RUN = python3 scripts/power_report.py

POWER_ENGINE_NETLIST = $(POWER_ENGINE_BUILD)/final.v
POWER_TOP_NETLIST = $(POWER_TOP_BUILD)/$(POWER_TOP_STAGE).v
POWER_ENGINES = $(foreach index,0 1 2 3 4 5 6 7,u_engine$(index))
POWER_BENCH = $(sort $(wildcard tb/macros/*.v)) model/btree_model.sv tb/btree_tb.sv
POWER_WORKLOAD = $(call bench_args,workload) $(BENCH_PERIOD)

POWER_TARGETS = power power-activity-engine power-activity-top power-engine power-top power-tables power-test
.PHONY: $(POWER_TARGETS)
$(POWER_TARGETS): THREADS = $(POWER_THREADS)

# one step at a time within the thread count, and a dump made again only when its netlist is newer
power:
	@test $(POWER_DIR)/engine/activity.vcd -nt $(POWER_ENGINE_NETLIST) \
		|| $(MAKE) --no-print-directory power-activity-engine
	@test $(POWER_DIR)/top/activity.vcd -nt $(POWER_TOP_NETLIST) \
		|| $(MAKE) --no-print-directory power-activity-top
	@$(MAKE) --no-print-directory power-engine
	@$(MAKE) --no-print-directory power-top
	@$(MAKE) --no-print-directory power-tables

# the partition's netlist in every engine of the RTL top, the first engine dumped
power-activity-engine:
	@mkdir -p $(POWER_DIR)/engine
	@python3 scripts/sim_cells.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(POWER_DIR)/engine/cells.v \
		$(POWER_ENGINE_NETLIST) $(TOP_RTL)
	@$(POWER_RUN) activity --simulator "$(POWER_SIM_RUN)" --scope dut.u_engine0 --probe req_valid \
		--run "$(POWER_WORKLOAD)" --vcd $(POWER_DIR)/engine/activity.vcd --work $(POWER_DIR)/engine \
		$(TOP_RTL) $(POWER_ENGINE_NETLIST) $(POWER_DIR)/engine/cells.v $(POWER_BENCH)

# the routed top with the partition's netlist in its eight instances, dumped whole
power-activity-top:
	@mkdir -p $(POWER_DIR)/top
	@python3 scripts/sim_cells.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(POWER_DIR)/top/cells.v \
		$(POWER_ENGINE_NETLIST) $(POWER_TOP_NETLIST)
	@$(POWER_RUN) activity --simulator "$(POWER_SIM_RUN)" --scope dut --probe rdma_req_valid \
		--run "$(POWER_WORKLOAD)" --vcd $(POWER_DIR)/top/activity.vcd --work $(POWER_DIR)/top \
		$(POWER_TOP_NETLIST) $(POWER_ENGINE_NETLIST) $(POWER_DIR)/top/cells.v $(POWER_BENCH)

# one session a corner, in which the memories' typical view stands for every corner
power-engine:
	@$(foreach corner,$(POWER_CORNERS),$(POWER_RUN) analyze --runner "$(PNR_RUN)" --level btree_engine \
		--corner $(corner) --libs $(LIBS_$(corner)) $(MACRO_LIBS) --db $(POWER_ENGINE_BUILD)/final.odb \
		--spef $(POWER_ENGINE_BUILD)/final.spef --sdc $(ENGINE_SDC_FUNC) --window $(POWER_DIR)/engine/window.json \
		--out $(POWER_DIR)/engine/$(corner).json &&) true

# the top flat with its partitions, each instance with the partition's parasitics
power-top:
	@$(foreach corner,$(POWER_CORNERS),$(POWER_RUN) analyze --runner "$(PNR_RUN)" --level btree_top \
		--corner $(corner) --libs $(LIBS_$(corner)) $(MACRO_LIBS) \
		--netlists $(POWER_ENGINE_NETLIST) $(POWER_TOP_NETLIST) --design btree_top \
		--spef $(POWER_TOP_BUILD)/$(POWER_TOP_STAGE).spef \
		$(foreach engine,$(POWER_ENGINES),$(POWER_ENGINE_BUILD)/final.spef=$(engine)) \
		--sdc $(TOP_SDC_FUNC) --window $(POWER_DIR)/top/window.json --partitions $(POWER_ENGINES) \
		--out $(POWER_DIR)/top/$(corner).json &&) true

power-tables:
	@$(POWER_RUN) tables \
		--results $(foreach level,engine top,$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(level)/$(corner).json)) \
		--ir-engine $(POWER_IR_ENGINE) --ir-top $(POWER_IR_TOP) --budget $(POWER_IR_BUDGET) --out $(POWER_DIR)/power.rst

# each reading seen to fail on a bad input of its own
power-test:
	@$(call expect_fail,$(POWER_RUN) activity --simulator true --scope dut --probe rdma_req_valid \
		--run "$(POWER_WORKLOAD)" --vcd $(POWER_DIR)/test/activity.vcd --work $(POWER_DIR)/test \
		tb/btree_tb.sv,FAIL power activity: the run)
	@$(call expect_fail,$(POWER_RUN) tables --ir-engine tests/cases/power_ir_vdd_only --ir-top $(POWER_IR_TOP) \
		--budget $(POWER_IR_BUDGET) --out $(POWER_DIR)/test/power.rst,FAIL power tables: no drop/VSS)
