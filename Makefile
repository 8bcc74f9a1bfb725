THREADS ?= 4
BUILD ?= build
SYNTH_MK ?= flow/synth.mk
HASH ?= flow/hash.sh
SDC_DIR ?= flow/sdc
OPENROAD ?= openroad
CORNERS ?= SS TT FF

export FLOW_HOME THREADS BUILD SDC_DIR
export PYTHONDONTWRITEBYTECODE = 1

LEVELS := tile searcher top
BLOCKS := tile searcher

include $(SYNTH_MK)

.PHONY: place FORCE
.PHONY: $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) pdn-$(level) place-$(level))
.PHONY: $(foreach level,$(LEVELS),cts-$(level) route-$(level) eco-$(level) final-$(level))
.PHONY: $(foreach level,$(LEVELS),views-$(level))
.PHONY: check-floorplan check-floorplan-fails

.SECONDARY:
.DELETE_ON_ERROR:

FORCE:

place: $(foreach level,$(LEVELS),place-$(level))

# STAGE TARGETS
define level_targets
synth-$(1): $$(BUILD)/$(1)/1_synth.v
floorplan-$(1): $$(BUILD)/$(1)/2_floorplan.odb
pdn-$(1): $$(BUILD)/$(1)/3_pdn.odb
place-$(1): $$(BUILD)/$(1)/4_place.odb
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

define back_end_targets
cts-$(1): $$(BUILD)/$(1)/5_cts.odb
route-$(1): $$(BUILD)/$(1)/6_route.odb
eco-$(1): $$(BUILD)/$(1)/7_eco.odb
final-$(1): $$(BUILD)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call back_end_targets,$(level))))

# CONTENT HASHES
# Each stage depends on a hash of its inputs, which flow/hash.sh rewrites only when their content
# changes, so that a stage reruns on a changed input and not on a newer date.
$(BUILD)/%/hash/floorplan.md5: $(BUILD)/%/1_synth.v flow/%.cfg.tcl flow/setup.tcl flow/link.tcl \
		flow/settings.py flow/floorplan.py flow/pins.py flow/scan_swap.py rtl/obw_pkg.sv FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(BUILD)/%/hash/pdn.md5: $(BUILD)/%/2_floorplan.odb flow/%.cfg.tcl flow/setup.tcl flow/pdn.tcl FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(BUILD)/%/hash/place.md5: $(BUILD)/%/3_pdn.odb flow/%.cfg.tcl flow/setup.tcl flow/global_place.tcl \
		flow/settings.py flow/scan_stitch.py flow/place.tcl \
		flow/layout_boxes.py flow/image.py $(SDC_DIR)/%_func.sdc rtl/obw_pkg.sv FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(BUILD)/%/hash/cts.md5: $(BUILD)/%/4_place.odb flow/%.cfg.tcl flow/setup.tcl flow/corners.tcl \
		flow/cts.tcl $(SDC_DIR)/%_func.sdc FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(BUILD)/%/hash/route.md5: $(BUILD)/%/5_cts.odb flow/%.cfg.tcl flow/setup.tcl flow/corners.tcl \
		flow/route.tcl flow/routing_keepouts.tcl $(SDC_DIR)/%_func.sdc FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(BUILD)/%/hash/eco.md5: $(BUILD)/%/6_route.odb flow/%.cfg.tcl flow/setup.tcl flow/corners.tcl \
		flow/eco_timing.tcl flow/routing_keepouts.tcl $(SDC_DIR)/%_func.sdc FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(BUILD)/%/hash/final.md5: $(BUILD)/%/7_eco.odb flow/%.cfg.tcl flow/setup.tcl flow/corners.tcl \
		flow/final.tcl flow/stream.py flow/layout_image.py $(SDC_DIR)/%_func.sdc FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(BUILD)/%/hash/views.md5: $(BUILD)/%/final.gds flow/%.cfg.tcl flow/setup.tcl flow/views.tcl \
		$(SDC_DIR)/%_func.sdc FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

# The top's outline: released, or compact (the plan's Compact top outline).
TOP_OUTLINE ?= released
export TOP_OUTLINE
$(BUILD)/top/outline.txt: FORCE
	@case "$(TOP_OUTLINE)" in released|compact) ;; *) echo "TOP_OUTLINE must be released or compact"; exit 1;; esac
	@mkdir -p $(@D)
	@echo "$(TOP_OUTLINE)" | cmp -s - $@ || echo "$(TOP_OUTLINE)" > $@
$(BUILD)/top/hash/floorplan.md5: $(BUILD)/top/outline.txt

# The top reads its blocks as abstracts.
TOP_VIEWS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/obw_$(block).lef \
	$(foreach corner,$(CORNERS),$(BUILD)/$(block)/views/obw_$(block)_$(corner).lib))
$(BUILD)/top/hash/floorplan.md5 $(BUILD)/top/hash/place.md5: $(TOP_VIEWS)
# The top joins its blocks' supply pins by a script of its own.
$(BUILD)/top/hash/pdn.md5: flow/pdn_blocks.py
# The top buffers the nets that cross its tile row in the channels.
$(BUILD)/top/hash/place.md5: flow/top_crossings.tcl flow/row_crossings.tcl
# The top builds its clock tree by its own script and balances it again on the routed database.
$(BUILD)/top/hash/cts.md5: flow/top_clock.tcl flow/top_clock_balance.tcl flow/row_crossings.tcl
$(BUILD)/top/hash/eco.md5: flow/top_clock_eco.tcl flow/top_clock_balance.tcl
# Its GDS takes in the blocks' layouts.
TOP_LAYOUTS := $(foreach block,$(BLOCKS),$(BUILD)/$(block)/views/obw_$(block).gds)
$(BUILD)/top/hash/final.md5: $(TOP_LAYOUTS)
stream_blocks = $(if $(filter top,$(1)),-rd blocks="$(TOP_LAYOUTS)")

# STAGES
# $(call run_openroad,LEVEL,SCRIPT,LOG[,ENVIRONMENT]), likewise run_python, and run_step for any
# command. Each step's time goes to logs/times.txt.
run_step = cd $(CURDIR) && start=$$(date +%s) && \
	{ $(1) > $(BUILD)/$(2)/logs/$(3).log 2>&1 || { tail -n 40 $(BUILD)/$(2)/logs/$(3).log; exit 1; }; } && \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/$(2)/logs/times.txt
run_openroad = $(call run_step,LEVEL=$(1) $(4) $(OPENROAD) -no_init -threads $(THREADS) -exit $(2),$(1),$(3))
run_python = $(call run_step,LEVEL=$(1) $(OPENROAD) -python -threads $(THREADS) -exit $(2),$(1),$(3))

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/hash/floorplan.md5
	@mkdir -p $(BUILD)/$*/logs $(BUILD)/$*/reports
	$(call run_openroad,$*,flow/link.tcl,2_1_link)
	$(call run_python,$*,flow/floorplan.py,2_2_floorplan)
	$(call run_python,$*,flow/scan_swap.py,2_3_scan_swap)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/hash/pdn.md5
	$(call run_openroad,$*,flow/pdn.tcl,3_1_pdn)
	$(if $(filter top,$*),$(call run_python,$*,flow/pdn_blocks.py,3_2_pdn_blocks))

$(BUILD)/%/4_place.odb: $(BUILD)/%/hash/place.md5
	$(call run_openroad,$*,flow/global_place.tcl,4_1_global_place)
	$(call run_python,$*,flow/scan_stitch.py,4_2_scan_stitch)
	$(call run_openroad,$*,flow/place.tcl,4_3_place)
	$(if $(filter top,$*),$(call run_openroad,$*,flow/top_crossings.tcl,4_3_crossings))
	$(call run_python,$*,flow/layout_boxes.py,4_4_layout_boxes)
	$(call run_step,klayout -b -r flow/image.py -rd boxes=$(BUILD)/$*/reports/4_place.boxes \
		-rd png=$(BUILD)/$*/reports/4_place.png,$*,4_5_image)

$(BUILD)/%/5_cts.odb: $(BUILD)/%/hash/cts.md5
	$(call run_openroad,$*,flow/cts.tcl,5_cts)

$(BUILD)/%/6_route.odb: $(BUILD)/%/hash/route.md5
	$(call run_openroad,$*,flow/route.tcl,6_route)

# Each ECO round times the previous one's extracted wires; a round with nothing to repair copies.
$(BUILD)/%/7_eco.odb: $(BUILD)/%/hash/eco.md5
	$(call run_openroad,$*,flow/eco_timing.tcl,7_eco_1,ECO_ROUND=1 ECO_ROUNDS=3)
	$(call run_openroad,$*,flow/eco_timing.tcl,7_eco_2,ECO_ROUND=2 ECO_ROUNDS=3)
	$(call run_openroad,$*,flow/eco_timing.tcl,7_eco_3,ECO_ROUND=3 ECO_ROUNDS=3)

$(BUILD)/%/final.gds: $(BUILD)/%/hash/final.md5
	$(call run_openroad,$*,flow/final.tcl,8_1_final)
	$(call run_step,klayout -b -r flow/stream.py -rd def_file=$(BUILD)/$*/final.def \
		-rd gds=$(BUILD)/$*/final.tmp.gds -rd level=$* $(call stream_blocks,$*),$*,8_2_stream)
	mv $(BUILD)/$*/final.tmp.gds $@
	$(call run_step,klayout -b -r flow/layout_image.py -rd gds=$@ \
		-rd png=$(BUILD)/$*/reports/final.png,$*,8_3_image)

# VIEWS
# The hand-off views of every level: abstract, Liberty at each corner, GDS, netlist, SPEF and the
# constraints of both modes. Each corner is written in its own session, because with several
# corners loaded every view gets the slow corner's clock-to-output.
define level_views
views-$(1): $$(BUILD)/$(1)/views/obw_$(1).lef $$(foreach corner,$$(CORNERS),$$(BUILD)/$(1)/views/obw_$(1)_$$(corner).lib) \
	$$(BUILD)/$(1)/views/obw_$(1).gds $$(BUILD)/$(1)/views/obw_$(1).v $$(BUILD)/$(1)/views/obw_$(1).spef \
	$$(foreach mode,func shift,$$(BUILD)/$(1)/views/obw_$(1)_$$(mode).sdc) ;

$$(BUILD)/$(1)/views/obw_$(1).lef: $$(BUILD)/$(1)/hash/views.md5
	@mkdir -p $$(@D)
	$$(call run_openroad,$(1),flow/views.tcl,9_views_lef,VIEW=lef)

$$(BUILD)/$(1)/views/obw_$(1)_%.lib: $$(BUILD)/$(1)/hash/views.md5
	@mkdir -p $$(@D)
	$$(call run_openroad,$(1),flow/views.tcl,9_views_$$*,VIEW=$$*)

$$(BUILD)/$(1)/views/obw_$(1).gds: $$(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(BUILD)/$(1)/views/obw_$(1).v $$(BUILD)/$(1)/views/obw_$(1).spef: $$(BUILD)/$(1)/views/obw_$(1).%: $$(BUILD)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$(BUILD)/$(1)/final.$$* $$@

$$(BUILD)/$(1)/views/obw_$(1)_%.sdc: $$(SDC_DIR)/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_views,$(level))))

.PHONY: views
views: $(foreach level,$(LEVELS),views-$(level))

# CHECKS
check-floorplan: $(foreach level,$(LEVELS),$(BUILD)/$(level)/4_place.odb)
	for level in $(LEVELS); do \
		LEVEL=$$level $(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD)/$$level/4_place.odb || exit 1; \
	done

# The same check on the tile with every bank mirrored must fail.
check-floorplan-fails: $(BUILD)/tile/4_place.odb
	! LEVEL=tile $(OPENROAD) -python -exit scripts/check_floorplan.py $< --flip-macros

# Constraints, macros and supplies of a placed level, in each mode
check-constraints-%: $(BUILD)/%/4_place.odb
	BUILD=$(BUILD) THREADS=$(THREADS) flow/check_constraints.sh $*

include tests/tests.mk
include flow/signoff.mk
include flow/eco.mk

# MEMORY MACRO LIBERTY
# The sign-off configurations time the memory macros with a copy of the kit's Liberty that has no
# power of its own, and add the requirements' power to each instance. The copies are written at
# every call, in a second, and never committed.
MACRO_LIBS := fakeregfile_128x64 fakeram7_128x64
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: macro-libs
macro-libs:
	@for macro in $(MACRO_LIBS); do \
		python3 scripts/macro_liberty.py $(KIT_NLDM)/$$macro.lib $(BUILD)/kit/$$macro.lib || exit 1; \
	done

# SIGN-OFF
# Every level from its RTL to GDS, then the sign-off command on each level, the project's own
# scripts and the revision's gate-level runs. Every part runs even when an earlier one fails, and
# the target fails at the end.
.PHONY: signoff
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory -k views THREADS=$(THREADS) \
		|| failed="$$failed flow"; \
	$(MAKE) --no-print-directory -k views-eco THREADS=$(THREADS) \
		|| failed="$$failed flow-eco"; \
	$(MAKE) --no-print-directory macro-libs || failed="$$failed macro-libs"; \
	BUILD=$(BUILD) THREADS=$(THREADS) bash scripts/signoff_levels.sh || failed="$$failed levels"; \
	$(MAKE) --no-print-directory signoff-scripts || failed="$$failed scripts"; \
	mkdir -p $(ECO)/signoff && ln -sfn ../../signoff/searcher $(ECO)/signoff/searcher; \
	$(MAKE) --no-print-directory signoff-scripts BUILD=$(ECO) FOUR_STATE_RTL=$(ECO_SOURCE)/rtl \
		|| failed="$$failed scripts-eco"; \
	$(MAKE) --no-print-directory bench-fade-gates THREADS=$(THREADS) || failed="$$failed bench-fade-gates"; \
	if [ -n "$$failed" ]; then echo "MAKE SIGNOFF FAIL:$$failed"; exit 1; fi; \
	echo "MAKE SIGNOFF PASS"

# LANDING CHECKS
.PHONY: check
check:
	THREADS=$(THREADS) BUILD=$(BUILD) bash scripts/check.sh
