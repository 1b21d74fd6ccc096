module binner #(
  parameter int FINE_TILES_PER_CYCLE = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gs_valid,
  output logic         gs_ready,
  input  logic [255:0] gs_data,
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [63:0]  rs_data,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic         hready,
  input  logic [31:0]  hwdata,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         reset_n_synced;
  logic         reset_seen;
  logic         core_reset;
  logic         ports_open;

  logic         gs_enable;
  logic         flush_request;
  logic         flush_pending;
  logic         flush_done;
  logic         advance;
  logic         broadcast_valid;
  logic         broadcast_flush;
  logic [191:0] broadcast_edges;
  logic [15:0]  broadcast_box;
  logic [15:0]  broadcast_tag;
  logic         broadcast_end_of_pass;
  logic [77:0]  offset;
  logic [53:0]  triple_a;
  logic [53:0]  triple_b;
  logic [95:0]  coefficients;

  logic [15:0]  touched;
  logic [127:0] tile_ranges;
  logic         append_valid;
  logic         append_flush;
  logic         append_end_of_pass;
  logic         append_closes;
  logic         append_go;
  logic [15:0]  append_regions;
  logic [127:0] write_address;
  logic [511:0] write_data;
  logic [15:0]  write_grant;
  logic [15:0]  read_grant;
  logic [7:0]   read_address;
  logic [511:0] bank_data;
  logic         store_write;
  logic [7:0]   store_slot;
  logic [191:0] store_edges;
  logic [127:0] rescan_counts;
  logic [8:0]   slots;

  logic         open_buffer;
  logic         close_pending;
  logic         rescan_busy;
  logic         rescan_end_of_pass;
  logic         swap;
  logic [15:0]  rescan_request;
  logic         buffer_released;
  logic         store_read;
  logic         store_buffer;
  logic [7:0]   store_read_slot;
  logic [191:0] edge_words;
  logic         entry_valid;
  logic         entry_marker;
  logic [3:0]   entry_region;
  logic [31:0]  entry_data;
  logic [3:0]   entry_flags;
  logic [4:0]   entry_stamp;
  logic         beat_valid;
  logic [47:0]  beat;
  logic [4:0]   beat_stamp;
  logic         beat_measured;
  logic         beat_taken;
  logic [4:0]   latency_time;

  logic         event_primitive;
  logic         event_culled;
  logic [4:0]   event_entries;
  logic         event_buffer;
  logic         event_conflict;
  logic         latency_valid;
  logic [4:0]   latency;

  logic         access_start;
  logic         access_write;
  logic [9:0]   access_word;
  logic [31:0]  access_write_data;
  logic         access_done;
  logic         access_error;
  logic [31:0]  access_read_data;
  logic         reg_access;
  logic         reg_write;
  logic [9:0]   reg_word;
  logic [31:0]  reg_write_data;
  logic [31:0]  reg_read_data;

  // scan chains are stitched in the layout flow
  assign scan_out = 8'd0;

  // core reset sequence
  // the ports close one cycle before the logic enters reset and open one
  // cycle after it leaves
  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_mode   (scan_mode),
    .reset_out_n (reset_n_synced)
  );

  always_ff @(posedge clk) begin
    reset_seen <= !reset_n_synced;
    core_reset <= reset_seen;
    ports_open <= reset_n_synced & !core_reset;
  end

  // gs link and broadcast
  setup_input u_setup_input (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .ports_open            (ports_open),
    .gs_valid              (gs_valid),
    .gs_ready              (gs_ready),
    .gs_data               (gs_data),
    .gs_enable             (gs_enable),
    .flush_request         (flush_request),
    .flush_done            (flush_done),
    .advance               (advance),
    .flush_pending         (flush_pending),
    .event_primitive       (event_primitive),
    .broadcast_valid       (broadcast_valid),
    .broadcast_flush       (broadcast_flush),
    .broadcast_edges       (broadcast_edges),
    .broadcast_box         (broadcast_box),
    .broadcast_tag         (broadcast_tag),
    .broadcast_end_of_pass (broadcast_end_of_pass),
    .offset                (offset),
    .triple_a              (triple_a),
    .triple_b              (triple_b)
  );

  // {b, a} of each edge
  assign coefficients = {broadcast_edges[159:128], broadcast_edges[95:64], broadcast_edges[31:0]};

  // region tests
  region_test #(.REGION(0)) u_region_test_0 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[0]),
    .tile_range      (tile_ranges[7:0])
  );

  region_test #(.REGION(1)) u_region_test_1 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[1]),
    .tile_range      (tile_ranges[15:8])
  );

  region_test #(.REGION(2)) u_region_test_2 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[2]),
    .tile_range      (tile_ranges[23:16])
  );

  region_test #(.REGION(3)) u_region_test_3 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[3]),
    .tile_range      (tile_ranges[31:24])
  );

  region_test #(.REGION(4)) u_region_test_4 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[4]),
    .tile_range      (tile_ranges[39:32])
  );

  region_test #(.REGION(5)) u_region_test_5 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[5]),
    .tile_range      (tile_ranges[47:40])
  );

  region_test #(.REGION(6)) u_region_test_6 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[6]),
    .tile_range      (tile_ranges[55:48])
  );

  region_test #(.REGION(7)) u_region_test_7 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[7]),
    .tile_range      (tile_ranges[63:56])
  );

  region_test #(.REGION(8)) u_region_test_8 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[8]),
    .tile_range      (tile_ranges[71:64])
  );

  region_test #(.REGION(9)) u_region_test_9 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[9]),
    .tile_range      (tile_ranges[79:72])
  );

  region_test #(.REGION(10)) u_region_test_10 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[10]),
    .tile_range      (tile_ranges[87:80])
  );

  region_test #(.REGION(11)) u_region_test_11 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[11]),
    .tile_range      (tile_ranges[95:88])
  );

  region_test #(.REGION(12)) u_region_test_12 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[12]),
    .tile_range      (tile_ranges[103:96])
  );

  region_test #(.REGION(13)) u_region_test_13 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[13]),
    .tile_range      (tile_ranges[111:104])
  );

  region_test #(.REGION(14)) u_region_test_14 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[14]),
    .tile_range      (tile_ranges[119:112])
  );

  region_test #(.REGION(15)) u_region_test_15 (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .advance         (advance),
    .primitive_valid (broadcast_valid),
    .coefficients    (coefficients),
    .box_tiles       (broadcast_box),
    .offset          (offset),
    .triple_a        (triple_a),
    .triple_b        (triple_b),
    .touched         (touched[15]),
    .tile_range      (tile_ranges[127:120])
  );

  // append stage
  append_engine u_append_engine (
    .clk                   (clk),
    .reset                 (core_reset),
    .test_enable           (scan_en),
    .advance               (advance),
    .broadcast_valid       (broadcast_valid),
    .broadcast_flush       (broadcast_flush),
    .broadcast_edges       (broadcast_edges),
    .broadcast_tag         (broadcast_tag),
    .broadcast_end_of_pass (broadcast_end_of_pass),
    .touched               (touched),
    .tile_ranges           (tile_ranges),
    .append_go             (append_go),
    .swap                  (swap),
    .open_buffer           (open_buffer),
    .append_valid          (append_valid),
    .append_flush          (append_flush),
    .append_end_of_pass    (append_end_of_pass),
    .append_closes         (append_closes),
    .write_address         (write_address),
    .write_data            (write_data),
    .store_write           (store_write),
    .store_slot            (store_slot),
    .store_edges           (store_edges),
    .rescan_counts         (rescan_counts),
    .slots                 (slots),
    .event_culled          (event_culled),
    .event_entries         (event_entries)
  );

  bank_arbiter u_bank_arbiter (
    .clk                (clk),
    .reset              (core_reset),
    .append_valid       (append_valid),
    .append_flush       (append_flush),
    .append_end_of_pass (append_end_of_pass),
    .append_closes      (append_closes),
    .touched            (touched),
    .rescan_request     (rescan_request),
    .buffer_released    (buffer_released),
    .advance            (advance),
    .append_go          (append_go),
    .write_grant        (write_grant),
    .read_grant         (read_grant),
    .open_buffer        (open_buffer),
    .close_pending      (close_pending),
    .rescan_busy        (rescan_busy),
    .rescan_end_of_pass (rescan_end_of_pass),
    .swap               (swap),
    .flush_done         (flush_done),
    .event_buffer       (event_buffer),
    .event_conflict     (event_conflict)
  );

  // region banks
  bank_port u_bank_0 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[0]),
    .read_grant    (read_grant[0]),
    .write_address (write_address[7:0]),
    .write_data    (write_data[31:0]),
    .read_address  (read_address),
    .read_data     (bank_data[31:0])
  );

  bank_port u_bank_1 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[1]),
    .read_grant    (read_grant[1]),
    .write_address (write_address[15:8]),
    .write_data    (write_data[63:32]),
    .read_address  (read_address),
    .read_data     (bank_data[63:32])
  );

  bank_port u_bank_2 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[2]),
    .read_grant    (read_grant[2]),
    .write_address (write_address[23:16]),
    .write_data    (write_data[95:64]),
    .read_address  (read_address),
    .read_data     (bank_data[95:64])
  );

  bank_port u_bank_3 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[3]),
    .read_grant    (read_grant[3]),
    .write_address (write_address[31:24]),
    .write_data    (write_data[127:96]),
    .read_address  (read_address),
    .read_data     (bank_data[127:96])
  );

  bank_port u_bank_4 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[4]),
    .read_grant    (read_grant[4]),
    .write_address (write_address[39:32]),
    .write_data    (write_data[159:128]),
    .read_address  (read_address),
    .read_data     (bank_data[159:128])
  );

  bank_port u_bank_5 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[5]),
    .read_grant    (read_grant[5]),
    .write_address (write_address[47:40]),
    .write_data    (write_data[191:160]),
    .read_address  (read_address),
    .read_data     (bank_data[191:160])
  );

  bank_port u_bank_6 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[6]),
    .read_grant    (read_grant[6]),
    .write_address (write_address[55:48]),
    .write_data    (write_data[223:192]),
    .read_address  (read_address),
    .read_data     (bank_data[223:192])
  );

  bank_port u_bank_7 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[7]),
    .read_grant    (read_grant[7]),
    .write_address (write_address[63:56]),
    .write_data    (write_data[255:224]),
    .read_address  (read_address),
    .read_data     (bank_data[255:224])
  );

  bank_port u_bank_8 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[8]),
    .read_grant    (read_grant[8]),
    .write_address (write_address[71:64]),
    .write_data    (write_data[287:256]),
    .read_address  (read_address),
    .read_data     (bank_data[287:256])
  );

  bank_port u_bank_9 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[9]),
    .read_grant    (read_grant[9]),
    .write_address (write_address[79:72]),
    .write_data    (write_data[319:288]),
    .read_address  (read_address),
    .read_data     (bank_data[319:288])
  );

  bank_port u_bank_10 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[10]),
    .read_grant    (read_grant[10]),
    .write_address (write_address[87:80]),
    .write_data    (write_data[351:320]),
    .read_address  (read_address),
    .read_data     (bank_data[351:320])
  );

  bank_port u_bank_11 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[11]),
    .read_grant    (read_grant[11]),
    .write_address (write_address[95:88]),
    .write_data    (write_data[383:352]),
    .read_address  (read_address),
    .read_data     (bank_data[383:352])
  );

  bank_port u_bank_12 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[12]),
    .read_grant    (read_grant[12]),
    .write_address (write_address[103:96]),
    .write_data    (write_data[415:384]),
    .read_address  (read_address),
    .read_data     (bank_data[415:384])
  );

  bank_port u_bank_13 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[13]),
    .read_grant    (read_grant[13]),
    .write_address (write_address[111:104]),
    .write_data    (write_data[447:416]),
    .read_address  (read_address),
    .read_data     (bank_data[447:416])
  );

  bank_port u_bank_14 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[14]),
    .read_grant    (read_grant[14]),
    .write_address (write_address[119:112]),
    .write_data    (write_data[479:448]),
    .read_address  (read_address),
    .read_data     (bank_data[479:448])
  );

  bank_port u_bank_15 (
    .clk           (clk),
    .reset         (core_reset),
    .write_grant   (write_grant[15]),
    .read_grant    (read_grant[15]),
    .write_address (write_address[127:120]),
    .write_data    (write_data[511:480]),
    .read_address  (read_address),
    .read_data     (bank_data[511:480])
  );

  setup_store u_setup_store (
    .clk          (clk),
    .write_enable (store_write),
    .write_buffer (open_buffer),
    .write_slot   (store_slot),
    .write_edges  (store_edges),
    .read_enable  (store_read),
    .read_buffer  (store_buffer),
    .read_slot    (store_read_slot),
    .read_select  (entry_flags[0]),
    .read_edges   (edge_words)
  );

  // rescan and fine test
  assign append_regions = (append_valid & !append_flush) ? touched : 16'd0;

  rescan_engine #(
    .FINE_TILES_PER_CYCLE (FINE_TILES_PER_CYCLE)
  ) u_rescan_engine (
    .clk                (clk),
    .reset              (core_reset),
    .rescan_start       (swap),
    .rescan_buffer      (!open_buffer),
    .rescan_end_of_pass (rescan_end_of_pass),
    .counts             (rescan_counts),
    .append_regions     (append_regions),
    .read_grant         (read_grant),
    .beat_taken         (beat_taken),
    .latency_time       (latency_time),
    .bank_data          (bank_data),
    .rescan_request     (rescan_request),
    .read_address       (read_address),
    .buffer_released    (buffer_released),
    .store_read         (store_read),
    .store_buffer       (store_buffer),
    .store_slot         (store_read_slot),
    .entry_valid        (entry_valid),
    .entry_marker       (entry_marker),
    .entry_region       (entry_region),
    .entry_data         (entry_data),
    .entry_flags        (entry_flags),
    .entry_stamp        (entry_stamp)
  );

  fine_test #(
    .FINE_TILES_PER_CYCLE (FINE_TILES_PER_CYCLE)
  ) u_fine_test (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .entry_valid   (entry_valid),
    .entry_marker  (entry_marker),
    .entry_region  (entry_region),
    .entry_data    (entry_data),
    .entry_flags   (entry_flags),
    .entry_stamp   (entry_stamp),
    .edge_words    (edge_words),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .beat_stamp    (beat_stamp),
    .beat_measured (beat_measured)
  );

  // rs link
  output_queue u_output_queue (
    .clk           (clk),
    .reset         (core_reset),
    .test_enable   (scan_en),
    .ports_open    (ports_open),
    .beat_valid    (beat_valid),
    .beat          (beat),
    .beat_stamp    (beat_stamp),
    .beat_measured (beat_measured),
    .rs_valid      (rs_valid),
    .rs_ready      (rs_ready),
    .rs_data       (rs_data),
    .beat_taken    (beat_taken),
    .latency_time  (latency_time),
    .latency_valid (latency_valid),
    .latency       (latency)
  );

  // registers
  ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hready            (hready),
    .hwdata            (hwdata),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  register_bridge u_register_bridge (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .clk               (clk),
    .core_reset        (core_reset),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_word       (access_word),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .reg_access        (reg_access),
    .reg_write         (reg_write),
    .reg_word          (reg_word),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data)
  );

  register_file u_register_file (
    .clk             (clk),
    .reset           (core_reset),
    .test_enable     (scan_en),
    .reg_access      (reg_access),
    .reg_write       (reg_write),
    .reg_word        (reg_word),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data),
    .open_buffer     (open_buffer),
    .close_pending   (close_pending),
    .rescan_busy     (rescan_busy),
    .flush_pending   (flush_pending),
    .slots           (slots),
    .event_primitive (event_primitive),
    .event_culled    (event_culled),
    .event_entries   (event_entries),
    .event_beat      (beat_taken),
    .event_buffer    (event_buffer),
    .event_conflict  (event_conflict),
    .latency_valid   (latency_valid),
    .latency         (latency),
    .gs_enable       (gs_enable),
    .flush_request   (flush_request)
  );

endmodule
