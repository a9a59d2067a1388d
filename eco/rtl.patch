--- a/rtl/mrl_dispatch.sv
+++ b/rtl/mrl_dispatch.sv
@@ -15,7 +15,8 @@
     input  logic [127:0] command_data,
     output logic         write_done,
     input  logic         rows_in_reset,     // column 3 rst_out of either row, registered
-    input  logic [7:0]   write_ack,         // wr_ack of each slice, registered
+    input  logic [7:0]   write_ack,         // wr_ack of each slice, registered twice
+    input  logic [7:0]   ack_return,        // the same, registered once
     output logic         slot_valid,
     output logic [31:0]  slot_src,
     output logic [27:0]  slot_grp,
@@ -31,6 +32,11 @@
     logic wires_live;       // and has left it again
     logic accept;
     logic write_pending;
+    logic slot_write;       // a root, level or absent-code write takes a slot
+    logic ack_older;
+    logic ack_newer;
+    logic stall;
+    logic stall_taken;
     logic request_clk;
     logic command_clk;
 
@@ -44,7 +50,7 @@
             ready_q <= 1'b0;
         end else begin
             reset_arrived <= reset_arrived || rows_in_reset;
-            ready_q <= reset_arrived && !rows_in_reset && !write_start;
+            ready_q <= reset_arrived && !rows_in_reset && !slot_write && !stall;
         end
     end
 
@@ -80,6 +86,10 @@
     end
 
     // WRITE COMMAND
+    // Vector and result writes wait in the slice for a cycle without a read
+    // and take no slot.
+    assign slot_write = write_start && !(command_addr[12:8] >= 5'd16 && command_addr[12:8] <= 5'd24);
+
     always_ff @(posedge clk) begin
         if (reset) begin
             wr_valid <= 1'b0;
@@ -107,6 +117,20 @@
     // are cleared, so a level still on their wires is not an acknowledge
     // until column 3 of both rows has been seen out of reset.
     assign wires_live = reset_arrived && !rows_in_reset;
-    assign write_done = write_pending && write_ack[wr_addr[15:13]] && wires_live;
+    assign ack_older = write_ack[wr_addr[15:13]];
+    assign ack_newer = ack_return[wr_addr[15:13]];
+
+    // A fall on the wire is the acknowledge, and two high samples in a row
+    // are a stall request, which gets one empty slot for each write.
+    assign write_done = write_pending && ack_older && !ack_newer && wires_live;
+    assign stall = write_pending && ack_older && ack_newer && !stall_taken && wires_live;
+
+    always_ff @(posedge clk) begin
+        if (reset) begin
+            stall_taken <= 1'b0;
+        end else begin
+            stall_taken <= !write_start && (stall_taken || stall);
+        end
+    end
 
 endmodule
--- a/rtl/mrl_result.sv
+++ b/rtl/mrl_result.sv
@@ -8,9 +8,11 @@
     input  logic                 lookup,        // vectors read for the slot
     input  logic [VECTORS-1:0]   found,
     input  logic [7*VECTORS-1:0] index,
-    input  logic                 write,
+    input  logic                 select,
+    input  logic                 waiting,
     input  logic [7:0]           write_row,
     input  logic [63:0]          write_data,
+    output logic                 read,          // result SRAM read in this cycle
     output logic                 hit,
     output logic [8:0]           local_rule,
     output logic [31:0]          word
@@ -18,7 +20,6 @@
 
     // WORDS COMBINED
     logic [8:0] winner;
-    logic       read;
 
     always_comb begin
         winner = 9'd0;
@@ -32,10 +33,14 @@
     assign read = lookup && |found;
 
     // RESULT SRAM
+    // A waiting write takes the SRAM in a cycle without a read.
+    logic        write;
     logic [63:0] row;
     logic        read_q;
     logic [8:0]  winner_q;
 
+    assign write = select && waiting && !read;
+
     mrl_sram_256x64 u_result_sram (
         .clk           (clk),
         .read          (read),
--- a/rtl/mrl_slice.sv
+++ b/rtl/mrl_slice.sv
@@ -112,9 +112,12 @@
     logic               source_root_write;
     logic [5:1]         group_level_write;
     logic [6:1]         source_level_write;
-    logic [VECTORS-1:0] group_vector_write;
-    logic [VECTORS-1:0] source_vector_write;
-    logic               result_write;
+    logic [VECTORS-1:0] vector_read;
+    logic               result_read;
+    logic               waiting;
+    logic [VECTORS-1:0] group_select;
+    logic [VECTORS-1:0] source_select;
+    logic               result_select;
 
     mrl_write #(
         .VECTORS (VECTORS)
@@ -132,9 +135,12 @@
         .source_root_write   (source_root_write),
         .group_level_write   (group_level_write),
         .source_level_write  (source_level_write),
-        .group_vector_write  (group_vector_write),
-        .source_vector_write (source_vector_write),
-        .result_write        (result_write),
+        .vector_read         (vector_read),
+        .result_read         (result_read),
+        .waiting             (waiting),
+        .group_select        (group_select),
+        .source_select       (source_select),
+        .result_select       (result_select),
         .wr_ack              (wr_ack)
     );
 
@@ -191,8 +197,6 @@
     );
 
     // VECTOR READ GATING
-    logic [VECTORS-1:0] vector_read;
-
     mrl_gate #(
         .VECTORS (VECTORS)
     ) u_gate (
@@ -227,8 +231,9 @@
             .read           (vector_read[vector]),
             .group_pointer  (group_pointer),
             .source_pointer (source_pointer),
-            .group_write    (group_vector_write[vector]),
-            .source_write   (source_vector_write[vector]),
+            .group_select   (group_select[vector]),
+            .source_select  (source_select[vector]),
+            .waiting        (waiting),
             .write_row      (write_row),
             .write_data     (write_data),
             .word_valid     (word_valid[vector]),
@@ -270,9 +275,11 @@
         .lookup     (vectors_read),
         .found      (first_found),
         .index      (first_index),
-        .write      (result_write),
+        .select     (result_select),
+        .waiting    (waiting),
         .write_row  (write_row),
         .write_data (write_data[63:0]),
+        .read       (result_read),
         .hit        (hit),
         .local_rule (local_rule),
         .word       (result_word)
--- a/rtl/mrl_top.sv
+++ b/rtl/mrl_top.sv
@@ -186,6 +186,7 @@
         .write_done    (write_done),
         .rows_in_reset (rows_in_reset),
         .write_ack     (write_ack),
+        .ack_return    (write_ack_return),
         .slot_valid    (slot_valid),
         .slot_src      (slot_src),
         .slot_grp      (slot_grp),
--- a/rtl/mrl_vector.sv
+++ b/rtl/mrl_vector.sv
@@ -6,14 +6,23 @@
     input  logic         read,
     input  logic [7:0]   group_pointer,
     input  logic [7:0]   source_pointer,
-    input  logic         group_write,
-    input  logic         source_write,
+    input  logic         group_select,
+    input  logic         source_select,
+    input  logic         waiting,
     input  logic [7:0]   write_row,
     input  logic [127:0] write_data,
     output logic         word_valid,
     output logic [127:0] word
 );
 
+    // WRITE ENABLES
+    // A waiting write takes the pair's SRAM in a cycle without a read.
+    logic group_write;
+    logic source_write;
+
+    assign group_write = group_select && waiting && !read;
+    assign source_write = source_select && waiting && !read;
+
     // SRAM PAIR
     logic [127:0] group_vector;
     logic [127:0] source_vector;
--- a/rtl/mrl_write.sv
+++ b/rtl/mrl_write.sv
@@ -15,9 +15,12 @@
     output logic               source_root_write,
     output logic [5:1]         group_level_write,
     output logic [6:1]         source_level_write,
-    output logic [VECTORS-1:0] group_vector_write,
-    output logic [VECTORS-1:0] source_vector_write,
-    output logic               result_write,
+    input  logic [VECTORS-1:0] vector_read,
+    input  logic               result_read,
+    output logic               waiting,
+    output logic [VECTORS-1:0] group_select,
+    output logic [VECTORS-1:0] source_select,
+    output logic               result_select,
     output logic               wr_ack
 );
 
@@ -30,17 +33,19 @@
     localparam logic [4:0] SOURCE_VECTOR = 5'd20;   // plus the vector number
     localparam logic [4:0] RESULT        = 5'd24;
 
-    // The command is on the pins at edge T, and a memory of stage s is
-    // written at edge T + 1 + s, when the empty slot reaches it.
-    localparam logic [4:0] VECTOR_STAGE  = 5'd14;
+    // The command is on the pins at edge T, and a root or level memory of
+    // stage s is written at edge T + 1 + s, when the empty slot reaches it.
     localparam logic [4:0] RESULT_STAGE  = 5'd17;
+    localparam logic [2:0] STALL_COUNT   = 3'd7;
 
     // WRITE REGISTER
     logic       start;
+    logic       command_waits;
     logic       write_clk;
     logic [4:0] write_code;
 
     assign start = wr_valid_in && wr_addr_in[15:13] == slice_id;
+    assign command_waits = wr_addr_in[12:8] >= GROUP_VECTOR && wr_addr_in[12:8] <= RESULT;
 
     // The register loads on every command, for any slice, because only one
     // write is in flight. The gate's enable then comes straight from a pin,
@@ -59,7 +64,8 @@
     end
 
     // STAGE COUNT
-    // Stage s is the count in the cycle that ends at edge T + 1 + s.
+    // Stage s is the count in the cycle that ends at edge T + 1 + s. A
+    // vector or result write does not start it.
     logic       busy;
     logic [4:0] stage;
 
@@ -67,7 +73,7 @@
         if (rst) begin
             busy <= 1'b0;
         end else if (start) begin
-            busy <= 1'b1;
+            busy <= !command_waits;
         end else if (stage == RESULT_STAGE) begin
             busy <= 1'b0;
         end
@@ -81,18 +87,48 @@
         end
     end
 
+    // WAIT
+    // A vector or result write waits for a cycle in which its own SRAM is
+    // not read, and is written in that cycle beside the SRAM. Vector numbers
+    // of V or more have no SRAM and never see a read.
+    logic [2:0] wait_count;
+    logic [3:0] pair_read;
+    logic       own_read;
+
+    assign pair_read = 4'(vector_read);
+    assign own_read = result_select ? result_read : pair_read[write_code[1:0]];
+
+    for (genvar vector = 0; vector < VECTORS; vector++) begin : g_select
+        assign group_select[vector] = write_code == GROUP_VECTOR + 5'(vector);
+        assign source_select[vector] = write_code == SOURCE_VECTOR + 5'(vector);
+    end
+
+    assign result_select = write_code == RESULT;
+
+    always_ff @(posedge clk) begin
+        if (rst) begin
+            waiting <= 1'b0;
+            wait_count <= 3'd0;
+        end else if (start) begin
+            waiting <= command_waits;
+            wait_count <= 3'd0;
+        end else if (waiting) begin
+            waiting <= own_read;
+            if (wait_count != STALL_COUNT) begin
+                wait_count <= wait_count + 3'd1;
+            end
+        end
+    end
+
     // WRITE ENABLES
-    // Registered one stage ahead. Rows 128 to 255 of a level and vector
-    // numbers of V or more are absent, so nothing is written for them.
+    // Registered one stage ahead. Rows 128 to 255 of a level are absent, so
+    // nothing is written for them.
     always_ff @(posedge clk) begin
         if (rst) begin
             group_root_write    <= 1'b0;
             source_root_write   <= 1'b0;
             group_level_write   <= '0;
             source_level_write  <= '0;
-            group_vector_write  <= '0;
-            source_vector_write <= '0;
-            result_write        <= 1'b0;
             wr_ack              <= 1'b0;
         end else begin
             group_root_write  <= start && wr_addr_in[12:8] == GROUP_ROOT;
@@ -108,15 +144,10 @@
                                              && write_code == SOURCE_LEVEL + 5'(level);
             end
 
-            for (int vector = 0; vector < VECTORS; vector++) begin
-                group_vector_write[vector]  <= busy && stage == VECTOR_STAGE - 5'd1
-                                               && write_code == GROUP_VECTOR + 5'(vector);
-                source_vector_write[vector] <= busy && stage == VECTOR_STAGE - 5'd1
-                                               && write_code == SOURCE_VECTOR + 5'(vector);
-            end
-
-            result_write <= busy && stage == RESULT_STAGE - 5'd1 && write_code == RESULT;
-            wr_ack       <= busy && stage == RESULT_STAGE;
+            // wr_ack is high in the cycle after a waiting write's SRAM edge,
+            // and from its eighth waiting cycle on as the stall request.
+            wr_ack <= (busy && stage == RESULT_STAGE)
+                      || (waiting && (!own_read || wr_ack || wait_count == STALL_COUNT));
         end
     end
 
