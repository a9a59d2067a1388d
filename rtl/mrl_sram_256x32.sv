// Lookup and write port of one 256x32 SRAM macro.
module mrl_sram_256x32 (
    input  logic        clk,
    input  logic        read,
    input  logic [7:0]  read_address,
    input  logic        write,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    fakeram7_256x32 u_ram (
        .clk     (clk),
        .ce_in   (read | write),
        .we_in   (write),
        .addr_in (write ? write_address : read_address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
