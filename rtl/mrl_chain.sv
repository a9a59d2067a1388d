// Merge with the west neighbour's result and the slice output register.
module mrl_chain #(
    parameter int RULES_PER_SLICE = 512
) (
    input  logic        clk,
    input  logic        rst,
    input  logic [2:0]  slice_id,
    input  logic        valid,
    input  logic        hit,
    input  logic [8:0]  local_rule,
    input  logic [31:0] word,
    input  logic        res_hit_in,
    input  logic [11:0] res_rule_in,
    input  logic [31:0] res_word_in,
    output logic        res_valid_out,
    output logic        res_hit_out,
    output logic [11:0] res_rule_out,
    output logic [31:0] res_word_out
);

    logic        west_hit;
    logic        own_hit;
    logic [11:0] own_rule;

    assign west_hit = valid && res_hit_in;
    assign own_hit  = valid && hit;
    assign own_rule = 12'(slice_id) * 12'(RULES_PER_SLICE) + 12'(local_rule);

    always_ff @(posedge clk) begin
        if (rst) begin
            res_valid_out <= 1'b0;
            res_hit_out   <= 1'b0;
        end else begin
            res_valid_out <= valid;
            res_hit_out   <= west_hit || own_hit;
        end
    end

    always_ff @(posedge clk) begin
        if (west_hit) begin
            res_rule_out <= res_rule_in;
            res_word_out <= res_word_in;
        end else if (own_hit) begin
            res_rule_out <= own_rule;
            res_word_out <= word;
        end else begin
            res_rule_out <= 12'd0;
            res_word_out <= 32'd0;
        end
    end

endmodule
