module ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [11:0] haddr,
  // htrans[0] is unused because sequential and non-sequential transfers are
  // treated alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        access_start,
  output logic        access_write,
  output logic [9:0]  access_word,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  // words above this hold no register and are answered here, even during a
  // core reset
  localparam logic [9:0] LastRegisterWord = 10'd10;

  logic taken;
  logic word_access;
  logic mapped;
  logic waiting;

  // address phase
  assign taken = hsel && htrans[1] && hready;
  assign word_access = hsize == 3'b010 && haddr[1:0] == 2'b00;
  assign mapped = haddr[11:2] <= LastRegisterWord;

  always_ff @(posedge hclk) begin
    if (taken) begin
      access_write <= hwrite;
      access_word <= haddr[11:2];
    end
  end

  // write data is held by the master through the wait states
  assign access_write_data = hwdata;

  // response
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      waiting <= 1'b0;
      access_start <= 1'b0;
    end else begin
      access_start <= 1'b0;
      if (hresp && !hreadyout) begin
        hreadyout <= 1'b1;
      end else if (waiting) begin
        if (access_done) begin
          waiting <= 1'b0;
          hreadyout <= !access_error;
          hresp <= access_error;
        end
      end else if (taken && !word_access) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (taken && mapped) begin
        hreadyout <= 1'b0;
        hresp <= 1'b0;
        waiting <= 1'b1;
        access_start <= 1'b1;
      end else begin
        hreadyout <= 1'b1;
        hresp <= 1'b0;
      end
    end
  end

  // read data
  always_ff @(posedge hclk) begin
    if (taken)
      hrdata <= '0;
    else if (waiting && access_done && !access_error)
      hrdata <= access_read_data;
  end

endmodule
