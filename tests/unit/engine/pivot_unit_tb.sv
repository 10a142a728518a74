// Pivot unit test on deletion columns of the model

`timescale 1ns/1ps

module pivot_unit_tb;

  localparam int MAX_COLUMNS = 64;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               column_ready;
  logic               column_start = 1'b0;
  logic               column_first = 1'b0;
  logic               column_last = 1'b0;
  logic signed [15:0] p_re = '0;
  logic signed [15:0] p_im = '0;
  logic [23:0]        pivot = '0;
  logic [23:0]        pivot_reciprocal = '0;
  logic [23:0]        alpha_first = '0;
  logic [23:0]        q_first = '0;
  logic               new_pivot_valid;
  logic [23:0]        new_pivot;
  logic               new_reciprocal_valid;
  logic [23:0]        new_reciprocal;
  logic               beta_valid;
  logic signed [15:0] beta_re;
  logic signed [15:0] beta_im;
  logic               overflow;
  logic               recip_valid;
  logic [23:0]        recip_result;

  pivot_unit u_dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .flush                (1'b0),
    .recip_request        (1'b0),
    .recip_operand        (24'd0),
    .recip_accept         (),
    .recip_valid          (recip_valid),
    .recip_result         (recip_result),
    .column_ready         (column_ready),
    .column_start         (column_start),
    .column_first         (column_first),
    .column_last          (column_last),
    .p_re                 (p_re),
    .p_im                 (p_im),
    .pivot                (pivot),
    .pivot_reciprocal     (pivot_reciprocal),
    .alpha_first          (alpha_first),
    .q_first              (q_first),
    .new_pivot_valid      (new_pivot_valid),
    .new_pivot            (new_pivot),
    .new_reciprocal_valid (new_reciprocal_valid),
    .new_reciprocal       (new_reciprocal),
    .beta_valid           (beta_valid),
    .beta_re              (beta_re),
    .beta_im              (beta_im),
    .overflow             (overflow)
  );

  always #5 clk = ~clk;

  int          columns = 0;
  int          errors = 0;
  logic [23:0] vector [MAX_COLUMNS][12];
  int          pivot_count = 0;
  int          reciprocal_count = 0;
  int          beta_count = 0;
  int          last_pivot_time = -1;
  int          max_pivot_gap = 0;
  string       file_name;

  // Check the three outputs in column order
  always @(posedge clk) begin
    if (new_pivot_valid) begin
      if (new_pivot !== vector[pivot_count][8]) begin
        errors++;
        $display("FAIL column %0d dnew %0d expected %0d", pivot_count, new_pivot, vector[pivot_count][8]);
      end
      if (last_pivot_time >= 0 && vector[pivot_count][0] == 0 && $time / 10 - last_pivot_time > max_pivot_gap) begin
        max_pivot_gap = $time / 10 - last_pivot_time;
      end
      last_pivot_time = $time / 10;
      pivot_count++;
    end
    if (new_reciprocal_valid) begin
      if (new_reciprocal !== vector[reciprocal_count][9]) begin
        errors++;
        $display("FAIL column %0d rnew %0d expected %0d", reciprocal_count, new_reciprocal, vector[reciprocal_count][9]);
      end
      reciprocal_count++;
    end
    if (beta_valid) begin
      if (beta_re !== vector[beta_count][10][15:0] || beta_im !== vector[beta_count][11][15:0]) begin
        errors++;
        $display("FAIL column %0d beta %0d %0d expected %0d %0d", beta_count, beta_re, beta_im,
                 $signed(vector[beta_count][10][15:0]), $signed(vector[beta_count][11][15:0]));
      end
      beta_count++;
    end
  end

  initial begin
    int fd;
    int status;
    if (!$value$plusargs("vectors=%s", file_name)) begin
      $fatal(1, "pivot_unit_tb: +vectors=FILE is required");
    end
    fd = $fopen(file_name, "r");
    if (fd == 0) begin
      $fatal(1, "pivot_unit_tb: cannot open %s", file_name);
    end
    while (!$feof(fd) && columns < MAX_COLUMNS) begin
      status = $fscanf(fd, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                       vector[columns][0], vector[columns][1], vector[columns][2], vector[columns][3],
                       vector[columns][4], vector[columns][5], vector[columns][6], vector[columns][7],
                       vector[columns][8], vector[columns][9], vector[columns][10], vector[columns][11]);
      if (status == 12) begin
        columns++;
      end
    end
    $fclose(fd);
    $display("pivot_unit_tb: %0d columns from %s", columns, file_name);
    if (columns == 0) begin
      $fatal(1, "pivot_unit_tb: no columns read");
    end

    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // Start each column at the first ready cycle, and wait for the last beta between sweeps
    for (int index = 0; index < columns; index++) begin
      if (vector[index][0] != 0) begin
        wait (beta_count == index);
      end
      @(negedge clk);
      while (!column_ready) begin
        @(negedge clk);
      end
      column_start     = 1'b1;
      column_first     = vector[index][0][0];
      column_last      = vector[index][1][0];
      p_re             = vector[index][2][15:0];
      p_im             = vector[index][3][15:0];
      pivot            = vector[index][4];
      pivot_reciprocal = vector[index][5];
      alpha_first      = vector[index][6];
      q_first          = vector[index][7];
      @(negedge clk);
      column_start = 1'b0;
      column_first = 1'b0;
      column_last  = 1'b0;
    end
    wait (beta_count == columns);
    repeat (4) @(posedge clk);

    if (pivot_count != columns || reciprocal_count != columns) begin
      errors++;
      $display("FAIL outputs %0d %0d %0d of %0d", pivot_count, reciprocal_count, beta_count, columns);
    end
    $display("pivot_unit_tb: most cycles between pivots of a sweep %0d", max_pivot_gap);
    if (errors == 0) begin
      $display("PASS pivot_unit_tb: %0d columns bit-exact", columns);
    end else begin
      $display("FAIL pivot_unit_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
