// Facing pair of vector SRAMs and their AND register.
module mrl_vector (
    input  logic         clk,
    input  logic         rst,
    input  logic         test_mode,
    input  logic         read,
    input  logic [7:0]   group_pointer,
    input  logic [7:0]   source_pointer,
    input  logic         group_write,
    input  logic         source_write,
    input  logic [7:0]   write_row,
    input  logic [127:0] write_data,
    output logic         word_valid,
    output logic [127:0] word
);

    // SRAM PAIR
    logic [127:0] group_vector;
    logic [127:0] source_vector;

    mrl_sram_256x128 u_group_sram (
        .clk           (clk),
        .read          (read),
        .read_address  (group_pointer),
        .write         (group_write),
        .write_address (write_row),
        .write_data    (write_data),
        .read_data     (group_vector)
    );

    mrl_sram_256x128 u_source_sram (
        .clk           (clk),
        .read          (read),
        .read_address  (source_pointer),
        .write         (source_write),
        .write_address (write_row),
        .write_data    (write_data),
        .read_data     (source_vector)
    );

    // READ FLAGS
    logic read_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_q     <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            read_q     <= read;
            word_valid <= read_q;
        end
    end

    // AND REGISTER
    logic word_clk;

    mrl_clock_gate u_word_gate (
        .clk       (clk),
        .enable    (read_q),
        .test_mode (test_mode),
        .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk) begin
        word <= group_vector & source_vector;
    end

endmodule
