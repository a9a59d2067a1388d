// Winning local rule of the slice and its result half.
module mrl_result #(
    parameter int VECTORS = 3
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 test_mode,
    input  logic                 lookup,        // vectors read for the slot
    input  logic [VECTORS-1:0]   found,
    input  logic [7*VECTORS-1:0] index,
    input  logic                 write,
    input  logic [7:0]           write_row,
    input  logic [63:0]          write_data,
    output logic                 hit,
    output logic [8:0]           local_rule,
    output logic [31:0]          word
);

    // WORDS COMBINED
    logic [8:0] winner;
    logic       read;

    always_comb begin
        winner = 9'd0;
        for (int vector = VECTORS - 1; vector >= 0; vector--) begin
            if (found[vector]) begin
                winner = {2'(vector), index[7*vector +: 7]};
            end
        end
    end

    assign read = lookup && |found;

    // RESULT SRAM
    logic [63:0] row;
    logic        read_q;
    logic [8:0]  winner_q;

    mrl_sram_256x64 u_result_sram (
        .clk           (clk),
        .read          (read),
        .read_address  (winner[8:1]),
        .write         (write),
        .write_address (write_row),
        .write_data    (write_data),
        .read_data     (row)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q <= 1'b0;
            hit    <= 1'b0;
        end else begin
            read_q <= read;
            hit    <= read_q;
        end
    end

    always_ff @(posedge clk) begin
        winner_q <= winner;
    end

    // RESULT HALF
    logic half_clk;

    mrl_clock_gate u_half_gate (
        .clk       (clk),
        .enable    (read_q),
        .test_mode (test_mode),
        .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
        local_rule <= winner_q;
        word       <= winner_q[0] ? row[63:32] : row[31:0];
    end

endmodule
