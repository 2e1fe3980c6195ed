# ----------------------------------------------------------------------------
# rtl.patch
# Check-bit error injection, ERR_INJECT bit 2
# ----------------------------------------------------------------------------

diff --git a/rtl/krtw_config.sv b/rtl/krtw_config.sv
index 1304410..ec3fb5e 100644
--- a/rtl/krtw_config.sv
+++ b/rtl/krtw_config.sv
@@ -34,6 +34,7 @@ module krtw_config
   output window_cfg_t            window_cfg [WINDOWS],
   output logic                   inject_single,
   output logic                   inject_double,
+  output logic                   inject_check,
   input  logic                   inject_used,
 
   // Error events
@@ -164,6 +165,7 @@ module krtw_config
     .window_cfg     (window_cfg),
     .inject_single  (inject_single),
     .inject_double  (inject_double),
+    .inject_check   (inject_check),
     .inject_used    (inject_used),
     .corr_inc       (corr_inc),
     .uncorr_inc     (uncorr_inc),
diff --git a/rtl/krtw_lookup.sv b/rtl/krtw_lookup.sv
index 0858ddb..baf4e73 100644
--- a/rtl/krtw_lookup.sv
+++ b/rtl/krtw_lookup.sv
@@ -54,6 +54,7 @@ module krtw_lookup
   // Payload errors
   input  logic                  inject_single,
   input  logic                  inject_double,
+  input  logic                  inject_check,
   output logic                  inject_used,
   output logic                  corr_inc,
   output logic                  uncorr_inc
@@ -94,6 +95,7 @@ module krtw_lookup
     .inv_r4_done      (inv_r4_done),
     .inject_single    (inject_single),
     .inject_double    (inject_double),
+    .inject_check     (inject_check),
     .inject_used      (inject_used),
     .pend_count       (pend_count),
     .r5_lookup        (r5_lookup),
diff --git a/rtl/krtw_regs.sv b/rtl/krtw_regs.sv
index 51c1253..5d8490a 100644
--- a/rtl/krtw_regs.sv
+++ b/rtl/krtw_regs.sv
@@ -32,6 +32,7 @@ module krtw_regs
   output window_cfg_t            window_cfg [WINDOWS],
   output logic                   inject_single,
   output logic                   inject_double,
+  output logic                   inject_check,
   input  logic                   inject_used,
 
   // Error events
@@ -199,12 +200,15 @@ module krtw_regs
     if (rst) begin
       inject_single <= 1'b0;
       inject_double <= 1'b0;
+      inject_check  <= 1'b0;
     end else if (write_access && (access_addr == REG_ERR_INJECT)) begin
       inject_single <= access_data[0];
       inject_double <= access_data[1];
+      inject_check  <= access_data[2];
     end else if (inject_used) begin
       inject_single <= 1'b0;
       inject_double <= 1'b0;
+      inject_check  <= 1'b0;
     end
   end
 
@@ -248,7 +252,7 @@ module krtw_regs
         REG_INV_BASE:      read_value = 52'(inv_base);
         REG_INV_LIMIT:     read_value = 52'(inv_limit);
         REG_INV_STATUS:    read_value = 52'({inval_count, 6'd0, inval_done, inval_busy});
-        REG_ERR_INJECT:    read_value = 52'({inject_double, inject_single});
+        REG_ERR_INJECT:    read_value = 52'({inject_check, inject_double, inject_single});
         REG_CORR_COUNT:    read_value = 52'(corr_count);
         REG_UNCORR_COUNT:  read_value = 52'(uncorr_count);
         REG_TBL_ERR_COUNT: read_value = 52'(tbl_err_count);
diff --git a/rtl/krtw_sched.sv b/rtl/krtw_sched.sv
index 34d6ab7..5abe63b 100644
--- a/rtl/krtw_sched.sv
+++ b/rtl/krtw_sched.sv
@@ -35,6 +35,7 @@ module krtw_sched
   // Error injection
   input  logic                  inject_single,
   input  logic                  inject_double,
+  input  logic                  inject_check,
   output logic                  inject_used,
 
   // Pending-buffer room and response credits
@@ -287,10 +288,12 @@ module krtw_sched
 
   // Error injection on the fill's SRAM word
   logic [1:0] inject_mask;
+  logic       inject_parity;
 
-  assign inject_mask = r3.kind.fill ? {inject_double, inject_single || inject_double} : 2'b00;
-  assign inject_used = r3.kind.fill && (inject_single || inject_double);
-  assign fill_word   = {{(WORD_W - CODE_W){1'b0}}, secded_encode(r3.payload) ^ CODE_W'(inject_mask)};
+  assign inject_mask   = r3.kind.fill ? {inject_double, inject_single || inject_double} : 2'b00;
+  assign inject_parity = r3.kind.fill && inject_check;
+  assign inject_used   = r3.kind.fill && (inject_single || inject_double || inject_check);
+  assign fill_word     = {{(WORD_W - CODE_W){1'b0}}, secded_encode(r3.payload) ^ {inject_parity, (CODE_W - 1)'(inject_mask)}};
 
   // ==========================================================================
   // Old responses
diff --git a/rtl/kyneton_rtw.sv b/rtl/kyneton_rtw.sv
index b336d42..2a41461 100644
--- a/rtl/kyneton_rtw.sv
+++ b/rtl/kyneton_rtw.sv
@@ -113,6 +113,7 @@ module kyneton_rtw
   window_cfg_t          window_cfg [WINDOWS];
   logic                 inject_single;
   logic                 inject_double;
+  logic                 inject_check;
   logic                 inject_used;
   logic                 corr_inc;
   logic                 uncorr_inc;
@@ -158,6 +159,7 @@ module kyneton_rtw
     .old_resp_pending  (old_resp_pending),
     .inject_single     (inject_single),
     .inject_double     (inject_double),
+    .inject_check      (inject_check),
     .inject_used       (inject_used),
     .corr_inc          (corr_inc),
     .uncorr_inc        (uncorr_inc)
@@ -226,6 +228,7 @@ module kyneton_rtw
     .window_cfg        (window_cfg),
     .inject_single     (inject_single),
     .inject_double     (inject_double),
+    .inject_check      (inject_check),
     .inject_used       (inject_used),
     .corr_inc          (corr_inc),
     .uncorr_inc        (uncorr_inc),
