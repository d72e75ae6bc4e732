diff --git a/rtl/pdec.sv b/rtl/pdec.sv
index db14267..ad6a7b5 100644
--- a/rtl/pdec.sv
+++ b/rtl/pdec.sv
@@ -196,6 +196,9 @@ module pdec
   logic [1:0]   load_kind;
   logic         load_slot;
   logic         load_done;
+  logic         load_last;
+  logic         rows_slot;
+  logic         rows_kept;
   logic         stream_error;
   logic         win_valid;
   logic         win_write;
@@ -241,6 +244,9 @@ module pdec
     .load_kind         (load_kind),
     .load_slot         (load_slot),
     .load_done         (load_done),
+    .load_last         (load_last),
+    .rows_slot         (rows_slot),
+    .rows_kept         (rows_kept),
     .stream_error      (stream_error),
     .win_valid         (win_valid),
     .win_write         (win_write),
@@ -276,6 +282,9 @@ module pdec
     .load_kind    (load_kind),
     .load_slot    (load_slot),
     .load_done    (load_done),
+    .load_last    (load_last),
+    .rows_slot    (rows_slot),
+    .rows_kept    (rows_kept),
     .stream_error (stream_error),
     .row_valid    (row_valid),
     .row_macro    (row_macro),
diff --git a/rtl/pdec_ctrl.sv b/rtl/pdec_ctrl.sv
index a5a6c7d..76dddd6 100644
--- a/rtl/pdec_ctrl.sv
+++ b/rtl/pdec_ctrl.sv
@@ -38,6 +38,9 @@ module pdec_ctrl
   output logic [1:0]   load_kind,
   output logic         load_slot,
   input  logic         load_done,
+  input  logic         load_last,
+  input  logic         rows_slot,
+  input  logic         rows_kept,
   input  logic         stream_error,
 
   // WINDOWS
@@ -307,8 +310,8 @@ module pdec_ctrl
                        && (cancel_now[0] || head_unstarted || ((queue_kind[0] == KIND_RETX) ? !head_held : head_held));
   assign head_grant     = queue_valid[0] && !granted && !head_refuse && !slot_busy[queue_slot[0]];
 
-  // A refused head stays in the queue until the loader has dropped its codeword.
-  assign queue_pop         = load_done;
+  // The head leaves one cycle after its last beat, kept or dropped; its rows may still be in flight.
+  assign queue_pop         = load_last;
   assign queue_push        = exec_load && (!queue_valid[1] || queue_pop);
   assign queue_full_refuse = exec_load && !queue_push;
 
@@ -344,7 +347,7 @@ module pdec_ctrl
       if (head_grant || head_refuse) begin
         granted  <= 1'b1;
         dropping <= head_refuse;
-      end else if (load_done) begin
+      end else if (load_last) begin
         granted  <= 1'b0;
         dropping <= 1'b0;
       end
@@ -382,7 +385,7 @@ module pdec_ctrl
         end else if (frame_done && (run_slot == 1'(slot))) begin
           slot_busy[slot] <= 1'b0;
         end
-        if (load_done && !dropping && (queue_slot[0] == 1'(slot))) begin
+        if (load_done && rows_kept && (rows_slot == 1'(slot))) begin
           slot_loaded[slot] <= 1'b1;
         end else if (launch && (pending_slot == 1'(slot))) begin
           slot_loaded[slot] <= 1'b0;
diff --git a/rtl/pdec_loader.sv b/rtl/pdec_loader.sv
index d48c0ae..2efe4a5 100644
--- a/rtl/pdec_loader.sv
+++ b/rtl/pdec_loader.sv
@@ -17,6 +17,9 @@ module pdec_loader
   input  logic [1:0]   load_kind,
   input  logic         load_slot,
   output logic         load_done,
+  output logic         load_last,   // last beat taken in the cycle before
+  output logic         rows_slot,
+  output logic         rows_kept,
   output logic         stream_error,
 
   // ROW WRITES
@@ -157,13 +160,32 @@ module pdec_loader
     end
   end
 
+  // HELD SLOT
+  // The queue moves on one cycle after the last beat, while rows may still wait on core reads, so the rows
+  // take their slot and the kept flag from registers loaded while the loader is idle.
+  always_ff @(posedge clk) begin
+    if (load_state == LOAD_IDLE) begin
+      rows_slot <= load_slot;
+      rows_kept <= (load_kind != KIND_DROP);
+    end
+  end
+
+  // LAST BEAT
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      load_last <= 1'b0;
+    end else begin
+      load_last <= (load_state == LOAD_STREAM) && take && codeword_end;
+    end
+  end
+
   // ROW OUTPUT
   logic [5:0] head_group;
 
   assign head_group = entry_group[head];
   assign row_valid  = entry_valid[head];
   assign row_macro  = ^head_group;
-  assign row_addr   = {load_slot, head_group[5:1]};
+  assign row_addr   = {rows_slot, head_group[5:1]};
   assign row_data   = entry_data[head];
 
 endmodule
