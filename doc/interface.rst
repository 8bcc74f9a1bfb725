Interface and behaviour
=======================

Hognose-OBW takes 512-point spectra from the FFT at four bins per cycle, keeps an 8-bit density
bitmap of amplitude against frequency, streams that bitmap out with decay, and measures the
occupied bandwidth of an averaged trace once per frame. This note gives what is seen at every
port and register of the three levels (``obw_top``, ``obw_tile``, ``obw_searcher``), fully enough
to verify from. Sizes and latencies named in capitals are the constants of the package
(``rtl/obw_pkg.sv``), where each is given once.

Conventions
-----------

- Edge *n* is the *n*-th rising edge of ``clk``. Cycle *n* is the interval that ends at edge *n*.
  A register captures at edge *n* the value that its input has in cycle *n* and holds it in
  cycle *n* + 1.
- ``ctrl_clk`` rises at every other ``clk`` edge. Those edges are called control edges.
- A beat or transfer "at edge *n*" is one whose valid and ready are both high in cycle *n*.
- Bin *b* (0 to 511) of a spectrum is carried in beat *b* / 4, lane *b* mod 4. Tile *t* receives
  the bins with *b* mod 4 = *t*, and calls bin 4 *k* + *t* its bin *k* (0 to 127).
- Counts, sums and fields are unsigned unless stated otherwise.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``ctrl_clk``
     - in
     - 1
     - control clock, ``clk`` divided by 2 and rising with it (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - core-domain reset, active low, asynchronous assertion
   * - ``ctrl_rst_n``
     - in
     - 1
     - control-domain reset, active low, asynchronous assertion
   * - ``fft_tvalid``
     - in
     - 1
     - beat valid (there is no TREADY)
   * - ``fft_tlast``
     - in
     - 1
     - last beat of a spectrum (beat 127)
   * - ``fft_tdata``
     - in
     - 144
     - lane *l* in bits [36 *l* + 35 : 36 *l*], I (signed) in the low 18 bits, Q (signed) in the high 18
   * - ``rdo_tvalid``, ``rdo_tready``
     - out, in
     - 1, 1
     - readout stream handshake
   * - ``rdo_tdata``
     - out
     - 64
     - one bitmap word, lane *l* (count of bin 32 *g* + 4 *l* + *t*) in bits [8 *l* + 7 : 8 *l*]
   * - ``rdo_tuser``
     - out
     - 1
     - first word of a sweep pass (row 0, group 0, tile 0)
   * - ``rdo_tlast``
     - out
     - 1
     - last word of a row (group 15, tile 3)
   * - ``res_tvalid``, ``res_tready``
     - out, in
     - 1, 1
     - results stream handshake
   * - ``res_tdata``
     - out
     - 128
     - result beat, see `Results`_
   * - ``res_tlast``
     - out
     - 1
     - second beat of a result
   * - ``ctl_awvalid``, ``ctl_awready``, ``ctl_awaddr``
     - in, out, in
     - 1, 1, 8
     - AXI4-Lite write address on ``ctrl_clk``
   * - ``ctl_wvalid``, ``ctl_wready``, ``ctl_wdata``, ``ctl_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``ctl_bvalid``, ``ctl_bready``, ``ctl_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response, always OKAY
   * - ``ctl_arvalid``, ``ctl_arready``, ``ctl_araddr``
     - in, out, in
     - 1, 1, 8
     - AXI4-Lite read address
   * - ``ctl_rvalid``, ``ctl_rready``, ``ctl_rdata``, ``ctl_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data, always OKAY
   * - ``test_mode``
     - in
     - 1
     - forces every clock gate on and gives ``rst_n`` and ``ctrl_rst_n`` direct control; 0 in use
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in use
   * - ``scan_in``, ``scan_out``
     - in, out
     - SCAN_CHAINS
     - scan chains; bits 4 *t* to 4 *t* + 3 belong to tile *t*, 16 to 19 to the searcher, 20 to 29
       to the top's own registers (20 to 27 on ``clk``, 28 and 29 on ``ctrl_clk``)

``ctl_awprot`` and ``ctl_arprot`` are not implemented. All outputs are driven from registers.
At every port of every level, data and tags are zero in a cycle in which their valid is low
(``rdo_tdata``, ``rdo_tuser`` and ``rdo_tlast`` with ``rdo_tvalid``, the results stream likewise,
``ctl_rdata`` with ``ctl_rvalid``, and the tile and searcher outputs with their valids).

Spectrum framing
----------------

The FFT sends 128 consecutive beats per spectrum, ``fft_tlast`` on beat 127, then normally 32
cycles with ``fft_tvalid`` low. The top registers ``fft_*`` at every edge and decides the beat at
the next edge (its decision edge): a beat on the port in cycle *c* has decision edge *c* + 1.
Every rule below is stated at decision edges.

A boundary is a cycle with ``fft_tvalid`` low or a beat with ``fft_tlast`` high. The framer has
four states:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - state
     - behaviour
   * - SYNC
     - Discards beats without counting them. A boundary moves it to ARMED. It is the state after
       reset.
   * - ARMED
     - The next beat is beat 0 of a spectrum. The spectrum is accepted and the framer moves to
       RECEIVE, unless ``enable`` is 0 or a clear is running at that decision edge. Then it is
       dropped whole, ``dropped`` counts it, and the framer moves to DROP.
   * - RECEIVE
     - Each beat becomes a bin slot for all four tiles.
   * - DROP
     - Follows the beats of a dropped spectrum without issuing slots.

In RECEIVE and DROP the framer counts beats. The spectrum ends as follows:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - event at beat count *c*
     - next state
     - effect in RECEIVE
   * - beat 127 with ``fft_tlast``
     - ARMED
     - good spectrum: ``spectra`` counts it, the averaging window advances, and SWEEP_CREDITS
       sweep credits are granted
   * - beat 127 without ``fft_tlast``
     - SYNC
     - malformed
   * - beat *c* < 127 with ``fft_tlast`` (beat 0 included)
     - ARMED
     - malformed
   * - ``fft_tvalid`` low before beat 127
     - ARMED
     - malformed

A malformed spectrum counts in ``malformed``, restarts the averaging window, and sends an
abandon mark to the searcher on the slot of that decision edge. Bins already issued stay in the
bitmap. The early ``fft_tlast`` is itself a boundary, so the next spectrum is taken. In DROP
the same events end the spectrum with no count and no abandon mark. Beats past beat 127 are
discarded in SYNC. A cycle with ``fft_tvalid`` low is a boundary, so the first complete spectrum
after reset, after a clear or after silence is accepted.

A clear that starts while the framer is in RECEIVE aborts the spectrum. Its later beats are
dropped in DROP and ``dropped`` counts it once, at edge *F*. When *F* is the decision edge of the
spectrum's ending beat or ending cycle, the clear wins over the table above, so ``dropped``
counts the spectrum and ``spectra`` and ``malformed`` do not.

Slots and sequencing
--------------------

At each decision edge the top sends every tile one slot. The choice is made in this order:

1. A bin slot to all four tiles, when the framer accepts a beat in RECEIVE.
2. A clear slot to all four tiles, while a clear runs. Clear slot *a* (0 to 127) writes zero to
   word *a* of every bank of every tile. Bins never meet a clear, because the framer drops all
   beats while a clear runs.
3. A sweep slot to one tile, when the sweep may issue (see `Sweep and readout`_).
4. An empty slot.

A slot carries the settings that apply to it. Bin slots carry the spectrum's reference, scale and
average length, and whether the spectrum is the first or the last of its averaging window. Sweep
slots carry the decay shift *k* in effect at their decision edge.

Clears
~~~~~~

A clear runs for CLEAR_SLOTS consecutive decision edges, *F* to *F* + 127, with clear slot *a* at
edge *F* + *a*. At edge *F* the sweep position returns to word 0, the sweep credits are
withdrawn, the averaging window restarts, ``clear_done`` falls, and the slot of edge *F* carries
an abandon mark. ``clear_done`` rises at edge *F* + 128. A clear command during a clear starts it
again from word 0. A clear whose *F* is the edge at which the running one would end (its
*F* + 128) also starts, and ``clear_done`` stays low. A clear runs after every core reset (the
power-on clear) and on each clear command.

Tile function
-------------

Each tile processes its slots in order, and the outcome is exactly that of processing each slot
completely before the next.

Power and amplitude row
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - quantity
     - definition
   * - power *p*
     - I * I + Q * Q, 36 bits (I and Q signed 18 bits)
   * - log2 power *L*
     - 0 for *p* = 0. Otherwise *n* = floor(log2 *p*) and *L* = 64 *n* + (floor(64 *p* / 2 :sup:`n`) - 64),
       a 12-bit number with 6 fraction bits
   * - difference *d*
     - *L* - reference (signed)
   * - row
     - floor(*d* * scale / 1024), clamped to 0 .. AMPLITUDE_ROWS - 1. Scale has 4 fraction bits
       and *d* has 6, so the division removes both.

Density bitmap
~~~~~~~~~~~~~~

Count (row, *k*) of a tile is lane *k* mod 8 of word (row mod 8) * 16 + *k* / 8 of density bank
row / 8. A bank holds 128 words of eight 8-bit lanes.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - slot
     - effect on the density bitmap
   * - bin
     - Count (row, *k*) becomes min(count + 1, 255).
   * - sweep (row *r*, group *g*)
     - Word (*r* mod 8) * 16 + *g* of bank *r* / 8 is sent on the readout port as it stands, and
       each lane *c* of it is written back as *c* - *d*, with the decrement *d* of the revision
       (see `Revisions`_).
   * - clear (word *a*)
     - Word *a* of every density bank becomes zero.

Revisions
~~~~~~~~~

The design ships in two revisions, which differ only in the decrement of a sweep's write-back:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - revision
     - decrement *d* of a lane holding *c*
   * - base
     - *c* >> *k*, so a count below 2 :sup:`k` keeps its value
   * - fade to zero
     - *c* >> *k*, but at least 1 when *c* > 0, so every count reaches zero. *d* is 0 for *c* = 0.

The written-back count for the counts that verification must cover is below. Where the two
revisions differ, the base's count is given first.

.. list-table::
   :header-rows: 1
   :widths: 10 14 14 14 20 14 14

   * - *k*
     - 2 :sup:`k` - 1, 2 :sup:`k`
     - *c* = 0
     - *c* = 1
     - *c* = 2 :sup:`k` - 1
     - *c* = 2 :sup:`k`
     - *c* = 255
   * - 0
     - 0, 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 1, 2
     - 0
     - 1 / 0
     - 1 / 0
     - 1
     - 128
   * - 2
     - 3, 4
     - 0
     - 1 / 0
     - 3 / 2
     - 3
     - 192
   * - 3
     - 7, 8
     - 0
     - 1 / 0
     - 7 / 6
     - 7
     - 224
   * - 4
     - 15, 16
     - 0
     - 1 / 0
     - 15 / 14
     - 15
     - 240
   * - 5
     - 31, 32
     - 0
     - 1 / 0
     - 31 / 30
     - 31
     - 248
   * - 6
     - 63, 64
     - 0
     - 1 / 0
     - 63 / 62
     - 63
     - 252
   * - 7
     - 127, 128
     - 0
     - 1 / 0
     - 127 / 126
     - 127
     - 254

Increments, the readout word, clears and every port are the same in both revisions, and so is the
ID register, which reads 0x4F425701 in both. The ID sits in the top, which both revisions share, so
software tells them apart by behaviour. With DECAY at 1, a count that one bin has set to 1, in a
row that no later bin reaches, reads as 1 on every later pass of the base. The fade-to-zero
revision reads it as 1 on the next pass and as 0 on the pass after.

Where a sweep meets bins on its word (see `Meeting requests`_), only the sweep's write-back
differs between the revisions. For lane *j* of a word at *k* = 3:

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - slots, in consecutive cycles
     - lane *j* read out
     - lane *j* afterwards, base / fade to zero
   * - bin on lane *j* holding 0, then the sweep
     - 1
     - 1 / 0
   * - bin on lane *j* holding 255, then the sweep
     - 255
     - 224 / 224
   * - sweep with lane *j* holding 1, then a bin on lane *j*
     - 1
     - 2 / 1
   * - bins on the other lanes while lane *j* holds 1
     - not read
     - 1 / 1

A count of 5 at *k* = 3 stays 5 in the base and reaches 0 after exactly five sweeps in the
fade-to-zero revision (5, 4, 3, 2, 1, 0).

Average and trace
~~~~~~~~~~~~~~~~~

Word *k* of the average bank holds the accumulator of bin *k* (bits 43:0, bits 63:44 zero). A
bin slot computes *new* = *p* on the first spectrum of a window and *new* = accumulator + *p*
otherwise, and writes *new* back. On the last spectrum of a window the tile also sends *new* >>
*m* on its trace port, where the window is M = 2 :sup:`m` spectra. With *m* = 0 every spectrum is
both first and last, so the trace is *p*. A clear slot writes zero to word *a* of the average bank.

Averaging window
~~~~~~~~~~~~~~~~

The top keeps the window count *w* (0 to M - 1). At the decision edge of beat 0 of an accepted
spectrum, a window with *w* = 0 takes its *m* from the staged settings. The spectrum is first
when *w* = 0 and last when *w* = 2 :sup:`m` - 1. A good end sets *w* to 0 after the last spectrum
and to *w* + 1 otherwise. A malformed spectrum and a clear set *w* to 0.

Trace marks
~~~~~~~~~~~

Bin slots of a last spectrum carry a trace. Beat 0's slot also carries the first mark, and beat
127's slot the last mark when ``fft_tlast`` is high on it. An abandon mark rides on the slot of
a malformation and on the first slot of a clear. The marks pass through the tiles with the traces,
so the searcher sees them in slot order.

Sweep and readout
-----------------

The sweep visits words in the order row 0 to AMPLITUDE_ROWS - 1, within a row group 0 to 15, and
within a group tile 0 to 3. Sweep position *s* (0 to 64 * AMPLITUDE_ROWS - 1) is word (*r*, *g*,
*t*) with *r* = *s* / 64, *g* = (*s* / 4) mod 16 and *t* = *s* mod 4. Word (*r*, *g*, *t*) holds
bins 32 *g* + 4 *l* + *t*, *l* = 0 to 7. A pass takes 64 * AMPLITUDE_ROWS words and wraps to
position 0.

A sweep slot issues at a decision edge when all of these hold in the cycle before it:

- no bin slot and no clear slot takes the edge,
- the sweep credit count is above zero (each good spectrum sets it to SWEEP_CREDITS (32), and each
  sweep slot takes one),
- occupancy + in flight < READOUT_FIFO_DEPTH, where occupancy is the number of words in the readout
  FIFO and in flight is the number of sweep slots issued whose FIFO write edge has not passed.

A sweep slot issued at edge *s* writes its word into the readout FIFO at edge *s* +
READOUT_ROUND_TRIP, tagged with ``rdo_tuser`` (position 0) and ``rdo_tlast`` (group 15, tile 3).
With ``rdo_tready`` high the 32 idle cycles after each spectrum give 32 words, so a pass takes two
spectra per row. Backpressure pauses the sweep, and the sweep then resumes at the next idle slot,
never in a bin slot. No word is lost or repeated.

Output FIFOs
~~~~~~~~~~~~

Both output FIFOs behave alike. Their contents change only at edges. In the cycle after an edge,
TVALID is high when the FIFO holds a word and TDATA is its oldest word. At an edge where TVALID and
TREADY are both high the oldest word leaves, and a word written at that edge joins. A word written
into an empty FIFO at edge *n* is on the port in cycle *n* + 1.

Searcher
--------

The searcher takes the four trace lanes of one slot together. Between a first mark and a last mark
it writes the prefix sum P(4 *k* + *t*) of the frame's 512 traces, at most 45 bits, to bank *t*,
word *k*, of its filling set. A first mark restarts the sum and the word count. At a last mark the
sets swap, the frame's share and band are latched, and the search runs on the full set. An abandon
mark discards the filling set, and traces are then ignored until the next first mark. A frame that
has already swapped keeps its result. The frame's share and band are the staged values at the
decision edge of its beat 127.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - quantity
     - definition
   * - total
     - P(511)
   * - targets
     - T_low = floor(total * (65536 - share) / 131072), T_high = floor(total * (65536 + share) / 131072)
   * - edge bin *n*
     - the first *n* with P(*n*) > T, for each target; P(-1) = 0
   * - edge
     - 65536 *n* + floor(65536 * (T - P(*n* - 1)) / (P(*n*) - P(*n* - 1))), 25 bits
   * - band power
     - P(high) - P(low - 1) for low <= high, with P(-1) = 0
   * - no power
     - total = 0: both edges are 0 and no division is made
   * - band reversed
     - low > high: the band power is 0

Results
~~~~~~~

A result is two beats. Beat 0 is registered at the searcher's output SEARCH_LATENCY edges after the
searcher captures the last mark, and beat 1 one edge later. Each beat reaches the results FIFO two
edges after it leaves the searcher. A result is admitted only when the FIFO has room for both beats
(occupancy at most RESULT_FIFO_DEPTH - 2 in the cycle before beat 0 is written); otherwise both
beats are dropped and ``lost`` counts it at the edge at which beat 0 would have been written.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - beat
     - bits
     - field
   * - 0
     - 24:0
     - low edge, 1/65,536 bin
   * - 0
     - 56:32
     - high edge
   * - 0
     - 64
     - no power
   * - 0
     - 65
     - band reversed
   * - 0
     - 111:96
     - frame number, counting swaps since the searcher's reset from 0, modulo 65,536
   * - 1
     - 44:0
     - total power
   * - 1
     - 108:64
     - band power

Other bits are zero. ``res_tlast`` is high on beat 1.

Latencies at the ports
~~~~~~~~~~~~~~~~~~~~~~

For a beat on ``fft_*`` in cycle *c*: its decision edge is *c* + 1, its slot is at the tile inputs at
edge *c* + 1 + STRIP_STAGES, and the tile's readout and trace registers hold its results from edge
*c* + 1 + STRIP_STAGES + TILE_LATENCY. The searcher captures the trace one edge later. For a frame
whose beat 127 is on the port in cycle *c*, beat 0 of the result is written into the results FIFO at
edge *c* + 1 + STRIP_STAGES + TILE_LATENCY + 1 + SEARCH_LATENCY + 2, so with ``res_tready`` high the
result leaves before the next frame ends.

Control
-------

The control port is an AXI4-Lite slave on ``ctrl_clk``. Paths between ``ctrl_clk`` and ``clk`` are
synchronous and have no synchroniser.

Write and read channels
~~~~~~~~~~~~~~~~~~~~~~~

The write side accepts the address and the data in either order or together. The register is
written at the control edge at which the second of them is accepted (the write edge), and
``ctl_bvalid`` is high from the control cycle after it. ``ctl_awready`` and ``ctl_wready`` stay low
from that edge until the response has been taken. After the address alone ``ctl_awready`` is low
until the response has been taken, and ``ctl_wready`` likewise after the data alone. The read side
accepts an address when no read response is pending, captures the register at that control edge,
and raises ``ctl_rvalid`` from the control cycle after it. The readies are high again from the
control cycle after the response is taken, both domains being out of reset. A read and a write
can be accepted at the same control edge. The read then returns the value before the write. An
address that is not a multiple of 4 is unmapped. Reads of unmapped addresses return zero and
writes to them are ignored. ``ctl_wstrb`` selects bytes.

Registers
~~~~~~~~~

Settings registers hold what was written. They take effect only through an apply command.

.. list-table::
   :header-rows: 1
   :widths: 10 16 12 14 48

   * - offset
     - name
     - bits
     - reset
     - function
   * - 0x00
     - CONTROL
     - 0
     - 1
     - enable: spectra are accepted
   * - 0x04
     - COMMAND
     - 1:0
     - 0
     - write 1 to bit 0 to apply the settings, to bit 1 to clear; reads 0
   * - 0x08
     - REFERENCE
     - 11:0
     - 0
     - log2 power of row 0, 6 fraction bits
   * - 0x0C
     - SCALE
     - 7:0
     - 0x20
     - rows per unit of log2 power, 4 fraction bits
   * - 0x10
     - DECAY
     - 2:0
     - 1
     - decay shift *k*
   * - 0x14
     - AVERAGE
     - 3:0
     - 0
     - *m*, window of 2 :sup:`m` spectra; bits 3:0 above 8 are stored as 8, and bits 31:4 are
       ignored
   * - 0x18
     - SHARE
     - 15:0
     - 64881
     - occupied share, 1/65,536
   * - 0x1C
     - BAND
     - 8:0, 24:16
     - 0, 511
     - band low and high bin
   * - 0x20
     - STATUS
     - 0
     - 0
     - ``clear_done``, read only
   * - 0x24
     - SPECTRA
     - 31:0
     - 0
     - good spectra, read only, wraps
   * - 0x28
     - MALFORMED
     - 31:0
     - 0
     - malformed spectra, read only, wraps
   * - 0x2C
     - DROPPED
     - 31:0
     - 0
     - dropped spectra, read only, wraps
   * - 0x30
     - LOST
     - 31:0
     - 0
     - results dropped at a full results FIFO, read only, wraps
   * - 0x34
     - ID
     - 31:0
     - 0x4F425701
     - design identifier, read only

Bits outside the listed fields read as zero and are ignored on writes. The status registers live
in the core domain and are reset by ``rst_n``. A read captures the value that they hold in the
cycle ending at its control edge.

Commands and settings
~~~~~~~~~~~~~~~~~~~~~

A command written at write edge *E* is a level on ``ctrl_clk`` for one control cycle. The core
detects its rising edge, so it acts exactly once, at edge *E* + 1, and the decisions that it
changes are those at edges *E* + 2 and later. The core's copy of each command level is reset to
1, so a reset of either domain alone never creates a command.

An apply copies every settings register into the core's staged settings at edge *E* + 1. A clear
command starts a clear with *F* = *E* + 2. When both bits are written together, the clear starts
with the new settings staged. The staged settings reach the datapath only at these points, so no
spectrum, sweep or frame sees a mixture:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - taken
   * - enable, reference, scale
     - at the decision edge of beat 0 of each spectrum
   * - *m*
     - at the decision edge of beat 0 of a spectrum that starts a window
   * - *k*
     - at the decision edge of each sweep slot
   * - share, band low and high
     - at the decision edge of beat 127 of a frame's last spectrum, as one set

Resets
------

Each domain has its own reset synchroniser in the top, asserted asynchronously and released
through two stages. Every other register is reset synchronously, so the clocks must run during a
reset. ``rst_n`` must stay low for at least 16 ``clk`` cycles and ``ctrl_rst_n`` for at least 8
``ctrl_clk`` cycles.

- Core reset (``rst_n``). If ``rst_n`` is first sampled high at edge *r*, the core logic works
  from edge *r* + 2, and the power-on clear runs with *F* = *r* + 2. Beats on ``fft_*`` up to
  cycle *r* + 1 are discarded, so the decision at edge *r* + 2 sees a boundary. The framer starts
  in SYNC, the staged settings take their reset values, the counters and FIFOs are emptied and the
  sweep restarts at word 0. Words and results inside the core are lost. The control registers keep
  their contents.
- Control reset (``ctrl_rst_n``). The control registers take their reset values and a transfer in
  progress is abandoned. The core keeps running with its staged settings.
- ``ctl_awready``, ``ctl_wready`` and ``ctl_arready`` are low from the control cycle after the
  first control edge at which either reset is seen. A transfer taken at that edge is abandoned in
  a control reset and completed in a core reset, where a command in it is lost. A response already
  accepted is still given during a core reset.
- If ``ctrl_rst_n`` is first sampled high at control edge *q*, the three readies are high from the
  control cycle after control edge *q* + 2, provided the core is out of reset, so the first access
  can complete at control edge *q* + 3. After a core reset alone the port accepts again from the
  second control edge after edge *r* + 2.
- ``rdo_tvalid`` and ``res_tvalid`` are low from the cycle after the second ``clk`` edge of a core
  reset (a word or result beat can still leave at that edge), and the status registers take their
  reset values at its first edge. The FFT port discards beats during a core reset.
- A core reset can cut the readout stream inside a row and the results stream after beat 0 of a
  result, so their receivers take ``rst_n`` as their reset.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - Bins of one column group in consecutive slots (one word, different lanes)
     - Each increment sees the previous one. The word gains every count.
   * - Two bins on one count in consecutive spectra or slots
     - Both count, saturating at 255.
   * - Sweep slot right after beat 127 on the same word
     - The readout word includes the bin of beat 127, and the decay applies after it.
   * - Bin right after a sweep of its word
     - The bin increments the decayed count.
   * - Bins in consecutive slots on one word, then its sweep, or a sweep, then bins on its word
     - Exactly as if each slot were processed completely before the next, in both revisions. In
       the tile the second slot reads the bank in the cycle in which the first slot writes it back,
       so it takes the word from the forward register. A bin changes only its own lane, to
       min(*c* + 1, 255), and leaves the other seven as forwarded. A sweep sends the forwarded
       word, with every earlier bin in it, and writes back each lane with the revision's
       decrement. A count at 255 stays at 255 under a bin, and the decay after it still applies.
   * - Clear against bins
     - Cannot meet. Beats decided during a clear are dropped, and a spectrum in progress is aborted.
       Bins issued before the clear are cleared by it.
   * - Clear against sweep
     - The sweep is withheld during the clear and restarts at word 0. Words already issued still
       arrive at ``rdo_*``.
   * - Apply in mid-spectrum, mid-window or mid-search
     - The spectrum, window or frame in progress keeps its settings. The new ones apply from the
       next point in the settings table.
   * - Apply and clear written together
     - Both act at edge *E* + 1; the clear runs with the new staged settings.
   * - ``rdo_tready`` low
     - The FIFO fills to READOUT_FIFO_DEPTH at most and the sweep pauses. No word is lost.
   * - ``res_tready`` low
     - The results FIFO holds two results; a further result is dropped whole and counted in LOST.
   * - Read and write of one register at one control edge
     - The read returns the value before the write.
   * - A trace, a last mark and an abandon mark
     - The searcher handles them in slot order. An abandon on the same slot as a last mark wins, but
       the top never sends both on one slot.
   * - Reset of one domain alone
     - See `Resets`_. The other domain keeps running and no command is created.

Tile ports
----------

All inputs and outputs are registered inside the tile. The tile's input registers capture a slot
at edge *t*, and its readout and trace registers hold the outcome from edge *t* + TILE_LATENCY.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated core clock and registered core reset from the top
   * - ``slot_kind``
     - in
     - 2
     - empty 0, bin 1, sweep 2, clear 3
   * - ``slot_i``, ``slot_q``
     - in
     - 18, 18
     - bin sample (signed)
   * - ``slot_index``
     - in
     - 7
     - bin: *k*; sweep: group *g* in bits 3:0; clear: word *a*
   * - ``slot_row``
     - in
     - ROW_BITS
     - sweep row
   * - ``slot_first``, ``slot_last``
     - in
     - 1, 1
     - bin of the first or last spectrum of a window
   * - ``slot_trace_first``, ``slot_trace_last``, ``slot_abandon``
     - in
     - 1, 1, 1
     - trace marks, passed to the trace port
   * - ``slot_reference``, ``slot_scale``, ``slot_decay``, ``slot_average``
     - in
     - 12, 8, 3, 4
     - settings of the slot
   * - ``rdo_valid``, ``rdo_data``
     - out
     - 1, 64
     - word read by a sweep slot
   * - ``trace_valid``, ``trace_data``
     - out
     - 1, 36
     - trace of a bin slot of a last spectrum
   * - ``trace_first``, ``trace_last``, ``trace_abandon``
     - out
     - 1, 1, 1
     - marks of the slot
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan chains

A field that a slot's kind does not use is zero at the tile inputs:

- An empty slot carries no field but an abandon mark.
- A clear slot carries its word in ``slot_index`` and, on the first slot of a clear, the abandon
  mark.
- A sweep slot carries its group, row and decay, so ``slot_index`` bits 6:4 are zero.
- A bin slot carries no row and no decay.
- ``slot_first``, ``slot_last``, the reference, scale and average, and the first and last marks
  are zero on every slot but a bin slot.

From the fourth edge of a core reset to its end, every tile input is zero, which is an empty
slot without marks. A clear slot captured at edge *t* has written zero to its word of the average
bank by edge *t* + TILE_LATENCY.

Searcher ports
--------------

All inputs and outputs are registered inside the searcher.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - gated core clock and registered core reset from the top
   * - ``trace_valid``, ``trace_first``, ``trace_last``, ``trace_abandon``
     - in
     - 1 each
     - from tile 0
   * - ``trace_data``
     - in
     - 144
     - lane *t* in bits [36 *t* + 35 : 36 *t*], from tile *t*
   * - ``cfg_share``, ``cfg_band_low``, ``cfg_band_high``
     - in
     - 16, 9, 9
     - the frame's settings, held by the top from beat 127's decision edge
   * - ``res_valid``, ``res_last``, ``res_data``
     - out
     - 1, 1, 128
     - result beats
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan chains
