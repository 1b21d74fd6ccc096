module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic scan_mode,
  output logic reset_out_n
);

  logic synced_n;

  // assertion is synchronised too, so the handshake outputs that it closes
  // change only after a clock edge
  sync_cell u_sync (
    .clk      (clk),
    .data_in  (reset_in_n),
    .data_out (synced_n)
  );

  assign reset_out_n = scan_mode ? reset_in_n : synced_n;

endmodule
