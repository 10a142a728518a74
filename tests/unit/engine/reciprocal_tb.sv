// Reciprocal unit test

`timescale 1ns/1ps

module reciprocal_tb;

  localparam int VECTORS = 4096;
  localparam int LATENCY = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [23:0] x = '0;
  logic        out_valid;
  logic [23:0] y;
  logic        overflow;

  logic [48:0] vectors [VECTORS];
  int          errors = 0;
  int          checked = 0;

  reciprocal u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .x         (x),
    .out_valid (out_valid),
    .y         (y),
    .overflow  (overflow)
  );

  always #5 clk = ~clk;

  // Compare each result with its vector, in issue order
  int expect_index = 0;

  always @(posedge clk) begin
    if (out_valid) begin
      if (y !== vectors[expect_index][23:0] || overflow !== vectors[expect_index][48]) begin
        errors++;
        if (errors <= 10) begin
          $display("FAIL x=%0d y=%0d expected %0d overflow %0b expected %0b", vectors[expect_index][47:24],
                   y, vectors[expect_index][23:0], overflow, vectors[expect_index][48]);
        end
      end
      checked++;
      expect_index++;
    end
  end

  initial begin
    $readmemh("tests/cases/units/recip_vectors.hex", vectors);
    $display("reciprocal_tb: %0d vectors", VECTORS);
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Issue vectors one and three cycles apart, never two, as the pivot unit does
    for (int index = 0; index < VECTORS; index++) begin
      @(negedge clk);
      in_valid = 1'b1;
      x = vectors[index][47:24];
      if (index % 2 == 1) begin
        @(negedge clk);
        in_valid = 1'b0;
        @(negedge clk);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 4) @(posedge clk);

    if (checked != VECTORS) begin
      $display("FAIL checked %0d of %0d", checked, VECTORS);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS reciprocal_tb: %0d vectors bit-exact", checked);
    end else begin
      $display("FAIL reciprocal_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
