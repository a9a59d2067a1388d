`timescale 1ns/1ps

module mrl_fourstate_tb;

  localparam real CLK_HALF_NS = 0.5;
  localparam real REG_HALF_NS = 2.0;
  localparam real REG_START_NS = 0.37;
  localparam real DRIVE_NS = 0.1;
  localparam int CORE_SETTLE_CYCLES = 4;    // clk cycles after rst_n falls before checks start
  localparam int PORT_SETTLE_CYCLES = 4;    // reg_clk cycles after reg_rst_n falls
  localparam int RESET_CYCLES = 12;         // reg_clk cycles, at least 8 of each clock
  localparam int IDLE_CYCLES = 40;
  localparam int ACK_TIMEOUT_CYCLES = 400;
  localparam int MAX_REPORTS = 20;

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
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(REG_START_NS);
    forever #(REG_HALF_NS) reg_clk = ~reg_clk;
  end

  // CHECK WINDOWS
  // A window opens a few cycles after its reset falls and stays open to the end.
  logic core_checked = 1'b0;
  logic port_checked = 1'b0;
  int core_fall_cycles = -1;
  int port_fall_cycles = -1;
  int core_cycles = 0;
  int port_cycles = 0;
  int unknown_samples = 0;
  int reports = 0;
  string phase = "power-up";

  always @(negedge rst_n) core_fall_cycles = 0;
  always @(negedge reg_rst_n) port_fall_cycles = 0;

  task automatic report_unknown(string name, logic value);
    unknown_samples++;
    if (reports < MAX_REPORTS)
      $display("FOURSTATE UNKNOWN %s=%b at %0t ps, phase %s", name, value, $time, phase);
    reports++;
  endtask

  // Outputs are sampled at the falling edge, away from every rising edge.
  always @(negedge clk) begin
    if (core_fall_cycles >= 0 && core_fall_cycles < CORE_SETTLE_CYCLES)
      core_fall_cycles++;
    else if (core_fall_cycles >= CORE_SETTLE_CYCLES)
      core_checked = 1'b1;
    if (core_checked) begin
      core_cycles++;
      if ($isunknown(req_ready))
        report_unknown("req_ready", req_ready);
      if ($isunknown(res_valid))
        report_unknown("res_valid", res_valid);
    end
  end

  always @(negedge reg_clk) begin
    if (port_fall_cycles >= 0 && port_fall_cycles < PORT_SETTLE_CYCLES)
      port_fall_cycles++;
    else if (port_fall_cycles >= PORT_SETTLE_CYCLES)
      port_checked = 1'b1;
    if (port_checked) begin
      port_cycles++;
      if ($isunknown(reg_ack))
        report_unknown("reg_ack", reg_ack);
    end
  end

  // REGISTER PORT
  int failures = 0;

  task automatic register_access(input logic write, input logic [15:0] address, input logic [127:0] data);
    int waited;

    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b1) begin
      $display("FOURSTATE ERROR no reg_ack for address %h", address);
      failures++;
    end
    #(DRIVE_NS);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b0) begin
      $display("FOURSTATE ERROR reg_ack stays up for address %h", address);
      failures++;
    end
  endtask

  // LOOKUPS
  task automatic lookups(int count, logic [31:0] source, logic [31:0] group);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      #(DRIVE_NS);
      req_valid = 1'b1;
      req_src = source + index;
      req_grp = group + (index << 8);
      req_iif = index[11:0];
      req_tag = index[7:0];
    end
    @(posedge clk);
    #(DRIVE_NS);
    req_valid = 1'b0;
  endtask

  // SEQUENCE
  initial begin
    repeat (3) @(posedge reg_clk);

    phase = "reset";
    #(DRIVE_NS);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(DRIVE_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);
    if (req_ready !== 1'b1) begin
      $display("FOURSTATE ERROR req_ready is %b after %0d idle cycles", req_ready, IDLE_CYCLES);
      failures++;
    end

    // Root, level, vector and result words of slice 0, then a word of slice 7.
    phase = "writes";
    register_access(1'b1, {3'd0, 5'd0, 8'h80}, 128'h0080_0001);
    register_access(1'b1, {3'd0, 5'd1, 8'h0a}, 128'h0081_0001);
    register_access(1'b1, {3'd0, 5'd2, 8'h01}, 128'h0001_0000_0080_0000);
    register_access(1'b1, {3'd0, 5'd16, 8'h00}, {128{1'b1}});
    register_access(1'b1, {3'd0, 5'd24, 8'h00}, 128'h1000_0005);
    register_access(1'b1, {3'd7, 5'd0, 8'h00}, 128'h1);

    phase = "lookups";
    lookups(8, 32'h0a00_0001, 32'he000_0001);
    repeat (30) @(posedge clk);

    phase = "lookups with a write";
    fork
      lookups(20, 32'h0a01_0000, 32'he800_0000);
      register_access(1'b1, {3'd3, 5'd20, 8'h00}, {64'h0, 64'hffff});
    join
    repeat (30) @(posedge clk);

    phase = "counter read";
    register_access(1'b0, {3'd0, 5'd31, 8'h00}, 128'h0);

    phase = "core reset in traffic";
    fork
      lookups(16, 32'h0a00_0100, 32'he000_0100);
      begin
        repeat (6) @(posedge clk);
        #(DRIVE_NS);
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #(DRIVE_NS);
        rst_n = 1'b1;
      end
    join
    repeat (40) @(posedge clk);

    phase = "port reset";
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b0;
    repeat (2) @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
    register_access(1'b1, {3'd1, 5'd24, 8'h01}, 128'h5);

    phase = "done";
    repeat (10) @(posedge clk);
    $display("FOURSTATE checked %0d clk cycles and %0d reg_clk cycles, %0d unknown, %0d errors",
             core_cycles, port_cycles, unknown_samples, failures);
    $finish;
  end

endmodule
