// Two-flop level synchronizer into the destination clock domain.
module mrl_sync #(
    parameter logic RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic reset,         // destination domain's synchronous reset
    input  logic level_in,
    output logic level_out
);

    logic [1:0] stage;

    always_ff @(posedge clk) begin
        if (reset) begin
            stage <= {2{RESET_VALUE}};
        end else begin
            stage <= {stage[0], level_in};
        end
    end

    assign level_out = stage[1];

endmodule
