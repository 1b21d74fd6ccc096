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
  logic [89:0]  captured_sum;
  logic [89:0]  captured_carry;
  logic [2:0]   captured_carry_in;
  logic [47:0]  coefficient_a;
  logic [47:0]  coefficient_b;
  logic [89:0]  quotient_sum;
  logic [89:0]  quotient_carry;
  logic [2:0]   quotient_carry_in;

  logic         tested_valid;
  logic         tested_clock;
  logic         tested_marker;
  logic [3:0]   tested_region;
  logic [31:0]  tested_entry;
  logic [3:0]   tested_flags;
  logic [4:0]   tested_stamp;
  logic [89:0]  tested_base;
  logic [47:0]  tested_a;
  logic [47:0]  tested_b;
  logic [53:0]  tested_a3;
  logic [53:0]  tested_b3;
  logic [89:0]  base_next;
  logic [53:0]  a3_next;
  logic [53:0]  b3_next;

  logic         upper_rows;
  logic [3:0]   columns;
  logic [3:0]   rows;
  logic [TILES-1:0] tile_bits;
  logic [15:0]  mask;

  // edge capture
  // Q = c - a+ - b+ + 32 (a+ + b+) in three carry-save levels, with the +1
  // of each negation in the free carry bit 0 of the first two levels
  for (genvar e = 0; e < 3; e++) begin : capture
    logic [15:0] a;
    logic [15:0] b;
    logic [15:0] a_positive;
    logic [15:0] b_positive;
    logic [34:0] c_term;
    logic [34:0] a_term;
    logic [34:0] b_term;
    logic [34:0] a_shifted;
    logic [34:0] b_shifted;
    logic [34:0] sum_1;
    logic [34:0] carry_1;
    logic [34:0] sum_2;
    logic [34:0] carry_2;
    logic [34:0] sum_3;
    logic [34:0] carry_3;

    assign a = edge_words[64*e +: 16];
    assign b = edge_words[64*e+16 +: 16];
    assign a_positive = a[15] ? 16'd0 : a;
    assign b_positive = b[15] ? 16'd0 : b;
    assign c_term = {{3{edge_words[64*e+63]}}, edge_words[64*e+32 +: 32]};
    assign a_term = ~{19'd0, a_positive};
    assign b_term = ~{19'd0, b_positive};
    assign a_shifted = {14'd0, a_positive, 5'd0};
    assign b_shifted = {14'd0, b_positive, 5'd0};

    assign sum_1 = c_term ^ a_term ^ b_term;
    assign carry_1 = {(c_term[33:0] & a_term[33:0]) | (c_term[33:0] & b_term[33:0]) | (a_term[33:0] & b_term[33:0]), 1'b1};
    assign sum_2 = sum_1 ^ carry_1 ^ a_shifted;
    assign carry_2 = {(sum_1[33:0] & carry_1[33:0]) | (sum_1[33:0] & a_shifted[33:0]) | (carry_1[33:0] & a_shifted[33:0]), 1'b1};
    assign sum_3 = sum_2 ^ carry_2 ^ b_shifted;
    assign carry_3 = {(sum_2[33:0] & carry_2[33:0]) | (sum_2[33:0] & b_shifted[33:0]) | (carry_2[33:0] & b_shifted[33:0]), 1'b0};

    assign coefficient_a[16*e +: 16] = a;
    assign coefficient_b[16*e +: 16] = b;
    assign quotient_sum[30*e +: 30] = sum_3[34:5];
    assign quotient_carry[30*e +: 30] = carry_3[34:5];
    assign quotient_carry_in[e] = sum_3[4:0] > ~carry_3[4:0];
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
    captured_sum <= quotient_sum;
    captured_carry <= quotient_carry;
    captured_carry_in <= quotient_carry_in;
  end

  // first fine stage: floor(E / 32) at the region's tile 0, and 3a, 3b
  for (genvar e = 0; e < 3; e++) begin : base
    logic [29:0] a_wide;
    logic [29:0] b_wide;
    logic [29:0] x_high;
    logic [29:0] x_low;
    logic [29:0] y_high;
    logic [29:0] y_low;

    assign a_wide = {{14{captured_a[16*e+15]}}, captured_a[16*e +: 16]};
    assign b_wide = {{14{captured_b[16*e+15]}}, captured_b[16*e +: 16]};
    assign x_high = captured_region[1] ? a_wide << 3 : 30'd0;
    assign x_low = captured_region[0] ? a_wide << 2 : 30'd0;
    assign y_high = captured_region[3] ? b_wide << 3 : 30'd0;
    assign y_low = captured_region[2] ? b_wide << 2 : 30'd0;

    assign base_next[30*e +: 30] = captured_sum[30*e +: 30] + captured_carry[30*e +: 30] + x_high + x_low + y_high + y_low + {29'd0, captured_carry_in[e]};
    assign a3_next[18*e +: 18] = a_wide[17:0] + {a_wide[16:0], 1'b0};
    assign b3_next[18*e +: 18] = b_wide[17:0] + {b_wide[16:0], 1'b0};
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
    tested_base <= base_next;
    tested_a <= captured_a;
    tested_b <= captured_b;
    tested_a3 <= a3_next;
    tested_b3 <= b3_next;
  end

  function automatic logic negative(input logic [29:0] value);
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
      logic [29:0] a_wide;
      logic [29:0] b_wide;
      logic [29:0] x_term;
      logic [29:0] y_term;

      assign a_wide = {{14{tested_a[16*e+15]}}, tested_a[16*e +: 16]};
      assign b_wide = {{14{tested_b[16*e+15]}}, tested_b[16*e +: 16]};

      always_comb begin
        case (COLUMN)
          2'd0: x_term = 30'd0;
          2'd1: x_term = a_wide;
          2'd2: x_term = a_wide << 1;
          default: x_term = {{12{tested_a3[18*e+17]}}, tested_a3[18*e +: 18]};
        endcase
        case (row)
          2'd0: y_term = 30'd0;
          2'd1: y_term = b_wide;
          2'd2: y_term = b_wide << 1;
          default: y_term = {{12{tested_b3[18*e+17]}}, tested_b3[18*e +: 18]};
        endcase
      end

      assign reject[e] = negative(tested_base[30*e +: 30] + x_term + y_term);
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
