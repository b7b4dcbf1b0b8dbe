# command lines of synthesis, place and route, simulation and equivalence

GATESYN ?= gatesyn
LAYPNR ?= laypnr
POPPY ?= poppy
EQCHECK ?= eqcheck

TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null; $(LAYPNR) --version 2>/dev/null; $(EQCHECK) --version 2>/dev/null)

# synthesis: tools/synth.tcl reads its settings from SYNTH_* in the environment
synth_run = $(GATESYN) --run-record $(1)/synth.run.json tools/synth.tcl

# place and route: one session a stage, the stage script as the command file
PNR_RUN = $(LAYPNR) -threads $(THREADS) -no_splash -exit
PNR_LOG = -log

# hooks of the router's own, sourced by the layout scripts through FLOW_HOOKS
FLOW_HOOKS = tools/laypnr_hooks.tcl

# the timer alone, for the read-back of the timing views
STA_RUN = sta -threads $(THREADS) -no_splash -exit

# warnings that the read-back of a view accepts: the router names the pins of a timing view that have no timing
# group, which both levels' views hold on outputs tied to a constant
VIEWS_ACCEPTED = ^\[WARNING STA-9716\] .* has no timing group, so no path passes it\.

# equivalence: a word-level reference of the RTL, a job folder, and the proof
# $(call eq_reference,TOP,PARAMETERS,LIBERTY,REMOVED_PORTS,OUT,SOURCES)
eq_reference = $(GATESYN) ref --top $(1) $(addprefix -G ,$(2)) $(addprefix --lib ,$(3)) \
	$(addprefix --remove-port ,$(4)) --findings $(5).found -o $(5) $(6)
# $(call eq_job,FOLDER,REFERENCE,NETLIST,STAGES,SCAN,LIBERTY)
eq_job = EQ_THREADS=$(THREADS) tools/eqcheck_job.sh $(1) $(2) $(3) $(4) $(5) $(6)
# $(call eq_run,FOLDER): only exit 0 is a proof
eq_run = cd $$(realpath $(1)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; tail -5 eqcheck.out; exit $$status

# simulation
SIM_RUN = $(POPPY) sim

# the bench in the simulator, with a random two-state start where asked
BENCH_SIM_RUN := $(POPPY) sim --threads 1 --build-threads 2 --cache build/bench/sim/cache --seed 7
BENCH_SIM_RANDOM_START := --two-state=random:11 --two-state-module btree_top

# the simulator for the own checks of netlists
OWN_SIM_RUN = $(POPPY) sim --threads 2 --build-threads 2
