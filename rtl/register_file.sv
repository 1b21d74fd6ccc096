module register_file (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [9:0]  reg_word,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  input  logic        open_buffer,
  input  logic        close_pending,
  input  logic        rescan_busy,
  input  logic        flush_pending,
  input  logic [8:0]  slots,
  input  logic        event_primitive,
  input  logic        event_culled,
  input  logic [4:0]  event_entries,
  input  logic        event_beat,
  input  logic        event_buffer,
  input  logic        event_conflict,
  input  logic        latency_valid,
  input  logic [4:0]  latency,
  output logic        gs_enable,
  output logic        flush_request
);

  localparam logic [31:0] IdValue = 32'h42494E01;
  localparam logic [9:0] ControlWord = 10'd1;
  localparam logic [9:0] ConfigWord = 10'd2;
  localparam logic [9:0] StatusWord = 10'd3;
  localparam logic [9:0] FirstCounterWord = 10'd4;
  localparam logic [9:0] LatencyWord = 10'd10;
  localparam int CounterCount = 6;

  logic        write_access;
  logic [3:0]  status_flags;
  logic [8:0]  status_slots;
  logic        primitive_event;
  logic        culled_event;
  logic [4:0]  entries_event;
  logic        beat_event;
  logic        buffer_event;
  logic        conflict_event;
  logic        latency_event;
  logic [4:0]  latency_value;
  logic [4:0]  increment [CounterCount];
  logic [31:0] counter [CounterCount];
  logic        config_write;
  logic        config_clock;
  logic [4:0]  latency_max;
  logic        latency_write;
  logic        latency_update;
  logic        latency_clock;
  logic        read_clock;
  logic [31:0] read_value;

  assign write_access = reg_access && reg_write;

  // status and event inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      status_flags <= '0;
      status_slots <= '0;
      primitive_event <= 1'b0;
      culled_event <= 1'b0;
      entries_event <= '0;
      beat_event <= 1'b0;
      buffer_event <= 1'b0;
      conflict_event <= 1'b0;
      latency_event <= 1'b0;
      latency_value <= '0;
    end else begin
      status_flags <= {flush_pending, rescan_busy, close_pending, open_buffer};
      status_slots <= slots;
      primitive_event <= event_primitive;
      culled_event <= event_culled;
      entries_event <= event_entries;
      beat_event <= event_beat;
      buffer_event <= event_buffer;
      conflict_event <= event_conflict;
      latency_event <= latency_valid;
      latency_value <= latency;
    end
  end

  // counters
  assign increment[0] = {4'b0, primitive_event};
  assign increment[1] = {4'b0, culled_event};
  assign increment[2] = entries_event;
  assign increment[3] = {4'b0, beat_event};
  assign increment[4] = {4'b0, buffer_event};
  assign increment[5] = {4'b0, conflict_event};

  for (genvar index = 0; index < CounterCount; index++) begin : g_counter
    logic        counter_write;
    logic        counter_clock;
    logic [31:0] value;

    assign counter_write = write_access && reg_word == FirstCounterWord + 10'(index);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (reset || counter_write || increment[index] != '0),
      .test_enable (test_enable),
      .gated_clk   (counter_clock)
    );

    // a write takes the place of the event counted in the same cycle
    always_ff @(posedge counter_clock) begin
      if (reset)
        value <= '0;
      else if (counter_write)
        value <= reg_write_data;
      else
        value <= value + 32'(increment[index]);
    end

    assign counter[index] = value;
  end

  // latency maximum
  assign latency_write = write_access && reg_word == LatencyWord;
  assign latency_update = latency_event && latency_value > latency_max;

  clock_gate u_latency_gate (
    .clk         (clk),
    .enable      (reset || latency_write || latency_update),
    .test_enable (test_enable),
    .gated_clk   (latency_clock)
  );

  always_ff @(posedge latency_clock) begin
    if (reset)
      latency_max <= '0;
    else if (latency_write)
      latency_max <= reg_write_data[4:0];
    else
      latency_max <= latency_value;
  end

  // configuration
  assign config_write = write_access && reg_word == ConfigWord;

  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (reset || config_write),
    .test_enable (test_enable),
    .gated_clk   (config_clock)
  );

  always_ff @(posedge config_clock) begin
    if (reset)
      gs_enable <= 1'b1;
    else
      gs_enable <= reg_write_data[0];
  end

  // flush control
  always_ff @(posedge clk) begin
    if (reset)
      flush_request <= 1'b0;
    else
      flush_request <= write_access && reg_word == ControlWord && reg_write_data[0];
  end

  // read data
  always_comb begin
    case (reg_word)
      10'd0: read_value = IdValue;
      ConfigWord: read_value = {31'b0, gs_enable};
      StatusWord: read_value = {15'b0, status_slots, 4'b0, status_flags};
      10'd4: read_value = counter[0];
      10'd5: read_value = counter[1];
      10'd6: read_value = counter[2];
      10'd7: read_value = counter[3];
      10'd8: read_value = counter[4];
      10'd9: read_value = counter[5];
      LatencyWord: read_value = {27'b0, latency_max};
      default: read_value = '0;
    endcase
  end

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset || reg_access),
    .test_enable (test_enable),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    if (reset)
      reg_read_data <= '0;
    else
      reg_read_data <= read_value;
  end

endmodule
