// ============================================================================
// axil_bridge.sv : AXI4-Lite slave in the register clock domain
// ============================================================================

module axil_bridge (
  input  logic         axil_clk,
  input  logic         axil_rst_n,
  input  logic         axil_settled,

  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  output logic         bus_request,
  output logic         bus_write,
  output logic [11:0]  bus_address,
  output logic [31:0]  bus_write_data,
  input  logic         bus_response,
  input  logic [31:0]  bus_read_data,
  input  logic         bus_error,
  input  logic         core_ready
);

  // ---------------------------------------------------------------- states
  // Ready signals are low in IDLE and raised one cycle after a valid is seen,
  // so that no input reaches an output in the same cycle.
  typedef enum logic [4:0] {
    IDLE       = 5'b00001,
    TAKE_READ  = 5'b00010,
    TAKE_WRITE = 5'b00100,
    WAIT       = 5'b01000,
    RESPOND    = 5'b10000
  } bridge_state_e;

  bridge_state_e state;
  logic          write_turn;
  logic          address_taken;
  logic          data_taken;
  logic          response_error;

  logic read_waiting;
  logic write_waiting;
  logic address_handshake;
  logic data_handshake;
  logic write_complete;
  logic response_handshake;

  assign read_waiting       = s_axil_arvalid;
  assign write_waiting      = s_axil_awvalid | s_axil_wvalid;
  assign address_handshake  = s_axil_awvalid & s_axil_awready;
  assign data_handshake     = s_axil_wvalid & s_axil_wready;
  assign write_complete     = (address_taken | address_handshake) & (data_taken | data_handshake);
  assign response_handshake = (s_axil_bvalid & s_axil_bready) | (s_axil_rvalid & s_axil_rready);

  // ---------------------------------------------------------------- control
  // A response still in flight from before a bus reset ends before the next
  // access samples one, because the core answers within five core cycles.
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      state          <= IDLE;
      write_turn     <= 1'b0;
      address_taken  <= 1'b0;
      data_taken     <= 1'b0;
      bus_request    <= 1'b0;
      response_error <= 1'b0;
    end else begin
      case (state)
        // The address is taken only on an edge at which arready was offered,
        // so a read raised against a reset in progress issues nothing.
        TAKE_READ: begin
          if (axil_settled) begin
            state          <= core_ready ? WAIT : RESPOND;
            bus_request    <= core_ready;
            response_error <= ~core_ready;
          end
        end
        TAKE_WRITE: begin
          address_taken <= address_taken | address_handshake;
          data_taken    <= data_taken | data_handshake;
          if (write_complete) begin
            state          <= core_ready ? WAIT : RESPOND;
            bus_request    <= core_ready;
            response_error <= ~core_ready;
            address_taken  <= 1'b0;
            data_taken     <= 1'b0;
          end
        end
        WAIT: begin
          bus_request <= 1'b0;
          if (!core_ready || bus_response) begin
            state          <= RESPOND;
            response_error <= ~core_ready | bus_error;
          end
        end
        RESPOND: begin
          if (response_handshake) begin
            state <= IDLE;
          end
        end
        default: begin
          if (read_waiting && (!write_waiting || !write_turn)) begin
            state      <= TAKE_READ;
            write_turn <= 1'b1;
          end else if (write_waiting) begin
            state      <= TAKE_WRITE;
            write_turn <= 1'b0;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- operands
  // Operands load on every edge at which their channel is ready, so the valid
  // inputs steer no wide enable; the last load is the one of the handshake.
  always_ff @(posedge axil_clk) begin
    if (s_axil_arready) begin
      bus_address <= s_axil_araddr;
      bus_write   <= 1'b0;
    end else if (s_axil_awready) begin
      bus_address <= s_axil_awaddr;
      bus_write   <= 1'b1;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_wready) begin
      bus_write_data <= s_axil_wdata;
    end
  end

  // Read data is taken on every edge of WAIT, not only with bus_response, so
  // that the late crossing inputs reach few flops. The core holds its read
  // data from one read response to the next.
  always_ff @(posedge axil_clk) begin
    if (state == WAIT) begin
      s_axil_rdata <= bus_read_data;
    end
  end

  // ---------------------------------------------------------------- channel handshakes
  // The state takes a reset two edges after the synchronizer has seen it.
  // Until then no handshake is offered, so that the reset loses no request
  // and the master sees no response from before it.
  assign s_axil_arready = axil_settled & (state == TAKE_READ);
  assign s_axil_awready = axil_settled & (state == TAKE_WRITE) & ~address_taken;
  assign s_axil_wready  = axil_settled & (state == TAKE_WRITE) & ~data_taken;
  assign s_axil_bvalid  = axil_settled & (state == RESPOND) & bus_write;
  assign s_axil_rvalid  = axil_settled & (state == RESPOND) & ~bus_write;
  assign s_axil_bresp   = {response_error, 1'b0};
  assign s_axil_rresp   = {response_error, 1'b0};

endmodule
