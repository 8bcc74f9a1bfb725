Verification
============

The top is verified by one self-checking testbench, ``obw_tb``, against a cycle model of
``obw_top`` written from the interface specification. The model gives every output port in every
cycle. A generator drives the model with each case's stimulus and stores the stimulus and the
expected outputs as hex files, and the testbench replays the stimulus into the design and compares
every output port in every cycle. The testbench has no model of its own, so a case is changed only
by changing its description in the generator and generating again.

Model
-----

The model reads its sizes and latencies from the package, so that the cases follow a change of
``AMPLITUDE_ROWS``. It decides each slot at its decision edge and processes it completely, in slot
order, as the tile function asks. Readout words then appear READOUT_ROUND_TRIP edges after their
sweep slot, and result beats STRIP_STAGES + TILE_LATENCY + 1 + SEARCH_LATENCY + 2 edges after the
last mark. The control side is modelled at control edges, with the core status values of the cycle
that ends there.

The model checks itself while the cases are generated:

- the readout FIFO never holds more than READOUT_FIFO_DEPTH words, and every issued sweep word
  is written into it,
- the results FIFO never holds more than RESULT_FIFO_DEPTH beats,
- a last mark comes after exactly 512 traces,
- no AXI valid waits on a ready that is still settling after a reset, since the design could
  take it either way.

The fade-to-zero revision is an option of the model (``Top(fade=True)``). It changes only the
decrement of a sweep's write-back, as the interface specification (Revisions) gives it.

Case files
----------

Each case has its own folder under ``tests/cases``. Every file begins with a comment line that
says it is generated. Expected values are stored as change events, one line whenever a group of
outputs changes, and a cycle field of all ones ends each list.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - file
     - line
     - fields
   * - ``info.hex``
     - 32 bits
     - number of cycles, then flags (bit 0 asks for the workload figures)
   * - ``stimulus.hex``
     - 48 bits
     - one line a cycle: ``rst_n`` 0, ``ctrl_rst_n`` 1, ``fft_tvalid`` 2, ``fft_tlast`` 3,
       ``rdo_tready`` 4, ``res_tready`` 5, ``ctl_awvalid`` 6, ``ctl_wvalid`` 7, ``ctl_bready`` 8,
       ``ctl_arvalid`` 9, ``ctl_rready`` 10, last beat of a frame with a result 11, beat 18:12,
       spectrum 31:20, AXI entry 47:32
   * - ``spectra.hex``
     - 144 bits
     - ``fft_tdata`` of beat *b* of spectrum *s* at line 128 *s* + *b*
   * - ``axi.hex``
     - 52 bits
     - ``ctl_awaddr`` 7:0, ``ctl_wdata`` 39:8, ``ctl_wstrb`` 43:40, ``ctl_araddr`` 51:44
   * - ``rdo.hex``
     - 92 bits
     - cycle 91:68, compared 67, ``rdo_tvalid`` 66, ``rdo_tuser`` 65, ``rdo_tlast`` 64,
       ``rdo_tdata`` 63:0
   * - ``res.hex``
     - 156 bits
     - cycle 155:132, compared 130, ``res_tvalid`` 129, ``res_tlast`` 128, ``res_tdata`` 127:0
   * - ``ctl.hex``
     - 68 bits
     - cycle 67:44, ``ctl_rdata`` compared 43, responses compared 42, readies compared 41,
       ``ctl_awready`` 40, ``ctl_wready`` 39, ``ctl_arready`` 38, ``ctl_bresp`` 37:36,
       ``ctl_bvalid`` 35, ``ctl_rresp`` 34:33, ``ctl_rvalid`` 32, ``ctl_rdata`` 31:0

The data of the FFT and AXI inputs is random while their valid is low, and ``fft_tlast`` is
random in idle cycles of the framing case. The cases are generated with fixed seeds:

.. code-block:: sh

   python3 tests/generate_cases.py                # every case into tests/cases
   python3 tests/generate_cases.py --fade         # the revision's outputs into tests/cases/fade_to_zero
   python3 tests/generate_cases.py --package build/obw_pkg_96.sv --output build/cases_96

The revision changes no input, so each case is generated once for each revision and the generator
checks that the stimulus, spectra and AXI table come out the same. ``tests/cases/fade_to_zero``
holds only ``rdo.hex``, ``res.hex`` and ``ctl.hex``, and only for the cases whose expected outputs
differ from the base: ``workload``, ``passes``, ``lanes``, ``decay`` and ``fade_out``. Every other
case has the same expected outputs in both revisions, and the generator stops if ``decay_zero``
does not.

Testbench
---------

The testbench takes the case from ``+test=NAME`` and the clock period from ``+period_ns`` (1.0 ns
by default). It reads the case's inputs from the folder ``+cases=DIR`` (``tests/cases`` by default)
and the expected outputs from ``+expected=DIR`` (the inputs' folder by default). ``ctrl_clk`` rises with every other rising edge of ``clk``, at edges 0, 2, 4 and so on,
and cycle *n* ends at edge *n*. Inputs are driven and outputs compared at the falling edge of
``clk`` in the middle of each cycle. Data when valid is low is compared too, since it must be zero.
A watchdog ends a run that goes 100 cycles past its case. The testbench stops after 20
mismatches, each printed with its cycle, port, expected and received value, and ends with
``BENCH PASS`` or ``BENCH FAIL``.

Some cycles are not compared, because the specification fixes when a reset is released at the
ports but not how many register stages its assertion passes through:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - outputs
     - cycles not compared, after the first edge of a reset
   * - all, at the start of a run
     - 12
   * - ``rdo_*`` and ``res_*``, core reset
     - 4, after which they must be zero until the reset ends
   * - ``ctl_awready``, ``ctl_wready``, ``ctl_arready``, core reset
     - none when that edge is a control edge, else 1, after which they must be low until the
       port accepts again
   * - every ``ctl_*`` output, control reset
     - 6
   * - ``ctl_rdata`` of a status register read accepted at these edges, core reset
     - 4

``scan_out`` is never compared, because in functional mode it shows the last register of each
chain.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 15 9 76

   * - run
     - cycles
     - covers (sections of the interface specification)
   * - ``workload``
     - 24,256
     - Sweep and readout at full rate, 140 spectra with both TREADY high, a whole pass and the
       revisit of its first 384 words. Decay shift *k* set to 7 and 0 to 6 for the first eight
       spectra. Counts pumped to 255 by short malformed spectra before the pass and read at 255
       on both visits. One result a frame at M = 1.
   * - ``framing``
     - 10,174
     - Spectrum framing at M = 1 and M = 2: 127 and 129 beats, missing ``fft_tlast``, early
       ``fft_tlast`` at beat 50 with and without the rest of the spectrum, a stray beat in the gap,
       no gap, a one-cycle hole, missing ``fft_tlast`` without a gap, a one-beat spectrum, and
       ``enable`` 0. Every fault is followed by good spectra whose result must match.
   * - ``resets``
     - 14,676
     - Resets: random inputs and then both resets at their minimum length, each reset alone and
       both together in mid-traffic and ending at beat 0, an AXI and an FFT access in the first
       cycle after each reset, and minimum-length resets of each kind at every cycle of a write
       and read (address and data together, address first, data first). A core reset whose
       first edge follows the decision of a frame's beat 127, while its last mark is in the strip.
       Two core resets in sustained spectra, first sampled at a control edge and at the edge
       between two, each with an apply and a read of SPECTRA presented in the control cycle after
       the reset's first control edge and held until the port accepts again, and the settings
       written before the reset then staged.
   * - ``reset_release``
     - 21,588
     - Core reset released at 30 offsets of a spectrum, among them the two that put the decision
       of beat 0 on the last edge of the power-on clear and on the first edge after it. The first
       good spectrum after each release must match.
   * - ``backpressure``
     - 13,000
     - Output FIFOs: ``rdo_tready`` low for 2000 cycles and random at three densities, the FFT
       stopped after a spectrum with and without readout backpressure, ``res_tready`` low after one
       beat and after none while frames arrive, and a pop at the admission edge (LOST counted).
   * - ``samples``
     - 12,424
     - Power and amplitude row at -131072, 131071 and zero, references and scales that clamp both
       ways, scale 0, M = 8 with full-scale samples, saturation at 255 and sweeps at every *k*.
   * - ``searcher``
     - 7,740
     - Searcher: DC only, all power in bin 511, all zero, bands (0, 511), (0, 0), (511, 511) and
       (300, 200), share 0, 1 and 65535, and a hopping and a steady tone at M = 1 and M = 2.
   * - ``settings``
     - 39,316
     - Commands and settings: apply at 19 offsets from beat 0 (both sides of beat 0 and beat 127),
       a window of 256 spectra with applies at window counts 0, 1 and 255, a control reset at
       count 100, then windows of 1 and 2.
   * - ``clears``
     - 10,039
     - Clears at M = 4: mid-window and mid-spectrum, during a sweep with readout backpressure,
       with apply in the same write, during a clear, with beat 0 decided at *F* - 1, *F*, *F* + 127
       and *F* + 128, during a search, and 2, 4, 8 and 12 edges after the decision of a frame's beat 127,
       while its last traces are still in the tiles (the frame keeps its result).
   * - ``phases``
     - 6,655
     - Register map, strobes, unmapped addresses, address and data in either order, a read and a
       write at one control edge, 1000 idle cycles before a window of four, and the FFT started on
       both phases of ``ctrl_clk`` while every status field is read, with drops, a malformed
       spectrum, lost results and a clear on each phase.
   * - ``passes``
     - 44,832
     - Two passes with gaps that place a sweep right after beat 127 on the same word and a bin
       right after the sweep of its word (Meeting requests), decay at every *k* seen on the next
       visit, and a count held at 255 with *k* = 7.
   * - ``lanes``
     - 49,748
     - Density loop and searcher targets: counts pumped to 255 with the row alternating from bin
       to bin, so that every increment reads the bank, powers up to 2 :sup:`35` at reference 512,
       and two passes whose gaps place a sweep right after beat 127 and a bin right after a sweep
       on a word of every tile at every *k*, with the words of the first pass read again in the
       second. Then frames of low power whose share leaves a target numerator within 512 of a
       multiple of 131,072, and shares 0, 1 and 65535.
   * - ``decay``
     - 72,573
     - Revisions (Density bitmap): one word for every *k*, pumped to the counts 0, 1,
       2 :sup:`k` - 1, 2 :sup:`k`, 255, 2 :sup:`k` + 1, 2 and 2 :sup:`k+1` - 1 and swept at that
       *k*. For every *k*, bins of beats 120 to 127 back to back on one word of each tile right
       before its sweep, on counts of 0 to 2 and, at *k* = 7, on 254 and 255 (saturation), and
       bins of beats 0 to 7 back to back right after the sweep of a word of each tile, on counts
       of 0 to 3 and, in the word swept in the slot before beat 0, on 2 :sup:`k` - 1, 2 :sup:`k`
       and 2 :sup:`k` + 1. Every word is read again on the next pass. The generator checks the
       pumped counts, and the counts that the next pass must find against the table of the
       specification.
   * - ``decay_zero``
     - 72,573
     - The ``decay`` run's words, counts and meetings with every sweep at *k* = 0, so both
       revisions must give the same outputs.
   * - ``fade_out``
     - 104,152
     - Revisions: a word of each tile pumped to 255, 9, 8, 7, 5, 2, 1 and 0 and read on six sweep
       passes at *k* = 3. The generator checks the counts after every pass, among them the 5
       that reaches 0 on the fifth pass of the revision and stays 5 in the base.

The first twelve runs are those of the sign-off bench. They hold 254,448 cycles and take about
1.1 s together on the RTL in Verilator 5. A sign-off bench takes at most twelve runs, so
``decay``, ``decay_zero`` and ``fade_out`` run under make (see `Revision runs`_).

Figures
-------

The workload run prints three figures. The first two follow from the specification.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - figure
     - expected
     - measured at the ports
   * - ``result_latency_cycles``
     - 122
     - worst number of cycles from beat 127 of a frame on ``fft_*`` to the handshake of the last
       ``res_`` beat of its result
   * - ``spectra_per_row``
     - 2
     - spectra ended on ``fft_*`` between the first two handshakes with ``rdo_tuser``, divided by
       AMPLITUDE_ROWS and rounded up
   * - ``lost_counts``
     - 0
     - counts that a readout word lacks against the expected word, summed over every handshake

Checks inside the top
---------------------

A few rules of the specification and the plan cannot be seen at the top's ports, so the testbench
cannot check them. ``make top-checks`` binds a checker, ``obw_top_checks``
(tests/obw_top_checks.sv), into ``obw_top`` on the RTL. It then runs the testbench's twelve runs
and the idle run of ``idle_tb`` (4000 cycles after the power-on clear with the control port
polled) with the checker in place. Every register starts at a random value (Verilator seed 7), so
the checks also see what a reset leaves behind. A run passes when the testbench passes, no check
fails and the checker prints its summary with at least one clear judged, and the idle run must
judge at least 3000 quiet cycles. CI runs the target. The sign-off command's mutant runs see only
the ports, so these checks do not count there.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - check
     - rule, judged in every cycle
     - stated in
   * - slot fields
     - At each tile's inputs, every field that the slot's kind does not use is zero, the first
       and last marks come only on bin slots, and from the fourth edge of a core reset every
       input is zero.
     - interface specification (Tile ports)
   * - average clears
     - A clear slot captured at edge *t* has zeroed its word of the tile's average bank by edge
       *t* + TILE_LATENCY.
     - interface specification (Tile ports)
   * - idle gates
     - Every gate enable (four tiles, searcher, strip, readout and results FIFOs) is low in a
       quiet cycle that follows 160 quiet cycles and is followed by another.
     - plan (Clocking)

On the RTL ``make top-checks`` judged 3,853 quiet cycles in the idle run, 1,460 in ``clears`` and
1,310 in ``phases``, and 14,112 average-bank clears in ``resets``. Each check was seen to fail on
a copy of the RTL with a survivor's change (run record "Control mutants at the top").

``make survivors`` searches each control survivor of the command's draw for an input sequence that
makes a port of the top differ, with Yosys and ABC on a miter of the RTL and a copy with the
mutant's change. The model keeps the specified environment (``ctrl_clk`` rising with every second
rising edge of ``clk``, resets of at least their minimum length, test mode off) and starts both
designs from the reset state. The SRAM macros and the instances that a proof does not need are cut
out, with their outputs shared by both designs and their inputs compared like ports, and a macro
pin that the macro ignores while idle is held at zero in both. A difference comes with the
outputs that show it first, which is the test to add. Four mutants that the testbench catches run
alongside and must come out different. A survivor without a verdict in 2,400 s fails the target
(run record "Formal search of the control survivors").

Revision runs
-------------

The fade-to-zero RTL is the frozen RTL with the patch eco/fade_to_zero.patch applied to a copy
(``make eco-source``, into ``$(BUILD)/eco-src``). scripts/revision_bench.sh builds the testbench on
either RTL and runs the cases with either revision's expected outputs. A run that must fail passes
only when the testbench ends with ``BENCH FAIL`` after a mismatch on ``rdo_tdata``, so a case that
cannot be read does not count as the expected failure. CI runs the three RTL targets, and
``make signoff`` runs ``bench-fade-gates`` once both revisions' tiles are routed.

.. list-table::
   :header-rows: 1
   :widths: 20 12 14 30 24

   * - target
     - RTL
     - expected outputs
     - runs
     - outcome
   * - ``bench-base``
     - base
     - base
     - all fifteen
     - every run passes
   * - ``bench-fade``
     - fade to zero
     - fade to zero, the base's for ``decay_zero``
     - all fifteen
     - every run passes
   * - ``bench-fade-pair``
     - base, then fade to zero
     - the other revision's
     - ``decay``, ``passes``, ``fade_out``
     - every run fails on ``rdo_tdata``
   * - ``bench-fade-gates``
     - every tile as the revision's ECO netlist, then as the base's routed netlist, the rest
       the patched RTL
     - fade to zero, the base's for ``decay_zero``
     - ``decay``, ``decay_zero``, ``fade_out`` on the ECO netlist, then ``decay`` and
       ``fade_out`` on the base's, each from three random starts and from all ones
     - every run passes on the ECO netlist, and every run fails on ``rdo_tdata`` on the base's

The revision meets the throughput goals on its own bench. ``make bench-fade`` printed for the
workload run ``result_latency_cycles`` 122, ``spectra_per_row`` 2 and ``lost_counts`` 0, the same
as the base. In ``make bench-fade-pair`` the first mismatch of ``decay`` is at cycle 63,006, on
the word pumped for *k* = 1, whose two lanes holding 1 read back as 1 on the base and as 0 on the
revision. The three targets take about 45 s together with two threads, most of it in Verilator's
builds. ``decay_zero`` and ``fade_out`` added no time that we could measure (12, 12 and 21 s
before and after).

A sign-off bench of the revision takes the base's twelve runs with ``decay`` in place of
``phases``, and with ``+expected=tests/cases/fade_to_zero`` on ``workload``, ``passes``, ``lanes``
and ``decay``. ``phases`` covers the top's control port, which is the same in both revisions.

This bench ran in the ``tile-eco`` sign-off of run eco-1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - result
   * - bench, patched RTL
     - all twelve runs pass, and ``workload`` gives ``result_latency_cycles`` 122,
       ``spectra_per_row`` 2 and ``lost_counts`` 0
   * - gate-level simulation
     - all twelve runs pass on the patched synthesized netlist and on the ECO netlist of the
       routed tile, each from three random starts and from all ones
   * - mutants
     - 29 of 30 caught (96.7%), and 19 of 20 in control logic (95%)
   * - coverage
     - lines 100% (155 of 155), branches 97.9% (46 of 47)

``decay_zero`` and ``fade_out`` are not among the sign-off bench's runs, so
``make bench-fade-gates`` runs them at gate level. Every ``obw_tile`` is a routed netlist, the
rest of the design is the patched RTL, and the cells are modelled by
scripts/signoff_cell_models.py. Each run starts from three random states (Verilator seeds 1, 2
and 3) and from all ones. Verilator gives every word of an unpacked array the same value at a
random start, so tests/macro_words.sv draws each word of the memory macros again. The register
arrays of the top's RTL (the results FIFO, the strip stages, ``tile_hold``) still start with one
value repeated across each array. On the build of clean-7, and again in clean-8 as part of
``make signoff``, with the revision's ECO netlist and its expected outputs, all twelve runs
passed. With the base's routed netlist against the same
outputs, ``decay`` and ``fade_out`` failed on ``rdo_tdata`` from every start, first at cycles
63,006 and 21,156 as on the RTL. ``decay_zero`` stays out of that pair, since its outputs are
the same in both revisions. The target took 166 s with four threads, about 100 s of it in the
two Verilator builds.

The script was seen to fail in gate mode on a missing or empty netlist argument, a netlist cut
short, a run limit of 1 s, ``decay_zero`` named as a failing pair, and either netlist claimed as
the other revision.

The revision's top bench runs in the whole ``top-eco`` sign-off of ``make signoff`` (clean-5 to
clean-8). Its twelve runs pass on the RTL and at gate level with the revision's expected
outputs on ``workload``, ``decay``, ``passes`` and ``lanes``.

The script was seen to fail on bad input: a mixed pair on a case whose outputs are the same in
both revisions (``revision_bench.sh fade base fail framing``), a case that does not exist, a pair
that is not allowed (base RTL against the revision's outputs expected to pass), and the testbench
alone with ``+expected`` on a missing folder.

The revision's runs were also seen to catch the term without its nonzero test, which turns a
count of 0 into 255. With the line changed in a copy of the patched RTL
(``revision_bench.sh fade fade pass decay decay_zero fade_out`` with ``ECO_SOURCE`` on the copy),
all three runs failed on ``rdo_tdata``. The first mismatches were all-zero words read as
``ffffffffffffffff`` at cycle 62,045 in ``decay`` and ``decay_zero`` and at cycle 21,476 in
``fade_out``.

Model choices
-------------

Where the specification leaves room, the model takes the choices below. No case was written for
three rules of the specification: a clear whose *F* is the decision edge that ends a spectrum, a
write of AVERAGE with bits 31:4 set, and an access to an address that is not a multiple of 4.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - point
     - choice
   * - Beat that ends a malformed spectrum
     - A bin slot with the abandon mark. A malformation by ``fft_tvalid`` low puts the mark on the
       slot of that edge.
   * - First and last marks
     - Only on slots of the last spectrum of a window.
   * - Frame number
     - 0 for the first result after a core reset. Frames whose result is lost still count.
   * - In-flight sweep words
     - A word whose write edge is the current edge still counts as in flight.
   * - AXI master during a control reset
     - Valids low, and a transfer in progress is dropped.
