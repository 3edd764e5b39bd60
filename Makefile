# Narrowband interference canceller from RTL to sign-off and hand-off views

# Notch sections per tile, by default the RTL's own value, which the top's instances take
NOTCHES ?= $(shell sed -n 's/^ *parameter int NOTCHES = \([0-9]*\).*/\1/p' rtl/tile/nbic_tile.sv)
BUILD ?= build
PYTHON ?= python3
LEVELS := nbic_tile nbic_top

include tools/tools.mk

.DELETE_ON_ERROR:
.NOTINTERMEDIATE:
.PHONY: all test ci lint bench unit check-mutants check-enable-mutants check-enable-mutants-bad synth flow early floorplan-check prove signoff views clean FORCE
.PHONY: $(foreach level,tile top,synth-$(level) flow-$(level) early-$(level) prove-$(level) bench-$(level))

all: flow

# Sources and settings of each level
common_rtl := $(sort $(wildcard rtl/common/*.sv))
tile_rtl := $(sort $(wildcard rtl/tile/*.sv))
top_rtl := $(sort $(wildcard rtl/top/*.sv))
rtl.nbic_tile := $(common_rtl) $(tile_rtl)
rtl.nbic_top := $(common_rtl) $(tile_rtl) $(top_rtl)
sdc.nbic_tile := $(sort $(wildcard constraints/nbic_tile*.sdc))
sdc.nbic_top := $(sort $(wildcard constraints/nbic_top*.sdc))
words.nbic_tile := NOTCHES=$(NOTCHES)
words.nbic_top :=
flow.nbic_tile := flow/tile
flow.nbic_top := flow/top
short.nbic_tile := tile
short.nbic_top := top

# Layout stages in flow order
# A level runs the stages whose scripts exist, so the flow goes as far as flow/ reaches.
STAGES := floorplan place cts route eco finish
stages.nbic_tile := $(foreach stage,$(STAGES),$(if $(wildcard flow/tile/$(stage).tcl),$(stage)))
stages.nbic_top := $(foreach stage,$(STAGES),$(if $(wildcard flow/top/$(stage).tcl),$(stage)))
last.nbic_tile := $(or $(lastword $(stages.nbic_tile)),synth)
last.nbic_top := $(or $(lastword $(stages.nbic_top)),synth)
output.synth := v
output = $(BUILD)/$(1)/$(2).$(or $(output.$(2)),def)

# Content stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that hash changes,
# so a stage reruns when the content of its inputs changes, not their dates.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) < /dev/null; echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# Lint
lint:
	$(call lint,nbic_tile,$(rtl.nbic_tile))
	$(call lint,nbic_top,$(rtl.nbic_top))

# Synthesis
$(BUILD)/%/synth.stamp: FORCE
	$(call stamp,$(rtl.$*) $(sdc.$*) tools/synth.tcl tools/tools.mk,$(words.$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	$(call synthesize,$*,$(BUILD)/$*,$(NOTCHES))

synth-tile: $(BUILD)/nbic_tile/synth.v
synth-top: $(BUILD)/nbic_top/synth.v
synth: synth-tile synth-top

# Layout
# The views and pictures are read after the stages, so their scripts stay out of the stamps.
after_stages := %/views.tcl flow/picture.tcl
# The mean clock figures serve the tile's views and the top's stages, not the tile's stages.
stage_scripts.nbic_tile := $(filter-out $(after_stages) flow/clock_mean.tcl,$(sort $(wildcard flow/tile/*.tcl flow/*.tcl))) flow/gds_merge.py flow/spare_cover.py
stage_scripts.nbic_top := $(filter-out $(after_stages),$(sort $(wildcard flow/top/*.tcl flow/*.tcl))) flow/gds_merge.py flow/spare_cover.py

# $(1) level, $(2) stage, $(3) the stage before it
# The top's floorplan reads the tile's views, so their content joins its stamp.
define stage_rules
$(BUILD)/$(1)/$(2).stamp: $(BUILD)/$(1)/$(3).stamp $(stage_views.$(1)-$(2)) FORCE
	$$(call stamp,$$< $$(stage_scripts.$(1)) $$(sdc.$(1)) tools/stage.tcl tools/tools.mk $(stage_views.$(1)-$(2)),$$(words.$(1)))

$(BUILD)/$(1)/$(2).def: $(BUILD)/$(1)/$(2).stamp $(call output,$(1),$(3))
	$$(call place_route,$(1),$(BUILD)/$(1),$(flow.$(1))/$(2).tcl,$(BUILD)/$(1)/$(2).log)

$(2)-$(short.$(1)): $(BUILD)/$(1)/$(2).def
.PHONY: $(2)-$(short.$(1))
endef

# Abstract and timing views of the tile's last stage, which the top is laid out with.
# Each corner is written in a session of its own, since with several loaded every view takes the slow corner's clock arcs.
# They are written again when the content of their scripts and constraints changes, as the stages are,
# or when the layout is written again.
view_dir := $(BUILD)/nbic_tile/views
tile_views := $(view_dir)/nbic_tile.lef $(foreach corner,slow typical fast,$(view_dir)/nbic_tile_$(corner).lib)
# The top's timing ECO reads the tile with the derated views and register clock figures of the slow and fast corners.
tile_flat_views := $(foreach corner,slow fast,$(view_dir)/nbic_tile_$(corner)_flat.lib $(view_dir)/nbic_tile_$(corner)_clock.txt)
tile_view_inputs := flow/tile/views.tcl flow/tile/settings.tcl flow/common.tcl flow/clock_mean.tcl constraints/nbic_tile_view.sdc \
	constraints/nbic_tile.sdc tools/stage.tcl tools/tools.mk
stage_views.nbic_top-floorplan := $(tile_views)
stage_views.nbic_top-eco := $(tile_flat_views)

$(view_dir)/views.stamp: $(call output,nbic_tile,$(last.nbic_tile)) FORCE
	$(call stamp,$(BUILD)/nbic_tile/$(last.nbic_tile).stamp $(tile_view_inputs),)

$(tile_views) $(tile_flat_views) &: $(view_dir)/views.stamp $(call output,nbic_tile,$(last.nbic_tile))
	CORNER=SS $(call place_route,nbic_tile,$(BUILD)/nbic_tile,flow/tile/views.tcl,$(BUILD)/nbic_tile/views_slow.log)
	CORNER=TT $(call place_route,nbic_tile,$(BUILD)/nbic_tile,flow/tile/views.tcl,$(BUILD)/nbic_tile/views_typical.log)
	CORNER=FF $(call place_route,nbic_tile,$(BUILD)/nbic_tile,flow/tile/views.tcl,$(BUILD)/nbic_tile/views_fast.log)

views-tile: $(tile_views)
.PHONY: views-tile

$(foreach level,$(LEVELS),$(eval previous := synth)$(foreach stage,$(stages.$(level)),$(eval $(call stage_rules,$(level),$(stage),$(previous)))$(eval previous := $(stage))))

flow-tile: $(call output,nbic_tile,$(last.nbic_tile))
flow-top: $(call output,nbic_top,$(last.nbic_top))
flow: flow-tile flow-top

# Slack and routing of the last stage of each level, where signoff/pending lists no miss
flow-check: flow
	$(PYTHON) flow/check_flow.py --build $(BUILD) --pending signoff/pending \
		--sources signoff/nbic_top.toml $(BUILD)/nbic_top/reports/power_sources.toml $(LEVELS)
.PHONY: flow-check

# Early sign-off on the latest placed layout, or on the netlist before placement
placed = $(or $(lastword $(foreach stage,$(filter place cts route eco finish,$(stages.$(1))),$(call output,$(1),$(stage)))),$(BUILD)/$(1)/synth.v)

early-tile: $(call placed,nbic_tile)
	signoff run signoff/nbic_tile.toml --early $<
early-top: $(call placed,nbic_top)
	signoff run signoff/nbic_top.toml --early $<
early: early-tile early-top

# Bench at both levels
# Coverage runs at the tile, whose bench reaches every branch.
bench-tile:
	signoff run signoff/nbic_tile.toml --only lock,design,bench,coverage
# Mutants run at the top, where the draw covers every module of both levels.
bench-top:
	signoff run signoff/nbic_top.toml --only lock,design,bench,mutants -j 8
bench: bench-tile bench-top

# Unit benches of the blocks, in Verilator and in the four-state simulator
MONITOR_SCENARIOS := accumulate tone reselect hold mbist
unit:
	$(PYTHON) tests/control/run_control.py
	$(PYTHON) tests/test/run_test.py
	$(PYTHON) tests/notch/run_notch.py --work $(BUILD)/tests/notch
	$(PYTHON) tests/tile/run_tile.py
	for scenario in $(MONITOR_SCENARIOS); do $(PYTHON) tests/monitor/run.py $$scenario || exit 1; done
	$(PYTHON) tests/monitor/run.py short --simulator four-state

# Survivors of the top's mutant check, each of which a unit bench must catch
check-mutants:
	$(PYTHON) tests/mutants/run_survivors.py --work $(BUILD)/tests/mutants

# Mutants of every clock gate enable, each of which a unit bench must catch unless listed as equivalent
ENABLE_MUTANT_JOBS ?= 4
check-enable-mutants:
	$(PYTHON) tests/mutants/run_enables.py --jobs $(ENABLE_MUTANT_JOBS) --work $(BUILD)/tests/enable_mutants

# A bad input: a mutant that changes nothing must be reported as not caught and fail the replay.
enable_bad := $(BUILD)/tests/enable_mutants_bad
check-enable-mutants-bad:
	@mkdir -p $(enable_bad)
	@status=0; $(PYTHON) tests/mutants/run_enables.py --must-fail --work $(enable_bad) > $(enable_bad).log 2>&1 || status=$$?; \
	cat $(enable_bad).log; \
	if [ $$status -ne 0 ] && grep -q '^bad input: .*: SURVIVED$$' $(enable_bad).log; then \
		echo 'CHECK enable-mutants-bad PASS: the replay failed on the mutant that changes nothing'; \
	else \
		echo "CHECK enable-mutants-bad FAIL: the replay exited with $$status without reporting the bad input as not caught"; \
		exit 1; \
	fi

# Floorplan and scan targets of the placed layouts
floorplan-check: $(call placed,nbic_tile) $(call placed,nbic_top)
	$(PYTHON) flow/check_floorplan.py --build $(BUILD)

# Pictures of the placed layouts for the run records
# The viewer draws at 0.15 um a pixel, so that small cells show, and the picture is scaled down after.
picture_width.nbic_tile := 560
picture_width.nbic_top := 1400

runs/place-%.png: $(BUILD)/%/place.def flow/picture.tcl
	PICTURE_STAGE=place RESULTS=$(BUILD)/$* QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }
	convert $(BUILD)/$*/place.png -resize $(picture_width.$*) $@

runs/finish-%.png: $(BUILD)/%/finish.def flow/picture.tcl
	PICTURE_STAGE=finish RESULTS=$(BUILD)/$* QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/picture.tcl > $(BUILD)/$*/picture.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$*/picture.log; exit 1; }
	convert $(BUILD)/$*/finish.png -resize $(picture_width.$*) $@

# Spare groups over the final layout, drawn by KLayout, with the marks made at least 1.5 um (tile) or
# 4 um (top) wide so that a group shows at the picture's scale
spare_mark.nbic_tile := 1.5
spare_mark.nbic_top := 4
kit_lef_dir = $(FLOW_HOME)/platforms/asap7/lef
spare_lefs = $(foreach flavor,R L SL,$(kit_lef_dir)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(foreach sram,fakeram_256x64 fakeram7_256x32 fakeregfile_64x64,$(kit_lef_dir)/$(sram).lef)
runs/spares-nbic_tile.png: lefs = $(spare_lefs)
runs/spares-nbic_top.png: lefs = $(spare_lefs) $(BUILD)/nbic_tile/views/nbic_tile.lef

runs/spares-%.png: $(BUILD)/%/finish.def flow/spare_picture.py
	$(PYTHON) flow/spare_picture.py --lef $(lefs) --width $(picture_width.$*) --least $(spare_mark.$*) $< $@

pictures: runs/place-nbic_tile.png runs/place-nbic_top.png runs/finish-nbic_tile.png runs/finish-nbic_top.png \
	runs/spares-nbic_tile.png runs/spares-nbic_top.png
.PHONY: pictures

# Equivalence of the last netlist of the flow with the RTL
netlist = $(if $(filter synth,$(last.$(1))),$(BUILD)/$(1)/synth.v,$(BUILD)/$(1)/$(last.$(1)).v)

# A proof that signoff/pending lists runs with a short budget, and its miss is reported as open.
PROVE_LISTED_WALL ?= 240
prove_listed = if grep -q '^$(4) ' signoff/pending; then \
	PROVE_WALL=$(PROVE_LISTED_WALL) $(call prove,$(1),$(2),$(3)) || echo "PROVE OPEN $(4): listed in signoff/pending"; \
	else $(call prove,$(1),$(2),$(3)); fi

prove-tile: $(call output,nbic_tile,$(last.nbic_tile))
	$(call prove,nbic_tile,$(BUILD)/nbic_tile/synth.v,$(BUILD)/nbic_tile/prove-synth)
	$(call prove_listed,nbic_tile,$(call netlist,nbic_tile),$(BUILD)/nbic_tile/prove,prove-tile-layout)
prove-top: $(call output,nbic_top,$(last.nbic_top))
	$(call prove_listed,nbic_top,$(BUILD)/nbic_top/synth.v,$(BUILD)/nbic_top/prove-synth,prove-top)
	$(call prove_listed,nbic_top,$(call netlist,nbic_top),$(BUILD)/nbic_top/prove,prove-top-layout)
prove: prove-tile prove-top

# Continuous integration
test: lint bench unit check-mutants check-enable-mutants check-enable-mutants-bad flow flow-check early floorplan-check \
	check-spares check-spares-bad prove
ci: test

# Sign-off of every level from the routed layouts, tile first, then the project's own checks
# Every run goes ahead after a failure, so that one call shows all misses, and the call fails if any did.
# SIGNOFF_ARGS passes options such as --record to both runs.
SIGNOFF_ARGS ?=
signoff: $(call output,nbic_tile,finish) $(call output,nbic_top,finish)
	status=0; \
	signoff run signoff/nbic_tile.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/nbic_top.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -k checks || status=1; \
	exit $$status

# Hand-off views of both levels, from the final layouts
# The tile's abstract and models are copies of those that the top was laid out and signed off with.
handoff := $(BUILD)/views
handoff_modes.nbic_tile := func capture shift
handoff_modes.nbic_top := func shift capture mbist tap
handoff_corners := SS TT FF
handoff_scripts := $(wildcard flow/views/*.tcl)
commit = $(shell git describe --always --dirty --abbrev=12)

# $(1) level, $(2) script, $(3) log name
handoff_session = VIEW_DIR=$(handoff) $(call place_route,$(1),$(BUILD)/$(1),flow/views/$(2).tcl,$(BUILD)/$(1)/handoff_$(3).log)

corner_name.SS := slow
corner_name.TT := typical
corner_name.FF := fast

# $(1) view, $(2) level, $(3) corner, $(4) modes, $(5) file, $(6) note
manifest_row = echo '$(1),$(2),$(3),$(4),finish,$(commit),$(5),$(6)' >> $@.new$(newline)

define newline


endef

# The SPEF views and the top's model take sign-off's parasitics of each corner, so that the model
# reads its ports as sign-off did; make signoff comes first.
SIGNOFF_OUT ?= $(BUILD)/signoff
signoff_spef := $(foreach level,$(LEVELS),$(foreach corner,$(handoff_corners),$(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef))

# The top's model is written from the plain constraints of func, which mbist and tap equal: the same
# clocks, budgets and case analysis. Test mode moves the fabric registers onto core_clk, so shift and
# capture are timed on the netlist with their own constraints.
model_modes := func mbist tap

# The views are written again when a layout or the tile's views are written again, or when the content
# of the scripts, the constraints or sign-off's parasitics changes, which a stamp holds. A fresh
# checkout beside a kept build therefore finds them current, whatever the dates of its files.
handoff_stamp := $(BUILD)/handoff.stamp
handoff_inputs := $(BUILD)/nbic_tile/finish.stamp $(BUILD)/nbic_top/finish.stamp $(view_dir)/views.stamp \
	$(handoff_scripts) flow/common.tcl flow/tile/settings.tcl flow/top/settings.tcl \
	$(sdc.nbic_tile) $(sdc.nbic_top) tools/stage.tcl tools/tools.mk Makefile $(signoff_spef)

$(handoff_stamp): $(tile_views) $(call output,nbic_tile,finish) $(call output,nbic_top,finish) FORCE
	$(call stamp,$(handoff_inputs),)

$(handoff)/manifest.csv: $(handoff_stamp) $(tile_views) $(call output,nbic_tile,finish) $(call output,nbic_top,finish) \
		| $(signoff_spef)
	rm -rf $(handoff)
	mkdir -p $(handoff)
	cp $(BUILD)/nbic_tile/finish.gds $(handoff)/nbic_tile.gds
	cp $(BUILD)/nbic_top/finish.gds $(handoff)/nbic_top.gds
	cp $(view_dir)/nbic_tile.lef $(handoff)/nbic_tile.lef
	for corner in slow typical fast; do cp $(view_dir)/nbic_tile_$$corner.lib $(handoff)/; done
	$(foreach level,$(LEVELS),$(call handoff_session,$(level),physical,physical)$(newline))
	$(foreach level,$(LEVELS),$(foreach mode,$(handoff_modes.$(level)),VIEW_MODE=$(mode) $(call handoff_session,$(level),sdc,sdc_$(mode))$(newline)))
	$(foreach corner,$(handoff_corners),CORNER=$(corner) VIEW_MODE=func VIEW_SDC=$(BUILD)/nbic_top/handoff_func_$(corner_name.$(corner)).sdc \
		VIEW_SPEF=$(SIGNOFF_OUT)/nbic_top/parasitics/$(corner).spef VIEW_NUMERIC_SDC=$(handoff)/nbic_top_func_$(corner_name.$(corner)).sdc \
		$(call handoff_session,nbic_top,sdc,sdc_func_$(corner))$(newline))
	$(foreach level,$(LEVELS),$(foreach corner,$(handoff_corners),cp $(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef $(handoff)/$(level)_$(corner).spef$(newline)))
	$(foreach corner,$(handoff_corners),CORNER=$(corner) VIEW_MODE=func VIEW_SPEF=$(handoff)/nbic_top_$(corner).spef $(call handoff_session,nbic_top,model,model_$(corner))$(newline))
	echo 'view,level,corner,modes,stage,commit,file,note' > $@.new
	$(call manifest_row,gds,nbic_tile,,,nbic_tile.gds,)
	$(call manifest_row,gds,nbic_top,,,nbic_top.gds,with the layout of nbic_tile merged in)
	$(call manifest_row,lef,nbic_tile,,,nbic_tile.lef,)
	$(call manifest_row,lef,nbic_top,,,nbic_top.lef,)
	$(foreach corner,$(handoff_corners),$(call manifest_row,liberty,nbic_tile,$(corner),$(handoff_modes.nbic_tile),nbic_tile_$(corner_name.$(corner)).lib,test controls free; no derates or uncertainty))
	$(foreach corner,$(handoff_corners),$(call manifest_row,liberty,nbic_top,$(corner),$(model_modes),nbic_top_$(corner_name.$(corner)).lib,setup and hold arcs with the 5% derates inside and 10% on the SRAMs; delay arcs take the derates of the chip))
	$(foreach level,$(LEVELS),$(call manifest_row,verilog,$(level),,,$(level).v,))
	$(foreach level,$(LEVELS),$(foreach corner,$(handoff_corners),$(call manifest_row,spef,$(level),$(corner),,$(level)_$(corner).spef,extracted by sign-off)))
	$(foreach level,$(LEVELS),$(foreach mode,$(handoff_modes.$(level)),$(call manifest_row,sdc,$(level),,$(mode),$(level)_$(mode).sdc,budgets count from the clock pin of the register nearest the mean arrival at SS (-reference_pin))))
	$(foreach corner,$(handoff_corners),$(call manifest_row,sdc,nbic_top,$(corner),$(model_modes),nbic_top_model_$(corner_name.$(corner)).sdc,budgets at the ports of the model of this corner))
	$(foreach corner,$(handoff_corners),$(call manifest_row,sdc,nbic_top,$(corner),func,nbic_top_func_$(corner_name.$(corner)).sdc,budgets as numbers from the clock edge: the arrival that sign-off reads at the register nearest the mean at this corner))
	mv $@.new $@

views: $(handoff)/manifest.csv
	@$(check_views)

include checks/checks.mk

# Register power by group before and after clock gating
# POWER_BEFORE and POWER_AFTER each hold the nbic_tile and nbic_top sign-off runs. POWER_ARGS can add
# --allow-tile-mismatch where the after top was signed off with another tile than the after tile run.
POWER_AFTER ?= $(BUILD)/signoff
POWER_WORK ?= $(BUILD)/power-groups
POWER_THREADS ?= 2
POWER_JOBS ?= 2
POWER_ARGS ?=
POWER_OUTPUT ?= runs
power_groups = $(PYTHON) power/register_groups.py --before $(POWER_BEFORE) --work $(POWER_WORK) \
	--kit $(KIT_LIBS) --threads $(POWER_THREADS) --jobs $(POWER_JOBS) $(POWER_ARGS)
power_before = $(or $(POWER_BEFORE),$(error POWER_BEFORE must name the folder of the sign-off runs before gating))

.PHONY: power-groups power-groups-bad
power-groups:
	@: $(power_before)
	@$(power_groups) --after $(POWER_AFTER) --output $(POWER_OUTPUT)

# A bad input: the after tile run with its first register taken out of the cell table must fail.
power_bad := $(POWER_WORK)/bad
power_bad_tile = $(abspath $(POWER_AFTER))/nbic_tile
power-groups-bad:
	@: $(power_before)
	@rm -rf $(power_bad)
	@mkdir -p $(power_bad)/nbic_tile/power
	@ln -s $(abspath $(POWER_AFTER))/nbic_top $(power_bad)/nbic_top
	@for entry in $(power_bad_tile)/*; do [ $${entry##*/} = power ] || ln -s $$entry $(power_bad)/nbic_tile/; done
	@for entry in $(power_bad_tile)/power/*; do ln -s $$entry $(power_bad)/nbic_tile/power/; done
	@rm $(power_bad)/nbic_tile/power/instances.tsv
	@register=$$(sed -n 's/^GROUP sequential //p' $(power_bad_tile)/power/clocks.log | head -n 1); \
	awk -F '\t' -v name="$$register" '$$1 != name' $(power_bad_tile)/power/instances.tsv \
		> $(power_bad)/nbic_tile/power/instances.tsv; \
	if cmp -s $(power_bad_tile)/power/instances.tsv $(power_bad)/nbic_tile/power/instances.tsv; then \
		echo 'power-groups-bad FAIL: no register was taken out'; exit 1; fi; \
	if $(power_groups) --after $(power_bad) --output $(power_bad)/output > $(power_bad)/log 2>&1; then \
		echo "power-groups-bad FAIL: the run without $$register passed"; exit 1; fi; \
	grep -q 'missing from instances.tsv' $(power_bad)/log || { cat $(power_bad)/log; \
		echo 'power-groups-bad FAIL: another failure than the missing register'; exit 1; }; \
	echo "power-groups-bad PASS: the run without $$register failed: $$(tail -n 1 $(power_bad)/log)"

clean:
	rm -rf $(BUILD)/nbic_tile $(BUILD)/nbic_top $(BUILD)/views $(BUILD)/signoff
