module setup_input (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         ports_open,
  input  logic         gs_valid,
  output logic         gs_ready,
  input  logic [255:0] gs_data,
  input  logic         gs_enable,
  input  logic         flush_request,
  input  logic         flush_done,
  input  logic         advance,
  output logic         flush_pending,
  output logic         event_primitive,
  output logic         broadcast_valid,
  output logic         broadcast_flush,
  output logic [191:0] broadcast_edges,
  output logic [15:0]  broadcast_box,
  output logic [15:0]  broadcast_tag,
  output logic         broadcast_end_of_pass,
  output logic [77:0]  offset,
  output logic [53:0]  triple_a,
  output logic [53:0]  triple_b
);

  localparam int PRIMITIVE_BITS = 225;

  logic [PRIMITIVE_BITS-1:0] incoming;
  logic [PRIMITIVE_BITS-1:0] head;
  logic [PRIMITIVE_BITS-1:0] spare;
  logic                      head_clock;
  logic                      spare_clock;
  logic                      head_load;
  logic                      spare_load;
  logic [1:0]                count;
  logic [1:0]                count_next;
  logic                      ready;
  logic                      accept;
  logic                      pop;
  logic                      inject;
  logic                      flush_pending_next;
  logic                      marker_sent;
  logic                      broadcast_clock;
  logic [77:0]               offset_next;
  logic [53:0]               triple_a_next;
  logic [53:0]               triple_b_next;

  // gs handshake
  assign gs_ready = ready & ports_open;
  assign accept = gs_valid & gs_ready;
  assign pop = advance & (count != 2'd0);
  assign inject = advance & (count == 2'd0) & flush_pending & !marker_sent;
  assign count_next = count + {1'b0, accept} - {1'b0, pop};
  assign flush_pending_next = flush_request | (flush_pending & !flush_done);

  // ready is a register, so it stays high only while the buffer would keep
  // room for one more accept
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
      count <= 2'd0;
      event_primitive <= 1'b0;
    end else begin
      ready <= gs_enable & !flush_pending_next & (count_next != 2'd2);
      count <= count_next;
      event_primitive <= accept;
    end
  end

  // flush marker
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_pending <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      flush_pending <= flush_pending_next;
      marker_sent <= (marker_sent | inject) & !flush_done;
    end
  end

  // skid entries {end_of_pass, tag, box in tiles, edges}
  // the box keeps bits 8:5 of each coordinate, {y_max, y_min, x_max, x_min}
  assign incoming = {gs_data[244:228], gs_data[227:224], gs_data[218:215], gs_data[209:206], gs_data[200:197], gs_data[191:0]};

  // the oldest primitive is always in head, so the edge terms start from a
  // register and not from a read-pointer select. an accept never meets two
  // held entries, because ready is low then
  assign head_load = (accept & ((count == 2'd0) | pop)) | (pop & (count == 2'd2));
  assign spare_load = accept & (count == 2'd1) & !pop;

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (reset | head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (reset | spare_load),
    .test_enable (test_enable),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= (count == 2'd2) ? spare : incoming;
  end

  always_ff @(posedge spare_clock) begin
    spare <= incoming;
  end

  // shared edge terms
  // floor(V / 128) with V = c - a+ - b+, completed here so that each region
  // only adds its own multiples of a and b. the +1 of one negation fills the
  // free carry bit 0 and the other enters as the carry of a padding bit
  for (genvar e = 0; e < 3; e++) begin : edge_term
    logic [15:0] a;
    logic [15:0] b;
    logic [31:0] c;
    logic [15:0] a_positive;
    logic [15:0] b_positive;
    logic [32:0] c_term;
    logic [32:0] a_term;
    logic [32:0] b_term;
    logic [32:0] sum;
    logic [32:0] carry;
    logic [33:0] value;

    assign a = head[64*e +: 16];
    assign b = head[64*e+16 +: 16];
    assign c = head[64*e+32 +: 32];
    assign a_positive = a[15] ? 16'd0 : a;
    assign b_positive = b[15] ? 16'd0 : b;
    assign c_term = {c[31], c};
    assign a_term = ~{17'd0, a_positive};
    assign b_term = ~{17'd0, b_positive};
    assign sum = c_term ^ a_term ^ b_term;
    assign carry = {(c_term[31:0] & a_term[31:0]) | (c_term[31:0] & b_term[31:0]) | (a_term[31:0] & b_term[31:0]), 1'b1};
    assign value = {sum, 1'b1} + {carry, 1'b1};

    assign offset_next[26*e +: 26] = 26'(value >> 8);
    assign triple_a_next[18*e +: 18] = {{2{a[15]}}, a} + {a[15], a, 1'b0};
    assign triple_b_next[18*e +: 18] = {{2{b[15]}}, b} + {b[15], b, 1'b0};
  end

  // broadcast register
  always_ff @(posedge clk) begin
    if (reset) begin
      broadcast_valid <= 1'b0;
      broadcast_flush <= 1'b0;
    end else if (advance) begin
      broadcast_valid <= pop | inject;
      broadcast_flush <= inject;
    end
  end

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      (reset | pop),
    .test_enable (test_enable),
    .gated_clk   (broadcast_clock)
  );

  always_ff @(posedge broadcast_clock) begin
    broadcast_edges <= head[191:0];
    broadcast_box <= head[207:192];
    broadcast_tag <= head[223:208];
    broadcast_end_of_pass <= head[224];
    offset <= offset_next;
    triple_a <= triple_a_next;
    triple_b <= triple_b_next;
  end

endmodule
