`timescale 1ns / 1ps

module binner_tb;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h004;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] PRIMITIVES_ADDRESS = 12'h010;
  localparam logic [11:0] CULLED_ADDRESS = 12'h014;
  localparam logic [11:0] ENTRIES_ADDRESS = 12'h018;
  localparam logic [11:0] BEATS_ADDRESS = 12'h01C;
  localparam logic [11:0] BUFFERS_ADDRESS = 12'h020;
  localparam logic [11:0] CONFLICTS_ADDRESS = 12'h024;
  localparam logic [11:0] LATENCY_MAX_ADDRESS = 12'h028;
  localparam logic [31:0] ID_VALUE = 32'h42494E01;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  localparam int CASE_WORDS = 1 << 15;
  localparam logic [63:0] CASE_MAGIC = 64'h42494E4E45524341;
  localparam int WAIT_LIMIT = 30000;
  localparam int COUNT_LAG = 8;

  localparam int RS_HIGH = 0;
  localparam int RS_LOW = 1;
  localparam int RS_RANDOM = 2;

  // ports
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
  logic hready;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout;
  logic hresp;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // another slave's wait state, for the hready test
  logic hready_held_low = 0;
  assign hready = hreadyout && !hready_held_low;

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
    .hready    (hready),
    .hwdata    (hwdata),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  string test_name = "directed";
  int stream_number = -1;
  int seed = 1;
  real clk_period = 1.0;
  real hclk_period = 2.0;
  real hclk_phase;
  real watchdog_us = 100.0;
  longint cycle = 0;

  // failure and pass

  bit failed = 0;
  bit trial = 0;
  bit trial_failed = 0;

  // in a trial a mismatch only marks the trial, so that the next candidate can be tried
  function automatic void fail(string message);
    if (trial) begin
      trial_failed = 1;
      return;
    end
    if (!failed)
      $display("BENCH FAIL at %0.3f ns (cycle %0d, test %s, stream %0d): %s", $realtime, cycle, test_name,
               stream_number, message);
    failed = 1;
    $finish;
  endfunction

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
  endtask

  // clocks

  always @(posedge clk) cycle <= cycle + 1;

  task automatic clk_step(int cycles = 1);
    repeat (cycles) @(posedge clk);
    #(clk_period / 4);
  endtask

  task automatic hclk_step(int cycles = 1);
    repeat (cycles) @(posedge hclk);
    #(hclk_period / 4);
  endtask

  // case files

  logic [63:0] case_words [CASE_WORDS];
  int stream_total;

  typedef struct {
    int primitives;
    int primitive_base;
    int flushes;
    int flush_base;
    int variants;
    int special;
    bit reset_before;
    int common_base;
    int common_buffers;
    int common_beats;
    int variant_base;
  } stream_t;

  task automatic load_case(string name);
    string path;
    path = {"tests/cases/", name, ".hex"};
    $readmemh(path, case_words);
    if (case_words[0] !== CASE_MAGIC) fail({"cannot read ", path});
    stream_total = int'(case_words[1]);
  endtask

  function automatic int skip_buffers(int address, int count);
    for (int buffer = 0; buffer < count; buffer++) address += 1 + int'(case_words[address][47:32]);
    return address;
  endfunction

  function automatic stream_t parse_stream(int number);
    stream_t parsed;
    int address;
    logic [63:0] header;
    if (number >= stream_total) fail($sformatf("stream %0d is not in the case file", number));
    address = int'(case_words[2 + number]);
    header = case_words[address];
    parsed.primitives = int'(header[15:0]);
    parsed.flushes = int'(header[31:16]);
    parsed.variants = int'(header[47:32]);
    parsed.special = int'(header[63:48]);
    parsed.reset_before = case_words[address + 1][0];
    parsed.primitive_base = address + 2;
    parsed.flush_base = parsed.primitive_base + 4 * parsed.primitives;
    parsed.common_base = parsed.flush_base + parsed.flushes;
    parsed.common_buffers = int'(case_words[parsed.common_base][15:0]);
    parsed.common_beats = int'(case_words[parsed.common_base][63:32]);
    parsed.variant_base = skip_buffers(parsed.common_base + 1, parsed.common_buffers);
    return parsed;
  endfunction

  function automatic logic [255:0] primitive_word(int base, int index);
    int address;
    address = base + 4 * index;
    return {case_words[address + 3], case_words[address + 2], case_words[address + 1], case_words[address]};
  endfunction

  // expected output

  stream_t stream;
  int next_flush = 0;
  longint model_beats = 0;
  int model_primitives = 0;
  int model_culled = 0;
  int model_entries = 0;
  int model_buffers = 0;
  int model_open_index = 0;
  int model_slots = 0;
  bit counters_known = 1;
  bit config_known = 1;

  int expected_first[$];
  int expected_count[$];
  int expected_index[$];
  bit expected_pass[$];
  bit buffer_started = 0;
  int region_first [16];
  int region_count [16];
  int region_taken [16];
  int region_current = -1;
  int regions_left = 0;
  bit scoreboard_on = 0;

  function automatic void expect_buffers(int address, int count);
    for (int buffer = 0; buffer < count; buffer++) begin
      logic [63:0] header;
      header = case_words[address];
      expected_first.push_back(address + 1);
      expected_count.push_back(int'(header[47:32]));
      expected_index.push_back(int'(header[0]));
      expected_pass.push_back(header[1]);
      address += 1 + int'(header[47:32]);
    end
  endfunction

  function automatic void clear_expected();
    expected_first.delete();
    expected_count.delete();
    expected_index.delete();
    expected_pass.delete();
    buffer_started = 0;
  endfunction

  // A flush written while gs flows splits the stream at one point between the
  // write's address phase and its completion. The flushed buffer's beats are
  // held until its end_of_buffer beat and then matched against each candidate.
  bit choice_deferred = 0;
  int choice_low = 0;
  int choice_high = 0;
  logic [63:0] deferred_beats [$];

  function automatic bit variant_matches(int key);
    longint saved_beats = model_beats;
    int saved_primitives = model_primitives;
    int saved_culled = model_culled;
    int saved_entries = model_entries;
    int saved_buffers = model_buffers;
    int saved_open_index = model_open_index;
    int saved_slots = model_slots;
    bit matched;
    trial = 1;
    trial_failed = 0;
    choose_variant(key);
    foreach (deferred_beats[index]) if (!trial_failed) compare_beat(deferred_beats[index]);
    matched = !trial_failed && !buffer_started;
    trial = 0;
    clear_expected();
    model_beats = saved_beats;
    model_primitives = saved_primitives;
    model_culled = saved_culled;
    model_entries = saved_entries;
    model_buffers = saved_buffers;
    model_open_index = saved_open_index;
    model_slots = saved_slots;
    return matched;
  endfunction

  function automatic void resolve_choice();
    int chosen = -1;
    choice_deferred = 0;
    for (int key = choice_low; key <= choice_high && chosen < 0; key++)
      if (variant_matches(key)) chosen = key;
    if (chosen < 0) begin
      fail($sformatf("no flush split between primitives %0d and %0d gives the %0d beats of the flushed buffer",
                     choice_low, choice_high, deferred_beats.size()));
      return;
    end
    $display("flush split after %0d primitives (write from %0d to %0d)", chosen, choice_low, choice_high);
    choose_variant(chosen);
    foreach (deferred_beats[index]) compare_beat(deferred_beats[index]);
    deferred_beats.delete();
  endfunction

  function automatic void start_buffer();
    for (int region = 0; region < 16; region++) begin
      region_count[region] = 0;
      region_taken[region] = 0;
    end
    for (int beat = 0; beat < expected_count[0]; beat++) begin
      int address;
      int region;
      address = expected_first[0] + beat;
      region = int'(case_words[address][27:24]);
      if (region_count[region] == 0) region_first[region] = address;
      region_count[region]++;
    end
    regions_left = 0;
    for (int region = 0; region < 16; region++) if (region_count[region] != 0) regions_left++;
    region_current = -1;
    buffer_started = 1;
  endfunction

  function automatic void finish_buffer();
    void'(expected_first.pop_front());
    void'(expected_count.pop_front());
    void'(expected_index.pop_front());
    void'(expected_pass.pop_front());
    buffer_started = 0;
  endfunction

  function automatic string describe(logic [63:0] beat);
    return $sformatf("%h (mask %h slot %0d region %0d tag %h buffer %0d eor %0d eob %0d eop %0d)", beat,
                     beat[15:0], beat[23:16], beat[27:24], beat[43:28], beat[44], beat[45], beat[46], beat[47]);
  endfunction

  function automatic void check_beat(logic [63:0] beat);
    if (!scoreboard_on) return;
    if (choice_deferred && expected_first.size() == 0) begin
      deferred_beats.push_back(beat);
      if (beat[46]) resolve_choice();
      return;
    end
    compare_beat(beat);
  endfunction

  function automatic void compare_beat(logic [63:0] beat);
    logic [63:0] expected;
    int region;
    bit last_of_region;
    bit last_of_buffer;
    if (beat[63:48] != 0) begin
      fail({"reserved beat bits set: ", describe(beat)});
      return;
    end
    if (expected_first.size() == 0) begin
      fail({"beat with none expected: ", describe(beat)});
      return;
    end
    if (!buffer_started) start_buffer();
    if (expected_count[0] == 0) begin
      expected = '0;
      expected[44] = expected_index[0][0];
      expected[46] = 1'b1;
      expected[47] = expected_pass[0];
      if (beat !== expected) begin
        fail({"marker beat expected ", describe(expected), ", seen ", describe(beat)});
        return;
      end
      finish_buffer();
      return;
    end
    region = int'(beat[27:24]);
    if (region_current >= 0 && region != region_current) begin
      fail($sformatf("region %0d interrupted after %0d of %0d beats: %s", region_current,
                     region_taken[region_current], region_count[region_current], describe(beat)));
      return;
    end
    if (region_current < 0) begin
      if (region_count[region] == 0) begin
        fail($sformatf("beat of region %0d, which has no entries in buffer %0d: %s", region, expected_index[0],
                       describe(beat)));
        return;
      end
      if (region_taken[region] == region_count[region]) begin
        fail($sformatf("region %0d sent twice in one buffer: %s", region, describe(beat)));
        return;
      end
      region_current = region;
    end
    expected = case_words[region_first[region] + region_taken[region]];
    last_of_region = region_taken[region] + 1 == region_count[region];
    last_of_buffer = last_of_region && regions_left == 1;
    expected[46] = last_of_buffer;
    expected[47] = last_of_buffer && expected_pass[0];
    if (beat !== expected) begin
      fail($sformatf("beat %0d of region %0d: expected %s, seen %s", region_taken[region], region,
                     describe(expected), describe(beat)));
      return;
    end
    region_taken[region]++;
    if (last_of_region) begin
      region_current = -1;
      regions_left--;
    end
    if (last_of_buffer) finish_buffer();
  endfunction

  function automatic int pending_beats();
    int total = choice_deferred ? 1 : 0;
    foreach (expected_count[buffer]) total += expected_count[buffer] == 0 ? 1 : expected_count[buffer];
    return total;
  endfunction

  // slots of an expected buffer, from the largest slot among its beats
  function automatic int expected_slots(int buffer);
    int slots = 0;
    for (int beat = 0; beat < expected_count[buffer]; beat++)
      slots = slots > int'(case_words[expected_first[buffer] + beat][23:16]) + 1 ?
              slots : int'(case_words[expected_first[buffer] + beat][23:16]) + 1;
    return slots;
  endfunction

  // link monitors and drivers

  int gs_base = 0;
  int gs_next = 0;
  int gs_limit = 0;
  int gs_valid_percent = 100;
  bit gs_every_second = 0;
  bit gs_drive = 0;
  bit gs_abandon = 0;
  bit gs_fired = 0;
  int rs_mode = RS_LOW;
  int rs_ready_percent = 70;

  longint accepted_since_reset = 0;
  longint beats_since_reset = 0;
  longint marker_beats_since_reset = 0;
  longint first_accept_cycle = -1;
  longint last_accept_cycle = -1;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  longint measured_accepts = 0;
  longint measured_beats = 0;
  int gs_stuck_cycles = 0;
  logic [31:0] beat_history = '0;
  int peak_window_beats = 0;

  bit monitors_on = 0;
  bit gs_disabled_window = 0;
  realtime last_clk_rise = 0;
  int reset_fall_edges = 0;
  int reset_rise_edges = 100;
  bit rs_was_waiting = 0;
  logic [63:0] rs_waiting_data;

  always @(posedge clk) last_clk_rise = $realtime;
  always @(negedge rst_n) reset_fall_edges = 0;
  always @(posedge rst_n) reset_rise_edges = 0;

  always @(gs_ready or rs_valid) begin
    if (monitors_on && $realtime != last_clk_rise)
      fail($sformatf("gs_ready or rs_valid changed between clk edges (gs_ready %0d rs_valid %0d)", gs_ready,
                     rs_valid));
  end

  always @(posedge clk) begin
    bit gs_transfer;
    bit rs_transfer;
    gs_transfer = gs_valid && gs_ready;
    rs_transfer = rs_valid && rs_ready;
    gs_fired = gs_transfer;

    if (!rst_n) reset_fall_edges++;
    else if (reset_rise_edges < 100) reset_rise_edges++;
    if (monitors_on) begin
      if (!rst_n && reset_fall_edges >= 4 && (gs_ready || rs_valid))
        fail($sformatf("port open %0d edges into a core reset (gs_ready %0d rs_valid %0d)", reset_fall_edges,
                       gs_ready, rs_valid));
      if (rst_n && reset_rise_edges <= 3 && gs_ready)
        fail($sformatf("gs_ready high %0d edges after rst_n rose, before the logic left reset", reset_rise_edges));
      if (gs_disabled_window && gs_ready) fail("gs_ready high while CONFIG.GS_ENABLE is 0");
      if (rs_was_waiting && rst_n && reset_rise_edges > 3 && (!rs_valid || rs_data !== rs_waiting_data))
        fail($sformatf("beat withdrawn or changed before it was taken: %s became valid %0d %s",
                       describe(rs_waiting_data), rs_valid, describe(rs_data)));
    end
    rs_was_waiting = rs_valid && !rs_ready && rst_n;
    rs_waiting_data = rs_data;

    if (gs_transfer && gs_drive) begin
      gs_next++;
      accepted_since_reset++;
      measured_accepts++;
      if (first_accept_cycle < 0) first_accept_cycle = cycle;
      last_accept_cycle = cycle;
    end
    gs_stuck_cycles = gs_valid && !gs_ready ? gs_stuck_cycles + 1 : 0;

    beat_history = {beat_history[30:0], rs_transfer};
    if (rs_transfer) begin
      beats_since_reset++;
      measured_beats++;
      if (first_beat_cycle < 0) first_beat_cycle = cycle;
      last_beat_cycle = cycle;
      if (rs_data[46] && rs_data[15:0] == 0 && rs_data[27:16] == 0 && rs_data[43:28] == 0 && !rs_data[45])
        marker_beats_since_reset++;
      if ($countones(beat_history) > peak_window_beats) peak_window_beats = $countones(beat_history);
      check_beat(rs_data);
    end
  end

  task automatic gs_driver();
    forever begin
      clk_step();
      if (gs_valid && !gs_fired && !gs_abandon) continue;
      gs_abandon = 0;
      if (gs_drive && gs_next < gs_limit && $urandom_range(99) < gs_valid_percent && !(gs_every_second && cycle[0])) begin
        gs_valid = 1;
        gs_data = primitive_word(gs_base, gs_next);
      end else begin
        gs_valid = 0;
        gs_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
  endtask

  task automatic rs_driver();
    forever begin
      clk_step();
      case (rs_mode)
        RS_HIGH: rs_ready = 1;
        RS_LOW: rs_ready = 0;
        default: rs_ready = $urandom_range(99) < rs_ready_percent;
      endcase
    end
  endtask

  function automatic void restart_measurement();
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    measured_accepts = 0;
    measured_beats = 0;
    peak_window_beats = 0;
  endfunction

  // AHB-Lite master

  logic [1:0] ahb_transfer_kind = NONSEQ;
  bit ahb_abandoned = 0;
  bit ahb_address_taken = 0;
  int completion_accepted = 0;
  longint completion_beats = 0;
  int address_accepted = 0;
  longint address_beats = 0;

  task automatic ahb_data_phase(output logic [31:0] read_data, output bit error);
    bit error_started = 0;
    int waits = 0;
    ahb_abandoned = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        ahb_abandoned = 1;
        error = 0;
        read_data = 'x;
        return;
      end
      if (error_started) begin
        if (!(hresp && hreadyout)) fail("ERROR response did not end with hresp and hreadyout high");
        error = 1;
        break;
      end
      if (hreadyout) begin
        if (hresp) fail("ERROR response with hreadyout high in its first cycle");
        error = 0;
        read_data = hrdata;
        break;
      end
      if (hresp) error_started = 1;
      if (++waits > 400) fail("AHB access not answered within 400 hclk cycles");
    end
    completion_accepted = gs_next;
    completion_beats = beats_since_reset;
  endtask

  task automatic ahb_address_phase(input bit write, input logic [11:0] address, input logic [2:0] size);
    int waits = 0;
    hsel = 1;
    haddr = address;
    htrans = ahb_transfer_kind;
    hwrite = write;
    hsize = size;
    ahb_address_taken = 0;
    do begin
      @(posedge hclk);
      if (++waits > 400) fail("AHB address phase not taken within 400 hclk cycles");
    end while (!(hready && hresetn));
    ahb_address_taken = 1;
    address_accepted = gs_next;
    address_beats = beats_since_reset;
    #(hclk_period / 4);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error);
    hclk_step();
    ahb_address_phase(write, address, size);
    hsel = 0;
    htrans = IDLE;
    hwdata = write ? write_data : $urandom;
    ahb_data_phase(read_data, error);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_access(1, address, data, WORD, unused, error);
    if (ahb_abandoned) fail($sformatf("write of %h abandoned by hresetn", address));
    if (error) fail($sformatf("write of %h to %h got ERROR", data, address));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_access(0, address, 0, WORD, data, error);
    if (ahb_abandoned) fail($sformatf("read of %h abandoned by hresetn", address));
    if (error) fail($sformatf("read of %h got ERROR", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input string name,
                                input logic [31:0] mask = '1);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, data, expected, mask));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input logic [2:0] size, input string what);
    logic [31:0] unused;
    bit error;
    ahb_access(write, address, data, size, unused, error);
    if (!error) fail($sformatf("%s completed OKAY (read data %h), expected ERROR", what, unused));
  endtask

  task automatic write_flush();
    ahb_write(CONTROL_ADDRESS, 32'h1);
  endtask

  // write then read in back-to-back address phases, the write taken at the next hclk edge
  task automatic ahb_write_then_read(input logic [11:0] write_address, input logic [31:0] write_data,
                                     input logic [11:0] read_address, output logic [31:0] read_data);
    bit error;
    hsel = 1;
    haddr = write_address;
    htrans = NONSEQ;
    hwrite = 1;
    hsize = WORD;
    @(posedge hclk);
    if (!hready) fail("hreadyout low in the first address phase after hresetn rose");
    #(hclk_period / 4);
    haddr = read_address;
    hwrite = 0;
    hwdata = write_data;
    ahb_data_phase(read_data, error);
    if (error || ahb_abandoned) fail("write in the first address phase after hresetn failed");
    #(hclk_period / 4);
    hsel = 0;
    htrans = IDLE;
    ahb_data_phase(read_data, error);
    if (error || ahb_abandoned) fail("read in the second address phase after hresetn failed");
  endtask

  // resets

  task automatic core_reset_assert();
    @(posedge clk);
    #(clk_period * 0.37);
    rst_n = 0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(clk_period * 0.61);
    rst_n = 1;
  endtask

  function automatic void forget_stream_state();
    clear_expected();
    accepted_since_reset = 0;
    beats_since_reset = 0;
    marker_beats_since_reset = 0;
    model_beats = 0;
  endfunction

  // core reset with both links idle
  task automatic core_reset_quiet(int cycles = 6);
    gs_drive = 0;
    core_reset_assert();
    clk_step(cycles);
    forget_stream_state();
    core_reset_release();
    clk_step(20);
  endtask

  task automatic initial_reset();
    rst_n = 0;
    hresetn = 0;
    rs_mode = RS_LOW;
    hclk_step(6);
    hresetn = 1;
    clk_step(3);
    core_reset_release();
    clk_step(20);
    monitors_on = 1;
    scoreboard_on = 1;
  endtask

  // streams

  task automatic stream_begin(int number);
    stream = parse_stream(number);
    stream_number = number;
    if (stream.reset_before) core_reset_quiet();
    gs_drive = 0;
    gs_base = stream.primitive_base;
    gs_next = 0;
    gs_limit = 0;
    gs_abandon = 1;
    gs_drive = 1;
    next_flush = 0;
    if (stream.reset_before) begin
      counters_known = 1;
      config_known = 1;
    end
    expect_buffers(stream.common_base + 1, stream.common_buffers);
    model_beats += stream.common_beats;
    if (stream.variants == 1) choose_variant(0);
  endtask

  function automatic void choose_variant(int key);
    int address;
    logic [63:0] header;
    address = stream.variant_base;
    for (int variant = 0; variant < stream.variants; variant++) begin
      header = case_words[address];
      if (int'(header[15:0]) == key) begin
        expect_buffers(address + 3, int'(header[31:16]));
        model_beats += longint'(header[63:32]);
        model_primitives = int'(case_words[address + 1][15:0]);
        model_culled = int'(case_words[address + 1][31:16]);
        model_entries = int'(case_words[address + 1][47:32]);
        model_buffers = int'(case_words[address + 1][63:48]);
        model_open_index = int'(case_words[address + 2][0]);
        model_slots = int'(case_words[address + 2][31:16]);
        return;
      end
      address = skip_buffers(address + 3, int'(header[31:16]));
    end
    fail($sformatf("no expected output for key %0d of this stream", key));
  endfunction

  function automatic int flush_position(int index);
    return int'(case_words[stream.flush_base + index]);
  endfunction

  task automatic wait_accepted(int count);
    int cycles = 0;
    while (gs_next < count) begin
      @(posedge clk);
      if (++cycles > WAIT_LIMIT)
        fail($sformatf("only %0d of %0d primitives accepted after %0d cycles", gs_next, count, cycles));
    end
  endtask

  task automatic wait_gs_idle();
    while (gs_valid) @(posedge clk);
    clk_step();
  endtask

  // offer primitives up to a position, flushing where the stream says
  task automatic feed_to(int position);
    while (next_flush < stream.flushes && flush_position(next_flush) <= position) begin
      gs_limit = flush_position(next_flush);
      wait_accepted(gs_limit);
      wait_gs_idle();
      write_flush();
      next_flush++;
    end
    gs_limit = position;
  endtask

  task automatic wait_drained();
    int cycles = 0;
    while (expected_first.size() != 0 || choice_deferred) begin
      @(posedge clk);
      if (++cycles > WAIT_LIMIT)
        fail($sformatf("%0d expected beats in %0d buffers never came (rs_mode %0d)", pending_beats(),
                       expected_first.size(), rs_mode));
    end
  endtask

  task automatic wait_quiet(int cycles = 40);
    repeat (cycles) begin
      @(posedge clk);
      if (rs_valid) fail({"beat offered after the expected output: ", describe(rs_data)});
    end
    clk_step();
  endtask

  task automatic check_counters();
    logic [31:0] latency;
    check_register(STATUS_ADDRESS, model_slots << 8 | model_open_index, "STATUS");
    if (accepted_since_reset != longint'(model_primitives))
      fail($sformatf("bench accepted %0d primitives, model %0d", accepted_since_reset, model_primitives));
    if (beats_since_reset != model_beats)
      fail($sformatf("bench took %0d beats, model %0d", beats_since_reset, model_beats));
    if (config_known) check_register(CONFIG_ADDRESS, 32'h1, "CONFIG");
    if (!counters_known) return;
    check_register(PRIMITIVES_ADDRESS, 32'(accepted_since_reset), "PRIMITIVES");
    check_register(CULLED_ADDRESS, model_culled, "CULLED");
    check_register(ENTRIES_ADDRESS, model_entries, "ENTRIES");
    check_register(BEATS_ADDRESS, 32'(beats_since_reset), "BEATS");
    check_register(BUFFERS_ADDRESS, model_buffers, "BUFFERS");
    ahb_read(LATENCY_MAX_ADDRESS, latency);
    if (latency[31:5] != 0) fail($sformatf("LATENCY_MAX reads %h, bits 31:5 set", latency));
    if (beats_since_reset > marker_beats_since_reset && (latency < 1 || latency > 8))
      fail($sformatf("LATENCY_MAX is %0d after %0d beats", latency, beats_since_reset));
  endtask

  task automatic feed_all();
    if (next_flush != stream.flushes) fail("stream has flushes that this test does not write");
    gs_limit = stream.primitives;
  endtask

  task automatic stream_finish();
    feed_to(stream.primitives);
    wait_accepted(stream.primitives);
    wait_drained();
    wait_quiet();
    check_counters();
  endtask

  task automatic run_stream(int number, int mode = RS_HIGH, int valid_percent = 100);
    rs_mode = mode;
    gs_valid_percent = valid_percent;
    stream_begin(number);
    stream_finish();
  endtask

  task automatic wait_gs_stuck(int cycles, string why);
    int waited = 0;
    while (gs_stuck_cycles < cycles) begin
      @(posedge clk);
      if (++waited > WAIT_LIMIT) fail({"gs_ready never stayed low: ", why});
    end
  endtask

  // tests

  task automatic test_directed();
    logic [31:0] status;
    logic [31:0] conflicts;
    int held;
    longint beats_seen;
    int accepted_seen;
    int beat_gap;
    int accept_gap;
    load_case("directed");
    for (int number = 0; number <= 10; number++) begin
      run_stream(number, number % 3 == 1 ? RS_RANDOM : RS_HIGH, number % 4 == 3 ? 60 : 100);
      if (number == 0 || number == 2) check_register(CONFLICTS_ADDRESS, 0, "CONFLICTS with no rescan during appends");
    end
    rs_ready_percent = 30;
    for (int number = 0; number <= 10; number++) run_stream(number, RS_RANDOM, 50);
    rs_ready_percent = 70;
    gs_valid_percent = 100;

    // long rs_ready low, until both buffers close and the input stops
    rs_mode = RS_LOW;
    stream_begin(11);
    feed_all();
    wait_gs_stuck(300, "both buffers closed and rs_ready low");
    if (gs_next < 250) fail($sformatf("input stopped after %0d primitives, before the second buffer closed", gs_next));
    ahb_read(STATUS_ADDRESS, status);
    if (status[3:0] != 4'b0111 || int'(status[16:8]) != expected_slots(1))
      fail($sformatf("STATUS %h during the stall, expected OPEN_BUFFER 1, CLOSE_PENDING, RESCAN_BUSY, SLOTS %0d",
                     status, expected_slots(1)));
    held = gs_next;
    clk_step(1200);
    if (gs_next != held) fail("a primitive was accepted while both buffers waited");
    rs_mode = RS_HIGH;
    stream_finish();

    // GS_ENABLE cleared and set with primitives in flight
    rs_mode = RS_RANDOM;
    stream_begin(12);
    feed_all();
    wait_accepted(40);
    ahb_write(CONFIG_ADDRESS, 32'h0);
    clk_step(2);
    held = gs_next;
    gs_disabled_window = 1;
    clk_step(300);
    gs_disabled_window = 0;
    if (gs_next != held) fail("a primitive was accepted with GS_ENABLE 0");
    check_register(CONFIG_ADDRESS, 32'h0, "CONFIG after clearing GS_ENABLE");
    ahb_write(CONFIG_ADDRESS, 32'h1);
    stream_finish();

    run_stream(13, RS_RANDOM, 90);

    // append and rescan on one bank, each getting every second cycle
    rs_mode = RS_HIGH;
    gs_valid_percent = 100;
    stream_begin(14);
    feed_all();
    while (beats_since_reset == 0) clk_step();
    beats_seen = beats_since_reset;
    accepted_seen = gs_next;
    beat_gap = 0;
    accept_gap = 0;
    while (beats_since_reset < 128) begin
      clk_step();
      beat_gap = beats_since_reset != beats_seen ? 0 : beat_gap + 1;
      accept_gap = gs_next != accepted_seen || gs_next >= 256 ? 0 : accept_gap + 1;
      beats_seen = beats_since_reset;
      accepted_seen = gs_next;
      if (beat_gap > 3 || accept_gap > 3)
        fail($sformatf("%0d cycles without a beat and %0d without an append while both wanted bank 3", beat_gap,
                       accept_gap));
    end
    stream_finish();
    ahb_read(CONFLICTS_ADDRESS, conflicts);
    $display("CONFLICTS %0d after the bank conflict stream", conflicts);
    if (conflicts < 16 || conflicts > 400) fail($sformatf("CONFLICTS %0d after 128 appends that met the rescan", conflicts));
  endtask

  task automatic test_flush();
    logic [31:0] status;
    int closing;
    load_case("flush");
    run_stream(0, RS_RANDOM, 70);

    // a fixed flush while the second buffer waits to swap
    rs_mode = RS_LOW;
    stream_begin(1);
    closing = flush_position(0) - 2;
    gs_limit = closing + 2;
    wait_accepted(closing + 2);
    wait_gs_idle();
    clk_step(30);
    ahb_read(STATUS_ADDRESS, status);
    if (status[3:0] != 4'b0111 || int'(status[16:8]) != 128)
      fail($sformatf("STATUS %h while the list-full buffer waits, expected %h", status, 32'h8007));
    write_flush();
    next_flush = 1;
    ahb_read(STATUS_ADDRESS, status);
    if (!status[3]) fail($sformatf("STATUS %h: FLUSH_PENDING low while the flush waits for the swap", status));
    clk_step(50);
    rs_mode = RS_RANDOM;
    stream_finish();

    // the same with gs_valid held through the flush write
    rs_mode = RS_LOW;
    stream_begin(2);
    feed_all();
    wait_accepted(stream.special);
    wait_gs_stuck(60, "list-full buffer waiting to swap");
    write_flush();
    if (completion_accepted < stream.special + 2)
      fail($sformatf("only %0d primitives taken after the buffer closed, the input holds two",
                     completion_accepted - stream.special));
    choose_variant(completion_accepted);
    ahb_read(STATUS_ADDRESS, status);
    if (!status[3]) fail($sformatf("STATUS %h: FLUSH_PENDING low while the flush waits for the swap", status));
    rs_mode = RS_HIGH;
    stream_finish();

    // flush written while primitives flow
    for (int trial = 0; trial < 3; trial++) begin
      rs_mode = RS_LOW;
      gs_valid_percent = trial == 2 ? 50 : 100;
      stream_begin(3);
      feed_all();
      wait_accepted(stream.special + trial);
      write_flush();
      $display("flush written from primitive %0d to %0d, at %0.3f ns", address_accepted, completion_accepted,
               $realtime);
      choice_low = address_accepted;
      choice_high = completion_accepted;
      choice_deferred = 1;
      rs_mode = RS_RANDOM;
      stream_finish();
    end
    gs_valid_percent = 100;
    run_stream(4, RS_RANDOM, 40);
  endtask

  // every stream under three traffic profiles
  task automatic test_random();
    bit done;
    load_case("random");
    for (int profile = 0; profile < 3; profile++) begin
      for (int number = 0; number < stream_total; number++) begin
        rs_mode = RS_RANDOM;
        stream_begin(number);
        done = 0;
        fork
          begin
            stream_finish();
            done = 1;
          end
          while (!done) begin
            case (profile)
              0: begin
                rs_ready_percent = $urandom_range(100, 20);
                gs_valid_percent = $urandom_range(100, 30);
              end
              1: begin
                rs_ready_percent = $urandom_range(40, 5);
                gs_valid_percent = 100;
              end
              default: begin
                rs_ready_percent = 100;
                gs_valid_percent = $urandom_range(90, 20);
              end
            endcase
            repeat ($urandom_range(400, 50)) if (!done) clk_step();
          end
        join
      end
    end
    gs_valid_percent = 100;
    rs_ready_percent = 70;
  endtask

  task automatic measure_stream(string prefix, output real accept_rate, output real rescan_rate);
    rs_mode = RS_HIGH;
    gs_valid_percent = 100;
    stream_begin(0);
    restart_measurement();
    feed_all();
    $display("FIGURE %sstart_ns %0.1f", prefix, $realtime);
    wait_accepted(stream.primitives);
    wait_drained();
    $display("FIGURE %send_ns %0.1f", prefix, $realtime);
    accept_rate = real'(measured_accepts) / real'(last_accept_cycle - first_accept_cycle + 1);
    rescan_rate = real'(measured_beats) / real'(last_beat_cycle - first_beat_cycle + 1);
    $display("%0d primitives in %0d cycles, %0d beats in %0d cycles", measured_accepts,
             last_accept_cycle - first_accept_cycle + 1, measured_beats, last_beat_cycle - first_beat_cycle + 1);
    wait_quiet();
    check_counters();
  endtask

  task automatic test_workload();
    real accept_rate;
    real rescan_rate;
    int fine_tiles = 0;
    logic [31:0] latency;
    logic [31:0] conflicts;
    if (!$value$plusargs("fine_tiles_per_cycle=%d", fine_tiles) || !(fine_tiles == 8 || fine_tiles == 16))
      fail("+fine_tiles_per_cycle must give the FINE_TILES_PER_CYCLE of the build, 8 or 16");
    load_case("workload");
    measure_stream("workload_", accept_rate, rescan_rate);

    ahb_read(LATENCY_MAX_ADDRESS, latency);
    ahb_read(CONFLICTS_ADDRESS, conflicts);
    $display("FIGURE accept_rate %0.3f", accept_rate);
    $display("FIGURE rescan_rate %0.3f", rescan_rate);
    $display("FIGURE fine_tiles_per_cycle %0d", fine_tiles);
    $display("FIGURE max_rescan_latency %0d", latency);
    $display("FIGURE conflict_cycles %0d", conflicts);
    $display("%0d beats in the busiest 32 cycles", peak_window_beats);

    // a build of 16 tiles rescans one entry a cycle and sends 32 beats in a full-rate burst, one of 8 sends 16
    if (peak_window_beats != 2 * fine_tiles)
      fail($sformatf("%0d beats in the busiest 32 cycles, where a build of %0d fine tiles per cycle sends %0d",
                     peak_window_beats, fine_tiles, 2 * fine_tiles));
    if (accept_rate < 0.8) fail($sformatf("accept rate %0.3f is under 0.8", accept_rate));
    if (rescan_rate * 16 / fine_tiles < 0.8)
      fail($sformatf("rescan rate %0.3f is under 0.8 for %0d fine tiles per cycle", rescan_rate, fine_tiles));
    if (latency > 8) fail($sformatf("rescan latency %0d is over 8", latency));
  endtask

  // whole-window appends against a rescan of one-entry regions, rs_ready high
  task automatic test_arbitration();
    longint beat_base;
    int accepted_base;
    int longest_stall = 0;
    load_case("arbitration");
    rs_mode = RS_HIGH;
    gs_valid_percent = 100;

    // one-entry regions, then whole-window primitives offered on every second cycle
    stream_begin(0);
    gs_limit = 16;
    wait_accepted(16);
    gs_every_second = 1;
    feed_all();
    stream_finish();
    gs_every_second = 0;

    // one-entry regions, read while whole-window primitives come back to back
    stream_begin(1);
    gs_limit = 16;
    wait_accepted(16);
    beat_base = beats_since_reset;
    accepted_base = -1;
    feed_all();
    while (beats_since_reset < beat_base + 16) begin
      clk_step();
      if (beats_since_reset > beat_base && accepted_base < 0) accepted_base = gs_next;
      if (gs_stuck_cycles > longest_stall) longest_stall = gs_stuck_cycles;
      if (gs_stuck_cycles > 3)
        fail($sformatf("gs_ready low for %0d cycles with gs_valid high while the rescan read one-entry regions",
                       gs_stuck_cycles));
    end
    $display("%0d whole-window primitives appended during the 16 reads, gs_ready low for at most %0d cycles",
             gs_next - accepted_base, longest_stall);
    if (gs_next - accepted_base < 8)
      fail($sformatf("only %0d whole-window primitives appended while the 16 one-entry regions were read",
                     gs_next - accepted_base));
    stream_finish();
  endtask

  task automatic test_sorted();
    real accept_rate;
    real rescan_rate;
    load_case("sorted");
    measure_stream("sorted_", accept_rate, rescan_rate);
    $display("FIGURE sorted_accept_rate %0.3f", accept_rate);
    $display("FIGURE sorted_rescan_rate %0.3f", rescan_rate);
    if (accept_rate < 0.8) fail($sformatf("sorted accept rate %0.3f is under 0.8", accept_rate));
    if (rescan_rate < 0.8) fail($sformatf("sorted rescan rate %0.3f is under 0.8", rescan_rate));
  endtask

  task automatic test_stall();
    logic [31:0] latency;
    load_case("latency");
    rs_mode = RS_LOW;
    stream_begin(0);
    ahb_write(LATENCY_MAX_ADDRESS, 32'h0);
    check_register(LATENCY_MAX_ADDRESS, 32'h0, "LATENCY_MAX after a write of 0");
    feed_all();
    wait_gs_stuck(200, "rs_ready held low");
    if (!rs_valid) fail("rs_valid low with both buffers closed and rs_ready low");
    rs_mode = RS_HIGH;
    clk_step(150);
    ahb_read(LATENCY_MAX_ADDRESS, latency);
    $display("FIGURE stall_latency %0d", latency);
    if (latency > 8 || latency < 1) fail($sformatf("LATENCY_MAX %0d after a full queue drained", latency));

    // short stalls of every length up to 20 cycles
    for (int length = 1; length <= 20; length++) begin
      rs_mode = RS_LOW;
      clk_step(length);
      rs_mode = RS_HIGH;
      clk_step($urandom_range(12, 1));
    end
    rs_mode = RS_RANDOM;
    stream_finish();
    ahb_read(LATENCY_MAX_ADDRESS, latency);
    if (latency > 8) fail($sformatf("LATENCY_MAX %0d after stalls", latency));
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit read_error;
    stream_t fresh;
    load_case("resets");

    // reset in mid-traffic, asserted while a register read waits
    rs_mode = RS_RANDOM;
    stream_begin(0);
    feed_all();
    wait_accepted($urandom_range(220, 160));
    repeat (100) if (beats_since_reset < 5) clk_step();
    if (beats_since_reset < 5 || gs_next >= stream.primitives) fail("traffic stopped before the mid-traffic reset");
    ahb_address_taken = 0;
    fork
      begin
        hclk_step();
        ahb_address_phase(0, PRIMITIVES_ADDRESS, WORD);
        hsel = 0;
        htrans = IDLE;
        ahb_data_phase(data, read_error);
      end
      begin
        wait (ahb_address_taken);
        core_reset_assert();
      end
    join
    if (!read_error) fail($sformatf("read cut by a core reset completed OKAY with %h", data));

    // switch the driver to the fresh stream once the port has closed
    clk_step(4);
    if (gs_ready || rs_valid) fail("ports open four cycles into the core reset");
    fresh = parse_stream(1);
    stream_number = 1;
    forget_stream_state();
    stream = fresh;
    gs_base = stream.primitive_base;
    gs_next = 0;
    next_flush = 0;
    gs_limit = stream.primitives;
    gs_abandon = 1;
    expect_buffers(stream.common_base + 1, stream.common_buffers);
    model_beats = stream.common_beats;
    choose_variant(0);

    expect_error(0, ID_ADDRESS, 0, WORD, "read of ID during a core reset");
    expect_error(1, PRIMITIVES_ADDRESS, 32'h00001234, WORD, "write of PRIMITIVES during a core reset");
    expect_error(1, CONTROL_ADDRESS, 32'h1, WORD, "flush during a core reset");
    expect_error(1, CONFIG_ADDRESS, 32'h0, WORD, "write of CONFIG during a core reset");
    clk_step(7);
    core_reset_release();
    clk_step(30);
    check_register(CONFIG_ADDRESS, 32'h1, "CONFIG after the core reset");
    counters_known = 1;
    config_known = 1;
    stream_finish();

    // reset values after a reset with every register changed
    ahb_write(CONFIG_ADDRESS, 32'h0);
    ahb_write(PRIMITIVES_ADDRESS, 32'h12345678);
    ahb_write(CULLED_ADDRESS, 32'h9ABCDEF0);
    ahb_write(ENTRIES_ADDRESS, 32'h0F0F0F0F);
    ahb_write(BEATS_ADDRESS, 32'hF0F0F0F0);
    ahb_write(BUFFERS_ADDRESS, 32'h55AA55AA);
    ahb_write(CONFLICTS_ADDRESS, 32'hAA55AA55);
    ahb_write(LATENCY_MAX_ADDRESS, 32'h1F);
    core_reset_quiet(3);
    check_reset_values();

    // in test mode the reset bypasses its synchroniser, so the ports close at the first edge
    clk_step(5);
    if (!gs_ready) fail("gs_ready low before the test-mode reset");
    scan_mode = 1;
    core_reset_assert();
    @(posedge clk);
    #(clk_period * 0.1);
    if (gs_ready) fail("gs_ready still high one edge into a core reset with scan_mode high");
    clk_step(3);
    scan_mode = 0;
    clk_step(4);
    core_reset_release();
    clk_step(30);
    check_reset_values();
  endtask

  task automatic check_reset_values();
    check_register(ID_ADDRESS, ID_VALUE, "ID");
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL");
    check_register(CONFIG_ADDRESS, 32'h1, "CONFIG");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS");
    check_register(PRIMITIVES_ADDRESS, 32'h0, "PRIMITIVES");
    check_register(CULLED_ADDRESS, 32'h0, "CULLED");
    check_register(ENTRIES_ADDRESS, 32'h0, "ENTRIES");
    check_register(BEATS_ADDRESS, 32'h0, "BEATS");
    check_register(BUFFERS_ADDRESS, 32'h0, "BUFFERS");
    check_register(CONFLICTS_ADDRESS, 32'h0, "CONFLICTS");
    check_register(LATENCY_MAX_ADDRESS, 32'h0, "LATENCY_MAX");
  endtask

  // hresetn pulse, then a write and a read in the first two address phases
  task automatic ahb_reset_and_first_access(int cycles);
    logic [31:0] data;
    hsel = 0;
    htrans = IDLE;
    hresetn = 0;
    hclk_step(cycles);
    hresetn = 1;
    ahb_write_then_read(CONFIG_ADDRESS, 32'h0, CONFIG_ADDRESS, data);
    if (data !== 32'h0) fail($sformatf("CONFIG reads %h after a write of 0 in the first phase after hresetn", data));
    ahb_write(CONFIG_ADDRESS, 32'h1);
  endtask

  task automatic test_ahb_reset();
    logic [31:0] data;
    logic [31:0] buffers;
    bit error;
    load_case("resets");

    // binning goes on through AHB resets
    stream_begin(2);
    rs_mode = RS_RANDOM;
    gs_valid_percent = 80;
    feed_all();
    wait_accepted(60);
    hclk_step();
    ahb_reset_and_first_access(1);

    wait_accepted(150);
    ahb_address_taken = 0;
    fork
      begin
        hclk_step();
        ahb_address_phase(0, PRIMITIVES_ADDRESS, WORD);
        hsel = 0;
        htrans = IDLE;
        ahb_data_phase(data, error);
      end
      begin
        wait (ahb_address_taken);
        hclk_step(1);
        ahb_reset_and_first_access(3);
      end
    join

    wait_accepted(250);
    ahb_address_taken = 0;
    fork
      begin
        hclk_step();
        ahb_address_phase(1, CONFIG_ADDRESS, WORD);
        hsel = 0;
        htrans = IDLE;
        hwdata = 32'h1;
        ahb_data_phase(data, error);
      end
      begin
        wait (ahb_address_taken);
        ahb_reset_and_first_access(2);
      end
    join
    gs_valid_percent = 100;
    stream_finish();

    // an hresetn pulse during a flush write flushes at most once
    rs_mode = RS_LOW;
    stream_begin(3);
    gs_limit = stream.special;
    wait_accepted(stream.special);
    wait_gs_idle();
    ahb_address_taken = 0;
    fork
      begin
        hclk_step();
        ahb_address_phase(1, CONTROL_ADDRESS, WORD);
        hsel = 0;
        htrans = IDLE;
        hwdata = 32'h1;
        ahb_data_phase(data, error);
      end
      begin
        wait (ahb_address_taken);
        hclk_step(1);
        hresetn = 0;
        hclk_step(2);
        hresetn = 1;
      end
    join
    clk_step(100);
    ahb_read(STATUS_ADDRESS, data);
    if (data[3]) fail($sformatf("STATUS %h: FLUSH_PENDING still high after the cut flush", data));
    ahb_read(BUFFERS_ADDRESS, buffers);
    if (buffers > 1) fail($sformatf("BUFFERS %0d after one flush write cut by hresetn", buffers));
    choose_variant(int'(buffers));
    $display("flush cut by hresetn was %s", buffers == 1 ? "applied" : "dropped");

    // a late second flush would close the buffer before the end_of_pass primitive
    gs_limit = stream.primitives - 1;
    wait_accepted(gs_limit);
    clk_step(60);
    check_register(BUFFERS_ADDRESS, buffers, "BUFFERS after the cut flush and more primitives");
    gs_limit = stream.primitives;
    rs_mode = RS_RANDOM;
    stream_finish();
    run_stream(4, RS_RANDOM, 70);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] written;
    bit error;
    longint lowest;
    longint highest;
    longint beats_at_completion;
    longint beats_at_address;
    longint accepted_before;
    longint beats_before;
    int culled_before;
    int entries_before;
    int buffers_before;
    logic [11:0] counters [7] = '{PRIMITIVES_ADDRESS, CULLED_ADDRESS, ENTRIES_ADDRESS, BEATS_ADDRESS,
                                  BUFFERS_ADDRESS, CONFLICTS_ADDRESS, LATENCY_MAX_ADDRESS};
    logic [31:0] patterns [4] = '{32'hA5A5A5A5, 32'h5A5A5A5A, 32'hFFFFFFFF, 32'h0};
    load_case("registers");
    check_reset_values();

    // unmapped addresses read zero and ignore writes
    for (int address = 'h2C; address < 'h1000; address += 'h1D4) begin
      logic [11:0] word_address;
      word_address = 12'(address & 'hFFC);
      ahb_write(word_address, 32'hFFFFFFFF);
      check_register(word_address, 32'h0, $sformatf("unmapped %h", word_address));
    end
    check_register(12'hFFC, 32'h0, "unmapped FFC");

    // read/write registers and read-only fields
    foreach (counters[index]) begin
      foreach (patterns[pattern]) begin
        written = patterns[pattern];
        ahb_write(counters[index], written);
        check_register(counters[index], counters[index] == LATENCY_MAX_ADDRESS ? written & 32'h1F : written,
                       $sformatf("register %h", counters[index]));
      end
    end
    ahb_write(CONFIG_ADDRESS, 32'hFFFFFFFE);
    check_register(CONFIG_ADDRESS, 32'h0, "CONFIG after writing FFFFFFFE");
    ahb_write(CONFIG_ADDRESS, 32'hFFFFFFFF);
    check_register(CONFIG_ADDRESS, 32'h1, "CONFIG after writing FFFFFFFF");
    ahb_write(ID_ADDRESS, 32'h0);
    check_register(ID_ADDRESS, ID_VALUE, "ID after a write");
    ahb_write(STATUS_ADDRESS, 32'hFFFFFFFF);
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after a write");
    ahb_write(CONTROL_ADDRESS, 32'hFFFFFFFF);
    check_register(CONTROL_ADDRESS, 32'h0, "CONTROL after a flush");
    check_register(STATUS_ADDRESS, 32'h0, "STATUS after a flush of the empty buffer");
    check_register(BUFFERS_ADDRESS, 32'h0, "BUFFERS after a flush of the empty buffer");

    // accesses that are not word accesses
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1, CONFIG_ADDRESS, 32'h0, 3'(size), $sformatf("write of size %0d", size));
      expect_error(0, ID_ADDRESS, 0, 3'(size), $sformatf("read of size %0d", size));
    end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(1, CONFIG_ADDRESS | 12'(offset), 32'h0, WORD, $sformatf("write at offset %0d", offset));
      expect_error(1, PRIMITIVES_ADDRESS | 12'(offset), 32'hFFFF, WORD, $sformatf("counter write at %0d", offset));
      expect_error(0, ID_ADDRESS | 12'(offset), 0, WORD, $sformatf("read at offset %0d", offset));
    end
    expect_error(1, CONTROL_ADDRESS, 32'h1, 3'b000, "byte flush");
    check_register(CONFIG_ADDRESS, 32'h1, "CONFIG after refused writes");
    check_register(PRIMITIVES_ADDRESS, 32'h0, "PRIMITIVES after refused writes");

    // idle and busy transfers, deselected and held transfers
    for (int kind = 0; kind < 2; kind++) begin
      hclk_step();
      hsel = 1;
      haddr = CONFIG_ADDRESS;
      hwrite = 1;
      htrans = kind == 0 ? IDLE : BUSY;
      @(posedge hclk);
      #(hclk_period / 4);
      hwdata = 32'h0;
      hsel = 0;
      htrans = IDLE;
      @(posedge hclk);
      if (!hreadyout || hresp) fail($sformatf("%s transfer not answered with a zero-wait OKAY", kind == 0 ? "IDLE" : "BUSY"));
    end
    hclk_step();
    hsel = 0;
    haddr = CONFIG_ADDRESS;
    hwrite = 1;
    htrans = NONSEQ;
    hclk_step();
    hwdata = 32'h0;
    htrans = IDLE;
    hsel = 1;
    haddr = CONFIG_ADDRESS;
    hwrite = 1;
    htrans = NONSEQ;
    hready_held_low = 1;
    hclk_step();
    hready_held_low = 0;
    hsel = 0;
    htrans = IDLE;
    hclk_step(20);
    check_register(CONFIG_ADDRESS, 32'h1, "CONFIG after a deselected write and one held by hready");
    ahb_transfer_kind = SEQ;
    ahb_write(CONFLICTS_ADDRESS, 32'h00C0FFEE);
    check_register(CONFLICTS_ADDRESS, 32'h00C0FFEE, "CONFLICTS written and read with SEQ transfers");
    ahb_transfer_kind = NONSEQ;

    // counters against the bench's own counts
    run_stream(0, RS_RANDOM, 70);

    // counter writes in cycles with events, where the written value wins
    rs_mode = RS_HIGH;
    stream_begin(1);
    feed_all();

    // a counter read during traffic, allowing for a count that lags the port by a few cycles
    wait_accepted(30);
    ahb_read(PRIMITIVES_ADDRESS, data);
    if (int'(data) < address_accepted - COUNT_LAG || int'(data) > completion_accepted)
      fail($sformatf("PRIMITIVES read %0d during traffic, accepted %0d to %0d during the read", data,
                     address_accepted, completion_accepted));

    wait_accepted(60);
    ahb_write(PRIMITIVES_ADDRESS, 32'h10000000);
    lowest = longint'(stream.primitives) - completion_accepted;
    highest = longint'(stream.primitives) - address_accepted + COUNT_LAG;
    wait (beats_since_reset > 20);
    ahb_write(BEATS_ADDRESS, 32'h20000000);
    beats_at_completion = completion_beats;
    beats_at_address = address_beats;
    wait_accepted(stream.primitives);
    wait_drained();
    wait_quiet();
    ahb_read(PRIMITIVES_ADDRESS, data);
    if (longint'(data) - 'h10000000 < lowest || longint'(data) - 'h10000000 > highest)
      fail($sformatf("PRIMITIVES %h after a write of 10000000 with %0d to %0d primitives to come", data, lowest,
                     highest));
    ahb_read(BEATS_ADDRESS, data);
    lowest = beats_since_reset - beats_at_completion;
    highest = beats_since_reset - beats_at_address + COUNT_LAG;
    if (longint'(data) - 'h20000000 < lowest || longint'(data) - 'h20000000 > highest)
      fail($sformatf("BEATS %h after a write of 20000000 with %0d to %0d beats to come", data, lowest, highest));
    counters_known = 0;
    check_counters();
    check_register(CULLED_ADDRESS, model_culled, "CULLED");
    check_register(ENTRIES_ADDRESS, model_entries, "ENTRIES");
    check_register(BUFFERS_ADDRESS, model_buffers, "BUFFERS");

    // counters wrap, and LATENCY_MAX keeps the larger value
    ahb_write(PRIMITIVES_ADDRESS, 32'hFFFFFFF0);
    ahb_write(CULLED_ADDRESS, 32'hFFFFFFFF);
    ahb_write(ENTRIES_ADDRESS, 32'hFFFFFFE0);
    ahb_write(BEATS_ADDRESS, 32'hFFFFFFD0);
    ahb_write(BUFFERS_ADDRESS, 32'hFFFFFFFF);
    ahb_write(LATENCY_MAX_ADDRESS, 32'h1F);
    accepted_before = accepted_since_reset;
    beats_before = beats_since_reset;
    culled_before = model_culled;
    entries_before = model_entries;
    buffers_before = model_buffers;
    run_stream(2, RS_HIGH, 100);
    check_register(PRIMITIVES_ADDRESS, 32'hFFFFFFF0 + 32'(accepted_since_reset - accepted_before), "PRIMITIVES wrapped");
    check_register(CULLED_ADDRESS, 32'hFFFFFFFF + 32'(model_culled - culled_before), "CULLED wrapped");
    check_register(ENTRIES_ADDRESS, 32'hFFFFFFE0 + 32'(model_entries - entries_before), "ENTRIES wrapped");
    check_register(BEATS_ADDRESS, 32'hFFFFFFD0 + 32'(beats_since_reset - beats_before), "BEATS wrapped");
    check_register(BUFFERS_ADDRESS, 32'hFFFFFFFF + 32'(model_buffers - buffers_before), "BUFFERS wrapped");
    check_register(LATENCY_MAX_ADDRESS, 32'h1F, "LATENCY_MAX after a write of 1F and traffic");
    ahb_write(LATENCY_MAX_ADDRESS, 32'h0);
    check_register(LATENCY_MAX_ADDRESS, 32'h0, "LATENCY_MAX after a write of 0");
  endtask

  initial begin
    int phase_ps = 300;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period));
    void'($value$plusargs("hclk_phase_ps=%d", phase_ps));
    hclk_phase = phase_ps / 1000.0;
    // keep hclk edges off clk edges, so that the order of events across the two clocks is defined
    if (phase_ps % 1000 > 480 && phase_ps % 1000 < 520) fail("hclk_phase_ps puts hclk edges on clk edges");
    void'($urandom(seed));
    fork
      forever #(clk_period / 2) clk = ~clk;
      begin
        #(hclk_phase);
        forever #(hclk_period / 2) hclk = ~hclk;
      end
      watchdog();
      gs_driver();
      rs_driver();
    join_none
    initial_reset();
    case (test_name)
      "directed": test_directed();
      "flush": test_flush();
      "random": test_random();
      "workload": test_workload();
      "sorted": test_sorted();
      "arbitration": test_arbitration();
      "stall": test_stall();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase
    if (!failed) begin
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
