// Reset synchronizer and synchronous reset for one clock domain.
module mrl_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n,    // qualifies the domain's handshake only
    output logic reset          // synchronous reset for all other logic
);

    logic [1:0] clear_stage;
    logic [1:0] reset_stage;

    // ASYNCHRONOUS CLEAR, SYNCHRONOUS RELEASE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_stage <= 2'b00;
        end else begin
            clear_stage <= {clear_stage[0], 1'b1};
        end
    end

    assign rst_sync_n = test_mode ? rst_n : clear_stage[1];

    // SYNCHRONOUS RESET
    always_ff @(posedge clk) begin
        reset_stage <= {reset_stage[0], !rst_sync_n};
    end

    assign reset = reset_stage[1];

endmodule
