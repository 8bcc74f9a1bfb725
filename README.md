# Hognose-OBW

Hognose-OBW is the persistence and occupied-bandwidth engine of a real-time spectrum analyzer's
acquisition ASIC, in ASAP7 at 1.0 GHz. It takes 512-point spectra from the FFT at four bins a
cycle, keeps an 8-bit density bitmap of amplitude row against bin, streams the bitmap to the
display with decay, and reports once per frame the two edges that hold a programmed share of the
averaged trace's power. It is built as three hardened levels: the density tile (`obw_tile`,
placed four times), the searcher (`obw_searcher`) and the top (`obw_top`), with 44 SRAM macros.
It ships in two revisions: the base, and the fade-to-zero revision, whose sweeps take every count
down to zero (doc/interface.rst, Revisions).

![Top level after routing (clean-9)](doc/images/top_routed.png)

## Status

- **Signed off** (SIGNOFF PASS): the base tile and the searcher (signoff-2, repeated from clean
  checkouts in clean-1, clean-3 and clean-5 to clean-9), and the fade-to-zero tile (eco-1, clean-3
  and clean-5 to clean-9: 144 cells added, none moved, loop slack +97.4 ps). All three pass the
  release bars (`signoff run --release`, release-3 and release-4).
- **Not signed off**: the top, in both revisions. The top of clean-9, laid out from the RTL with
  the control port's reset fix, passes DRC, LVS, equivalence, gate-level simulation, setup and
  hold at SS and FF (+31.5 ps and +1.6 ps), slew, capacitance and fanout, the clock and
  port-skew checks, the supply grid and the static IR drop (0.7457% and 0.7131% by the command,
  0.85% and 0.78% by the project's own check), and every one of the project's own scripts. It
  misses the control-mutant bar (12 of 20 against 14), which three different attempts have not
  met (below). The command ends SIGNOFF OPEN for the top and for the fade-to-zero top, which is
  the same database with the revision's tile: every check that fails stands on a pending row,
  and a release run fails on them (release-4). In release-4 the first run of the fade-to-zero
  top also failed the command's comparison of the netlist with the RTL, on a machine loaded with
  other runs, and passed it when run again alone.
- **Release 1.2.1** is commit 494c58a, which clean-9 built from a clean checkout, with release-4
  its release runs. The control port now takes no transfer after the first control edge of a core
  reset (doc/interface.rst, Resets, and run record reset-port-1). The tile, the searcher and the
  revision's tile are release 1.2's layouts byte for byte, and the top is laid out again in both
  revisions. Against release 1.2 it also holds the outline measure (`make signoff-outline`) and
  the compact top outline behind `TOP_OUTLINE=compact`, which is not the default and not
  released. The commits after it add run records and documents. **Release 1.2** was commit
  892bc53 (clean-8, release-3), which first counted every macro at the requirements' power
  (below), **release 1.1** commit c13ccc1, built by clean-7 (8c2ed89), and **release 1.0** commit
  b7edce1. Releases are named by commit; the repository carries no tags.
- The hand-off views of every level and both revisions come from `make handoff`
  (doc/integration.rst, Views).

### Power and IR drop in releases 1.1 and 1.2

Release 1.1 counted each SRAM macro twice, with the kit model's own power on top of the
requirements' figure (a register file at 6.94 mW instead of 1.5 mW). Release 1.2 times the macros
with a copy of the kit's Liberty without its power (`make macro-libs`), so each macro draws
exactly the requirements' figure. The layouts are the same in both, byte for byte (the final DEF
and GDS of clean-8 against clean-7).

| figure at TT | release 1.1 (clean-7, 8c2ed89) | release 1.2 (clean-8, 892bc53) |
|---|---|---|
| tile power, of it macros | 67.61 mW, 62.50 mW | 18.63 mW, 13.52 mW |
| searcher power, of it macros | 35.70 mW, 30.35 mW | 13.35 mW, 8.00 mW |
| fade-to-zero tile power | 67.65 mW | 18.67 mW |
| top power (base, fade-to-zero) | 314.80 mW, 314.95 mW | 96.53 mW, 96.68 mW |
| current per rail | about 450 mA | 137.9 mA |
| top IR drop by the command, VDD and VSS | 2.7061% and 2.588% (a `tool:` row) | 0.7457% and 0.7131% (pass) |
| top IR drop by the own check, VDD and VSS | 0.97% and 0.89% | 0.36% and 0.44% |
| partitions' IR drop by the command | tile 0.37%, searcher 0.35% | the same |

The macro figures are the requirements' and not characterised, so every power and drop figure is
an estimate. Release 1.2.1's new top draws 96.57 mW (fade-to-zero 96.72 mW) and reads the same
drop by the command. The own check reads 0.85% and 0.78% on its layout, with the worst node on a
top M1 rail under the strip (clean-9).

## Targets and results

Each figure names the run in runs/ that made it: signoff-2 (47dc714), clean-1 (64a570e), eco-1
(e352bbd), clean-3 (292e3bd), closure-5 (5c334d4, the top's flow in a build folder of its own),
clean-5 (bc176f8), clean-6 (0a9e8af), clean-7 (8c2ed89), sram-power-1 (072864c, the sign-off
runs on clean-7's databases at the corrected SRAM power), clean-8 (892bc53), reset-port-1
(dc897c7) and clean-9 (494c58a). clean-5 to clean-9 ran `make signoff` from clean checkouts. The
partitions' figures are the same in all of them, apart from the power and drop figures, which
changed with the SRAM power at sram-power-1. The top's figures are clean-9's, whose RTL holds the
control port's reset fix; clean-5 to clean-8 rebuilt closure-5's top (setup +37.1 ps, hold
+4.9 ps).

| target | requirement | base | fade-to-zero | run |
|---|---|---|---|---|
| function at every port against the reference model | cycle-exact | every bench run passes at every level | every run passes, RTL and ECO netlist | `make check`; reset-port-1; clean-9; eco-1 |
| sweep rate | 2 spectra per amplitude row | 2 | 2 | bench, `workload` |
| result latency | before the next frame ends (159 cycles) | 122 cycles | 122 cycles | bench, `workload` |
| lost counts | 0 | 0 | 0 | bench, `workload` |
| core clock at SS, 0.63 V, 100 C with OCV | 1.0 GHz | setup +144.3 ps tile, +43.5 ps searcher, +31.5 ps top | +97.4 ps tile | signoff-2, eco-1, clean-9 |
| hold at SS and FF | met | +10.6 ps tile, +9.8 ps searcher, +1.6 ps (FF) top | +10.6 ps tile | signoff-2, eco-1, clean-9 |
| slew at every pin, partitions' pins included | at most 320 ps | met at every level | met (tile) | signoff-2, eco-1, clean-9 |
| flat timing across the hierarchy | met at SS and FF | setup +31.5 ps, hold +1.6 ps (FF), both modes | the same | clean-9 (own script) |
| density loop slack at SS | one cycle, no exception | +176.1 ps | +97.4 ps | signoff-2, eco-1 |
| fade-to-zero ECO size | at most 150 cells added, 400 moved a tile | - | 144 added, 0 moved | eco-1 |
| tile outline | about 1.4:1, 54% | 95.63 x 68.31 um, 53.5% | the same | clean-1, eco-1 |
| searcher outline | about 1.2:1, 52% | 104.65 x 87.21 um, 51.2% | the same block | clean-1 |
| channels between partitions | at most 12 um | 11.61 um widest | the same layout | clean-9 (own script) |
| placed cells | about 108,000 | 91,477 and 44 macros; plan corrected | 92,017 and 44 macros | clean-9 (own script) |
| SLVT share | at most 28% of cells | 10.0% | 10.4% | clean-9 (own script) |
| static IR drop | 3% per rail (1% a partition, 2% the top), 1.5 mW per 1R1W macro, 1.0 mW per single-port macro | tile 0.37%, searcher 0.35%; top 0.7457% (VDD) and 0.7131% (VSS) by the command, 0.85% and 0.78% by the own check | tile 0.37%; top 0.7471% and 0.7146% by the command, 0.85% and 0.78% by the own check | signoff-2, sram-power-1, clean-9 |
| power at TT, estimate | - | tile 18.63 mW, searcher 13.35 mW, top 96.57 mW | tile 18.67 mW, top 96.72 mW | sram-power-1, clean-9 |
| idle standard-cell power | at most 15% of full load | 7.4% at TT | 7.4% at TT | clean-9 (own script) |
| clock skew, top against partitions | at most 100 ps | 43.0 ps at SS, 43.9 ps at FF | 43.0 ps at SS, 43.9 ps at FF | clean-9 (own script) |
| port skew | within 50 ps of the mean | 17.7 ps at SS | the same tree | clean-9 |
| scan chains | shift clean at every level | 30 top chains, 4 a tile, 4 in the searcher: 0 bits lost | the same | clean-9 (own script) |

## Open items

Every miss stands in `signoff/pending` with its figure:

- Control mutants at the top: 12 of 20 caught against a bar of 14 (closure-5, clean-6 to clean-9).
  Three different attempts have not met the bar. Tests at the ports caught none of the eight
  survivors (mutants-1). `make top-checks` catches 6 of them inside the top, but the command's
  benches compare ports only, on a flattened netlist. `make survivors` searched each survivor
  formally for an input sequence that changes a port (mutants-2). It proved that none exists for
  96, 98 and 101, found only the clear's own write at a RAM's pins for 100, and ended without a
  verdict for 90, 92, 102 and 107 after 2,400 s each (90 and 107 again after 7,200 s), so it found
  no test to add. The survivors are resets of fields that an empty slot carries, the edge detection
  of an apply, the results admission flag and the results FIFO's clock gate (doc/design_review.rst,
  Mutant survivors at the top).
- The top's sign-off record: the top has had no whole run without a miss, so runs/signoff.csv holds
  no row for it.
- The fade-to-zero top is the base top's database with the revision's tile, so it carries the same
  misses.

The sign-off command takes each hardened block's power at one M1 node at the block's centre,
while the blocks' supply pins are M6 straps joined to the top's M7 straps by vias. With each macro
counted twice it read 2.71% at the top, over the 2.0% share, and stood as a fault of the command
in release 1.1. At the requirements' SRAM power it reads 0.7457% and passes. The project's own
check `make signoff-top-ir` (scripts/signoff_top_ir.py, part of `make signoff-scripts`) still
runs beside it: it solves the top's supply wires and vias as a resistive mesh, with each block
drawing its signed-off power through its pins and their vias, and the top fed where the chip's
M8 mesh (10.8 um for each net, doc/integration.rst, Power) crosses the top's M7 straps.

A compact top outline (doc/plan.rst, Compact top outline) would take the top from 77,318 um2 to
62,806.4 um2. It has been routed and signed off as a trial behind `TOP_OUTLINE=compact`, outside
make, with a copy of the top's configuration holding its own feed points (outline-1 to
outline-4). The latest trial passes DRC, LVS, the IR drop (0.697%), clock slew (18.9 ps) and
slew at every pin, and misses setup at SS by 60.7 ps on a path from the framer's state to the
strip, through clock skew left by the routed balance; a planned clock chain since then routes
as estimated (outline-5, not yet through the ECO rounds). It is not released; the released outline
stays the default. Its review finding O1 (trace lane budgets) is settled in the plan without a
new constraint file (doc/design_review.rst).

The command checks no slew at the top's own ports, since no Liberty limit applies there. The
top's ECO rounds hold the ports to 320 ps as well (clean-9 ends with none over).

## Building and checking

The project needs the `signoff` command, Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator,
Icarus Verilog 13 and KLayout on the path, and the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `signoff` is the project's sign-off: only its SIGNOFF PASS counts as signed off.

- `make check` is the test command. `.ci/run` installs what it needs and calls it. It runs the
  lock, design, bench, coverage and mutant checks at every level, both revisions' benches and the
  pair of runs that tells them apart, the top's inside checks, the tile through placement with
  its constraint, floorplan and scan checks, `signoff run --early` at every level, a four-state
  simulation and the testbench at 48 and 96 rows, and prints `N passed, N failed`.
- `make signoff` builds both revisions of every level from RTL to GDS and their hand-off views,
  writes the memory macros' Liberty without power (`make macro-libs`), runs `signoff` on tile,
  searcher, top, tile-eco and top-eco, then the project's own scripts on both revisions
  (`make signoff-scripts`: scan shift, four-state simulation, flat timing, clock skew,
  utilization, SLVT share, idle power, channels, cell and macro counts, the top's IR drop), and
  the revision's gate-level runs (`make bench-fade-gates`). From a clean checkout (clean-8,
  `make -j2 signoff THREADS=4`, 2 h 48 min) both revisions' flows and views took 1 h 39 min,
  the sign-off runs (scripts/signoff_levels.sh) 40 min with the three partitions side by side
  and then the two tops side by side, since a top's run reads its partitions' reports, the own
  scripts of both revisions 28 min and the gate-level runs 3 min. clean-9 took 3 h 38 min on a
  machine shared with a second build and the release runs.
- `make handoff` gathers both revisions' views into `build/handoff`, with a SHA256SUMS file
  (clean-9: 54 views and the loop slack record; their sums are in runs/clean-9-handoff.sha256).
- `make place`, `make final-LEVEL`, `make views`, `make eco-tile` and `make views-eco` stop at a
  stage. Each stage saves a database and reruns only when the content of its inputs changes.
- `TOP_OUTLINE=compact` selects the compact top outline of the plan, which is in trial
  (outline-1 to outline-4) and not signed off; the released outline is the default. The
  sign-off configurations hold the released outline's feed points; flow/power_sources.py writes
  the compact outline's from its `3_pdn.odb`.
- `make rows-48`, `make rows-96`, `make four-state`, `make top-checks`, `make bench-fade`,
  `make bench-fade-gates` and `make scan-shift LEVEL=tile` run the project's own checks on their
  own. `make signoff-outline` measures the top's outline as a polygon (`OUTLINE_LIMIT` in um2
  makes it a check).
- `make survivors` searches the top's surviving control mutants for a test (mutants-2, about
  50 min at `THREADS=6`). It fails while a survivor is undecided or differs, and it does today.
- `python3 tests/generate_cases.py` regenerates the testbench cases from the reference model
  (`--fade` for the revision's expected outputs).

The RTL is frozen at commit db0012e, with two later changes in the top (2e82fbb, and dc897c7 for
the control port at a core reset; doc/plan.rst, RTL freeze). The fade-to-zero revision is a patch in eco/ that make applies to a copy.

## Documents

- doc/plan.rst: the plan, with the main sizes, floorplans, clocking, resets and power, and the
  fade-to-zero revision.
- doc/interface.rst: ports, registers and behaviour at every level, for both revisions.
- doc/integration.rst: clocks, resets, test, power and the hand-off views of both revisions.
- doc/design_review.rst: the reviews of the plan and of its revisions, and the test or run that
  covers each case.
- doc/verification.rst: the model, the cases and the testbench runs.
- doc/images: layout pictures made by flow/layout_image.py (routed) and flow/image.py (placed)
  from each level's build.
- runs/: the table of runs, the loop slack record and a record of each run that decided something.
