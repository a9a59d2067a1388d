// Register commands in the clk domain: table writes and counter access.
module mrl_regcore (
    input  logic         clk,
    input  logic         reset,
    input  logic         port_req,          // synchronized
    input  logic         held_write,        // reg_clk domain, stable while port_req is high
    input  logic [15:0]  held_addr,
    input  logic [127:0] held_wdata,
    output logic         busy,
    output logic         done,
    output logic         write_start,
    output logic [15:0]  command_addr,
    output logic [127:0] command_data,
    input  logic         write_done,
    output logic         snapshot_load,
    output logic [1:0]   snapshot_select,   // 3 reads as zero
    output logic [2:0]   counter_clear
);

    typedef enum logic [1:0] {
        IDLE,
        TAKEN,
        WRITING,
        FINISHED
    } state_t;

    state_t     state;
    logic       command_write;
    logic [4:0] code;
    logic [7:0] row;
    logic       counter_row;
    logic       table_write;

    // COMMAND COPY
    always_ff @(posedge clk) begin
        if (state == IDLE && port_req) begin
            command_write <= held_write;
            command_addr <= held_addr;
            command_data <= held_wdata;
        end
    end

    // COMMAND DECODE
    assign code = command_addr[12:8];
    assign row = command_addr[7:0];
    assign counter_row = (code == 5'd31) && (row < 8'd3);
    assign table_write = command_write && (code != 5'd31);

    assign write_start = (state == TAKEN) && table_write;
    assign snapshot_load = (state == TAKEN) && !command_write;
    assign snapshot_select = counter_row ? row[1:0] : 2'd3;

    for (genvar index = 0; index < 3; index++) begin : g_clear
        assign counter_clear[index] = (state == TAKEN) && command_write && counter_row && (row[1:0] == index);
    end

    // SEQUENCE
    // Busy resets to 1 so that the port forwards nothing while the core is in
    // reset. A finished request keeps its done through the reset until the
    // port withdraws it, because the port may already have seen that done and
    // read the snapshot. Any other request still held after the reset is
    // taken again from IDLE.
    always_ff @(posedge clk) begin
        if (reset && !(state == FINISHED && port_req)) begin
            state <= IDLE;
            busy <= 1'b1;
            done <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    busy <= port_req;
                    if (port_req) begin
                        state <= TAKEN;
                    end
                end
                TAKEN: begin
                    if (table_write) begin
                        state <= WRITING;
                    end else begin
                        state <= port_req ? FINISHED : IDLE;
                        busy <= port_req;
                        done <= port_req;
                    end
                end
                WRITING: begin
                    if (write_done) begin
                        state <= port_req ? FINISHED : IDLE;
                        busy <= port_req;
                        done <= port_req;
                    end
                end
                FINISHED: begin
                    if (!port_req) begin
                        state <= IDLE;
                        busy <= 1'b0;
                        done <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
