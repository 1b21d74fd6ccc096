module region_test #(
  parameter int REGION = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        advance,
  input  logic        primitive_valid,
  input  logic [95:0] coefficients,
  input  logic [15:0] box_tiles,
  input  logic [77:0] offset,
  input  logic [53:0] triple_a,
  input  logic [53:0] triple_b,
  output logic        touched,
  output logic [7:0]  tile_range
);

  localparam logic [1:0] COLUMN = 2'(REGION % 4);
  localparam logic [1:0] ROW = 2'(REGION / 4);

  logic [1:0] x_min_region;
  logic [1:0] x_max_region;
  logic [1:0] y_min_region;
  logic [1:0] y_max_region;
  logic [3:0] columns;
  logic [3:0] rows;
  logic       overlap;
  logic [2:0] low_carry;
  logic [2:0] sign_clear;
  logic [2:0] sign_set;
  logic [7:0] range_next;
  logic       first_valid;
  logic       first_clock;
  logic       second_clock;
  logic       first_overlap;
  logic [2:0] first_low_carry;
  logic [2:0] first_sign_clear;
  logic [2:0] first_sign_set;
  logic [2:0] first_reject;
  logic [7:0] first_range;

  // bounding box in 32-pixel tiles against the region
  assign x_min_region = box_tiles[3:2];
  assign x_max_region = box_tiles[7:6];
  assign y_min_region = box_tiles[11:10];
  assign y_max_region = box_tiles[15:14];
  assign columns = (4'b1111 << x_min_region) & (4'b1111 >> ~x_max_region);
  assign rows = (4'b1111 << y_min_region) & (4'b1111 >> ~y_max_region);
  assign overlap = columns[COLUMN] & rows[ROW];

  // tile range {y1, y0, x1, x0}
  assign range_next[1:0] = (x_min_region == COLUMN) ? box_tiles[1:0] : 2'd0;
  assign range_next[3:2] = (x_max_region == COLUMN) ? box_tiles[5:4] : 2'd3;
  assign range_next[5:4] = (y_min_region == ROW) ? box_tiles[9:8] : 2'd0;
  assign range_next[7:6] = (y_max_region == ROW) ? box_tiles[13:12] : 2'd3;

  function automatic logic negative(input logic [12:0] value);
    return $signed(value) < 0;
  endfunction

  // a m for m from 0 to 4, from wired shifts of a and 3a
  function automatic logic [25:0] multiple(input logic [25:0] single, input logic [25:0] triple, input int factor);
    case (factor)
      0: return 26'd0;
      1: return single;
      2: return single << 1;
      3: return triple;
      default: return single << 2;
    endcase
  endfunction

  // edge rejects at the region corner
  // floor(E / 128) = floor(V / 128) + a (COLUMN + [a >= 0]) + b (ROW + [b >= 0])
  // has the sign of E and fits in 26 bits. the sign chain is split at bit 13,
  // so this stage keeps the low carry and the high sign for either carry and
  // the second stage selects
  for (genvar e = 0; e < 3; e++) begin : edge_test
    logic [25:0] a;
    logic [25:0] b;
    logic [25:0] a_triple;
    logic [25:0] b_triple;
    logic [25:0] x_term;
    logic [25:0] y_term;
    logic [25:0] offset_term;
    logic [25:0] sum;
    logic [25:0] carry;

    assign a = {{10{coefficients[32*e+15]}}, coefficients[32*e +: 16]};
    assign b = {{10{coefficients[32*e+31]}}, coefficients[32*e+16 +: 16]};
    assign a_triple = {{8{triple_a[18*e+17]}}, triple_a[18*e +: 18]};
    assign b_triple = {{8{triple_b[18*e+17]}}, triple_b[18*e +: 18]};
    assign x_term = a[25] ? multiple(a, a_triple, int'(COLUMN)) : multiple(a, a_triple, int'(COLUMN) + 1);
    assign y_term = b[25] ? multiple(b, b_triple, int'(ROW)) : multiple(b, b_triple, int'(ROW) + 1);
    assign offset_term = offset[26*e +: 26];

    assign sum = offset_term ^ x_term ^ y_term;
    assign carry = {(offset_term[24:0] & x_term[24:0]) | (offset_term[24:0] & y_term[24:0]) | (x_term[24:0] & y_term[24:0]), 1'b0};
    assign low_carry[e] = sum[12:0] > ~carry[12:0];
    assign sign_clear[e] = negative(sum[25:13] + carry[25:13]);
    assign sign_set[e] = negative(sum[25:13] + carry[25:13] + 13'd1);
  end

  // first stage, beside the region
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else if (advance) begin
      first_valid <= primitive_valid;
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (reset | (advance & primitive_valid)),
    .test_enable (test_enable),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_overlap <= overlap;
    first_low_carry <= low_carry;
    first_sign_clear <= sign_clear;
    first_sign_set <= sign_set;
    first_range <= range_next;
  end

  for (genvar e = 0; e < 3; e++) begin : edge_select
    assign first_reject[e] = first_low_carry[e] ? first_sign_set[e] : first_sign_clear[e];
  end

  // second stage, at the centre
  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (reset | (advance & first_valid)),
    .test_enable (test_enable),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    touched <= first_overlap & (first_reject == 3'd0);
    tile_range <= first_range;
  end

endmodule
