# FADE-TO-ZERO REVISION
# The revision's levels stand in $(ECO) with the base's layout: ECO/tile is the base tile with
# the ECO, ECO/searcher is the base searcher, and ECO/top is the base top with the revision's
# tile views and GDS. The patched sources come from make eco-source (tests/tests.mk).
ECO := $(BUILD)/eco
ECO_LEVELS := tile searcher top
YOSYS ?= yosys

.PHONY: eco eco-tile eco-top views-eco handoff

# $(call level_view_files,ROOT,LEVEL): the hand-off views of a level
level_view_files = $(1)/$(2)/views/obw_$(2).gds $(1)/$(2)/views/obw_$(2).lef \
	$(foreach corner,$(CORNERS),$(1)/$(2)/views/obw_$(2)_$(corner).lib) \
	$(1)/$(2)/views/obw_$(2).v $(1)/$(2)/views/obw_$(2).spef \
	$(foreach mode,func shift,$(1)/$(2)/views/obw_$(2)_$(mode).sdc)

eco: views-eco

# STEPS
# $(call eco_step,LEVEL,COMMAND,LOG) runs a step of a revision level, with its log in ECO/LEVEL/logs.
eco_step = cd $(CURDIR) && start=$$(date +%s) && \
	{ $(2) > $(ECO)/$(1)/logs/$(3).log 2>&1 || { tail -n 40 $(ECO)/$(1)/logs/$(3).log; exit 1; }; } && \
	echo "$(3) $$(( $$(date +%s) - start )) s" | tee -a $(ECO)/$(1)/logs/times.txt
eco_openroad = $(call eco_step,$(1),BUILD=$(ECO) LEVEL=$(1) $(4) $(OPENROAD) -no_init -threads $(THREADS) -exit $(2),$(3))
eco_python = $(call eco_step,$(1),BUILD=$(ECO) LEVEL=$(1) $(OPENROAD) -python -threads $(THREADS) -exit $(2),$(3))

# The base's final database is written with its GDS.
$(BUILD)/tile/final.odb $(BUILD)/tile/final.spef: $(BUILD)/tile/final.gds ;
$(BUILD)/top/final.odb: $(BUILD)/top/final.gds ;

# DESIGN DESCRIPTIONS
# The revision's design.json names the patched files and the revision's bench runs.
$(ECO)/designs/%.json: designs/%.json flow/eco_design.py $(ECO_SOURCE)/.applied
	python3 flow/eco_design.py $< $(ECO_SOURCE) $@

eco_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(ECO)/designs/$(1).json)

# SYNTHESIS
# The patched tile with the base's synthesis script. Its netlist is the reference of the ECO and
# of the revision's equivalence check.
$(ECO)/tile/hash/synth.md5: $(ECO)/designs/tile.json FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ flow/synth.tcl $(call eco_files,tile)

$(ECO)/tile/1_synth.v: $(ECO)/tile/hash/synth.md5
	@mkdir -p $(ECO)/tile/logs
	LEVEL=tile BUILD=$(ECO) SYNTH_FILES="$(call eco_files,tile)" \
		$(YOSYS) -q -l $(ECO)/tile/logs/1_synth.log -c flow/synth.tcl > /dev/null
	$(YOSYS) -q -p "read_verilog $@; write_json $(ECO)/tile/1_synth.json"

# NETLIST ECO
# On the base tile's final database: the new cells and the rewired pins, checked against the
# patched netlist by simulation.
$(ECO)/tile/hash/netlist.md5: $(BUILD)/tile/final.odb $(BUILD)/tile/final.spef $(ECO)/tile/1_synth.v flow/eco_fade.py flow/eco_netlist.py \
		flow/settings.py flow/setup.tcl flow/tile.cfg.tcl FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(ECO)/tile/7_1_netlist.odb: $(ECO)/tile/hash/netlist.md5
	@mkdir -p $(ECO)/tile/logs $(ECO)/tile/reports
	cp $(BUILD)/tile/final.odb $(ECO)/tile/7_0_base.odb
	cp $(BUILD)/tile/final.spef $(ECO)/tile/7_0_base.spef
	$(call eco_python,tile,flow/eco_fade.py,7_1_netlist)

# PLACEMENT AND ROUTING
$(ECO)/tile/hash/eco.md5: $(ECO)/tile/7_1_netlist.odb flow/eco.tcl flow/setup.tcl flow/corners.tcl \
		flow/tile.cfg.tcl $(SDC_DIR)/tile_func.sdc FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(ECO)/tile/7_eco.odb: $(ECO)/tile/hash/eco.md5
	$(call eco_openroad,tile,flow/eco.tcl,7_2_eco)

# FILL AND GDS
$(ECO)/tile/hash/final.md5: $(ECO)/tile/7_eco.odb flow/tile.cfg.tcl flow/setup.tcl flow/corners.tcl \
		flow/final.tcl flow/stream.py flow/layout_image.py $(SDC_DIR)/tile_func.sdc FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(ECO)/tile/final.gds: $(ECO)/tile/hash/final.md5
	$(call eco_openroad,tile,flow/final.tcl,8_1_final)
	$(call eco_step,tile,klayout -b -r flow/stream.py -rd def_file=$(ECO)/tile/final.def \
		-rd gds=$(ECO)/tile/final.tmp.gds -rd level=tile,8_2_stream)
	mv $(ECO)/tile/final.tmp.gds $@
	$(call eco_step,tile,klayout -b -r flow/layout_image.py -rd gds=$@ -rd png=$(ECO)/tile/reports/final.png,8_3_image)

$(ECO)/tile/final.odb: $(ECO)/tile/final.gds ;

# The own scripts read each level's placed database, which the ECO leaves as the base placed it.
$(ECO)/tile/4_place.odb: $(BUILD)/tile/4_place.odb
	@mkdir -p $(@D)
	cp $< $@

# SEARCHER
# The same block in both revisions.
$(ECO)/.searcher: $(call level_view_files,$(BUILD),searcher)
	@mkdir -p $(ECO)
	ln -sfn ../searcher $(ECO)/searcher
	touch $@

$(ECO)/searcher/views/%: $(ECO)/.searcher ;

# TOP
# The base top's database, netlist and parasitics, streamed again with the revision's tile
# layout. The tile keeps its ports, pins and outline, so nothing else of the top changes.
ECO_TOP_LAYOUTS := $(ECO)/tile/views/obw_tile.gds $(ECO)/searcher/views/obw_searcher.gds

$(ECO)/top/hash/final.md5: $(BUILD)/top/final.odb $(ECO_TOP_LAYOUTS) flow/stream.py flow/layout_image.py FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(ECO)/top/final.gds: $(ECO)/top/hash/final.md5 $(ECO)/.searcher
	@mkdir -p $(ECO)/top/logs $(ECO)/top/reports
	for suffix in odb def v spef; do cp $(BUILD)/top/final.$$suffix $(ECO)/top/final.$$suffix; done
	$(call eco_step,top,klayout -b -r flow/stream.py -rd def_file=$(ECO)/top/final.def \
		-rd gds=$(ECO)/top/final.tmp.gds -rd level=top -rd blocks="$(ECO_TOP_LAYOUTS)",8_2_stream)
	mv $(ECO)/top/final.tmp.gds $@
	$(call eco_step,top,klayout -b -r flow/layout_image.py -rd gds=$@ -rd png=$(ECO)/top/reports/final.png,8_3_image)

$(ECO)/top/final.odb: $(ECO)/top/final.gds ;

$(ECO)/top/4_place.odb: $(BUILD)/top/4_place.odb
	@mkdir -p $(@D)
	cp $< $@

eco-tile: $(ECO)/tile/final.gds
eco-top: $(ECO)/top/final.gds

# VIEWS
# The same views as the base's, written by the same script from the revision's databases. The
# top's Liberty is timed with the revision's tile Liberty.
$(ECO)/%/hash/views.md5: $(ECO)/%/final.gds flow/setup.tcl flow/views.tcl $(SDC_DIR)/%_func.sdc FORCE
	@mkdir -p $(@D)
	@$(HASH) $@ $(filter-out FORCE,$^)

$(ECO)/top/hash/views.md5: $(foreach corner,$(CORNERS),$(ECO)/tile/views/obw_tile_$(corner).lib) $(ECO)/.searcher

define eco_views
$$(ECO)/$(1)/views/obw_$(1).lef: $$(ECO)/$(1)/hash/views.md5
	@mkdir -p $$(@D)
	$$(call eco_openroad,$(1),flow/views.tcl,9_views_lef,VIEW=lef)

$$(ECO)/$(1)/views/obw_$(1)_%.lib: $$(ECO)/$(1)/hash/views.md5
	@mkdir -p $$(@D)
	$$(call eco_openroad,$(1),flow/views.tcl,9_views_$$*,VIEW=$$*)

$$(ECO)/$(1)/views/obw_$(1).gds: $$(ECO)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$$(ECO)/$(1)/views/obw_$(1).v $$(ECO)/$(1)/views/obw_$(1).spef: $$(ECO)/$(1)/views/obw_$(1).%: $$(ECO)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$(ECO)/$(1)/final.$$* $$@

$$(ECO)/$(1)/views/obw_$(1)_%.sdc: $$(SDC_DIR)/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach level,tile top,$(eval $(call eco_views,$(level))))

views-eco: $(call level_view_files,$(ECO),tile) $(call level_view_files,$(ECO),top) $(ECO)/.searcher \
	$(ECO)/designs/tile.json $(ECO)/designs/top.json $(ECO)/tile/4_place.odb $(ECO)/top/4_place.odb

# HAND-OFF
# Both revisions side by side, each level in a folder of its own, with the loop slack record.
HANDOFF := $(BUILD)/handoff

handoff: views views-eco
	rm -rf $(HANDOFF)
	for level in $(LEVELS); do \
		mkdir -p $(HANDOFF)/base/$$level $(HANDOFF)/fade_to_zero/$$level; \
		cp $(call level_view_files,$(BUILD),$${level}) $(HANDOFF)/base/$$level/; \
		cp $(call level_view_files,$(ECO),$${level}) $(HANDOFF)/fade_to_zero/$$level/; \
	done
	cp runs/loop_slack.csv $(HANDOFF)/
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
