module output_queue (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        ports_open,
  input  logic        beat_valid,
  input  logic [47:0] beat,
  input  logic [4:0]  beat_stamp,
  input  logic        beat_measured,
  output logic        rs_valid,
  input  logic        rs_ready,
  output logic [63:0] rs_data,
  output logic        beat_taken,
  output logic [4:0]  latency_time,
  output logic        latency_valid,
  output logic [4:0]  latency
);

  // the head register and eleven entries behind it
  localparam int DEPTH = 11;
  localparam int WIDTH = 54;

  logic [WIDTH-1:0] incoming;
  logic [WIDTH-1:0] head;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [DEPTH-1:0] entry_clock;
  logic             head_clock;
  logic             head_valid;
  logic             head_fresh;
  logic [3:0]       write_pointer;
  logic [3:0]       read_pointer;
  logic [3:0]       count;
  logic             take;
  logic             to_head;
  logic             to_queue;
  logic             pop;
  logic             head_load;

  assign incoming = {beat_measured, beat_stamp, beat};
  assign rs_valid = head_valid & ports_open;
  assign rs_data = {16'd0, head[47:0]};
  assign take = rs_valid & rs_ready;

  // a beat bypasses the queue when nothing waits before it
  assign to_head = beat_valid & (count == 4'd0) & (!head_valid | take);
  assign to_queue = beat_valid & !to_head;
  assign pop = take & (count != 4'd0);
  assign head_load = to_head | pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_fresh <= 1'b0;
      count <= 4'd0;
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
      beat_taken <= 1'b0;
    end else begin
      head_valid <= (head_valid & !take) | head_load;
      head_fresh <= head_load;
      count <= count + {3'd0, to_queue} - {3'd0, pop};
      if (to_queue) begin
        write_pointer <= (write_pointer == 4'(DEPTH - 1)) ? 4'd0 : write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 4'(DEPTH - 1)) ? 4'd0 : read_pointer + 4'd1;
      end
      beat_taken <= take;
    end
  end

  // head register
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (reset | head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head <= pop ? entry[read_pointer] : incoming;
  end

  // queue entries
  for (genvar index = 0; index < DEPTH; index++) begin : slot
    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | (to_queue & (write_pointer == 4'(index)))),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[index])
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clock[index]) begin
      data <= incoming;
    end

    assign entry[index] = data;
  end

  // rescan latency
  // the time base stops while a beat waits on the port, so the difference
  // to the stamp taken at the grant leaves those cycles out
  always_ff @(posedge clk) begin
    if (reset) begin
      latency_time <= 5'd0;
    end else if (!(rs_valid & !rs_ready)) begin
      latency_time <= latency_time + 5'd1;
    end
  end

  assign latency_valid = rs_valid & head_fresh & head[53];
  assign latency = latency_time - head[52:48];

endmodule
