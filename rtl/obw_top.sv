// Top of the persistence and occupied-bandwidth engine.
module obw_top import obw_pkg::*; (
  input  logic                   clk,
  input  logic                   ctrl_clk,
  input  logic                   rst_n,
  input  logic                   ctrl_rst_n,

  input  logic                   fft_tvalid,
  input  logic                   fft_tlast,
  input  logic [143:0]           fft_tdata,

  output logic                   rdo_tvalid,
  input  logic                   rdo_tready,
  output logic [63:0]            rdo_tdata,
  output logic                   rdo_tuser,
  output logic                   rdo_tlast,

  output logic                   res_tvalid,
  input  logic                   res_tready,
  output logic [127:0]           res_tdata,
  output logic                   res_tlast,

  input  logic                   ctl_awvalid,
  output logic                   ctl_awready,
  input  logic [7:0]             ctl_awaddr,
  input  logic                   ctl_wvalid,
  output logic                   ctl_wready,
  input  logic [31:0]            ctl_wdata,
  input  logic [3:0]             ctl_wstrb,
  output logic                   ctl_bvalid,
  input  logic                   ctl_bready,
  output logic [1:0]             ctl_bresp,
  input  logic                   ctl_arvalid,
  output logic                   ctl_arready,
  input  logic [7:0]             ctl_araddr,
  output logic                   ctl_rvalid,
  input  logic                   ctl_rready,
  output logic [31:0]            ctl_rdata,
  output logic [1:0]             ctl_rresp,

  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int TOP_CHAIN = TILES * TILE_SCAN_CHAINS + SEARCHER_SCAN_CHAINS;

  // RESETS
  logic                      core_reset_n;
  logic                      control_reset_n;
  logic [TILES-1:0]          tile_reset_n;
  logic                      searcher_reset_n;

  // CLOCKS
  logic [TILES-1:0]          tile_clk;
  logic                      searcher_clk;
  logic                      strip_clk;
  logic                      readout_clk;
  logic                      results_clk;
  logic [TILES-1:0]          tile_enable;
  logic                      searcher_enable;
  logic                      strip_enable;
  logic                      readout_enable;
  logic                      results_enable;

  // CONTROL
  logic                      write_enable;
  logic [CTL_ADDR_BITS-1:0]  write_address;
  logic [31:0]               write_data;
  logic [3:0]                write_strobe;
  logic [CTL_ADDR_BITS-1:0]  read_address;
  logic [31:0]               read_value;
  logic                      setting_enable;
  logic [REFERENCE_BITS-1:0] setting_reference;
  logic [SCALE_BITS-1:0]     setting_scale;
  logic [DECAY_BITS-1:0]     setting_decay;
  logic [AVERAGE_BITS-1:0]   setting_average;
  logic [SHARE_BITS-1:0]     setting_share;
  logic [BIN_BITS-1:0]       setting_band_low;
  logic [BIN_BITS-1:0]       setting_band_high;
  logic                      command_apply;
  logic                      command_clear;

  // STAGED SETTINGS AND STATUS
  logic                      staged_enable;
  logic [REFERENCE_BITS-1:0] staged_reference;
  logic [SCALE_BITS-1:0]     staged_scale;
  logic [DECAY_BITS-1:0]     staged_decay;
  logic [AVERAGE_BITS-1:0]   staged_average;
  logic [SHARE_BITS-1:0]     staged_share;
  logic [BIN_BITS-1:0]       staged_band_low;
  logic [BIN_BITS-1:0]       staged_band_high;
  logic                      clear_request;
  logic                      clear_start;
  logic                      core_running;
  logic                      clear_done;
  logic [31:0]               spectra;
  logic [31:0]               malformed_spectra;
  logic [31:0]               dropped_spectra;
  logic [31:0]               lost_results;

  // FRAMING
  logic [4*TRACE_BITS-1:0]   beat_data;
  logic                      bin;
  logic [6:0]                beat;
  logic                      bin_first;
  logic                      bin_last;
  logic [REFERENCE_BITS-1:0] bin_reference;
  logic [SCALE_BITS-1:0]     bin_scale;
  logic [AVERAGE_BITS-1:0]   bin_average;
  logic                      trace_first;
  logic                      trace_last;
  logic                      abandon;
  logic                      good_end;
  logic                      malformed;
  logic                      dropped;
  logic [SHARE_BITS-1:0]     cfg_share;
  logic [BIN_BITS-1:0]       cfg_band_low;
  logic [BIN_BITS-1:0]       cfg_band_high;

  // SLOTS
  logic                      clear_running;
  logic                      credits_left;
  logic [$clog2(READOUT_FIFO_DEPTH + 1)-1:0] in_flight_next;
  slot_kind_t                slot_kind [TILES];
  logic [SAMPLE_BITS-1:0]    slot_i [TILES];
  logic [SAMPLE_BITS-1:0]    slot_q [TILES];
  logic [6:0]                slot_index [TILES];
  logic [ROW_BITS-1:0]       slot_row [TILES];
  logic [DECAY_BITS-1:0]     slot_decay [TILES];
  logic                      slot_first;
  logic                      slot_last;
  logic                      slot_trace_first;
  logic                      slot_trace_last;
  logic                      slot_abandon;
  logic [REFERENCE_BITS-1:0] slot_reference;
  logic [SCALE_BITS-1:0]     slot_scale;
  logic [AVERAGE_BITS-1:0]   slot_average;
  logic [TILES-1:0]          tile_active;
  logic                      searcher_active;
  logic                      sweep_user;
  logic                      sweep_last;

  // STRIP OUTPUTS
  slot_kind_t                strip_kind [TILES];
  logic [SAMPLE_BITS-1:0]    strip_i [TILES];
  logic [SAMPLE_BITS-1:0]    strip_q [TILES];
  logic [6:0]                strip_index [TILES];
  logic [ROW_BITS-1:0]       strip_row [TILES];
  logic [DECAY_BITS-1:0]     strip_decay [TILES];
  logic                      strip_first;
  logic                      strip_last;
  logic                      strip_trace_first;
  logic                      strip_trace_last;
  logic                      strip_abandon;
  logic [REFERENCE_BITS-1:0] strip_reference;
  logic [SCALE_BITS-1:0]     strip_scale;
  logic [AVERAGE_BITS-1:0]   strip_average;

  // TILE OUTPUTS
  logic [TILES-1:0]          tile_rdo_valid;
  logic [WORD_BITS-1:0]      tile_rdo_data [TILES];
  logic [TILES-1:0]          tile_trace_valid;
  logic [TRACE_BITS-1:0]     tile_trace_data [TILES];
  logic [TILES-1:0]          tile_trace_first;
  logic [TILES-1:0]          tile_trace_last;
  logic [TILES-1:0]          tile_trace_abandon;

  // READOUT AND RESULTS
  logic                      readout_write;
  logic [$clog2(READOUT_FIFO_DEPTH + 1)-1:0] readout_occupancy;
  logic [$clog2(READOUT_FIFO_DEPTH + 1)-1:0] readout_occupancy_next;
  logic                      searcher_res_valid;
  logic                      searcher_res_last;
  logic [127:0]              searcher_res_data;
  logic                      lost;
  logic [$clog2(RESULT_FIFO_DEPTH + 1)-1:0] results_occupancy_next;

  // RESET SYNCHRONISERS
  obw_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .reset_n   (core_reset_n)
  );

  obw_reset_sync u_control_reset (
    .clk       (ctrl_clk),
    .rst_n     (ctrl_rst_n),
    .test_mode (test_mode),
    .reset_n   (control_reset_n)
  );

  // PARTITION RESETS
  always_ff @(posedge clk) begin
    tile_reset_n <= {TILES{core_reset_n}};
    searcher_reset_n <= core_reset_n;
  end

  // CONTROL PORT
  obw_top_axil u_axil (
    .clk           (ctrl_clk),
    .rst_n         (control_reset_n),
    .core_reset_n  (core_reset_n),
    .core_running  (core_running),
    .ctl_awvalid   (ctl_awvalid),
    .ctl_awready   (ctl_awready),
    .ctl_awaddr    (ctl_awaddr),
    .ctl_wvalid    (ctl_wvalid),
    .ctl_wready    (ctl_wready),
    .ctl_wdata     (ctl_wdata),
    .ctl_wstrb     (ctl_wstrb),
    .ctl_bvalid    (ctl_bvalid),
    .ctl_bready    (ctl_bready),
    .ctl_bresp     (ctl_bresp),
    .ctl_arvalid   (ctl_arvalid),
    .ctl_arready   (ctl_arready),
    .ctl_araddr    (ctl_araddr),
    .ctl_rvalid    (ctl_rvalid),
    .ctl_rready    (ctl_rready),
    .ctl_rdata     (ctl_rdata),
    .ctl_rresp     (ctl_rresp),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .read_address  (read_address),
    .read_value    (read_value)
  );

  obw_top_registers u_registers (
    .clk               (ctrl_clk),
    .rst_n             (control_reset_n),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .read_address      (read_address),
    .read_value        (read_value),
    .clear_done        (clear_done),
    .spectra           (spectra),
    .malformed_spectra (malformed_spectra),
    .dropped_spectra   (dropped_spectra),
    .lost_results      (lost_results),
    .setting_enable    (setting_enable),
    .setting_reference (setting_reference),
    .setting_scale     (setting_scale),
    .setting_decay     (setting_decay),
    .setting_average   (setting_average),
    .setting_share     (setting_share),
    .setting_band_low  (setting_band_low),
    .setting_band_high (setting_band_high),
    .command_apply     (command_apply),
    .command_clear     (command_clear)
  );

  // CORE CONTROL
  obw_top_commands u_commands (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .command_apply     (command_apply),
    .command_clear     (command_clear),
    .setting_enable    (setting_enable),
    .setting_reference (setting_reference),
    .setting_scale     (setting_scale),
    .setting_decay     (setting_decay),
    .setting_average   (setting_average),
    .setting_share     (setting_share),
    .setting_band_low  (setting_band_low),
    .setting_band_high (setting_band_high),
    .staged_enable     (staged_enable),
    .staged_reference  (staged_reference),
    .staged_scale      (staged_scale),
    .staged_decay      (staged_decay),
    .staged_average    (staged_average),
    .staged_share      (staged_share),
    .staged_band_low   (staged_band_low),
    .staged_band_high  (staged_band_high),
    .clear_request     (clear_request),
    .clear_start       (clear_start),
    .core_running      (core_running)
  );

  obw_top_status u_status (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .good_end          (good_end),
    .malformed         (malformed),
    .dropped           (dropped),
    .lost              (lost),
    .clear_running     (clear_running),
    .clear_done        (clear_done),
    .spectra           (spectra),
    .malformed_spectra (malformed_spectra),
    .dropped_spectra   (dropped_spectra),
    .lost_results      (lost_results)
  );

  // FRAMING AND SEQUENCING
  obw_top_framer u_framer (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .fft_tvalid       (fft_tvalid),
    .fft_tlast        (fft_tlast),
    .fft_tdata        (fft_tdata),
    .clear_start      (clear_start),
    .clear_running    (clear_running),
    .staged_enable    (staged_enable),
    .staged_reference (staged_reference),
    .staged_scale     (staged_scale),
    .staged_average   (staged_average),
    .staged_share     (staged_share),
    .staged_band_low  (staged_band_low),
    .staged_band_high (staged_band_high),
    .beat_data        (beat_data),
    .bin              (bin),
    .beat             (beat),
    .bin_first        (bin_first),
    .bin_last         (bin_last),
    .bin_reference    (bin_reference),
    .bin_scale        (bin_scale),
    .bin_average      (bin_average),
    .trace_first      (trace_first),
    .trace_last       (trace_last),
    .abandon          (abandon),
    .good_end         (good_end),
    .malformed        (malformed),
    .dropped          (dropped),
    .cfg_share        (cfg_share),
    .cfg_band_low     (cfg_band_low),
    .cfg_band_high    (cfg_band_high)
  );

  obw_top_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_reset_n),
    .beat_data         (beat_data),
    .bin               (bin),
    .beat              (beat),
    .bin_first         (bin_first),
    .bin_last          (bin_last),
    .bin_reference     (bin_reference),
    .bin_scale         (bin_scale),
    .bin_average       (bin_average),
    .trace_first       (trace_first),
    .trace_last        (trace_last),
    .abandon           (abandon),
    .good_end          (good_end),
    .clear_start       (clear_start),
    .staged_decay      (staged_decay),
    .readout_occupancy (readout_occupancy),
    .readout_write     (readout_write),
    .clear_running     (clear_running),
    .credits_left      (credits_left),
    .in_flight_next    (in_flight_next),
    .slot_kind         (slot_kind),
    .slot_i            (slot_i),
    .slot_q            (slot_q),
    .slot_index        (slot_index),
    .slot_row          (slot_row),
    .slot_decay        (slot_decay),
    .slot_first        (slot_first),
    .slot_last         (slot_last),
    .slot_trace_first  (slot_trace_first),
    .slot_trace_last   (slot_trace_last),
    .slot_abandon      (slot_abandon),
    .slot_reference    (slot_reference),
    .slot_scale        (slot_scale),
    .slot_average      (slot_average),
    .tile_active       (tile_active),
    .searcher_active   (searcher_active),
    .sweep_user        (sweep_user),
    .sweep_last        (sweep_last)
  );

  // CLOCK GATES
  obw_top_gates u_gates (
    .clk                    (clk),
    .rst_n                  (core_reset_n),
    .tile_active            (tile_active),
    .searcher_active        (searcher_active),
    .fft_tvalid             (fft_tvalid),
    .clear_running          (clear_running),
    .clear_request          (clear_request),
    .credits_left           (credits_left),
    .in_flight_next         (in_flight_next),
    .readout_occupancy_next (readout_occupancy_next),
    .results_occupancy_next (results_occupancy_next),
    .tile_enable            (tile_enable),
    .searcher_enable        (searcher_enable),
    .strip_enable           (strip_enable),
    .readout_enable         (readout_enable),
    .results_enable         (results_enable)
  );

  obw_clock_gate u_gate_tile0 (
    .clk       (clk),
    .enable    (tile_enable[0]),
    .test_mode (test_mode),
    .gated_clk (tile_clk[0])
  );

  obw_clock_gate u_gate_tile1 (
    .clk       (clk),
    .enable    (tile_enable[1]),
    .test_mode (test_mode),
    .gated_clk (tile_clk[1])
  );

  obw_clock_gate u_gate_tile2 (
    .clk       (clk),
    .enable    (tile_enable[2]),
    .test_mode (test_mode),
    .gated_clk (tile_clk[2])
  );

  obw_clock_gate u_gate_tile3 (
    .clk       (clk),
    .enable    (tile_enable[3]),
    .test_mode (test_mode),
    .gated_clk (tile_clk[3])
  );

  obw_clock_gate u_gate_searcher (
    .clk       (clk),
    .enable    (searcher_enable),
    .test_mode (test_mode),
    .gated_clk (searcher_clk)
  );

  obw_clock_gate u_gate_strip (
    .clk       (clk),
    .enable    (strip_enable),
    .test_mode (test_mode),
    .gated_clk (strip_clk)
  );

  obw_clock_gate u_gate_readout (
    .clk       (clk),
    .enable    (readout_enable),
    .test_mode (test_mode),
    .gated_clk (readout_clk)
  );

  obw_clock_gate u_gate_results (
    .clk       (clk),
    .enable    (results_enable),
    .test_mode (test_mode),
    .gated_clk (results_clk)
  );

  // DISTRIBUTION STRIP
  obw_top_strip u_strip (
    .clk              (strip_clk),
    .rst_n            (core_reset_n),
    .slot_kind        (slot_kind),
    .slot_i           (slot_i),
    .slot_q           (slot_q),
    .slot_index       (slot_index),
    .slot_row         (slot_row),
    .slot_decay       (slot_decay),
    .slot_first       (slot_first),
    .slot_last        (slot_last),
    .slot_trace_first (slot_trace_first),
    .slot_trace_last  (slot_trace_last),
    .slot_abandon     (slot_abandon),
    .slot_reference   (slot_reference),
    .slot_scale       (slot_scale),
    .slot_average     (slot_average),
    .tile_kind        (strip_kind),
    .tile_i           (strip_i),
    .tile_q           (strip_q),
    .tile_index       (strip_index),
    .tile_row         (strip_row),
    .tile_decay       (strip_decay),
    .tile_first       (strip_first),
    .tile_last        (strip_last),
    .tile_trace_first (strip_trace_first),
    .tile_trace_last  (strip_trace_last),
    .tile_abandon     (strip_abandon),
    .tile_reference   (strip_reference),
    .tile_scale       (strip_scale),
    .tile_average     (strip_average)
  );

  // TILES
  obw_tile u_tile0 (
    .clk              (tile_clk[0]),
    .rst_n            (tile_reset_n[0]),
    .slot_kind        (strip_kind[0]),
    .slot_i           (strip_i[0]),
    .slot_q           (strip_q[0]),
    .slot_index       (strip_index[0]),
    .slot_row         (strip_row[0]),
    .slot_first       (strip_first),
    .slot_last        (strip_last),
    .slot_trace_first (strip_trace_first),
    .slot_trace_last  (strip_trace_last),
    .slot_abandon     (strip_abandon),
    .slot_reference   (strip_reference),
    .slot_scale       (strip_scale),
    .slot_decay       (strip_decay[0]),
    .slot_average     (strip_average),
    .rdo_valid        (tile_rdo_valid[0]),
    .rdo_data         (tile_rdo_data[0]),
    .trace_valid      (tile_trace_valid[0]),
    .trace_data       (tile_trace_data[0]),
    .trace_first      (tile_trace_first[0]),
    .trace_last       (tile_trace_last[0]),
    .trace_abandon    (tile_trace_abandon[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[0 +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[0 +: TILE_SCAN_CHAINS])
  );

  obw_tile u_tile1 (
    .clk              (tile_clk[1]),
    .rst_n            (tile_reset_n[1]),
    .slot_kind        (strip_kind[1]),
    .slot_i           (strip_i[1]),
    .slot_q           (strip_q[1]),
    .slot_index       (strip_index[1]),
    .slot_row         (strip_row[1]),
    .slot_first       (strip_first),
    .slot_last        (strip_last),
    .slot_trace_first (strip_trace_first),
    .slot_trace_last  (strip_trace_last),
    .slot_abandon     (strip_abandon),
    .slot_reference   (strip_reference),
    .slot_scale       (strip_scale),
    .slot_decay       (strip_decay[1]),
    .slot_average     (strip_average),
    .rdo_valid        (tile_rdo_valid[1]),
    .rdo_data         (tile_rdo_data[1]),
    .trace_valid      (tile_trace_valid[1]),
    .trace_data       (tile_trace_data[1]),
    .trace_first      (tile_trace_first[1]),
    .trace_last       (tile_trace_last[1]),
    .trace_abandon    (tile_trace_abandon[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  obw_tile u_tile2 (
    .clk              (tile_clk[2]),
    .rst_n            (tile_reset_n[2]),
    .slot_kind        (strip_kind[2]),
    .slot_i           (strip_i[2]),
    .slot_q           (strip_q[2]),
    .slot_index       (strip_index[2]),
    .slot_row         (strip_row[2]),
    .slot_first       (strip_first),
    .slot_last        (strip_last),
    .slot_trace_first (strip_trace_first),
    .slot_trace_last  (strip_trace_last),
    .slot_abandon     (strip_abandon),
    .slot_reference   (strip_reference),
    .slot_scale       (strip_scale),
    .slot_decay       (strip_decay[2]),
    .slot_average     (strip_average),
    .rdo_valid        (tile_rdo_valid[2]),
    .rdo_data         (tile_rdo_data[2]),
    .trace_valid      (tile_trace_valid[2]),
    .trace_data       (tile_trace_data[2]),
    .trace_first      (tile_trace_first[2]),
    .trace_last       (tile_trace_last[2]),
    .trace_abandon    (tile_trace_abandon[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[2*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  obw_tile u_tile3 (
    .clk              (tile_clk[3]),
    .rst_n            (tile_reset_n[3]),
    .slot_kind        (strip_kind[3]),
    .slot_i           (strip_i[3]),
    .slot_q           (strip_q[3]),
    .slot_index       (strip_index[3]),
    .slot_row         (strip_row[3]),
    .slot_first       (strip_first),
    .slot_last        (strip_last),
    .slot_trace_first (strip_trace_first),
    .slot_trace_last  (strip_trace_last),
    .slot_abandon     (strip_abandon),
    .slot_reference   (strip_reference),
    .slot_scale       (strip_scale),
    .slot_decay       (strip_decay[3]),
    .slot_average     (strip_average),
    .rdo_valid        (tile_rdo_valid[3]),
    .rdo_data         (tile_rdo_data[3]),
    .trace_valid      (tile_trace_valid[3]),
    .trace_data       (tile_trace_data[3]),
    .trace_first      (tile_trace_first[3]),
    .trace_last       (tile_trace_last[3]),
    .trace_abandon    (tile_trace_abandon[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS]),
    .scan_out         (scan_out[3*TILE_SCAN_CHAINS +: TILE_SCAN_CHAINS])
  );

  // SEARCHER
  // The tiles run in lockstep, so tile 0 alone carries the valid and the marks.
  obw_searcher u_searcher (
    .clk           (searcher_clk),
    .rst_n         (searcher_reset_n),
    .trace_valid   (tile_trace_valid[0]),
    .trace_first   (tile_trace_first[0]),
    .trace_last    (tile_trace_last[0]),
    .trace_abandon (tile_trace_abandon[0]),
    .trace_data    ({tile_trace_data[3], tile_trace_data[2], tile_trace_data[1], tile_trace_data[0]}),
    .cfg_share     (cfg_share),
    .cfg_band_low  (cfg_band_low),
    .cfg_band_high (cfg_band_high),
    .res_valid     (searcher_res_valid),
    .res_last      (searcher_res_last),
    .res_data      (searcher_res_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in[TILES*TILE_SCAN_CHAINS +: SEARCHER_SCAN_CHAINS]),
    .scan_out      (scan_out[TILES*TILE_SCAN_CHAINS +: SEARCHER_SCAN_CHAINS])
  );

  // READOUT AND RESULTS
  obw_top_readout u_readout (
    .clk            (readout_clk),
    .rst_n          (core_reset_n),
    .tile_valid     (tile_rdo_valid),
    .tile_data      (tile_rdo_data),
    .sweep_user     (sweep_user),
    .sweep_last     (sweep_last),
    .rdo_tvalid     (rdo_tvalid),
    .rdo_tready     (rdo_tready),
    .rdo_tdata      (rdo_tdata),
    .rdo_tuser      (rdo_tuser),
    .rdo_tlast      (rdo_tlast),
    .write          (readout_write),
    .occupancy      (readout_occupancy),
    .occupancy_next (readout_occupancy_next)
  );

  obw_top_results u_results (
    .clk            (results_clk),
    .rst_n          (core_reset_n),
    .searcher_valid (searcher_res_valid),
    .searcher_last  (searcher_res_last),
    .searcher_data  (searcher_res_data),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tdata      (res_tdata),
    .res_tlast      (res_tlast),
    .lost           (lost),
    .occupancy_next (results_occupancy_next)
  );

  // TOP SCAN CHAINS
  // Scan insertion stitches the top's own chains, so the RTL ties them off.
  assign scan_out[SCAN_CHAINS-1:TOP_CHAIN] = '0;

endmodule
