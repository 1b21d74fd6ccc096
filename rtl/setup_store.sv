module setup_store (
  input  logic         clk,
  input  logic         write_enable,
  input  logic         write_buffer,
  input  logic [7:0]   write_slot,
  input  logic [191:0] write_edges,
  input  logic         read_enable,
  input  logic         read_buffer,
  input  logic [7:0]   read_slot,
  input  logic         read_select,
  output logic [191:0] read_edges
);

  logic [1:0]   enable;
  logic [1:0]   write;
  logic [7:0]   address [2];
  logic [191:0] data_0;
  logic [191:0] data_1;

  // the append side writes the open buffer and the rescan reads the closed
  // one, so a read and a write never meet on one buffer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : side
    logic read_hit;
    logic write_hit;

    assign read_hit = read_enable & (read_buffer == 1'(buffer));
    assign write_hit = write_enable & (write_buffer == 1'(buffer));
    assign enable[buffer] = read_hit | write_hit;
    assign write[buffer] = !read_hit;
    assign address[buffer] = read_hit ? read_slot : write_slot;
  end

  sram_256x64 u_sram_0_0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_edges[63:0]),
    .read_data  (data_0[63:0])
  );

  sram_256x64 u_sram_0_1 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_edges[127:64]),
    .read_data  (data_0[127:64])
  );

  sram_256x64 u_sram_0_2 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .address    (address[0]),
    .write_data (write_edges[191:128]),
    .read_data  (data_0[191:128])
  );

  sram_256x64 u_sram_1_0 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (write_edges[63:0]),
    .read_data  (data_1[63:0])
  );

  sram_256x64 u_sram_1_1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (write_edges[127:64]),
    .read_data  (data_1[127:64])
  );

  sram_256x64 u_sram_1_2 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .address    (address[1]),
    .write_data (write_edges[191:128]),
    .read_data  (data_1[191:128])
  );

  assign read_edges = read_select ? data_1 : data_0;

endmodule
