// Summary AND and the read enables of the vector SRAMs.
module mrl_gate #(
    parameter int VECTORS = 3
) (
    input  logic                   valid,
    input  logic                   group_found,
    input  logic [4*VECTORS-1:0]   group_summary,
    input  logic                   source_found,
    input  logic [4*VECTORS-1:0]   source_summary,
    output logic [VECTORS-1:0]     vector_read
);

    logic                 both_found;
    logic [4*VECTORS-1:0] both;

    assign both_found = valid && group_found && source_found;
    assign both       = group_summary & source_summary;

    for (genvar vector = 0; vector < VECTORS; vector++) begin : g_read
        assign vector_read[vector] = both_found && |both[4*vector +: 4];
    end

endmodule
