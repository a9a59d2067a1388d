// Top level of Cashel-MRL with its west and east strips and the 2x4 slice array.
module mrl_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [31:0]  req_src,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  req_grp,       // bits 31:28 are not examined
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [11:0]  req_iif,
    input  logic [7:0]   req_tag,
    output logic         res_valid,
    output logic [55:0]  res_data,
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [127:0] reg_wdata,
    output logic         reg_ack,
    output logic [47:0]  reg_rdata,
    input  logic         scan_en,
    input  logic         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]   scan_in,       // chains 8 and 9 are joined at scan insertion
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]   scan_out
);

    // RESETS
    logic core_rst_sync_n;
    logic core_reset;
    logic port_rst_sync_n;
    logic port_reset;

    mrl_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_sync_n),
        .reset      (core_reset)
    );

    mrl_reset_sync u_port_reset_sync (
        .clk        (reg_clk),
        .rst_n      (reg_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (port_rst_sync_n),
        .reset      (port_reset)
    );

    // REGISTER PORT
    logic         port_req;
    logic         held_write;
    logic [15:0]  held_addr;
    logic [127:0] held_wdata;
    logic         core_busy;
    logic         core_done;
    logic         port_req_sync;
    logic         core_busy_sync;
    logic         core_done_sync;
    logic [47:0]  snapshot;

    mrl_regport u_regport (
        .reg_clk    (reg_clk),
        .reset      (port_reset),
        .rst_sync_n (port_rst_sync_n),
        .reg_req    (reg_req),
        .reg_write  (reg_write),
        .reg_addr   (reg_addr),
        .reg_wdata  (reg_wdata),
        .reg_ack    (reg_ack),
        .reg_rdata  (reg_rdata),
        .core_busy  (core_busy_sync),
        .core_done  (core_done_sync),
        .snapshot   (snapshot),
        .port_req   (port_req),
        .held_write (held_write),
        .held_addr  (held_addr),
        .held_wdata (held_wdata)
    );

    // LEVEL SYNCHRONIZERS
    // Not cleared by the core reset, so that the core sees a held request
    // and its withdrawal as soon as it leaves reset.
    mrl_sync #(
        .RESET_VALUE (1'b0)
    ) u_port_req_sync (
        .clk       (clk),
        .reset     (1'b0),
        .level_in  (port_req),
        .level_out (port_req_sync)
    );

    mrl_sync #(
        .RESET_VALUE (1'b1)
    ) u_busy_sync (
        .clk       (reg_clk),
        .reset     (port_reset),
        .level_in  (core_busy),
        .level_out (core_busy_sync)
    );

    mrl_sync #(
        .RESET_VALUE (1'b0)
    ) u_done_sync (
        .clk       (reg_clk),
        .reset     (port_reset),
        .level_in  (core_done),
        .level_out (core_done_sync)
    );

    // REGISTER COMMANDS
    logic         write_start;
    logic         write_done;
    logic [15:0]  command_addr;
    logic [127:0] command_data;
    logic         snapshot_load;
    logic [1:0]   snapshot_select;
    logic [2:0]   counter_clear;

    mrl_regcore u_regcore (
        .clk             (clk),
        .reset           (core_reset),
        .port_req        (port_req_sync),
        .held_write      (held_write),
        .held_addr       (held_addr),
        .held_wdata      (held_wdata),
        .busy            (core_busy),
        .done            (core_done),
        .write_start     (write_start),
        .command_addr    (command_addr),
        .command_data    (command_data),
        .write_done      (write_done),
        .snapshot_load   (snapshot_load),
        .snapshot_select (snapshot_select),
        .counter_clear   (counter_clear)
    );

    // WEST STRIP RETURNS
    // wr_ack of column 3 crosses the whole array, so it takes two registers
    // on its way to the dispatch unit.
    logic [7:0] wr_ack;
    logic [7:0] write_ack_return;
    logic [7:0] write_ack;
    logic       rst_east [8];
    logic       rows_in_reset;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_ack_return <= 8'd0;
            write_ack <= 8'd0;
        end else begin
            write_ack_return <= wr_ack;
            write_ack <= write_ack_return;
        end
    end

    always_ff @(posedge clk) begin
        rows_in_reset <= rst_east[3] || rst_east[7];
    end

    // DISPATCH
    logic         slot_valid;
    logic [31:0]  slot_src;
    logic [27:0]  slot_grp;
    logic [11:0]  slot_iif;
    logic [7:0]   slot_tag;
    logic         wr_valid;
    logic [15:0]  wr_addr;
    logic [127:0] wr_data;

    mrl_dispatch u_dispatch (
        .clk           (clk),
        .reset         (core_reset),
        .rst_sync_n    (core_rst_sync_n),
        .test_mode     (test_mode),
        .req_valid     (req_valid),
        .req_ready     (req_ready),
        .req_src       (req_src),
        .req_grp       (req_grp[27:0]),
        .req_iif       (req_iif),
        .req_tag       (req_tag),
        .write_start   (write_start),
        .command_addr  (command_addr),
        .command_data  (command_data),
        .write_done    (write_done),
        .rows_in_reset (rows_in_reset),
        .write_ack     (write_ack),
        .slot_valid    (slot_valid),
        .slot_src      (slot_src),
        .slot_grp      (slot_grp),
        .slot_iif      (slot_iif),
        .slot_tag      (slot_tag),
        .wr_valid      (wr_valid),
        .wr_addr       (wr_addr),
        .wr_data       (wr_data)
    );

    // DELAY LINE
    logic        line_valid;
    logic [11:0] line_iif;
    logic [7:0]  line_tag;

    mrl_delay_line u_delay_line (
        .clk       (clk),
        .reset     (core_reset),
        .test_mode (test_mode),
        .valid_in  (slot_valid),
        .iif_in    (slot_iif),
        .tag_in    (slot_tag),
        .valid_out (line_valid),
        .iif_out   (line_iif),
        .tag_out   (line_tag)
    );

    // SLICE ARRAY WIRING
    // Index s is slice s. Column 0 of each row is fed from the west strip and
    // every other slice from its west neighbour.
    logic         rst_west [8];
    logic         valid_west [8];
    logic [31:0]  src_west [8];
    logic [27:0]  grp_west [8];
    logic         wr_valid_west [8];
    logic [15:0]  wr_addr_west [8];
    logic [127:0] wr_data_west [8];
    logic         hit_west [8];
    logic [11:0]  rule_west [8];
    logic [31:0]  word_west [8];
    logic [3:0]   scan_west [8];

    // Column 3 drives only the merge, the reset return and scan_out, so its
    // request and write outputs have no load.
    /* verilator lint_off UNUSEDSIGNAL */
    logic         valid_east [8];
    logic [31:0]  src_east [8];
    logic [27:0]  grp_east [8];
    logic         wr_valid_east [8];
    logic [15:0]  wr_addr_east [8];
    logic [127:0] wr_data_east [8];
    logic         res_valid_east [8];
    /* verilator lint_on UNUSEDSIGNAL */
    logic         hit_east [8];
    logic [11:0]  rule_east [8];
    logic [31:0]  word_east [8];
    logic [3:0]   scan_east [8];

    for (genvar slice = 0; slice < 8; slice++) begin : g_west
        if (slice % 4 == 0) begin : g_column_0
            assign rst_west[slice] = core_reset;
            assign valid_west[slice] = slot_valid;
            assign src_west[slice] = slot_src;
            assign grp_west[slice] = slot_grp;
            assign wr_valid_west[slice] = wr_valid;
            assign wr_addr_west[slice] = wr_addr;
            assign wr_data_west[slice] = wr_data;
            assign hit_west[slice] = 1'b0;
            assign rule_west[slice] = 12'd0;
            assign word_west[slice] = 32'd0;
            assign scan_west[slice] = scan_in[slice+3:slice];
        end else begin : g_column_n
            assign rst_west[slice] = rst_east[slice-1];
            assign valid_west[slice] = valid_east[slice-1];
            assign src_west[slice] = src_east[slice-1];
            assign grp_west[slice] = grp_east[slice-1];
            assign wr_valid_west[slice] = wr_valid_east[slice-1];
            assign wr_addr_west[slice] = wr_addr_east[slice-1];
            assign wr_data_west[slice] = wr_data_east[slice-1];
            assign hit_west[slice] = hit_east[slice-1];
            assign rule_west[slice] = rule_east[slice-1];
            assign word_west[slice] = word_east[slice-1];
            assign scan_west[slice] = scan_east[slice-1];
        end
    end

    // SLICES
    mrl_slice u_slice_0 (
        .clk           (clk),
        .rst_in        (rst_west[0]),
        .rst_out       (rst_east[0]),
        .slice_id      (3'd0),
        .req_valid_in  (valid_west[0]),
        .req_src_in    (src_west[0]),
        .req_grp_in    (grp_west[0]),
        .req_valid_out (valid_east[0]),
        .req_src_out   (src_east[0]),
        .req_grp_out   (grp_east[0]),
        .wr_valid_in   (wr_valid_west[0]),
        .wr_addr_in    (wr_addr_west[0]),
        .wr_data_in    (wr_data_west[0]),
        .wr_valid_out  (wr_valid_east[0]),
        .wr_addr_out   (wr_addr_east[0]),
        .wr_data_out   (wr_data_east[0]),
        .wr_ack        (wr_ack[0]),
        .res_hit_in    (hit_west[0]),
        .res_rule_in   (rule_west[0]),
        .res_word_in   (word_west[0]),
        .res_valid_out (res_valid_east[0]),
        .res_hit_out   (hit_east[0]),
        .res_rule_out  (rule_east[0]),
        .res_word_out  (word_east[0]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_west[0]),
        .scan_out      (scan_east[0])
    );

    mrl_slice u_slice_1 (
        .clk           (clk),
        .rst_in        (rst_west[1]),
        .rst_out       (rst_east[1]),
        .slice_id      (3'd1),
        .req_valid_in  (valid_west[1]),
        .req_src_in    (src_west[1]),
        .req_grp_in    (grp_west[1]),
        .req_valid_out (valid_east[1]),
        .req_src_out   (src_east[1]),
        .req_grp_out   (grp_east[1]),
        .wr_valid_in   (wr_valid_west[1]),
        .wr_addr_in    (wr_addr_west[1]),
        .wr_data_in    (wr_data_west[1]),
        .wr_valid_out  (wr_valid_east[1]),
        .wr_addr_out   (wr_addr_east[1]),
        .wr_data_out   (wr_data_east[1]),
        .wr_ack        (wr_ack[1]),
        .res_hit_in    (hit_west[1]),
        .res_rule_in   (rule_west[1]),
        .res_word_in   (word_west[1]),
        .res_valid_out (res_valid_east[1]),
        .res_hit_out   (hit_east[1]),
        .res_rule_out  (rule_east[1]),
        .res_word_out  (word_east[1]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_west[1]),
        .scan_out      (scan_east[1])
    );

    mrl_slice u_slice_2 (
        .clk           (clk),
        .rst_in        (rst_west[2]),
        .rst_out       (rst_east[2]),
        .slice_id      (3'd2),
        .req_valid_in  (valid_west[2]),
        .req_src_in    (src_west[2]),
        .req_grp_in    (grp_west[2]),
        .req_valid_out (valid_east[2]),
        .req_src_out   (src_east[2]),
        .req_grp_out   (grp_east[2]),
        .wr_valid_in   (wr_valid_west[2]),
        .wr_addr_in    (wr_addr_west[2]),
        .wr_data_in    (wr_data_west[2]),
        .wr_valid_out  (wr_valid_east[2]),
        .wr_addr_out   (wr_addr_east[2]),
        .wr_data_out   (wr_data_east[2]),
        .wr_ack        (wr_ack[2]),
        .res_hit_in    (hit_west[2]),
        .res_rule_in   (rule_west[2]),
        .res_word_in   (word_west[2]),
        .res_valid_out (res_valid_east[2]),
        .res_hit_out   (hit_east[2]),
        .res_rule_out  (rule_east[2]),
        .res_word_out  (word_east[2]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_west[2]),
        .scan_out      (scan_east[2])
    );

    mrl_slice u_slice_3 (
        .clk           (clk),
        .rst_in        (rst_west[3]),
        .rst_out       (rst_east[3]),
        .slice_id      (3'd3),
        .req_valid_in  (valid_west[3]),
        .req_src_in    (src_west[3]),
        .req_grp_in    (grp_west[3]),
        .req_valid_out (valid_east[3]),
        .req_src_out   (src_east[3]),
        .req_grp_out   (grp_east[3]),
        .wr_valid_in   (wr_valid_west[3]),
        .wr_addr_in    (wr_addr_west[3]),
        .wr_data_in    (wr_data_west[3]),
        .wr_valid_out  (wr_valid_east[3]),
        .wr_addr_out   (wr_addr_east[3]),
        .wr_data_out   (wr_data_east[3]),
        .wr_ack        (wr_ack[3]),
        .res_hit_in    (hit_west[3]),
        .res_rule_in   (rule_west[3]),
        .res_word_in   (word_west[3]),
        .res_valid_out (res_valid_east[3]),
        .res_hit_out   (hit_east[3]),
        .res_rule_out  (rule_east[3]),
        .res_word_out  (word_east[3]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_west[3]),
        .scan_out      (scan_east[3])
    );

    mrl_slice u_slice_4 (
        .clk           (clk),
        .rst_in        (rst_west[4]),
        .rst_out       (rst_east[4]),
        .slice_id      (3'd4),
        .req_valid_in  (valid_west[4]),
        .req_src_in    (src_west[4]),
        .req_grp_in    (grp_west[4]),
        .req_valid_out (valid_east[4]),
        .req_src_out   (src_east[4]),
        .req_grp_out   (grp_east[4]),
        .wr_valid_in   (wr_valid_west[4]),
        .wr_addr_in    (wr_addr_west[4]),
        .wr_data_in    (wr_data_west[4]),
        .wr_valid_out  (wr_valid_east[4]),
        .wr_addr_out   (wr_addr_east[4]),
        .wr_data_out   (wr_data_east[4]),
        .wr_ack        (wr_ack[4]),
        .res_hit_in    (hit_west[4]),
        .res_rule_in   (rule_west[4]),
        .res_word_in   (word_west[4]),
        .res_valid_out (res_valid_east[4]),
        .res_hit_out   (hit_east[4]),
        .res_rule_out  (rule_east[4]),
        .res_word_out  (word_east[4]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_west[4]),
        .scan_out      (scan_east[4])
    );

    mrl_slice u_slice_5 (
        .clk           (clk),
        .rst_in        (rst_west[5]),
        .rst_out       (rst_east[5]),
        .slice_id      (3'd5),
        .req_valid_in  (valid_west[5]),
        .req_src_in    (src_west[5]),
        .req_grp_in    (grp_west[5]),
        .req_valid_out (valid_east[5]),
        .req_src_out   (src_east[5]),
        .req_grp_out   (grp_east[5]),
        .wr_valid_in   (wr_valid_west[5]),
        .wr_addr_in    (wr_addr_west[5]),
        .wr_data_in    (wr_data_west[5]),
        .wr_valid_out  (wr_valid_east[5]),
        .wr_addr_out   (wr_addr_east[5]),
        .wr_data_out   (wr_data_east[5]),
        .wr_ack        (wr_ack[5]),
        .res_hit_in    (hit_west[5]),
        .res_rule_in   (rule_west[5]),
        .res_word_in   (word_west[5]),
        .res_valid_out (res_valid_east[5]),
        .res_hit_out   (hit_east[5]),
        .res_rule_out  (rule_east[5]),
        .res_word_out  (word_east[5]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_west[5]),
        .scan_out      (scan_east[5])
    );

    mrl_slice u_slice_6 (
        .clk           (clk),
        .rst_in        (rst_west[6]),
        .rst_out       (rst_east[6]),
        .slice_id      (3'd6),
        .req_valid_in  (valid_west[6]),
        .req_src_in    (src_west[6]),
        .req_grp_in    (grp_west[6]),
        .req_valid_out (valid_east[6]),
        .req_src_out   (src_east[6]),
        .req_grp_out   (grp_east[6]),
        .wr_valid_in   (wr_valid_west[6]),
        .wr_addr_in    (wr_addr_west[6]),
        .wr_data_in    (wr_data_west[6]),
        .wr_valid_out  (wr_valid_east[6]),
        .wr_addr_out   (wr_addr_east[6]),
        .wr_data_out   (wr_data_east[6]),
        .wr_ack        (wr_ack[6]),
        .res_hit_in    (hit_west[6]),
        .res_rule_in   (rule_west[6]),
        .res_word_in   (word_west[6]),
        .res_valid_out (res_valid_east[6]),
        .res_hit_out   (hit_east[6]),
        .res_rule_out  (rule_east[6]),
        .res_word_out  (word_east[6]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_west[6]),
        .scan_out      (scan_east[6])
    );

    mrl_slice u_slice_7 (
        .clk           (clk),
        .rst_in        (rst_west[7]),
        .rst_out       (rst_east[7]),
        .slice_id      (3'd7),
        .req_valid_in  (valid_west[7]),
        .req_src_in    (src_west[7]),
        .req_grp_in    (grp_west[7]),
        .req_valid_out (valid_east[7]),
        .req_src_out   (src_east[7]),
        .req_grp_out   (grp_east[7]),
        .wr_valid_in   (wr_valid_west[7]),
        .wr_addr_in    (wr_addr_west[7]),
        .wr_data_in    (wr_data_west[7]),
        .wr_valid_out  (wr_valid_east[7]),
        .wr_addr_out   (wr_addr_east[7]),
        .wr_data_out   (wr_data_east[7]),
        .wr_ack        (wr_ack[7]),
        .res_hit_in    (hit_west[7]),
        .res_rule_in   (rule_west[7]),
        .res_word_in   (word_west[7]),
        .res_valid_out (res_valid_east[7]),
        .res_hit_out   (hit_east[7]),
        .res_rule_out  (rule_east[7]),
        .res_word_out  (word_east[7]),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_west[7]),
        .scan_out      (scan_east[7])
    );

    // MERGE
    logic [2:0] events;

    mrl_merge u_merge (
        .clk         (clk),
        .reset       (core_reset),
        .test_mode   (test_mode),
        .north_valid (res_valid_east[3]),
        .north_hit   (hit_east[3]),
        .north_rule  (rule_east[3]),
        .north_word  (word_east[3]),
        .south_valid (res_valid_east[7]),
        .south_hit   (hit_east[7]),
        .south_rule  (rule_east[7]),
        .south_word  (word_east[7]),
        .line_valid  (line_valid),
        .line_iif    (line_iif),
        .line_tag    (line_tag),
        .res_valid   (res_valid),
        .res_data    (res_data),
        .events      (events)
    );

    // COUNTERS
    mrl_counters u_counters (
        .clk             (clk),
        .reset           (core_reset),
        .events          (events),
        .clear           (counter_clear),
        .snapshot_load   (snapshot_load),
        .snapshot_select (snapshot_select),
        .snapshot        (snapshot)
    );

    // SCAN
    // Chain 8 holds the reg_clk flops once scan is inserted.
    assign scan_out[3:0] = scan_east[3];
    assign scan_out[7:4] = scan_east[7];
    assign scan_out[8] = 1'b0;
    assign scan_out[9] = 1'b0;    // the top's clk flops once scan is inserted

endmodule
