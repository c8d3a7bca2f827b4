// Quiet-point and reset-closure testbench

`ifndef PPU_TOP
`define PPU_TOP ppu
`endif
`ifndef PPU_LANES
`define PPU_LANES 8
`endif

module ppu_quiet_tb;

  localparam int PIXEL = 37;
  localparam int CUT_ROW = 5;
  localparam int SHIFT = 4;
  localparam int RESET_EDGES = 4;
  localparam int BIST_LATENCY = 8;
  localparam int HOLD_CYCLES = 8;
  // Under the BIST hold a packet in progress is cut at the 16th edge in a row with s_axis_tready high and
  // s_axis_tvalid low (Interface, section BIST).
  localparam int IDLE_CUT = 16;
  localparam int CYCLE_LIMIT = 100000;
  localparam int ERROR_LIMIT = 20;
  localparam real PERIOD_NS = 7.692;

  // No record is in flight when an open packet is cut, so entry only has to switch the SRAMs.
  // The bound is longer than a whole record latency at four lanes, so a miss means the packet holds entry up.
  localparam int ENTRY_BOUND = 300;
  localparam int EVENT_BOUND = 600;
  localparam int HELD_BOUND = 300;
  localparam int CONFIG_BOUND = 5000;

  // map entries, all of basis set 0
  localparam logic [127:0] OLD_ENTRY = 128'h2800_1234_5678_9ABC_DEF0_0246_8ACE_1357;
  localparam logic [127:0] NEW_ENTRY = 128'h5400_7654_3210_FEDC_BA98_1111_2222_3333;
  localparam logic [127:0] CUT_ENTRY = 128'hFC00_AAAA_5555_AAAA_5555_AAAA_5555_AAAA;

  // ports
  // clk starts low in its declaration, so that no simulator sees a falling edge at time zero.
  logic clk = 1'b0;
  logic rst_n;
  logic [127:0] s_axis_tdata;
  logic s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic bist_en;
  logic bist_active;
  logic bist_req;
  logic [3:0] bist_target;
  logic [8:0] bist_addr;
  logic bist_write;
  logic [63:0] bist_wdata;
  logic [63:0] bist_wmask;
  logic [63:0] bist_rdata;
  logic bist_rvalid;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  `PPU_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .bist_en(bist_en),
    .bist_active(bist_active),
    .bist_req(bist_req),
    .bist_target(bist_target),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_wdata(bist_wdata),
    .bist_wmask(bist_wmask),
    .bist_rdata(bist_rdata),
    .bist_rvalid(bist_rvalid),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // builder queue
  typedef struct packed {
    logic gap;
    logic user;
    logic last;
    logic [8:0] index;
    logic [127:0] data;
  } beat_t;
  beat_t ingest [$];

  // BIST reads in flight
  typedef struct packed {
    logic [31:0] due;
    logic [3:0] target;
    logic [8:0] address;
    logic [63:0] data;
  } read_t;
  read_t reads [$];
  logic [63:0] request_expect;

  // events since the last reset
  typedef struct packed {
    logic [63:0] beat3;
    logic [63:0] beat2;
    logic [63:0] beat1;
    logic [63:0] beat0;
  } event_t;
  event_t events [$];
  logic [63:0] event_beats [0:3];
  int event_beat;

  // run
  string test_name;
  int now;
  int errors;
  int first_error;
  bit finished;
  int serial;

  // sampled outputs of the coming edge
  logic sample_ready;
  logic sample_valid;
  logic sample_user;
  logic sample_last;
  logic [63:0] sample_data;
  logic sample_active;
  logic sample_rvalid;
  logic [63:0] sample_rdata;

  // reset tracking
  bit in_reset;
  int reset_count;
  int reset_start;
  int reset_release;
  bit reset_strict;
  bit reset_bist_low;
  bit closure_reported;
  bit previous_rst_low;

  // ingest tracking
  int beats_in;
  int last_tlast;
  int gap_edge;
  bit hold_all;
  bit watch_cut;
  bit pin_open;
  int idle_edges;
  int cut_edge;
  int cut_header_edge;
  bit ready_after_cut;
  bit late_reported;

  // BIST and event tracking
  int bist_since;
  bit previous_bist_en;
  int bist_reads;
  bit held_offer;
  logic [65:0] held_beat;

  // reporting
  function automatic void note(string message);
    if (!finished)
      $display("ppu_quiet_tb: cycle %0d: %s", now, message);
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    errors++;
    if (errors == 1)
      first_error = now;
    if (errors <= ERROR_LIMIT)
      $error("ppu_quiet_tb: cycle %0d: %s", now, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("FIGURE cycles %0d", now);
    $display("ppu_quiet_tb: %s: %0d events, %0d ingest beats, %0d BIST reads, %0d cycles", test_name,
             events.size(), beats_in, bist_reads, now);
    if (errors > 0) begin
      $display("ppu_quiet_tb: %0d errors, the first in cycle %0d", errors, first_error);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish(0);
  endfunction

  function automatic void abort(string message);
    fail(message);
    finish_run();
  endfunction

  // packet contents
  function automatic logic [127:0] header(int kind, int pixel);
    logic [127:0] word;
    word = '0;
    word[3:0] = kind[3:0];
    word[31:16] = pixel[15:0];
    return word;
  endfunction

  function automatic logic [383:0] basis_row(int row);
    logic [383:0] bits;
    int weight;
    for (int v = 0; v < 4; v++) begin
      for (int l = 0; l < 8; l++) begin
        weight = ((row * 7 + v * 13 + l * 5) % 61) - 30;
        bits[96 * v + 12 * l +: 12] = weight[11:0];
      end
    end
    return bits;
  endfunction

  function automatic logic [127:0] record_beat(int beat, int seed);
    logic [127:0] word;
    int value;
    for (int k = 0; k < 8; k++) begin
      value = (((8 * (beat - 1) + k) * 5 + seed * 11) % 97) - 48;
      word[16 * k +: 16] = value[15:0];
    end
    return word;
  endfunction

  function automatic logic [47:0] next_timestamp();
    serial++;
    return 48'hA5A5_0000_0000 | 48'(serial);
  endfunction

  // builder queue entries
  function automatic void push_beat(logic user, logic last, int index, logic [127:0] data);
    beat_t beat;
    beat.gap = 0;
    beat.user = user;
    beat.last = last;
    beat.index = index[8:0];
    beat.data = data;
    ingest.push_back(beat);
  endfunction

  function automatic void push_gap();
    beat_t beat;
    beat = '0;
    beat.gap = 1;
    ingest.push_back(beat);
  endfunction

  function automatic void push_record_header(logic [47:0] timestamp);
    logic [127:0] word;
    word = header(1, PIXEL);
    word[111:64] = timestamp;
    push_beat(1, 0, 0, word);
  endfunction

  function automatic void push_record_beats(int first, int last, logic [47:0] timestamp);
    for (int beat = first; beat <= last; beat++)
      push_beat(0, beat == 128, beat, record_beat(beat, int'(timestamp[15:0])));
  endfunction

  function automatic void push_record(logic [47:0] timestamp);
    push_record_header(timestamp);
    push_record_beats(1, 128, timestamp);
  endfunction

  function automatic void push_basis(int row, logic [383:0] bits);
    logic [127:0] word;
    word = header(2, 0);
    word[40:32] = row[8:0];
    push_beat(1, 0, 0, word);
    push_beat(0, 0, 1, bits[127:0]);
    push_beat(0, 0, 2, bits[255:128]);
    push_beat(0, 1, 3, bits[383:256]);
  endfunction

  function automatic void push_map(logic [127:0] entry);
    push_beat(1, 0, 0, header(3, PIXEL));
    push_beat(0, 1, 1, entry);
  endfunction

  function automatic void push_control(bit run);
    logic [127:0] word;
    word = header(4, 0);
    word[35:32] = SHIFT[3:0];
    word[36] = run;
    push_beat(1, 1, 0, word);
  endfunction

  function automatic string handshakes();
    return $sformatf("s_axis_tready %b m_axis_tvalid %b bist_active %b bist_rvalid %b", sample_ready, sample_valid,
                     sample_active, sample_rvalid);
  endfunction

  function automatic string describe(event_t item);
    return $sformatf("pixel %0d timestamp %h malformed %0d discarded %0d", item.beat0[15:0], item.beat0[63:16],
                     item.beat3[55:48], item.beat3[63:56]);
  endfunction

  // reset edges and port closure
  function automatic void check_reset();
    int first;
    if (rst_n === 1'b0 && !in_reset) begin
      in_reset = 1;
      reset_count++;
      reset_start = now;
      reset_strict = reset_count > 1;
      reset_bist_low = 1;
      closure_reported = 0;
      if (reset_strict)
        note($sformatf("reset, edge n = %0d", now));
      if (event_beat != 0)
        note($sformatf("event cut by the reset after %0d beats", event_beat));
      event_beat = 0;
      events.delete();
      held_offer = 0;
      pin_open = 0;
      idle_edges = 0;
      for (int i = reads.size() - 1; i >= 0; i--) begin
        if (int'(reads[i].due) > now)
          reads.delete(i);
      end
    end else if (rst_n === 1'b1 && in_reset) begin
      in_reset = 0;
      reset_release = now;
    end
    if (bist_en !== 1'b0)
      reset_bist_low = 0;
    if (reset_start < 0)
      return;

    // The power-up reset starts from unknown state, so it is held to the rule only from its minimum length on.
    first = reset_start + (reset_strict ? 1 : RESET_EDGES);
    if (now < first)
      return;
    if (in_reset || now <= reset_release + 3) begin
      if ({sample_ready, sample_valid, sample_active, sample_rvalid} !== 4'b0000 && !closure_reported) begin
        closure_reported = 1;
        fail($sformatf("port open at edge n+%0d of a reset (n = %0d): %s", now - reset_start, reset_start,
                       handshakes()));
      end
    end else if (now == reset_release + 4 && reset_bist_low && sample_ready !== 1'b1)
      fail($sformatf("s_axis_tready %b at edge m+4 (m = %0d)", sample_ready, reset_release));
  endfunction

  // ingest transfers and the BIST entry rules
  // pin_open follows the packet in progress at the pins: a header without tlast opens it, and tlast, the cut
  // at the 16th idle edge or a header under the hold closes it.
  function automatic void check_ingest();
    beat_t head;
    bit hold_edge;
    if (bist_en === 1'b1) begin
      if (bist_since < 0)
        bist_since = now;
    end else
      bist_since = -1;
    hold_edge = bist_since >= 0 && now >= bist_since + 2;
    if (s_axis_tvalid && sample_ready === 1'b1) begin
      head = ingest.pop_front();
      beats_in++;
      idle_edges = 0;
      if (head.last)
        last_tlast = now;
      if (hold_edge && head.user && pin_open && cut_edge < 0) begin
        // the one header that may transfer under the hold: it closes the packet in progress and opens none
        cut_edge = now;
        cut_header_edge = now;
        pin_open = 0;
        note($sformatf("header cuts the packet in progress at edge %0d (bist_en high since edge %0d)", now,
                       bist_since));
      end else begin
        if (bist_since >= 0 && now >= bist_since + 3 && head.user)
          fail($sformatf("header transfers at edge %0d, bist_en high since edge %0d", now, bist_since));
        else if (bist_since >= 0 && now >= bist_since + 3 && hold_all && !late_reported) begin
          late_reported = 1;
          fail($sformatf("beat %0d transfers at edge %0d, bist_en high since edge %0d", head.index, now, bist_since));
        end else if (bist_since >= 0 && cut_edge >= 0 && !late_reported) begin
          late_reported = 1;
          fail($sformatf("beat %0d transfers at edge %0d, after the cut at edge %0d", head.index, now, cut_edge));
        end
        if (head.last)
          pin_open = 0;
        else if (head.user)
          pin_open = 1;
      end
    end else begin
      if (!s_axis_tvalid && ingest.size() > 0 && ingest[0].gap && sample_ready === 1'b1) begin
        void'(ingest.pop_front());
        gap_edge = now;
        note($sformatf("gap in the packet at edge %0d, s_axis_tready high", now));
      end
      if (hold_edge && pin_open && sample_ready === 1'b1 && !s_axis_tvalid)
        idle_edges++;
      else
        idle_edges = 0;
    end
    if (!watch_cut || bist_since < 0)
      return;
    if (cut_edge < 0) begin
      if (idle_edges == IDLE_CUT) begin
        cut_edge = now;
        pin_open = 0;
        note($sformatf("open packet cut at edge %0d, the %0dth idle edge (bist_en high since edge %0d)", now,
                       IDLE_CUT, bist_since));
      end
    end else if (now > cut_edge && sample_ready !== 1'b0 && !ready_after_cut) begin
      ready_after_cut = 1;
      fail($sformatf("s_axis_tready %b at edge %0d, after the packet in progress was cut at edge %0d", sample_ready,
                     now, cut_edge));
    end
  endfunction

  // BIST requests, returns and mode
  function automatic void check_bist();
    read_t entry;
    int index;
    if (bist_req === 1'b1 && bist_en === 1'b1 && sample_active === 1'b1 && !in_reset && !bist_write) begin
      entry.due = now + BIST_LATENCY;
      entry.target = bist_target;
      entry.address = bist_addr;
      entry.data = request_expect;
      reads.push_back(entry);
      bist_reads++;
    end
    index = -1;
    foreach (reads[i]) begin
      if (int'(reads[i].due) == now)
        index = i;
    end
    if (sample_rvalid === 1'b1) begin
      if (index < 0)
        fail($sformatf("bist_rvalid high at edge %0d with no read due", now));
      else if (sample_rdata !== reads[index].data)
        fail($sformatf("BIST read of target %0d address %0d: expected %h, got %h", reads[index].target,
                       reads[index].address, reads[index].data, sample_rdata));
    end else if (index >= 0)
      fail($sformatf("bist_rvalid %b at edge %0d, the 8th cycle after the read of target %0d address %0d",
                     sample_rvalid, now, reads[index].target, reads[index].address));
    if (index >= 0)
      reads.delete(index);
    if (reset_count > 0 && !in_reset && !previous_bist_en && sample_active === 1'b1)
      fail($sformatf("bist_active high at edge %0d, after bist_en was sampled low", now));
    if (sample_active === 1'b1 && sample_ready === 1'b1)
      fail($sformatf("s_axis_tready and bist_active both high at edge %0d", now));
  endfunction

  // event beats
  function automatic void check_events();
    event_t item;
    if (held_offer && !previous_rst_low
        && (sample_valid !== 1'b1 || {sample_user, sample_last, sample_data} !== held_beat))
      fail("m_axis beat withdrawn or changed while stalled");
    held_offer = sample_valid === 1'b1 && m_axis_tready !== 1'b1;
    held_beat = {sample_user, sample_last, sample_data};
    if (sample_valid !== 1'b1 || m_axis_tready !== 1'b1 || in_reset)
      return;
    if (sample_user !== (event_beat == 0) || sample_last !== (event_beat == 3))
      fail($sformatf("event beat %0d: m_axis_tuser %b m_axis_tlast %b", event_beat, sample_user, sample_last));
    event_beats[event_beat] = sample_data;
    event_beat++;
    if (event_beat < 4)
      return;
    event_beat = 0;
    item.beat0 = event_beats[0];
    item.beat1 = event_beats[1];
    item.beat2 = event_beats[2];
    item.beat3 = event_beats[3];
    events.push_back(item);
    note($sformatf("event %0d, %s", events.size() - 1, describe(item)));
  endfunction

  // checks of one edge
  function automatic void check_edge();
    check_reset();
    if (reset_count > 0 && now >= reset_start + RESET_EDGES
        && $isunknown({sample_ready, sample_valid, sample_active, sample_rvalid}))
      fail($sformatf("unknown handshake output: %s", handshakes()));
    check_ingest();
    check_bist();
    check_events();
    previous_rst_low = rst_n !== 1'b1;
    previous_bist_en = bist_en === 1'b1;
    if (now >= CYCLE_LIMIT)
      abort("watchdog: cycle limit");
  endfunction

  // builder beat for the coming edge
  function automatic void present();
    if (ingest.size() > 0 && !ingest[0].gap) begin
      s_axis_tvalid = 1;
      s_axis_tuser = ingest[0].user;
      s_axis_tlast = ingest[0].last;
      s_axis_tdata = ingest[0].data;
    end else begin
      s_axis_tvalid = 0;
      s_axis_tuser = 0;
      s_axis_tlast = 0;
    end
  endfunction

  // one clock cycle, from falling edge to falling edge
  // After the verdict a thread may still reach here before the simulator stops, so it waits for good.
  task automatic cycle();
    if (finished)
      wait (0);
    present();
    @(negedge clk);
    now++;
    sample_ready = s_axis_tready;
    sample_valid = m_axis_tvalid;
    sample_user = m_axis_tuser;
    sample_last = m_axis_tlast;
    sample_data = m_axis_tdata;
    sample_active = bist_active;
    sample_rvalid = bist_rvalid;
    sample_rdata = bist_rdata;
  endtask

  // The checks of an edge read only the inputs and the outputs sampled at the falling edge before it.
  always @(posedge clk)
    if (!finished)
      check_edge();

  task automatic idle(int cycles);
    repeat (cycles) cycle();
  endtask

  // waits with a bound
  task automatic drain_ingest(string what, int limit);
    int start;
    start = now;
    while (ingest.size() > 0) begin
      if (now - start > limit)
        abort($sformatf("%s not accepted within %0d cycles, %0d beats left", what, limit, ingest.size()));
      cycle();
    end
  endtask

  task automatic wait_active(int since, string what);
    while (sample_active !== 1'b1) begin
      if (now - since > ENTRY_BOUND)
        abort($sformatf("bist_active did not rise within %0d cycles of edge %0d (%s)", ENTRY_BOUND, since, what));
      cycle();
    end
    note($sformatf("bist_active high at edge %0d, %0d cycles after edge %0d", now, now - since, since));
  endtask

  task automatic wait_beat(int index);
    int start;
    start = now;
    while (!(ingest.size() > 0 && !ingest[0].gap && !ingest[0].user && ingest[0].index == index)) begin
      if (now - start > CONFIG_BOUND)
        abort($sformatf("record beat %0d not offered within %0d cycles", index, CONFIG_BOUND));
      cycle();
    end
  endtask

  task automatic expect_event(int index, logic [47:0] timestamp, int malformed, int discarded);
    int start;
    event_t item;
    start = now;
    while (events.size() <= index) begin
      if (now - start > EVENT_BOUND)
        abort($sformatf("no event %0d (timestamp %h) within %0d cycles, %0d events since the reset", index,
                        timestamp, EVENT_BOUND, events.size()));
      cycle();
    end
    item = events[index];
    if (item.beat0[15:0] !== 16'(PIXEL) || item.beat0[63:16] !== timestamp)
      fail($sformatf("event %0d: expected pixel %0d timestamp %h, got %s", index, PIXEL, timestamp, describe(item)));
    if (item.beat3[55:48] !== 8'(malformed) || item.beat3[63:56] !== 8'(discarded))
      fail($sformatf("event %0d: expected %0d malformed and %0d discarded, got %s", index, malformed, discarded,
                     describe(item)));
  endtask

  task automatic quiet_tail(int count);
    idle(40);
    if (events.size() != count)
      fail($sformatf("%0d events since the reset, expected %0d", events.size(), count));
    if (reads.size() != 0)
      fail($sformatf("%0d BIST reads never returned", reads.size()));
  endtask

  // resets
  task automatic power_up();
    idle(RESET_EDGES + 2);
    rst_n = 1;
    idle(4);
  endtask

  task automatic reset_block();
    rst_n = 0;
    idle(RESET_EDGES);
    rst_n = 1;
    idle(4);
  endtask

  // configure from scratch
  task automatic configure();
    for (int row = 0; row < 128; row++)
      push_basis(row, basis_row(row));
    push_map(OLD_ENTRY);
    push_control(1);
    drain_ingest("configuration", CONFIG_BOUND);
    idle(16);
    note($sformatf("128 basis rows of set 0, map entry of pixel %0d and run flag loaded", PIXEL));
  endtask

  // BIST access
  task automatic bist_read(int target, int address, logic [63:0] expect_data);
    if (sample_active !== 1'b1)
      fail($sformatf("BIST read of target %0d asked while bist_active is low", target));
    bist_req = 1;
    bist_write = 0;
    bist_target = target[3:0];
    bist_addr = address[8:0];
    request_expect = expect_data;
    cycle();
    bist_req = 0;
  endtask

  task automatic wait_reads();
    int start;
    start = now;
    while (reads.size() > 0 && now - start <= 2 * BIST_LATENCY)
      cycle();
  endtask

  task automatic check_map_entry(logic [127:0] entry);
    bist_read(14, PIXEL, entry[63:0]);
    bist_read(15, PIXEL, entry[127:64]);
    wait_reads();
    note($sformatf("map entry of pixel %0d read through BIST", PIXEL));
  endtask

  task automatic check_basis_row(int row);
    logic [383:0] bits;
    bits = basis_row(row);
    for (int j = 0; j < 6; j++)
      bist_read(8 + j, row, bits[64 * j +: 64]);
    wait_reads();
    note($sformatf("basis row %0d read through BIST", row));
  endtask

  // open packets
  typedef enum int {CUT_RECORD, CUT_BASIS, CUT_MAP_HEADER, CUT_MAP_BEAT, CUT_UNKNOWN} cut_t;

  task automatic push_open_packet(cut_t kind, int unknown_type, int beats);
    logic [383:0] bits;
    logic [47:0] timestamp;
    case (kind)
      CUT_RECORD: begin
        timestamp = next_timestamp();
        push_record_header(timestamp);
        push_record_beats(1, 40, timestamp);
      end
      CUT_BASIS: begin
        bits = ~basis_row(CUT_ROW);
        push_beat(1, 0, 0, header(2, 0) | (128'(CUT_ROW) << 32));
        push_beat(0, 0, 1, bits[127:0]);
      end
      CUT_MAP_HEADER: push_beat(1, 0, 0, header(3, PIXEL));
      CUT_MAP_BEAT: begin
        push_beat(1, 0, 0, header(3, PIXEL));
        push_beat(0, 0, 1, CUT_ENTRY);
      end
      default: begin
        push_beat(1, 0, 0, header(unknown_type, PIXEL));
        for (int beat = 1; beat <= beats; beat++)
          push_beat(0, 0, beat, record_beat(beat, unknown_type));
      end
    endcase
  endtask

  // leave BIST, let the held beats in and send a good record
  task automatic leave_and_check(int count, int malformed);
    logic [47:0] timestamp;
    bist_en = 0;
    watch_cut = 0;
    hold_all = 0;
    cut_edge = -1;
    drain_ingest("held beats after BIST exit", HELD_BOUND);
    note("held beats accepted after BIST exit");
    timestamp = next_timestamp();
    push_control(1);
    push_record(timestamp);
    drain_ingest("record after BIST exit", CONFIG_BOUND);
    expect_event(count, timestamp, malformed, 0);
    quiet_tail(count + 1);
  endtask

  // leave a packet open, then enter BIST
  task automatic open_packet_round(cut_t kind, int unknown_type, int beats);
    int entry_edge;
    configure();
    push_open_packet(kind, unknown_type, beats);
    drain_ingest("open packet", CONFIG_BOUND);
    case (kind)
      CUT_RECORD: note("record left open after beat 40, record builder quiet");
      CUT_BASIS: note($sformatf("basis row write of row %0d left open after beat 1, record builder quiet", CUT_ROW));
      CUT_MAP_HEADER: note("map write left open after its header, record builder quiet");
      CUT_MAP_BEAT: note("map write left open after beat 1 without tlast, record builder quiet");
      default: note($sformatf("packet of unknown type %0d left open after %0d beats, record builder quiet",
                              unknown_type, beats));
    endcase
    idle(8);

    // enter BIST with nothing offered
    bist_en = 1;
    entry_edge = now;
    hold_all = 1;
    watch_cut = 1;
    cut_edge = -1;
    ready_after_cut = 0;
    late_reported = 0;
    while (sample_active !== 1'b1) begin
      if (now - entry_edge > ENTRY_BOUND)
        abort($sformatf("bist_active did not rise within %0d cycles of bist_en at edge %0d, with a packet open",
                        ENTRY_BOUND, entry_edge));
      cycle();
    end
    note($sformatf("bist_active high at edge %0d, %0d cycles after bist_en", now, now - entry_edge));
    if (cut_edge < 0)
      fail($sformatf("open packet not cut by edge %0d, bist_en high since edge %0d", now, entry_edge));

    // offer a map write that must wait, and read the old contents
    push_map(NEW_ENTRY);
    idle(HOLD_CYCLES);
    check_map_entry(OLD_ENTRY);
    if (kind == CUT_BASIS)
      check_basis_row(CUT_ROW);
    idle(16);
    leave_and_check(0, 1);
  endtask

  // runs
  task automatic run_open(cut_t kind);
    power_up();
    open_packet_round(kind, 1, 0);
  endtask

  task automatic run_unknown();
    int round;
    round = 0;
    power_up();
    for (int t = 0; t < 2; t++) begin
      for (int beats = 0; beats < 3; beats++) begin
        if (round > 0)
          reset_block();
        open_packet_round(CUT_UNKNOWN, t == 0 ? 0 : 7, beats);
        round++;
      end
    end
  endtask

  task automatic run_record_continues();
    logic [47:0] timestamp;
    int entry_edge;
    power_up();
    configure();
    timestamp = next_timestamp();
    push_record(timestamp);
    push_map(NEW_ENTRY);
    wait_beat(40);
    bist_en = 1;
    entry_edge = now;
    note("bist_en raised with beat 40");

    // let the record complete with bist_en high
    while (ingest.size() > 2) begin
      if (now - entry_edge > ENTRY_BOUND)
        abort($sformatf("record not completed within %0d cycles of bist_en, %0d beats left", ENTRY_BOUND,
                        ingest.size() - 2));
      cycle();
    end
    note($sformatf("record completed at edge %0d, %0d stall cycles", last_tlast, last_tlast - entry_edge - 88));
    if (last_tlast != entry_edge + 88)
      fail($sformatf("record stalled for %0d cycles after beat 40", last_tlast - entry_edge - 88));

    // wait for its event, then for bist_active
    while (sample_active !== 1'b1) begin
      if (now - last_tlast > EVENT_BOUND)
        abort($sformatf("bist_active did not rise within %0d cycles of the record's last beat", EVENT_BOUND));
      cycle();
    end
    note($sformatf("bist_active high at edge %0d", now));
    if (events.size() != 1)
      fail($sformatf("%0d events when bist_active rose at edge %0d, expected the record's", events.size(), now));
    expect_event(0, timestamp, 0, 0);
    check_map_entry(OLD_ENTRY);
    idle(16);
    leave_and_check(1, 0);
  endtask

  task automatic run_record_gap();
    logic [47:0] timestamp;
    int entry_edge;
    power_up();
    configure();
    timestamp = next_timestamp();
    push_record_header(timestamp);
    push_record_beats(1, 59, timestamp);
    repeat (IDLE_CUT) push_gap();
    push_record_beats(60, 128, timestamp);
    wait_beat(40);
    bist_en = 1;
    entry_edge = now;
    watch_cut = 1;
    cut_edge = -1;
    ready_after_cut = 0;
    late_reported = 0;
    gap_edge = -1;
    note("bist_en raised with beat 40");

    // cut the record at the 16th idle edge of the gap
    while (!(ingest.size() > 0 && ingest[0].gap)) begin
      if (now - entry_edge > ENTRY_BOUND)
        abort("gap after beat 59 never offered");
      cycle();
    end
    while (ingest.size() > 0 && ingest[0].gap) begin
      if (now - entry_edge > ENTRY_BOUND)
        abort($sformatf("gap after beat 59 never met s_axis_tready high %0d times", IDLE_CUT));
      cycle();
    end
    if (cut_edge != gap_edge)
      fail($sformatf("cut seen at edge %0d, the gap's %0dth idle edge was edge %0d", cut_edge, IDLE_CUT, gap_edge));
    wait_active(gap_edge, "record cut by a gap");
    if (events.size() != 0)
      fail($sformatf("%0d events from the cut record", events.size()));
    check_map_entry(OLD_ENTRY);
    idle(16);

    // leave BIST and discard the rest of the record
    leave_and_check(0, 1);
  endtask

  // A record in progress at BIST entry whose builder pauses between beats, for 1 and for 15 cycles, from edge
  // n + 2 on: the pauses are no end of the packet, so the record is taken whole and gives its event first.
  task automatic run_record_pause();
    logic [47:0] timestamp;
    int entry_edge;
    power_up();
    configure();
    timestamp = next_timestamp();
    push_record_header(timestamp);
    push_record_beats(1, 41, timestamp);
    push_gap();
    push_record_beats(42, 60, timestamp);
    repeat (IDLE_CUT - 1) push_gap();
    push_record_beats(61, 100, timestamp);
    push_gap();
    push_record_beats(101, 128, timestamp);
    push_map(NEW_ENTRY);
    wait_beat(40);
    bist_en = 1;
    entry_edge = now;
    watch_cut = 1;
    cut_edge = -1;
    ready_after_cut = 0;
    late_reported = 0;
    note("bist_en raised with beat 40; pauses of 1, 15 and 1 cycles follow beats 41, 60 and 100");

    // let the record complete with bist_en high
    while (ingest.size() > 2) begin
      if (now - entry_edge > ENTRY_BOUND)
        abort($sformatf("record with pauses not completed within %0d cycles of bist_en, %0d beats left",
                        ENTRY_BOUND, ingest.size() - 2));
      cycle();
    end
    note($sformatf("record completed at edge %0d", last_tlast));
    if (last_tlast != entry_edge + 88 + IDLE_CUT + 1)
      fail($sformatf("record's last beat at edge %0d, expected edge %0d with the pauses alone", last_tlast,
                     entry_edge + 88 + IDLE_CUT + 1));
    if (cut_edge >= 0)
      fail($sformatf("record with pauses cut at edge %0d", cut_edge));

    // wait for its event, then for bist_active
    while (sample_active !== 1'b1) begin
      if (now - last_tlast > EVENT_BOUND)
        abort($sformatf("bist_active did not rise within %0d cycles of the record's last beat", EVENT_BOUND));
      cycle();
    end
    note($sformatf("bist_active high at edge %0d", now));
    if (events.size() != 1)
      fail($sformatf("%0d events when bist_active rose at edge %0d, expected the record's", events.size(), now));
    expect_event(0, timestamp, 0, 0);
    check_map_entry(OLD_ENTRY);
    idle(16);
    leave_and_check(1, 0);
  endtask

  // The builder cuts the packet in progress short with the next packet's header after bist_en rises. That
  // header may transfer where a beat is due, but it closes the packet and opens none: s_axis_tready is low
  // after it, and the interface drops and counts both (Interface, section BIST).
  typedef enum int {NEXT_MAP, NEXT_RECORD} next_t;

  task automatic push_next_packet(next_t kind);
    if (kind == NEXT_MAP)
      push_map(NEW_ENTRY);
    else
      push_record(next_timestamp());
  endtask

  task automatic check_cut_by_header(int entry_edge, int expected_edge);
    while (sample_active !== 1'b1) begin
      if (now - entry_edge > CONFIG_BOUND)
        abort($sformatf("bist_active did not rise within %0d cycles of bist_en at edge %0d", CONFIG_BOUND,
                        entry_edge));
      cycle();
    end
    note($sformatf("bist_active high at edge %0d, %0d cycles after bist_en", now, now - entry_edge));
    if (cut_header_edge < 0)
      fail("no header cut the packet in progress");
    else if (expected_edge >= 0 && cut_header_edge != expected_edge)
      fail($sformatf("cutting header transferred at edge %0d, expected edge %0d", cut_header_edge, expected_edge));
    idle(HOLD_CYCLES);
    check_map_entry(OLD_ENTRY);
    idle(16);
  endtask

  // leave BIST, then enter it again to read the map entry, which the dropped packets must not have written
  task automatic leave_and_recheck(int count, int malformed);
    leave_and_check(count, malformed);
    bist_en = 1;
    wait_active(now, "idle block after the cut");
    check_map_entry(OLD_ENTRY);
    bist_en = 0;
    idle(8);
  endtask

  task automatic run_record_cut(next_t kind, int entry_beat);
    logic [47:0] timestamp;
    int entry_edge;
    power_up();
    configure();
    timestamp = next_timestamp();
    push_record_header(timestamp);
    push_record_beats(1, 40, timestamp);
    push_next_packet(kind);
    wait_beat(entry_beat);
    bist_en = 1;
    entry_edge = now;
    watch_cut = 1;
    cut_edge = -1;
    cut_header_edge = -1;
    ready_after_cut = 0;
    late_reported = 0;
    note($sformatf("bist_en raised with beat %0d; the record builder cuts the record after beat 40 with a %s",
                   entry_beat, kind == NEXT_MAP ? "map write" : "record"));
    // Beat 40 transfers 40 - entry_beat edges after bist_en is first sampled high, and the header just after.
    check_cut_by_header(entry_edge, entry_edge + 1 + 40 - entry_beat);
    if (events.size() != 0)
      fail($sformatf("%0d events from the cut record or the packet after it", events.size()));
    leave_and_recheck(0, 2);
  endtask

  // A map write header waits at the input behind a record when bist_en rises, and once taken is cut short
  // by the next record's header.
  task automatic run_map_cut();
    logic [47:0] first;
    int entry_edge;
    power_up();
    configure();
    first = next_timestamp();
    push_record(first);
    push_beat(1, 0, 0, header(3, PIXEL));
    push_record(next_timestamp());
    // wait until only the second record is left at the builder, so that the map write header has transferred
    while (ingest.size() > 129) begin
      if (now > CYCLE_LIMIT / 2)
        abort("map write header never taken");
      cycle();
    end
    bist_en = 1;
    entry_edge = now;
    watch_cut = 1;
    cut_edge = -1;
    cut_header_edge = -1;
    ready_after_cut = 0;
    late_reported = 0;
    note("bist_en raised with a map write header held at the input; the next record's header cuts it");
    check_cut_by_header(entry_edge, -1);
    if (events.size() != 1)
      fail($sformatf("%0d events when bist_active rose, expected the first record's", events.size()));
    expect_event(0, first, 0, 0);
    leave_and_recheck(1, 2);
  endtask

  // A record header waits in the input slice for a free ring slot when the builder goes quiet, so the cut
  // takes effect only once the header is taken, after the first event leaves.
  task automatic run_cut_waiting();
    int accepted;
    int start;
    int entry_edge;
    int malformed;
    logic [47:0] timestamp;
    power_up();
    configure();

    // count the records taken whole while m_axis_tready is low
    m_axis_tready = 0;
    accepted = 0;
    forever begin
      push_record(next_timestamp());
      start = now;
      while (ingest.size() > 0 && now - start < HELD_BOUND)
        cycle();
      if (ingest.size() > 0)
        break;
      accepted++;
    end
    note($sformatf("%0d records taken whole with m_axis_tready low, the next one stalled", accepted));
    ingest.delete();
    m_axis_tready = 1;
    reset_block();
    configure();

    // fill the ring again, then leave a lone record header in the input slice
    m_axis_tready = 0;
    for (int count = 0; count < accepted; count++)
      push_record(next_timestamp());
    drain_ingest("records with m_axis_tready low", CONFIG_BOUND);
    idle(HELD_BOUND);
    push_record_header(next_timestamp());
    drain_ingest("lone record header", HELD_BOUND);
    note("record header taken with the ring full, record builder quiet");
    idle(8);

    // enter BIST, then let the events leave
    bist_en = 1;
    entry_edge = now;
    hold_all = 1;
    watch_cut = 1;
    cut_edge = -1;
    ready_after_cut = 0;
    late_reported = 0;
    idle(40);
    if (cut_edge < 0)
      fail($sformatf("open record header not cut by edge %0d, bist_en high since edge %0d", now, entry_edge));
    if (sample_active === 1'b1)
      fail("bist_active high while the ring still holds records");
    m_axis_tready = 1;
    start = now;
    while (sample_active !== 1'b1) begin
      if (now - start > accepted * HELD_BOUND * 2 + EVENT_BOUND)
        abort($sformatf("bist_active did not rise within %0d cycles of m_axis_tready, %0d of %0d events out",
                        now - start, events.size(), accepted));
      cycle();
    end
    note($sformatf("bist_active high at edge %0d, %0d events out", now, events.size()));
    if (events.size() != accepted)
      fail($sformatf("%0d events when bist_active rose, expected %0d", events.size(), accepted));
    check_map_entry(OLD_ENTRY);
    idle(16);

    // leave BIST and send a good record; the cut header is counted once over these events
    bist_en = 0;
    watch_cut = 0;
    hold_all = 0;
    cut_edge = -1;
    timestamp = next_timestamp();
    push_control(1);
    push_record(timestamp);
    drain_ingest("record after BIST exit", CONFIG_BOUND);
    start = now;
    while (events.size() <= accepted) begin
      if (now - start > EVENT_BOUND)
        abort($sformatf("no event for the record after BIST exit within %0d cycles", EVENT_BOUND));
      cycle();
    end
    if (events[accepted].beat0[63:16] !== timestamp || events[accepted].beat3[63:56] !== 8'd0)
      fail($sformatf("event %0d: expected timestamp %h and 0 discarded, got %s", accepted, timestamp,
                     describe(events[accepted])));
    malformed = 0;
    foreach (events[i])
      malformed += int'(events[i].beat3[55:48]);
    if (malformed != 1)
      fail($sformatf("%0d malformed packets counted over %0d events, expected the cut header once", malformed,
                     events.size()));
    quiet_tail(accepted + 1);
  endtask

  // resets in mid-traffic
  task automatic finish_after_reset();
    logic [47:0] timestamp;
    drain_ingest("remaining beats after the reset", HELD_BOUND);
    timestamp = next_timestamp();
    push_control(1);
    push_record(timestamp);
    drain_ingest("record after the reset", CONFIG_BOUND);
    expect_event(0, timestamp, 0, 0);
    quiet_tail(1);
  endtask

  task automatic run_reset_event();
    int start;
    int offered;
    power_up();
    configure();
    m_axis_tready = 0;
    start = now;
    offered = 0;
    while (!(offered >= 20 && ingest.size() > 0 && !ingest[0].user)) begin
      if (ingest.size() == 0)
        push_record(next_timestamp());
      if (now - start > CONFIG_BOUND)
        abort("no event beat offered while m_axis_tready is low");
      cycle();
      offered = sample_valid === 1'b1 ? offered + 1 : 0;
    end
    note($sformatf("event beat offered for %0d cycles with m_axis_tready low, builder at beat %0d", offered,
                   ingest[0].index));

    // Raise m_axis_tready after edge n, so that a beat still offered would transfer.
    rst_n = 0;
    cycle();
    m_axis_tready = 1;
    idle(RESET_EDGES - 1);
    rst_n = 1;
    idle(4);
    finish_after_reset();
  endtask

  task automatic run_reset_bist_read();
    logic [383:0] bits;
    logic [47:0] timestamp;
    power_up();
    configure();
    timestamp = next_timestamp();
    push_record(timestamp);
    drain_ingest("record", CONFIG_BOUND);
    expect_event(0, timestamp, 0, 0);
    bist_en = 1;
    wait_active(now, "idle block");
    check_map_entry(OLD_ENTRY);

    // Eight reads back to back, so that the first returns at edge n and the other seven must not.
    bits = basis_row(0);
    for (int j = 0; j < 6; j++)
      bist_read(8 + j, 0, bits[64 * j +: 64]);
    bist_read(14, PIXEL, OLD_ENTRY[63:0]);
    bist_read(15, PIXEL, OLD_ENTRY[127:64]);
    rst_n = 0;
    bist_req = 1;
    bist_target = 14;
    bist_addr = 9'(PIXEL);
    cycle();
    bist_en = 0;
    idle(2);
    bist_req = 0;
    idle(RESET_EDGES - 3);
    rst_n = 1;
    idle(4);
    idle(16);
    finish_after_reset();
  endtask

  task automatic run_reset_bist_mode();
    int release_edge;
    power_up();
    configure();
    bist_en = 1;
    wait_active(now, "idle block");
    check_map_entry(OLD_ENTRY);

    // Hold bist_en high through the reset, so that entry starts again after it and holds a new header.
    rst_n = 0;
    idle(RESET_EDGES);
    rst_n = 1;
    release_edge = now;
    push_map(NEW_ENTRY);
    idle(4);
    wait_active(release_edge, "bist_en held through a reset");
    idle(HOLD_CYCLES);
    check_map_entry(OLD_ENTRY);
    check_basis_row(CUT_ROW);
    bist_en = 0;
    idle(4);
    finish_after_reset();
  endtask

  task automatic run_reset_header();
    int start;
    logic [47:0] second;
    power_up();
    configure();
    push_record(next_timestamp());
    second = next_timestamp();
    push_record(second);
    start = now;
    while (!(ingest.size() > 0 && ingest[0].user && ingest[0].data[111:64] == second && sample_ready === 1'b1)) begin
      if (now - start > CONFIG_BOUND)
        abort("second header never offered with s_axis_tready high");
      cycle();
    end
    note("header offered with s_axis_tready high");
    reset_block();
    finish_after_reset();
  endtask

  // set-up and run
  initial begin
    errors = 0;
    first_error = 0;
    finished = 0;
    serial = 0;
    now = 1;
    rst_n = 0;
    s_axis_tdata = '0;
    s_axis_tuser = 0;
    s_axis_tlast = 0;
    s_axis_tvalid = 0;
    m_axis_tready = 1;
    bist_en = 0;
    bist_req = 0;
    bist_target = 0;
    bist_addr = 0;
    bist_write = 0;
    bist_wdata = '0;
    bist_wmask = '0;
    scan_en = 0;
    scan_in = '0;
    request_expect = '0;
    event_beat = 0;
    in_reset = 0;
    reset_count = 0;
    reset_start = -1;
    reset_release = -1;
    reset_strict = 0;
    reset_bist_low = 1;
    closure_reported = 0;
    previous_rst_low = 1;
    beats_in = 0;
    last_tlast = -1;
    gap_edge = -1;
    hold_all = 0;
    watch_cut = 0;
    pin_open = 0;
    idle_edges = 0;
    cut_edge = -1;
    cut_header_edge = -1;
    ready_after_cut = 0;
    late_reported = 0;
    bist_since = -1;
    previous_bist_en = 0;
    bist_reads = 0;
    held_offer = 0;
    held_beat = '0;
    sample_ready = 1'bx;
    sample_valid = 1'bx;
    sample_user = 1'bx;
    sample_last = 1'bx;
    sample_data = 'x;
    sample_active = 1'bx;
    sample_rvalid = 1'bx;
    sample_rdata = 'x;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "cut_record";
    $display("ppu_quiet_tb: test %s, %0d lanes, period %0.3f ns", test_name, `PPU_LANES, PERIOD_NS);

    case (test_name)
      "cut_record": run_open(CUT_RECORD);
      "cut_basis": run_open(CUT_BASIS);
      "cut_map_header": run_open(CUT_MAP_HEADER);
      "cut_map_beat": run_open(CUT_MAP_BEAT);
      "cut_unknown": run_unknown();
      "record_continues": run_record_continues();
      "record_gap": run_record_gap();
      "record_pause": run_record_pause();
      "cut_by_map": run_record_cut(NEXT_MAP, 20);
      "cut_by_record": run_record_cut(NEXT_RECORD, 39);
      "map_cut": run_map_cut();
      "cut_waiting": run_cut_waiting();
      "reset_event": run_reset_event();
      "reset_bist_read": run_reset_bist_read();
      "reset_bist_mode": run_reset_bist_mode();
      "reset_header": run_reset_header();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // clock
  initial
    forever #(PERIOD_NS / 2.0) clk = ~clk;

endmodule
