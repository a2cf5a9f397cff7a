diff --git a/doc/interface.rst b/doc/interface.rst
index e61b8a7..d156818 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -160,7 +160,8 @@ Bits      Field    Description
 41:0      base     Line address of bucket 0 (byte address bits 47:6)
 46:42     size     log2 of the number of buckets, 0 to 22
 50:47     miss     Index of the table's miss action, 0 to 15
-58:51     gen      Generation of the table's contents
+58:51     gen      Generation of the table's contents. A cached entry
+                   is used only under the generation it was read with.
 62:59     -        Reserved, written as 0
 63        valid    Descriptor valid
 ========= ======== ============================================================
@@ -231,7 +232,9 @@ builds from its header. Each step of the walk works on one table ``T``:
    descriptor error action.
 2. The bucket and the entry's address are computed (section 3.3).
 3. The entry is read, from the partition's entry cache or from host memory.
-   If the host read fails, the walk ends with the host read error action.
+   A cached entry is used only when it was read under the generation that
+   the step read from the descriptor. If the host read fails, the walk ends
+   with the host read error action.
 4. The step hits when the entry is valid and its key equals the lookup key.
    The step's action is then the entry's action. Otherwise it is the miss
    action ``{64'b0, miss_table[miss]}``.
@@ -240,8 +243,10 @@ builds from its header. Each step of the walk works on one table ``T``:
    opcode ends the walk, and the action is returned.
 
 Host memory is expected to stay unchanged while entries of it may be
-cached. Software that changes a table's entries flushes the entry cache
-afterwards (section 6.3) and before relying on the new contents.
+cached under the table's current generation. Software that changes a
+table's entries then writes the table's descriptor with a new ``gen``
+(section 6.2), or flushes the entry cache (section 6.3), before relying on
+the new contents.
 
 5 Registers
 ===========
@@ -298,21 +303,21 @@ sent before a running flush, adds to this bound.
 6.1 Lookups
 -----------
 
-A lookup is sent to one partition, which does all of its steps. Lookups
-can finish in any order. Two lookups that reach the same table and bucket
-in one partition while the entry is not cached share one host read. The
-first to miss sends the read and the others wait for it, whether they
-arrive before, in or after the cycle in which the entry lands, until a
-flush starts or, for a read that ends in error, until the cycle after it
-lands. All of them take the entry that was read, or the host read error
-action. A lookup accepted more than 30 cycles after an error response has
-been transferred does not wait on that read. Lookups in different
+A lookup is sent to one partition, which does all of its steps. Lookups can
+finish in any order. Two lookups that reach the same table and bucket under
+the same generation in one partition while the entry is not cached share
+one host read. The first to miss sends the read and the others wait for it,
+whether they arrive before, in or after the cycle in which the entry lands,
+until a flush starts or, for a read that ends in error, until the cycle
+after it lands. All of them take the entry that was read, or the host read
+error action. A lookup accepted more than 30 cycles after an error response
+has been transferred does not wait on that read. Lookups in different
 partitions read the same entry separately.
 
-A lookup whose walk finds an entry cached never reads host memory. The
-number of host reads that other lookups cause is otherwise not specified,
-except that a read that ended in error never enters the cache, so the next
-lookup that needs that entry reads it again.
+A lookup whose walk finds an entry cached under the generation of its step
+never reads host memory. The number of host reads that other lookups cause
+is otherwise not specified, except that a read that ended in error never
+enters the cache, so the next lookup that needs that entry reads it again.
 
 6.2 Configuration writes in traffic
 -----------------------------------
@@ -327,10 +332,19 @@ new value. A walk accepted after the APB write has ended uses only the new
 value. A walk in flight may use the old value in one step and the new value
 in a later one.
 
-A descriptor write that changes ``base`` or ``size`` does not remove the
-entries cached under the old value, because the cache is indexed by table
-and bucket. Software flushes after such a write (section 6.3) before
-relying on it.
+A descriptor write that changes ``gen`` makes the entries of that table
+cached under another generation stale in every partition. A step that reads
+the new descriptor takes neither a stale entry nor the result of a host
+read sent for a step of another generation. A lookup accepted after the APB
+write has ended therefore uses only entries read under the new generation.
+A walk in flight may still finish a step with the old generation. An entry
+read under the old generation that lands after the write has been applied
+never enters the cache, and walks that wait for it take it and finish.
+
+A descriptor write that changes ``base`` or ``size`` and keeps ``gen`` does
+not remove the entries cached under the old value, because the cache is
+indexed by table and bucket. Software changes ``gen`` in such a write, or
+flushes after it (section 6.3), before relying on it.
 
 6.3 Flush
 ---------
diff --git a/doc/specification.rst b/doc/specification.rst
index 97b6f0d..ea93585 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -195,12 +195,15 @@ S0    Pick a ready walk or the new walk. Read the walk's current table from
 S1    Read the key and the descriptor, or write the key of a new walk.
 S2    CRC-32, first half of the XOR tree.
 S3    CRC-32, second half. Form the bucket, the set and the tag.
-S4    Read the tag row. Form the line address of the entry.
-S5    Compare the tags and update the LRU bit. Form the data row.
+S4    Read the tag row. Form the line address of the entry. For a fill,
+      compare the generation of the line with that of the descriptor.
+S5    Compare the tags and generations and update the LRU bit. Form the data
+      row.
 S6    Read the four data macros, or write them in a fill. Read the walk
       state.
 S7    Compare the entry with the key and select the action. A replay takes
-      the entry from its line buffer.
+      the entry from its line buffer. Search the open line buffers by table,
+      bucket and generation.
 S8    Decode the action and end the step. Write the walk state. Set the
       ready bit of a walk that continues.
 ===== ========================================================================
@@ -223,7 +226,7 @@ Jump in the walk's first to seventh table  The next table is written and the
                                            walk is ready.
 Jump in the walk's eighth table            The walk retires with the chain
                                            error.
-Cache miss, open buffer for the bucket     The walk joins that buffer
+Cache miss, matching open buffer           The walk joins that buffer
                                            (section 5.2).
 Cache miss, read slot and buffer free      A read slot and a line buffer are
                                            allocated and a host read is queued.
@@ -280,8 +283,10 @@ merged tag row in S4 of slot r+1 (cycle r+5). A step issued in slot r-1 or
 earlier reads both the old tag and the old data. A step issued in slot r+2
 or later reads both the new tag and the new data. Slot r+1 carries no step,
 because such a step would read the tag macro in the cycle of the tag write.
-Whether a replay fills is decided once, in S5, and both its data write and
-its tag write follow that decision.
+Whether a replay fills is decided once, in S4, from registered inputs
+(section 4.3). The decision is registered into S5, and the tag write, the
+data write and the LRU update all follow it. Slot r+1 stays empty when the
+write is skipped.
 
 4 Entry cache
 =============
@@ -316,36 +321,67 @@ way to be replaced next.
 -------------
 
 A step reads the tag row of its set in S4. In S5 it hits way w when that way
-is valid and its tag equals the tag of the step. The LRU bit then points to
-the other way, and the data row 2s + w is read in S6. This revision does not
-compare the generation. A step that hits neither way is a cache miss and
-goes to the line buffers (section 5).
+is valid, its tag equals the tag of the step and its generation equals the
+generation that the step read from the descriptor in S1. The LRU bit then
+points to the other way, and the data row 2s + w is read in S6. A step that
+hits neither way is a cache miss and goes to the line buffers (section 5).
+
+A valid way whose tag matches with another generation is stale, and the
+step that finds it is a cache miss. The fill of that tag replaces the stale
+way (section 4.3), so a set never holds one tag in both ways. The LRU bit
+and the data read follow the tag match alone, which keeps the generation
+out of the LRU logic. A step that finds a stale way therefore also points
+the LRU bit to the other way, and its data row is read and not used.
 
 4.3 Fill
 --------
 
-A line enters the cache through the first replay of a line buffer whose
-response was OKAY and which was allocated after the last flush started. That
-replay reads the tag row in its own S4 and picks the way in S5:
+A line enters the cache through the first replay of its line buffer. That
+replay writes the cache only when all of the following hold:
 
-1. the way that already holds this tag
+1. the response was OKAY
+2. the buffer was allocated after the last flush started
+3. the generation of the line equals the generation that the replay read
+   from the descriptor in its own S1
+
+Only the generation field of the descriptor takes part in the third
+condition. It is compared in S4 on registered inputs, and the registered
+result gates the tag write, the data write and the LRU update together. A
+replay that does not write leaves the tag row, the data row and the LRU bit
+unchanged, and it takes its entry from the line buffer like any replay. A
+line of an older generation therefore never replaces a newer one.
+
+A replay that writes reads the tag row in its own S4 and picks the way in
+S5:
+
+1. the way that already holds this tag, whatever its generation
 2. else an invalid way
 3. else the way that the LRU bit names
 
 The merged row keeps the other way as it was read. It is written with the
 generation that the descriptor gave when the read of the line was allocated,
 which the line buffer carries. The LRU bit then points away from the filled
-way. A line from an error response, and a line whose read was allocated
-before a flush, never enters the cache.
+way.
 
 4.4 Generation
 --------------
 
-The generation is stamped into the tag at each fill. This revision stores it
-but never compares it. The generation of the descriptor is carried down the
-pipeline to the tag compare in S5 and to the join in S8, and it is written
-into each tag, so that a compare on the cache hit and on the join can be
-added without a change to the macros or to the step latency.
+The 8-bit generation of a descriptor names the contents of its table. A step
+carries the generation that it read in S1 through all its stages. It is
+compared with the generation of each way in S5 (section 4.2) and with the
+generation of each open line buffer in S7 (section 5.2), and it is stamped
+into each line buffer that the step allocates in S8. A fill writes the
+line's generation into the tag (section 4.3).
+
+Software that changes the entries of a table in host memory then writes the
+table's descriptor with a new generation. Steps that issue after the write
+miss every way and line buffer of the table that holds another generation,
+and read their entries again. The outcomes where a generation change meets
+other requests are given in section 7.3.
+
+Both compares leave the step latency unchanged. The hit compare widens the
+tag compare in S5 by 8 bits, and the join compare is registered at the end
+of S7, so the path from the join to the S8 outcome does not change.
 
 5 Read slots and line buffers
 =============================
@@ -385,10 +421,10 @@ line         512   The entry as read
 5.2 Joins
 ---------
 
-A cache miss to a table and bucket that has an open line buffer joins that
-buffer instead of sending a read. A join raises the waiter count by one, and
-the walk records the buffer in its walk state. The outcome depends on when
-the join falls, as the following table shows.
+A cache miss joins an open line buffer whose table, bucket and generation
+all equal those of the step, instead of sending a read. A join raises the
+waiter count by one, and the walk records the buffer in its walk state. The
+outcome depends on when the join falls, as the following table shows.
 
 ============================== ===============================================
 Join                           Outcome
@@ -399,10 +435,12 @@ In the cycle the line lands    The walk becomes ready at once.
 After the line has landed      The walk becomes ready at once.
 ============================== ===============================================
 
-The walk that allocated the buffer is its first waiter. The join compare
-also sees a buffer allocated by the step one cycle ahead, so two misses to
-one bucket in consecutive slots share one read. At most one open buffer
-exists for a table and bucket in a walker.
+The walk that allocated the buffer is its first waiter. The join compare is
+made in S7 on the table, bucket and generation of the step. It also sees a
+buffer allocated by the step one cycle ahead, so two misses to one bucket
+and generation in consecutive slots share one read. At most one open buffer
+exists for a table, bucket and generation in a walker. Buffers of one
+bucket with different generations can be open together (section 7.3).
 
 5.3 Replay
 ----------
@@ -481,10 +519,71 @@ of a flush is given in doc/interface.rst, section 6.3.
 7.2 Generation rule
 -------------------
 
-The generation field is 8 bits wide. Software must flush before any table's
-generation returns to a value that it has held since the last flush finished
-(CONTROL.FLUSH read 0) or core reset. The flush is the only invalidation in
-this revision (section 4.4).
+The generation field is 8 bits wide, so a way or a line buffer cannot tell a
+generation value that has come round again. Software must flush before any
+table's generation returns to a value that it has held since the last flush
+finished (CONTROL.FLUSH read 0). A core reset counts as a flush for this
+rule, because it clears every line buffer and its sweep writes every tag row
+invalid.
+
+7.3 Generation change in traffic
+--------------------------------
+
+A descriptor write takes effect for the steps that issue after it. A step
+uses the generation that it read in S1 for the whole step: for the hit in
+S5, the join in S7 and the stamp of a buffer that it allocates in S8. The
+outcomes where a write that moves table T from generation g to generation h
+meets other requests are listed in the following table.
+
+============================== ===============================================
+Case                           Outcome
+============================== ===============================================
+Write in a step's read cycle   The write takes a slot of its own and writes
+                               the descriptor macro in its S1, so no step
+                               reads the descriptor in that cycle. A step
+                               issued in the slot before the write reads g,
+                               and a step issued in the slot after it reads h.
+Step in flight with g          A step that read g before the write finishes
+                               with g. It can hit a way of generation g, join
+                               a buffer of generation g or allocate one.
+Line of g not yet landed       Steps that read h never join it. They allocate
+                               a buffer of generation h, or wait for a read
+                               slot or a buffer. Walks that joined it with g
+                               wait, replay from it and finish with its entry.
+Walks waiting on line of g     They replay from the buffer and finish with its
+                               entry. Only steps that read g join it, so its
+                               waiter count falls to 0 and the buffer frees.
+First replay of a line of g    It writes the cache only when it read g. A
+                               first replay issued after the write reads h and
+                               skips the write. One issued before it writes a
+                               way of generation g, which steps that read h
+                               then miss.
+Buffers of g and h, one bucket Both can be open at once, and each takes joins
+                               of its own generation only. A fill of g comes
+                               only from a first replay issued before the
+                               write, and the buffer of h is allocated by a
+                               step issued after it, so a fill of g always
+                               comes before a fill of h, whichever line lands
+                               first. The fill of h takes the way that holds
+                               the tag, so the set holds the tag once, with
+                               generation h. If the generation moves on again
+                               before the first replay of h, that replay skips
+                               its write as well.
+Flush during the change        A flush closes the open buffers of every
+                               generation, and lines allocated before it skip
+                               the cache write (section 7.1). The generation
+                               condition applies in addition.
+Error response, line of g      The line never enters the cache and closes to
+                               joins from the cycle after its landing. A join
+                               in the landing cycle can come only from a step
+                               that read g, and it ends with the host read
+                               error. Steps that read h use buffers of their
+                               own.
+Core reset                     Every context and line buffer is cleared, and
+                               the sweep writes every tag row and descriptor
+                               row invalid, so no entry of any generation
+                               remains cached (section 9.3).
+============================== ===============================================
 
 8 Top-level units
 =================
