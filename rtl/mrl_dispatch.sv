// Dispatch register, request acceptance and table-write issue.
module mrl_dispatch (
    input  logic         clk,
    input  logic         reset,
    input  logic         rst_sync_n,
    input  logic         test_mode,
    input  logic         req_valid,
    output logic         req_ready,
    input  logic [31:0]  req_src,
    input  logic [27:0]  req_grp,
    input  logic [11:0]  req_iif,
    input  logic [7:0]   req_tag,
    input  logic         write_start,
    input  logic [15:0]  command_addr,
    input  logic [127:0] command_data,
    output logic         write_done,
    input  logic         rows_in_reset,     // column 3 rst_out of either row, registered
    input  logic [7:0]   write_ack,         // wr_ack of each slice, registered
    output logic         slot_valid,
    output logic [31:0]  slot_src,
    output logic [27:0]  slot_grp,
    output logic [11:0]  slot_iif,
    output logic [7:0]   slot_tag,
    output logic         wr_valid,
    output logic [15:0]  wr_addr,
    output logic [127:0] wr_data
);

    logic ready_q;
    logic reset_arrived;    // the reset has reached column 3 of both rows
    logic wires_live;       // and has left it again
    logic accept;
    logic write_pending;
    logic request_clk;
    logic command_clk;

    // READY
    // The reset wave is seen at column 3 before ready may rise, because the
    // column 3 rst_out level alone still reads low in the first cycles after a
    // short reset.
    always_ff @(posedge clk) begin
        if (reset) begin
            reset_arrived <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            reset_arrived <= reset_arrived || rows_in_reset;
            ready_q <= reset_arrived && !rows_in_reset && !write_start;
        end
    end

    // The synchronous reset reaches ready_q one cycle after rst_sync_n has
    // released from a short rst_n pulse, so it also masks req_ready directly.
    assign req_ready = ready_q && rst_sync_n && !reset;

    // REQUEST SLOT
    // Acceptance uses the registered ready alone. A request taken while
    // rst_sync_n has just fallen is cleared by the synchronous reset that follows.
    assign accept = req_valid && ready_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            slot_valid <= 1'b0;
        end else begin
            slot_valid <= accept;
        end
    end

    mrl_clock_gate u_request_gate (
        .clk       (clk),
        .enable    (accept),
        .test_mode (test_mode),
        .gated_clk (request_clk)
    );

    always_ff @(posedge request_clk) begin
        slot_src <= req_src;
        slot_grp <= req_grp;
        slot_iif <= req_iif;
        slot_tag <= req_tag;
    end

    // WRITE COMMAND
    always_ff @(posedge clk) begin
        if (reset) begin
            wr_valid <= 1'b0;
            write_pending <= 1'b0;
        end else begin
            wr_valid <= write_start;
            write_pending <= write_start || (write_pending && !write_done);
        end
    end

    mrl_clock_gate u_command_gate (
        .clk       (clk),
        .enable    (write_start),
        .test_mode (test_mode),
        .gated_clk (command_clk)
    );

    always_ff @(posedge command_clk) begin
        wr_addr <= command_addr;
        wr_data <= command_data;
    end

    // WRITE COMPLETION
    // The top's wr_ack registers leave a short reset before slices 3 and 7
    // are cleared, so a level still on their wires is not an acknowledge
    // until column 3 of both rows has been seen out of reset.
    assign wires_live = reset_arrived && !rows_in_reset;
    assign write_done = write_pending && write_ack[wr_addr[15:13]] && wires_live;

endmodule
