// First set bit of one 128-bit vector word, registered.
module mrl_find_first (
    input  logic         clk,
    input  logic         word_valid,
    input  logic [127:0] word,
    output logic         found,
    output logic [6:0]   index
);

    // PRIORITY TREE
    // Each pass halves the nodes. Node j takes its lower child when that one
    // holds a set bit, so the lowest set bit wins.
    logic [127:0] node_found;
    logic [6:0]   node_index [128];

    always_comb begin
        node_found = word;
        for (int node = 0; node < 128; node++) begin
            node_index[node] = 7'd0;
        end
        for (int pass = 0; pass < 7; pass++) begin
            for (int node = 0; node < (64 >> pass); node++) begin
                node_index[node] = node_found[2*node] ? node_index[2*node]
                                                      : node_index[2*node+1] | 7'(1 << pass);
                node_found[node] = node_found[2*node] || node_found[2*node+1];
            end
        end
    end

    // REGISTER
    always_ff @(posedge clk) begin
        found <= word_valid && node_found[0];
        index <= node_index[0];
    end

endmodule
