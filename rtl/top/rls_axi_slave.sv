module rls_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  // verilator lint_off UNUSEDSIGNAL
  // addresses are word aligned, so bits 1:0 are not decoded
  input  logic [11:0] s_axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  // verilator lint_off UNUSEDSIGNAL
  // no writable field lies above bit 17, so the upper data bits and strobe 3 are not carried
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0] s_axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        core_alive,
  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [17:0] request_data,
  output logic [2:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [31:0] acknowledge_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    IDLE,
    ACCEPT,
    WAIT,
    RESPOND
  } state_t;

  // core state as seen from this domain
  logic alive_seen;
  logic acknowledge_seen;

  rls_sync_bit u_alive_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (core_alive),
    .q    (alive_seen)
  );

  // The request and acknowledge levels form a four-phase handshake with the core domain. Every
  // level and the words beside it are held until the far side has answered, so a value is stable
  // for at least one whole capturing cycle whichever clk edges the axi_clk edges fall on, and each
  // crossing is a single-cycle timed path with no synchronizer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge;
    end
  end

  // transfer state
  state_t state;
  logic write_pending;
  logic read_pending;
  logic choose_write;
  logic last_was_write;
  logic can_start;

  assign write_pending = s_axi_awvalid && s_axi_wvalid;
  assign read_pending = s_axi_arvalid;
  assign choose_write = write_pending && (!read_pending || !last_was_write);
  assign can_start = alive_seen && !acknowledge_seen && (write_pending || read_pending);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      last_was_write <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_arready <= 1'b0;
      request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (can_start) begin
            state <= ACCEPT;
            last_was_write <= choose_write;
            s_axi_awready <= choose_write;
            s_axi_wready <= choose_write;
            s_axi_arready <= !choose_write;
          end
        end
        ACCEPT: begin
          state <= WAIT;
          s_axi_awready <= 1'b0;
          s_axi_wready <= 1'b0;
          s_axi_arready <= 1'b0;
          request <= 1'b1;
        end
        WAIT: begin
          if (acknowledge_seen || !alive_seen) begin
            state <= RESPOND;
            request <= 1'b0;
            s_axi_bvalid <= request_write;
            s_axi_rvalid <= !request_write;
          end
        end
        default: begin
          if ((s_axi_bvalid && s_axi_bready) || (s_axi_rvalid && s_axi_rready)) begin
            state <= IDLE;
            s_axi_bvalid <= 1'b0;
            s_axi_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // request words, taken at the address handshake
  always_ff @(posedge clk) begin
    if (state == ACCEPT) begin
      request_write <= s_axi_awready;
      request_address <= s_axi_awready ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
      request_data <= s_axi_wdata[17:0];
      request_strobe <= s_axi_wstrb[2:0];
    end
  end

  // response words, SLVERR for a request that the core left unanswered when its reset was seen
  logic [1:0] response;

  assign response = acknowledge_seen ? RESP_OKAY : RESP_SLVERR;

  always_ff @(posedge clk) begin
    if (state == WAIT && (acknowledge_seen || !alive_seen)) begin
      s_axi_bresp <= response;
      s_axi_rresp <= response;
      s_axi_rdata <= acknowledge_seen ? acknowledge_data : '0;
    end
  end

endmodule
