`timescale 1ns/1ps

module mrl_tb;

  localparam longint LATENCY = 25;
  localparam int READY_RISE_LIMIT = 16;
  localparam int CASE_DEPTH = 16384;
  localparam int MAX_ACCESSES = 8192;
  localparam int MAX_ERRORS = 20;
  localparam int ACK_TIMEOUT_CYCLES = 2000;
  localparam int FEED_DEPTH = 8;
  // The core's synchronous reset acts at the third clk edge after rst_n falls.
  localparam int RESULT_STOP_EDGES = 4;
  localparam real REG_PERIOD_NS = 3.98;
  localparam real REG_START_NS = 0.37;
  // Register-port inputs change just after the edge, because Verilator runs
  // nonblocking assignments in tasks as blocking ones.
  localparam real DRIVE_NS = 0.05;
  localparam real CHECK_NS = 0.05;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_LOOKUP = 4'd2;
  localparam logic [3:0] OP_LIVE_WRITE = 4'd3;
  localparam logic [3:0] OP_LOOKUP2 = 4'd4;
  localparam logic [3:0] OP_REFRESH = 4'd5;
  localparam logic [3:0] OP_MARK = 4'd6;
  localparam logic [3:0] OP_BESIDE = 4'd7;
  localparam logic [3:0] OP_RESET_WRITE = 4'd8;

  localparam logic [4:0] CODE_TOP = 5'd31;
  localparam logic [4:0] CODE_RESULT = 5'd24;
  localparam int RULES_PER_SLICE = 512;     // the size that the cases are written for
  // Cycles from a write's issue to the core's done are 22 plus the slice's column.
  localparam int DONE_EDGES = 22;
  localparam int SHORT_RESET_FIRST = 8;
  localparam int SHORT_RESET_LAST = 20;
  localparam int DONE_OFFSET_FIRST = -5;    // rst_n falls this many cycles from the done of a write
  localparam int DONE_OFFSET_LAST = 6;
  // Out of a core reset the synchronizer and the synchronous reset take four clk edges, so
  // the core can do a held request again no sooner than that after rst_n rises.
  localparam int REDO_EDGES = 4;
  localparam logic [15:0] ABSENT_ADDRESS = {3'd0, 5'd13, 8'd0};    // a write that only takes its slot
  localparam int HELD_ACK_EDGES = 10;       // reg_clk edges after reg_rst_n rises, see read_through_port_reset
  localparam int HELD_ACK_LIMIT = 40;
  localparam logic [55:0] FLAG_BITS = 56'he000_0000;

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic req_valid = 1'b0;
  wire req_ready;
  logic [31:0] req_src = '0;
  logic [31:0] req_grp = '0;
  logic [11:0] req_iif = '0;
  logic [7:0] req_tag = '0;
  wire res_valid;
  wire [55:0] res_data;
  logic reg_clk = 1'b0;
  logic reg_rst_n = 1'b1;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [127:0] reg_wdata = '0;
  wire reg_ack;
  wire [47:0] reg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  wire [9:0] scan_out;

  mrl_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_src(req_src),
    .req_grp(req_grp),
    .req_iif(req_iif),
    .req_tag(req_tag),
    .res_valid(res_valid),
    .res_data(res_data),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(REG_START_NS);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // TYPES
  typedef struct {
    int record;
    logic [83:0] request;
    logic [55:0] expect_old;
    logic [55:0] expect_new;
    int access;                    // write that selects the expectation, -1 for none
    longint cycle;
    realtime accepted_ns;
    int epoch;
    logic [55:0] seen;
  } lookup_t;

  typedef struct {
    bit write;
    logic [15:0] address;
    int expected_slots;
    realtime request_ns;
    realtime ack_ns;
    bit ack_seen;
    int slots;
    longint first_slot;
    realtime first_slot_ns;
    longint last_slot;
    realtime last_slot_ns;
    bit core_reset_seen;
    bit port_reset_seen;
    realtime disturb_start_ns;
    realtime disturb_end_ns;
    realtime core_fall_ns;
    realtime core_rise_ns;
    bit slot_before_reset;
  } access_t;

  typedef enum {
    UNDISTURBED,
    CORE_RESET_EARLY,
    CORE_RESET_AFTER_SLOT,
    PORT_RESET_BEFORE_ACK,
    PORT_RESET_AT_ACK,
    PORT_RESET_OTHER_WRITE
  } disturbance_t;

  // RUN STATE
  string test_name = "";
  string run_name = "";           // the run's tests, in the order given
  string case_name = "";
  longint cycle = 0;
  longint watchdog_cycles = 5000;
  bit monitor_on = 1'b0;
  bit powered_up = 1'b0;
  int error_count = 0;
  bit finished = 1'b0;
  logic [255:0] records [0:CASE_DEPTH-1];
  int record_count = 0;

  lookup_t feed [$];
  lookup_t presented;
  int stream_list [$];
  int stream_next = 0;
  int stream_access = -1;
  bit stream_on = 1'b0;
  bit stream_cyclic = 1'b0;
  bit toggle_valid = 1'b0;
  logic [31:0] toggle_state = 32'h1d87_2b41;

  // a result word whose flag bits the bench's own writes invert
  int altered_rule = -1;
  bit altered_before = 1'b0;
  bit altered_after = 1'b0;

  access_t accesses [0:MAX_ACCESSES-1];
  int access_count = 0;
  int current_access = -1;
  bit access_active = 1'b0;
  bit reissue_after_port_reset = 1'b0;
  bit disturbance_running = 1'b0;
  realtime port_release_ns = 0.0;
  realtime reg_edge_ns = -1.0;

  lookup_t pending [$];
  lookup_t judged [$];
  int accepted_total = 0;
  int result_total = 0;
  int dropped_total = 0;
  int latency_max = 0;
  int epoch = 0;
  bit guard = 1'b1;
  int rise_edges = 0;
  int reset_edges = -1;           // clk edges since rst_n fell, -1 once req_ready is back
  bit first_accept_required = 1'b0;
  longint ready_low_cycles = 0;
  int hits_seen = 0;
  int misses_seen = 0;
  int rpf_passed_seen = 0;
  int rpf_failed_seen = 0;
  int rpf_skipped_seen = 0;

  // counter events
  realtime event_ns [$];
  logic [1:0] event_bits [$];     // hit, RPF failed

  // slot use window
  bit window_log_on = 1'b0;
  realtime window_ns [$];
  bit window_accepted [$];
  bit window_slot [$];
  bit window_valid [$];

  realtime maybe_from_ns [3] = '{0.0, 0.0, 0.0};
  realtime counted_from_ns [3] = '{0.0, 0.0, 0.0};
  string counter_names [3] = '{"hit", "miss", "RPF-failure"};

  // REPORTING
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: %0d lookups accepted, %0d results, %0d dropped by core reset, %0d register accesses",
             accepted_total, result_total, dropped_total, access_count);
    $display("summary: largest latency %0d cycles", latency_max);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", error_count, run_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%s] cycle %0d (%0.3f ns): %s", test_name, cycle, $realtime, message);
    if (error_count >= MAX_ERRORS) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end
  endfunction

  // CASE FILE
  function automatic logic [3:0] op_of(int index);
    return records[index][255:252];
  endfunction

  function automatic logic [15:0] address_of(int index);
    return records[index][143:128];
  endfunction

  function automatic logic [127:0] data_of(int index);
    return records[index][127:0];
  endfunction

  task automatic load_case(string name);
    string path;
    int handle;
    bit ended;

    case_name = name;
    path = {"tests/cases/", name, ".hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot open case file ", path});
      finish_run();
      return;
    end
    $fclose(handle);
    // Fill with an undefined op first, so that a file without its END record fails.
    for (int index = 0; index < CASE_DEPTH; index++)
      records[index] = '1;
    $readmemh(path, records);

    ended = 1'b0;
    record_count = 0;
    for (int index = 0; index < CASE_DEPTH && !ended; index++) begin
      if ($isunknown(records[index]) || op_of(index) > OP_RESET_WRITE) begin
        fail($sformatf("case %s record %0d cannot be read: %h", name, index, records[index]));
        finish_run();
        return;
      end
      if (op_of(index) == OP_END)
        ended = 1'b1;
      else
        record_count++;
      if ((op_of(index) == OP_LOOKUP || op_of(index) == OP_LOOKUP2 || op_of(index) == OP_BESIDE)
          && records[index][63:56] != records[index][55:48]) begin
        fail($sformatf("case %s record %0d: expected tag differs from the request's", name, index));
        finish_run();
        return;
      end
    end
    if (!ended || record_count == 0) begin
      fail($sformatf("case %s has no records or no END record", name));
      finish_run();
      return;
    end
    $display("case %s: %0d records", name, record_count);
  endtask

  function automatic void set_watchdog(int base, int writes, int lookups);
    watchdog_cycles = cycle + longint'(base) + 100 * longint'(writes) + 20 * longint'(lookups);
  endfunction

  function automatic int count_ops(logic [3:0] op);
    int total = 0;
    for (int index = 0; index < record_count; index++)
      if (op_of(index) == op)
        total++;
    return total;
  endfunction

  // LOOKUP RECORDS
  function automatic lookup_t make_lookup(int index, int access);
    lookup_t entry;
    entry.record = index;
    entry.request = records[index][139:56];
    entry.expect_new = records[index][55:0];
    entry.expect_old = (op_of(index) == OP_LOOKUP2) ? records[index][251:196] : records[index][55:0];
    if (op_of(index) == OP_LOOKUP && records[index][47] && int'(records[index][43:32]) == altered_rule) begin
      entry.expect_old ^= altered_before ? FLAG_BITS : '0;
      entry.expect_new ^= altered_after ? FLAG_BITS : '0;
    end
    entry.access = access;
    entry.cycle = 0;
    entry.accepted_ns = 0.0;
    entry.epoch = 0;
    entry.seen = '0;
    return entry;
  endfunction

  function automatic string describe(lookup_t entry);
    return $sformatf("lookup of record %0d (src %h grp %h iif %h tag %h) accepted in cycle %0d",
                     entry.record, entry.request[83:52], entry.request[51:20],
                     entry.request[19:8], entry.request[7:0], entry.cycle);
  endfunction

  // REGISTER ACCESSES
  function automatic int new_access(bit write, logic [15:0] address);
    int id = access_count;
    if (id >= MAX_ACCESSES) begin
      fail("too many register accesses for the bench's table");
      finish_run();
    end
    access_count++;
    accesses[id].write = write;
    accesses[id].address = address;
    accesses[id].expected_slots = (write && address[12:8] != CODE_TOP) ? 1 : 0;
    accesses[id].request_ns = 0.0;
    accesses[id].ack_ns = 0.0;
    accesses[id].ack_seen = 1'b0;
    accesses[id].slots = 0;
    accesses[id].first_slot = 0;
    accesses[id].first_slot_ns = 0.0;
    accesses[id].last_slot = 0;
    accesses[id].last_slot_ns = 0.0;
    accesses[id].core_reset_seen = 1'b0;
    accesses[id].port_reset_seen = 1'b0;
    accesses[id].disturb_start_ns = 0.0;
    accesses[id].disturb_end_ns = 0.0;
    accesses[id].core_fall_ns = 0.0;
    accesses[id].core_rise_ns = 0.0;
    accesses[id].slot_before_reset = 1'b0;
    return id;
  endfunction

  function automatic void close_access(int id);
    access_t access = accesses[id];
    string name = $sformatf("%s of address %h (access %0d)", access.write ? "write" : "read", access.address, id);
    if (!access.core_reset_seen && !access.port_reset_seen) begin
      if (access.slots != access.expected_slots)
        fail($sformatf("%s took %0d empty slots, expected %0d", name, access.slots, access.expected_slots));
    end else if (access.expected_slots == 0) begin
      if (access.slots != 0)
        fail($sformatf("%s took %0d empty slots across a reset, expected none", name, access.slots));
    end else if (access.slots > 2 || (!access.core_reset_seen && access.slots == 0)) begin
      fail($sformatf("%s took %0d empty slots across a reset", name, access.slots));
    end
    if (access.expected_slots != 0 && access.ack_seen)
      check_ack_time(id, name);
  endfunction

  // A table write is acknowledged only after the core's done, which comes DONE_EDGES plus
  // the column after the edge that issues it. The slot is in the cycle after that edge.
  // A write that a core reset caught before its done is issued again once rst_n has risen.
  function automatic void check_ack_time(int id, string name);
    access_t access = accesses[id];
    int done_edges = DONE_EDGES + int'(access.address[14:13]);
    realtime issue_ns = access.first_slot_ns - period_ns;
    realtime earliest_ns;
    bit redone;

    if (!access.core_reset_seen && !access.port_reset_seen && access.slots != 0) begin
      earliest_ns = issue_ns + done_edges * period_ns;
      if (access.ack_ns <= earliest_ns)
        fail($sformatf("%s acknowledged at %0.3f ns, before its done at %0.3f ns (slot in cycle %0d)",
                       name, access.ack_ns, earliest_ns, access.first_slot));
    end
    redone = !access.slot_before_reset
             || access.core_fall_ns + 4 * period_ns < issue_ns + done_edges * period_ns;
    if (access.core_reset_seen && !access.port_reset_seen && redone) begin
      earliest_ns = access.core_rise_ns + done_edges * period_ns;
      if (access.ack_ns <= earliest_ns)
        fail($sformatf("%s acknowledged at %0.3f ns, before its repeat can be done at %0.3f ns (rst_n rose at %0.3f ns)",
                       name, access.ack_ns, earliest_ns, access.core_rise_ns));
    end
  endfunction

  // REGISTER PORT REQUESTER
  task automatic align_reg_clk();
    if ($realtime != reg_edge_ns) begin
      @(posedge reg_clk);
      reg_edge_ns = $realtime;
    end
  endtask

  task automatic register_access(input int id, input logic [127:0] data, output logic [47:0] read_data);
    int waited;

    align_reg_clk();
    while (!reg_rst_n) begin
      @(posedge reg_clk);
      reg_edge_ns = $realtime;
    end
    #(DRIVE_NS);
    reg_write = accesses[id].write;
    reg_addr = accesses[id].address;
    reg_wdata = data;
    reg_req = 1'b1;
    accesses[id].request_ns = $realtime;
    current_access = id;
    access_active = 1'b1;

    // wait for acknowledge
    waited = 0;
    forever begin
      @(posedge reg_clk);
      reg_edge_ns = $realtime;
      if (!reg_rst_n && reissue_after_port_reset) begin
        #(DRIVE_NS);
        reg_req = 1'b0;
        do begin
          @(posedge reg_clk);
          reg_edge_ns = $realtime;
        end while (!reg_rst_n);
        #(DRIVE_NS);
        reg_req = 1'b1;
        continue;
      end
      if (reg_ack)
        break;
      waited++;
      if (waited * REG_PERIOD_NS > ACK_TIMEOUT_CYCLES * period_ns) begin
        fail($sformatf("no reg_ack for access %0d to address %h", id, accesses[id].address));
        finish_run();
      end
    end
    read_data = reg_rdata;
    accesses[id].ack_seen = 1'b1;
    #(DRIVE_NS);
    reg_req = 1'b0;

    // wait for acknowledge to fall
    waited = 0;
    do begin
      @(posedge reg_clk);
      reg_edge_ns = $realtime;
      waited++;
      if (waited > 16) begin
        fail($sformatf("reg_ack stays high after reg_req fell, access %0d", id));
        finish_run();
      end
    end while (reg_ack);
    access_active = 1'b0;
    close_access(id);
  endtask

  // A write of another word's present data, cut off by a port reset two reg_clk edges
  // after the request rose. The requester drops reg_req at the reset and does not retry.
  task automatic interrupted_write(int index);
    int id = new_access(1'b1, address_of(index));

    align_reg_clk();
    #(DRIVE_NS);
    reg_write = 1'b1;
    reg_addr = address_of(index);
    reg_wdata = data_of(index);
    reg_req = 1'b1;
    accesses[id].request_ns = $realtime;
    current_access = id;
    access_active = 1'b1;

    repeat (2) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.3);
    if (reg_ack)
      fail("write acknowledged before the planned port reset");
    reg_rst_n = 1'b0;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b0;
    repeat (2) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.4);
    reg_rst_n = 1'b1;
    @(posedge reg_clk);
    reg_edge_ns = $realtime;
    access_active = 1'b0;
    close_access(id);
    $display("PORT_RESET_OTHER_WRITE: write %0d to %h cut off by reg_rst_n after %0d empty slots",
             id, address_of(index), accesses[id].slots);
  endtask

  task automatic table_write(int index);
    logic [47:0] unused;
    int id = new_access(1'b1, address_of(index));
    register_access(id, data_of(index), unused);
  endtask

  task automatic register_read(logic [15:0] address, output logic [47:0] value, output int id);
    id = new_access(1'b0, address);
    register_access(id, '0, value);
  endtask

  task automatic register_write(logic [15:0] address, logic [127:0] data, output int id);
    logic [47:0] unused;
    id = new_access(1'b1, address);
    register_access(id, data, unused);
  endtask

  // REGISTER PORT MONITOR
  bit ack_before = 1'b0;
  bit req_before = 1'b0;
  bit port_reset_since_edge = 1'b0;
  logic [47:0] rdata_before = '0;

  always @(posedge reg_ack)
    if (access_active)
      accesses[current_access].ack_ns = $realtime;

  always @(posedge reg_clk) begin
    if (monitor_on) begin
      if (!reg_rst_n && reg_ack)
        fail("reg_ack high while reg_rst_n is low");
      if (reg_ack && !ack_before) begin
        if (!req_before)
          fail("reg_ack rose while reg_req was low");
        if (!access_active)
          fail("reg_ack with no register request");
      end
      if (!reg_ack && ack_before && req_before && !port_reset_since_edge && reg_rst_n)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && ack_before && reg_rdata !== rdata_before)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
    end
    ack_before = reg_ack;
    req_before = reg_req;
    rdata_before = reg_rdata;
    port_reset_since_edge = 1'b0;
  end

  always @(negedge reg_rst_n) begin
    if (monitor_on) begin
      port_reset_since_edge = 1'b1;
      if (access_active && !accesses[current_access].port_reset_seen) begin
        accesses[current_access].port_reset_seen = 1'b1;
        accesses[current_access].disturb_start_ns = $realtime;
      end
      #(CHECK_NS);
      if (reg_ack !== 1'b0)
        fail("reg_ack did not fall at once with reg_rst_n");
    end
  end

  always @(posedge reg_rst_n)
    if (monitor_on && access_active)
      accesses[current_access].disturb_end_ns = $realtime;

  // LOOKUP FEED
  task automatic start_stream(int list [$], bit cyclic, int access);
    stream_list = list;
    stream_next = 0;
    stream_cyclic = cyclic;
    stream_access = access;
    stream_on = (list.size() != 0);
  endtask

  function automatic void refill_feed();
    while (stream_on && feed.size() < FEED_DEPTH) begin
      feed.push_back(make_lookup(stream_list[stream_next], stream_access));
      stream_next++;
      if (stream_next == stream_list.size()) begin
        stream_next = 0;
        stream_on = stream_cyclic;
      end
    end
  endfunction

  // Entries not yet on the pins move to the next write, with its expectations.
  function automatic void retag_feed(int access);
    for (int index = 1; index < feed.size(); index++)
      feed[index] = make_lookup(feed[index].record, access);
    stream_access = access;
  endfunction

  function automatic void tally_result(logic [55:0] data);
    event_ns.push_back($realtime);
    event_bits.push_back({data[47], data[45]});
    if (!data[47])
      misses_seen++;
    else begin
      hits_seen++;
      if (!data[46])
        rpf_skipped_seen++;
      else if (data[45])
        rpf_failed_seen++;
      else
        rpf_passed_seen++;
    end
  endfunction

  function automatic void check_plain(lookup_t entry);
    if (entry.seen !== entry.expect_new)
      fail($sformatf("%s: expected %h, seen %h", describe(entry), entry.expect_new, entry.seen));
  endfunction

  function automatic void judge(lookup_t entry);
    access_t access = accesses[entry.access];
    bit old_allowed;
    bit new_allowed;
    string wanted;
    if (access.ack_ns > 0.0 && entry.accepted_ns > access.ack_ns) begin
      old_allowed = 1'b0;
      new_allowed = 1'b1;
    end else if (!access.core_reset_seen && !access.port_reset_seen && access.slots != 0) begin
      old_allowed = entry.cycle < access.first_slot;
      new_allowed = !old_allowed;
    end else begin
      old_allowed = 1'b1;
      new_allowed = 1'b1;
      if (entry.accepted_ns < access.disturb_start_ns && (access.slots == 0 || entry.cycle < access.first_slot))
        new_allowed = 1'b0;
      // Demand the new word once req_ready is back if no slot follows, since the
      // redo then went out while req_ready was still low.
      if (access.core_reset_seen && entry.accepted_ns > access.disturb_end_ns
          && (access.last_slot_ns <= access.disturb_end_ns || entry.cycle > access.last_slot))
        old_allowed = 1'b0;
      if (!access.core_reset_seen && access.slots != 0 && entry.cycle > access.last_slot
          && access.last_slot_ns > access.disturb_end_ns)
        old_allowed = 1'b0;
    end
    if ((old_allowed && entry.seen === entry.expect_old) || (new_allowed && entry.seen === entry.expect_new))
      return;
    if (old_allowed && new_allowed)
      wanted = $sformatf("old %h or new %h", entry.expect_old, entry.expect_new);
    else if (old_allowed)
      wanted = $sformatf("old %h (new is %h)", entry.expect_old, entry.expect_new);
    else
      wanted = $sformatf("new %h (old is %h)", entry.expect_new, entry.expect_old);
    fail($sformatf("%s, slot of write %0d in cycle %0d, its reg_ack at %0.3f ns: expected %s, seen %h",
                   describe(entry), entry.access, access.first_slot, access.ack_ns, wanted, entry.seen));
  endfunction

  // CLOCK DOMAIN MONITOR AND DRIVER
  always @(posedge clk) begin
    lookup_t entry;
    bit accepted;
    bit slot;

    if (monitor_on) begin
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", watchdog_cycles));
        finish_run();
      end

      // A core reset drops every lookup in flight once its synchronous reset acts, so no
      // result may leave from then until req_ready is back.
      if (reset_edges >= 0) begin
        reset_edges++;
        if (reset_edges >= RESULT_STOP_EDGES && res_valid)
          fail($sformatf("res_valid %0d clk edges after rst_n fell, before req_ready was back (res_data %h)",
                         reset_edges, res_data));
      end

      // core reset guard
      if (!rst_n) begin
        guard = 1'b1;
        rise_edges = 0;
        if (req_ready)
          fail("req_ready high while rst_n is low");
      end else if (guard) begin
        rise_edges++;
        if (req_ready) begin
          guard = 1'b0;
          reset_edges = -1;
          if (rise_edges - 1 > READY_RISE_LIMIT)
            fail($sformatf("req_ready rose %0d cycles after rst_n", rise_edges - 1));
          if (access_active && accesses[current_access].core_reset_seen)
            accesses[current_access].disturb_end_ns = $realtime;
          counted_from_ns = '{$realtime, $realtime, $realtime};
          if (first_accept_required && !req_valid)
            fail("no request waiting in the first cycle with req_ready high");
          if (first_accept_required)
            $display("core reset: req_ready up %0d cycles after rst_n rose, lookup accepted in cycle %0d",
                     rise_edges - 1, cycle);
          first_accept_required = 1'b0;
        end else if (rise_edges - 1 == READY_RISE_LIMIT + 1) begin
          fail($sformatf("req_ready still low %0d cycles after rst_n rose", rise_edges - 1));
        end
      end

      // empty slots
      slot = 1'b0;
      if (!req_ready && !guard) begin
        slot = 1'b1;
        ready_low_cycles++;
        if (access_active) begin
          if (accesses[current_access].slots == 0) begin
            accesses[current_access].first_slot = cycle;
            accesses[current_access].first_slot_ns = $realtime;
          end
          accesses[current_access].slots++;
          accesses[current_access].last_slot = cycle;
          accesses[current_access].last_slot_ns = $realtime;
        end else begin
          fail("req_ready low with no table write in flight");
        end
      end

      // acceptance
      accepted = req_valid && req_ready;
      if (accepted) begin
        entry = presented;
        entry.cycle = cycle;
        entry.accepted_ns = $realtime;
        entry.epoch = epoch;
        pending.push_back(entry);
        void'(feed.pop_front());
        accepted_total++;
      end
      if (window_log_on) begin
        window_ns.push_back($realtime);
        window_accepted.push_back(accepted);
        window_slot.push_back(slot);
        window_valid.push_back(req_valid);
      end

      // results
      if (res_valid && powered_up) begin
        while (pending.size() != 0 && pending[0].epoch != epoch && pending[0].cycle + LATENCY < cycle) begin
          void'(pending.pop_front());
          dropped_total++;
        end
        if (pending.size() == 0) begin
          fail($sformatf("result %h with no lookup outstanding", res_data));
        end else begin
          entry = pending.pop_front();
          result_total++;
          if (int'(cycle - entry.cycle) > latency_max)
            latency_max = int'(cycle - entry.cycle);
          if (cycle - entry.cycle != LATENCY)
            fail($sformatf("%s: result after %0d cycles, expected %0d (seen %h)",
                           describe(entry), cycle - entry.cycle, LATENCY, res_data));
          if (entry.epoch != epoch && !guard)
            fail($sformatf("%s: result after the core reset that followed it", describe(entry)));
          entry.seen = res_data;
          tally_result(res_data);
          if (entry.access < 0)
            check_plain(entry);
          else
            judged.push_back(entry);
        end
      end

      // missing results
      while (pending.size() != 0 && pending[0].cycle + LATENCY < cycle) begin
        entry = pending.pop_front();
        if (entry.epoch != epoch)
          dropped_total++;
        else
          fail($sformatf("%s: no result in cycle %0d", describe(entry), entry.cycle + LATENCY));
      end
    end

    // next request
    refill_feed();
    toggle_state = {toggle_state[30:0], toggle_state[31] ^ toggle_state[21] ^ toggle_state[1] ^ toggle_state[0]};
    if (feed.size() != 0 && (!toggle_valid || toggle_state[2:0] > 3'd2)) begin
      presented = feed[0];
      req_valid <= 1'b1;
      req_src <= feed[0].request[83:52];
      req_grp <= feed[0].request[51:20];
      req_iif <= feed[0].request[19:8];
      req_tag <= feed[0].request[7:0];
    end else begin
      req_valid <= 1'b0;
      req_src <= {toggle_state[15:0], toggle_state[31:16]};
      req_grp <= toggle_state;
      req_iif <= toggle_state[27:16];
      req_tag <= toggle_state[7:0];
    end
    cycle++;
  end

  always @(negedge rst_n) begin
    if (monitor_on) begin
      epoch++;
      guard = 1'b1;
      rise_edges = 0;
      reset_edges = 0;
      maybe_from_ns = '{$realtime, $realtime, $realtime};
      counted_from_ns = '{1.0e12, 1.0e12, 1.0e12};
      if (access_active && !accesses[current_access].core_reset_seen) begin
        accesses[current_access].core_reset_seen = 1'b1;
        accesses[current_access].disturb_start_ns = $realtime;
        accesses[current_access].disturb_end_ns = 1.0e12;
        accesses[current_access].core_fall_ns = $realtime;
        accesses[current_access].slot_before_reset = accesses[current_access].slots != 0;
      end
      #(CHECK_NS);
      if (req_ready !== 1'b0)
        fail("req_ready did not fall at once with rst_n");
    end
  end

  always @(posedge rst_n)
    if (monitor_on && access_active)
      accesses[current_access].core_rise_ns = $realtime;

  // WAITS
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_feed_empty();
    while (feed.size() != 0 || stream_on)
      @(posedge clk);
  endtask

  task automatic wait_quiet();
    wait_feed_empty();
    while (pending.size() != 0)
      @(posedge clk);
    clk_cycles(8);
  endtask

  task automatic wait_accepted(int count);
    int target = accepted_total + count;
    while (accepted_total < target)
      @(posedge clk);
  endtask

  // RESET PULSES
  task automatic pulse_core_reset(int low_cycles, bit traffic);
    @(posedge clk);
    #(period_ns * 0.35);
    first_accept_required = traffic;
    rst_n = 1'b0;
    clk_cycles(low_cycles);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    while (guard)
      @(posedge clk);
  endtask

  task automatic pulse_port_reset(int low_cycles);
    reg_rst_n = 1'b0;
    repeat (low_cycles) @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.4);
    reg_rst_n = 1'b1;
  endtask

  // COUNTERS
  function automatic longint count_events(int counter, realtime after_ns, realtime until_ns);
    longint total = 0;
    for (int index = 0; index < event_ns.size(); index++) begin
      if (event_ns[index] > after_ns && event_ns[index] <= until_ns) begin
        case (counter)
          0: total += event_bits[index][1];
          1: total += !event_bits[index][1];
          default: total += event_bits[index][0];
        endcase
      end
    end
    return total;
  endfunction

  // Results near the read may fall on either side of the snapshot.
  function automatic void judge_counter(int counter, logic [47:0] value, int id);
    longint low = count_events(counter, counted_from_ns[counter], accesses[id].request_ns - 3 * period_ns);
    longint high = count_events(counter, maybe_from_ns[counter], accesses[id].ack_ns);
    if (longint'(value) < low || longint'(value) > high)
      fail($sformatf("%s counter read %0d, expected %0d to %0d", counter_names[counter], value, low, high));
  endfunction

  task automatic check_counter(int counter);
    logic [47:0] value;
    int id;
    register_read({3'd0, CODE_TOP, 8'(counter)}, value, id);
    judge_counter(counter, value, id);
  endtask

  task automatic check_counters(string label);
    for (int counter = 0; counter < 3; counter++)
      check_counter(counter);
    $display("%s: counters checked (%0d results tallied)", label, event_ns.size());
  endtask

  task automatic clear_counter(int counter);
    int id;
    register_write({3'd0, CODE_TOP, 8'(counter)}, 128'hffff_ffff_ffff_ffff_ffff_ffff_ffff_ffff, id);
    maybe_from_ns[counter] = accesses[id].request_ns - 3 * period_ns;
    counted_from_ns[counter] = accesses[id].ack_ns;
  endtask

  task automatic check_zero_read(logic [15:0] address);
    logic [47:0] value;
    int id;
    register_read(address, value, id);
    if (value !== '0)
      fail($sformatf("read of address %h returned %h, expected zero", address, value));
  endtask

  // CASE SEQUENCES
  function automatic void collect_ops(logic [3:0] op, ref int list [$]);
    list.delete();
    for (int index = 0; index < record_count; index++)
      if (op_of(index) == op)
        list.push_back(index);
  endfunction

  // The last table word loaded that is not at the given address. Live writes put
  // their words back, so the table still holds this record's data.
  function automatic int other_write_record(logic [15:0] address);
    for (int index = record_count - 1; index >= 0; index--)
      if (op_of(index) == OP_WRITE && address_of(index) != address)
        return index;
    fail("no table write to another word");
    finish_run();
    return 0;
  endfunction

  function automatic int last_write_record();
    int last = -1;
    for (int index = 0; index < record_count; index++)
      if (op_of(index) == OP_WRITE)
        last = index;
    return last;
  endfunction

  task automatic stream_once(int list [$]);
    start_stream(list, 1'b0, -1);
    wait_feed_empty();
  endtask

  task automatic write_table();
    int writes = 0;
    for (int index = 0; index < record_count; index++)
      if (op_of(index) == OP_WRITE) begin
        table_write(index);
        writes++;
      end
    $display("case %s: table loaded, %0d words", case_name, writes);
  endtask

  task automatic disturb_write(int id, disturbance_t mode);
    while (accesses[id].request_ns == 0.0)
      @(posedge clk);
    case (mode)
      CORE_RESET_EARLY: begin
        clk_cycles(3);
        if (accesses[id].ack_seen)
          fail("write acknowledged before the planned core reset");
        pulse_core_reset(6, 1'b1);
      end
      CORE_RESET_AFTER_SLOT: begin
        while (accesses[id].slots == 0 && !accesses[id].ack_seen)
          @(posedge clk);
        clk_cycles(3);
        if (accesses[id].ack_seen || reg_ack)
          fail("write acknowledged before the planned core reset");
        pulse_core_reset(6, 1'b1);
      end
      PORT_RESET_BEFORE_ACK: begin
        repeat (2) @(posedge reg_clk);
        #(REG_PERIOD_NS * 0.3);
        if (reg_ack || accesses[id].ack_seen)
          fail("write acknowledged before the planned port reset");
        pulse_port_reset(3);
      end
      PORT_RESET_AT_ACK: begin
        @(posedge reg_ack);
        #(1.0);
        pulse_port_reset(3);
      end
      default: ;
    endcase
    disturbance_running = 1'b0;
  endtask

  // LIVE WRITES
  // While the write is in flight the stream holds the group's lookups of another row of
  // the written memory when it has them. A write one cycle early or late meets the lookup
  // of that slot in the SRAM, whose mux then serves the written row, and only a lookup of
  // another row can tell. The lookups of the written word follow the acknowledge.
  task automatic run_live_group(int live, disturbance_t mode, output int next);
    int group [$];
    int beside [$];
    int id;
    logic [47:0] unused;
    int index;

    index = live + 1;
    while (index < record_count && (op_of(index) == OP_LOOKUP2 || op_of(index) == OP_BESIDE
                                    || op_of(index) == OP_MARK)) begin
      if (op_of(index) == OP_LOOKUP2)
        group.push_back(index);
      if (op_of(index) == OP_BESIDE)
        beside.push_back(index);
      index++;
    end
    next = index;

    wait_feed_empty();
    id = new_access(1'b1, address_of(live));
    if (group.size() == 0) begin
      register_access(id, data_of(live), unused);
      return;
    end
    start_stream(beside.size() != 0 ? beside : group, 1'b1, id);
    clk_cycles(6);
    if (mode == PORT_RESET_OTHER_WRITE)
      interrupted_write(other_write_record(address_of(live)));
    reissue_after_port_reset = (mode == PORT_RESET_BEFORE_ACK);
    disturbance_running = 1'b1;
    fork
      disturb_write(id, mode);
    join_none
    register_access(id, data_of(live), unused);
    stream_on = 1'b0;
    wait_feed_empty();
    start_stream(group, 1'b0, id);
    wait_quiet();
    while (disturbance_running)
      @(posedge clk);
    reissue_after_port_reset = 1'b0;

    while (judged.size() != 0)
      judge(judged.pop_front());
    if (mode != UNDISTURBED)
      $display("%s: write %0d took %0d empty slots", mode.name(), id, accesses[id].slots);
  endtask

  task automatic run_records(int first, bit stop_at_live, output int stopped);
    int lookups [$];
    int index = first;
    int next;

    stopped = record_count;
    while (index < record_count) begin
      case (op_of(index))
        OP_WRITE, OP_RESET_WRITE: begin
          wait_feed_empty();
          table_write(index);
          index++;
        end
        OP_LOOKUP: begin
          while (stream_on)
            @(posedge clk);
          lookups.delete();
          while (index < record_count && op_of(index) == OP_LOOKUP) begin
            lookups.push_back(index);
            index++;
          end
          start_stream(lookups, 1'b0, -1);
        end
        OP_LIVE_WRITE: begin
          if (stop_at_live) begin
            stopped = index;
            break;
          end
          run_live_group(index, UNDISTURBED, next);
          index = next;
        end
        OP_LOOKUP2, OP_BESIDE: begin
          fail($sformatf("case %s record %0d: LOOKUP2 or BESIDE without a LIVE_WRITE", case_name, index));
          index++;
        end
        OP_MARK: begin
          wait_feed_empty();
          $display("case %s: phase %0d", case_name, records[index][7:0]);
          index++;
        end
        default: index++;
      endcase
    end
    wait_quiet();
  endtask

  function automatic void report_outcomes(bit required);
    $display("outcomes: %0d hits, %0d misses, RPF %0d passed, %0d failed, %0d skipped",
             hits_seen, misses_seen, rpf_passed_seen, rpf_failed_seen, rpf_skipped_seen);
    if (required && (hits_seen == 0 || misses_seen == 0 || rpf_passed_seen == 0
                     || rpf_failed_seen == 0 || rpf_skipped_seen == 0))
      fail("the case does not reach every outcome (hit, miss, RPF passed, failed and skipped)");
  endfunction

  // TESTS
  task automatic test_case_run(string name);
    int stopped;
    load_case(name);
    set_watchdog(20000, count_ops(OP_WRITE) + count_ops(OP_LIVE_WRITE), count_ops(OP_LOOKUP) + count_ops(OP_LOOKUP2));
    run_records(0, 1'b0, stopped);
  endtask

  task automatic test_lookup();
    int lookups [$];
    int last_write;

    test_case_run("lookup");
    $display("lookup: held stream done");
    report_outcomes(1'b1);

    last_write = last_write_record();
    for (int index = last_write + 1; index < record_count; index++)
      if (op_of(index) == OP_LOOKUP)
        lookups.push_back(index);
    toggle_valid = 1'b1;
    stream_once(lookups);
    wait_quiet();
    toggle_valid = 1'b0;
    $display("lookup: toggled stream of %0d lookups done", lookups.size());
  endtask

  task automatic test_root_write();
    test_case_run("root_write");
    if (count_ops(OP_LIVE_WRITE) == 0)
      fail("case root_write has no LIVE_WRITE records");
    $display("root_write: %0d live writes checked", count_ops(OP_LIVE_WRITE));
  endtask

  task automatic test_dense();
    test_case_run("dense");
    if (count_ops(OP_LIVE_WRITE) == 0)
      fail("case dense has no LIVE_WRITE records");
    $display("dense: %0d live writes checked", count_ops(OP_LIVE_WRITE));
    report_outcomes(1'b1);
  endtask

  task automatic live_groups(int first, ref int groups [$]);
    groups.delete();
    for (int index = first; index < record_count; index++)
      if (op_of(index) == OP_LIVE_WRITE)
        groups.push_back(index);
  endtask

  // Every lookup of the case, checked against the table as loaded
  task automatic replay_lookups(string label);
    int lookups [$];
    collect_ops(OP_LOOKUP, lookups);
    stream_once(lookups);
    wait_quiet();
    $display("%s: %0d lookups replayed", label, lookups.size());
  endtask

  task automatic test_core_reset();
    int lookups [$];
    int groups [$];
    int reset_writes [$];
    int stopped;
    int next;

    load_case("root_write");
    set_watchdog(30000, count_ops(OP_WRITE) + count_ops(OP_LIVE_WRITE), 5 * count_ops(OP_LOOKUP) + count_ops(OP_LOOKUP2));
    run_records(0, 1'b1, stopped);
    live_groups(stopped, groups);
    if (groups.size() < 2)
      fail("case root_write needs two LIVE_WRITE records for the core reset run");
    collect_ops(OP_RESET_WRITE, reset_writes);
    if (reset_writes.size() != 1)
      fail("case root_write needs one RESET_WRITE record for the core reset run");
    check_counters("core_reset: before resets");

    // A core reset keeps the tables, whatever the slices' write registers hold. The last write
    // before each reset, the reset write or the first group's own, names a result row that
    // the lookups read in every slice, with other data, so a replay sees any write that leaks
    // out of the reset.
    table_write(reset_writes[0]);

    // reset in mid-traffic
    collect_ops(OP_LOOKUP, lookups);
    start_stream(lookups, 1'b1, -1);
    wait_accepted(40);
    $display("core_reset: rst_n in mid-traffic");
    pulse_core_reset(5, 1'b1);
    wait_accepted(60);
    stream_on = 1'b0;
    wait_quiet();
    check_counters("core_reset: after reset in mid-traffic");
    replay_lookups("core_reset: after reset in mid-traffic");

    // reset in mid-handshake, before and after the write's slot
    // The first group writes a word and the second puts it back, so each replay follows the second.
    table_write(reset_writes[0]);
    $display("core_reset: rst_n early in a write's handshake");
    run_live_group(groups[0], CORE_RESET_EARLY, next);
    run_live_group(groups[1], UNDISTURBED, next);
    replay_lookups("core_reset: after rst_n early in a write's handshake");
    run_live_group(groups[0], UNDISTURBED, next);
    $display("core_reset: rst_n after a write's empty slot");
    run_live_group(groups[1], CORE_RESET_AFTER_SLOT, next);
    replay_lookups("core_reset: after rst_n after a write's empty slot");
    for (int group = 2; group < groups.size(); group++)
      run_live_group(groups[group], UNDISTURBED, next);
    check_counters("core_reset: after writes");

    // counters cleared by a quiet reset
    if (hits_seen + misses_seen == 0)
      fail("no results before the quiet reset");
    table_write(reset_writes[0]);
    $display("core_reset: quiet rst_n");
    pulse_core_reset(4, 1'b0);
    check_counters("core_reset: after quiet reset");
    for (int counter = 0; counter < 3; counter++) begin
      logic [47:0] value;
      int id;
      register_read({3'd0, CODE_TOP, 8'(counter)}, value, id);
      if (value !== '0)
        fail($sformatf("%s counter reads %0d after a core reset", counter_names[counter], value));
    end
    replay_lookups("core_reset: after quiet reset");
  endtask

  task automatic short_pulse_after_slot(int id, int offset);
    while (accesses[id].slots == 0 && !accesses[id].ack_seen)
      @(posedge clk);
    if (accesses[id].ack_seen) begin
      fail($sformatf("write %0d acknowledged before its empty slot", id));
    end else begin
      // The slot was seen at the edge that ends the issue cycle.
      do begin
        @(posedge clk);
        #(period_ns * 0.35);
      end while (cycle < accesses[id].first_slot + longint'(offset));
      first_accept_required = 1'b1;
      rst_n = 1'b0;
      #(period_ns * 0.4);
      rst_n = 1'b1;
    end
    disturbance_running = 1'b0;
  endtask

  // Inverts the flags of one result word of the slice and puts them back at once. A core
  // reset shorter than one cycle lands a given number of cycles after the first write's slot.
  task automatic short_reset_pair(int row_record, int rule, int lookups [$], int offset);
    int first_id;
    int second_id;
    logic [47:0] unused;
    logic [127:0] inverted = data_of(row_record) ^ (128'(FLAG_BITS) << (32 * (rule & 1)));

    wait_feed_empty();
    altered_rule = rule;
    altered_before = 1'b0;
    altered_after = 1'b1;
    first_id = new_access(1'b1, address_of(row_record));
    start_stream(lookups, 1'b1, first_id);
    clk_cycles(30);
    disturbance_running = 1'b1;
    fork
      short_pulse_after_slot(first_id, offset);
    join_none
    register_access(first_id, inverted, unused);
    while (disturbance_running)
      @(posedge clk);

    // the second write follows the first's handshake at once
    altered_before = 1'b1;
    altered_after = 1'b0;
    second_id = new_access(1'b1, address_of(row_record));
    retag_feed(second_id);
    register_access(second_id, data_of(row_record), unused);
    stream_on = 1'b0;
    wait_feed_empty();
    altered_before = 1'b0;
    start_stream(lookups, 1'b0, -1);
    wait_quiet();
    altered_rule = -1;

    while (judged.size() != 0)
      judge(judged.pop_front());
    $display("short_reset: rule %0d, rst_n pulse %0d cycles after the slot, rst_n rose at %0.3f ns, reg_ack at %0.3f ns, next write's reg_ack %0.3f ns after its slot",
             rule, offset, accesses[first_id].core_rise_ns, accesses[first_id].ack_ns,
             accesses[second_id].ack_ns - accesses[second_id].first_slot_ns);
  endtask

  task automatic test_short_reset();
    int lookups [$];
    int hitting [$];
    int others [$];
    int row_record;
    int rule;
    int best;

    load_case("reset");
    set_watchdog(40000, count_ops(OP_WRITE), count_ops(OP_LOOKUP));
    write_table();
    collect_ops(OP_LOOKUP, lookups);

    // the rule of column 3 in each row that the most lookups hit
    for (int slice = 3; slice < 8; slice += 4) begin
      best = 0;
      rule = -1;
      for (int candidate = 0; candidate < lookups.size(); candidate++) begin
        logic [55:0] result = records[lookups[candidate]][55:0];
        int count = 0;
        if (!result[47] || int'(result[43:32]) / RULES_PER_SLICE != slice)
          continue;
        foreach (lookups[other])
          if (records[lookups[other]][47] && records[lookups[other]][43:32] == result[43:32])
            count++;
        if (count > best) begin
          best = count;
          rule = int'(result[43:32]);
        end
      end
      if (rule < 0) begin
        fail($sformatf("case reset has no hit in slice %0d", slice));
        continue;
      end

      row_record = -1;
      for (int index = 0; index < record_count; index++)
        if (op_of(index) == OP_WRITE && address_of(index) == {3'(slice), CODE_RESULT, 8'((rule % RULES_PER_SLICE) >> 1)})
          row_record = index;
      if (row_record < 0) begin
        fail($sformatf("case reset does not load the result row of rule %0d", rule));
        continue;
      end

      hitting.delete();
      others.delete();
      foreach (lookups[index])
        if (records[lookups[index]][47] && int'(records[lookups[index]][43:32]) == rule)
          hitting.push_back(lookups[index]);
        else if (others.size() < 4)
          others.push_back(lookups[index]);
      hitting = {hitting, others};
      for (int offset = SHORT_RESET_FIRST; offset <= SHORT_RESET_LAST; offset++)
        short_reset_pair(row_record, rule, hitting, offset);
    end
    replay_lookups("short_reset: after the pulses");
  endtask

  // A counter read raised while the port is in reset and held through it, with the core idle.
  // The port's synchronous reset ends at the fourth reg_clk edge after reg_rst_n rises, and
  // the busy synchronizer gives its reset value for two edges more, so the read is forwarded
  // at the seventh edge at the earliest. Its done then takes three edges to come back.
  task automatic read_through_port_reset(int counter);
    logic [47:0] value;
    int id = new_access(1'b0, {3'd0, CODE_TOP, 8'(counter)});
    int edges = 0;

    align_reg_clk();
    #(DRIVE_NS);
    reg_rst_n = 1'b0;
    // raised once the port's synchronous reset holds it
    repeat (3) @(posedge reg_clk);
    #(DRIVE_NS);
    reg_write = 1'b0;
    reg_addr = accesses[id].address;
    reg_wdata = '0;
    reg_req = 1'b1;
    accesses[id].request_ns = $realtime;
    current_access = id;
    access_active = 1'b1;
    @(posedge reg_clk);
    #(REG_PERIOD_NS * 0.4);
    reg_rst_n = 1'b1;

    do begin
      @(posedge reg_clk);
      #(CHECK_NS);
      edges++;
    end while (!reg_ack && edges < HELD_ACK_LIMIT);
    if (!reg_ack) begin
      fail($sformatf("no reg_ack for a read held through a port reset, access %0d", id));
      finish_run();
    end
    if (edges < HELD_ACK_EDGES)
      fail($sformatf("read held through a port reset acknowledged at reg_clk edge %0d after reg_rst_n rose, expected %0d or later",
                     edges, HELD_ACK_EDGES));
    value = reg_rdata;
    accesses[id].ack_seen = 1'b1;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      reg_edge_ns = $realtime;
    end while (reg_ack);
    access_active = 1'b0;
    close_access(id);
    judge_counter(counter, value, id);
    $display("reg_reset: read held through a port reset acknowledged at reg_clk edge %0d after reg_rst_n rose", edges);
  endtask

  task automatic test_reg_reset();
    int groups [$];
    int stopped;
    int next;

    load_case("root_write");
    set_watchdog(30000, count_ops(OP_WRITE) + count_ops(OP_LIVE_WRITE), count_ops(OP_LOOKUP) + count_ops(OP_LOOKUP2));
    run_records(0, 1'b1, stopped);
    live_groups(stopped, groups);
    if (groups.size() < 3)
      fail("case root_write needs three LIVE_WRITE records for the port reset run");

    $display("reg_reset: reg_rst_n before reg_ack, request raised again after it");
    run_live_group(groups[0], PORT_RESET_BEFORE_ACK, next);
    $display("reg_reset: reg_rst_n while reg_ack is high, request held");
    run_live_group(groups[1], PORT_RESET_AT_ACK, next);
    $display("reg_reset: reg_rst_n cuts off a write, a write of another word follows");
    run_live_group(groups[2], PORT_RESET_OTHER_WRITE, next);
    for (int group = 3; group < groups.size(); group++)
      run_live_group(groups[group], UNDISTURBED, next);
    check_counters("reg_reset: after writes");

    $display("reg_reset: reg_rst_n with the core idle, a counter read held through it");
    read_through_port_reset(0);
  endtask

  // RESETS AT A REQUEST'S DONE
  // The last loaded root or level word of a column that no live write touches
  function automatic int settled_tree_word(int column, int stopped);
    for (int index = stopped - 1; index >= 0; index--) begin
      logic [15:0] address = address_of(index);
      bit live = 1'b0;
      if (op_of(index) != OP_WRITE || address[12:8] > 5'd12 || int'(address[14:13]) != column)
        continue;
      for (int other = stopped; other < record_count; other++)
        live |= op_of(other) == OP_LIVE_WRITE && address_of(other) == address;
      if (!live)
        return index;
    end
    fail($sformatf("case %s loads no root or level word in column %0d", case_name, column));
    finish_run();
    return 0;
  endfunction

  function automatic void group_lookups(int live, int count, ref int list [$]);
    list.delete();
    for (int index = live + 1; index < record_count && list.size() < count; index++) begin
      if (op_of(index) == OP_LOOKUP2)
        list.push_back(index);
      else if (op_of(index) != OP_BESIDE && op_of(index) != OP_MARK)
        break;
    end
    if (list.size() == 0)
      fail($sformatf("case %s record %0d: LIVE_WRITE without LOOKUP2 records", case_name, live));
  endfunction

  // rst_n low from a fraction of a cycle to seven cycles
  function automatic realtime reset_low_ns(int step);
    case (step % 4)
      0: return 0.07;
      1: return 1.2;
      2: return 2.6;
      default: return 6.6;
    endcase
  endfunction

  // A fall on a clk edge races the monitor's check of req_ready, so it is moved off the edge.
  task automatic core_reset_from(realtime fall_ns, realtime low_ns);
    realtime after_edge = fall_ns - period_ns * ($floor(fall_ns / period_ns - 0.5) + 0.5);
    if (after_edge < 0.05 || after_edge > period_ns - 0.05)
      fall_ns += 0.1;
    if (fall_ns > $realtime)
      #(fall_ns - $realtime);
    first_accept_required = stream_on;
    rst_n = 1'b0;
    #(low_ns);
    rst_n = 1'b1;
    while (guard)
      @(posedge clk);
    disturbance_running = 1'b0;
  endtask

  // The write's done is expected DONE_EDGES plus its column after the issue edge before its slot.
  task automatic pulse_near_done(int id, int offset, realtime low_ns);
    access_t access;
    int done_edges;
    while (accesses[id].slots == 0 && !accesses[id].ack_seen)
      @(posedge clk);
    if (accesses[id].slots == 0) begin
      fail($sformatf("write %0d acknowledged before its empty slot", id));
      disturbance_running = 1'b0;
      return;
    end
    access = accesses[id];
    done_edges = DONE_EDGES + int'(access.address[14:13]) - 1 + offset;
    core_reset_from(access.first_slot_ns + (done_edges + 0.35) * period_ns, low_ns);
  endtask

  // A requester that looks at reg_ack just after each edge. It drops reg_req in the cycle in
  // which reg_ack rose and returns in the cycle in which reg_ack fell, so that the next
  // request can be raised at once, the earliest that the handshake allows. register_access
  // samples on the edge itself and is a cycle slower at both steps.
  task automatic prompt_access(input int id, input logic [127:0] data, output logic [47:0] read_data);
    int waited = 0;

    reg_write = accesses[id].write;
    reg_addr = accesses[id].address;
    reg_wdata = data;
    reg_req = 1'b1;
    accesses[id].request_ns = $realtime;
    current_access = id;
    access_active = 1'b1;
    do begin
      @(posedge reg_clk);
      reg_edge_ns = $realtime;
      #(CHECK_NS);
      waited++;
      if (waited * REG_PERIOD_NS > ACK_TIMEOUT_CYCLES * period_ns) begin
        fail($sformatf("no reg_ack for access %0d to address %h", id, accesses[id].address));
        finish_run();
      end
    end while (!reg_ack);
    read_data = reg_rdata;
    accesses[id].ack_seen = 1'b1;
    reg_req = 1'b0;

    waited = 0;
    do begin
      @(posedge reg_clk);
      reg_edge_ns = $realtime;
      #(CHECK_NS);
      waited++;
      if (waited > 16) begin
        fail($sformatf("reg_ack stays high after reg_req fell, access %0d", id));
        finish_run();
      end
    end while (reg_ack);
    access_active = 1'b0;
    close_access(id);
  endtask

  // The first write rewrites a word with its own data, and an rst_n pulse lands near its done.
  // The second write, of the live word, is raised in the cycle after the first's reg_ack falls.
  task automatic write_after_reset_done(int tree, int live, int lookups [$], int offset, realtime low_ns);
    logic [15:0] address = address_of(tree);
    int first_id = new_access(1'b1, address);
    int second_id = new_access(1'b1, address_of(live));
    logic [47:0] unused;

    start_stream(lookups, 1'b1, second_id);
    clk_cycles(6);
    disturbance_running = 1'b1;
    fork
      pulse_near_done(first_id, offset, low_ns);
    join_none
    align_reg_clk();
    #(DRIVE_NS);
    prompt_access(first_id, data_of(tree), unused);
    prompt_access(second_id, data_of(live), unused);
    while (disturbance_running)
      @(posedge clk);
    stream_on = 1'b0;
    wait_feed_empty();
    start_stream(lookups, 1'b0, second_id);
    wait_quiet();

    while (judged.size() != 0)
      judge(judged.pop_front());
    $display("reset_done_write: column %0d, rst_n %0d cycles from the done for %0.2f ns, first reg_ack %0.3f ns after rst_n rose, next write %0d slots and reg_ack %0.3f ns after its request",
             address[14:13], offset, low_ns, accesses[first_id].ack_ns - accesses[first_id].core_rise_ns,
             accesses[second_id].slots, accesses[second_id].ack_ns - accesses[second_id].request_ns);
  endtask

  task automatic test_reset_done_write();
    int groups [$];
    int first_lookups [$];
    int second_lookups [$];
    int trees [4];
    int stopped;
    int step = 0;

    load_case("root_write");
    set_watchdog(60000, count_ops(OP_WRITE), count_ops(OP_LOOKUP));
    run_records(0, 1'b1, stopped);
    live_groups(stopped, groups);
    if (groups.size() < 2 || address_of(groups[0]) != address_of(groups[1]))
      fail("case root_write needs a LIVE_WRITE that the next one puts back");
    group_lookups(groups[0], 8, first_lookups);
    group_lookups(groups[1], 8, second_lookups);
    foreach (trees[column])
      trees[column] = settled_tree_word(column, stopped);

    // Each column moves the done by one cycle against reg_clk. An even number of
    // steps leaves the live word as loaded.
    foreach (trees[column])
      for (int offset = DONE_OFFSET_FIRST; offset <= DONE_OFFSET_LAST; offset++)
        for (int low = 0; low < 4; low++) begin
          if (step % 2 == 0)
            write_after_reset_done(trees[column], groups[0], first_lookups, offset, reset_low_ns(low));
          else
            write_after_reset_done(trees[column], groups[1], second_lookups, offset, reset_low_ns(low));
          step++;
        end
    $display("reset_done_write: %0d write pairs", step);
    replay_lookups("reset_done_write: after the pulses");
  endtask

  // The read's done follows the reg_clk edge that takes it by a few clk cycles. An
  // acknowledge before the core could have done the read again after rst_n rose rests on
  // the done from before the reset, so the read must return the count from before it.
  task automatic read_across_reset(int counter, int lookups [$], realtime fall_ns, realtime low_ns);
    int id;
    logic [47:0] value;
    realtime counted_from;
    realtime maybe_from;
    realtime redo_ns;
    realtime take_ns;
    longint low;
    longint high;
    longint after;
    bit held;

    // 13 reg_clk periods are 51.74 ns, so each read is taken 0.26 ns later against clk.
    stream_once(lookups);
    wait_quiet();
    align_reg_clk();
    repeat (13) @(posedge reg_clk);
    reg_edge_ns = $realtime;
    counted_from = counted_from_ns[counter];
    maybe_from = maybe_from_ns[counter];
    id = new_access(1'b0, {3'd0, CODE_TOP, 8'(counter)});
    disturbance_running = 1'b1;
    fork
      pulse_after_take(id, fall_ns, low_ns);
    join_none
    register_access(id, '0, value);
    while (disturbance_running)
      @(posedge clk);

    low = count_events(counter, counted_from, accesses[id].request_ns - 3 * period_ns);
    high = count_events(counter, maybe_from, accesses[id].ack_ns);
    after = count_events(counter, accesses[id].core_fall_ns, accesses[id].ack_ns);
    redo_ns = accesses[id].core_rise_ns + REDO_EDGES * period_ns + 2 * REG_PERIOD_NS;
    held = !accesses[id].core_reset_seen || accesses[id].ack_ns < redo_ns;
    if (low == 0)
      fail($sformatf("no %s events before the read, so the two counts cannot be told apart", counter_names[counter]));
    if (held && (longint'(value) < low || longint'(value) > high))
      fail($sformatf("%s counter read acknowledged at %0.3f ns, before a read after rst_n rose at %0.3f ns could be done (%0.3f ns): read %0d, expected the count from before the reset, %0d to %0d",
                     counter_names[counter], accesses[id].ack_ns, accesses[id].core_rise_ns, redo_ns, value, low, high));
    else if (!held && (longint'(value) < low || longint'(value) > high) && longint'(value) > after)
      fail($sformatf("%s counter read across a core reset: read %0d, expected %0d to %0d from before it or at most %0d after it",
                     counter_names[counter], value, low, high, after));
    take_ns = accesses[id].request_ns - DRIVE_NS + REG_PERIOD_NS;
    $display("reset_done_read: taking edge %0.2f ns after a clk edge, rst_n %0.2f ns after it for %0.2f ns, %s counter read %0d (%0d before the reset), reg_ack %0.3f ns after rst_n rose",
             take_ns - period_ns * ($floor(take_ns / period_ns - 0.5) + 0.5), fall_ns, low_ns, counter_names[counter], value, low,
             accesses[id].ack_ns - accesses[id].core_rise_ns);
  endtask

  task automatic pulse_after_take(int id, realtime fall_ns, realtime low_ns);
    while (accesses[id].request_ns == 0.0)
      @(posedge clk);
    core_reset_from(accesses[id].request_ns - DRIVE_NS + REG_PERIOD_NS + fall_ns, low_ns);
  endtask

  task automatic test_reset_done_read();
    int lookups [$];
    int stopped;
    int step = 0;

    load_case("root_write");
    set_watchdog(40000, count_ops(OP_WRITE), 40 * count_ops(OP_LOOKUP));
    run_records(0, 1'b1, stopped);
    collect_ops(OP_LOOKUP, lookups);

    // rst_n falls from before the read's done to after the port could have seen it
    for (int low = 0; low < 2; low++)
      for (realtime fall_ns = 0.0; fall_ns < 10.0; fall_ns += 0.5) begin
        read_across_reset(step % 3, lookups, fall_ns, low == 0 ? 0.1 : 1.6);
        step++;
      end
    $display("reset_done_read: %0d reads", step);
  endtask

  // A write raised once reg_rst_n is low, so that the first, second or third reg_clk edge
  // after the fall sees it. The port must forward nothing until its reset has ended and
  // then do the write once, with one empty slot.
  task automatic write_in_port_reset(int raise_edges, realtime low_ns);
    int id = new_access(1'b1, ABSENT_ADDRESS);
    int waited = 0;

    // idle port, busy and done low
    align_reg_clk();
    repeat (4) @(posedge reg_clk);
    reg_edge_ns = $realtime;
    #(DRIVE_NS);
    reg_rst_n = 1'b0;
    port_release_ns = 1.0e12;
    fork
      release_port_reset(low_ns);
    join_none
    repeat (raise_edges) @(posedge reg_clk);
    #(DRIVE_NS);
    reg_write = 1'b1;
    reg_addr = ABSENT_ADDRESS;
    reg_wdata = '0;
    reg_req = 1'b1;
    accesses[id].request_ns = $realtime;
    current_access = id;
    access_active = 1'b1;

    do begin
      @(posedge reg_clk);
      #(CHECK_NS);
      waited++;
      if (waited * REG_PERIOD_NS > ACK_TIMEOUT_CYCLES * period_ns) begin
        fail($sformatf("no reg_ack for a write raised while reg_rst_n was low, access %0d", id));
        finish_run();
      end
    end while (!reg_ack);
    accesses[id].ack_seen = 1'b1;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      reg_edge_ns = $realtime;
    end while (reg_ack);
    access_active = 1'b0;
    close_access(id);
    if (accesses[id].slots != 0 && accesses[id].first_slot_ns <= port_release_ns)
      fail($sformatf("write %0d raised while reg_rst_n was low took an empty slot in cycle %0d, before reg_rst_n rose at %0.3f ns",
                     id, accesses[id].first_slot, port_release_ns));
    $display("reg_reset_start: reg_rst_n low for %0.3f ns, request raised after %0d reg_clk edges, %0d slots, reg_ack %0.3f ns after reg_rst_n rose",
             low_ns, raise_edges, accesses[id].slots, accesses[id].ack_ns - port_release_ns);
  endtask

  task automatic release_port_reset(realtime low_ns);
    #(low_ns);
    reg_rst_n = 1'b1;
    port_release_ns = $realtime;
  endtask

  task automatic test_reg_reset_start();
    realtime lengths [6] = '{0.001, 2.0, 5.0, 9.0, 17.0, 40.0};
    int step = 0;

    set_watchdog(5000, 3 * $size(lengths), 0);
    for (int raise_edges = 0; raise_edges < 3; raise_edges++)
      foreach (lengths[index]) begin
        write_in_port_reset(raise_edges, lengths[index]);
        step++;
      end
    $display("reg_reset_start: %0d writes", step);
  endtask

  task automatic test_counters();
    int lookups [$];
    int id;
    logic [47:0] value;

    load_case("reset");
    set_watchdog(30000, count_ops(OP_WRITE), count_ops(OP_LOOKUP));
    write_table();
    check_counters("counters: after table load");

    // reads and clears while lookups count
    collect_ops(OP_LOOKUP, lookups);
    start_stream(lookups, 1'b1, -1);
    wait_accepted(30);
    check_counters("counters: read while counting");
    clear_counter(0);
    check_zero_read({3'd0, CODE_TOP, 8'd3});
    check_zero_read({3'd5, CODE_TOP, 8'd255});
    register_write({3'd0, CODE_TOP, 8'd4}, '1, id);
    check_zero_read({3'd0, 5'd0, 8'd0});
    check_zero_read({3'd7, 5'd24, 8'd1});
    check_zero_read({3'd3, 5'd12, 8'd127});
    check_zero_read({3'd2, 5'd20, 8'd0});
    check_counters("counters: read after clearing the hit counter");
    clear_counter(1);
    clear_counter(2);
    stream_on = 1'b0;
    wait_quiet();
    check_counters("counters: quiet after clears");

    // exact values after clearing at rest
    for (int counter = 0; counter < 3; counter++)
      clear_counter(counter);
    for (int counter = 0; counter < 3; counter++) begin
      register_read({3'd0, CODE_TOP, 8'(counter)}, value, id);
      if (value !== '0)
        fail($sformatf("%s counter reads %0d after its clear", counter_names[counter], value));
    end
    toggle_valid = 1'b1;
    stream_once(lookups);
    wait_quiet();
    toggle_valid = 1'b0;
    check_counters("counters: after a toggled stream");
    report_outcomes(1'b0);
  endtask

  function automatic void window_figures(realtime start_ns, realtime close_ns,
                                         output int cycles, output int lookups, output int slots, output int idle);
    cycles = 0;
    lookups = 0;
    slots = 0;
    idle = 0;
    for (int index = 0; index < window_ns.size(); index++)
      if (window_ns[index] > start_ns && window_ns[index] <= close_ns) begin
        cycles++;
        lookups += window_accepted[index];
        slots += window_slot[index];
        idle += !window_valid[index];
      end
  endfunction

  function automatic realtime window_close(realtime ack_ns);
    for (int index = 0; index < window_ns.size(); index++)
      if (window_ns[index] >= ack_ns)
        return window_ns[index];
    return window_ns[window_ns.size() - 1];
  endfunction

  task automatic refresh_burst(int pool [$], int minimum_cycles,
                               output int writes, output realtime start_ns, output realtime last_ack_ns);
    int id;
    logic [47:0] unused;
    longint stop_cycle;

    writes = 0;
    @(posedge clk);
    start_ns = $realtime;
    stop_cycle = cycle + longint'(minimum_cycles);
    while (cycle < stop_cycle) begin
      id = new_access(1'b1, address_of(pool[writes % pool.size()]));
      register_access(id, data_of(pool[writes % pool.size()]), unused);
      last_ack_ns = accesses[id].ack_ns;
      writes++;
    end
  endtask

  task automatic test_reg_rate();
    int lookups [$];
    int pool [$];
    int writes;
    int cycles;
    int accepted;
    int slots;
    int idle;
    realtime start_ns;
    realtime last_ack_ns;
    realtime close_ns;

    load_case("reset");
    set_watchdog(30000, count_ops(OP_WRITE), count_ops(OP_LOOKUP));
    write_table();

    // last write of each word
    for (int index = 0; index < record_count; index++)
      if (op_of(index) == OP_WRITE) begin
        bit final_write = 1'b1;
        for (int later = index + 1; later < record_count; later++)
          if (op_of(later) == OP_WRITE && address_of(later) == address_of(index))
            final_write = 1'b0;
        if (final_write)
          pool.push_back(index);
      end
    if (pool.size() == 0)
      fail("case reset has no table words to rewrite");

    collect_ops(OP_LOOKUP, lookups);
    start_stream(lookups, 1'b1, -1);
    clk_cycles(30);
    window_log_on = 1'b1;
    refresh_burst(pool, 1200, writes, start_ns, last_ack_ns);
    clk_cycles(4);
    window_log_on = 1'b0;
    stream_on = 1'b0;
    wait_quiet();

    close_ns = window_close(last_ack_ns);
    window_figures(start_ns, close_ns, cycles, accepted, slots, idle);
    $display("reg_rate: %0d writes at full rate over %0d cycles, %0d lookups accepted, %0d empty slots",
             writes, cycles, accepted, slots);
    if (slots != writes)
      fail($sformatf("%0d empty slots for %0d writes", slots, writes));
    if (idle == 0 && accepted + slots != cycles)
      fail($sformatf("%0d lookups and %0d slots in %0d cycles", accepted, slots, cycles));
    if (idle != 0)
      fail("req_valid fell during the write burst");
  endtask

  task automatic test_workload();
    int lookups [$];
    int pool [$];
    int writes;
    int cycles;
    int accepted;
    int slots;
    int idle;
    int completed;
    realtime start_ns;
    realtime last_ack_ns;
    realtime close_ns;

    load_case("workload");
    set_watchdog(40000, count_ops(OP_WRITE), count_ops(OP_LOOKUP));
    write_table();
    collect_ops(OP_LOOKUP, lookups);
    collect_ops(OP_REFRESH, pool);
    if (pool.size() == 0)
      fail("case workload has no REFRESH records");
    if (lookups.size() == 0)
      fail("case workload has no LOOKUP records");
    $display("workload: %0d lookups, %0d refresh words", lookups.size(), pool.size());

    // sustained window
    start_stream(lookups, 1'b1, -1);
    clk_cycles(30);
    window_log_on = 1'b1;
    refresh_burst(pool, 2000, writes, start_ns, last_ack_ns);
    clk_cycles(4);
    window_log_on = 1'b0;
    stream_on = 1'b0;
    wait_quiet();

    close_ns = window_close(last_ack_ns);
    window_figures(start_ns, close_ns, cycles, accepted, slots, idle);
    completed = 0;
    for (int id = 0; id < access_count; id++)
      if (accesses[id].ack_ns > start_ns && accesses[id].ack_ns <= close_ns)
        completed++;
    if (idle != 0)
      fail($sformatf("req_valid low in %0d cycles of the window", idle));
    if (slots != completed)
      fail($sformatf("%0d empty slots in the window for %0d completed writes", slots, completed));
    if (cycles < 2000)
      fail($sformatf("window of %0d cycles is shorter than 2000", cycles));
    $display("FIGURE lookups %0d", accepted);
    $display("FIGURE table_writes %0d", completed);
    $display("FIGURE window_cycles %0d", cycles);
    $display("FIGURE latency_cycles %0d", latency_max);
    report_outcomes(1'b0);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    run_name = test_name;

    // Drop both resets after time 0 so that the asynchronous clears see a falling edge.
    #(0.2);
    monitor_on = 1'b1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    clk_cycles(6);
    #(period_ns * 0.5);
    rst_n = 1'b1;
    #(REG_PERIOD_NS * 1.3);
    reg_rst_n = 1'b1;
    while (guard)
      @(posedge clk);
    powered_up = 1'b1;
    $display("test %s: out of reset at cycle %0d, clk period %0.3f ns", test_name, cycle, period_ns);

    // Tests named together, separated by commas, run one after the other.
    for (int first = 0, index = 0; index <= run_name.len(); index++)
      if (index == run_name.len() || run_name[index] == ",") begin
        test_name = run_name.substr(first, index - 1);
        run_test();
        first = index + 1;
      end
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "lookup": test_lookup();
      "fallback": test_case_run("fallback");
      "gating": test_case_run("gating");
      "root_write": test_root_write();
      "absent": test_case_run("absent");
      "core_reset": test_core_reset();
      "reset_done_write": test_reset_done_write();
      "reset_done_read": test_reset_done_read();
      "reg_reset": test_reg_reset();
      "reg_reset_start": test_reg_reset_start();
      "counters": test_counters();
      "reg_rate": test_reg_rate();
      "workload": test_workload();
      "dense": test_dense();
      "short_reset": test_short_reset();
      default: fail({"unknown test '", test_name, "'"});
    endcase

    wait_quiet();
  endtask

endmodule
