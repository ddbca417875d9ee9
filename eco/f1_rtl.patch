diff --git a/rtl/ibf.sv b/rtl/ibf.sv
index da16b0a..9c78a14 100644
--- a/rtl/ibf.sv
+++ b/rtl/ibf.sv
@@ -69,6 +69,7 @@ module ibf (
 
   // egress frames
   logic        egress_space;
+  logic        egress_spare;
   logic [4:0]  egress_slot;
   logic        egress_write;
   logic [7:0]  egress_address;
@@ -262,6 +263,7 @@ module ibf (
     .ingress_address       (ingress_address),
     .ingress_word          (ingress_word),
     .egress_space          (egress_space),
+    .egress_spare          (egress_spare),
     .egress_slot           (egress_slot),
     .egress_write          (egress_write),
     .egress_address        (egress_address),
@@ -335,6 +337,7 @@ module ibf (
     .core_quiet          (core_quiet),
     .link_running        (link_running),
     .egress_space        (egress_space),
+    .egress_spare        (egress_spare),
     .egress_slot         (egress_slot),
     .egress_write        (egress_write),
     .egress_address      (egress_address),
diff --git a/rtl/ibf_sequencer.sv b/rtl/ibf_sequencer.sv
index 0a28d9a..5318ca3 100644
--- a/rtl/ibf_sequencer.sv
+++ b/rtl/ibf_sequencer.sv
@@ -18,6 +18,7 @@ module ibf_sequencer (
 
   // egress frames
   input  logic       egress_space,
+  input  logic       egress_spare,
   input  logic [4:0] egress_slot,
   output logic       egress_write,
   output logic [7:0] egress_address,
@@ -151,7 +152,10 @@ module ibf_sequencer (
 
   // else phase 2 of the oldest bunch that has finished phase 1
   assign phase2_bank  = (&context_ready) ? older_q : context_ready[1];
-  assign egress_ok    = context_discard_q[phase2_bank] || !link_running || (egress_space && !egress_hold);
+  // A phase 2 that follows another at the phase end issues before the first
+  // one's kick frame is committed, so it needs a second free slot.
+  assign egress_ok    = context_discard_q[phase2_bank] || !link_running ||
+                        (egress_space && !egress_hold && (egress_spare || !phase2_ending));
   assign start_phase2 = boundary && !stall && !start_phase1 && (|context_ready) && egress_ok;
 
   assign next_step = step_q + 4'd1;
diff --git a/rtl/ibf_xbuf.sv b/rtl/ibf_xbuf.sv
index 19ea1fd..cb15bde 100644
--- a/rtl/ibf_xbuf.sv
+++ b/rtl/ibf_xbuf.sv
@@ -26,6 +26,7 @@ module ibf_xbuf (
 
   // egress frames from the sequencer
   output logic             egress_space,
+  output logic             egress_spare,
   output logic [4:0]       egress_slot,
   input  logic             egress_write,
   input  logic [7:0]       egress_address,
@@ -69,6 +70,7 @@ module ibf_xbuf (
   logic             egress_free;
   logic [5:0]       egress_after;
   logic             egress_full;
+  logic             egress_last;
   logic             commit_now;
   logic [31:0]      ingress_read_data;
   logic [31:0]      unused_ingress_a_data;
@@ -177,11 +179,17 @@ module ibf_xbuf (
   assign egress_after = commit_now ? egress_next_gray : egress_write_gray;
   assign egress_full  = egress_after == {~read_gray_seen[5:4], read_gray_seen[3:0]};
 
+  // A second free slot is shown only after a cycle without a commit, so that
+  // the flag never counts the slot that this cycle's commit takes.
+  assign egress_last = egress_next_gray == {~read_gray_seen[5:4], read_gray_seen[3:0]};
+
   always_ff @(posedge core_clk or negedge core_rst_n) begin
     if (!core_rst_n) begin
-      egress_free <= 1'b0;
+      egress_free  <= 1'b0;
+      egress_spare <= 1'b0;
     end else begin
-      egress_free <= !egress_full;
+      egress_free  <= !egress_full;
+      egress_spare <= !egress_full && !egress_last && !commit_now;
     end
   end
 
