module append_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         advance,
  input  logic         broadcast_valid,
  input  logic         broadcast_flush,
  input  logic [191:0] broadcast_edges,
  input  logic [15:0]  broadcast_tag,
  input  logic         broadcast_end_of_pass,
  input  logic [15:0]  touched,
  input  logic [127:0] tile_ranges,
  input  logic         append_go,
  input  logic         swap,
  input  logic         open_buffer,
  output logic         append_valid,
  output logic         append_flush,
  output logic         append_end_of_pass,
  output logic         append_closes,
  output logic [127:0] write_address,
  output logic [511:0] write_data,
  output logic         store_write,
  output logic [7:0]   store_slot,
  output logic [191:0] store_edges,
  output logic [127:0] rescan_counts,
  output logic [8:0]   slots,
  output logic         event_culled,
  output logic [4:0]   event_entries
);

  logic         first_valid;
  logic         first_flush;
  logic [191:0] first_edges;
  logic [15:0]  first_tag;
  logic         first_end_of_pass;
  logic         first_clock;
  logic         append_clock;
  logic [15:0]  append_tag;
  logic         end_of_pass;
  logic [7:0]   count [2][16];
  logic [15:0]  list_full;
  logic         culled;
  logic         primitive_go;
  logic [4:0]   entries;

  // primitive pipeline beside the region tests
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_flush <= 1'b0;
      append_valid <= 1'b0;
      append_flush <= 1'b0;
    end else if (advance) begin
      first_valid <= broadcast_valid;
      first_flush <= broadcast_flush;
      append_valid <= first_valid;
      append_flush <= first_flush;
    end
  end

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (reset | (advance & broadcast_valid)),
    .test_enable (test_enable),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_edges <= broadcast_edges;
    first_tag <= broadcast_tag;
    first_end_of_pass <= broadcast_end_of_pass;
  end

  clock_gate u_append_gate (
    .clk         (clk),
    .enable      (reset | (advance & first_valid)),
    .test_enable (test_enable),
    .gated_clk   (append_clock)
  );

  always_ff @(posedge append_clock) begin
    store_edges <= first_edges;
    append_tag <= first_tag;
    end_of_pass <= first_end_of_pass;
  end

  // close conditions
  for (genvar r = 0; r < 16; r++) begin : list
    assign list_full[r] = touched[r] & (count[open_buffer][r] == 8'd127);
    assign write_address[8*r +: 8] = {open_buffer, count[open_buffer][r][6:0]};
    assign write_data[32*r +: 32] = {append_tag, tile_ranges[8*r +: 8], slots[7:0]};
    assign rescan_counts[8*r +: 8] = count[!open_buffer][r];
  end

  assign culled = touched == 16'd0;
  assign append_end_of_pass = end_of_pass & !append_flush;
  assign append_closes = append_flush ? (slots != 9'd0) : (end_of_pass | (!culled & ((slots == 9'd255) | (list_full != 16'd0))));
  assign primitive_go = append_go & !append_flush & !culled;

  // setup store write at the slot
  assign store_write = primitive_go;
  assign store_slot = slots[7:0];

  // slots and list counts
  always_ff @(posedge clk) begin
    if (reset) begin
      slots <= 9'd0;
    end else if (swap) begin
      slots <= 9'd0;
    end else if (primitive_go) begin
      slots <= slots + 9'd1;
    end
  end

  for (genvar r = 0; r < 16; r++) begin : counter
    for (genvar buffer = 0; buffer < 2; buffer++) begin : half
      always_ff @(posedge clk) begin
        if (reset) begin
          count[buffer][r] <= 8'd0;
        end else if (swap & (open_buffer != 1'(buffer))) begin
          count[buffer][r] <= 8'd0;
        end else if (primitive_go & touched[r] & (open_buffer == 1'(buffer))) begin
          count[buffer][r] <= count[buffer][r] + 8'd1;
        end
      end
    end
  end

  // events
  always_comb begin
    entries = 5'd0;
    for (int r = 0; r < 16; r++) begin
      entries = entries + {4'd0, touched[r]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_culled <= 1'b0;
      event_entries <= 5'd0;
    end else begin
      event_culled <= append_go & !append_flush & culled;
      event_entries <= primitive_go ? entries : 5'd0;
    end
  end

endmodule
