// Factor store with memory BIST

module factor_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         result_rst_n,
  input  logic         test_mode,

  input  logic         read,
  input  logic         write,
  input  logic [8:0]   address,
  input  logic [639:0] write_data,
  output logic [639:0] read_data,
  output logic         read_valid,

  input  logic         bist_start,
  output logic         bist_running,
  output logic         bist_done,
  output logic [9:0]   bist_fail
);

  // Functional pins of each macro
  logic        mem_enable [10];
  logic        write_enable [10];
  logic        read_enable [10];
  logic [8:0]  mem_address [10];
  logic [63:0] mem_write_data [10];
  logic [63:0] mem_read_data [10];

  // BIST pins, shared but for the pair selects
  logic        bist_starting;
  logic [4:0]  pair_enable;
  logic [4:0]  pair_access;
  logic        bist_write;
  logic        bist_read;
  logic [8:0]  bist_address;
  logic        bist_data_even;
  logic        bist_data_odd;
  logic [63:0] bist_write_data;

  // Read and compare pipelines
  logic        read_stage1;
  logic        read_stage2;
  logic        read_valid_q;
  logic [4:0]  compare_stage1;
  logic [4:0]  compare_stage2;
  logic [1:0]  expected_stage1;
  logic [1:0]  expected_stage2;
  logic [63:0] expected_word;
  logic [9:0]  fail_q;
  logic        clear_flags_q;

  // Clock the BIST controller only while it starts, runs or is in reset.
  // Between marches its state holds, and its pin flops already hold what idle
  // drives: zero, once A_BIST_EN has followed A_BIST_MEN down in the two edges
  // that every core reset lasts.
  logic bist_clk;

  clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_start | bist_running | ~rst_n),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  mbist_ctrl u_mbist (
    .clk          (bist_clk),
    .rst_n        (rst_n),
    .result_rst_n (result_rst_n),
    .start        (bist_start),
    .running      (bist_running),
    .done         (bist_done),
    .starting     (bist_starting),
    .pair_enable  (pair_enable),
    .pair_access  (pair_access),
    .write        (bist_write),
    .read         (bist_read),
    .address      (bist_address),
    .data_even    (bist_data_even),
    .data_odd     (bist_data_odd)
  );

  assign bist_write_data = {32{bist_data_odd, bist_data_even}};

  // Mark the cycle in which read data leaves the staging registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      read_stage1  <= read;
      read_stage2  <= read_stage1;
      read_valid_q <= read_stage2;
    end
  end

  assign read_valid = read_valid_q;

  // Delay the expected BIST data to the staged read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_stage1  <= 5'd0;
      compare_stage2  <= 5'd0;
      expected_stage1 <= 2'd0;
      expected_stage2 <= 2'd0;
    end else begin
      compare_stage1  <= pair_access & {5{bist_read}};
      compare_stage2  <= compare_stage1;
      expected_stage1 <= {bist_data_odd, bist_data_even};
      expected_stage2 <= expected_stage1;
    end
  end

  assign expected_word = {32{expected_stage2}};

  // Clear the fail flags one edge after a start has cleared done
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_flags_q <= 1'b0;
    end else begin
      clear_flags_q <= bist_starting;
    end
  end

  // Control flops, staging register and comparator beside each macro
  for (genvar k = 0; k < 10; k++) begin : g_bank

    // Clear the control flops synchronously, so that a reset never cuts a
    // write inside the macro's hold window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_enable[k]   <= 1'b0;
        write_enable[k] <= 1'b0;
        read_enable[k]  <= 1'b0;
      end else begin
        mem_enable[k]   <= read | write;
        write_enable[k] <= write;
        read_enable[k]  <= read;
      end
    end

    // Clock the address on an access and the write data on a write
    logic        address_clk;
    logic        write_clk;
    logic [8:0]  address_q;
    logic [63:0] write_data_q;

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (read | write),
      .test_enable (test_mode),
      .gated_clk   (address_clk)
    );

    clock_gate u_write_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (test_mode),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge address_clk) begin
      address_q <= address;
    end

    always_ff @(posedge write_clk) begin
      write_data_q <= write_data[64*k +: 64];
    end

    assign mem_address[k]    = address_q;
    assign mem_write_data[k] = write_data_q;

    // Clock the staging register only as a read's data leaves the macro,
    // functional or BIST. Its value is used only in the next cycle, by the
    // working buffer under read_valid or by the comparator under
    // compare_stage2, and those flags are these enables one cycle later.
    logic        staging_clk;
    logic [63:0] staged_q;

    clock_gate u_staging_gate (
      .clk         (clk),
      .enable      (read_stage2 | compare_stage1[k / 2]),
      .test_enable (test_mode),
      .gated_clk   (staging_clk)
    );

    // Nothing but this register may sit on the macro's read path
    always_ff @(posedge staging_clk) begin
      staged_q <= mem_read_data[k];
    end

    assign read_data[64*k +: 64] = staged_q;

    // Keep the fail flag through a core reset, as done is kept
    always_ff @(posedge clk or negedge result_rst_n) begin
      if (!result_rst_n) begin
        fail_q[k] <= 1'b0;
      end else if (clear_flags_q) begin
        fail_q[k] <= 1'b0;
      end else if (compare_stage2[k / 2] && staged_q != expected_word) begin
        fail_q[k] <= 1'b1;
      end
    end

    // Check the macro's rule: an idle cycle on each side of every A_BIST_EN edge
    a_bist_enable_idle: assert property (
      @(posedge clk)
      $changed(pair_enable[k / 2]) && $past(rst_n, 3)
        |-> !mem_enable[k] && !pair_access[k / 2] && $past(!mem_enable[k] && !pair_access[k / 2])
    ) else $error("factor_store: A_BIST_EN of macro %0d changed next to an access", k);

  end

  assign bist_fail = fail_q;

  // Macros, facing pairs (0, 1) to (8, 9)
  sram_512x64 u_sram_0 (
    .clk               (clk),
    .mem_enable        (mem_enable[0]),
    .write_enable      (write_enable[0]),
    .read_enable       (read_enable[0]),
    .address           (mem_address[0]),
    .write_data        (mem_write_data[0]),
    .read_data         (mem_read_data[0]),
    .bist_enable       (pair_enable[0]),
    .bist_mem_enable   (pair_access[0]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sram_1 (
    .clk               (clk),
    .mem_enable        (mem_enable[1]),
    .write_enable      (write_enable[1]),
    .read_enable       (read_enable[1]),
    .address           (mem_address[1]),
    .write_data        (mem_write_data[1]),
    .read_data         (mem_read_data[1]),
    .bist_enable       (pair_enable[0]),
    .bist_mem_enable   (pair_access[0]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sram_2 (
    .clk               (clk),
    .mem_enable        (mem_enable[2]),
    .write_enable      (write_enable[2]),
    .read_enable       (read_enable[2]),
    .address           (mem_address[2]),
    .write_data        (mem_write_data[2]),
    .read_data         (mem_read_data[2]),
    .bist_enable       (pair_enable[1]),
    .bist_mem_enable   (pair_access[1]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sram_3 (
    .clk               (clk),
    .mem_enable        (mem_enable[3]),
    .write_enable      (write_enable[3]),
    .read_enable       (read_enable[3]),
    .address           (mem_address[3]),
    .write_data        (mem_write_data[3]),
    .read_data         (mem_read_data[3]),
    .bist_enable       (pair_enable[1]),
    .bist_mem_enable   (pair_access[1]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sram_4 (
    .clk               (clk),
    .mem_enable        (mem_enable[4]),
    .write_enable      (write_enable[4]),
    .read_enable       (read_enable[4]),
    .address           (mem_address[4]),
    .write_data        (mem_write_data[4]),
    .read_data         (mem_read_data[4]),
    .bist_enable       (pair_enable[2]),
    .bist_mem_enable   (pair_access[2]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sram_5 (
    .clk               (clk),
    .mem_enable        (mem_enable[5]),
    .write_enable      (write_enable[5]),
    .read_enable       (read_enable[5]),
    .address           (mem_address[5]),
    .write_data        (mem_write_data[5]),
    .read_data         (mem_read_data[5]),
    .bist_enable       (pair_enable[2]),
    .bist_mem_enable   (pair_access[2]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sram_6 (
    .clk               (clk),
    .mem_enable        (mem_enable[6]),
    .write_enable      (write_enable[6]),
    .read_enable       (read_enable[6]),
    .address           (mem_address[6]),
    .write_data        (mem_write_data[6]),
    .read_data         (mem_read_data[6]),
    .bist_enable       (pair_enable[3]),
    .bist_mem_enable   (pair_access[3]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sram_7 (
    .clk               (clk),
    .mem_enable        (mem_enable[7]),
    .write_enable      (write_enable[7]),
    .read_enable       (read_enable[7]),
    .address           (mem_address[7]),
    .write_data        (mem_write_data[7]),
    .read_data         (mem_read_data[7]),
    .bist_enable       (pair_enable[3]),
    .bist_mem_enable   (pair_access[3]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sram_8 (
    .clk               (clk),
    .mem_enable        (mem_enable[8]),
    .write_enable      (write_enable[8]),
    .read_enable       (read_enable[8]),
    .address           (mem_address[8]),
    .write_data        (mem_write_data[8]),
    .read_data         (mem_read_data[8]),
    .bist_enable       (pair_enable[4]),
    .bist_mem_enable   (pair_access[4]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

  sram_512x64 u_sram_9 (
    .clk               (clk),
    .mem_enable        (mem_enable[9]),
    .write_enable      (write_enable[9]),
    .read_enable       (read_enable[9]),
    .address           (mem_address[9]),
    .write_data        (mem_write_data[9]),
    .read_data         (mem_read_data[9]),
    .bist_enable       (pair_enable[4]),
    .bist_mem_enable   (pair_access[4]),
    .bist_write_enable (bist_write),
    .bist_read_enable  (bist_read),
    .bist_address      (bist_address),
    .bist_write_data   (bist_write_data)
  );

endmodule
