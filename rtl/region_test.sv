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
  input  logic [80:0] offset_sum,
  input  logic [80:0] offset_carry,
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
  logic [2:0] reject;
  logic [7:0] range_next;
  logic       first_valid;
  logic       first_clock;
  logic       second_clock;
  logic       first_overlap;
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

  function automatic logic negative(input logic [26:0] value);
    return $signed(value) < 0;
  endfunction

  // edge rejects at the region corner
  // floor(E / 128) = W + a COLUMN + b ROW has the sign of E and fits in 27 bits
  for (genvar e = 0; e < 3; e++) begin : edge_test
    logic [26:0] a;
    logic [26:0] b;
    logic [26:0] x_high;
    logic [26:0] x_low;
    logic [26:0] y_high;
    logic [26:0] y_low;

    assign a = {{11{coefficients[32*e+15]}}, coefficients[32*e +: 16]};
    assign b = {{11{coefficients[32*e+31]}}, coefficients[32*e+16 +: 16]};
    assign x_high = COLUMN[1] ? a << 1 : 27'd0;
    assign x_low = COLUMN[0] ? a : 27'd0;
    assign y_high = ROW[1] ? b << 1 : 27'd0;
    assign y_low = ROW[0] ? b : 27'd0;
    assign reject[e] = negative(offset_sum[27*e +: 27] + offset_carry[27*e +: 27] + x_high + x_low + y_high + y_low);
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
    first_reject <= reject;
    first_range <= range_next;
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
