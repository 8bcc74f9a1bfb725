// AXI4-Lite slave of the control port.
module obw_top_axil import obw_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     core_reset_n,
  input  logic                     core_running,

  input  logic                     ctl_awvalid,
  output logic                     ctl_awready,
  input  logic [CTL_ADDR_BITS-1:0] ctl_awaddr,
  input  logic                     ctl_wvalid,
  output logic                     ctl_wready,
  input  logic [31:0]              ctl_wdata,
  input  logic [3:0]               ctl_wstrb,
  output logic                     ctl_bvalid,
  input  logic                     ctl_bready,
  output logic [1:0]               ctl_bresp,
  input  logic                     ctl_arvalid,
  output logic                     ctl_arready,
  input  logic [CTL_ADDR_BITS-1:0] ctl_araddr,
  output logic                     ctl_rvalid,
  input  logic                     ctl_rready,
  output logic [31:0]              ctl_rdata,
  output logic [1:0]               ctl_rresp,

  output logic                     write_enable,
  output logic [CTL_ADDR_BITS-1:0] write_address,
  output logic [31:0]              write_data,
  output logic [3:0]               write_strobe,
  output logic [CTL_ADDR_BITS-1:0] read_address,
  input  logic [31:0]              read_value
);

  // Every handshake output is a bit of its state register, masked by
  // core_open, and the OFF states keep the port closed until both domains
  // are out of reset.
  typedef enum logic [4:0] {
    WRITE_OFF            = 5'b00000,
    WRITE_READY          = 5'b00011,
    WRITE_ADDRESS        = 5'b01010,
    WRITE_DATA           = 5'b10001,
    WRITE_ADDRESS_PAUSED = 5'b01000,
    WRITE_DATA_PAUSED    = 5'b10000,
    WRITE_RESPONSE       = 5'b00100
  } write_state_t;

  typedef enum logic [1:0] {
    READ_OFF      = 2'b00,
    READ_READY    = 2'b01,
    READ_RESPONSE = 2'b10
  } read_state_t;

  write_state_t            write_state;
  write_state_t            write_state_next;
  read_state_t             read_state;
  read_state_t             read_state_next;

  logic [CTL_ADDR_BITS-1:0] held_address;
  logic [31:0]              held_data;
  logic [3:0]               held_strobe;
  logic                     core_open;
  logic                     address_taken;
  logic                     data_taken;
  logic                     read_taken;

  // CORE OPEN
  // core_running falls one clk edge after the core first samples its reset,
  // too late when that edge is a control edge, so the synchronised reset is
  // sampled here as well. Its assertion is asynchronous, and this one
  // register gates every ready and every handshake, so a late sample cannot
  // split a channel's handshake.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_open <= 1'b0;
    end else begin
      core_open <= core_running && core_reset_n;
    end
  end

  // WRITE STATE MACHINE
  assign address_taken = ctl_awvalid && ctl_awready;
  assign data_taken = ctl_wvalid && ctl_wready;

  always_comb begin
    write_state_next = write_state;
    case (write_state)
      WRITE_OFF: begin
        if (core_running) begin
          write_state_next = WRITE_READY;
        end
      end
      WRITE_READY: begin
        if (address_taken && data_taken) begin
          write_state_next = WRITE_RESPONSE;
        end else if (address_taken) begin
          if (core_running) begin
            write_state_next = WRITE_ADDRESS;
          end else begin
            write_state_next = WRITE_ADDRESS_PAUSED;
          end
        end else if (data_taken) begin
          if (core_running) begin
            write_state_next = WRITE_DATA;
          end else begin
            write_state_next = WRITE_DATA_PAUSED;
          end
        end else if (!core_running) begin
          write_state_next = WRITE_OFF;
        end
      end
      WRITE_ADDRESS: begin
        if (data_taken) begin
          write_state_next = WRITE_RESPONSE;
        end else if (!core_running) begin
          write_state_next = WRITE_ADDRESS_PAUSED;
        end
      end
      WRITE_DATA: begin
        if (address_taken) begin
          write_state_next = WRITE_RESPONSE;
        end else if (!core_running) begin
          write_state_next = WRITE_DATA_PAUSED;
        end
      end
      WRITE_ADDRESS_PAUSED: begin
        if (core_running) begin
          write_state_next = WRITE_ADDRESS;
        end
      end
      WRITE_DATA_PAUSED: begin
        if (core_running) begin
          write_state_next = WRITE_DATA;
        end
      end
      WRITE_RESPONSE: begin
        if (ctl_bready) begin
          if (core_running) begin
            write_state_next = WRITE_READY;
          end else begin
            write_state_next = WRITE_OFF;
          end
        end
      end
      default: begin
        write_state_next = WRITE_OFF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_OFF;
    end else begin
      write_state <= write_state_next;
    end
  end

  assign ctl_awready = write_state[0] && core_open;
  assign ctl_wready = write_state[1] && core_open;
  assign ctl_bvalid = write_state[2];
  assign ctl_bresp = 2'b00;

  // WRITE CHANNEL HOLDING
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_address <= '0;
      held_data <= '0;
      held_strobe <= '0;
    end else begin
      if (address_taken) begin
        held_address <= ctl_awaddr;
      end
      if (data_taken) begin
        held_data <= ctl_wdata;
        held_strobe <= ctl_wstrb;
      end
    end
  end

  assign write_enable = ((write_state == WRITE_READY) && address_taken && data_taken)
                     || ((write_state == WRITE_ADDRESS) && data_taken)
                     || ((write_state == WRITE_DATA) && address_taken);
  assign write_address = (write_state == WRITE_ADDRESS) ? held_address : ctl_awaddr;
  assign write_data = (write_state == WRITE_DATA) ? held_data : ctl_wdata;
  assign write_strobe = (write_state == WRITE_DATA) ? held_strobe : ctl_wstrb;

  // READ STATE MACHINE
  assign read_taken = ctl_arvalid && ctl_arready;

  always_comb begin
    read_state_next = read_state;
    case (read_state)
      READ_OFF: begin
        if (core_running) begin
          read_state_next = READ_READY;
        end
      end
      READ_READY: begin
        if (read_taken) begin
          read_state_next = READ_RESPONSE;
        end else if (!core_running) begin
          read_state_next = READ_OFF;
        end
      end
      READ_RESPONSE: begin
        if (ctl_rready) begin
          if (core_running) begin
            read_state_next = READ_READY;
          end else begin
            read_state_next = READ_OFF;
          end
        end
      end
      default: begin
        read_state_next = READ_OFF;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_state <= READ_OFF;
    end else begin
      read_state <= read_state_next;
    end
  end

  assign ctl_arready = read_state[0] && core_open;
  assign ctl_rvalid = read_state[1];
  assign ctl_rresp = 2'b00;
  assign read_address = ctl_araddr;

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_rdata <= '0;
    end else if (read_state == READ_READY && read_taken) begin
      ctl_rdata <= read_value;
    end else if (read_state == READ_RESPONSE && ctl_rready) begin
      ctl_rdata <= '0;
    end
  end

endmodule
