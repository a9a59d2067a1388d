// Delay line carrying req_iif and req_tag alongside the slice rows.
module mrl_delay_line #(
    parameter int STAGES = 23
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    input  logic        valid_in,
    input  logic [11:0] iif_in,
    input  logic [7:0]  tag_in,
    output logic        valid_out,
    output logic [11:0] iif_out,
    output logic [7:0]  tag_out
);

    logic [STAGES-1:0] stage_valid;

    // VALID CHAIN
    always_ff @(posedge clk) begin
        if (reset) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], valid_in};
        end
    end

    // DATA STAGES
    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        logic        stage_clk;
        logic        load;
        logic [19:0] source;
        logic [19:0] data;

        if (stage == 0) begin : g_first
            assign load = valid_in;
            assign source = {iif_in, tag_in};
        end else begin : g_next
            assign load = stage_valid[stage-1];
            assign source = g_stage[stage-1].data;
        end

        mrl_clock_gate u_gate (
            .clk       (clk),
            .enable    (load),
            .test_mode (test_mode),
            .gated_clk (stage_clk)
        );

        always_ff @(posedge stage_clk) begin
            data <= source;
        end
    end

    // OUTPUT
    assign valid_out = stage_valid[STAGES-1];
    assign iif_out = g_stage[STAGES-1].data[19:8];
    assign tag_out = g_stage[STAGES-1].data[7:0];

endmodule
