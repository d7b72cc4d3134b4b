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
  input  logic        core_rst_n,
  input  logic        core_alive,
  output logic        register_file_rst_n,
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
  logic core_running;
  logic alive_seen;
  logic acknowledge_seen;

  rls_sync_bit u_core_running_sync (
    .clk(clk),
    .d  (core_rst_n),
    .q  (core_running)
  );

  rls_sync_bit u_alive_sync (
    .clk(clk),
    .d  (core_alive),
    .q  (alive_seen)
  );

  // The register file enters its reset one cycle after the READYs have closed on a core reset, so
  // no transfer is accepted while it is in reset. Neither flop takes the AXI reset, so an AXI reset
  // alone leaves the register file running. The reset reaches the register file as a timed path,
  // like the request below.
  logic core_closed_n;

  always_ff @(posedge clk) begin
    core_closed_n <= core_running;
    register_file_rst_n <= core_closed_n;
  end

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
  logic core_open;
  logic can_start;

  assign write_pending = s_axi_awvalid && s_axi_wvalid;
  assign read_pending = s_axi_arvalid;
  assign choose_write = write_pending && (!read_pending || !last_was_write);
  assign core_open = core_running && register_file_rst_n && alive_seen;
  assign can_start = core_open && !acknowledge_seen && (write_pending || read_pending);

  logic awready_flop;
  logic wready_flop;
  logic arready_flop;
  logic bvalid_flop;
  logic rvalid_flop;
  logic request_lost;

  assign request_lost = !register_file_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      last_was_write <= 1'b0;
      awready_flop <= 1'b0;
      wready_flop <= 1'b0;
      arready_flop <= 1'b0;
      request <= 1'b0;
      bvalid_flop <= 1'b0;
      rvalid_flop <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (can_start) begin
            state <= ACCEPT;
            last_was_write <= choose_write;
            awready_flop <= choose_write;
            wready_flop <= choose_write;
            arready_flop <= !choose_write;
          end
        end
        ACCEPT: begin
          state <= WAIT;
          awready_flop <= 1'b0;
          wready_flop <= 1'b0;
          arready_flop <= 1'b0;
          request <= 1'b1;
        end
        WAIT: begin
          if (acknowledge_seen || request_lost) begin
            state <= RESPOND;
            request <= 1'b0;
            bvalid_flop <= request_write;
            rvalid_flop <= !request_write;
          end
        end
        default: begin
          if ((bvalid_flop && s_axi_bready) || (rvalid_flop && s_axi_rready)) begin
            state <= IDLE;
            bvalid_flop <= 1'b0;
            rvalid_flop <= 1'b0;
          end
        end
      endcase
    end
  end

  // The AXI reset clears every handshake output at once, because the master shares axi_rst_n. In
  // test mode rst_n is the bypassed port, so no unscanned flop reaches an output.
  assign s_axi_awready = awready_flop && rst_n;
  assign s_axi_wready = wready_flop && rst_n;
  assign s_axi_arready = arready_flop && rst_n;
  assign s_axi_bvalid = bvalid_flop && rst_n;
  assign s_axi_rvalid = rvalid_flop && rst_n;

  // request words, taken at the address handshake
  always_ff @(posedge clk) begin
    if (state == ACCEPT) begin
      request_write <= awready_flop;
      request_address <= awready_flop ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
      request_data <= s_axi_wdata[17:0];
      request_strobe <= s_axi_wstrb[2:0];
    end
  end

  // response words, SLVERR for a request left unanswered when the register file went into reset
  logic [1:0] response;

  assign response = acknowledge_seen ? RESP_OKAY : RESP_SLVERR;

  // the response codes are reset so that no control output is unknown before the first response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bresp <= RESP_OKAY;
      s_axi_rresp <= RESP_OKAY;
    end else if (state == WAIT && (acknowledge_seen || request_lost)) begin
      s_axi_bresp <= response;
      s_axi_rresp <= response;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WAIT && (acknowledge_seen || request_lost)) begin
      s_axi_rdata <= acknowledge_seen ? acknowledge_data : '0;
    end
  end

endmodule
