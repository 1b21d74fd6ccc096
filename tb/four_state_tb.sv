`timescale 1ns / 1ps

module four_state_tb;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'b010;
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h008;
  localparam int RESET_CYCLES = 10;
  localparam int CHECK_FROM_CYCLE = 4;
  localparam int CYCLE_LIMIT = 4000;
  localparam int REPORT_LIMIT = 10;

  logic clk = 0;
  logic rst_n = 0;
  logic gs_valid = 0;
  logic gs_ready;
  logic [255:0] gs_data = '0;
  logic rs_valid;
  logic rs_ready = 0;
  logic [63:0] rs_data;
  logic hclk = 0;
  logic hresetn = 0;
  logic hsel = 0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 0;
  logic [2:0] hsize = WORD;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic [7:0] scan_out;

  binner dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .gs_valid  (gs_valid),
    .gs_ready  (gs_ready),
    .gs_data   (gs_data),
    .rs_valid  (rs_valid),
    .rs_ready  (rs_ready),
    .rs_data   (rs_data),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hready    (hreadyout),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  always #0.5 clk = !clk;

  // hclk at 2 ns, out of phase with clk
  initial begin
    #0.3;
    forever #1.0 hclk = !hclk;
  end

  // unknown control outputs
  logic checking = 0;
  int unknowns = 0;
  string first_unknown = "";

  task automatic note_unknown(input string name);
    unknowns++;
    if (first_unknown == "") first_unknown = $sformatf("%s at %0.1f ns", name, $realtime);
    if (unknowns <= REPORT_LIMIT) $display("unknown %s at %0.1f ns", name, $realtime);
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(gs_ready)) note_unknown("gs_ready");
      if ($isunknown(rs_valid)) note_unknown("rs_valid");
      if (rs_valid === 1'b1 && $isunknown(rs_data)) note_unknown("rs_data");
      if ($isunknown(scan_out)) note_unknown("scan_out");
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      if ($isunknown(hreadyout)) note_unknown("hreadyout");
      if ($isunknown(hresp)) note_unknown("hresp");
    end
  end

  // every edge is E = c, so a primitive with c >= 0 covers its bounding box
  // and one with c < 0 is culled
  function automatic logic [255:0] primitive_word(input int x_min, input int x_max, input int y_min,
                                                  input int y_max, input logic signed [31:0] c,
                                                  input logic [15:0] tag, input logic end_of_pass);
    logic [255:0] data = '0;
    for (int edge_index = 0; edge_index < 3; edge_index++) begin
      data[64*edge_index+32 +: 32] = c;
    end
    data[200:192] = 9'(x_min);
    data[209:201] = 9'(x_max);
    data[218:210] = 9'(y_min);
    data[227:219] = 9'(y_max);
    data[243:228] = tag;
    data[244] = end_of_pass;
    return data;
  endfunction

  task automatic send(input logic [255:0] data);
    gs_valid <= 1'b1;
    gs_data <= data;
    do @(posedge clk); while (gs_ready !== 1'b1);
    gs_valid <= 1'b0;
  endtask

  // rs_ready low one cycle in three
  int cycle = 0;
  int beats = 0;
  logic buffer_sent = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rs_valid === 1'b1 && rs_ready) begin
      beats <= beats + 1;
      if (rs_data[46]) buffer_sent <= 1'b1;
    end
    rs_ready <= (cycle % 3) != 2;
  end

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output logic error);
    hsel <= 1'b1;
    htrans <= NONSEQ;
    hwrite <= write;
    haddr <= address;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    hsel <= 1'b0;
    htrans <= IDLE;
    hwdata <= write_data;
    do @(posedge hclk); while (hreadyout !== 1'b1);
    read_data = hrdata;
    error = hresp;
  endtask

  function automatic string response(input logic error);
    if (error === 1'b0) return "OKAY";
    if (error === 1'b1) return "ERROR";
    return "unknown";
  endfunction

  logic [31:0] id_value;
  logic [31:0] unused_data;
  logic write_error;
  logic read_error;
  logic bus_done = 0;

  initial begin
    repeat (CHECK_FROM_CYCLE) @(posedge clk);
    checking = 1;
    repeat (RESET_CYCLES - CHECK_FROM_CYCLE) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge hclk);
    hresetn <= 1'b1;

    fork
      begin
        send(primitive_word(0, 100, 0, 100, 1, 16'h0001, 1'b0));
        send(primitive_word(100, 300, 50, 200, 1, 16'h0002, 1'b0));
        send(primitive_word(0, 511, 0, 511, -1, 16'h0003, 1'b0));
        send(primitive_word(400, 511, 400, 511, 1, 16'h0004, 1'b1));
      end
      begin
        // the core reset notice holds register accesses off for about 20 hclk cycles
        repeat (30) @(posedge hclk);
        ahb_access(1'b1, CONFIG_ADDRESS, 32'h0000_0001, unused_data, write_error);
        ahb_access(1'b0, ID_ADDRESS, 32'h0, id_value, read_error);
        bus_done = 1;
      end
    join_none

    while (!(buffer_sent && bus_done) && cycle < CYCLE_LIMIT) @(posedge clk);
    repeat (20) @(posedge clk);

    $display("four-state: %0d beats taken, CONFIG written with %s, ID read as %h with %s", beats,
             response(write_error), id_value, response(read_error));
    if (unknowns != 0) begin
      $display("four-state: FAIL, %0d unknown samples of control outputs, the first %s", unknowns, first_unknown);
    end else if (!(buffer_sent && bus_done)) begin
      $display("four-state: FAIL, the traffic did not finish in %0d cycles", CYCLE_LIMIT);
    end else if (write_error !== 1'b0 || read_error !== 1'b0 || $isunknown(id_value)) begin
      $display("four-state: FAIL, a register access did not complete with known data");
    end else begin
      $display("four-state: PASS, no unknown control output from clk cycle %0d of reset on", CHECK_FROM_CYCLE);
    end
    $finish;
  end

endmodule
