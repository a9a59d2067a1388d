// One trie level with its child address, SRAM and read flag.
module mrl_trie_level #(
    parameter bit FIRST = 1'b0              // level 1, below the root
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        test_mode,
    input  logic        parent_read,        // parent SRAM read for this slot
    input  logic [23:0] parent_word,        // marked, base and bitmap
    input  logic [3:0]  nibble,
    input  logic        write,
    input  logic [6:0]  write_row,
    input  logic [63:0] write_data,
    output logic        read,               // this SRAM read for this slot
    output logic [63:0] word
);

    // PARENT WORD
    logic [15:0] bitmap;
    logic [6:0]  base;
    logic        marked;
    logic        child;
    logic [15:0] below;

    assign bitmap = parent_word[15:0];
    assign base   = parent_word[22:16];
    assign marked = FIRST && parent_word[23];
    assign child  = bitmap[nibble];

    always_comb begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
            below[bit_index] = bit_index < 32'(nibble);
        end
    end

    // FIRST ADDER LEVELS
    // The mask and the first two levels of the count run in the parent SRAM's
    // output cycle, which leaves two adder levels and the base add for the
    // address cycle, the tightest path of the slice.
    logic [15:0] counted;
    logic [2:0]  quad_count [4];
    logic [2:0]  quad_kept [4];

    assign counted = bitmap & below;

    always_comb begin
        for (int quad = 0; quad < 4; quad++) begin
            quad_count[quad] = 3'({1'b0, counted[4*quad]}   + {1'b0, counted[4*quad+1]})
                             + 3'({1'b0, counted[4*quad+2]} + {1'b0, counted[4*quad+3]});
        end
    end

    // A header sits at the base itself, so a childless marked root entry
    // counts no siblings.
    always_comb begin
        for (int quad = 0; quad < 4; quad++) begin
            quad_kept[quad] = (FIRST && !child) ? 3'd0 : quad_count[quad];
        end
    end

    // PARENT DATA REGISTER
    logic       data_clk;
    logic [2:0] quad_q [4];
    logic [6:0] base_q;
    logic       carry_q;                    // marked root entry skips its header
    logic       go_q;
    logic       header_q;

    mrl_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (parent_read),
        .test_mode (test_mode),
        .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
        quad_q  <= quad_kept;
        base_q  <= base;
        carry_q <= marked && child;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            go_q <= 1'b0;
        end else begin
            go_q <= parent_read && (child || marked);
        end
    end

    always_ff @(posedge clk) begin
        header_q <= parent_read && marked && !child;
    end

    // CHILD ADDRESS
    logic [3:0] low_count;
    logic [3:0] high_count;
    logic [4:0] rank;
    logic [6:0] address;

    assign low_count  = {1'b0, quad_q[0]} + {1'b0, quad_q[1]};
    assign high_count = {1'b0, quad_q[2]} + {1'b0, quad_q[3]};
    assign rank       = {1'b0, low_count} + {1'b0, high_count};
    assign address    = base_q + 7'(rank) + 7'(carry_q);

    // LEVEL SRAM
    logic [63:0] ram_word;
    logic        header_read_q;

    mrl_sram_128x64 u_sram (
        .clk           (clk),
        .read          (go_q),
        .read_address  (address),
        .write         (write),
        .write_address (write_row),
        .write_data    (write_data),
        .read_data     (ram_word)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            read <= 1'b0;
        end else begin
            read <= go_q;
        end
    end

    always_ff @(posedge clk) begin
        header_read_q <= header_q;
    end

    // A header ends the path, so its bitmap is cleared for the level below.
    assign word = {ram_word[63:16], (FIRST && header_read_q) ? 16'd0 : ram_word[15:0]};

endmodule
