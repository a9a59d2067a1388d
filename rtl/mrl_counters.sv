// Hit, miss and RPF-failure counters with the read snapshot.
module mrl_counters (
    input  logic        clk,
    input  logic        reset,
    input  logic [2:0]  events,             // RPF failure, miss, hit
    input  logic [2:0]  clear,
    input  logic        snapshot_load,
    input  logic [1:0]  snapshot_select,    // 3 reads as zero
    output logic [47:0] snapshot
);

    logic [2:0]  event_first;
    logic [2:0]  event_second;
    logic [47:0] count [3];

    // EVENT REGISTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            event_first <= 3'b000;
            event_second <= 3'b000;
        end else begin
            event_first <= events;
            event_second <= event_first;
        end
    end

    // COUNTERS
    for (genvar index = 0; index < 3; index++) begin : g_counter
        always_ff @(posedge clk) begin
            if (reset || clear[index]) begin
                count[index] <= '0;
            end else if (event_second[index]) begin
                count[index] <= count[index] + 48'd1;
            end
        end
    end

    // SNAPSHOT
    always_ff @(posedge clk) begin
        if (snapshot_load) begin
            case (snapshot_select)
                2'd0: snapshot <= count[0];
                2'd1: snapshot <= count[1];
                2'd2: snapshot <= count[2];
                default: snapshot <= '0;
            endcase
        end
    end

endmodule
