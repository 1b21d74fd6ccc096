module bank_arbiter (
  input  logic        clk,
  input  logic        reset,
  input  logic        append_valid,
  input  logic        append_flush,
  input  logic        append_end_of_pass,
  input  logic        append_closes,
  input  logic [15:0] touched,
  input  logic [15:0] rescan_request,
  input  logic        buffer_released,
  output logic        advance,
  output logic        append_go,
  output logic [15:0] write_grant,
  output logic [15:0] read_grant,
  output logic        open_buffer,
  output logic        close_pending,
  output logic        rescan_busy,
  output logic        rescan_end_of_pass,
  output logic        swap,
  output logic        flush_done,
  output logic        event_buffer,
  output logic        event_conflict
);

  logic        toggle;
  logic [15:0] append_request;
  logic [15:0] conflict;
  logic        contested;
  logic        rescan_wins;
  logic        close_event;
  logic        pending_end_of_pass;

  // bank grants
  // One toggle serves every bank, so that the side that lost a conflict wins
  // the next one on whichever bank it falls. The rescan asks for one bank at
  // a time, so a cycle holds at most one conflict.
  assign append_request = (append_valid & !append_flush & !close_pending) ? touched : 16'd0;
  assign conflict = append_request & rescan_request;
  assign contested = conflict != 16'd0;
  assign rescan_wins = contested & toggle;
  assign append_go = append_valid & !close_pending & !rescan_wins;
  assign advance = !append_valid | append_go;
  assign write_grant = append_go ? append_request : 16'd0;
  assign read_grant = rescan_request & ~(conflict & {16{!toggle}});

  always_ff @(posedge clk) begin
    if (reset) begin
      toggle <= 1'b0;
    end else begin
      toggle <= toggle ^ contested;
    end
  end

  // buffer state and swap
  assign close_event = append_go & append_closes;
  assign swap = (close_event & (!rescan_busy | buffer_released)) | (close_pending & buffer_released);
  assign flush_done = append_go & append_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      open_buffer <= 1'b0;
      close_pending <= 1'b0;
      rescan_busy <= 1'b0;
      rescan_end_of_pass <= 1'b0;
      pending_end_of_pass <= 1'b0;
    end else if (swap) begin
      open_buffer <= !open_buffer;
      close_pending <= 1'b0;
      rescan_busy <= 1'b1;
      rescan_end_of_pass <= close_pending ? pending_end_of_pass : append_end_of_pass;
    end else if (close_event) begin
      close_pending <= 1'b1;
      pending_end_of_pass <= append_end_of_pass;
    end else if (buffer_released) begin
      rescan_busy <= 1'b0;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_buffer <= 1'b0;
      event_conflict <= 1'b0;
    end else begin
      event_buffer <= close_event;
      event_conflict <= rescan_wins;
    end
  end

endmodule
