BUILD ?= build

.PHONY: rows-48 rows-96 four-state top-checks scan-shift survivors

# SIMULATION CHECKS
rows-48 rows-96: rows-%:
	BUILD=$(BUILD) bash scripts/rows.sh $*

four-state:
	BUILD=$(BUILD) bash scripts/four_state.sh

top-checks:
	BUILD=$(BUILD) THREADS=$(or $(THREADS),2) bash scripts/top_checks.sh

# A search of each surviving control mutant of the top for a difference at the ports.
survivors:
	python3 tests/formal/survivors.py --out $(BUILD)/survivors --jobs $(or $(THREADS),4)

scan-shift:
	@case "$(LEVEL)" in tile|searcher|top) ;; *) echo "make scan-shift needs LEVEL=tile, searcher or top" >&2; exit 1;; esac
	BUILD=$(BUILD) python3 scripts/scan_shift.py $(LEVEL)

# FADE-TO-ZERO REVISION
# The patch is applied to a copy of every folder that it touches, so the frozen RTL stays as it is.
ECO_PATCH := eco/fade_to_zero.patch
ECO_SOURCE := $(BUILD)/eco-src
ECO_FOLDERS = $(shell sed -n 's|^+++ b/\([^/]*\)/.*|\1|p' $(ECO_PATCH) | sort -u)

.PHONY: eco-source bench-base bench-fade bench-fade-pair bench-fade-gates

eco-source: $(ECO_SOURCE)/.applied

$(ECO_SOURCE)/.applied: $(ECO_PATCH) $(wildcard rtl/*.sv model/*.py tests/*.py tb/*.sv)
	@test -n "$(ECO_FOLDERS)" || { echo "$(ECO_PATCH) names no file" >&2; exit 1; }
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_FOLDERS) $(ECO_SOURCE)/
	patch -p1 -d $(ECO_SOURCE) --fuzz=0 --batch --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

bench-base:
	BUILD=$(BUILD) bash scripts/revision_bench.sh base base pass

bench-fade: eco-source
	BUILD=$(BUILD) bash scripts/revision_bench.sh fade fade pass

# The decay run passes on each revision with its own expectations, so with the other's it must fail.
bench-fade-pair: eco-source
	BUILD=$(BUILD) bash scripts/revision_bench.sh base fade fail decay passes fade_out
	BUILD=$(BUILD) bash scripts/revision_bench.sh fade base fail decay passes fade_out

# Every tile as a routed netlist in the patched RTL. The base's netlist must fail on the runs
# whose outputs differ between the revisions, and both halves run before the target fails.
bench-fade-gates: eco-source
	@status=0; \
	BUILD=$(BUILD) bash scripts/revision_bench.sh --netlist $(BUILD)/eco/tile/final.v fade fade pass \
		decay decay_zero fade_out || status=1; \
	BUILD=$(BUILD) bash scripts/revision_bench.sh --netlist $(BUILD)/tile/final.v base fade fail \
		decay fade_out || status=1; \
	exit $$status
