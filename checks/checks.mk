# Project checks of the targets that the sign-off command does not measure

# Inputs, by default the final layout of each level
CHECK_STAGE ?= finish
CHECK_WORK ?= $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff
FLAT_TIMER ?= sta -no_init -no_splash -exit
KIT_LIBS ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_netlist = $(BUILD)/$(1)/$(CHECK_STAGE).v
check_def = $(BUILD)/$(1)/$(CHECK_STAGE).def
tile_abstract = $(BUILD)/nbic_tile/views/nbic_tile.lef
sram_models = $(sort $(wildcard rtl/macros/*.sv))

# The simulator's command line for netlists and kit cell models, from the tool setup
export NETLIST_SIM

# Targets
SLVT_MAX_PCT := 28
HOLD_BUFFER_MAX_PCT := 7
TILE_UTIL_PCT := 68
# The tile side moves in 1.08 um steps, about 1.4 points of utilization at a 105 um tile, and the cells
# still grow by a few percent in the tree and route repairs after the side is fixed. We accept 2 points
# either way, a step of the side plus that growth.
TILE_UTIL_TOLERANCE := 2
CHANNEL_MAX_UM := 12
INSERTION_MAX_PS := 650
SKEW_MAX_PS := 120
CHAIN_BALANCE_PCT := 5

.PHONY: checks check-slvt check-holdbuf check-util check-channels check-flat check-scan check-bist check-xprop \
	check-capture check-views check-flat-cut check-spares check-spares-bad spares-list

checks: check-slvt check-holdbuf check-util check-channels check-flat check-scan check-bist check-xprop \
	check-capture check-flat-cut check-spares check-spares-bad

check-slvt:
	@$(PYTHON) checks/vt_share.py --limit $(SLVT_MAX_PCT) \
		nbic_tile=$(call check_netlist,nbic_tile) nbic_top=$(call check_netlist,nbic_top)

check-holdbuf:
	@$(PYTHON) checks/hold_buffers.py --limit $(HOLD_BUFFER_MAX_PCT) \
		--block nbic_tile --lef $(tile_abstract) \
		nbic_tile=$(call check_def,nbic_tile) nbic_top=$(call check_def,nbic_top)

check-util:
	@$(PYTHON) checks/utilization.py --target $(TILE_UTIL_PCT) --tolerance $(TILE_UTIL_TOLERANCE) \
		$(call check_def,nbic_tile)

check-channels:
	@$(PYTHON) checks/channels.py --tiles 8 --limit $(CHANNEL_MAX_UM) \
		$(call check_def,nbic_top) $(call check_def,nbic_tile)

# Flat timing reads the netlists and parasitics of the sign-off runs of both levels, in every mode.
FLAT_MODES := func capture shift mbist tap
FLAT_JOBS ?= 5
flat_run = $(PYTHON) checks/flat_timing.py --timer "$(FLAT_TIMER)" --lib-dir $(KIT_LIBS) \
	--corners SS FF --tiles 8 --insertion $(INSERTION_MAX_PS) --skew $(SKEW_MAX_PS) --jobs $(FLAT_JOBS) \
	--top-spef '$(SIGNOFF_OUT)/nbic_top/parasitics/{corner}.spef' \
	--tile-spef '$(SIGNOFF_OUT)/nbic_tile/parasitics/{corner}.spef' \
	$(SIGNOFF_OUT)/nbic_top/layout/final.v $(SIGNOFF_OUT)/nbic_tile/layout/final.v

check-flat:
	@$(flat_run) --modes $(FLAT_MODES) --sdc 'constraints/nbic_top_{mode}.sdc' --work $(CHECK_WORK)/flat

# A bad input: the shift constraints with the shift period cut from 10 ns to 200 ps must fail on setup.
flat_cut := $(CHECK_WORK)/flat_cut
check-flat-cut:
	@mkdir -p $(flat_cut)
	@sed 's/"shift" ? 10000 : 741/"shift" ? 200 : 741/' constraints/nbic_top.sdc > $(flat_cut)/nbic_top.sdc
	@grep -q '"shift" ? 200 : 741' $(flat_cut)/nbic_top.sdc || { echo 'CHECK flat-bad FAIL: the period was not cut'; exit 1; }
	@sed 's|constraints/nbic_top.sdc|$(flat_cut)/nbic_top.sdc|' constraints/nbic_top_shift.sdc > $(flat_cut)/nbic_top_shift.sdc
	@$(flat_run) --modes shift --sdc '$(flat_cut)/nbic_top_{mode}.sdc' --work $(flat_cut) --must-fail 'shift SS setup'

# The TAP's flops and the reset synchronizers run the test and stay off the chains.
check-scan:
	@$(PYTHON) checks/scan_chains.py --balance $(CHAIN_BALANCE_PCT) \
		--tile-chains 4 --top-chains 36 --own-chains 4 \
		--exempt '^u_tap\.|reset_sync\.(first|second)_stage' \
		--work $(CHECK_WORK)/scan --bench checks/scan_tb.sv \
		$(foreach model,$(sram_models),--model $(model)) \
		$(call check_netlist,nbic_tile) $(call check_netlist,nbic_top)

check-bist:
	@$(PYTHON) checks/simulate.py --name bist --top nbic_bist_tb --label $(CHECK_STAGE) \
		--work $(CHECK_WORK)/bist \
		$(call check_netlist,nbic_tile) $(call check_netlist,nbic_top) $(sram_models) \
		tb/nbic_jtag_driver.sv checks/bist_tb.sv

# The bench keeps the tester protocol that the AHB multicycle in capture rests on. Each bad-input run must
# fail on the protocol checker's own message, so that the checker is seen to fail every time.
capture_sources = $(call check_netlist,nbic_tile) $(call check_netlist,nbic_top) $(sram_models) \
	checks/capture_protocol.sv checks/capture_tb.sv
capture_run = $(PYTHON) checks/simulate.py --top nbic_capture_tb --label $(CHECK_STAGE) \
	--work $(CHECK_WORK)/capture

check-capture:
	@$(capture_run) --name capture $(capture_sources)
	@$(capture_run) --name capture_early_change --must-fail 'AHB inputs changed' \
		$(capture_sources) +early_change
	@$(capture_run) --name capture_early_strobe --must-fail 'AHB outputs strobed' \
		$(capture_sources) +early_strobe

# Spare groups for metal-only changes, at both levels
SPARE_REACH_UM := 20
spares_run = $(PYTHON) checks/spares.py --reach $(SPARE_REACH_UM) \
	--clock-ports nbic_tile=core_clk \
	--clock-ports nbic_top=core_clk,ahb_clk,tck,u_fabric_clock_mux.u_clock_ao
spare_levels = nbic_tile=$(call check_def,nbic_tile) nbic_top=$(call check_def,nbic_top)

check-spares:
	@$(spares_run) $(spare_levels)

spares-list:
	@$(spares_run) --list runs $(spare_levels)

# Cost of the spares at the sign-off workload (TT, 0.7 V, the 741 ps core period)
spare-cost:
	@$(PYTHON) checks/spare_cost.py --lib $(KIT_LIBS)/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib --voltage 0.7 \
		--period-ns 0.741 $(foreach level,$(LEVELS),$(level)=$(call check_def,$(level)),$(SIGNOFF_OUT)/$(level)/power/instances.tsv)
.PHONY: spare-cost

# Bad inputs from the tile: the group whose loss strands a cell farthest is removed and must fail on
# reach, and one spare input taken off its tie net must fail as untied.
spares_bad := $(CHECK_WORK)/spares_bad
check-spares-bad:
	@mkdir -p $(spares_bad)
	@$(PYTHON) checks/spares_bad.py --reach $(SPARE_REACH_UM) $(call check_def,nbic_tile) $(spares_bad)
	@$(spares_run) --must-fail 'cells beyond $(SPARE_REACH_UM) um' nbic_tile=$(spares_bad)/no_group.def
	@$(spares_run) --must-fail 'spare inputs off a tie net' nbic_tile=$(spares_bad)/untied.def

check-xprop:
	@$(PYTHON) checks/xprop.py --work $(CHECK_WORK)/xprop \
		--rtl $(rtl.nbic_top) $(sram_models) \
		--netlist $(BUILD)/nbic_tile/synth.v $(BUILD)/nbic_top/synth.v $(sram_models) \
		--bench tb/nbic_ahb_master.sv tb/nbic_jtag_driver.sv checks/xprop_tb.sv

# Further draws of sign-off's DRC windows at both levels, and the windows and markers of each
DRC_SEEDS ?= 1 2 3 4
DRC_JOBS ?= 6
.PHONY: drc-seeds
drc-seeds:
	@mkdir -p $(CHECK_WORK)/drc; status=0; \
	for level in $(LEVELS); do for seed in $(DRC_SEEDS); do \
		signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_JOBS) --out $(CHECK_WORK)/drc/$$level-$$seed \
			> $(CHECK_WORK)/drc/$$level-$$seed.log 2>&1 || status=1; \
	done; done; \
	$(PYTHON) checks/drc_windows.py $(foreach level,$(LEVELS),$(foreach seed,$(DRC_SEEDS),$(CHECK_WORK)/drc/$(level)-$(seed))) \
		|| status=1; \
	exit $$status

# Hand-off views read back: abstracts against the GDS labels, every model and plain SDC in the timer,
# and the top's model against sign-off's worst port slacks of its main mode, by port group. The model is
# written from sign-off's parasitics, and on the tenth runs' layouts every group came within 10 ps of
# sign-off, JTAG included, so one tolerance of 15 ps (2% of the core period) holds for all. Sign-off
# records one path an endpoint, so an input whose worst path ends where another start is worse has no
# figure of its own: such a group passes only where the flat top, timed with the same parasitics,
# agrees with the model and names that endpoint.
VIEWS_TOLERANCE_PS := 15
VIEWS_WIDER :=
# The resets are bounded by set_max_delay with no clock latency, which no clock arc of a model describes.
VIEWS_SKIP_PORTS := core_rst_n|ahb_rst_n|trst_n
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),$(PYTHON))
check_views = $(VIEWS_PYTHON) checks/views.py --views $(or $(VIEWS_DIR),$(BUILD)/views) \
	--timer "$(FLAT_TIMER)" --platform $(FLOW_HOME)/platforms/asap7 --tile nbic_tile --top nbic_top \
	--signoff-timing '$(SIGNOFF_OUT)/nbic_top/timing/{mode}/{corner}/sta.tsv' --corners SS FF \
	--skip-ports '$(VIEWS_SKIP_PORTS)' --tolerance $(VIEWS_TOLERANCE_PS) --wider $(VIEWS_WIDER) --work $(CHECK_WORK)/views

check-views:
	@$(check_views)
