// Lookup and write port of one 256x64 SRAM macro.
module mrl_sram_256x64 (
    input  logic        clk,
    input  logic        read,
    input  logic [7:0]  read_address,
    input  logic        write,
    input  logic [7:0]  write_address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data
);

    fakeram_256x64 u_ram (
        .clk     (clk),
        .ce_in   (read | write),
        .we_in   (write),
        .addr_in (write ? write_address : read_address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
