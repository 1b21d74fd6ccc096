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
  output logic [80:0]  offset_sum,
  output logic [80:0]  offset_carry
);

  localparam int PRIMITIVE_BITS = 225;

  logic [PRIMITIVE_BITS-1:0] incoming;
  logic [PRIMITIVE_BITS-1:0] entry [2];
  logic [PRIMITIVE_BITS-1:0] head;
  logic [1:0]                entry_clock;
  logic                      write_pointer;
  logic                      read_pointer;
  logic [1:0]                count;
  logic [1:0]                count_next;
  logic                      ready;
  logic                      accept;
  logic                      pop;
  logic                      inject;
  logic                      flush_pending_next;
  logic                      marker_sent;
  logic                      broadcast_clock;
  logic [80:0]               offset_sum_next;
  logic [80:0]               offset_carry_next;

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
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      event_primitive <= 1'b0;
    end else begin
      ready <= gs_enable & !flush_pending_next & (count_next != 2'd2);
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ pop;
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

  for (genvar index = 0; index < 2; index++) begin : skid
    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (accept & (write_pointer == 1'(index)))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[index])
    );

    logic [PRIMITIVE_BITS-1:0] data;

    always_ff @(posedge entry_clock[index]) begin
      data <= incoming;
    end

    assign entry[index] = data;
  end

  assign head = entry[read_pointer];

  // shared edge terms
  // W = floor(V / 128) + a+ + b+ with V = c - a+ - b+, in carry-save form.
  // the +1 of one negation goes into the free carry bit 0, the other into
  // the carry out of the low 7 bits (sum + carry + 1 >= 128, that is
  // sum >= ~carry), which then fills the free bit 0 of the second level
  for (genvar e = 0; e < 3; e++) begin : edge_term
    logic [15:0] a;
    logic [15:0] b;
    logic [31:0] c;
    logic [15:0] a_positive;
    logic [15:0] b_positive;
    logic [33:0] c_term;
    logic [33:0] a_term;
    logic [33:0] b_term;
    logic [33:0] sum;
    logic [33:0] carry;
    logic [26:0] positive;
    logic [26:0] high_sum;
    logic [26:0] high_carry;
    logic        low_carry;

    assign a = head[64*e +: 16];
    assign b = head[64*e+16 +: 16];
    assign c = head[64*e+32 +: 32];
    assign a_positive = a[15] ? 16'd0 : a;
    assign b_positive = b[15] ? 16'd0 : b;
    assign c_term = {{2{c[31]}}, c};
    assign a_term = ~{18'd0, a_positive};
    assign b_term = ~{18'd0, b_positive};
    assign sum = c_term ^ a_term ^ b_term;
    assign carry = {(c_term[32:0] & a_term[32:0]) | (c_term[32:0] & b_term[32:0]) | (a_term[32:0] & b_term[32:0]), 1'b1};
    assign low_carry = sum[6:0] >= ~carry[6:0];

    assign positive = {11'd0, a_positive} + {11'd0, b_positive};
    assign high_sum = sum[33:7];
    assign high_carry = carry[33:7];
    assign offset_sum_next[27*e +: 27] = high_sum ^ high_carry ^ positive;
    assign offset_carry_next[27*e +: 27] = {(high_sum[25:0] & high_carry[25:0]) | (high_sum[25:0] & positive[25:0]) | (high_carry[25:0] & positive[25:0]), low_carry};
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
    offset_sum <= offset_sum_next;
    offset_carry <= offset_carry_next;
  end

endmodule
