module rescan_engine #(
  parameter int FINE_TILES_PER_CYCLE = 16
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         rescan_start,
  input  logic         rescan_buffer,
  input  logic         rescan_end_of_pass,
  input  logic [127:0] counts,
  input  logic [15:0]  append_regions,
  input  logic [15:0]  read_grant,
  input  logic         beat_taken,
  input  logic [4:0]   latency_time,
  input  logic [511:0] bank_data,
  output logic [15:0]  rescan_request,
  output logic [7:0]   read_address,
  output logic         buffer_released,
  output logic         store_read,
  output logic         store_buffer,
  output logic [7:0]   store_slot,
  output logic         entry_valid,
  output logic         entry_marker,
  output logic [3:0]   entry_region,
  output logic [31:0]  entry_data,
  output logic [3:0]   entry_flags,
  output logic [4:0]   entry_stamp
);

  localparam int CREDITS = 9;

  logic        walking;
  logic        settling;
  logic        started;
  logic [15:0] sent;
  logic [15:0] sent_next;
  logic [15:0] current_onehot;
  logic [3:0]  current_region;
  logic [6:0]  current_index;
  logic [7:0]  current_count;
  logic [15:0] next_onehot;
  logic [3:0]  next_region;
  logic        next_valid;
  logic [7:0]  next_count;
  logic [15:0] nonempty;
  logic [15:0] nearby;
  logic [15:0] candidates [2];
  logic [15:0] pick [2];
  logic [3:0]  pick_region [2];

  logic        request_valid;
  logic        request_marker;
  logic [15:0] request_onehot;
  logic [3:0]  request_region;
  logic [6:0]  request_index;
  logic        request_buffer;
  logic [2:0]  request_flags;
  logic        request_visible;
  logic        fired_last;
  logic [3:0]  outstanding;

  logic        fire;
  logic        credit;
  logic        can_load;
  logic        take_first;
  logic        load_marker;
  logic        load_entry;
  logic        load;
  logic        item_last;
  logic        switch_region;
  logic        finish;

  logic        first_valid;
  logic        first_marker;
  logic [3:0]  first_region;
  logic [3:0]  first_flags;
  logic [4:0]  first_stamp;
  logic        second_valid;
  logic        second_marker;
  logic [3:0]  second_region;
  logic [3:0]  second_flags;
  logic [4:0]  second_stamp;
  logic        third_valid;
  logic        third_marker;
  logic [3:0]  third_region;
  logic [3:0]  third_flags;
  logic [4:0]  third_stamp;
  logic [31:0] third_entry;

  // read issue
  // with the two-pass fine test a read is followed by one idle cycle
  assign request_visible = request_valid & !((FINE_TILES_PER_CYCLE == 8) & fired_last);
  assign rescan_request = (request_visible & !request_marker) ? request_onehot : 16'd0;
  assign read_address = {request_buffer, request_index};
  assign fire = request_visible & (request_marker | (read_grant != 16'd0));

  // one credit for every request loaded and not yet taken on rs
  assign credit = (outstanding != 4'(CREDITS)) | beat_taken;
  assign can_load = walking & !settling & (!request_valid | fire) & credit;
  assign take_first = walking & !settling & !started & next_valid;
  assign load_marker = can_load & !started & !next_valid;
  assign load_entry = can_load & started;
  assign load = load_marker | load_entry;
  assign item_last = ({1'b0, current_index} + 8'd1) == current_count;
  assign switch_region = take_first | (load_entry & item_last & next_valid);
  assign finish = load_marker | (load_entry & item_last & !next_valid);

  // region pick
  // prefer a region with no append within three banks, then one that the
  // append is not writing, then any, and take the lowest index among them.
  // the pick is formed both with and without this cycle's switch, which only
  // selects at the end, so the grant stays off the pick path
  for (genvar r = 0; r < 16; r++) begin : region
    assign nonempty[r] = counts[8*r +: 8] != 8'd0;
  end

  assign nearby = append_regions | (append_regions << 1) | (append_regions << 2) | (append_regions << 3) | (append_regions >> 1) | (append_regions >> 2) | (append_regions >> 3);
  assign candidates[0] = nonempty & ~sent;
  assign candidates[1] = nonempty & ~(sent | next_onehot);

  for (genvar way = 0; way < 2; way++) begin : pick_way
    logic [15:0] far;
    logic [15:0] free;
    logic [15:0] choice;

    assign far = candidates[way] & ~nearby;
    assign free = candidates[way] & ~append_regions;
    assign choice = (far != 16'd0) ? far : ((free != 16'd0) ? free : candidates[way]);
    assign pick[way] = choice & (~choice + 16'd1);

    always_comb begin
      pick_region[way] = 4'd0;
      for (int r = 0; r < 16; r++) begin
        pick_region[way] = pick_region[way] | (pick[way][r] ? 4'(r) : 4'd0);
      end
    end
  end

  assign sent_next = rescan_start ? 16'd0 : (switch_region ? sent | next_onehot : sent);

  always_comb begin
    next_count = 8'd0;
    for (int r = 0; r < 16; r++) begin
      next_count = next_count | (next_onehot[r] ? counts[8*r +: 8] : 8'd0);
    end
  end

  // walk state
  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      settling <= 1'b0;
      started <= 1'b0;
      sent <= 16'd0;
      next_valid <= 1'b0;
    end else begin
      settling <= rescan_start;
      if (rescan_start) begin
        walking <= 1'b1;
        started <= 1'b0;
      end else begin
        if (finish) begin
          walking <= 1'b0;
        end
        if (take_first) begin
          started <= 1'b1;
        end
      end
      sent <= sent_next;
      next_valid <= switch_region ? (candidates[1] != 16'd0) : (candidates[0] != 16'd0);
    end
  end

  always_ff @(posedge clk) begin
    next_onehot <= switch_region ? pick[1] : pick[0];
    next_region <= switch_region ? pick_region[1] : pick_region[0];
    if (switch_region) begin
      current_onehot <= next_onehot;
      current_region <= next_region;
      current_index <= 7'd0;
      current_count <= next_count;
    end else if (load_entry) begin
      current_index <= current_index + 7'd1;
    end
  end

  // request register, at the centre
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      fired_last <= 1'b0;
      outstanding <= 4'd0;
    end else begin
      if (load) begin
        request_valid <= 1'b1;
      end else if (fire) begin
        request_valid <= 1'b0;
      end
      fired_last <= fire;
      outstanding <= outstanding + {3'd0, load} - {3'd0, beat_taken};
    end
  end

  // request flags {end_of_pass, end_of_buffer, end_of_region}
  always_ff @(posedge clk) begin
    if (load) begin
      request_marker <= load_marker;
      request_onehot <= load_marker ? 16'd0 : current_onehot;
      request_region <= load_marker ? 4'd0 : current_region;
      request_index <= current_index;
      request_buffer <= rescan_buffer;
      request_flags[0] <= load_entry & item_last;
      request_flags[1] <= finish;
      request_flags[2] <= finish & rescan_end_of_pass;
    end
  end

  // read pipeline up to the entry capture
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      first_valid <= fire;
      second_valid <= first_valid;
      third_valid <= second_valid;
      entry_valid <= third_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_marker <= request_marker;
    first_region <= request_region;
    first_flags <= {request_flags, request_buffer};
    first_stamp <= latency_time;
    second_marker <= first_marker;
    second_region <= first_region;
    second_flags <= first_flags;
    second_stamp <= first_stamp;
    third_marker <= second_marker;
    third_region <= second_region;
    third_flags <= second_flags;
    third_stamp <= second_stamp;
    third_entry <= second_marker ? 32'd0 : bank_data[32*second_region +: 32];
    entry_marker <= third_marker;
    entry_region <= third_region;
    entry_flags <= third_flags;
    entry_stamp <= third_stamp;
    entry_data <= third_entry;
  end

  // setup-store read from the captured entry
  assign store_read = third_valid & !third_marker;
  assign store_buffer = third_flags[0];
  assign store_slot = third_entry[7:0];

  // the buffer is released once its last setup-store read is under way
  assign buffer_released = third_valid & third_flags[2];

endmodule
