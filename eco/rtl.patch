diff --git a/rtl/walker/stw_entry_cache.sv b/rtl/walker/stw_entry_cache.sv
index bd0a07e..b348efe 100644
--- a/rtl/walker/stw_entry_cache.sv
+++ b/rtl/walker/stw_entry_cache.sv
@@ -120,6 +120,7 @@ module stw_entry_cache
 
   // One-hot line select, so the line buffer read in S5 is a plain AND-OR
   logic [LINE_COUNT-1:0] line_select;
+  logic                  fill_current;
 
   stw_decoder #(.WIDTH(LINE_COUNT)) u_line_select (
     .enable (s4_valid && s4_replay),
@@ -127,6 +128,10 @@ module stw_entry_cache
     .select (line_select)
   );
 
+  // A first replay skips its cache write once the descriptor has moved to
+  // another generation, so a late line never replaces a newer one
+  assign fill_current = s4_fill && s4_gen == s4_line_gen;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       s5_valid_q       <= 1'b0;
@@ -138,7 +143,7 @@ module stw_entry_cache
       s5_valid_q       <= s4_valid;
       s5_new_q         <= s4_new;
       s5_replay_q      <= s4_replay;
-      s5_fill_q        <= s4_fill;
+      s5_fill_q        <= fill_current;
       s5_line_select_q <= line_select;
     end
   end
@@ -169,6 +174,7 @@ module stw_entry_cache
 
   logic [1:0][WAY_WIDTH-1:0]   way_row;
   logic [1:0]                  way_valid;
+  logic [1:0]                  way_match;
   logic [1:0]                  way_hit;
   logic [CACHE_TAG_WIDTH-1:0]  lookup_tag;
   logic [WAY_WIDTH-1:0]        new_way;
@@ -183,20 +189,26 @@ module stw_entry_cache
   assign way_row    = tag_read;
   assign lookup_tag = {s5_table_q, s5_bucket_q[BUCKET_WIDTH-1:SET_WIDTH]};
 
-  // The generation is stored but not compared
+  // A way hits only with the step's generation
   for (genvar way = 0; way < 2; way++) begin : g_way
     assign way_valid[way] = way_row[way][WAY_WIDTH-1];
-    assign way_hit[way]   = way_valid[way] && way_row[way][CACHE_TAG_WIDTH:1] == lookup_tag;
+    assign way_match[way] = way_valid[way] && way_row[way][CACHE_TAG_WIDTH:1] == lookup_tag;
+    assign way_hit[way]   = way_match[way] && way_row[way][WAY_WIDTH-2 -: GEN_WIDTH] == s5_gen_q;
   end
 
+  // A set never holds one tag in both ways, so the hit way and the fill way
+  // follow the tag alone. The LRU bit and the data read also follow the tag
+  // alone, which keeps the generation out of the 128 LRU enables. A way of
+  // another generation is then read and marked used for nothing, and the
+  // fill of its tag still replaces it.
   assign cache_hit  = |way_hit;
-  assign hit_way    = !way_hit[0];
+  assign hit_way    = !way_match[0];
   assign victim_way = lru_q[s5_set_q];
-  assign step_hit   = s5_valid_q && !s5_replay_q && s5_descriptor_ok_q && cache_hit;
+  assign step_hit   = s5_valid_q && !s5_replay_q && s5_descriptor_ok_q && |way_match;
 
   // Fill way is the way holding this tag, else an invalid way, else the LRU way
-  assign fill_way = way_hit[0]    ? 1'b0 :
-                    way_hit[1]    ? 1'b1 :
+  assign fill_way = way_match[0]  ? 1'b0 :
+                    way_match[1]  ? 1'b1 :
                     !way_valid[0] ? 1'b0 :
                     !way_valid[1] ? 1'b1 :
                                     victim_way;
diff --git a/rtl/walker/stw_mshr.sv b/rtl/walker/stw_mshr.sv
index 27d98fa..795b3ec 100644
--- a/rtl/walker/stw_mshr.sv
+++ b/rtl/walker/stw_mshr.sv
@@ -46,6 +46,7 @@ module stw_mshr
   // S7 open line search and replay error flag
   input  logic [TABLE_WIDTH-1:0]      search_table,
   input  logic [BUCKET_WIDTH-1:0]     search_bucket,
+  input  logic [GEN_WIDTH-1:0]        search_gen,
   input  logic [LINE_INDEX_WIDTH-1:0] error_line,
   output logic                        error_flag,
 
@@ -221,9 +222,10 @@ module stw_mshr
   logic [SLOT_WIDTH-1:0]       slots_busy_q;
   logic                        slot_available;
 
-  // S7 search of open lines by table and bucket
+  // S7 search of open lines by table, bucket and generation. The generation
+  // is compared here and not on the S8 request, to keep it off the join path.
   for (genvar line = 0; line < LINE_COUNT; line++) begin : g_search
-    assign search_match[line] = open_q[line] && meta_q[line][META_WIDTH-1:GEN_WIDTH] == {search_table, search_bucket};
+    assign search_match[line] = open_q[line] && meta_q[line] == {search_table, search_bucket, search_gen};
   end
 
   always_ff @(posedge clk) begin
@@ -233,7 +235,7 @@ module stw_mshr
       allocated_q <= 1'b0;
     end else begin
       match_q     <= search_match;
-      same_key_q  <= {search_table, search_bucket} == {request_table, request_bucket};
+      same_key_q  <= {search_table, search_bucket, search_gen} == {request_table, request_bucket, request_gen};
       allocated_q <= allocated;
     end
   end
diff --git a/rtl/walker/stw_step_resolve.sv b/rtl/walker/stw_step_resolve.sv
index 8f587d1..78831cf 100644
--- a/rtl/walker/stw_step_resolve.sv
+++ b/rtl/walker/stw_step_resolve.sv
@@ -42,6 +42,7 @@ module stw_step_resolve
   // S7 line buffer search and error flag
   output logic [TABLE_WIDTH-1:0]      s7_table_q,
   output logic [BUCKET_WIDTH-1:0]     s7_bucket_q,
+  output logic [GEN_WIDTH-1:0]        s7_gen_q,
   output logic [LINE_INDEX_WIDTH-1:0] s7_line_q,
   input  logic                        line_error,
 
@@ -123,7 +124,6 @@ module stw_step_resolve
   logic                        s7_cache_hit_q;
   logic [LINE_ADDR_WIDTH-1:0]  s7_address_q;
   logic [MISS_WIDTH-1:0]       s7_miss_q;
-  logic [GEN_WIDTH-1:0]        s7_gen_q;
   logic [KEY_WIDTH-1:0]        s7_key_q;
   logic [USED_WIDTH-1:0]       s7_line_entry_q;
 
diff --git a/rtl/walker/stw_walker.sv b/rtl/walker/stw_walker.sv
index 3564118..54fdf90 100644
--- a/rtl/walker/stw_walker.sv
+++ b/rtl/walker/stw_walker.sv
@@ -451,6 +451,7 @@ module stw_walker
 
   logic [TABLE_WIDTH-1:0]      s7_table_q;
   logic [BUCKET_WIDTH-1:0]     s7_bucket_q;
+  logic [GEN_WIDTH-1:0]        s7_gen_q;
   logic [LINE_INDEX_WIDTH-1:0] s7_line_q;
   logic                        line_error;
   logic                        miss_request;
@@ -493,6 +494,7 @@ module stw_walker
     .miss_action      (miss_action),
     .s7_table_q       (s7_table_q),
     .s7_bucket_q      (s7_bucket_q),
+    .s7_gen_q         (s7_gen_q),
     .s7_line_q        (s7_line_q),
     .line_error       (line_error),
     .miss_request     (miss_request),
@@ -558,6 +560,7 @@ module stw_walker
     .data            (line_data),
     .search_table    (s7_table_q),
     .search_bucket   (s7_bucket_q),
+    .search_gen      (s7_gen_q),
     .error_line      (s7_line_q),
     .error_flag      (line_error),
     .request         (miss_request),
