BUILD ?= build
THREADS ?= 4
OPENROAD ?= openroad

# STAGE names the database of every level (build/LEVEL/STAGE.odb). Before routing the scripts
# time with the placement estimate, and on the final databases with the parasitics that
# signoff extracted (LEVEL and CORNER are filled in).
STAGE ?= final
OWN ?= $(BUILD)/ownchecks/$(STAGE)
PARASITICS ?= $(if $(filter final,$(STAGE)),$(BUILD)/signoff/LEVEL/parasitics/CORNER.spef,estimate)
SKEW_LIMIT ?= 100
IDLE_LIMIT ?= 15
IDLE_CYCLES ?= 4000
SLVT_LIMIT ?= 28
CHANNEL_LIMIT ?= 12
MACROS ?= 44
TOP_IR_LIMIT ?= 2.0

SIGNOFF_SCRIPTS := scan-shift four-state flat-timing clock-skew utilization slvt idle-power channels cells top-ir
FLAT_TIMING := $(foreach mode,func shift,$(foreach corner,SS FF,signoff-flat-timing-$(mode)-$(corner)))
CLOCK_SKEW := $(foreach corner,SS FF,signoff-clock-skew-$(corner))
OWN_NETLISTS := $(OWN)/tile.v $(OWN)/searcher.v $(OWN)/top.v
FLAT := NETLISTS=$(OWN) PARASITICS=$(PARASITICS)

.PHONY: signoff-outline signoff-scripts signoff-scan-shift signoff-four-state signoff-utilization $(foreach check,$(SIGNOFF_SCRIPTS),signoff-$(check)) $(FLAT_TIMING) $(CLOCK_SKEW)

# Every script runs, and the target fails at the end if one of them failed.
signoff-scripts:
	@failed=""; \
	for check in $(SIGNOFF_SCRIPTS); do \
		$(MAKE) -k --no-print-directory -f $(firstword $(MAKEFILE_LIST)) signoff-$$check STAGE=$(STAGE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF SCRIPTS FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF SCRIPTS PASS"

# NETLISTS
# Each level's netlist, the clock source of each register and, before routing, the estimated
# parasitics. The databases are read as they stand and never made from here, so the export
# runs every time and replaces only the files whose content changed.
.PHONY: signoff-export

signoff-export:

define own_netlist
$$(OWN)/$(1).v: signoff-export scripts/signoff_netlist.tcl
	@mkdir -p $$(OWN)/export
	@LEVEL=$(1) BUILD=$$(BUILD) SDC_DIR=flow/sdc STAGE=$$(STAGE) OUT=$$(OWN)/export \
		ESTIMATE=$$(if $$(filter estimate,$$(PARASITICS)),1,0) \
		$$(OPENROAD) -no_init -threads $$(THREADS) -exit scripts/signoff_netlist.tcl > $$(OWN)/netlist_$(1).log 2>&1 || \
		{ grep -E 'FAIL|Error' $$(OWN)/netlist_$(1).log; exit 1; }
	@for file in $$(OWN)/export/$(1).*; do \
		cmp -s $$$$file $$(OWN)/$$$${file##*/} || mv $$$$file $$(OWN)/; \
	done
endef
$(foreach level,tile searcher top,$(eval $(call own_netlist,$(level))))

# FLAT TIMING
signoff-flat-timing: $(FLAT_TIMING)

$(FLAT_TIMING): signoff-flat-timing-%: $(OWN_NETLISTS)
	@MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) $(FLAT) \
		sta -no_init -no_splash -exit scripts/signoff_flat_timing.tcl > $(OWN)/flat_timing_$*.log 2>&1; \
	status=$$?; grep -v '^Warning' $(OWN)/flat_timing_$*.log; exit $$status

# CLOCK SKEW
signoff-clock-skew: $(CLOCK_SKEW)

$(CLOCK_SKEW): signoff-clock-skew-%: $(OWN_NETLISTS)
	@MODE=func CORNER=$* SKEW_LIMIT=$(SKEW_LIMIT) $(FLAT) \
		sta -no_init -no_splash -exit scripts/signoff_clock_skew.tcl > $(OWN)/clock_skew_$*.log 2>&1; \
	status=$$?; grep -v '^Warning' $(OWN)/clock_skew_$*.log; exit $$status

# SLVT SHARE
signoff-slvt:
	$(OPENROAD) -python -exit scripts/signoff_slvt.py --stage $(STAGE) --build $(BUILD) --limit $(SLVT_LIMIT)

# IDLE POWER
# The netlists run in Verilator with our own cell models. The idle bench and the replayed
# workload each trace their activity, which OpenSTA takes at TT.
$(OWN)/cells.v: $(OWN_NETLISTS) scripts/signoff_cell_models.py
	python3 scripts/signoff_cell_models.py $@ $(OWN_NETLISTS)

$(OWN)/sim/sim: $(OWN)/cells.v $(OWN_NETLISTS) rtl/obw_pkg.sv tb/macros/fakeregfile_128x64.sv \
		tb/macros/fakeram7_128x64.sv tests/idle_tb.sv
	verilator --binary --timing -j $(THREADS) --trace-saif --trace-underscore --timescale 1ns/1ps \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
		--top-module idle_tb --Mdir $(OWN)/sim -o sim rtl/obw_pkg.sv $(OWN)/cells.v \
		tb/macros/fakeregfile_128x64.sv tb/macros/fakeram7_128x64.sv $(OWN_NETLISTS) tests/idle_tb.sv \
		> $(OWN)/sim_build.log 2>&1 || { grep -m 10 %Error $(OWN)/sim_build.log; exit 1; }

$(OWN)/idle_trace.saif: $(OWN)/sim/sim
	$< +trace=$@ +cycles=$(IDLE_CYCLES) > $(OWN)/idle.log 2>&1; grep -q '^BENCH PASS' $(OWN)/idle.log || \
		{ tail -n 5 $(OWN)/idle.log; rm -f $@; exit 1; }

$(OWN)/workload_trace.saif: $(OWN)/sim/sim $(wildcard tests/cases/workload/*.hex)
	$< +trace=$@ +case=workload > $(OWN)/workload.log 2>&1; grep -q '^BENCH PASS' $(OWN)/workload.log || \
		{ tail -n 5 $(OWN)/workload.log; rm -f $@; exit 1; }

$(OWN)/idle.saif $(OWN)/workload.saif: $(OWN)/%.saif: $(OWN)/%_trace.saif scripts/signoff_saif.py
	python3 scripts/signoff_saif.py $< $(OWN)/$*.log $@ --gates $(OWN)/$*.gates

signoff-idle-power: $(OWN)/idle.saif $(OWN)/workload.saif
	@MODE=func CORNER=TT IDLE_LIMIT=$(IDLE_LIMIT) IDLE_SAIF=$(OWN)/idle.saif LOAD_SAIF=$(OWN)/workload.saif $(FLAT) \
		sta -no_init -no_splash -exit scripts/signoff_idle_power.tcl > $(OWN)/idle_power.log 2>&1; \
	status=$$?; grep -v '^Warning' $(OWN)/idle_power.log; exit $$status

# CHANNELS AND CELL COUNTS
signoff-channels:
	$(OPENROAD) -python -exit scripts/signoff_channels.py --stage $(STAGE) --build $(BUILD) --limit $(CHANNEL_LIMIT)

signoff-cells:
	$(OPENROAD) -python -exit scripts/signoff_cells.py --stage $(STAGE) --build $(BUILD) --macros $(MACROS)

# TOP IR DROP
# The sign-off command puts each hardened block's power on one node of the top, so the top's
# static drop is taken here, with every block drawing its signed-off power through its pins.
signoff-top-ir:
	@mkdir -p $(OWN)
	$(OPENROAD) -python -exit -threads $(THREADS) scripts/signoff_top_ir.py --build $(BUILD) \
		--limit $(TOP_IR_LIMIT) --out $(OWN)/top_ir

# TOP OUTLINE
# The command counts the die's bounding box, so the top's polygon and its own utilization are
# measured here. OUTLINE_LIMIT (um2) makes it a check.
signoff-outline:
	$(OPENROAD) -python -exit scripts/signoff_outline.py $(BUILD)/top/$(STAGE).odb \
		$(if $(OUTLINE_LIMIT),--limit $(OUTLINE_LIMIT))

# SCAN SHIFT
# A pattern through every chain of every level, on the final netlists once they stand.
signoff-scan-shift:
	@mkdir -p $(OWN); failed=""; \
	for level in tile searcher top; do \
		SCAN_STAGE=$(if $(filter final,$(STAGE)),final,place) BUILD=$(BUILD) python3 scripts/scan_shift.py $$level \
			> $(OWN)/scan_shift_$$level.log 2>&1 || failed="$$failed $$level"; \
		tail -n 1 $(OWN)/scan_shift_$$level.log; \
	done; \
	test -z "$$failed" || { echo "scan shift fails at:$$failed"; exit 1; }

# FOUR-STATE SIMULATION
FOUR_STATE_RTL ?= rtl

signoff-four-state:
	BUILD=$(BUILD) bash scripts/four_state.sh $(FOUR_STATE_RTL)

# UTILIZATION
# The plan sizes each core by its utilization at placement, so the placed databases are held to it.
signoff-utilization:
	@for level in tile searcher top; do \
		LEVEL=$$level $(OPENROAD) -python -exit scripts/check_floorplan.py $(BUILD)/$$level/4_place.odb || exit 1; \
	done
