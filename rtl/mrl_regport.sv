// Register-port handshake and held command in the reg_clk domain.
module mrl_regport (
    input  logic         reg_clk,
    input  logic         reset,
    input  logic         rst_sync_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [127:0] reg_wdata,
    output logic         reg_ack,
    output logic [47:0]  reg_rdata,
    input  logic         core_busy,     // synchronized
    input  logic         core_done,     // synchronized
    input  logic [47:0]  snapshot,      // clk domain, stable while done is high
    output logic         port_req,
    output logic         held_write,
    output logic [15:0]  held_addr,
    output logic [127:0] held_wdata
);

    logic ack_q;
    logic start;
    logic finish;

    assign start = reg_req && !port_req && !ack_q && !core_busy && !core_done;
    assign finish = port_req && core_done;

    // HANDSHAKE
    // The synchronous reset reaches port_req only at the second edge after
    // reg_rst_n falls, so port_req also waits for the synchronizer, which
    // clears at once. The held command loads on start alone, so that it never
    // disagrees with port_req.
    always_ff @(posedge reg_clk) begin
        if (reset) begin
            port_req <= 1'b0;
            ack_q <= 1'b0;
        end else if (start) begin
            port_req <= rst_sync_n;
        end else if (finish) begin
            port_req <= 1'b0;
            ack_q <= 1'b1;
        end else if (ack_q && !reg_req) begin
            ack_q <= 1'b0;
        end
    end

    // The synchronous reset reaches ack_q one cycle after rst_sync_n has
    // released from a short reg_rst_n pulse, so it also masks reg_ack directly.
    assign reg_ack = ack_q && rst_sync_n && !reset;

    // HELD COMMAND
    always_ff @(posedge reg_clk) begin
        if (start) begin
            held_write <= reg_write;
            held_addr <= reg_addr;
            held_wdata <= reg_wdata;
        end
    end

    // READ DATA
    always_ff @(posedge reg_clk) begin
        if (finish) begin
            reg_rdata <= snapshot;
        end
    end

endmodule
