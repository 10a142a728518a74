// March C- memory BIST controller

module mbist_ctrl (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       result_rst_n,
  input  logic       start,

  output logic       running,
  output logic       done,
  output logic       starting,

  output logic [4:0] pair_enable,
  output logic [4:0] pair_access,
  output logic       write,
  output logic       read,
  output logic [8:0] address,
  output logic       data_even,
  output logic       data_odd
);

  typedef enum logic [2:0] {
    IDLE,
    GAP,
    RISE,
    MARCH,
    FALL,
    FINISH,
    DRAIN
  } bist_state_t;

  bist_state_t state;
  logic [2:0]  pair;
  logic        checkerboard;
  logic [2:0]  element;
  logic [8:0]  count;
  logic        second_op;
  logic        done_q;
  logic        finished_q;

  logic        single_op;
  logic        op_read;
  logic        op_value;
  logic        descending;
  logic        last_op;
  logic        last_address;
  logic        last_element;
  logic [8:0]  op_address;
  logic        op_invert;

  // March C- elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  assign single_op    = (element == 3'd0) | (element == 3'd5);
  assign op_read      = (element != 3'd0) & ~second_op;
  assign op_value     = op_read ? (element == 3'd2) | (element == 3'd4) : (element == 3'd1) | (element == 3'd3);
  assign descending   = (element == 3'd3) | (element == 3'd4);
  assign last_op      = single_op | second_op;
  assign last_address = (count == 9'd511);
  assign last_element = (element == 3'd5);
  assign op_address   = descending ? ~count : count;
  assign op_invert    = op_value ^ (checkerboard & op_address[0]);

  assign starting = start & (state == IDLE);

  // Sequence the pairs, backgrounds, elements and addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      pair      <= 3'd0;
      checkerboard   <= 1'b0;
      element   <= 3'd0;
      count     <= 9'd0;
      second_op <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= GAP;
            pair  <= 3'd0;
          end
        end
        GAP: begin
          state <= RISE;
        end
        RISE: begin
          state <= MARCH;
        end
        MARCH: begin
          second_op <= ~last_op;
          if (last_op) begin
            count <= count + 9'd1;
            if (last_address) begin
              element <= last_element ? 3'd0 : element + 3'd1;
              if (last_element) begin
                checkerboard <= ~checkerboard;
                if (checkerboard) begin
                  state <= FALL;
                end
              end
            end
          end
        end
        FALL: begin
          pair  <= pair + 3'd1;
          state <= (pair == 3'd4) ? FINISH : RISE;
        end
        FINISH: begin
          state <= DRAIN;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Mark the edge after the last compare
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      finished_q <= 1'b0;
    end else begin
      finished_q <= (state == DRAIN);
    end
  end

  // Keep done through a core reset. Only a new run or the power-up reset
  // clears it, so the TAP reads the last run's result until the next start.
  // Done rises one edge after the last fail flag can change and falls one edge
  // before the flags clear, so a core reset at any edge changes either done or
  // the flags, never both.
  always_ff @(posedge clk or negedge result_rst_n) begin
    if (!result_rst_n) begin
      done_q <= 1'b0;
    end else if (starting) begin
      done_q <= 1'b0;
    end else if (finished_q) begin
      done_q <= 1'b1;
    end
  end

  // Drive the macros' BIST pins from flops without a reset of their own. The
  // controller's reset state clears them at the next edge, so a reset never
  // cuts an access inside the macro's hold window. A_BIST_EN stays up for one
  // cycle after the last A_BIST_MEN, also when a reset stops the march.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 5; index++) begin
      pair_enable[index] <= ((pair == 3'(index)) & ((state == RISE) | (state == MARCH) | (state == FALL)))
                            | pair_access[index];
      pair_access[index] <= (pair == 3'(index)) & (state == MARCH);
    end
    write     <= (state == MARCH) & ~op_read;
    read      <= (state == MARCH) & op_read;
    address   <= op_address;
    data_even <= op_invert;
    data_odd  <= op_invert ^ checkerboard;
  end

  assign running = (state != IDLE) | finished_q;
  assign done    = done_q;

  a_one_pair: assert property (
    @(posedge clk) disable iff (!rst_n)
    $onehot0(pair_enable)
  ) else $error("mbist_ctrl: more than one pair selected");

  a_access_enabled: assert property (
    @(posedge clk) disable iff (!rst_n)
    (pair_access & ~pair_enable) == 5'd0
  ) else $error("mbist_ctrl: BIST access without A_BIST_EN");

endmodule
