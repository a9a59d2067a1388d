// Merge of the two slice rows, RPF check and result register.
module mrl_merge (
    input  logic        clk,
    input  logic        reset,
    input  logic        test_mode,
    input  logic        north_valid,
    input  logic        north_hit,
    input  logic [11:0] north_rule,
    input  logic [31:0] north_word,
    input  logic        south_valid,
    input  logic        south_hit,
    input  logic [11:0] south_rule,
    input  logic [31:0] south_word,
    input  logic        line_valid,
    input  logic [11:0] line_iif,
    input  logic [7:0]  line_tag,
    output logic        res_valid,
    output logic [55:0] res_data,
    output logic [2:0]  events          // RPF failure, miss, hit
);

    logic        valid;
    logic        hit;
    logic [11:0] rule;
    logic [31:0] word;
    logic        checked;
    logic        failed;
    logic        forward;
    logic        result_clk;

    // ROW SELECTION
    assign valid = line_valid && north_valid && south_valid;
    assign hit = north_hit || south_hit;
    assign rule = north_hit ? north_rule : (south_hit ? south_rule : 12'd0);
    assign word = north_hit ? north_word : (south_hit ? south_word : 32'd0);

    // RPF CHECK
    assign checked = hit && !word[28];
    assign failed = checked && (word[11:0] != line_iif);
    assign forward = hit && !failed;

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (reset) begin
            res_valid <= 1'b0;
            events <= 3'b000;
        end else begin
            res_valid <= valid;
            events <= {valid && failed, valid && !hit, valid && hit};
        end
    end

    mrl_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (valid),
        .test_mode (test_mode),
        .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
        res_data <= {line_tag, hit, checked, failed, forward, rule, word};
    end

endmodule
