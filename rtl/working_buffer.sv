// Working buffer for one group's factor

module working_buffer (
  input  logic              clk,
  input  logic              test_mode,

  input  logic              load_valid,
  input  logic              load_word,
  input  logic [639:0]      load_data,
  output logic [639:0]      word0,
  output logic [639:0]      word1,

  input  logic              clear_all,
  input  logic              clear_line_valid,
  input  logic [2:0]        clear_line,

  input  logic              entry_write_valid,
  input  logic [4:0]        entry_write_index,
  input  logic [31:0]       entry_write_data,

  input  logic              column_copy_valid,
  input  logic [2:0]        column_copy_column,
  input  logic [7:0]        column_copy_mask,
  input  logic [255:0]      column_copy_data,

  input  logic              pivot_write_valid,
  input  logic [2:0]        pivot_write_line,
  input  logic [23:0]       pivot_write_value,
  input  logic              reciprocal_write_valid,
  input  logic [2:0]        reciprocal_write_line,
  input  logic [23:0]       reciprocal_write_value,

  input  logic [4:0]        read_a_index,
  output logic [31:0]       read_a_data,
  input  logic [4:0]        read_b_index,
  output logic [31:0]       read_b_data,
  output logic [8*24-1:0]   pivots,
  output logic [8*24-1:0]   reciprocals
);

  logic [31:0]   entry      [28];
  logic [23:0]   pivot      [8];
  logic [23:0]   reciprocal [8];
  logic [1279:0] image;

  // Store image, word 1 above word 0
  always_comb begin
    for (int index = 0; index < 28; index++) begin
      image[32*index +: 32] = entry[index];
    end
    for (int line = 0; line < 8; line++) begin
      image[896 + 24*line +: 24]  = pivot[line];
      image[1088 + 24*line +: 24] = reciprocal[line];
    end
  end

  assign word0 = image[639:0];
  assign word1 = image[1279:640];

  // Off-diagonal entries, numbered by column and then row
  for (genvar column = 0; column < 7; column++) begin : g_column
    for (genvar row = column + 1; row < 8; row++) begin : g_row
      localparam int INDEX = 7*column - column*(column-1)/2 + (row - column - 1);
      localparam int WORD  = (INDEX >= 20) ? 1 : 0;
      localparam int BASE  = 32*INDEX - 640*WORD;

      logic        clear;
      logic        load;
      logic        copy;
      logic        write;
      logic        gated_clk;
      logic [31:0] next;

      assign clear = clear_all || (clear_line_valid && (int'(clear_line) == row || int'(clear_line) == column));
      assign load  = load_valid && (int'(load_word) == WORD);
      assign copy  = column_copy_valid && int'(column_copy_column) == column && column_copy_mask[row];
      assign write = entry_write_valid && int'(entry_write_index) == INDEX;

      always_comb begin
        if (clear) begin
          next = '0;
        end else if (load) begin
          next = load_data[BASE +: 32];
        end else if (copy) begin
          next = column_copy_data[32*row +: 32];
        end else begin
          next = entry_write_data;
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (clear | load | copy | write),
        .test_enable (test_mode),
        .gated_clk   (gated_clk)
      );

      logic [31:0] value;

      always_ff @(posedge gated_clk) begin
        value <= next;
      end

      assign entry[INDEX] = value;
    end
  end

  // Pivots and reciprocals, all in word 1
  for (genvar line = 0; line < 8; line++) begin : g_line
    logic        clear;
    logic        pivot_enable;
    logic        reciprocal_enable;
    logic        pivot_clk;
    logic        reciprocal_clk;

    assign clear             = clear_all || (clear_line_valid && int'(clear_line) == line);
    assign pivot_enable      = clear || load_valid && load_word || pivot_write_valid && int'(pivot_write_line) == line;
    assign reciprocal_enable = clear || load_valid && load_word || reciprocal_write_valid && int'(reciprocal_write_line) == line;

    clock_gate u_pivot_gate (
      .clk         (clk),
      .enable      (pivot_enable),
      .test_enable (test_mode),
      .gated_clk   (pivot_clk)
    );

    clock_gate u_reciprocal_gate (
      .clk         (clk),
      .enable      (reciprocal_enable),
      .test_enable (test_mode),
      .gated_clk   (reciprocal_clk)
    );

    logic [23:0] pivot_value;
    logic [23:0] reciprocal_value;

    always_ff @(posedge pivot_clk) begin
      if (clear) begin
        pivot_value <= '0;
      end else if (load_valid) begin
        pivot_value <= load_data[896 - 640 + 24*line +: 24];
      end else begin
        pivot_value <= pivot_write_value;
      end
    end

    always_ff @(posedge reciprocal_clk) begin
      if (clear) begin
        reciprocal_value <= '0;
      end else if (load_valid) begin
        reciprocal_value <= load_data[1088 - 640 + 24*line +: 24];
      end else begin
        reciprocal_value <= reciprocal_write_value;
      end
    end

    assign pivot[line]      = pivot_value;
    assign reciprocal[line] = reciprocal_value;
  end

  // Read ports
  assign read_a_data = entry[read_a_index];
  assign read_b_data = entry[read_b_index];

  always_comb begin
    for (int line = 0; line < 8; line++) begin
      pivots[24*line +: 24]      = pivot[line];
      reciprocals[24*line +: 24] = reciprocal[line];
    end
  end

endmodule
