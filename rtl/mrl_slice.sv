// Hardened rule slice with both tries, the vector AND, first match and result chain.
module mrl_slice #(
    parameter int RULES_PER_SLICE = 512     // 256, 384 or 512
) (
    input  logic         clk,
    input  logic         rst_in,
    output logic         rst_out,
    input  logic [2:0]   slice_id,
    input  logic         req_valid_in,
    input  logic [31:0]  req_src_in,
    input  logic [27:0]  req_grp_in,
    output logic         req_valid_out,
    output logic [31:0]  req_src_out,
    output logic [27:0]  req_grp_out,
    input  logic         wr_valid_in,
    input  logic [15:0]  wr_addr_in,
    input  logic [127:0] wr_data_in,
    output logic         wr_valid_out,
    output logic [15:0]  wr_addr_out,
    output logic [127:0] wr_data_out,
    output logic         wr_ack,
    input  logic         res_hit_in,
    input  logic [11:0]  res_rule_in,
    input  logic [31:0]  res_word_in,
    output logic         res_valid_out,
    output logic         res_hit_out,
    output logic [11:0]  res_rule_out,
    output logic [31:0]  res_word_out,
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out
);

    localparam int VECTORS      = RULES_PER_SLICE / 128;
    localparam int SUMMARY_BITS = RULES_PER_SLICE / 32;

    // RESET
    logic rst;

    always_ff @(posedge clk) begin
        rst <= rst_in;
    end

    assign rst_out = rst;

    // REQUEST TO THE EAST
    logic request_clk;

    mrl_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (req_valid_in),
        .test_mode (test_mode),
        .gated_clk (request_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            req_valid_out <= 1'b0;
        end else begin
            req_valid_out <= req_valid_in;
        end
    end

    always_ff @(posedge request_clk) begin
        req_src_out <= req_src_in;
        req_grp_out <= req_grp_in;
    end

    // WRITE COMMAND TO THE EAST
    logic command_clk;

    mrl_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (wr_valid_in),
        .test_mode (test_mode),
        .gated_clk (command_clk)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            wr_valid_out <= 1'b0;
        end else begin
            wr_valid_out <= wr_valid_in;
        end
    end

    always_ff @(posedge command_clk) begin
        wr_addr_out <= wr_addr_in;
        wr_data_out <= wr_data_in;
    end

    // SLOT VALID
    // Bit r holds the slot that finished stage r. Bit 0 is the east request
    // register itself.
    logic [18:0] slot_valid;

    assign slot_valid[0] = req_valid_out;

    always_ff @(posedge clk) begin
        if (rst) begin
            slot_valid[18:1] <= '0;
        end else begin
            slot_valid[18:1] <= slot_valid[17:0];
        end
    end

    // TABLE WRITES
    logic [7:0]         write_row;
    logic [127:0]       write_data;
    logic               group_root_write;
    logic               source_root_write;
    logic [5:1]         group_level_write;
    logic [6:1]         source_level_write;
    logic [VECTORS-1:0] group_vector_write;
    logic [VECTORS-1:0] source_vector_write;
    logic               result_write;

    mrl_write #(
        .VECTORS (VECTORS)
    ) u_write (
        .clk                 (clk),
        .rst                 (rst),
        .test_mode           (test_mode),
        .slice_id            (slice_id),
        .wr_valid_in         (wr_valid_in),
        .wr_addr_in          (wr_addr_in),
        .wr_data_in          (wr_data_in),
        .write_row           (write_row),
        .write_data          (write_data),
        .group_root_write    (group_root_write),
        .source_root_write   (source_root_write),
        .group_level_write   (group_level_write),
        .source_level_write  (source_level_write),
        .group_vector_write  (group_vector_write),
        .source_vector_write (source_vector_write),
        .result_write        (result_write),
        .wr_ack              (wr_ack)
    );

    // TRIES
    logic                    group_found;
    logic [7:0]              group_pointer;
    logic [SUMMARY_BITS-1:0] group_summary;
    logic                    source_found;
    logic [7:0]              source_pointer;
    logic [SUMMARY_BITS-1:0] source_summary;

    // The group trie has one level less and holds its answer for two stages,
    // so both answers meet after stage 13.
    mrl_trie #(
        .LEVELS       (5),
        .HOLD_STAGES  (2),
        .SUMMARY_BITS (SUMMARY_BITS)
    ) u_group_trie (
        .clk         (clk),
        .rst         (rst),
        .test_mode   (test_mode),
        .lookup      (req_valid_in),
        .root_key    (req_grp_in[27:20]),
        .level_key   (req_grp_out[19:0]),
        .slot_valid  (slot_valid[12:0]),
        .root_write  (group_root_write),
        .level_write (group_level_write),
        .write_row   (write_row),
        .write_data  (write_data[63:0]),
        .found       (group_found),
        .pointer     (group_pointer),
        .summary     (group_summary)
    );

    mrl_trie #(
        .LEVELS       (6),
        .HOLD_STAGES  (0),
        .SUMMARY_BITS (SUMMARY_BITS)
    ) u_source_trie (
        .clk         (clk),
        .rst         (rst),
        .test_mode   (test_mode),
        .lookup      (req_valid_in),
        .root_key    (req_src_in[31:24]),
        .level_key   (req_src_out[23:0]),
        .slot_valid  (slot_valid[12:0]),
        .root_write  (source_root_write),
        .level_write (source_level_write),
        .write_row   (write_row),
        .write_data  (write_data[63:0]),
        .found       (source_found),
        .pointer     (source_pointer),
        .summary     (source_summary)
    );

    // VECTOR READ GATING
    logic [VECTORS-1:0] vector_read;

    mrl_gate #(
        .VECTORS (VECTORS)
    ) u_gate (
        .valid          (slot_valid[13]),
        .group_found    (group_found),
        .group_summary  (group_summary),
        .source_found   (source_found),
        .source_summary (source_summary),
        .vector_read    (vector_read)
    );

    // VECTOR PAIRS AND FIRST SET BITS
    logic [VECTORS-1:0]   word_valid;
    logic                 first_clk;
    logic [VECTORS-1:0]   first_found;
    logic [7*VECTORS-1:0] first_index;

    mrl_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (|word_valid),
        .test_mode (test_mode),
        .gated_clk (first_clk)
    );

    for (genvar vector = 0; vector < VECTORS; vector++) begin : g_vector
        logic [127:0] word;

        mrl_vector u_vector (
            .clk            (clk),
            .rst            (rst),
            .test_mode      (test_mode),
            .read           (vector_read[vector]),
            .group_pointer  (group_pointer),
            .source_pointer (source_pointer),
            .group_write    (group_vector_write[vector]),
            .source_write   (source_vector_write[vector]),
            .write_row      (write_row),
            .write_data     (write_data),
            .word_valid     (word_valid[vector]),
            .word           (word)
        );

        mrl_find_first u_find_first (
            .clk        (first_clk),
            .word_valid (word_valid[vector]),
            .word       (word),
            .found      (first_found[vector]),
            .index      (first_index[7*vector +: 7])
        );
    end

    // The find-first registers keep their old contents when no vector was
    // read, so this flag qualifies them.
    logic vectors_read;

    always_ff @(posedge clk) begin
        if (rst) begin
            vectors_read <= 1'b0;
        end else begin
            vectors_read <= |word_valid;
        end
    end

    // RESULT
    logic        hit;
    logic [8:0]  local_rule;
    logic [31:0] result_word;

    mrl_result #(
        .VECTORS (VECTORS)
    ) u_result (
        .clk        (clk),
        .rst        (rst),
        .test_mode  (test_mode),
        .lookup     (vectors_read),
        .found      (first_found),
        .index      (first_index),
        .write      (result_write),
        .write_row  (write_row),
        .write_data (write_data[63:0]),
        .hit        (hit),
        .local_rule (local_rule),
        .word       (result_word)
    );

    // RESULT CHAIN
    mrl_chain #(
        .RULES_PER_SLICE (RULES_PER_SLICE)
    ) u_chain (
        .clk           (clk),
        .rst           (rst),
        .slice_id      (slice_id),
        .valid         (slot_valid[18]),
        .hit           (hit),
        .local_rule    (local_rule),
        .word          (result_word),
        .res_hit_in    (res_hit_in),
        .res_rule_in   (res_rule_in),
        .res_word_in   (res_word_in),
        .res_valid_out (res_valid_out),
        .res_hit_out   (res_hit_out),
        .res_rule_out  (res_rule_out),
        .res_word_out  (res_word_out)
    );

    // SCAN
    // Chains are stitched after synthesis, so the outputs are tied low here.
    logic unused_scan;

    assign scan_out    = 4'd0;
    assign unused_scan = scan_en ^ (^scan_in);

endmodule
