`timescale 1ns/1ps

module mrl_slice_tb;

  // A middle column, where the lookup case has west, own and east winners.
  localparam int SLICE = 2;
  localparam int RULES_PER_SLICE = 512;
  localparam int CASE_DEPTH = 16384;
  localparam int HISTORY = 64;
  localparam int RESULT_EDGES = 19;
  localparam int ACK_EDGES = 18;
  // The next command goes out once the last one's wr_ack is back.
  localparam int WRITE_SPACING = 20;
  localparam int POWER_UP_EDGES = 24;
  localparam int RESET_EDGES = 3;
  localparam int MAX_ERRORS = 20;
  localparam int WATCHDOG_EDGES = 20000;
  localparam int FOREIGN_EVERY = 12;        // own words between writes for other slices
  localparam int ABSENT_EVERY = 20;         // own words between writes of absent words
  localparam real DRIVE_NS = 0.05;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_LOOKUP = 4'd2;

  // PORTS
  logic clk = 1'b0;
  logic rst_in = 1'b1;
  wire rst_out;
  logic [2:0] slice_id = 3'(SLICE);
  logic req_valid_in = 1'b0;
  logic [31:0] req_src_in = '0;
  logic [27:0] req_grp_in = '0;
  wire req_valid_out;
  wire [31:0] req_src_out;
  wire [27:0] req_grp_out;
  logic wr_valid_in = 1'b0;
  logic [15:0] wr_addr_in = '0;
  logic [127:0] wr_data_in = '0;
  wire wr_valid_out;
  wire [15:0] wr_addr_out;
  wire [127:0] wr_data_out;
  wire wr_ack;
  logic res_hit_in = 1'b0;
  logic [11:0] res_rule_in = '0;
  logic [31:0] res_word_in = '0;
  wire res_valid_out;
  wire res_hit_out;
  wire [11:0] res_rule_out;
  wire [31:0] res_word_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [3:0] scan_in = '0;
  wire [3:0] scan_out;

  mrl_slice dut (
    .clk(clk),
    .rst_in(rst_in),
    .rst_out(rst_out),
    .slice_id(slice_id),
    .req_valid_in(req_valid_in),
    .req_src_in(req_src_in),
    .req_grp_in(req_grp_in),
    .req_valid_out(req_valid_out),
    .req_src_out(req_src_out),
    .req_grp_out(req_grp_out),
    .wr_valid_in(wr_valid_in),
    .wr_addr_in(wr_addr_in),
    .wr_data_in(wr_data_in),
    .wr_valid_out(wr_valid_out),
    .wr_addr_out(wr_addr_out),
    .wr_data_out(wr_data_out),
    .wr_ack(wr_ack),
    .res_hit_in(res_hit_in),
    .res_rule_in(res_rule_in),
    .res_word_in(res_word_in),
    .res_valid_out(res_valid_out),
    .res_hit_out(res_hit_out),
    .res_rule_out(res_rule_out),
    .res_word_out(res_word_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCK
  real period_ns = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // RUN STATE
  string test_name = "";
  int error_count = 0;
  bit finished = 1'b0;
  bit monitor_on = 1'b0;
  longint edge_count = 0;
  logic [255:0] records [0:CASE_DEPTH-1];
  int record_count = 0;

  // What stood on the input pins at each edge, by edge number modulo HISTORY
  bit rst_at [HISTORY];
  bit valid_at [HISTORY];
  logic [31:0] src_at [HISTORY];
  logic [27:0] grp_at [HISTORY];
  bit command_at [HISTORY];
  logic [15:0] address_at [HISTORY];
  logic [127:0] data_at [HISTORY];
  int lookup_at [HISTORY];           // record of the lookup, -1 for a slot without one
  bit west_at [HISTORY];             // res_hit_in for that lookup
  logic [11:0] west_rule_at [HISTORY];
  logic [31:0] west_word_at [HISTORY];
  int epoch_at [HISTORY];
  bit judged_at [HISTORY];           // the table is complete for the lookup

  int epoch = 0;
  bit table_loaded = 1'b0;
  bit reset_driven = 1'b0;
  longint last_reset_edge = -1000;
  longint ack_edge = -1;             // after this edge wr_ack must be high
  longint last_command_edge = -1000;
  int commands_sent = 0;
  int acks_seen = 0;
  int acks_expected = 0;
  int lookups_sent = 0;
  int results_judged = 0;
  int results_dropped = 0;
  int own_hits = 0;
  int west_hits = 0;
  int injected_hits = 0;
  int misses = 0;

  // REPORTING
  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("summary: %0d lookups, %0d results judged (%0d own hits, %0d west hits, %0d of them injected, %0d misses), %0d dropped by reset",
             lookups_sent, results_judged, own_hits, west_hits, injected_hits, misses, results_dropped);
    $display("summary: %0d wr_ack pulses for %0d writes that name slice %0d", acks_seen, acks_expected, SLICE);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endfunction

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL [%s] edge %0d (%0.3f ns): %s", test_name, edge_count, $realtime, message);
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

  function automatic logic [55:0] expected_of(int index);
    return records[index][55:0];
  endfunction

  task automatic load_case(string name);
    string path = {"tests/cases/", name, ".hex"};
    int handle = $fopen(path, "r");
    bit ended = 1'b0;

    if (handle == 0) begin
      fail({"cannot open case file ", path});
      finish_run();
      return;
    end
    $fclose(handle);
    for (int index = 0; index < CASE_DEPTH; index++)
      records[index] = '1;
    $readmemh(path, records);
    record_count = 0;
    for (int index = 0; index < CASE_DEPTH && !ended; index++) begin
      if ($isunknown(records[index]) || op_of(index) > 4'd8) begin
        fail($sformatf("case %s record %0d cannot be read", name, index));
        finish_run();
        return;
      end
      if (op_of(index) == OP_END)
        ended = 1'b1;
      else
        record_count++;
    end
    if (!ended || record_count == 0) begin
      fail($sformatf("case %s has no records or no END record", name));
      finish_run();
    end
    $display("case %s: %0d records", name, record_count);
  endtask

  // EXPECTED RESULT
  // The case gives the top's result. A lookup won by a slice west of this one arrives
  // on res_*_in, one won here is the slice's own hit, and one won further east or
  // missed is a miss here unless the bench puts a west hit on res_*_in.
  function automatic int winner_of(int index);
    logic [55:0] expected = expected_of(index);
    return expected[47] ? int'(expected[43:32]) / RULES_PER_SLICE : -1;
  endfunction

  function automatic string describe(int index, longint pin_edge);
    logic [55:0] expected = expected_of(index);
    return $sformatf("lookup of record %0d (src %h grp %h) on the pins at edge %0d, case result %h",
                     index, records[index][139:108], records[index][107:76], pin_edge, expected);
  endfunction

  function automatic void judge_result(longint pin_edge);
    int slot = int'(pin_edge % HISTORY);
    int index = lookup_at[slot];
    logic [55:0] expected = expected_of(index);
    bit hit;
    logic [11:0] rule;
    logic [31:0] word;

    if (west_at[slot]) begin
      hit = 1'b1;
      rule = west_rule_at[slot];
      word = west_word_at[slot];
    end else begin
      hit = winner_of(index) == SLICE;
      rule = expected[43:32];
      word = expected[31:0];
    end
    results_judged++;
    if (res_hit_out !== hit)
      fail($sformatf("%s: res_hit_out %b, expected %b (west %b)", describe(index, pin_edge), res_hit_out, hit, west_at[slot]));
    else if (hit && (res_rule_out !== rule || res_word_out !== word))
      fail($sformatf("%s: rule %h word %h, expected rule %h word %h (west %b)", describe(index, pin_edge),
                     res_rule_out, res_word_out, rule, word, west_at[slot]));
    if (!hit)
      misses++;
    else if (west_at[slot])
      west_hits++;
    else
      own_hits++;
  endfunction

  // MONITOR
  // At each edge the inputs are those that the slice samples there, and the outputs are
  // still those of the previous edge.
  always @(posedge clk) begin
    longint now;
    longint previous;
    longint pin_edge;
    int slot;
    int previous_slot;
    int reset_slot;                  // rst_out before the previous edge
    int pin_slot;
    bit reset_seen;

    now = edge_count;
    previous = now - 1;
    pin_edge = previous - RESULT_EDGES;
    slot = int'(now % HISTORY);
    previous_slot = int'((now + HISTORY - 1) % HISTORY);
    reset_slot = int'((now + HISTORY - 2) % HISTORY);
    pin_slot = int'((now + 2 * HISTORY - 1 - RESULT_EDGES) % HISTORY);
    rst_at[slot] = rst_in;
    valid_at[slot] = req_valid_in;
    src_at[slot] = req_src_in;
    grp_at[slot] = req_grp_in;
    command_at[slot] = wr_valid_in;
    address_at[slot] = wr_addr_in;
    data_at[slot] = wr_data_in;
    epoch_at[slot] = epoch;

    if (monitor_on) begin
      if (now > WATCHDOG_EDGES) begin
        fail($sformatf("watchdog: run exceeded %0d edges", WATCHDOG_EDGES));
        finish_run();
      end

      // stage 0 registers
      if (rst_out !== rst_at[previous_slot])
        fail($sformatf("rst_out %b after edge %0d, rst_in was %b there", rst_out, previous, rst_at[previous_slot]));
      if (req_valid_out !== (valid_at[previous_slot] && !rst_at[reset_slot]))
        fail($sformatf("req_valid_out %b after edge %0d, req_valid_in was %b there and rst_out %b before it",
                       req_valid_out, previous, valid_at[previous_slot], rst_at[reset_slot]));
      if (req_valid_out && (req_src_out !== src_at[previous_slot] || req_grp_out !== grp_at[previous_slot]))
        fail($sformatf("req_src_out %h req_grp_out %h after edge %0d, expected %h %h", req_src_out, req_grp_out,
                       previous, src_at[previous_slot], grp_at[previous_slot]));
      if (wr_valid_out !== (command_at[previous_slot] && !rst_at[reset_slot]))
        fail($sformatf("wr_valid_out %b after edge %0d, wr_valid_in was %b there", wr_valid_out, previous,
                       command_at[previous_slot]));
      if (wr_valid_out && (wr_addr_out !== address_at[previous_slot] || wr_data_out !== data_at[previous_slot]))
        fail($sformatf("wr_addr_out %h wr_data_out %h after edge %0d, expected %h %h", wr_addr_out, wr_data_out,
                       previous, address_at[previous_slot], data_at[previous_slot]));

      // write acknowledge
      if (wr_ack !== (previous == ack_edge))
        fail($sformatf("wr_ack %b after edge %0d, expected %b (acknowledge due after edge %0d)",
                       wr_ack, previous, previous == ack_edge, ack_edge));
      if (wr_ack === 1'b1 && previous == ack_edge)
        acks_seen++;

      // results, 19 edges after the request
      reset_seen = last_reset_edge >= pin_edge - 1;
      if (pin_edge >= 0 && lookup_at[pin_slot] >= 0 && valid_at[pin_slot]) begin
        if (res_valid_out === 1'b1) begin
          if (judged_at[pin_slot])
            judge_result(pin_edge);
        end else if (reset_seen || epoch_at[pin_slot] != epoch)
          results_dropped++;
        else
          fail($sformatf("%s: no res_valid_out after edge %0d", describe(lookup_at[pin_slot], pin_edge), previous));
      end else if (res_valid_out !== 1'b0) begin
        fail($sformatf("res_valid_out %b after edge %0d, but no lookup was on the pins at edge %0d",
                       res_valid_out, previous, pin_edge));
      end
    end
    edge_count++;
  end

  // DRIVER
  // Inputs change just after an edge, for the next one. The west result of a lookup is put
  // on res_*_in for its stage 19, and random values stand on every pin that is not valid.
  task automatic drive(bit valid, int index, bit command, logic [15:0] address, logic [127:0] data);
    longint next;
    int slot;
    int pin_slot;

    @(posedge clk);
    #(DRIVE_NS);
    next = edge_count;
    slot = int'(next % HISTORY);
    pin_slot = int'((next + HISTORY - RESULT_EDGES) % HISTORY);

    rst_in = reset_driven;
    req_valid_in = valid;
    req_src_in = valid ? records[index][139:108] : $urandom;
    req_grp_in = valid ? records[index][103:76] : 28'($urandom);
    lookup_at[slot] = valid ? index : -1;
    judged_at[slot] = table_loaded;
    if (valid) begin
      int winner = winner_of(index);
      lookups_sent++;
      west_at[slot] = 1'b0;
      west_rule_at[slot] = 12'($urandom);
      west_word_at[slot] = $urandom;
      if (winner >= 0 && winner < SLICE) begin
        west_at[slot] = 1'b1;
        west_rule_at[slot] = expected_of(index)[43:32];
        west_word_at[slot] = expected_of(index)[31:0];
      end else if ($urandom_range(3) == 0) begin
        west_at[slot] = 1'b1;
        injected_hits++;
      end
    end

    wr_valid_in = command;
    wr_addr_in = command ? address : 16'($urandom);
    wr_data_in = command ? data : {$urandom, $urandom, $urandom, $urandom};
    if (command) begin
      last_command_edge = next;
      commands_sent++;
      if (int'(address[15:13]) == SLICE) begin
        ack_edge = next + ACK_EDGES;
        acks_expected++;
      end
    end

    if (lookup_at[pin_slot] >= 0 && valid_at[pin_slot] && edge_count >= RESULT_EDGES) begin
      res_hit_in = west_at[pin_slot];
      res_rule_in = west_at[pin_slot] ? west_rule_at[pin_slot] : 12'($urandom);
      res_word_in = west_at[pin_slot] ? west_word_at[pin_slot] : $urandom;
    end else begin
      res_hit_in = 1'($urandom);
      res_rule_in = 12'($urandom);
      res_word_in = $urandom;
    end
  endtask

  function automatic bit coin(int share_percent);
    return $urandom_range(99) < share_percent;
  endfunction

  task automatic idle_cycle();
    drive(1'b0, -1, 1'b0, '0, '0);
  endtask

  // A write command comes with the slot of its edge, which may hold a lookup, and the
  // slot of the next edge is left empty, as the dispatch unit does. Lookups beside the
  // load read a half-written table, so only their valid bits and timing are judged.
  task automatic write_command(logic [15:0] address, logic [127:0] data, int filler [$]);
    while (edge_count < last_command_edge + WRITE_SPACING)
      drive(coin(60), filler[$urandom_range(filler.size() - 1)], 1'b0, '0, '0);
    drive(coin(60), filler[$urandom_range(filler.size() - 1)], 1'b1, address, data);
    idle_cycle();
  endtask

  task automatic stream(int lookups [$], int share_percent);
    foreach (lookups[position]) begin
      while (!coin(share_percent))
        idle_cycle();
      drive(1'b1, lookups[position], 1'b0, '0, '0);
    end
  endtask

  task automatic drain();
    repeat (RESULT_EDGES + 4)
      idle_cycle();
  endtask

  // rst_in is high at the given number of edges, with no request or command on the pins.
  // The west results of the lookups in flight still arrive.
  task automatic pulse_reset(int edges);
    reset_driven = 1'b1;
    epoch++;
    repeat (edges)
      idle_cycle();
    reset_driven = 1'b0;
    last_reset_edge = edge_count;
  endtask

  // TEST
  task automatic test_slice_ports();
    int own_words [$];
    int foreign_words [$];
    int lookups [$];
    int stopped;
    int absent_row = 0;

    load_case("lookup");
    for (int index = 0; index < record_count; index++)
      if (op_of(index) == OP_WRITE && int'(address_of(index)[15:13]) == SLICE)
        own_words.push_back(index);
      else if (op_of(index) == OP_WRITE)
        foreign_words.push_back(index);
      else if (op_of(index) == OP_LOOKUP)
        lookups.push_back(index);
    if (own_words.size() == 0 || foreign_words.size() == 0 || lookups.size() == 0) begin
      fail($sformatf("case lookup has %0d words of slice %0d, %0d of others and %0d lookups",
                     own_words.size(), SLICE, foreign_words.size(), lookups.size()));
      finish_run();
    end

    // Table load. Words of other slices go out inverted at this slice's addresses, and
    // absent codes and level rows at this slice, none of which may change its table.
    foreach (own_words[position]) begin
      write_command(address_of(own_words[position]), data_of(own_words[position]), lookups);
      if (position % FOREIGN_EVERY == 0) begin
        int other = foreign_words[$urandom_range(foreign_words.size() - 1)];
        logic [15:0] address = address_of(other);
        write_command(address, ~data_of(own_words[position]), lookups);
        address[12:0] = address_of(own_words[position])[12:0];
        write_command(address, ~data_of(own_words[position]), lookups);
      end
      if (position % ABSENT_EVERY == 0) begin
        logic [4:0] code = 5'(absent_row % 2 == 0 ? 13 + absent_row % 3 : 25 + absent_row % 6);
        write_command({3'(SLICE), code, 8'(absent_row)}, ~data_of(own_words[position]), lookups);
        write_command({3'(SLICE), 5'(2 + absent_row % 11), 8'(128 + absent_row)}, ~data_of(own_words[position]), lookups);
        absent_row++;
      end
    end
    drain();
    table_loaded = 1'b1;
    $display("slice_ports: table of slice %0d loaded, %0d words, %0d commands of which %0d name the slice",
             SLICE, own_words.size(), commands_sent, acks_expected);

    // Lookups, sparse, then held on with a reset in mid-traffic, then replayed after it.
    stream(lookups, 70);
    drain();
    $display("slice_ports: sparse stream judged, %0d results", results_judged);
    stopped = lookups.size() / 3;
    stream(lookups[0:stopped - 1], 100);
    pulse_reset(RESET_EDGES);
    repeat (2)
      idle_cycle();
    stream(lookups[stopped:$], 100);
    drain();
    stream(lookups, 85);
    drain();
    $display("slice_ports: held stream with a reset after %0d lookups judged", stopped);

    if (acks_seen != acks_expected)
      fail($sformatf("%0d wr_ack pulses for %0d writes", acks_seen, acks_expected));
    if (own_hits == 0 || west_hits == 0 || injected_hits == 0 || misses == 0)
      fail("the run does not reach every merge outcome (own hit, west hit, injected west hit, miss)");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    for (int slot = 0; slot < HISTORY; slot++) begin
      lookup_at[slot] = -1;
      rst_at[slot] = 1'b1;
      valid_at[slot] = 1'b0;
      command_at[slot] = 1'b0;
    end

    // power-up reset, the monitor on once the reset has reached every register
    repeat (4)
      @(posedge clk);
    #(DRIVE_NS);
    monitor_on = 1'b1;
    repeat (POWER_UP_EDGES - 4)
      @(posedge clk);
    #(DRIVE_NS);
    rst_in = 1'b0;
    last_reset_edge = edge_count - 1;
    $display("test %s: slice %0d out of reset at edge %0d, clk period %0.3f ns", test_name, SLICE, edge_count, period_ns);

    case (test_name)
      "slice_ports": test_slice_ports();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    drain();
    finish_run();
  end

endmodule
