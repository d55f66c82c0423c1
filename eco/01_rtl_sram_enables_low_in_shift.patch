Release 1.2 change to the RTL: both SRAM enables of every bank, A_MEN and
A_BIST_MEN, are held low while scan_enable is high, with an assertion that no
shift cycle enables a macro. Applied with patch -p1 to a copy of the frozen
sources of release 1.1.

--- a/rtl/bank_channel.sv
+++ b/rtl/bank_channel.sv
@@ -37,9 +37,14 @@
   logic [WIDTH-1:0] bank_data    [BANKS];
   logic [BANKS-1:0][WIDTH-1:0] capture_data;
   logic [WIDTH-1:0] bist_word;
+  logic             sram_bist_memory_enable;
 
   assign bist_word = {WIDTH{bist_pattern}};
 
+  // Both macro enables are held low while scan_enable is high, so no shift
+  // cycle reaches an SRAM whichever port A_BIST_EN selects.
+  assign sram_bist_memory_enable = bist_memory_enable & ~scan_enable;
+
   // ==========================================================================
   // Channel control registers
   // ==========================================================================
@@ -76,7 +81,7 @@
     );
 
     // address select
-    assign memory_enable = read_select[bank] | write_select[bank];
+    assign memory_enable = (read_select[bank] | write_select[bank]) & ~scan_enable;
     assign address       = write_select[bank] ? write_address : read_address;
 
     if (WIDTH == 64) begin : g_coef
@@ -89,7 +94,7 @@
         .write_data         (write_data),
         .read_data          (bank_data[bank]),
         .bist_enable        (bist_enable),
-        .bist_memory_enable (bist_memory_enable),
+        .bist_memory_enable (sram_bist_memory_enable),
         .bist_write_enable  (bist_write),
         .bist_read_enable   (bist_read),
         .bist_address       (bist_address),
@@ -105,7 +110,7 @@
         .write_data         (write_data),
         .read_data          (bank_data[bank]),
         .bist_enable        (bist_enable),
-        .bist_memory_enable (bist_memory_enable),
+        .bist_memory_enable (sram_bist_memory_enable),
         .bist_write_enable  (bist_write),
         .bist_read_enable   (bist_read),
         .bist_address       (bist_address),
@@ -160,6 +165,8 @@
       !(read_select[bank] && write_select[bank]));
     a_no_access_in_bist : assert property (@(posedge clock) disable iff (reset_n !== 1'b1)
       !(bist_enable && memory_enable));
+    a_no_access_in_shift : assert property (@(posedge clock)
+      scan_enable |-> !(bist_enable ? sram_bist_memory_enable : memory_enable));
   end
 
   // ==========================================================================
