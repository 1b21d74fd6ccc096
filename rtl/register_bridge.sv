module register_bridge (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [31:0] access_write_data,
  output logic        access_done,
  output logic        access_error,
  output logic [31:0] access_read_data,
  output logic        reg_access,
  output logic        reg_write,
  output logic [9:0]  reg_word,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data
);

  // cycles that each side stays idle after its own reset ends, chosen for an
  // hclk period of 0.8 to 3 times the clk period
  // the core side waits longest, until the hclk side has seen the core reset
  // and the cleared request toggle has come back through its synchroniser
  localparam logic [2:0] AhbStretch = 3'd7;
  localparam logic [3:0] CoreDrain = 4'd15;
  localparam logic [3:0] CoreNoticeEnd = 4'd7;

  logic        request;
  logic        pending;
  logic        sent;
  logic        send;
  logic        finished;
  logic        held_write;
  logic [9:0]  held_word;
  logic [31:0] held_write_data;
  logic        acknowledge_synced;
  logic [1:0]  acknowledge_delay;
  logic [2:0]  ahb_count;
  logic        ahb_hold;
  logic        core_notice_synced;

  logic        acknowledge;
  logic        reading;
  logic        issue;
  logic        core_side_reset;
  logic        request_synced;
  logic [1:0]  request_delay;
  logic [31:0] read_hold;
  logic [3:0]  core_count;
  logic        core_notice;
  logic        ahb_hold_synced;

  // synchronisers
  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_synced)
  );

  sync_cell u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_synced)
  );

  sync_cell u_ahb_reset_sync (
    .clk      (clk),
    .data_in  (ahb_hold),
    .data_out (ahb_hold_synced)
  );

  sync_cell u_core_reset_sync (
    .clk      (hclk),
    .data_in  (core_notice),
    .data_out (core_notice_synced)
  );

  // ahb reset, stretched
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_count <= AhbStretch;
      ahb_hold <= 1'b1;
    end else begin
      if (ahb_count != '0)
        ahb_count <= ahb_count - 3'd1;
      ahb_hold <= ahb_count != '0;
    end
  end

  // hclk side of the handshake
  assign send = (pending || access_start) && !sent && !ahb_hold && !core_notice_synced;
  assign finished = sent && acknowledge_delay[1] == request;
  assign access_done = core_notice_synced ? pending || access_start : finished;
  assign access_error = core_notice_synced && (pending || access_start);

  always_ff @(posedge hclk) begin
    if (!hresetn || core_notice_synced) begin
      request <= 1'b0;
      sent <= 1'b0;
      pending <= 1'b0;
    end else begin
      pending <= (pending || access_start) && !finished;
      sent <= send || (sent && !finished);
      if (send)
        request <= !request;
    end
  end

  // the acknowledge toggle runs two cycles behind the core reset notice, so
  // a toggle cleared by a core reset is never taken for an answer
  always_ff @(posedge hclk) begin
    if (ahb_hold || core_notice_synced)
      acknowledge_delay <= '0;
    else
      acknowledge_delay <= {acknowledge_delay[0], acknowledge_synced};
  end

  always_ff @(posedge hclk) begin
    if (send) begin
      held_write <= access_write;
      held_word <= access_word;
      held_write_data <= access_write_data;
    end
  end

  assign access_read_data = read_hold;

  // core reset, stretched
  always_ff @(posedge clk) begin
    if (core_reset) begin
      core_count <= CoreDrain;
      core_notice <= 1'b1;
    end else begin
      if (core_count != '0)
        core_count <= core_count - 4'd1;
      core_notice <= core_count > CoreNoticeEnd;
    end
  end

  assign core_side_reset = core_reset || core_count != '0 || ahb_hold_synced;

  // clk side of the handshake
  // the request toggle runs two cycles behind the ahb reset, so a request
  // cleared by hresetn never repeats the last access
  assign issue = request_delay[1] != acknowledge && !reg_access && !reading;

  always_ff @(posedge clk) begin
    if (core_side_reset) begin
      request_delay <= '0;
      reg_access <= 1'b0;
      reading <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_delay <= {request_delay[0], request_synced};
      reg_access <= issue;
      reading <= reg_access;
      if (reading)
        acknowledge <= !acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (issue && !core_side_reset) begin
      reg_write <= held_write;
      reg_word <= held_word;
      reg_write_data <= held_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reading)
      read_hold <= reg_read_data;
  end

endmodule
