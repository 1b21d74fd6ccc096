module fine_test #(
  parameter int FINE_TILES_PER_CYCLE = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         entry_valid,
  input  logic         entry_marker,
  input  logic [3:0]   entry_region,
  input  logic [31:0]  entry_data,
  input  logic [3:0]   entry_flags,
  input  logic [4:0]   entry_stamp,
  input  logic [191:0] edge_words,
  output logic         beat_valid,
  output logic [47:0]  beat,
  output logic [4:0]   beat_stamp,
  output logic         beat_measured
);

  localparam int TILES = FINE_TILES_PER_CYCLE;

  logic         captured_valid;
  logic         captured_clock;
  logic         captured_marker;
  logic [3:0]   captured_region;
  logic [31:0]  captured_entry;
  logic [3:0]   captured_flags;
  logic [4:0]   captured_stamp;
  logic [47:0]  captured_a;
  logic [47:0]  captured_b;
  logic [53:0]  captured_b3;
  logic [83:0]  captured_offset;
  logic [47:0]  coefficient_a;
  logic [47:0]  coefficient_b;
  logic [59:0]  captured_x;
  logic [59:0]  captured_y;
  logic [53:0]  b3_next;
  logic [83:0]  offset_next;
  logic [59:0]  x_next;
  logic [59:0]  y_next;

  logic         tested_valid;
  logic         tested_clock;
  logic         tested_marker;
  logic [3:0]   tested_region;
  logic [31:0]  tested_entry;
  logic [3:0]   tested_flags;
  logic [4:0]   tested_stamp;
  logic [335:0] tested_rows;
  logic [47:0]  tested_a;
  logic [53:0]  tested_a3;
  logic [335:0] rows_next;
  logic [53:0]  a3_next;

  logic         upper_rows;
  logic [3:0]   columns;
  logic [3:0]   rows;
  logic [TILES-1:0] tile_bits;
  logic [15:0]  mask;

  // edge capture
  // floor(V / 32) with V = c - a+ - b+, the +2 of the negations in the free
  // carry bit 0 and a padding bit. the region's shares a (4 col + [a >= 0])
  // and b (4 row + [b >= 0]) are completed beside it, so the row stage adds
  // only three terms and ty b
  for (genvar e = 0; e < 3; e++) begin : capture
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] a_positive;
    logic [15:0] b_positive;
    logic [32:0] c_term;
    logic [32:0] a_term;
    logic [32:0] b_term;
    logic [32:0] sum;
    logic [32:0] carry;
    logic [33:0] value;
    logic [19:0] a_wide;
    logic [19:0] b_wide;
    logic [19:0] x_high;
    logic [19:0] x_low;
    logic [19:0] x_corner;
    logic [19:0] x_sum;
    logic [19:0] x_carry;
    logic [19:0] y_high;
    logic [19:0] y_low;
    logic [19:0] y_corner;
    logic [19:0] y_sum;
    logic [19:0] y_carry;

    assign a = edge_words[64*e +: 16];
    assign b = edge_words[64*e+16 +: 16];
    assign a_positive = a[15] ? 16'd0 : a;
    assign b_positive = b[15] ? 16'd0 : b;
    assign c_term = {edge_words[64*e+63], edge_words[64*e+32 +: 32]};
    assign a_term = ~{17'd0, a_positive};
    assign b_term = ~{17'd0, b_positive};
    assign sum = c_term ^ a_term ^ b_term;
    assign carry = {(c_term[31:0] & a_term[31:0]) | (c_term[31:0] & b_term[31:0]) | (a_term[31:0] & b_term[31:0]), 1'b1};
    assign value = {sum, 1'b1} + {carry, 1'b1};
    assign offset_next[28*e +: 28] = 28'(value >> 6);

    assign a_wide = {{4{a[15]}}, a};
    assign b_wide = {{4{b[15]}}, b};
    assign x_high = entry_region[1] ? a_wide << 3 : 20'd0;
    assign x_low = entry_region[0] ? a_wide << 2 : 20'd0;
    assign x_corner = {4'd0, a_positive};
    assign x_sum = x_high ^ x_low ^ x_corner;
    assign x_carry = {(x_high[18:0] & x_low[18:0]) | (x_high[18:0] & x_corner[18:0]) | (x_low[18:0] & x_corner[18:0]), 1'b0};
    assign x_next[20*e +: 20] = x_sum + x_carry;

    assign y_high = entry_region[3] ? b_wide << 3 : 20'd0;
    assign y_low = entry_region[2] ? b_wide << 2 : 20'd0;
    assign y_corner = {4'd0, b_positive};
    assign y_sum = y_high ^ y_low ^ y_corner;
    assign y_carry = {(y_high[18:0] & y_low[18:0]) | (y_high[18:0] & y_corner[18:0]) | (y_low[18:0] & y_corner[18:0]), 1'b0};
    assign y_next[20*e +: 20] = y_sum + y_carry;

    assign b3_next[18*e +: 18] = {{2{b[15]}}, b} + {b[15], b, 1'b0};
    assign coefficient_a[16*e +: 16] = a;
    assign coefficient_b[16*e +: 16] = b;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      captured_valid <= 1'b0;
    end else begin
      captured_valid <= entry_valid;
    end
  end

  clock_gate u_captured_gate (
    .clk         (clk),
    .enable      (reset | entry_valid),
    .test_enable (test_enable),
    .gated_clk   (captured_clock)
  );

  always_ff @(posedge captured_clock) begin
    captured_marker <= entry_marker;
    captured_region <= entry_region;
    captured_entry <= entry_data;
    captured_flags <= entry_flags;
    captured_stamp <= entry_stamp;
    captured_a <= coefficient_a;
    captured_b <= coefficient_b;
    captured_b3 <= b3_next;
    captured_offset <= offset_next;
    captured_x <= x_next;
    captured_y <= y_next;
  end

  // row stage, floor(E / 32) at tile column 0
  for (genvar e = 0; e < 3; e++) begin : row_stage
    logic [27:0] offset_term;
    logic [27:0] x_term;
    logic [27:0] y_term;
    logic [27:0] sum;
    logic [27:0] carry;
    logic [27:0] b_wide;
    logic [27:0] b_triple;
    logic [15:0] a;

    assign offset_term = captured_offset[28*e +: 28];
    assign x_term = {{8{captured_x[20*e+19]}}, captured_x[20*e +: 20]};
    assign y_term = {{8{captured_y[20*e+19]}}, captured_y[20*e +: 20]};
    assign sum = offset_term ^ x_term ^ y_term;
    assign carry = {(offset_term[26:0] & x_term[26:0]) | (offset_term[26:0] & y_term[26:0]) | (x_term[26:0] & y_term[26:0]), 1'b0};
    assign b_wide = {{12{captured_b[16*e+15]}}, captured_b[16*e +: 16]};
    assign b_triple = {{10{captured_b3[18*e+17]}}, captured_b3[18*e +: 18]};

    for (genvar tr = 0; tr < 4; tr++) begin : tile_row
      if (tr == 0) begin : first
        assign rows_next[112*e +: 28] = sum + carry;
      end else begin : other
        logic [27:0] row_term;
        logic [27:0] row_sum;
        logic [27:0] row_carry;

        assign row_term = (tr == 1) ? b_wide : ((tr == 2) ? b_wide << 1 : b_triple);
        assign row_sum = sum ^ carry ^ row_term;
        assign row_carry = {(sum[26:0] & carry[26:0]) | (sum[26:0] & row_term[26:0]) | (carry[26:0] & row_term[26:0]), 1'b0};
        assign rows_next[112*e + 28*tr +: 28] = row_sum + row_carry;
      end
    end

    assign a = captured_a[16*e +: 16];
    assign a3_next[18*e +: 18] = {{2{a[15]}}, a} + {a[15], a, 1'b0};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tested_valid <= 1'b0;
    end else begin
      tested_valid <= captured_valid;
    end
  end

  clock_gate u_tested_gate (
    .clk         (clk),
    .enable      (reset | captured_valid),
    .test_enable (test_enable),
    .gated_clk   (tested_clock)
  );

  always_ff @(posedge tested_clock) begin
    tested_marker <= captured_marker;
    tested_region <= captured_region;
    tested_entry <= captured_entry;
    tested_flags <= captured_flags;
    tested_stamp <= captured_stamp;
    tested_rows <= rows_next;
    tested_a <= captured_a;
    tested_a3 <= a3_next;
  end

  function automatic logic negative(input logic [27:0] value);
    return $signed(value) < 0;
  endfunction

  // tile range as column and row masks
  assign columns = (4'b1111 << tested_entry[9:8]) & (4'b1111 >> ~tested_entry[11:10]);
  assign rows = (4'b1111 << tested_entry[13:12]) & (4'b1111 >> ~tested_entry[15:14]);

  // tile tests, on the way into the output register
  // at 8 tiles per cycle the entry stays one more cycle and rows 2 and 3 are
  // tested in that second pass
  for (genvar t = 0; t < TILES; t++) begin : tile
    localparam logic [1:0] COLUMN = 2'(t % 4);

    logic [1:0] row;
    logic [2:0] reject;

    assign row = 2'(t / 4) + (upper_rows ? 2'd2 : 2'd0);

    for (genvar e = 0; e < 3; e++) begin : edge_test
      logic [27:0] a_wide;
      logic [27:0] x_term;
      logic [27:0] row_value;

      assign a_wide = {{12{tested_a[16*e+15]}}, tested_a[16*e +: 16]};
      assign row_value = tested_rows[112*e + 28*row +: 28];

      always_comb begin
        case (COLUMN)
          2'd0: x_term = 28'd0;
          2'd1: x_term = a_wide;
          2'd2: x_term = a_wide << 1;
          default: x_term = {{10{tested_a3[18*e+17]}}, tested_a3[18*e +: 18]};
        endcase
      end

      assign reject[e] = negative(row_value + x_term);
    end

    assign tile_bits[t] = columns[COLUMN] & rows[row] & (reject == 3'd0) & !tested_marker;
  end

  if (TILES == 16) begin : one_pass
    assign upper_rows = 1'b0;
    assign mask = tile_bits;
    assign beat_valid = tested_valid;
  end else begin : two_pass
    logic [7:0] lower_rows;

    always_ff @(posedge clk) begin
      if (reset) begin
        upper_rows <= 1'b0;
      end else begin
        upper_rows <= tested_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (tested_valid) begin
        lower_rows <= tile_bits;
      end
    end

    assign mask = {tile_bits, lower_rows};
    assign beat_valid = upper_rows;
  end

  // beat {end_of_pass, end_of_buffer, end_of_region, buffer, tag, region, slot, mask}
  assign beat = {tested_flags[3:1], tested_flags[0], tested_entry[31:16], tested_region, tested_entry[7:0], mask};
  assign beat_stamp = tested_stamp;
  assign beat_measured = !tested_marker;

endmodule
