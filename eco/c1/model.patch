# ----------------------------------------------------------------------------
# model.patch
# Reference model of ERR_INJECT bit 2
# ----------------------------------------------------------------------------

diff --git a/model/krtw_model_pkg.sv b/model/krtw_model_pkg.sv
index 7483a0b..b4fda64 100644
--- a/model/krtw_model_pkg.sv
+++ b/model/krtw_model_pkg.sv
@@ -171,17 +171,15 @@ package krtw_model_pkg;
 
   // Hit on an entry whose payload word carries an injected error
   function automatic response_t injected_hit(payload_t payload, bit [23:0] range_base, bit [45:0] address, bit write,
-                                             bit [1:0] inject, output code_status_t status);
+                                             bit [2:0] inject, output code_status_t status);
     bit [33:0] data;
     bit [33:0] corrected;
     bit [6:0]  check;
     data  = 34'(payload);
     check = code_check_bits(data);
-    if (inject[1]) begin
-      data[1:0] = ~data[1:0];
-    end else if (inject[0]) begin
-      data[0] = !data[0];
-    end
+    data[0]  ^= inject[0] || inject[1];
+    data[1]  ^= inject[1];
+    check[6] ^= inject[2];
     status = code_decode(data, check, corrected);
     if (status == CODE_UNCORRECTABLE) begin
       return fault_response(FAULT_PAYLOAD);
@@ -474,7 +472,7 @@ package krtw_model_pkg;
         REG_INV_WINDOW: inv_window = data & 64'h1F;
         REG_INV_BASE:   inv_base   = data & 64'hFF_FFFF;
         REG_INV_LIMIT:  inv_limit  = data & 64'hFF_FFFF;
-        REG_ERR_INJECT: err_inject = data & 64'h3;
+        REG_ERR_INJECT: err_inject = data & 64'h7;
         default: begin
           if (address >= REG_WINDOW_FIRST && address <= REG_WINDOW_LAST) begin
             window[address[3:0]] = data & 64'h1_FFFF;
