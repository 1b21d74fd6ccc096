module bank_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_grant,
  input  logic        read_grant,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  logic        enable;
  logic        write;
  logic [7:0]  address;
  logic [31:0] data;

  // registered SRAM inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= write_grant | read_grant;
      write <= write_grant;
    end
  end

  always_ff @(posedge clk) begin
    address <= write_grant ? write_address : read_address;
    data <= write_data;
  end

  sram_256x32 u_sram (
    .clk        (clk),
    .enable     (enable),
    .write      (write),
    .address    (address),
    .write_data (data),
    .read_data  (read_data)
  );

endmodule
