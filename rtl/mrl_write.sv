// Slice write register and the stage timing of table writes.
module mrl_write #(
    parameter int VECTORS = 3
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               test_mode,
    input  logic [2:0]         slice_id,
    input  logic               wr_valid_in,
    input  logic [15:0]        wr_addr_in,
    input  logic [127:0]       wr_data_in,
    output logic [7:0]         write_row,
    output logic [127:0]       write_data,
    output logic               group_root_write,
    output logic               source_root_write,
    output logic [5:1]         group_level_write,
    output logic [6:1]         source_level_write,
    output logic [VECTORS-1:0] group_vector_write,
    output logic [VECTORS-1:0] source_vector_write,
    output logic               result_write,
    output logic               wr_ack
);

    // MEMORY CODES
    localparam logic [4:0] GROUP_ROOT    = 5'd0;
    localparam logic [4:0] SOURCE_ROOT   = 5'd1;
    localparam logic [4:0] GROUP_LEVEL   = 5'd1;    // plus the level number
    localparam logic [4:0] SOURCE_LEVEL  = 5'd6;    // plus the level number
    localparam logic [4:0] GROUP_VECTOR  = 5'd16;   // plus the vector number
    localparam logic [4:0] SOURCE_VECTOR = 5'd20;   // plus the vector number
    localparam logic [4:0] RESULT        = 5'd24;

    // The command is on the pins at edge T, and a memory of stage s is
    // written at edge T + 1 + s, when the empty slot reaches it.
    localparam logic [4:0] VECTOR_STAGE  = 5'd14;
    localparam logic [4:0] RESULT_STAGE  = 5'd17;

    // WRITE REGISTER
    logic       start;
    logic       write_clk;
    logic [4:0] write_code;

    assign start = wr_valid_in && wr_addr_in[15:13] == slice_id;

    // The register loads on every command, for any slice, because only one
    // write is in flight. The gate's enable then comes straight from a pin,
    // where the slice number compare would miss the gate's early clock.
    mrl_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (wr_valid_in),
        .test_mode (test_mode),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_code <= wr_addr_in[12:8];
        write_row  <= wr_addr_in[7:0];
        write_data <= wr_data_in;
    end

    // STAGE COUNT
    // Stage s is the count in the cycle that ends at edge T + 1 + s.
    logic       busy;
    logic [4:0] stage;

    always_ff @(posedge clk) begin
        if (rst) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (stage == RESULT_STAGE) begin
            busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            stage <= 5'd0;
        end else if (busy) begin
            stage <= stage + 5'd1;
        end
    end

    // WRITE ENABLES
    // Registered one stage ahead. Rows 128 to 255 of a level and vector
    // numbers of V or more are absent, so nothing is written for them.
    always_ff @(posedge clk) begin
        if (rst) begin
            group_root_write    <= 1'b0;
            source_root_write   <= 1'b0;
            group_level_write   <= '0;
            source_level_write  <= '0;
            group_vector_write  <= '0;
            source_vector_write <= '0;
            result_write        <= 1'b0;
            wr_ack              <= 1'b0;
        end else begin
            group_root_write  <= start && wr_addr_in[12:8] == GROUP_ROOT;
            source_root_write <= start && wr_addr_in[12:8] == SOURCE_ROOT;

            for (int level = 1; level <= 5; level++) begin
                group_level_write[level] <= busy && stage == 5'(2 * level - 1) && !write_row[7]
                                            && write_code == GROUP_LEVEL + 5'(level);
            end

            for (int level = 1; level <= 6; level++) begin
                source_level_write[level] <= busy && stage == 5'(2 * level - 1) && !write_row[7]
                                             && write_code == SOURCE_LEVEL + 5'(level);
            end

            for (int vector = 0; vector < VECTORS; vector++) begin
                group_vector_write[vector]  <= busy && stage == VECTOR_STAGE - 5'd1
                                               && write_code == GROUP_VECTOR + 5'(vector);
                source_vector_write[vector] <= busy && stage == VECTOR_STAGE - 5'd1
                                               && write_code == SOURCE_VECTOR + 5'(vector);
            end

            result_write <= busy && stage == RESULT_STAGE - 5'd1 && write_code == RESULT;
            wr_ack       <= busy && stage == RESULT_STAGE;
        end
    end

endmodule
