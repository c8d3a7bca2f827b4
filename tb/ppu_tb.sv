// Purlin-PPU testbench

// The design description names the design's top module and its lane count
`ifndef PPU_TOP
`define PPU_TOP ppu
`endif
`ifndef PPU_LANES
`define PPU_LANES 8
`endif

module ppu_tb;
  import ppu_tb_pkg::*;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 8192;
  localparam int BIST_DEPTH = 4096;
  localparam int CYCLE_LIMIT = 400000;
  localparam int QUIET_LIMIT = 20000;
  localparam int TAIL_CYCLES = 400;
  localparam int ERROR_LIMIT = 12;

  // stimulus commands
  localparam int CMD_DRAIN = 1;
  localparam int CMD_IDLE = 2;
  localparam int CMD_BARRIER = 3;
  localparam int CMD_RESET = 4;
  localparam int CMD_WAIT_RESET = 5;
  localparam int CMD_BIST = 6;
  localparam int CMD_WAIT_BIST = 7;
  localparam int CMD_READY = 8;
  localparam int CMD_GAPS = 9;
  localparam int CMD_MEASURE = 10;
  localparam int CMD_REPEAT = 11;
  localparam int CMD_COUNTED = 12;

  localparam int RESET_NOW = 0;
  localparam int RESET_HELD = 1;
  localparam int RESET_ON_EVENT = 2;
  localparam int RESET_IDLE = 3;
  localparam int RESET_AFTER_TLAST = 4;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;

  // BIST agent operations
  localparam int OP_REQ = 1;
  localparam int OP_IDLE = 2;
  localparam int OP_ENTER = 3;
  localparam int OP_EXIT = 4;
  localparam int OP_SLOT_READ = 5;
  localparam int OP_SLOT_CHECK = 6;
  localparam int OP_RESET = 7;
  localparam int OP_STRAY = 8;
  localparam int OP_EXIT_REQ = 9;

  localparam int FLAG_ALT = 1;
  localparam int FLAG_NOCHECK = 2;
  localparam int FLAG_SAME = 4;
  localparam int FLAG_WAITING = 8;

  localparam int BIST_LATENCY = 8;
  localparam int COUNT_SETTLE = 8;
  localparam int RING_DRAIN_CYCLES = 1200;
  localparam int LATENCY_LIMIT_8 = 160;
  localparam int LATENCY_LIMIT_4 = 288;
  localparam real RATE_FLOOR_4 = 500000.0;

  // ports
  logic clk;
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

  // case files
  logic [131:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [67:0] expected [0:EXPECT_DEPTH-1];
  logic [383:0] bist_ops [0:BIST_DEPTH-1];
  int stimulus_count;
  int expected_events;
  int bist_count;

  // run settings
  string test_name;
  bit trace_on;
  int seed;
  int lanes;
  real period_ns;
  Random random;
  StreamRule ingest_rule;
  StreamRule event_rule;

  // time
  int edge_count;
  int now;

  // result
  int errors;
  int first_error_cycle;
  bit finished;

  // reset control
  bit reset_requested;
  int reset_request_length;
  int reset_request_keep;
  int reset_request_resume;
  bit reset_busy;
  int reset_start;
  int reset_release;
  int reset_keep;
  int reset_resume;
  bit reset_bist_quiet;
  int first_reset_start;
  bit checks_on;
  bit control_checks_on;

  // ingest driver
  typedef enum int {D_RUN, D_IDLE, D_DRAIN, D_WAIT_RESET, D_RESET_AFTER, D_RESET_IDLE, D_WAIT_BIST, D_DONE} driver_state_t;
  driver_state_t driver_state;
  int stimulus_index;
  int repeat_start;
  int repeat_end;
  int repeat_left;
  bit presented;
  int idle_left;
  int drain_target;
  int drain_idle;
  int gap_percent;
  int barrier_armed;
  int barrier_events;
  int barrier_beats;
  bit reset_with_beat;
  int reset_with_beat_length;
  int reset_with_beat_keep;
  int reset_with_beat_resume;
  bit held_armed;
  int held_need;
  int held_stall;
  int held_length;
  int held_keep;
  int held_resume;
  bit trigger_armed;
  int trigger_event;
  int trigger_beat;
  int trigger_length;
  int trigger_keep;
  int trigger_resume;
  bit in_packet;
  bit in_record;
  int last_tlast;
  int after_cycles;
  int after_length;
  int after_keep;
  int after_resume;
  int ingest_beats;
  int last_transfer;

  // consumer
  int ready_mode;
  int ready_percent;
  int ready_low_left;
  int ready_after_mode;
  int ready_always_run;

  // event monitor
  int event_next;
  int event_beat;
  int event_beats;
  int latency_seen;
  int offer_edge;

  // counted packets not yet seen in an event, by the edge of their last beat
  int malformed_ends [$];
  int discarded_ends [$];
  int malformed_extra;
  int discarded_extra;

  // measurement windows: records back to back, then records apart
  bit measure_on;
  bit measure_apart;
  int measure_first_event;
  int measure_records;
  int apart_records;
  int measure_first_tlast;
  int measure_last_tlast;
  int tlast_edge [0:EXPECT_DEPTH-1];
  bit tlast_apart [0:EXPECT_DEPTH-1];
  int measure_window_event;
  int latency_max;
  int latency_count;

  // BIST agent
  typedef enum int {A_IDLE, A_RUN, A_WAIT_ACTIVE, A_IDLE_COUNT, A_WAIT_EXIT, A_RESET_WAIT, A_SLOT_WAIT} agent_state_t;
  agent_state_t agent_state;
  bit bist_session;
  int op_index;
  int agent_idle_left;
  int enter_events;
  bit active_seen;
  int bist_en_low_run;
  int bist_en_high_run;
  int slot_mismatch [0:3];
  int slot_reads [0:3];
  int bist_reads;
  int bist_writes;
  bit waiting_request;
  logic [383:0] waiting_op;
  bit last_alt_taken;

  typedef struct {
    int due;
    logic [63:0] expect_data;
    logic [63:0] alt_data;
    bit has_alt;
    bit same_as_previous;
    bit no_check;
    bit optional;
    int slot;
    int target;
    int address;
  } read_t;
  read_t pending [$];

  // sampled outputs of the current cycle
  logic sample_s_ready;
  logic sample_m_valid;
  logic sample_m_user;
  logic sample_m_last;
  logic [63:0] sample_m_data;
  logic sample_bist_active;
  logic sample_bist_rvalid;
  logic [63:0] sample_bist_rdata;
  bit previous_rst_low;

  // reporting
  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error_cycle = now;
    if (errors <= ERROR_LIMIT)
      $display("ppu_tb: ERROR cycle %0d: %s", now, message);
  endfunction

  function automatic string describe(int beat, logic [63:0] data);
    case (beat)
      0: return $sformatf("pixel %0d timestamp %h", data[15:0], data[63:16]);
      1: return $sformatf("a0 %0d a1 %0d", $signed(data[31:0]), $signed(data[63:32]));
      2: return $sformatf("a2 %0d a3 %0d", $signed(data[31:0]), $signed(data[63:32]));
      default: return $sformatf("E %0d coef_sat %b energy_sat %b set %0d zero %h b %0d malformed %0d discarded %0d",
                                $signed(data[23:0]), data[24], data[25], data[27:26], data[31:28],
                                $signed(data[47:32]), data[55:48], data[63:56]);
    endcase
  endfunction

  // reset sequencing
  function automatic void request_reset(int length, int keep, int resume);
    if (reset_busy || reset_requested) begin
      fail("test sequence asks for a reset while one is in progress");
      return;
    end
    reset_requested = 1;
    reset_request_length = length;
    reset_request_keep = keep;
    reset_request_resume = resume;
  endfunction

  function automatic void start_reset();
    reset_requested = 0;
    reset_busy = 1;
    reset_start = now;
    reset_release = now + reset_request_length;
    reset_keep = reset_request_keep;
    reset_resume = reset_request_resume;
    reset_bist_quiet = 1;
    rst_n = 0;
    // rst_n is low from time zero, so the first reset is sampled at edge 1.
    if (first_reset_start < 0) begin
      first_reset_start = 1;
      reset_start = 1;
      reset_release = 1 + reset_request_length;
    end else
      $display("ppu_tb: cycle %0d: reset for %0d cycles", now, reset_request_length);
    if (reset_keep >= 0 && event_next < reset_keep)
      fail($sformatf("events before the reset are missing: %0d received, %0d expected", event_next, reset_keep));

    // A reset empties the ring and ends BIST mode; reads due after edge n+1 never return.
    ready_always_run = RING_DRAIN_CYCLES + 1;
    in_record = 0;
    in_packet = 0;
    bist_en = 0;
    active_seen = 0;
    foreach (pending[i]) begin
      if (pending[i].due == reset_start + 1)
        pending[i].optional = 1;
    end
    for (int i = pending.size() - 1; i >= 0; i--) begin
      if (pending[i].due >= reset_start + 2)
        pending.delete(i);
    end
  endfunction

  task automatic reset_step();
    if (reset_requested && !reset_busy)
      start_reset();
    if (!reset_busy)
      return;
    if (now == reset_release)
      rst_n = 1;
    if (bist_en)
      reset_bist_quiet = 0;

    // output side after edge n+1
    if (now == reset_start + 2) begin
      if (event_beat != 0)
        $display("ppu_tb: cycle %0d: event %0d cut by reset after %0d beats", now, event_next, event_beat);
      event_beat = 0;
      latency_seen = -1;
      barrier_armed = -1;
      barrier_events = -1;
      malformed_ends.delete();
      discarded_ends.delete();
      malformed_extra = 0;
      discarded_extra = 0;
      if (reset_resume >= 0) begin
        if (event_next > reset_resume)
          fail($sformatf("more events than the reset allows: %0d", event_next));
        event_next = reset_resume;
      end
    end

    // first beat accepted at edge m+4
    if (now == reset_release + 4) begin
      if (reset_bist_quiet && sample_s_ready !== 1'b1)
        fail($sformatf("s_axis_tready is not high in cycle m+4 (m = %0d)", reset_release));
      reset_busy = 0;
    end
  endtask

  // No port accepts a transfer while the logic behind it is in reset, so the ingest
  // stream and the BIST port are closed in cycle n+1, the first reset one included
  task automatic check_reset_edge();
    if (reset_busy && now == reset_start + 1 && (sample_s_ready !== 1'b0 || sample_bist_active !== 1'b0))
      fail($sformatf("port open in cycle n+1 of a reset (n = %0d): s_axis_tready %b bist_active %b",
                     reset_start, sample_s_ready, sample_bist_active));
  endtask

  // handshake and unknown checks on every cycle
  task automatic check_outputs();
    if (first_reset_start >= 0 && now >= first_reset_start + 2)
      checks_on = 1;
    if (first_reset_start >= 0 && now >= first_reset_start + 4)
      control_checks_on = 1;
    if (!checks_on)
      return;
    if ($isunknown({sample_s_ready, sample_m_valid, sample_bist_active, sample_bist_rvalid}))
      fail($sformatf("unknown handshake output: s_axis_tready %b m_axis_tvalid %b bist_active %b bist_rvalid %b",
                     sample_s_ready, sample_m_valid, sample_bist_active, sample_bist_rvalid));
    if (control_checks_on && $isunknown({sample_m_user, sample_m_last}))
      fail($sformatf("unknown m_axis_tuser %b or m_axis_tlast %b", sample_m_user, sample_m_last));
    if (reset_busy && now >= reset_start + 2 && now <= reset_release + 3) begin
      if (sample_s_ready !== 1'b0 || sample_m_valid !== 1'b0 || sample_bist_active !== 1'b0 || sample_bist_rvalid !== 1'b0)
        fail($sformatf("handshake high in reset (n = %0d, m = %0d): s_axis_tready %b m_axis_tvalid %b bist_active %b bist_rvalid %b",
                       reset_start, reset_release, sample_s_ready, sample_m_valid, sample_bist_active, sample_bist_rvalid));
    end
    if (sample_bist_active === 1'b1 && sample_s_ready === 1'b1)
      fail("s_axis_tready is high while bist_active is high");
  endtask

  // BIST read returns
  task automatic check_bist_return();
    int index;
    if (!checks_on)
      return;
    index = -1;
    foreach (pending[i]) begin
      if (pending[i].due == now)
        index = i;
    end
    if (index < 0) begin
      if (sample_bist_rvalid === 1'b1)
        fail("bist_rvalid high with no read due in this cycle");
      return;
    end
    if (sample_bist_rvalid !== 1'b1) begin
      if (!pending[index].optional)
        fail($sformatf("bist_rvalid low in the 8th cycle after a read of target %0d address %0d",
                       pending[index].target, pending[index].address));
    end else if (pending[index].slot >= 0) begin
      slot_reads[pending[index].slot]++;
      if (sample_bist_rdata !== pending[index].expect_data)
        slot_mismatch[pending[index].slot]++;
    end else if (pending[index].same_as_previous) begin
      // The word must come from the same write, or lack of one, as the word read before it.
      if (sample_bist_rdata !== (last_alt_taken ? pending[index].alt_data : pending[index].expect_data))
        fail($sformatf("BIST read of target %0d address %0d: expected %h to match the previous word, got %h",
                       pending[index].target, pending[index].address,
                       last_alt_taken ? pending[index].alt_data : pending[index].expect_data, sample_bist_rdata));
    end else if (!pending[index].no_check) begin
      if (sample_bist_rdata !== pending[index].expect_data
          && !(pending[index].has_alt && sample_bist_rdata === pending[index].alt_data))
        fail($sformatf("BIST read of target %0d address %0d: expected %h%s, got %h", pending[index].target,
                       pending[index].address, pending[index].expect_data,
                       pending[index].has_alt ? $sformatf(" or %h", pending[index].alt_data) : "",
                       sample_bist_rdata));
      if (pending[index].has_alt) begin
        last_alt_taken = sample_bist_rdata === pending[index].alt_data && sample_bist_rdata !== pending[index].expect_data;
        $display("ppu_tb: cycle %0d: target %0d address %0d reads the %s word", now, pending[index].target,
                 pending[index].address, last_alt_taken ? "second" : "first");
      end
    end
    pending.delete(index);
  endtask

  // ingest driver
  task automatic run_command(logic [127:0] word);
    int op;
    int arg0;
    int arg1;
    int arg2;
    int arg3;
    op = int'(word[7:0]);
    arg0 = int'(word[39:8]);
    arg1 = int'(word[71:40]);
    arg2 = int'(word[103:72]);
    arg3 = int'(word[127:104]);
    case (op)
      CMD_DRAIN: begin
        drain_target = arg0;
        drain_idle = arg1;
        driver_state = D_DRAIN;
      end
      CMD_IDLE: begin
        idle_left = arg0;
        driver_state = D_IDLE;
      end
      CMD_BARRIER: barrier_armed = arg0;
      CMD_COUNTED: begin
        if (arg0 == 0)
          malformed_ends.push_back(last_transfer);
        else
          discarded_ends.push_back(last_transfer);
      end
      CMD_RESET: begin
        case (arg1)
          RESET_NOW: begin
            reset_with_beat = 1;
            reset_with_beat_length = arg0;
            reset_with_beat_keep = arg2 & 16'hFFFF;
            reset_with_beat_resume = arg2 >> 16;
          end
          RESET_HELD: begin
            held_armed = 1;
            held_need = arg3;
            held_stall = 0;
            held_length = arg0;
            held_keep = arg2 & 16'hFFFF;
            held_resume = arg2 >> 16;
          end
          RESET_ON_EVENT: begin
            trigger_armed = 1;
            trigger_event = arg3 & 32'hFFFFF;
            trigger_beat = arg3 >> 20;
            trigger_length = arg0;
            trigger_keep = arg2 & 16'hFFFF;
            trigger_resume = arg2 >> 16;
          end
          RESET_AFTER_TLAST: begin
            after_cycles = arg3;
            after_length = arg0;
            after_keep = arg2 & 16'hFFFF;
            after_resume = arg2 >> 16;
            driver_state = D_RESET_AFTER;
          end
          default: begin
            request_reset(arg0, arg2 & 16'hFFFF, arg2 >> 16);
            driver_state = D_RESET_IDLE;
          end
        endcase
      end
      CMD_WAIT_RESET: driver_state = D_WAIT_RESET;
      CMD_BIST: begin
        if (bist_session)
          fail("test sequence starts a BIST session inside another");
        bist_session = 1;
        agent_state = A_RUN;
        enter_events = arg0;
      end
      CMD_WAIT_BIST: driver_state = D_WAIT_BIST;
      CMD_READY: begin
        if (arg0 == READY_LOW) begin
          ready_after_mode = ready_mode;
          ready_low_left = arg2;
        end
        ready_mode = arg0;
        if (arg0 != READY_LOW)
          ready_percent = arg1;
      end
      CMD_GAPS: gap_percent = arg0;
      CMD_REPEAT: begin
        repeat_start = stimulus_index;
        repeat_end = stimulus_index + arg1;
        repeat_left = arg0 - 1;
      end
      CMD_MEASURE: begin
        measure_on = (arg0 == 1);
        measure_apart = (arg0 == 2);
        if (arg0 != 0)
          measure_window_event = arg1;
        if (arg0 == 1)
          measure_first_event = arg1;
      end
      default: fail($sformatf("unknown stimulus command %0d", op));
    endcase
  endtask

  task automatic driver_step();
    logic [131:0] word;
    bit waiting;
    if (presented) begin
      if (held_armed) begin
        if (sample_s_ready !== 1'b1)
          held_stall++;
        if (held_stall >= held_need) begin
          request_reset(held_length, held_keep, held_resume);
          held_armed = 0;
        end
      end
      return;
    end
    s_axis_tvalid = 0;
    waiting = 0;
    while (!waiting) begin
      case (driver_state)
        D_IDLE: begin
          if (idle_left > 0) begin
            idle_left--;
            waiting = 1;
          end else
            driver_state = D_RUN;
        end
        D_DRAIN: begin
          if (event_next >= drain_target && event_beat == 0) begin
            idle_left = drain_idle;
            driver_state = D_IDLE;
          end else
            waiting = 1;
        end
        D_WAIT_RESET: begin
          if (!reset_busy && !reset_requested && !trigger_armed)
            driver_state = D_RUN;
          else
            waiting = 1;
        end
        D_RESET_AFTER: begin
          if (now >= last_tlast + after_cycles) begin
            request_reset(after_length, after_keep, after_resume);
            driver_state = D_RESET_IDLE;
          end else
            waiting = 1;
        end
        D_RESET_IDLE: begin
          if (!reset_requested && (!reset_busy || now > reset_release))
            driver_state = D_RUN;
          else
            waiting = 1;
        end
        D_WAIT_BIST: begin
          if (!bist_session)
            driver_state = D_RUN;
          else
            waiting = 1;
        end
        D_RUN: begin
          if (repeat_left > 0 && stimulus_index == repeat_end) begin
            stimulus_index = repeat_start;
            repeat_left--;
          end
          if (stimulus_index > stimulus_count) begin
            driver_state = D_DONE;
            waiting = 1;
          end else begin
            word = stimulus[stimulus_index];
            if (word[130]) begin
              stimulus_index++;
              run_command(word[127:0]);
            end else if (gap_percent > 0 && random.percent(gap_percent)) begin
              waiting = 1;
            end else begin
              stimulus_index++;
              presented = 1;
              s_axis_tvalid = 1;
              s_axis_tuser = word[129];
              s_axis_tlast = word[128];
              s_axis_tdata = word[127:0];
              if (reset_with_beat) begin
                reset_with_beat = 0;
                request_reset(reset_with_beat_length, reset_with_beat_keep, reset_with_beat_resume);
              end
              waiting = 1;
            end
          end
        end
        default: waiting = 1;
      endcase
    end
  endtask

  // consumer
  task automatic ready_step();
    case (ready_mode)
      READY_RANDOM: m_axis_tready = random.percent(ready_percent);
      READY_LOW: begin
        m_axis_tready = 0;
        if (ready_low_left > 0)
          ready_low_left--;
        else
          ready_mode = ready_after_mode;
      end
      default: m_axis_tready = 1;
    endcase
    if (ready_mode == READY_ALWAYS)
      ready_always_run++;
    else
      ready_always_run = 0;
  endtask

  // BIST agent
  task automatic issue(logic [383:0] op, bit stray);
    read_t entry;
    bist_req = 1;
    bist_write = op[343];
    bist_target = op[339:336];
    bist_addr = op[328:320];
    bist_wdata = op[319:256];
    bist_wmask = op[255:192];
    if (stray) begin
      if (sample_bist_active !== 1'b0)
        fail("test sequence makes a stray BIST request while bist_active is high");
      bist_req = sample_bist_active === 1'b0;
      return;
    end
    if (sample_bist_active !== 1'b1)
      fail($sformatf("bist_active fell during the BIST session (target %0d address %0d)", bist_target, bist_addr));
    if (bist_write) begin
      bist_writes++;
      return;
    end
    bist_reads++;
    entry.due = now + BIST_LATENCY;
    entry.expect_data = op[191:128];
    entry.alt_data = op[127:64];
    entry.has_alt = op[0];
    entry.no_check = op[1];
    entry.same_as_previous = op[2];
    entry.optional = 0;
    entry.slot = (int'(op[383:376]) == OP_SLOT_READ) ? int'(op[375:344]) : -1;
    entry.target = int'(op[339:336]);
    entry.address = int'(op[328:320]);
    pending.push_back(entry);
  endtask

  task automatic agent_step();
    logic [383:0] op;
    int code;
    bit done;
    bist_req = 0;
    bist_write = 0;
    if (!bist_session)
      return;

    // Requests while bist_active is low must be ignored
    if (agent_state == A_WAIT_ACTIVE && waiting_request && sample_bist_active !== 1'b1)
      issue(waiting_op, 1);
    done = 0;
    while (!done) begin
      case (agent_state)
        A_WAIT_ACTIVE: begin
          if (sample_bist_active === 1'b1) begin
            $display("ppu_tb: cycle %0d: bist_active high", now);
            if (event_next < enter_events || event_beat != 0)
              fail($sformatf("bist_active rose before every event left: %0d of %0d", event_next, enter_events));
            if (in_packet)
              fail("bist_active rose before the packet in progress was accepted whole");
            active_seen = 1;
            agent_state = A_RUN;
          end else
            done = 1;
        end
        A_IDLE_COUNT: begin
          if (agent_idle_left > 0) begin
            agent_idle_left--;
            done = 1;
          end else
            agent_state = A_RUN;
        end
        A_WAIT_EXIT: begin
          if (sample_bist_active !== 1'b1 && pending.size() == 0) begin
            $display("ppu_tb: cycle %0d: BIST session over, %0d reads and %0d writes", now, bist_reads, bist_writes);
            bist_session = 0;
            agent_state = A_IDLE;
          end
          done = 1;
        end
        A_RESET_WAIT: begin
          if (!reset_requested && now > reset_release)
            agent_state = A_RUN;
          else
            done = 1;
        end
        A_SLOT_WAIT: begin
          if (pending.size() == 0) begin
            int matched;
            matched = -1;
            for (int slot = 0; slot < 4; slot++) begin
              if (slot_reads[slot] > 0 && slot_mismatch[slot] == 0)
                matched = slot;
            end
            if (matched < 0)
              fail("no ring slot holds the last record");
            else
              $display("ppu_tb: cycle %0d: ring slot %0d holds the last record", now, matched);
            agent_state = A_RUN;
          end else
            done = 1;
        end
        A_RUN: begin
          if (op_index > bist_count) begin
            fail("BIST operations ran out inside a session");
            bist_session = 0;
            done = 1;
          end else begin
            op = bist_ops[op_index];
            code = int'(op[383:376]);
            op_index++;
            case (code)
              OP_REQ, OP_SLOT_READ: begin
                issue(op, 0);
                done = 1;
              end
              OP_STRAY: begin
                issue(op, 1);
                done = 1;
              end
              OP_IDLE: begin
                agent_idle_left = int'(op[375:344]) - 1;
                agent_state = A_IDLE_COUNT;
                done = 1;
              end
              OP_ENTER: begin
                bist_en = 1;
                enter_events = int'(op[375:344]);
                waiting_request = op[3];
                waiting_op = op;
                if (waiting_request)
                  issue(op, 1);
                agent_state = A_WAIT_ACTIVE;
                done = 1;
              end
              OP_EXIT, OP_EXIT_REQ: begin
                bist_en = 0;
                active_seen = 0;
                agent_state = A_WAIT_EXIT;
                done = 1;

                // A request in the cycle that drops bist_en meets bist_en low at its edge and is ignored.
                if (code == OP_EXIT_REQ) begin
                  bist_req = 1;
                  bist_write = op[343];
                  bist_target = op[339:336];
                  bist_addr = op[328:320];
                  bist_wdata = op[319:256];
                  bist_wmask = op[255:192];
                end
              end
              OP_SLOT_CHECK: agent_state = A_SLOT_WAIT;
              OP_RESET: begin
                request_reset(int'(op[375:344]), -1, -1);
                active_seen = 0;
                agent_state = A_RESET_WAIT;
                done = 1;
              end
              default: begin
                fail($sformatf("unknown BIST operation %0d", code));
                done = 1;
              end
            endcase
          end
        end
        default: done = 1;
      endcase
    end
  endtask

  // mode rules of bist_active
  task automatic check_bist_mode();
    if (bist_en)
      bist_en_high_run++;
    else
      bist_en_high_run = 0;
    if (!bist_en)
      bist_en_low_run++;
    else
      bist_en_low_run = 0;
    if (!checks_on || reset_busy)
      return;
    if (bist_en_low_run >= 2 && sample_bist_active !== 1'b0)
      fail("bist_active high after the edge that sampled bist_en low");
    if (active_seen && bist_en && sample_bist_active !== 1'b1)
      fail("bist_active fell while bist_en is high");
  endtask

  // configuration drain: one more beat at most, then s_axis_tready low
  task automatic check_drain();
    if (barrier_events < 0)
      return;
    if (event_next >= barrier_events) begin
      barrier_events = -1;
      return;
    end
    if (barrier_beats >= 1 && sample_s_ready === 1'b1)
      fail($sformatf("s_axis_tready high while a configuration packet waits for %0d events (%0d left), %0d beat after its header",
                     barrier_events, barrier_events - event_next, barrier_beats));
  endtask

  // counts of one kind in an event against the packets that ended before it
  function automatic void check_count(string kind, int received, ref int ends [$], ref int extra);
    int required;
    int optional;
    int low;
    int high;
    int taken;
    required = 0;
    optional = 0;
    foreach (ends[i]) begin
      if (ends[i] <= offer_edge - COUNT_SETTLE)
        required++;
      else if (ends[i] < now)
        optional++;
    end
    low = (required > 255) ? 255 : required;
    high = (required + optional + extra > 255) ? 255 : required + optional + extra;
    if (received < low || received > high)
      fail($sformatf("event %0d counts %0d %s packets, expected %0d to %0d", event_next, received, kind, low, high));

    // A saturated count hides which packets it took, so the late ones may show again in the next event.
    if (received == 255) begin
      for (int i = 0; i < required + optional; i++)
        void'(ends.pop_front());
      extra += optional;
      return;
    end
    taken = received - extra;
    if (taken < required)
      taken = required;
    if (taken > required + optional)
      taken = required + optional;
    for (int i = 0; i < taken; i++)
      void'(ends.pop_front());
    extra = 0;
  endfunction

  // transfers at the coming edge
  task automatic ingest_transfer();
    if (!(presented && sample_s_ready === 1'b1))
      return;
    presented = 0;
    ingest_beats++;
    last_transfer = now;
    if (held_armed)
      fail("a beat that must be held by the block was accepted");
    if (barrier_events >= 0)
      barrier_beats++;
    if (s_axis_tuser && barrier_armed >= 0) begin
      barrier_events = barrier_armed;
      barrier_beats = 0;
      barrier_armed = -1;
    end
    if (s_axis_tuser && bist_en_high_run >= 4)
      fail("packet header accepted after bist_en was raised");
    // A record that cuts a packet short may wait a cycle, so the rule starts with the next one.
    if (s_axis_tuser)
      in_record = (s_axis_tdata[3:0] == 4'd1) && !in_packet;
    in_packet = !s_axis_tlast;
    if (s_axis_tlast)
      last_tlast = now;
    if (s_axis_tlast)
      in_record = 0;
    if (s_axis_tlast && measure_on) begin
      if (measure_records == 0)
        measure_first_tlast = now;
      measure_last_tlast = now;
      if (measure_window_event < EXPECT_DEPTH)
        tlast_edge[measure_window_event] = now;
      measure_window_event++;
      measure_records++;
    end
    if (s_axis_tlast && measure_apart) begin
      if (measure_window_event < EXPECT_DEPTH) begin
        tlast_edge[measure_window_event] = now;
        tlast_apart[measure_window_event] = 1;
      end
      measure_window_event++;
      apart_records++;
    end
  endtask

  task automatic event_transfer();
    logic [65:0] got;
    logic [67:0] want;
    if (!checks_on || sample_m_valid !== 1'b1)
      return;

    // Latency from tlast to the first offer of beat 0. Back-to-back records queue at four lanes, so
    // only the records sent apart count there.
    if (event_beat == 0 && latency_seen != event_next) begin
      latency_seen = event_next;
      offer_edge = now - 1;
      if (tlast_edge[event_next] >= 0 && (lanes == 8 || tlast_apart[event_next])) begin
        int latency;
        latency = (now - 1) - tlast_edge[event_next];
        latency_count++;
        if (latency > latency_max)
          latency_max = latency;
      end
    end
    if (m_axis_tready !== 1'b1)
      return;
    event_beats++;
    got = {sample_m_user, sample_m_last, sample_m_data};
    if (event_next >= expected_events) begin
      fail($sformatf("unexpected event beat %0d: tuser %b tlast %b %h", event_beat, sample_m_user, sample_m_last,
                     sample_m_data));
    end else begin
      want = expected[1 + 4 * event_next + event_beat];
      if (sample_m_user !== (event_beat == 0) || sample_m_last !== (event_beat == 3))
        fail($sformatf("event %0d beat %0d: tuser %b tlast %b, expected %b %b", event_next, event_beat,
                       sample_m_user, sample_m_last, event_beat == 0, event_beat == 3));
      else if (event_beat == 3 ? got[47:0] !== want[47:0] : got !== want[65:0])
        fail($sformatf("event %0d beat %0d: expected %h (%s), got %h (%s)", event_next, event_beat, want[63:0],
                       describe(event_beat, want[63:0]), sample_m_data, describe(event_beat, sample_m_data)));

      // The counts may fall into either of two events, so they are checked against the window rule.
      if (event_beat == 3) begin
        check_count("malformed", int'(sample_m_data[55:48]), malformed_ends, malformed_extra);
        check_count("discarded", int'(sample_m_data[63:56]), discarded_ends, discarded_extra);
      end
    end
    if (trigger_armed && event_next == trigger_event && event_beat == trigger_beat) begin
      trigger_armed = 0;
      request_reset(trigger_length, trigger_keep, trigger_resume);
    end
    event_beat++;
    if (event_beat == 4) begin
      event_beat = 0;
      event_next++;
      if (event_next % 10 == 0)
        $display("ppu_tb: cycle %0d: %0d of %0d events", now, event_next, expected_events);
    end
  endtask

  task automatic check_protocol();
    string fault;
    fault = ingest_rule.step(s_axis_tvalid, sample_s_ready, {s_axis_tuser, s_axis_tlast, s_axis_tdata}, 0);
    if (fault != "")
      fail(fault);
    if (!checks_on)
      return;
    fault = event_rule.step(sample_m_valid, m_axis_tready, {64'b0, sample_m_user, sample_m_last, sample_m_data},
                            previous_rst_low);
    if (fault != "")
      fail(fault);
  endtask

  // sustained rate rules at eight lanes
  task automatic check_sustained();
    if (lanes != 8 || !presented || sample_s_ready === 1'b1)
      return;
    if (measure_on && measure_records > 0)
      fail("ingest stalled during the sustained workload");

    // Inside a record, with the consumer ready long enough to empty the ring, nothing may stall ingest.
    else if (in_record && !s_axis_tuser && ready_always_run > RING_DRAIN_CYCLES && bist_en_low_run > 2
             && !bist_session && !reset_busy && !reset_requested && checks_on)
      fail("ingest stalled inside a record while the consumer is ready");
  endtask

  // figures and verdict
  task automatic finish_run();
    real rate;
    int limit;
    finished = 1;
    if (measure_records > 1) begin
      rate = (measure_records - 1) / ((measure_last_tlast - measure_first_tlast) * period_ns * 1.0e-9);
      limit = (lanes == 4) ? LATENCY_LIMIT_4 : LATENCY_LIMIT_8;
      $display("ppu_tb: %0d records in %0d cycles, latency measured on %0d events (%0d sent apart)",
               measure_records, measure_last_tlast - measure_first_tlast, latency_count, apart_records);
      $display("FIGURE records_per_s %0d", longint'(rate));
      $display("FIGURE latency_cycles %0d", latency_max);
      if (latency_count != (lanes == 8 ? measure_records : 0) + apart_records)
        fail($sformatf("latency measured on %0d of %0d records", latency_count,
                       (lanes == 8 ? measure_records : 0) + apart_records));
      if (latency_max > limit)
        fail($sformatf("latency %0d cycles exceeds %0d", latency_max, limit));
      if (lanes == 4 && rate < RATE_FLOOR_4)
        fail($sformatf("%0d records per second at four lanes, below %0d", longint'(rate), longint'(RATE_FLOOR_4)));
    end
    $display("FIGURE cycles %0d", now);
    $display("ppu_tb: %s: %0d events, %0d ingest beats, %0d BIST reads, %0d cycles", test_name, event_next,
             ingest_beats, bist_reads, now);
    if (errors > 0) begin
      $display("ppu_tb: %0d errors, the first in cycle %0d", errors, first_error_cycle);
      $display("BENCH FAIL");
    end else
      $display("BENCH PASS");
    $finish(0);
  endtask

  int quiet_cycles;
  int last_activity;
  int tail_start;

  task automatic check_end();
    if (ingest_beats + event_beats + bist_reads + bist_writes != last_activity) begin
      last_activity = ingest_beats + event_beats + bist_reads + bist_writes;
      quiet_cycles = 0;
    end else
      quiet_cycles++;
    if (errors > 0 && now > first_error_cycle + 64)
      finish_run();
    else if (errors >= ERROR_LIMIT)
      finish_run();
    else if (now > CYCLE_LIMIT) begin
      fail("watchdog: cycle limit");
      finish_run();
    end else if (quiet_cycles > QUIET_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles (driver state %s, %0d of %0d events)", QUIET_LIMIT,
                     driver_state.name(), event_next, expected_events));
      finish_run();
    end else if (driver_state == D_DONE && !bist_session && !reset_busy && event_next >= expected_events
                 && event_beat == 0) begin
      if (tail_start < 0)
        tail_start = now;
      else if (now >= tail_start + TAIL_CYCLES)
        finish_run();
    end
  endtask

  // one cycle of the bench, at the falling edge
  // Skip the X to 0 step of clk at time zero, which four-state simulators see as a falling edge.
  always @(negedge clk) begin
    if (!finished && edge_count > 0) begin
      now = edge_count + 1;
      sample_s_ready = s_axis_tready;
      sample_m_valid = m_axis_tvalid;
      sample_m_user = m_axis_tuser;
      sample_m_last = m_axis_tlast;
      sample_m_data = m_axis_tdata;
      sample_bist_active = bist_active;
      sample_bist_rvalid = bist_rvalid;
      sample_bist_rdata = bist_rdata;
      if (trace_on)
        $display("TRACE %0d %b %b %b %b %h %b %b %h %b", now, sample_s_ready, sample_m_valid, sample_m_user,
                 sample_m_last, sample_m_data, sample_bist_active, sample_bist_rvalid, sample_bist_rdata, scan_out);

      check_outputs();
      check_bist_return();
      driver_step();
      ready_step();
      agent_step();
      previous_rst_low = !rst_n;
      reset_step();
      check_reset_edge();
      check_bist_mode();
      check_sustained();
      check_protocol();
      check_drain();
      ingest_transfer();
      event_transfer();
      check_end();
    end
  end

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // set-up
  initial begin
    string stem;
    real half_period;

    errors = 0;
    first_error_cycle = 0;
    finished = 0;
    edge_count = 0;
    now = 0;
    rst_n = 0;
    clk = 0;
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
    reset_requested = 0;
    reset_busy = 0;
    reset_start = 0;
    reset_release = 0;
    reset_keep = -1;
    reset_resume = -1;
    reset_bist_quiet = 1;
    first_reset_start = -1;
    checks_on = 0;
    control_checks_on = 0;
    driver_state = D_RUN;
    stimulus_index = 1;
    repeat_start = 0;
    repeat_end = 0;
    repeat_left = 0;
    presented = 0;
    idle_left = 0;
    drain_target = 0;
    drain_idle = 0;
    gap_percent = 0;
    barrier_armed = -1;
    barrier_events = -1;
    barrier_beats = 0;
    last_transfer = 0;
    offer_edge = 0;
    malformed_extra = 0;
    discarded_extra = 0;
    waiting_request = 0;
    waiting_op = '0;
    last_alt_taken = 0;
    reset_with_beat = 0;
    held_armed = 0;
    held_stall = 0;
    trigger_armed = 0;
    in_packet = 0;
    in_record = 0;
    last_tlast = 0;
    after_cycles = 0;
    ingest_beats = 0;
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    ready_low_left = 0;
    ready_after_mode = READY_ALWAYS;
    ready_always_run = RING_DRAIN_CYCLES + 1;
    event_next = 0;
    event_beat = 0;
    event_beats = 0;
    latency_seen = -1;
    measure_on = 0;
    measure_apart = 0;
    measure_first_event = EXPECT_DEPTH;
    measure_window_event = EXPECT_DEPTH;
    measure_records = 0;
    apart_records = 0;
    measure_first_tlast = 0;
    measure_last_tlast = 0;
    latency_max = 0;
    latency_count = 0;
    foreach (tlast_edge[i]) begin
      tlast_edge[i] = -1;
      tlast_apart[i] = 0;
    end
    agent_state = A_IDLE;
    bist_session = 0;
    op_index = 1;
    agent_idle_left = 0;
    enter_events = 0;
    active_seen = 0;
    bist_en_low_run = 0;
    bist_en_high_run = 0;
    for (int slot = 0; slot < 4; slot++) begin
      slot_mismatch[slot] = 0;
      slot_reads[slot] = 0;
    end
    bist_reads = 0;
    bist_writes = 0;
    previous_rst_low = 1;
    quiet_cycles = 0;
    last_activity = 0;
    tail_start = -1;

    // plusargs
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    lanes = `PPU_LANES;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.692;
    trace_on = $test$plusargs("trace");
    random = new(seed);
    ingest_rule = new("s_axis");
    event_rule = new("m_axis");

    // case files
    stem = {"tests/cases/", test_name};
    $readmemh({stem, ".in.hex"}, stimulus);
    $readmemh({stem, ".out.hex"}, expected);
    $readmemh({stem, ".bist.hex"}, bist_ops);
    stimulus_count = int'(stimulus[0]);
    expected_events = int'(expected[0]) / 4;
    bist_count = int'(bist_ops[0]);
    $display("ppu_tb: test %s, seed %0d, %0d lanes, period %0.3f ns: %0d stimulus words, %0d events, %0d BIST operations",
             test_name, seed, lanes, period_ns, stimulus_count, expected_events, bist_count);
    if (stimulus_count <= 0 || stimulus_count >= STIMULUS_DEPTH || expected_events >= EXPECT_DEPTH / 4
        || bist_count < 0 || bist_count >= BIST_DEPTH) begin
      $display("ppu_tb: ERROR: case files of %s are missing or too large", test_name);
      $display("BENCH FAIL");
      $finish;
    end

    // first reset, then the clock
    request_reset(6, -1, -1);
    half_period = period_ns / 2.0;
    forever begin
      #(half_period);
      clk = ~clk;
    end
  end

endmodule
