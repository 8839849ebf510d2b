--- a/rtl/l1d_lane.sv
+++ b/rtl/l1d_lane.sv
@@ -131,6 +131,8 @@
   logic [7:0]        load_freed;
   logic              answer_waiting;
   logic [7:0]        side_in_order;
+  logic [7:0]        fill_in_order;
+  logic [7:0]        engine_in_order;
 
   // S3 outcome
   logic        s3_out_valid;
@@ -138,6 +140,7 @@
   logic        s3_out_scrubbed;
   logic        park_store;
   logic        park_engine;
+  logic        engine_wait;
   logic        park_fill;
   logic        park_side;
   logic        attach;
@@ -361,6 +364,7 @@
     .fill_free              (fill_free),
     .fill_line              (fill_line),
     .fill_victim            (fill_victim),
+    .fill_in_order          (fill_in_order),
     .fill_allocate          (fill_allocate),
     .allocate_line          (allocate_line),
     .allocate_victim        (allocate_victim),
@@ -374,6 +378,7 @@
     .plru_hit_set           (plru_hit_set),
     .plru_hit_way           (plru_hit_way),
     .maint_busy             (maint_busy),
+    .engine_in_order        (engine_in_order),
     .maint_request          (maint_request),
     .maint_addr             (maint_addr),
     .side_idle              (side_idle),
@@ -389,6 +394,7 @@
     .s3_out_scrubbed        (s3_out_scrubbed),
     .park_store             (park_store),
     .park_engine            (park_engine),
+    .engine_wait            (engine_wait),
     .park_fill              (park_fill),
     .park_side              (park_side),
     .attach                 (attach),
@@ -429,6 +435,7 @@
     .s3_attach       (attach),
     .s3_fill         (attach_fill),
     .s3_side         (side_taken),
+    .s3_engine_wait  (engine_wait),
     .store_freed     (store_freed),
     .maint_busy      (maint_busy),
     .fill_free_any   (|fill_free),
@@ -457,7 +464,9 @@
     .load_window     (load_window),
     .masked_entries  (load_masked),
     .fill_attached   (fill_attached),
-    .side_in_order   (side_in_order)
+    .side_in_order   (side_in_order),
+    .fill_in_order   (fill_in_order),
+    .engine_in_order (engine_in_order)
   );
 
   // --------------------------------------------------------------------------
--- a/rtl/l1d_lane_axi.sv
+++ b/rtl/l1d_lane_axi.sv
@@ -78,18 +78,51 @@
   logic [1:0]  ar_pick;
   logic [31:0] ar_pick_addr;
 
+  // Request order
+  // Bit k of ar_older[r] marks request k raised before request r, with the
+  // uncached read as request FILLS. Requests go in the order they were
+  // raised, those of one cycle fills first, so a waiting read never loses to
+  // a newer one.
+  logic [FILLS:0]            ar_request;
+  logic [FILLS:0]            ar_granted;
+  logic [FILLS:0][FILLS:0]   ar_older;
+  logic [FILLS:0]            ar_first;
+
+  assign ar_request = {side_ar_request, fill_ar_request};
+  assign ar_granted = {side_ar_grant, fill_ar_grant};
+
+  always_comb begin
+    for (int index = 0; index <= FILLS; index++) begin
+      ar_first[index] = ar_request[index] && ((ar_older[index] & ar_request) == '0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      ar_older <= '0;
+    end else begin
+      for (int index = 0; index <= FILLS; index++) begin
+        if (ar_request[index]) begin
+          ar_older[index] <= ar_older[index] & ar_request & ~ar_granted;
+        end else begin
+          ar_older[index] <= ar_request & ~ar_granted;
+        end
+      end
+    end
+  end
+
   always_comb begin
     ar_pick      = 2'd0;
     ar_pick_addr = {fill_line[0], fill_critical[0], 3'b000};
     for (int index = FILLS - 1; index >= 0; index--) begin
-      if (fill_ar_request[index]) begin
+      if (ar_first[index]) begin
         ar_pick      = 2'(index);
         ar_pick_addr = {fill_line[index], fill_critical[index], 3'b000};
       end
     end
   end
 
-  assign ar_pick_valid = |fill_ar_request;
+  assign ar_pick_valid = |ar_first[FILLS-1:0];
   assign ar_load       = !ar_valid_q || arready;
 
   always_comb begin
--- a/rtl/l1d_lane_engine.sv
+++ b/rtl/l1d_lane_engine.sv
@@ -263,15 +263,48 @@
   logic [31:6]      install_line;
   logic [1:0]       install_victim;
   logic             start_wayoff;
+  logic             start_any;
   logic             start_maint;
   logic             start_install;
+  logic [2:0]       start_pending;
+  logic [2:0]       owed;
+  logic [2:0]       owed_pending;
+  logic [2:0]       start_eligible;
+  logic [2:0]       start_pick;
+
+  // Install order
+  // Bit k of install_older[index] marks fill k's install request raised
+  // before fill index's. Installs start in the order in which their fills
+  // asked, those of one cycle lowest index first.
+  logic [FILLS-1:0][FILLS-1:0] install_older;
+  logic [FILLS-1:0]            install_first;
+
+  always_comb begin
+    for (int index = 0; index < FILLS; index++) begin
+      install_first[index] = install_request[index] && ((install_older[index] & install_request) == '0);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      install_older <= '0;
+    end else begin
+      for (int index = 0; index < FILLS; index++) begin
+        if (install_request[index]) begin
+          install_older[index] <= install_older[index] & install_request;
+        end else begin
+          install_older[index] <= install_request;
+        end
+      end
+    end
+  end
 
   always_comb begin
     install_pick   = 2'd0;
     install_line   = fill_line[0];
     install_victim = fill_victim[0];
     for (int index = FILLS - 1; index >= 0; index--) begin
-      if (install_request[index]) begin
+      if (install_first[index]) begin
         install_pick   = 2'(index);
         install_line   = fill_line[index];
         install_victim = fill_victim[index];
@@ -281,10 +314,31 @@
 
   assign install_pending = |install_request;
   assign start_wayoff    = (op == OP_IDLE) && wayoff_request;
-  assign start_maint     = (op == OP_IDLE) && !wayoff_request && maint_pending;
-  assign start_install   = (op == OP_IDLE) && !wayoff_request && !maint_pending && install_pending;
-  assign store_grant     = (op == OP_IDLE) && !wayoff_request && !maint_pending && !install_pending
-                        && store_request;
+
+  // Start order
+  // Maintenance goes before an install and an install before a store update.
+  // The requests that a start passes over are owed, and they go first, in
+  // that order, until none is left, so no request waits behind a stream of
+  // newer ones. Bits are {store, install, maintenance}.
+  assign start_pending  = {store_request, install_pending, maint_pending};
+  assign owed_pending   = owed & start_pending;
+  assign start_eligible = (owed_pending != 3'd0) ? owed_pending : start_pending;
+  assign start_pick[0]  = start_eligible[0];
+  assign start_pick[1]  = start_eligible[1] && !start_eligible[0];
+  assign start_pick[2]  = start_eligible[2] && !start_eligible[1] && !start_eligible[0];
+  assign start_any      = (op == OP_IDLE) && !wayoff_request && (start_pending != 3'd0);
+
+  assign start_maint   = start_any && start_pick[0];
+  assign start_install = start_any && start_pick[1];
+  assign store_grant   = start_any && start_pick[2];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      owed <= '0;
+    end else if (start_any) begin
+      owed <= ((owed_pending != 3'd0) ? owed_pending : start_pending) & ~start_pick;
+    end
+  end
 
   assign maint_busy = maint_pending || ((op == OP_UPDATE) && !op_store);
 
--- a/rtl/l1d_lane_load_table.sv
+++ b/rtl/l1d_lane_load_table.sv
@@ -30,6 +30,7 @@
   input  logic                     s3_attach,
   input  logic [1:0]               s3_fill,
   input  logic                     s3_side,
+  input  logic                     s3_engine_wait,
 
   // wake-up conditions
   input  logic [7:0]               store_freed,
@@ -68,7 +69,9 @@
   output logic [7:0]               load_window,
   output logic [7:0]               masked_entries,
   output logic [FILLS-1:0]         fill_attached,
-  output logic [7:0]               side_in_order
+  output logic [7:0]               side_in_order,
+  output logic [7:0]               fill_in_order,
+  output logic [7:0]               engine_in_order
 );
 
   typedef enum logic [2:0] {
@@ -95,6 +98,10 @@
   logic [7:0][7:0]         wait_mask;
   logic [7:0][1:0]         fill;
   logic [7:0][7:0]         older_side;
+  logic [7:0][7:0]         older;
+  logic [7:0]              wants_fill;
+  logic [7:0]              wants_side;
+  logic [7:0]              wants_engine;
 
   // Side path order
   // Bit k of older_side[id] marks an older load of the same class that has not
@@ -112,7 +119,7 @@
     side_gone[free_id] = side_gone[free_id] || free_valid;
     for (int id = 0; id < LOAD_IDS; id++) begin
       side_waiting[id]  = valid[id] && (uncached[id] || window[id]) && (state[id] != LOAD_SIDE);
-      side_in_order[id] = (older_side[id] == 8'd0);
+      side_in_order[id] = (older_side[id] == 8'd0) && ((older[id] & wants_side) == 8'd0);
     end
     if (alloc_window) begin
       side_class = window;
@@ -123,6 +130,23 @@
     end
   end
 
+  // Age order of waiting loads
+  // Bit k of older[id] marks a load accepted before load id and not yet
+  // freed. A load that waits for a fill buffer, the side path or the
+  // engine's maintenance slot keeps its mark from the S3 pass that parked it
+  // to its next S3 pass, and no younger load takes that resource while the
+  // mark stands, so each resource serves its waiting loads in age order.
+  logic [7:0] load_gone;
+
+  always_comb begin
+    load_gone = '0;
+    load_gone[free_id] = free_valid;
+    for (int id = 0; id < LOAD_IDS; id++) begin
+      fill_in_order[id]   = ((older[id] & wants_fill) == 8'd0);
+      engine_in_order[id] = ((older[id] & wants_engine) == 8'd0);
+    end
+  end
+
   // Wake-up
   logic [7:0] wake;
 
@@ -130,8 +154,8 @@
     for (int id = 0; id < LOAD_IDS; id++) begin
       case (state[id])
         LOAD_WAIT_STORE:  wake[id] = (wait_mask[id] == 8'd0);
-        LOAD_WAIT_ENGINE: wake[id] = !maint_busy;
-        LOAD_WAIT_FILL:   wake[id] = fill_free_any;
+        LOAD_WAIT_ENGINE: wake[id] = !maint_busy && engine_in_order[id];
+        LOAD_WAIT_FILL:   wake[id] = fill_free_any && fill_in_order[id];
         LOAD_WAIT_SIDE:   wake[id] = side_idle && side_in_order[id] && (!window[id] || window_settled);
         default:          wake[id] = 1'b0;
       endcase
@@ -150,8 +174,8 @@
       ready_ids[id] = valid[id] && (state[id] == LOAD_READY);
     end
     pick_id = 3'd0;
-    for (int id = LOAD_IDS - 1; id >= 0; id--) begin
-      if (ready_ids[id]) begin
+    for (int id = 0; id < LOAD_IDS; id++) begin
+      if (ready_ids[id] && ((older[id] & ready_ids) == 8'd0)) begin
         pick_id = 3'(id);
       end
     end
@@ -169,10 +193,15 @@
       wait_mask  <= '0;
       fill       <= '0;
       older_side <= '0;
+      older      <= '0;
+      wants_fill   <= '0;
+      wants_side   <= '0;
+      wants_engine <= '0;
     end else begin
       for (int id = 0; id < LOAD_IDS; id++) begin
         wait_mask[id]  <= wait_mask[id] & ~store_freed;
         older_side[id] <= older_side[id] & ~side_gone;
+        older[id]      <= older[id] & ~load_gone;
         if (wake[id]) begin
           state[id] <= LOAD_READY;
         end
@@ -183,7 +212,10 @@
       end
 
       if (s3_valid) begin
-        scrubbed[s3_id] <= s3_scrubbed;
+        scrubbed[s3_id]     <= s3_scrubbed;
+        wants_fill[s3_id]   <= s3_park_fill;
+        wants_side[s3_id]   <= s3_park_side;
+        wants_engine[s3_id] <= s3_engine_wait;
         if (s3_park_store) begin
           state[s3_id] <= LOAD_WAIT_STORE;
         end else if (s3_park_engine) begin
@@ -210,6 +242,10 @@
         scrubbed[alloc_id]   <= 1'b0;
         wait_mask[alloc_id]  <= alloc_wait_mask;
         older_side[alloc_id] <= side_waiting & ~side_gone & side_class;
+        older[alloc_id]      <= valid & ~load_gone;
+        wants_fill[alloc_id]   <= 1'b0;
+        wants_side[alloc_id]   <= 1'b0;
+        wants_engine[alloc_id] <= 1'b0;
       end
     end
   end
--- a/rtl/l1d_lane_pipeline.sv
+++ b/rtl/l1d_lane_pipeline.sv
@@ -75,6 +75,7 @@
   input  logic [FILLS-1:0]        fill_free,
   input  logic [FILLS-1:0][31:6]  fill_line,
   input  logic [FILLS-1:0][1:0]   fill_victim,
+  input  logic [7:0]              fill_in_order,
   output logic [FILLS-1:0]        fill_allocate,
   output logic [31:6]             allocate_line,
   output logic [1:0]              allocate_victim,
@@ -92,6 +93,7 @@
 
   // engine maintenance
   input  logic                    maint_busy,
+  input  logic [7:0]              engine_in_order,
   output logic                    maint_request,
   output logic [31:3]             maint_addr,
 
@@ -111,6 +113,7 @@
   output logic                    s3_out_scrubbed,
   output logic                    park_store,
   output logic                    park_engine,
+  output logic                    engine_wait,
   output logic                    park_fill,
   output logic                    park_side,
   output logic                    attach,
@@ -300,6 +303,7 @@
   // --------------------------------------------------------------------------
   logic cached_path;
   logic maint_needed;
+  logic maint_blocked;
   logic maint_now;
   logic miss;
 
@@ -311,17 +315,20 @@
   assign maint_needed = (tag_error_any && !s3_scrubbed)
                      || hit_uncorrectable
                      || (hit_correctable && !s3_scrubbed);
-  assign maint_now    = cached_path && maint_needed && !maint_busy;
-  assign miss         = cached_path && !maint_needed && !hit;
-  assign allocate_now = miss && !(|fill_match) && victim_valid && (|fill_free);
+  // The maintenance slot and a free fill buffer go to the oldest load that
+  // waits for them, so a younger load at S3 finds them taken.
+  assign maint_blocked = maint_busy || !engine_in_order[s3_id];
+  assign maint_now     = cached_path && maint_needed && !maint_blocked;
+  assign miss          = cached_path && !maint_needed && !hit;
+  assign allocate_now  = miss && !(|fill_match) && victim_valid && (|fill_free) && fill_in_order[s3_id];
 
-  // A load that finds the engine busy and sees only correctable errors is
+  // A load that finds the slot taken and sees only correctable errors is
   // counted and marked scrubbed, so its replay uses the corrected tag and word
   // and other scrubs cannot starve it. An uncorrectable error still waits for
   // its own invalidation.
   logic scrub_deferred;
 
-  assign scrub_deferred = cached_path && maint_needed && maint_busy
+  assign scrub_deferred = cached_path && maint_needed && maint_blocked
                        && !(|tag_uncorrectable_ways) && !hit_uncorrectable;
 
   assign s3_out_valid    = s3_valid;
@@ -330,11 +337,13 @@
 
   assign park_store  = s3_valid && s3_store_wait;
   assign park_engine = cached_path && maint_needed;
+  assign engine_wait = park_engine && !maint_now && !scrub_deferred;
   assign park_fill   = miss && !(|fill_match) && !allocate_now;
   assign attach      = miss && ((|fill_match) || allocate_now);
   assign attach_fill = (|fill_match) ? match_index : free_index;
 
-  // Uncached and window loads start in age order within their class, and a
+  // Uncached and window loads start in age order within their class, every
+  // load on this path starts after the older loads that wait for it, and a
   // window load starts only once the last configuration write has settled.
   logic side_path;
   logic side_clear;
