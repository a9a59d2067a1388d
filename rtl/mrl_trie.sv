// Multibit trie of one field with the deepest marked word of each slot.
module mrl_trie #(
    parameter int LEVELS       = 6,
    parameter int HOLD_STAGES  = 0,
    parameter int SUMMARY_BITS = 12,
    localparam int LAST_STAGE  = 2 * LEVELS + 1 + HOLD_STAGES
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    test_mode,
    input  logic                    lookup,         // root read, from the pins
    input  logic [7:0]              root_key,       // from the pins
    input  logic [4*LEVELS-1:0]     level_key,      // registered at stage 0
    input  logic [LAST_STAGE-1:0]   slot_valid,     // bit r is valid after stage r
    input  logic                    root_write,
    input  logic [LEVELS:1]         level_write,
    input  logic [7:0]              write_row,
    input  logic [63:0]             write_data,
    output logic                    found,
    output logic [7:0]              pointer,
    output logic [SUMMARY_BITS-1:0] summary
);

    // STAGE CLOCKS
    logic [LAST_STAGE:1] stage_clk;

    for (genvar stage = 1; stage <= LAST_STAGE; stage++) begin : g_stage_gate
        mrl_clock_gate u_gate (
            .clk       (clk),
            .enable    (slot_valid[stage-1]),
            .test_mode (test_mode),
            .gated_clk (stage_clk[stage])
        );
    end

    // ROOT
    logic [31:0] root_word;

    mrl_sram_256x32 u_root (
        .clk           (clk),
        .read          (lookup),
        .read_address  (root_key),
        .write         (root_write),
        .write_address (write_row),
        .write_data    (write_data[31:0]),
        .read_data     (root_word)
    );

    // A root's vector pointer only mirrors its header's, which the lookup uses.
    logic unused_root_pointer;

    assign unused_root_pointer = ^root_word[31:24];

    // LEVELS
    logic [LEVELS:1] level_read;
    logic [63:0]     level_word [1:LEVELS];

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        logic        parent_read;
        logic [23:0] parent_word;
        logic [3:0]  nibble;

        if (level == 1) begin : g_parent
            assign parent_read = slot_valid[0];
            assign parent_word = root_word[23:0];
            assign nibble      = level_key[4*LEVELS-1 -: 4];
        end else begin : g_parent
            logic [3:0] key_delay [1:2*level-2];    // level nibble, stages 1 to 2n-2

            for (genvar stage = 1; stage <= 2 * level - 2; stage++) begin : g_delay
                logic [3:0] nibble_q;

                if (stage == 1) begin : g_load
                    always_ff @(posedge stage_clk[stage]) begin
                        nibble_q <= level_key[4*(LEVELS-level)+3 -: 4];
                    end
                end else begin : g_load
                    always_ff @(posedge stage_clk[stage]) begin
                        nibble_q <= key_delay[stage-1];
                    end
                end

                assign key_delay[stage] = nibble_q;
            end

            assign parent_read = level_read[level-1];
            assign parent_word = level_word[level-1][23:0];
            assign nibble      = key_delay[2*level-2];
        end

        mrl_trie_level #(
            .FIRST (level == 1)
        ) u_level (
            .clk         (clk),
            .rst         (rst),
            .test_mode   (test_mode),
            .parent_read (parent_read),
            .parent_word (parent_word),
            .nibble      (nibble),
            .write       (level_write[level]),
            .write_row   (write_row[6:0]),
            .write_data  (write_data),
            .read        (level_read[level]),
            .word        (level_word[level])
        );
    end

    // DEEPEST MARKED WORD
    // Stage 2n+1 takes level n's word when it was read and is marked. Every
    // other stage carries the slot's kept word along.
    logic                    kept_found   [3:LAST_STAGE];
    logic [7:0]              kept_pointer [3:LAST_STAGE];
    logic [SUMMARY_BITS-1:0] kept_summary [3:LAST_STAGE];

    for (genvar stage = 3; stage <= LAST_STAGE; stage++) begin : g_kept
        logic                    take;
        logic [7:0]              taken_pointer;
        logic [SUMMARY_BITS-1:0] taken_summary;
        logic                    found_before;
        logic [7:0]              pointer_before;
        logic [SUMMARY_BITS-1:0] summary_before;

        if (stage % 2 == 1 && stage <= 2 * LEVELS + 1) begin : g_take
            assign take          = level_read[(stage-1)/2] && level_word[(stage-1)/2][23];
            assign taken_pointer = level_word[(stage-1)/2][31:24];
            assign taken_summary = level_word[(stage-1)/2][32 +: SUMMARY_BITS];
        end else begin : g_take
            assign take          = 1'b0;
            assign taken_pointer = '0;
            assign taken_summary = '0;
        end

        if (stage == 3) begin : g_before
            assign found_before   = 1'b0;
            assign pointer_before = '0;
            assign summary_before = '0;
        end else begin : g_before
            assign found_before   = kept_found[stage-1];
            assign pointer_before = kept_pointer[stage-1];
            assign summary_before = kept_summary[stage-1];
        end

        logic                    found_q;
        logic [7:0]              pointer_q;
        logic [SUMMARY_BITS-1:0] summary_q;

        always_ff @(posedge clk) begin
            found_q <= found_before || take;
        end

        always_ff @(posedge stage_clk[stage]) begin
            pointer_q <= take ? taken_pointer : pointer_before;
            summary_q <= take ? taken_summary : summary_before;
        end

        assign kept_found[stage]   = found_q;
        assign kept_pointer[stage] = pointer_q;
        assign kept_summary[stage] = summary_q;
    end

    assign found   = kept_found[LAST_STAGE];
    assign pointer = kept_pointer[LAST_STAGE];
    assign summary = kept_summary[LAST_STAGE];

endmodule
