// AXI4-Lite register slave

module axi_lite_slave (
  input  logic        aclk,
  input  logic        axi_rst_n,
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_rst_async_n,
  input  logic        test_mode,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        reg_valid,
  output logic        reg_write,
  output logic [11:2] reg_addr,
  output logic [31:0] reg_wdata,
  output logic [3:0]  reg_wstrb,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RESPOND
  } access_state_t;

  // aclk side
  logic          core_ready_clear_n;
  logic          core_ready_async;
  logic          core_seen_hold_n;
  logic          core_ready_sync;
  logic          core_ready;
  logic          core_alive_clear_n;
  logic          core_alive_q;
  logic          core_lost;
  access_state_t state;
  logic          write_ready_q;
  logic          read_ready_q;
  logic          can_offer;
  logic          write_accept;
  logic          read_accept;
  logic          answer;
  logic          bvalid_q;
  logic          rvalid_q;
  logic          slverr_q;
  logic [31:0]   rdata_q;

  // Requests toward clk
  logic          request_q;
  logic          request_confirmed_q;
  logic          request_toward_core;
  logic          access_write_q;
  logic [11:2]   access_addr_q;
  logic [31:0]   access_wdata_q;
  logic [3:0]    access_wstrb_q;

  // clk side
  logic          axi_alive_hold_n;
  logic          axi_alive_sync;
  logic          axi_alive;
  logic          request_seen;
  logic          reg_valid_q;
  logic          ack_q;
  logic [31:0]   response_data_q;
  logic          response_error_q;
  logic          request_fresh_q;

  // Checks
  logic          axi_reset_seen;

  // Catch a core reset of any length on aclk, asserting at once and releasing on aclk
  assign core_ready_clear_n = core_rst_async_n & axi_rst_n;

  reset_sync u_core_ready_reset_sync (
    .clk         (aclk),
    .rst_async_n (core_ready_clear_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_ready_async)
  );

  // Take its assertion onto aclk edges too, so that one edge decides for every flop below.
  // Straight from the port, a core reset could fall inside the spread of the paths into
  // the state, the response flags and the ready outputs, and split one access.
  assign core_seen_hold_n = ~test_mode;

  sync_2ff u_core_seen_reset_sync (
    .clk      (aclk),
    .rst_n    (core_seen_hold_n),
    .data_in  (core_ready_async),
    .data_out (core_ready_sync)
  );

  // Test mode bypasses both, and the tester moves the resets only between tck edges
  assign core_ready = test_mode ? core_ready_async : core_ready_sync;

  // Mark a core reset in test mode until the next aclk edge.
  // There an rst_n pulse can fall between two tck edges, with core_ready
  // high at both, and only this flop shows it to the slave. In functional
  // mode the flop stays set, so that no reset reaches clk through it.
  assign core_alive_clear_n = core_ready | ~test_mode;

  always_ff @(posedge aclk or negedge core_alive_clear_n) begin
    if (!core_alive_clear_n) begin
      core_alive_q <= 1'b0;
    end else begin
      core_alive_q <= 1'b1;
    end
  end

  assign core_lost = ~core_ready | ~core_alive_q;

  // Close the address and data channels once the core reset is seen
  assign s_axi_awready = write_ready_q & core_ready;
  assign s_axi_wready  = write_ready_q & core_ready;
  assign s_axi_arready = read_ready_q & core_ready;

  assign write_accept = s_axi_awready & s_axi_awvalid & s_axi_wvalid;
  assign read_accept  = s_axi_arready & s_axi_arvalid;
  assign answer       = (state == REQUEST) & (ack_q | core_lost);

  // Offer nothing while a request that an AXI reset dropped can still raise a
  // strobe and an acknowledge, which the next access would take as its own
  assign can_offer    = (state == IDLE) & ~request_q & ~ack_q & ~write_ready_q & ~read_ready_q;

  // Offer one access at a time, the write first
  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      write_ready_q <= 1'b0;
      read_ready_q  <= 1'b0;
    end else begin
      write_ready_q <= can_offer & s_axi_awvalid & s_axi_wvalid;
      read_ready_q  <= can_offer & s_axi_arvalid & ~(s_axi_awvalid & s_axi_wvalid);
    end
  end

  // Track the access and answer it
  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      state    <= IDLE;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (write_accept | read_accept) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (answer) begin
            state    <= RESPOND;
            bvalid_q <= access_write_q;
            rvalid_q <= ~access_write_q;
            slverr_q <= core_lost | response_error_q;
            rdata_q  <= core_lost ? 32'd0 : response_data_q;
          end
        end
        default: begin
          if ((bvalid_q & s_axi_bready) | (rvalid_q & s_axi_rready)) begin
            state    <= IDLE;
            bvalid_q <= 1'b0;
            rvalid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // The flops that cross to clk have synchronous clears only, so a reset of
  // one domain never changes them in the middle of the other domain's cycle.
  // In test mode an AXI reset can pass between two tck edges and leave the
  // request set, so drop it at the first edge outside REQUEST.
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      request_q <= 1'b0;
    end else if (write_accept | read_accept) begin
      request_q <= 1'b1;
    end else if (state != REQUEST || answer) begin
      request_q <= 1'b0;
    end
  end

  // Confirm the request at the next aclk edge.
  // An AXI reset just before the accepting edge can leave request_q set beside
  // a torn access. Its clear has then been low for a whole cycle at the next
  // edge, so a torn access never reaches clk. Test mode needs no confirmation,
  // because the tester moves the resets only between tck edges.
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      request_confirmed_q <= 1'b0;
    end else begin
      request_confirmed_q <= request_q & (state == REQUEST) & ~answer;
    end
  end

  assign request_toward_core = test_mode ? request_q : request_confirmed_q;

  // Hold the access for the core
  always_ff @(posedge aclk) begin
    if (write_accept) begin
      access_write_q <= 1'b1;
      access_addr_q  <= s_axi_awaddr[11:2];
      access_wdata_q <= s_axi_wdata;
      access_wstrb_q <= s_axi_wstrb;
    end else if (read_accept) begin
      access_write_q <= 1'b0;
      access_addr_q  <= s_axi_araddr[11:2];
    end
  end

  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp  = {slverr_q, 1'b0};
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp  = {slverr_q, 1'b0};
  assign s_axi_rdata  = rdata_q;

  // Learn of an AXI reset in clk, on assertion and on release, and drop the request.
  // The instance name marks it as a reset synchronizer, which stays out of the scan chains.
  assign axi_alive_hold_n = core_rst_n & ~test_mode;

  sync_2ff u_axi_alive_reset_sync (
    .clk      (clk),
    .rst_n    (axi_alive_hold_n),
    .data_in  (axi_rst_n),
    .data_out (axi_alive_sync)
  );

  assign axi_alive    = test_mode ? axi_rst_n : axi_alive_sync;

  // After a core reset, hide every request until the slave has seen that reset
  // and dropped the access that it answers with SLVERR. The core can leave a
  // short reset before aclk sees it, and must not carry out such an access.
  // In test mode core_lost can fall again at the edge that answers, and the
  // test-mode flop already hides the request up to there.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_fresh_q <= 1'b0;
    end else if (!request_q && (core_lost || test_mode)) begin
      request_fresh_q <= 1'b1;
    end
  end

  // Issue no strobe for an access that a core reset has cut off
  assign request_seen = request_toward_core & axi_alive & core_alive_q & request_fresh_q;

  // Issue the one-cycle strobe toward the register file
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reg_valid_q <= 1'b0;
    end else begin
      reg_valid_q <= request_seen & ~ack_q & ~reg_valid_q;
    end
  end

  // Acknowledge with the response captured in the strobe's cycle
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ack_q <= 1'b0;
    end else if (reg_valid_q) begin
      ack_q <= 1'b1;
    end else if (!request_seen) begin
      ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_valid_q) begin
      response_data_q  <= reg_rdata;
      response_error_q <= reg_error;
    end
  end

  assign reg_valid = reg_valid_q;
  assign reg_write = access_write_q;
  assign reg_addr  = access_addr_q;
  assign reg_wdata = access_wdata_q;
  assign reg_wstrb = access_wstrb_q;

  // Channel rules
  a_ready_needs_core: assert property (
    @(posedge aclk)
    !core_ready |-> !s_axi_awready && !s_axi_wready && !s_axi_arready
  ) else $error("axi_lite_slave: ready while the core is in reset");

  a_one_response: assert property (
    @(posedge aclk) disable iff (!axi_rst_n)
    !(s_axi_bvalid && s_axi_rvalid)
  ) else $error("axi_lite_slave: two responses at once");

  a_respond_has_response: assert property (
    @(posedge aclk) disable iff (!axi_rst_n)
    state == RESPOND |-> s_axi_bvalid || s_axi_rvalid
  ) else $error("axi_lite_slave: responding with no response valid");

  a_response_in_respond: assert property (
    @(posedge aclk) disable iff (!axi_rst_n)
    state != RESPOND |-> !s_axi_bvalid && !s_axi_rvalid
  ) else $error("axi_lite_slave: response valid outside RESPOND");

  a_write_first: assert property (
    @(posedge aclk) disable iff (!axi_rst_n)
    can_offer && s_axi_awvalid && s_axi_wvalid |=> !read_ready_q
  ) else $error("axi_lite_slave: read offered ahead of a waiting write");

  // Flag an AXI reset until the next aclk edge, for the checks below alone.
  // In test mode a reset pulse can fall between two tck edges, where it
  // clears the slave but no clocked disable condition sees it.
  always_ff @(posedge aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      axi_reset_seen <= 1'b1;
    end else begin
      axi_reset_seen <= 1'b0;
    end
  end

  a_bresp_held: assert property (
    @(posedge aclk) disable iff (!axi_rst_n)
    s_axi_bvalid && !s_axi_bready |=> s_axi_bvalid && $stable(s_axi_bresp) || axi_reset_seen
  ) else $error("axi_lite_slave: write response dropped before bready");

  a_rresp_held: assert property (
    @(posedge aclk) disable iff (!axi_rst_n)
    s_axi_rvalid && !s_axi_rready |=> s_axi_rvalid && $stable(s_axi_rresp) && $stable(s_axi_rdata) ||
                                      axi_reset_seen
  ) else $error("axi_lite_slave: read response dropped before rready");

  // The acknowledge falls one clk cycle after the request, before any response
  // can complete, so an idle slave never waits for it. A request cut off by a
  // reset between two tck edges can still raise it up to two edges later.
  a_ack_low_when_idle: assert property (
    @(posedge aclk) disable iff (!axi_rst_n)
    state == IDLE && !axi_reset_seen && !$past(axi_reset_seen) && !$past(axi_reset_seen, 2) |-> !ack_q
  ) else $error("axi_lite_slave: acknowledge still high when idle");

  // The same reset leaves the request set until the edge after it, and a
  // core reset between two tck edges answers the access at that edge
  a_request_held: assert property (
    @(posedge aclk) disable iff (!axi_rst_n)
    request_q && !ack_q && !core_lost && !axi_reset_seen |=> request_q
  ) else $error("axi_lite_slave: request withdrawn before its acknowledge");

  a_strobe_single: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    reg_valid |=> !reg_valid
  ) else $error("axi_lite_slave: register strobe longer than one cycle");

endmodule
