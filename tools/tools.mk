# Commands of the synthesis, layout, simulation and equivalence tools

SYNTH_THREADS ?= 8
PNR_THREADS ?= 8

# $(call synthesize,LEVEL,OUT_DIR,NOTCHES)
synthesize = SYNTH_THREADS=$(SYNTH_THREADS) gatesyn --run-record $(2)/synth.run.json \
	tools/synth.tcl $(1) $(2) $(3) > $(2)/synth.log 2>&1 \
	|| { tail -n 30 $(2)/synth.log; exit 1; }

# $(call lint,TOP,SOURCES)
lint = gatesyn lint --top $(1) --rules chip --empty-blackboxes --ours tools/lint_cells.sv \
	$(foreach model,$(wildcard rtl/macros/*.sv),--ours $(model)) $(2)

# $(call place_route,LEVEL,OUT_DIR,STAGE_SCRIPT,LOG)
place_route = LEVEL=$(1) RESULTS=$(2) STAGE_SCRIPT=$(3) NOTCHES=$(NOTCHES) \
	laypnr -exit -no_splash -threads $(PNR_THREADS) -log $(4) tools/stage.tcl \
	> /dev/null || { tail -n 30 $(4); exit 1; }

# Command lines that the project's checks read
# Netlists run with the kit's cell models and no timing annotation, the RTL in four states.
NETLIST_SIM = poppy sim --threads 2 --build-threads 2 -nospecify
FOUR_STATE_SIM = poppy sim --threads 1
FLAT_TIMER = laypnr -exit -no_splash -threads 2
export NETLIST_SIM FOUR_STATE_SIM FLAT_TIMER

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3) --threads 2

# $(call prove,LEVEL,NETLIST,WORK_DIR)
prove = tools/prove.sh $(1) $(2) $(3)
