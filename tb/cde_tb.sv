`timescale 1ns/1ps

module cde_tb;

  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_CONTROL      = 16'h0004;
  localparam logic [15:0] ADDR_STATUS       = 16'h0008;
  localparam logic [15:0] ADDR_BAND_EDGE    = 16'h000C;
  localparam logic [15:0] ADDR_SPACING      = 16'h0010;
  localparam logic [15:0] ADDR_OFFSET_FIRST = 16'h0014;
  localparam logic [15:0] ADDR_BLOCK_COUNT  = 16'h0018;
  localparam logic [15:0] ADDR_SHIFT        = 16'h001C;
  localparam logic [15:0] ADDR_SKIPPED      = 16'h0020;
  localparam logic [15:0] ADDR_DROPPED      = 16'h0024;
  localparam logic [15:0] ADDR_IDLE         = 16'h0028;

  localparam logic [31:0] BUSY       = 32'h001;
  localparam logic [31:0] CMD_BUSY   = 32'h002;
  localparam logic [31:0] CORE_RESET = 32'h004;
  localparam logic [31:0] RESULTS    = 32'h008;
  localparam logic [31:0] STARTED    = 32'h100;
  localparam logic [31:0] REFUSED    = 32'h200;
  localparam logic [31:0] CFG_ERROR  = 32'h400;
  localparam logic [31:0] LOST       = 32'h800;
  localparam logic [31:0] STICKY     = 32'hF00;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] ABORT = 32'h2;

  localparam logic [63:0] CASE_TAG = 64'hCDE0CA5E00000001;

  localparam int PATTERN_FULL   = 1;
  localparam int PATTERN_BINS   = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER  = 1;
  localparam int READY_SLOW   = 2;

  localparam int EVENT_SKIP     = 0;
  localparam int EVENT_DROP     = 1;
  localparam int EVENT_IDLE_SOB = 2;
  localparam int EVENT_IDLE_END = 3;
  localparam int EVENT_LIMIT    = 1024;
  localparam int SLOT_LIMIT     = 512;

  localparam longint WATCHDOG_CYCLES = 400000;

  // counter updates may trail the stream by a few core pipeline stages
  localparam longint COUNTER_LAG = 32;

  logic         clk;
  logic         rst_n;
  logic         reg_clk;
  logic         reg_rst_n;
  logic         spec_valid;
  logic         spec_sob;
  logic [255:0] spec_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  cde dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .spec_valid (spec_valid),
    .spec_sob   (spec_sob),
    .spec_data  (spec_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // clocks
  real period_ns;

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // reg_clk starts off the clk grid so that no edges of the two ever meet
  localparam real REG_PERIOD_NS = 4.0;

  initial begin
    reg_clk = 1'b0;
    #0.37;
    forever begin
      reg_clk = 1'b1;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  end

  longint cycle = 0;

  // error handling
  int    error_count = 0;
  string first_error;

  function automatic void report_error(string reason);
    if (error_count == 0)
      first_error = reason;
    error_count++;
    $display("error at %0.3f ns: %s", $realtime, reason);
    if (error_count >= 40) begin
      $display("BENCH FAIL %0d errors, first: %s", error_count, first_error);
      $fatal(1, "%s", first_error);
    end
  endfunction

  task automatic fail(string reason);
    if (error_count != 0)
      $display("BENCH FAIL %s (after %0d errors, first: %s)", reason, error_count, first_error);
    else
      $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endtask

  // case parameters
  string       test_name;
  string       case_name;
  string       case_dir;
  logic [63:0] case_mem [0:63];
  int          lanes;
  int          band_edge;
  int          spacing;
  int          offset_first;
  int          block_count;
  int          input_shift;
  logic [31:0] seed;
  int          amplitude;
  int          pattern;
  int          gap_cycles;
  int          beats_per_gap;
  int          blocks_to_send;
  int          odd_length;
  int          short_entries;
  int          bin_entries;

  task automatic load_case(input string name);
    string path;
    case_name = name;
    for (int i = 0; i < 64; i++)
      case_mem[i] = '0;
    path = $sformatf("%s/%s_l%0d.mem", case_dir, case_name, lanes);
    $readmemh(path, case_mem);
    if (case_mem[0] !== CASE_TAG)
      fail($sformatf("%s has no case tag in word 0", path));
    if (case_mem[31] !== 64'(lanes))
      fail($sformatf("%s is for %0d lanes, not %0d", path, case_mem[31], lanes));
    band_edge      = int'(case_mem[1]);
    spacing        = int'(case_mem[2]);
    offset_first   = int'(case_mem[3][8:0]);
    block_count    = int'(case_mem[4]);
    input_shift    = int'(case_mem[5]);
    seed           = case_mem[6][31:0];
    amplitude      = int'(case_mem[7]);
    pattern        = int'(case_mem[8]);
    gap_cycles     = int'(case_mem[9]);
    beats_per_gap  = int'(case_mem[10]);
    blocks_to_send = int'(case_mem[11]);
    odd_length     = int'(case_mem[12]);
    short_entries  = int'(case_mem[13]);
    bin_entries    = int'(case_mem[22]);
    if (seed == 0 || amplitude > 7 || pattern > PATTERN_BINS || short_entries > 8 || bin_entries > 20 || odd_length > 128)
      fail($sformatf("%s has parameters out of range", path));
    for (int e = 0; e < short_entries; e++)
      if (case_mem[14 + e][31:0] == 0 || case_mem[14 + e][31:0] > 128)
        fail($sformatf("%s has a short block of length %0d", path, case_mem[14 + e][31:0]));
    $display("case %s: E=%0d S=%0d OFFSET_FIRST=%0d N=%0d SHIFT=%0d L=%0d, %0d blocks",
             case_name, band_edge, spacing, $signed(case_mem[3][8:0]), block_count, input_shift, lanes, blocks_to_send);
  endtask

  // register port driver
  realtime reg_edge_time;
  bit      reg_port_busy = 1'b0;
  bit      reg_drive_now = 1'b0;
  longint  reg_cycle = 0;
  realtime reg_rise_time;
  longint  reg_accept_edge;
  longint  reg_accept_cycle;
  realtime reg_accept_time;
  int      reg_waited;

  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    reg_rise_time = $realtime;
  end

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    int waited;
    if (reg_port_busy)
      fail("two register requests outstanding");
    reg_port_busy = 1'b1;
    if ($realtime != reg_edge_time && !reg_drive_now)
      @(negedge reg_clk);
    reg_drive_now = 1'b0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 4000)
        fail($sformatf("no reg_ack for address 0x%04h", address));
    end while (reg_ack !== 1'b1);
    reg_accept_edge = reg_cycle;
    reg_accept_cycle = cycle;
    reg_accept_time = reg_rise_time;
    reg_waited = waited;
    value = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    reg_edge_time = $realtime;
    reg_port_busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, 32'h0, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      report_error($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // STATUS by reg_clk edge after a reset input moves, filled by passes that read in alternate cycles
  localparam int TRACE_EDGES = 64;
  localparam int TRACE_FALL  = 0;
  localparam int TRACE_RISE  = 1;

  int          trace_kind = -1;
  longint      trace_base;
  realtime     trace_base_time;
  logic [31:0] trace_status [2][TRACE_EDGES];
  bit          trace_read [2][TRACE_EDGES];
  realtime     trace_time [2][TRACE_EDGES];

  function automatic void clear_trace(int kind);
    for (int k = 0; k < TRACE_EDGES; k++) begin
      trace_read[kind][k] = 1'b0;
      trace_status[kind][k] = '0;
    end
  endfunction

  task automatic read_status(output logic [31:0] status);
    longint distance;
    reg_read(ADDR_STATUS, status);
    distance = reg_accept_edge - trace_base;
    if (trace_kind >= 0 && distance >= 0 && distance < TRACE_EDGES) begin
      if (trace_read[trace_kind][distance] && trace_status[trace_kind][distance] !== status)
        report_error($sformatf("STATUS 0x%03h and 0x%03h in two passes at reg_clk edge %0d after a reset input moved",
                               trace_status[trace_kind][distance], status, distance));
      trace_status[trace_kind][distance] = status;
      trace_read[trace_kind][distance] = 1'b1;
      trace_time[trace_kind][distance] = reg_accept_time - trace_base_time;
    end
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] status;
    read_status(status);
    if ((status & mask) !== expected)
      report_error($sformatf("%s: STATUS 0x%03h, expected 0x%03h under mask 0x%03h", what, status, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] expected, input int spacing_cycles,
                             input int limit, input string what);
    logic [31:0] status;
    int reads;
    reads = 0;
    forever begin
      read_status(status);
      if ((status & mask) === expected)
        break;
      reads++;
      if (reads > limit)
        fail($sformatf("timeout waiting for %s (STATUS 0x%03h)", what, status));
      repeat (spacing_cycles) @(negedge reg_clk);
    end
  endtask

  task automatic clear_sticky();
    reg_write(ADDR_STATUS, STICKY);
    expect_status(STICKY, 32'h0, "sticky bits after W1C");
  endtask

  task automatic wait_command_done(input string what);
    wait_status(CMD_BUSY, 32'h0, 0, 200, what);
  endtask

  task automatic configure(input int edge_value, input int spacing_value, input int offset_value,
                           input int count_value, input int shift_value);
    reg_write(ADDR_BAND_EDGE, 32'(edge_value));
    reg_write(ADDR_SPACING, 32'(spacing_value));
    reg_write(ADDR_OFFSET_FIRST, 32'(offset_value));
    reg_write(ADDR_BLOCK_COUNT, 32'(count_value));
    reg_write(ADDR_SHIFT, 32'(shift_value));
    expect_register(ADDR_BAND_EDGE, 32'(edge_value) & 32'h7FF, "BAND_EDGE read back");
    expect_register(ADDR_SPACING, 32'(spacing_value) & 32'h3FF, "SPACING read back");
    expect_register(ADDR_OFFSET_FIRST, 32'(offset_value) & 32'h1FF, "OFFSET_FIRST read back");
    expect_register(ADDR_BLOCK_COUNT, 32'(count_value) & 32'hFFFF, "BLOCK_COUNT read back");
    expect_register(ADDR_SHIFT, 32'(shift_value) & 32'h1F, "SHIFT read back");
  endtask

  task automatic configure_case();
    configure(band_edge, spacing, offset_first, block_count, input_shift);
  endtask

  task automatic expect_defaults(input string what);
    expect_register(ADDR_BAND_EDGE, 32'd512, what);
    expect_register(ADDR_SPACING, 32'd8, what);
    expect_register(ADDR_OFFSET_FIRST, 32'd0, what);
    expect_register(ADDR_BLOCK_COUNT, 32'd6, what);
    expect_register(ADDR_SHIFT, 32'd8, what);
    expect_register(ADDR_CONTROL, 32'd0, what);
  endtask

  task automatic expect_configuration(input string what);
    expect_register(ADDR_BAND_EDGE, 32'(band_edge), what);
    expect_register(ADDR_SPACING, 32'(spacing), what);
    expect_register(ADDR_OFFSET_FIRST, 32'(offset_first), what);
    expect_register(ADDR_BLOCK_COUNT, 32'(block_count), what);
    expect_register(ADDR_SHIFT, 32'(input_shift), what);
  endtask

  task automatic expect_counters_zero(input string what);
    expect_register(ADDR_SKIPPED, 32'h0, what);
    expect_register(ADDR_DROPPED, 32'h0, what);
    expect_register(ADDR_IDLE, 32'h0, what);
  endtask

  // register port checks
  bit reg_checks_on = 1'b0;
  bit reg_quiet = 1'b0;
  bit request_at_edge = 1'b0;
  bit ack_before = 1'b0;

  always @(posedge reg_clk)
    request_at_edge = reg_req === 1'b1;

  always @(negedge reg_clk) begin
    if (reg_checks_on) begin
      if ($isunknown(reg_ack) || $isunknown(reg_rdata))
        report_error("reg_ack or reg_rdata unknown");
      if (reg_ack === 1'b1 && ack_before)
        report_error("reg_ack high for more than one cycle");
      if (reg_ack === 1'b1 && !request_at_edge)
        report_error("reg_ack without a request");
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0)
        report_error($sformatf("reg_rdata 0x%08h outside reg_ack", reg_rdata));
      if (reg_quiet && reg_ack === 1'b1)
        report_error("reg_ack while the register domain is in reset");
    end
    ack_before = reg_ack === 1'b1;
  end

  // stream generator
  logic [31:0] generator_state;
  bit          stream_stop;
  bit          stream_busy;
  longint      stream_first_cycle;

  function automatic int block_length(int block);
    for (int e = 0; e < short_entries; e++)
      if (case_mem[14 + e][63:32] == 32'(block))
        return int'(case_mem[14 + e][31:0]);
    if (odd_length != 0 && block % 2 == 1)
      return odd_length;
    return 128;
  endfunction

  function automatic int stream_cycles();
    int total;
    total = 0;
    for (int block = 0; block < blocks_to_send; block++) begin
      total += gap_cycles + block_length(block);
      if (beats_per_gap != 0)
        total += (block_length(block) - 1) / beats_per_gap;
    end
    return total;
  endfunction

  // the first four bin entries are in words 23 to 26, the rest in words 48 to 63
  function automatic logic [63:0] bin_entry(int entry);
    return entry < 4 ? case_mem[23 + entry] : case_mem[44 + entry];
  endfunction

  function automatic logic [255:0] next_beat(int beat);
    logic [255:0]      data;
    logic signed [7:0] value;
    data = '0;
    if (pattern == PATTERN_FULL)
      return {32{8'h80}};
    if (pattern == PATTERN_BINS) begin
      for (int k = 0; k < 8; k++)
        for (int e = 0; e < bin_entries; e++)
          if (bin_entry(e)[63:32] == 32'(8 * beat + k))
            data[32 * k +: 32] = bin_entry(e)[31:0];
      return data;
    end
    for (int k = 0; k < 8; k++) begin
      generator_state ^= generator_state << 13;
      generator_state ^= generator_state >> 17;
      generator_state ^= generator_state << 5;
      for (int j = 0; j < 4; j++) begin
        value = generator_state[8 * j +: 8];
        value = value >>> amplitude;
        data[32 * k + 8 * j +: 8] = value;
      end
    end
    return data;
  endfunction

  task automatic drive_idle();
    @(negedge clk);
    spec_valid = 1'b0;
    spec_sob = 1'b0;
    spec_data = '0;
  endtask

  task automatic send_stream();
    int length;
    stream_busy = 1'b1;
    generator_state = seed;
    for (int block = 0; block < blocks_to_send && !stream_stop; block++) begin
      length = block_length(block);
      repeat (gap_cycles)
        drive_idle();
      for (int beat = 0; beat < length && !stream_stop; beat++) begin
        @(negedge clk);
        if (block == 0 && beat == 0)
          stream_first_cycle = cycle;
        spec_valid = 1'b1;
        spec_sob = beat == 0;
        spec_data = next_beat(beat);
        if (beats_per_gap != 0 && (beat + 1) % beats_per_gap == 0 && beat + 1 < length)
          drive_idle();
      end
    end
    drive_idle();
    stream_busy = 1'b0;
  endtask

  task automatic launch_stream();
    stream_stop = 1'b0;
    stream_busy = 1'b1;
    fork
      send_stream();
    join_none
  endtask

  // the first beat goes out in the given cycle
  task automatic launch_stream_at(input longint first_cycle);
    if (gap_cycles != 0 || cycle + 2 > first_cycle)
      fail($sformatf("cannot start the stream in cycle %0d", first_cycle));
    do
      @(negedge clk);
    while (cycle < first_cycle - 1);
    launch_stream();
    wait (stream_first_cycle == first_cycle || cycle > first_cycle);
    if (stream_first_cycle != first_cycle)
      fail($sformatf("stream started in cycle %0d, meant for %0d", stream_first_cycle, first_cycle));
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    while (stream_busy)
      @(negedge clk);
  endtask

  // slot rules
  bit     tracker_on = 1'b0;
  int     block_number;
  int     block_beats;
  bit     block_open;
  bit     block_candidate;
  bit     block_slot;
  bit     have_slot_sob;
  longint slot_sob_cycle;
  bit     have_pass_end;
  longint pass_end_cycle;
  int     read_margin;
  int     slots_done;
  int     slots_total;
  bit     slots_finished;
  int     last_active_block;
  int     capture_interval_max;
  longint offset_end_cycle [16];
  bit     offset_ended [16];
  longint event_cycle [4][EVENT_LIMIT];
  int     event_count [4];
  int     slot_records;
  longint record_sob [SLOT_LIMIT];
  longint record_end [SLOT_LIMIT];
  int     record_beats [SLOT_LIMIT];
  int     record_offset [SLOT_LIMIT];
  bit     record_first [SLOT_LIMIT];
  bit     record_last [SLOT_LIMIT];

  function automatic void record_event(int kind, longint at);
    if (event_count[kind] < EVENT_LIMIT)
      event_cycle[kind][event_count[kind]] = at;
    event_count[kind]++;
  endfunction

  function automatic longint events_until(int kind, longint at);
    longint total;
    total = 0;
    for (int i = 0; i < event_count[kind] && i < EVENT_LIMIT; i++)
      if (event_cycle[kind][i] <= at)
        total++;
    return total;
  endfunction

  function automatic int slot_offset(int index);
    if (block_count >= 6)
      return index / block_count;
    if (index % 6 < block_count)
      return index / 6;
    return -1;
  endfunction

  function automatic void reset_tracker();
    block_number = -1;
    block_beats = 0;
    block_open = 1'b0;
    block_candidate = 1'b0;
    block_slot = 1'b0;
    have_slot_sob = 1'b0;
    slot_sob_cycle = 0;
    have_pass_end = 1'b0;
    pass_end_cycle = 0;
    read_margin = 256 / lanes - (band_edge - 256) / 8;
    slots_done = 0;
    slots_total = block_count >= 6 ? 16 * block_count : 90 + block_count;
    slots_finished = 1'b0;
    last_active_block = -1;
    capture_interval_max = 0;
    for (int k = 0; k < 16; k++) begin
      offset_end_cycle[k] = 0;
      offset_ended[k] = 1'b0;
    end
    for (int kind = 0; kind < 4; kind++)
      event_count[kind] = 0;
    slot_records = 0;
  endfunction

  // a slot of the schedule, whether it completes, is idle or is dropped
  function automatic void open_record(int index);
    int first_index;
    int last_index;
    if (slot_records >= SLOT_LIMIT) begin
      report_error("more slots than the bench records");
      return;
    end
    first_index = block_count >= 6 ? index - index % block_count : index - index % 6;
    last_index = first_index + block_count - 1;
    record_sob[slot_records] = cycle;
    record_end[slot_records] = -1;
    record_beats[slot_records] = 0;
    record_offset[slot_records] = slot_offset(index);
    record_first[slot_records] = index == first_index;
    record_last[slot_records] = index == last_index;
    slot_records++;
  endfunction

  function automatic void track_beat(bit sob);
    bit restart;
    int offset;
    if (sob) begin
      restart = block_number >= 0 && block_open && block_slot;
      if (restart)
        record_event(EVENT_DROP, cycle);
      block_candidate = block_number < 0 || restart || !block_candidate;
      block_number++;
      block_beats = 0;
      block_open = 1'b1;
      block_slot = 1'b0;
      if (block_candidate && !slots_finished) begin
        if ((have_slot_sob && cycle - slot_sob_cycle < 256)
            || (have_pass_end && cycle - pass_end_cycle <= longint'(read_margin)))
          record_event(EVENT_SKIP, cycle);
        else begin
          block_slot = 1'b1;
          have_slot_sob = 1'b1;
          slot_sob_cycle = cycle;
          open_record(slots_done);
        end
      end
    end
    if (block_number < 0 || !block_open)
      return;
    block_beats++;
    if (block_slot && slot_records > 0 && slot_records <= SLOT_LIMIT)
      record_beats[slot_records - 1] = block_beats;
    if (block_beats < 128)
      return;
    block_open = 1'b0;
    if (!block_slot)
      return;
    if (slot_records > 0 && slot_records <= SLOT_LIMIT)
      record_end[slot_records - 1] = cycle;
    offset = slot_offset(slots_done);
    slots_done++;
    if (slots_done == slots_total)
      slots_finished = 1'b1;
    if (offset < 0) begin
      record_event(EVENT_IDLE_SOB, slot_sob_cycle);
      record_event(EVENT_IDLE_END, cycle);
      return;
    end
    have_pass_end = 1'b1;
    pass_end_cycle = cycle;
    offset_end_cycle[offset] = cycle;
    offset_ended[offset] = 1'b1;
    if (last_active_block >= 0 && block_number - last_active_block > capture_interval_max)
      capture_interval_max = block_number - last_active_block;
    last_active_block = block_number;
  endfunction

  // cycle count and watchdog
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle > WATCHDOG_CYCLES)
      fail($sformatf("watchdog after %0d cycles", cycle));
    if (tracker_on && spec_valid === 1'b1)
      track_beat(spec_sob === 1'b1);
  end

  // result monitor and scoreboard
  bit          monitor_on = 1'b0;
  bit          res_quiet = 1'b0;
  int          ready_mode;
  bit          scoring;
  int          results_seen;
  int          results_limit;
  bit          hold_armed = 1'b0;
  logic [63:0] held_data;
  bit          head_pending = 1'b0;
  longint      head_cycle;
  longint      result_cycle [16];

  function automatic bit ready_value();
    if (ready_mode == READY_ALWAYS)
      return 1'b1;
    if (ready_mode == READY_NEVER)
      return 1'b0;
    return (cycle * 7) % 11 < 3;
  endfunction

  function automatic void take_result(logic [63:0] word, longint appeared);
    logic [63:0] expected;
    if (!scoring) begin
      report_error($sformatf("result 0x%016h with no sweep being scored", word));
      return;
    end
    if (results_seen >= results_limit) begin
      report_error($sformatf("result 0x%016h beyond the %0d expected", word, results_limit));
      results_seen++;
      return;
    end
    expected = case_mem[32 + results_seen];
    if (word !== expected)
      report_error($sformatf("result %0d: offset %0d lag %0d peak %0d mean %0d, expected offset %0d lag %0d peak %0d mean %0d",
                             results_seen, word[63:60], word[59:52], word[51:26], word[25:0],
                             expected[63:60], expected[59:52], expected[51:26], expected[25:0]));
    if (tracker_on && offset_ended[results_seen] && appeared <= offset_end_cycle[results_seen])
      report_error($sformatf("result %0d appeared before the last beat of its last slot", results_seen));
    result_cycle[results_seen] = appeared;
    results_seen++;
  endfunction

  always @(negedge clk) begin
    bit ready;
    if (monitor_on) begin
      if ($isunknown(res_valid) || (res_valid === 1'b1 && $isunknown(res_data)))
        report_error("res_valid or res_data unknown");
      if (res_quiet && res_valid !== 1'b0)
        report_error("res_valid during or after a core reset with no sweep");
      if (hold_armed && rst_n === 1'b1 && (res_valid !== 1'b1 || res_data !== held_data))
        report_error("result dropped or changed while res_ready was low");
      ready = ready_value();
      res_ready = ready;
      if (res_valid === 1'b1 && !head_pending) begin
        head_pending = 1'b1;
        head_cycle = cycle;
      end
      if (res_valid === 1'b1 && ready) begin
        take_result(res_data, head_cycle);
        head_pending = 1'b0;
      end
      hold_armed = res_valid === 1'b1 && !ready;
      held_data = res_data;
      if (rst_n !== 1'b1)
        head_pending = 1'b0;
    end
  end

  // memory accesses at the macro pins
  localparam int LO_EVEN = 0;
  localparam int LO_ODD  = 1;
  localparam int HI      = 2;
  localparam int ACC     = 3;
  localparam int HISTORY = WATCHDOG_CYCLES + 2;

  // the last pass of an offset and its transform lie within this many cycles of the slot's 128th beat
  localparam int TRANSFORM_WINDOW = 1600;

  localparam int PASS_ROWS       = 32;
  localparam int FFT_READS [2]   = '{160, 128};
  localparam int FFT_WRITES [2]  = '{128, 96};

  int     reads_until [fakeram7_activity::MACROS][HISTORY];
  int     writes_until [fakeram7_activity::MACROS][HISTORY];
  bit     activity_on = 1'b0;
  bit     memory_quiet = 1'b0;
  longint unknown_before [fakeram7_activity::MACROS];
  longint activity_before;
  longint scoring_start;

  always @(negedge clk) begin
    longint total;
    if (activity_on) begin
      total = 0;
      for (int m = 0; m < fakeram7_activity::MACROS; m++) begin
        if (cycle < HISTORY) begin
          reads_until[m][cycle] = int'(fakeram7_activity::reads[m]);
          writes_until[m][cycle] = int'(fakeram7_activity::writes[m]);
        end
        total += fakeram7_activity::reads[m] + fakeram7_activity::writes[m] + fakeram7_activity::unknown[m];
        if (fakeram7_activity::unknown[m] != unknown_before[m])
          report_error($sformatf("ce_in or we_in of %s unknown", fakeram7_activity::NAMES[m]));
        unknown_before[m] = fakeram7_activity::unknown[m];
      end
      if (memory_quiet && total != activity_before)
        report_error($sformatf("%0d memory accesses while no block is being captured or processed", total - activity_before));
      activity_before = total;
    end
  end

  task automatic start_activity();
    for (int m = 0; m < fakeram7_activity::MACROS; m++)
      if (fakeram7_activity::instances[m] != 1)
        fail($sformatf("%0d instances of the SRAM model found for %s", fakeram7_activity::instances[m],
                       fakeram7_activity::NAMES[m]));
    activity_before = 0;
    for (int m = 0; m < fakeram7_activity::MACROS; m++) begin
      activity_before += fakeram7_activity::reads[m] + fakeram7_activity::writes[m] + fakeram7_activity::unknown[m];
      unknown_before[m] = fakeram7_activity::unknown[m];
    end
    activity_on = 1'b1;
    memory_quiet = 1'b1;
  endtask

  function automatic int reads_between(int macro_index, longint from, longint to);
    return reads_until[macro_index][to] - reads_until[macro_index][from];
  endfunction

  function automatic int writes_between(int macro_index, longint from, longint to);
    return writes_until[macro_index][to] - writes_until[macro_index][from];
  endfunction

  function automatic int rows_from(int beats, int first_beat);
    if (beats <= first_beat)
      return 0;
    return beats - first_beat > 32 ? 32 : beats - first_beat;
  endfunction

  // reads of one low bank in a pass: row m and m + 1 in each cycle, skipping rows outside 0 to 31
  function automatic int low_reads(int offset_value, int parity);
    int total;
    int row;
    total = 0;
    for (int c = 0; c < 256 / lanes; c++) begin
      row = (c * lanes - offset_value) >>> 3;
      if (row[0] != parity[0])
        row++;
      if (row >= 0 && row < 32)
        total++;
    end
    return total;
  endfunction

  function automatic int signed_offset_first();
    return offset_first >= 256 ? offset_first - 512 : offset_first;
  endfunction

  // a count of -1 is left out
  task automatic expect_accesses(input int macro_index, input longint from, input longint to, input int reads,
                                 input int writes, input string what);
    int counted_reads;
    int counted_writes;
    counted_reads = reads < 0 ? reads : reads_between(macro_index, from, to);
    counted_writes = writes < 0 ? writes : writes_between(macro_index, from, to);
    if (counted_reads != reads)
      report_error($sformatf("%s: %s has %0d reads in cycles %0d to %0d, expected %0d",
                             what, fakeram7_activity::NAMES[macro_index], counted_reads, from + 1, to, reads));
    if (counted_writes != writes)
      report_error($sformatf("%s: %s has %0d writes in cycles %0d to %0d, expected %0d",
                             what, fakeram7_activity::NAMES[macro_index], counted_writes, from + 1, to, writes));
  endtask

  // every capture, pass and transform of a finished sweep, then the totals, so that no access goes unexplained
  task automatic check_memory_activity(input string what);
    longint now;
    longint window_end;
    longint next_end;
    int     low_first;
    int     high_first;
    int     low_rows;
    int     high_rows;
    int     offset_value;
    int     copy;
    int     pass_reads;
    int     expected_reads [fakeram7_activity::MACROS];
    int     expected_writes [fakeram7_activity::MACROS];
    string  label;
    now = cycle - 1;
    if (now >= HISTORY || slot_records == 0) begin
      report_error($sformatf("%s: no memory activity recorded", what));
      return;
    end
    for (int m = 0; m < fakeram7_activity::MACROS; m++) begin
      expected_reads[m] = 0;
      expected_writes[m] = 0;
    end
    low_first = (band_edge - 256) / 8;
    high_first = (band_edge + spacing - 256 - spacing % 8) / 8 + (spacing % 8 != 0 ? 1 : 0);
    for (int r = 0; r < slot_records; r++) begin
      label = $sformatf("%s slot at cycle %0d", what, record_sob[r]);

      // capture
      low_rows = record_offset[r] < 0 ? 0 : rows_from(record_beats[r], low_first);
      high_rows = record_offset[r] < 0 ? 0 : rows_from(record_beats[r], high_first);
      window_end = record_sob[r] + 256 < now ? record_sob[r] + 256 : now;
      expect_accesses(LO_EVEN, record_sob[r], window_end, -1, (low_rows + 1) / 2, {label, " capture"});
      expect_accesses(LO_ODD, record_sob[r], window_end, -1, low_rows / 2, {label, " capture"});
      expect_accesses(HI, record_sob[r], window_end, -1, high_rows, {label, " capture"});
      expected_writes[LO_EVEN] += (low_rows + 1) / 2;
      expected_writes[LO_ODD] += low_rows / 2;
      expected_writes[HI] += high_rows;
      if (record_end[r] < 0 || record_offset[r] < 0)
        continue;

      // product pass
      offset_value = signed_offset_first() + record_offset[r];
      next_end = now;
      for (int later = r + 1; later < slot_records; later++)
        if (record_end[later] >= 0 && record_offset[later] >= 0) begin
          next_end = record_end[later];
          break;
        end
      window_end = record_end[r] + 256 / lanes + 16;
      window_end = window_end < next_end ? window_end : next_end;
      expect_accesses(LO_EVEN, record_end[r], window_end, low_reads(offset_value, 0), -1, {label, " pass"});
      expect_accesses(LO_ODD, record_end[r], window_end, low_reads(offset_value, 1), -1, {label, " pass"});
      expect_accesses(HI, record_end[r], window_end, 256 / lanes, -1, {label, " pass"});
      expected_reads[LO_EVEN] += low_reads(offset_value, 0);
      expected_reads[LO_ODD] += low_reads(offset_value, 1);
      expected_reads[HI] += 256 / lanes;

      // accumulation, and on the last slot of an offset its transform
      copy = record_offset[r] % 2;
      pass_reads = record_first[r] ? 0 : PASS_ROWS;
      window_end = record_end[r] + (record_last[r] ? TRANSFORM_WINDOW : 256);
      window_end = window_end < now ? window_end : now;
      for (int bank = 0; bank < 2; bank++) begin
        expect_accesses(ACC + 2 * copy + bank, record_end[r], window_end,
                        pass_reads + (record_last[r] ? FFT_READS[bank] : 0),
                        PASS_ROWS + (record_last[r] ? FFT_WRITES[bank] : 0),
                        {label, record_last[r] ? " pass and transform" : " pass"});
        expected_reads[ACC + 2 * copy + bank] += pass_reads + (record_last[r] ? FFT_READS[bank] : 0);
        expected_writes[ACC + 2 * copy + bank] += PASS_ROWS + (record_last[r] ? FFT_WRITES[bank] : 0);
      end
    end
    for (int m = 0; m < fakeram7_activity::MACROS; m++)
      expect_accesses(m, scoring_start, now, expected_reads[m], expected_writes[m], {what, " whole sweep"});
  endtask

  // sweep steps
  task automatic begin_scoring(input int limit);
    scoring = 1'b1;
    memory_quiet = 1'b0;
    scoring_start = cycle;
    results_seen = 0;
    results_limit = limit;
    reset_tracker();
    tracker_on = 1'b1;
  endtask

  task automatic end_scoring();
    scoring = 1'b0;
    tracker_on = 1'b0;
    memory_quiet = activity_on;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  task automatic wait_results(input int count, input int limit, input string what);
    longint waited;
    waited = 0;
    while (results_seen < count) begin
      @(negedge clk);
      waited++;
      if (waited > longint'(limit))
        fail($sformatf("%s: %0d of %0d results after %0d cycles", what, results_seen, count, waited));
    end
  endtask

  function automatic int sweep_limit();
    return stream_cycles() + 6000;
  endfunction

  task automatic start_sweep(input string what);
    clear_sticky();
    reg_write(ADDR_CONTROL, START);
    wait_command_done({what, " START handshake"});
    expect_status(STICKY, STARTED, {what, " START accepted"});
    wait_status(BUSY, BUSY, 0, 50, {what, " BUSY after START"});
    res_quiet = 1'b0;
  endtask

  task automatic start_refused(input logic [31:0] sticky_expected, input string what);
    clear_sticky();
    reg_write(ADDR_CONTROL, START);
    wait_command_done({what, " START handshake"});
    expect_status(STICKY | BUSY, sticky_expected, what);
  endtask

  task automatic wait_sweep_end(input string what);
    wait_status(BUSY, 32'h0, 50, int'(sweep_limit() * period_ns / 200.0) + 20, {what, " end of sweep"});
  endtask

  task automatic check_counters(input string what);
    logic [31:0] value;
    int expected [3];
    int tracked [3];
    logic [15:0] address [3];
    string names [3];
    expected = '{int'(case_mem[27]), int'(case_mem[28]), int'(case_mem[29])};
    tracked = '{event_count[EVENT_SKIP], event_count[EVENT_DROP], event_count[EVENT_IDLE_END]};
    address = '{ADDR_SKIPPED, ADDR_DROPPED, ADDR_IDLE};
    names = '{"SKIPPED", "DROPPED", "IDLE"};
    for (int i = 0; i < 3; i++) begin
      reg_read(address[i], value);
      if (value !== 32'(expected[i]))
        report_error($sformatf("%s: %s reads %0d, expected %0d", what, names[i], value, expected[i]));
      if (tracked[i] != expected[i])
        report_error($sformatf("%s: the bench's slot rules give %s = %0d, the case file %0d",
                               what, names[i], tracked[i], expected[i]));
    end
    if (capture_interval_max != int'(case_mem[30]))
      report_error($sformatf("%s: the bench's slot rules give a capture interval of %0d, the case file %0d",
                             what, capture_interval_max, case_mem[30]));
  endtask

  task automatic check_counter_live(input logic [15:0] address, input int low_kind, input int high_kind,
                                    input string what);
    logic [31:0] value;
    longint requested;
    longint low;
    longint high;
    requested = cycle;
    reg_read(address, value);
    low = events_until(low_kind, requested - COUNTER_LAG);
    high = events_until(high_kind, cycle);
    if (longint'(value) < low || longint'(value) > high)
      report_error($sformatf("%s: counter 0x%02h reads %0d, outside %0d to %0d", what, address, value, low, high));
  endtask

  task automatic check_counters_live(input string what);
    check_counter_live(ADDR_SKIPPED, EVENT_SKIP, EVENT_SKIP, what);
    check_counter_live(ADDR_DROPPED, EVENT_DROP, EVENT_DROP, what);
    check_counter_live(ADDR_IDLE, EVENT_IDLE_END, EVENT_IDLE_SOB, what);
  endtask

  task automatic finish_sweep(input string what);
    wait_results(16, sweep_limit(), what);
    wait_sweep_end(what);
    stop_stream();
    check_counters(what);
    wait_cycles(200);
    if (results_seen != 16)
      report_error($sformatf("%s: %0d results, expected 16", what, results_seen));
    if (ready_mode == READY_ALWAYS)
      expect_status(RESULTS | BUSY, 32'h0, {what, " FIFO empty"});
    check_memory_activity(what);
    end_scoring();
  endtask

  task automatic run_sweep(input string what);
    start_sweep(what);
    begin_scoring(16);
    launch_stream();
    finish_sweep(what);
  endtask

  // resets
  task automatic core_reset_begin();
    @(negedge clk);
    #(period_ns * 0.21);
    rst_n = 1'b0;
    repeat (2)
      @(negedge clk);
    res_quiet = 1'b1;
    tracker_on = 1'b0;
  endtask

  task automatic register_reset(input int cycles);
    @(negedge reg_clk);
    #0.9;
    reg_rst_n = 1'b0;
    repeat (2)
      @(posedge reg_clk);
    reg_quiet = 1'b1;
    repeat (cycles)
      @(posedge reg_clk);
    #1.3;
    reg_quiet = 1'b0;
    reg_rst_n = 1'b1;
  endtask

  task automatic initial_resets();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (6)
      @(posedge reg_clk);
    monitor_on = 1'b1;
    reg_checks_on = 1'b1;
    res_quiet = 1'b1;
    reg_quiet = 1'b1;
    #0.61;
    rst_n = 1'b1;
    #1.13;
    reg_quiet = 1'b0;
    reg_rst_n = 1'b1;
  endtask

  task automatic read_lanes();
    logic [31:0] id;
    reg_read(ADDR_ID, id);
    lanes = int'(id[3:0]);
    if (id[31:4] !== 28'hCDE1000 || (lanes != 2 && lanes != 4))
      fail($sformatf("ID reads 0x%08h", id));
  endtask

  // runs
  task automatic run_plain();
    configure_case();
    ready_mode = READY_ALWAYS;
    run_sweep(case_name);
  endtask

  // a START out of range while a sweep runs is refused for both reasons and leaves the sweep alone
  task automatic run_random_window();
    configure_case();
    ready_mode = READY_ALWAYS;
    start_sweep(case_name);
    begin_scoring(16);
    launch_stream();
    wait_results(2, sweep_limit(), {case_name, " before the START out of range"});
    reg_write(ADDR_SPACING, 32'(1025 - band_edge));
    start_refused(REFUSED | CFG_ERROR | BUSY, "START with E+S=1025 while a sweep runs");
    reg_write(ADDR_SPACING, 32'(spacing));
    clear_sticky();
    finish_sweep(case_name);
  endtask

  // ABORT against the last result
  // Each sweep places the ABORT's acknowledge one core cycle later against the cycle in which offset 15's result
  // reached the port in the first sweep. The acknowledge can only fall on a reg_clk edge, so the stream start is
  // shifted by up to three core cycles to reach every cycle.
  localparam int ABORT_FIRST_POSITION = -6;
  localparam int ABORT_POSITIONS_MAX  = 12;

  task automatic abort_last_result(input int position, input longint result_delay, output int results);
    longint first_beat;
    longint abort_cycle;
    int     ratio;
    string  label;
    label = $sformatf("ABORT at %0d cycles from the last result", position);
    ratio = int'(REG_PERIOD_NS / period_ns);
    if (real'(ratio) * period_ns != REG_PERIOD_NS)
      fail("the ABORT scan needs reg_clk at a whole number of clk periods");
    start_sweep(label);
    begin_scoring(16);
    first_beat = cycle + 8;
    while ((first_beat + result_delay + longint'(position) - reg_accept_cycle) % ratio != 0)
      first_beat++;
    launch_stream_at(first_beat);

    // an access driven after a falling edge of reg_clk is acknowledged ratio core cycles later
    abort_cycle = first_beat + result_delay + longint'(position);
    do
      @(negedge reg_clk);
    while (cycle + ratio < abort_cycle);
    reg_drive_now = 1'b1;
    reg_write(ADDR_CONTROL, ABORT);
    if (reg_accept_cycle != abort_cycle)
      fail($sformatf("%s: acknowledged in cycle %0d, meant for %0d", label, reg_accept_cycle, abort_cycle));
    memory_quiet = 1'b1;

    wait_command_done(label);
    wait_status(BUSY, 32'h0, 0, 20, {label, " BUSY"});
    expect_status(STICKY, STARTED, {label, " accepted"});
    stop_stream();
    wait_cycles(300);
    results = results_seen;
    if (results != 15 && results != 16)
      report_error($sformatf("%s: %0d results, expected 15 or 16", label, results));
    expect_status(RESULTS | BUSY, 32'h0, {label, " FIFO empty"});
    check_counters(label);
    check_memory_activity(label);
    end_scoring();
  endtask

  task automatic run_abort_scan();
    longint result_delay;
    int     position;
    int     results;
    int     early_positions;
    int     late_positions;
    configure_case();
    ready_mode = READY_ALWAYS;
    start_sweep(case_name);
    begin_scoring(16);
    launch_stream_at(cycle + 8);
    finish_sweep(case_name);
    result_delay = result_cycle[15] - stream_first_cycle;

    // walk until three positions in a row let the result out, and require three before the first that does
    early_positions = 0;
    late_positions = 0;
    position = ABORT_FIRST_POSITION;
    while (late_positions < 3) begin
      if (position - ABORT_FIRST_POSITION >= ABORT_POSITIONS_MAX)
        fail("ABORT scan: offset 15's result never entered the FIFO ahead of the ABORT");
      abort_last_result(position, result_delay, results);
      $display("ABORT at %0d cycles from the last result: %0d results", position, results);
      if (results == 16)
        late_positions++;
      else if (late_positions == 0)
        early_positions++;
      else
        late_positions = 0;
      position++;
    end
    if (early_positions < 3)
      report_error($sformatf("ABORT scan: only %0d positions ahead of the window", early_positions));
    $display("ABORT scan: offset 15's result is kept from position %0d", position - late_positions);
  endtask

  task automatic run_full_scale();
    run_plain();
    load_case("stage_saturation");
    run_plain();
  endtask

  // the ifft figure counts from the 128th beat of an offset's last slot, so it also holds the
  // product pass and the pipeline in front of the first FFT read, and bounds the 1,400-cycle figure from above
  task automatic print_workload_figures();
    longint ifft_max;
    ifft_max = 0;
    for (int k = 0; k < 16; k++) begin
      if (!offset_ended[k])
        report_error($sformatf("no active slot seen for offset %0d", k));
      else if (result_cycle[k] - offset_end_cycle[k] > ifft_max)
        ifft_max = result_cycle[k] - offset_end_cycle[k];
    end
    $display("FIGURE capture_interval_max %0d", capture_interval_max);
    $display("FIGURE ifft_cycles_max %0d", ifft_max);
  endtask

  task automatic run_workload();
    configure_case();
    ready_mode = READY_ALWAYS;
    start_sweep("workload");
    begin_scoring(16);
    launch_stream();
    wait_results(16, sweep_limit(), "workload");
    print_workload_figures();
    wait_sweep_end("workload");
    stop_stream();
    check_counters("workload");
    wait_cycles(200);
    if (results_seen != 16)
      report_error($sformatf("workload: %0d results, expected 16", results_seen));
    expect_status(RESULTS | BUSY, 32'h0, "workload FIFO empty");
    check_memory_activity("workload");
    end_scoring();
  endtask

  task automatic refuse_configuration(input int edge_value, input int spacing_value, input int count_value,
                                      input int shift_value, input string what);
    configure(edge_value, spacing_value, offset_first, count_value, shift_value);
    start_refused(CFG_ERROR, what);
    clear_sticky();
  endtask

  task automatic run_single_bin();
    refuse_configuration(1024, 1, 6, 0, "E+S=1025");
    refuse_configuration(516, 8, 6, 0, "E=516");
    refuse_configuration(248, 8, 6, 0, "E=248");
    refuse_configuration(512, 12, 0, 0, "N=0");
    refuse_configuration(512, 12, 6, 17, "SHIFT=17");

    configure(256, 768, offset_first, 1, 16);
    start_sweep("limits E=256 S=768 N=1 SHIFT=16");
    reg_write(ADDR_CONTROL, ABORT);
    wait_command_done("ABORT after the limit start");
    expect_status(BUSY | REFUSED, 32'h0, "ABORT after the limit start");
    res_quiet = 1'b1;
    wait_cycles(100);
    res_quiet = 1'b0;

    run_plain();
  endtask

  task automatic run_back_pressure();
    logic [31:0] value;
    configure_case();
    ready_mode = READY_NEVER;
    start_sweep("back_pressure first");
    begin_scoring(16);
    launch_stream();
    wait_sweep_end("back_pressure first");
    stop_stream();
    wait_cycles(20);
    if (res_valid !== 1'b1 || res_data !== case_mem[32])
      report_error("back_pressure: the first result does not wait at the port");
    expect_status(RESULTS | BUSY, RESULTS, "back_pressure 16 results held");
    start_refused(REFUSED, "START while results wait");
    clear_sticky();
    ready_mode = READY_SLOW;
    wait_results(16, 2000, "back_pressure drain");
    wait_cycles(100);
    expect_status(RESULTS | BUSY, 32'h0, "back_pressure drained");
    check_counters("back_pressure first");
    check_memory_activity("back_pressure first");
    end_scoring();

    ready_mode = READY_NEVER;
    start_sweep("back_pressure second");
    begin_scoring(16);
    launch_stream();
    wait_sweep_end("back_pressure second");
    stop_stream();
    wait_cycles(20);
    expect_status(RESULTS | BUSY, RESULTS, "back_pressure second sweep held");

    // a START out of range while results wait is refused for both reasons
    reg_write(ADDR_BLOCK_COUNT, 32'h0);
    start_refused(REFUSED | CFG_ERROR, "START out of range while results wait");
    reg_write(ADDR_BLOCK_COUNT, 32'(block_count));
    clear_sticky();

    // a counter read in flight when the core reset begins is answered, and is never reported LOST
    fork
      reg_read(ADDR_SKIPPED, value);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        core_reset_begin();
      end
    join
    if (value !== 32'h0 && value !== 32'(case_mem[27]))
      report_error($sformatf("SKIPPED reads %0d across a core reset", value));
    wait_cycles(30);

    // a counter read in the first reg_clk cycle after rst_n rises reads 0 at once
    core_reset_end_with_access(1'b0, ADDR_SKIPPED, 32'h0, value, "back_pressure");
    if (value !== 32'h0)
      report_error($sformatf("SKIPPED reads %0d in the first cycle after a core reset", value));
    wait_status(CORE_RESET, 32'h0, 0, 100, "CORE_RESET after the reset");
    expect_status(RESULTS | BUSY | CMD_BUSY | STICKY, 32'h0, "after a core reset with 16 results held");
    expect_configuration("configuration after a core reset");
    expect_counters_zero("counters after a core reset");
    ready_mode = READY_ALWAYS;
    wait_cycles(300);
    if (results_seen != 0)
      report_error("results left the port after a core reset");
    end_scoring();
  endtask

  longint  core_reset_fall_edge;
  realtime core_reset_fall_time;

  // a START driven until its acknowledge, returning at the falling edge of reg_clk in which it is seen
  task automatic start_until_ack();
    int waited;
    @(negedge reg_clk);
    reg_port_busy = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = ADDR_CONTROL;
    reg_wdata = START;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (waited > 100)
        fail("no reg_ack for the START write");
    end while (reg_ack !== 1'b1);
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    reg_edge_time = $realtime;
    reg_port_busy = 1'b0;
  endtask

  // no sweep runs here, so res_valid must stay low from the moment rst_n falls
  task automatic start_with_core_reset();
    start_until_ack();
    rst_n = 1'b0;
    res_quiet = 1'b1;
    core_reset_fall_edge = reg_cycle;
    core_reset_fall_time = $realtime;
  endtask

  // STATUS in every second reg_clk cycle while rst_n is held low, from the second edge after it fell in one pass
  // and from the third in the other. The START's acknowledge takes the first.
  task automatic trace_core_reset(input int pass, input int reads);
    logic [31:0] status;
    trace_kind = TRACE_FALL;
    trace_base = core_reset_fall_edge;
    trace_base_time = core_reset_fall_time;
    if (pass == 1) begin
      repeat (2)
        @(negedge reg_clk);
      reg_drive_now = 1'b1;
    end
    for (int i = 0; i < reads; i++)
      read_status(status);
    trace_kind = -1;
  endtask

  // CORE_RESET must read 1 from the fourth edge after rst_n falls, and CMD_BUSY 0 with LOST from the second edge
  // after the first read of CORE_RESET = 1. The cut START ends only with LOST, and only once the reset is seen, so
  // CMD_BUSY may not read 0 without LOST, nor LOST read 1 before CORE_RESET. A read shows what the second stage of
  // the status synchronizer took at the edge before, so CORE_RESET reads 0 at every edge up to two reg_clk periods
  // after the core can first be in reset, at the third clk edge after rst_n falls.
  task automatic check_fall_trace(input int first_edge, input int last_edge, input string what);
    logic [31:0] status;
    int first_reset;
    int first_idle;
    first_reset = -1;
    first_idle = -1;
    for (int k = first_edge; k <= last_edge; k++) begin
      if (!trace_read[TRACE_FALL][k]) begin
        report_error($sformatf("%s: no STATUS read at reg_clk edge %0d after rst_n fell", what, k));
        continue;
      end
      status = trace_status[TRACE_FALL][k];
      if ((status & CORE_RESET) != 0 && first_reset < 0)
        first_reset = k;
      if ((status & CMD_BUSY) == 0 && first_idle < 0)
        first_idle = k;
      if (k >= 4 && (status & CORE_RESET) == 0)
        report_error($sformatf("%s: CORE_RESET reads 0 at edge %0d after rst_n fell", what, k));
      if (trace_time[TRACE_FALL][k] <= 2.0 * period_ns + 2.0 * REG_PERIOD_NS && (status & CORE_RESET) != 0)
        report_error($sformatf("%s: CORE_RESET reads 1 at edge %0d after rst_n fell, %0.2f ns after it", what, k,
                               trace_time[TRACE_FALL][k]));
      if (first_reset >= 0 && k >= first_reset + 2 && (status & (CMD_BUSY | LOST)) != LOST)
        report_error($sformatf("%s: STATUS 0x%03h at edge %0d after rst_n fell, CORE_RESET first read 1 at edge %0d",
                               what, status, k, first_reset));
      if ((status & (CMD_BUSY | LOST)) == 0)
        report_error($sformatf("%s: CMD_BUSY reads 0 without LOST at edge %0d after rst_n fell", what, k));
      if ((status & (LOST | CORE_RESET)) == LOST)
        report_error($sformatf("%s: LOST reads 1 before CORE_RESET at edge %0d after rst_n fell", what, k));
      if ((status & (BUSY | RESULTS | STARTED | REFUSED | CFG_ERROR)) != 0)
        report_error($sformatf("%s: STATUS 0x%03h at edge %0d after rst_n fell", what, status, k));
    end
    if (first_reset < 0)
      report_error($sformatf("%s: CORE_RESET never read 1", what));
    $display("%s: CORE_RESET reads 1 from edge %0d after rst_n fell, CMD_BUSY 0 from edge %0d", what, first_reset,
             first_idle);
  endtask

  // CORE_RESET must read 0 from the thirteenth edge after rst_n rises. The core leaves reset at the third clk edge
  // after rst_n rises at the earliest and holds CORE_RESET for 32 core cycles after that, and the synchronizer adds
  // two reg_clk periods, so CORE_RESET reads 1 at every edge up to then.
  task automatic check_rise_trace(input int first_edge, input int last_edge, input string what);
    logic [31:0] status;
    int first_clear;
    first_clear = -1;
    for (int k = first_edge; k < TRACE_EDGES; k++) begin
      if (!trace_read[TRACE_RISE][k]) begin
        if (k <= last_edge)
          report_error($sformatf("%s: no STATUS read at reg_clk edge %0d after rst_n rose", what, k));
        continue;
      end
      status = trace_status[TRACE_RISE][k];
      if ((status & CORE_RESET) == 0 && first_clear < 0)
        first_clear = k;
      if (k >= 13 && (status & CORE_RESET) != 0)
        report_error($sformatf("%s: CORE_RESET reads 1 at edge %0d after rst_n rose", what, k));
      if (trace_time[TRACE_RISE][k] <= 34.0 * period_ns + 2.0 * REG_PERIOD_NS && (status & CORE_RESET) == 0)
        report_error($sformatf("%s: CORE_RESET reads 0 at edge %0d after rst_n rose, %0.2f ns after it", what, k,
                               trace_time[TRACE_RISE][k]));
      if ((status & (CMD_BUSY | BUSY | RESULTS)) != 0)
        report_error($sformatf("%s: STATUS 0x%03h at edge %0d after rst_n rose", what, status, k));
    end
    $display("%s: CORE_RESET reads 0 from edge %0d after rst_n rose", what, first_clear);
  endtask

  longint  core_reset_rise_edge;
  realtime core_reset_rise_time;

  // rst_n rises just after a falling edge of reg_clk
  task automatic core_reset_end();
    @(negedge reg_clk);
    #0.3;
    rst_n = 1'b1;
    core_reset_rise_edge = reg_cycle;
    core_reset_rise_time = $realtime;
  endtask

  // the access is driven as rst_n rises, so that the next rising edge samples it
  task automatic core_reset_end_with_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                                            output logic [31:0] value, input string what);
    core_reset_end();
    reg_drive_now = 1'b1;
    reg_access(write, address, data, value);
    if (reg_waited != 1)
      report_error($sformatf("%s: the access in the first reg_clk cycle after a core reset waited %0d cycles",
                             what, reg_waited));
  endtask

  // A START in flight meets both resets. The second reset input falls one reg_clk cycle after the first, and the
  // first is held around the second. A stream runs throughout, so that a sweep started by the START would access
  // the macros. LOST may or may not be reported.
  task automatic overlap_resets(input bit core_first, input string what);
    logic [31:0] status;
    configure_case();
    clear_sticky();
    launch_stream();
    wait_cycles(200);

    start_until_ack();
    if (core_first)
      rst_n = 1'b0;
    else
      reg_rst_n = 1'b0;
    res_quiet = 1'b1;
    @(negedge reg_clk);
    if (core_first)
      reg_rst_n = 1'b0;
    else
      rst_n = 1'b0;
    repeat (core_first ? 2 : 1)
      @(posedge reg_clk);
    reg_quiet = 1'b1;

    // the inner reset is held for 6 reg_clk cycles, the outer one for 20
    repeat (6)
      @(posedge reg_clk);
    if (core_first) begin
      #1.3;
      reg_quiet = 1'b0;
      reg_rst_n = 1'b1;

      // the core is still in reset: CORE_RESET shows, the registers hold their reset values, a command is refused
      expect_status(32'hFFF & ~LOST, CORE_RESET, {what, ", after the register reset"});
      expect_defaults({what, ", after the register reset"});
      expect_counters_zero({what, ", after the register reset"});
      reg_write(ADDR_CONTROL, START);
      expect_status(32'hFFF & ~LOST, CORE_RESET | REFUSED, {what, ", START during the core reset"});
      reg_write(ADDR_STATUS, STICKY);
      core_reset_end();
    end else begin
      @(negedge reg_clk);
      #0.3;
      rst_n = 1'b1;
      repeat (14)
        @(posedge reg_clk);
      #1.3;
      reg_quiet = 1'b0;
      reg_rst_n = 1'b1;
    end

    // both resets over: the registers keep their reset values and no sweep ever starts
    read_status(status);
    if ((status & (BUSY | CMD_BUSY | RESULTS | STARTED | REFUSED | CFG_ERROR)) != 0)
      report_error($sformatf("%s: STATUS 0x%03h after both resets", what, status));
    $display("%s: LOST %s", what, (status & LOST) != 0 ? "reported" : "not reported");
    wait_status(CORE_RESET, 32'h0, 0, 100, {what, ", CORE_RESET after both resets"});
    expect_status(32'hFFF & ~LOST, 32'h0, {what, ", STATUS after both resets"});
    expect_defaults({what, ", after both resets"});
    expect_counters_zero({what, ", after both resets"});
    wait_cycles(400);
    expect_status(32'hFFF & ~LOST, 32'h0, {what, ", STATUS later"});
    stop_stream();
    clear_sticky();
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    int reads;

    // core reset in mid-traffic, with results leaving the port
    configure_case();
    ready_mode = READY_SLOW;
    start_sweep("core_reset first");
    begin_scoring(16);
    launch_stream();
    while (results_seen == 0) begin
      @(negedge clk);
      if (cycle > longint'(sweep_limit()))
        fail("core_reset: no result taken before the reset");
    end
    wait_cycles(300);

    core_reset_begin();
    wait_status(CORE_RESET, CORE_RESET, 0, 20, "CORE_RESET during the reset");
    expect_counters_zero("counters during a core reset");
    clear_sticky();
    reg_write(ADDR_CONTROL, START);
    wait_command_done("START during a core reset");
    expect_status(STICKY | BUSY, REFUSED, "START during a core reset");

    // a configuration read in the first reg_clk cycle after rst_n rises
    core_reset_end_with_access(1'b0, ADDR_BAND_EDGE, 32'h0, value, "core_reset first");
    if (value !== 32'(band_edge))
      report_error($sformatf("BAND_EDGE reads 0x%03h in the first cycle after a core reset", value));
    expect_configuration("configuration after a core reset");
    wait_status(CORE_RESET, 32'h0, 0, 100, "CORE_RESET after the reset");
    expect_status(BUSY | CMD_BUSY | RESULTS, 32'h0, "after a core reset in mid-traffic");
    expect_counters_zero("counters after a core reset");
    stop_stream();
    ready_mode = READY_ALWAYS;
    wait_cycles(200);
    if (results_seen >= 16)
      report_error("core_reset: the sweep ended before the reset");
    end_scoring();

    // core reset during a START handshake, held for 50 reg_clk cycles, three times. The first two passes together
    // read STATUS at every edge after rst_n falls and after it rises, and the third stops at the first read of
    // CORE_RESET = 0 to start a sweep right behind it.
    clear_trace(TRACE_FALL);
    clear_trace(TRACE_RISE);
    for (int pass = 0; pass < 3; pass++) begin
      clear_sticky();
      start_with_core_reset();
      trace_core_reset(pass, 24);

      // a CONTROL write in the first reg_clk cycle after rst_n rises is refused, since CORE_RESET is still 1
      if (pass != 1) begin
        core_reset_end_with_access(1'b1, ADDR_CONTROL, START, value, "core reset during a START handshake");
      end else begin
        core_reset_end();
        @(negedge reg_clk);
        reg_drive_now = 1'b1;
      end
      trace_kind = TRACE_RISE;
      trace_base = core_reset_rise_edge;
      trace_base_time = core_reset_rise_time;
      reads = 0;
      do begin
        read_status(value);
        reads++;
        if (reads > 100)
          fail("timeout waiting for CORE_RESET to fall after a reset during START");
      end while ((value & CORE_RESET) != 0 || (pass != 2 && reg_accept_edge < core_reset_rise_edge + 16));
      trace_kind = -1;
      if ((value & (STICKY | BUSY | RESULTS)) !== (pass != 1 ? LOST | REFUSED : LOST))
        report_error($sformatf("core reset during a START handshake: STATUS 0x%03h, expected LOST%s", value,
                               pass != 1 ? " and REFUSED" : ""));

      // a START right behind the first read of CORE_RESET = 0 is accepted
      if (pass == 2) begin
        reg_write(ADDR_CONTROL, START);
        wait_command_done("START right after CORE_RESET fell");
        expect_status(STICKY | BUSY, LOST | REFUSED | STARTED | BUSY, "START right after CORE_RESET fell");
        reg_write(ADDR_CONTROL, ABORT);
        wait_command_done("ABORT of a sweep with no stream");
        wait_status(BUSY, 32'h0, 0, 20, "BUSY after ABORT");
      end
    end
    check_fall_trace(2, 48, "core reset during a START handshake");
    check_rise_trace(2, 16, "core reset during a START handshake");
    clear_sticky();

    // both resets over a START in flight, in either order
    overlap_resets(1'b1, "core reset, then register reset");
    overlap_resets(1'b0, "register reset, then core reset");

    // full sweep after all of them
    configure_case();
    run_sweep("core_reset final");
  endtask

  task automatic check_register_map();
    logic [31:0] status;
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS reset value");
    expect_defaults("reset value");
    expect_counters_zero("counter reset value");
    expect_status(32'hFFFF_FFFF, 32'h0, "STATUS after counter reads");
    reg_write(ADDR_BAND_EDGE, 32'hFFFF_FFFF);
    reg_write(ADDR_SPACING, 32'hFFFF_FFFF);
    reg_write(ADDR_OFFSET_FIRST, 32'hFFFF_FFFF);
    reg_write(ADDR_BLOCK_COUNT, 32'hFFFF_FFFF);
    reg_write(ADDR_SHIFT, 32'hFFFF_FFFF);
    expect_register(ADDR_BAND_EDGE, 32'h7FF, "BAND_EDGE width");
    expect_register(ADDR_SPACING, 32'h3FF, "SPACING width");
    expect_register(ADDR_OFFSET_FIRST, 32'h1FF, "OFFSET_FIRST width");
    expect_register(ADDR_BLOCK_COUNT, 32'hFFFF, "BLOCK_COUNT width");
    expect_register(ADDR_SHIFT, 32'h1F, "SHIFT width");
    reg_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, 32'hCDE1_0000 | 32'(lanes), "ID after a write");
    reg_write(ADDR_SKIPPED, 32'hFFFF);
    reg_write(ADDR_IDLE, 32'hFFFF);
    expect_counters_zero("counters after a write");
    reg_write(16'h002C, 32'hFFFF_FFFF);
    expect_register(16'h002C, 32'h0, "unlisted address 0x2C");
    reg_write(16'h8004, 32'hFFFF_FFFF);
    expect_register(16'h8004, 32'h0, "unlisted address 0x8004");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    read_status(status);
    if (status !== 32'h0)
      report_error($sformatf("CONTROL write without command bits gives STATUS 0x%03h", status));
  endtask

  // reg_clk cycles from the acceptance of a START that the running sweep refuses to the first STATUS read
  // showing CMD_BUSY = 0, polled once in each phase
  task automatic refusal_latency_into(output int latency);
    logic [31:0] status;
    longint start_edge;
    int reads;
    latency = 1000;
    for (int phase = 0; phase < 2; phase++) begin
      reg_write(ADDR_CONTROL, START);
      start_edge = reg_accept_edge;
      if (phase == 1) begin
        repeat (2)
          @(negedge reg_clk);
        reg_drive_now = 1'b1;
      end
      reads = 0;
      do begin
        read_status(status);
        reads++;
        if (reads > 100)
          fail("timeout waiting for the answer to a START while busy");
      end while ((status & CMD_BUSY) != 0);
      if ((status & REFUSED) == 0)
        report_error("a START while busy was not refused");
      if (reg_accept_edge - start_edge < latency)
        latency = int'(reg_accept_edge - start_edge);
      reg_write(ADDR_STATUS, REFUSED);
    end
    $display("START while busy: CMD_BUSY reads 0 %0d reg_clk cycles after the write", latency);
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;
    int answer;
    longint start_edge;
    longint target;

    check_register_map();

    // configuration writes behind START
    configure_case();
    ready_mode = READY_ALWAYS;
    clear_sticky();
    reg_write(ADDR_CONTROL, START);
    reg_write(ADDR_BAND_EDGE, 32'(band_edge ^ 8));
    reg_write(ADDR_SHIFT, 32'(input_shift ^ 1));
    wait_command_done("START with configuration writes behind it");
    expect_status(STICKY, STARTED, "START with configuration writes behind it");
    wait_status(BUSY, BUSY, 0, 50, "BUSY after START");
    res_quiet = 1'b0;
    begin_scoring(16);
    launch_stream();
    wait_results(2, sweep_limit(), "reg_reset early results");

    // writes and reads mid-sweep
    reg_write(ADDR_SPACING, 32'(spacing ^ 1));
    reg_write(ADDR_BLOCK_COUNT, 32'(block_count + 1));
    expect_register(ADDR_SPACING, 32'(spacing ^ 1), "SPACING written during a sweep");
    expect_register(ADDR_BLOCK_COUNT, 32'(block_count + 1), "BLOCK_COUNT written during a sweep");
    check_counters_live("counter read during a sweep");

    // START while busy, ABORT while CMD_BUSY
    clear_sticky();
    reg_write(ADDR_CONTROL, START);
    reg_write(ADDR_CONTROL, ABORT);
    wait_command_done("START while busy");
    expect_status(STICKY | BUSY, REFUSED | BUSY, "START while busy and ABORT while CMD_BUSY");
    clear_sticky();

    // a counter read behind a START waits for its answer, and the W1C meeting the REFUSED that the answer sets
    refusal_latency_into(answer);
    reg_write(ADDR_CONTROL, START);
    start_edge = reg_accept_edge;
    check_counter_live(ADDR_SKIPPED, EVENT_SKIP, EVENT_SKIP, "counter read behind a START");
    if (reg_accept_edge < start_edge + answer)
      report_error("a counter read was answered before the START in flight ahead of it");
    expect_status(REFUSED | CMD_BUSY, REFUSED, "counter read behind a START while busy");
    reg_write(ADDR_STATUS, REFUSED);
    for (int shift = -2; shift <= 1; shift++) begin
      reg_write(ADDR_CONTROL, START);
      target = reg_accept_edge + answer - 1 + shift;
      while (reg_cycle < target - 1)
        @(negedge reg_clk);
      reg_drive_now = 1'b1;
      reg_write(ADDR_STATUS, REFUSED);
      if (reg_accept_edge != target)
        fail($sformatf("W1C taken at reg_clk edge %0d, meant for %0d", reg_accept_edge, target));
      wait_command_done("START while busy in the W1C race");
      read_status(value);
      if (((value & REFUSED) != 0) != (shift <= 0))
        report_error($sformatf("W1C %0d reg_clk cycles after REFUSED is set leaves it %s", shift,
                               (value & REFUSED) != 0 ? "set" : "clear"));
      if ((value & BUSY) == 0)
        report_error("the sweep stopped during the W1C race");
      reg_write(ADDR_STATUS, REFUSED);
    end
    reg_write(ADDR_CONTROL, START);
    wait_command_done("START while busy before a late W1C");
    reg_write(ADDR_STATUS, REFUSED);
    expect_status(REFUSED, 32'h0, "W1C after the event");
    check_counters_live("counter read during a sweep");

    // register reset in mid-sweep
    reg_write(ADDR_CONTROL, START);
    wait_command_done("START while busy before the register reset");
    expect_status(STICKY | BUSY, REFUSED | BUSY, "before the register reset");
    fork
      register_reset(5);
      begin
        repeat (3)
          @(posedge reg_clk);
        reg_read(ADDR_BAND_EDGE, value);
      end
    join
    if (value !== 32'd512)
      report_error($sformatf("BAND_EDGE reads 0x%03h in the first access after a register reset", value));
    expect_defaults("after a register reset");
    expect_status(32'hFF7, BUSY, "STATUS after a register reset");
    check_counters_live("counter read after a register reset");
    finish_sweep("reg_reset");

    // register reset during START
    configure_case();
    clear_sticky();
    reg_write(ADDR_CONTROL, START);
    register_reset(3);

    // a write in the first reg_clk cycle after reg_rst_n rises waits for the end of the reset and takes effect
    @(negedge reg_clk);
    reg_drive_now = 1'b1;
    reg_write(ADDR_BAND_EDGE, 32'(band_edge));
    if (reg_waited != 4)
      report_error($sformatf("a write in the first cycle after a register reset was acknowledged after %0d cycles",
                             reg_waited));
    expect_register(ADDR_BAND_EDGE, 32'(band_edge), "write in the first cycle after a register reset");
    wait_command_done("START across a register reset");
    read_status(value);
    if ((value & BUSY) != 0)
      $display("START carried out across a register reset");
    else begin
      $display("START withdrawn by a register reset");
      configure_case();
      start_sweep("reg_reset abort");
    end
    res_quiet = 1'b0;
    begin_scoring(16);
    launch_stream();

    // ABORT with both bits set
    wait_results(3, sweep_limit(), "reg_reset before ABORT");
    wait_cycles(400);
    check_counters_live("counter read before ABORT");
    reg_write(ADDR_CONTROL, START | ABORT);
    wait_command_done("ABORT");
    wait_status(BUSY, 32'h0, 0, 20, "BUSY after ABORT");
    expect_status(REFUSED | CFG_ERROR, 32'h0, "ABORT accepted");
    value = 32'(results_seen);
    wait_cycles(2000);
    if (results_seen != int'(value))
      report_error("results left the port after ABORT");
    if (results_seen >= 16)
      report_error("ABORT came too late to stop the sweep");
    expect_status(BUSY | RESULTS, 32'h0, "after ABORT");
    stop_stream();
    end_scoring();

    clear_sticky();
    reg_write(ADDR_CONTROL, ABORT);
    wait_command_done("ABORT with no sweep");
    expect_status(32'hFFF, 32'h0, "ABORT with no sweep");

    // a START acknowledged in the first cycle of a register reset is served again after it: the first one
    // starts a sweep and the repeat is refused
    fork
      register_reset(3);
      begin
        wait (reg_rst_n === 1'b0);
        @(negedge reg_clk);
        reg_drive_now = 1'b1;
        reg_write(ADDR_CONTROL, START);
        if (reg_waited < 4)
          report_error("a START acknowledged in the first cycle of a register reset was not withdrawn");
      end
    join
    wait_command_done("START served again after a register reset");
    expect_status(REFUSED | BUSY, REFUSED | BUSY, "START served again after a register reset");
    reg_write(ADDR_CONTROL, ABORT);
    wait_command_done("ABORT after the repeated START");
    wait_status(BUSY, 32'h0, 0, 20, "BUSY after ABORT");
  endtask

  // top sequence
  initial begin
    error_count = 0;
    first_error = "";
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    spec_valid = 1'b0;
    spec_sob = 1'b0;
    spec_data = '0;
    res_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'h0;
    reg_wdata = 32'h0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    reg_edge_time = -1.0;
    reg_port_busy = 1'b0;
    reg_drive_now = 1'b0;
    reg_checks_on = 1'b0;
    reg_quiet = 1'b0;
    request_at_edge = 1'b0;
    ack_before = 1'b0;
    cycle = 0;
    stream_stop = 1'b0;
    stream_busy = 1'b0;
    generator_state = 32'h1;
    tracker_on = 1'b0;
    monitor_on = 1'b0;
    res_quiet = 1'b0;
    ready_mode = READY_NEVER;
    scoring = 1'b0;
    results_seen = 0;
    results_limit = 0;
    hold_armed = 1'b0;
    held_data = '0;
    head_pending = 1'b0;
    head_cycle = 0;
    lanes = 4;
    block_count = 6;
    reset_tracker();
    for (int k = 0; k < 16; k++)
      result_cycle[k] = 0;

    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME");
    if (!$value$plusargs("case_dir=%s", case_dir))
      case_dir = "tests/cases";

    initial_resets();
    read_lanes();
    load_case(test_name);
    wait_status(CORE_RESET, 32'h0, 0, 100, "CORE_RESET after the first reset");
    start_activity();

    if (test_name == "workload")
      run_workload();
    else if (test_name == "single_bin")
      run_single_bin();
    else if (test_name == "back_pressure")
      run_back_pressure();
    else if (test_name == "core_reset")
      run_core_reset();
    else if (test_name == "reg_reset")
      run_reg_reset();
    else if (test_name == "full_scale")
      run_full_scale();
    else if (test_name == "random_window")
      run_random_window();
    else if (test_name == "block_count_1")
      run_abort_scan();
    else if (test_name == "block_count_2" || test_name == "short_blocks" || test_name == "early_sob"
             || test_name == "fft_rounding")
      run_plain();
    else
      fail($sformatf("unknown test %s", test_name));

    $display("FIGURE cycles %0d", cycle);
    if (error_count != 0)
      fail(first_error);
    $display("BENCH PASS");
    $finish;
  end

endmodule
