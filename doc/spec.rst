=======================
laiwu-l1d specification
=======================

1 Design overview
=================

laiwu-l1d is the L1 data cache of one lockstep core pair. It holds 16 KB in four ways of 64 sets with 64-byte
lines, is write-through with no write allocate, and runs at 800 MHz (1.25 ns) in ASAP7. One set of 14 single-port
SRAM macros serves both cores. The cache logic is built twice, as the master lane ``u_master`` and the checker lane
``u_checker``, both instances of ``l1d_lane``. The master lane serves the master core and drives the arrays and the
AXI port. The checker lane serves the checker core, which runs exactly two cycles behind, and receives every shared
input through the two-stage delay line ``u_delay``. The comparator ``u_compare`` delays the master lane's outputs by
two cycles, compares them bit for bit with the checker lane's outputs and reports a difference on the dual-rail error
pair ``fcu_err``. The ports and registers are specified in the interface specification.

The RTL is frozen from the commit that adds this paragraph. A later change to ``rtl/`` needs a reason from a
sign-off report, a review finding or a failing test, and its commit message names that reason. One such change
made the comparator self-checking (section 8.4), for the latent faults that the review of the plan found.

1.1 Main sizes
--------------

The sizes follow from the line and set counts, as derived below.

=============  =============================  ========================
Quantity       Derivation                     Value
=============  =============================  ========================
Capacity       4 ways x 64 sets x 64 B        16,384 B
Tag            32 - 6 set bits - 6 line bits  20 bits
Words per way  64 sets x 8 words of 64 bits   512, in 2 banks of 256
Data macro     256 rows x 64 bits             one way and bank
Check macro    256 rows x 4 check bytes       one bank, byte w = way w
Tag macro      64 rows x (7 + 1 + 20) bits    one way
=============  =============================  ========================

The macros of the kit are listed below with their areas. The total of 6,671 um2 is carried as 6,700 um2 in the
floorplan.

========  =====  ===============  =============  ==========  =========
Function  Count  Macro            Size (um)      Each (um2)  All (um2)
========  =====  ===============  =============  ==========  =========
Data      8      fakeram_256x64   16.72 x 42.00  702.24      5,617.92
Check     2      fakeram7_256x32  8.36 x 42.00   351.12      702.24
Tag       4      fakeram7_64x28   14.63 x 6.00   87.78       351.12
Total     14                                                 6,671.28
========  =====  ===============  =============  ==========  =========

1.2 Blocks and cell budget
--------------------------

The design is one flat level, ``laiwu_l1d``. Its instances are listed below.

==============================  ==================  ===================================================
Instance                        Module              Content
==============================  ==================  ===================================================
``u_master``, ``u_checker``     ``l1d_lane``        one copy each of the cache logic
``u_delay``                     ``l1d_delay``       two register stages for the checker's shared inputs
``u_compare``                   ``l1d_compare``     master-side delay, comparison, two-rail tree
``u_cfg``                       ``l1d_cfg``         injection register and the four error counters
``u_tag0`` to ``u_tag3``        ``l1d_sram_tag``    tag macro of way 0 to 3
``u_data_b0_w0`` and so on      ``l1d_sram_data``   data macro of bank b, way w (eight)
``u_check_b0``, ``u_check_b1``  ``l1d_sram_check``  check macro of bank 0 and 1
==============================  ==================  ===================================================

The reset synchronizer ``l1d_reset_sync`` and the clock gate ``l1d_clock_gate`` are wrappers. Inside each SRAM
wrapper the macro instance is ``u_macro``. The layout adds 765 spare cells (section 16), which are counted apart
from the design's own cells. The planned cell count is 48,000 placed cells, with 14,000 for the delay line,
comparator and configuration. A lane's units are estimated as follows, 22,000 cells in all.

==================  ===================================================================  =========
Unit                Content                                                              Cells
==================  ===================================================================  =========
Request, response   input queue, response register, id return, window decode             1,200
Hit logic           4 tag and 4 data syndrome trees, tag compare, way select, corrector  2,200
Pseudo-LRU          64 x 3-bit tree state, way disable applied                           600
Store buffer        8 entries, merge, wait masks                                         1,700
Fill buffers        ``NUM_FILL_BUFFERS`` = 3 buffers of one line each                    3 x 5,000
Controller and AXI  array engine, tag walks, replay, AR, AW, W and B sequencing          1,300
==================  ===================================================================  =========

``NUM_FILL_BUFFERS`` may be 1 to 3 and is set to 3, the value whose placed cell count after the first synthesis
comes nearest 48,000 (see the run table). Synthesis gives about 1,800 cells for each buffer, far fewer than the
estimate.

1.3 Throughput
--------------

A hitting load is accepted in every cycle and answered 4 cycles after its acceptance. A buffered store takes two
array cycles, a read and a write four cycles later, and the array engine starts a store update every 6 cycles at
most. A line install takes 14 cycles of the engine, and R beats are accepted at the full AXI rate meanwhile. The number of outstanding misses is ``NUM_FILL_BUFFERS`` plus one
uncached read.

2 Address map and code words
============================

2.1 Address fields
------------------

A byte address is split as shown below.

=====  =======  ==================================
Field  Bits     Use
=====  =======  ==================================
Tag    [31:12]  stored in the tag macro of the way
Set    [11:6]   tag macro row
Word   [5:3]    word of the line, bank = word[0]
Byte   [2:0]    byte lane of the 64-bit word
=====  =======  ==================================

The data and check row is {set, word[2:1]}, 8 bits. A bank's four data macros and its check macro take their row
from one net, ``bank_addr[bank]``, so a fault on that shared path moves the data and the check bits together. All
four tag macros share ``tag_addr``. Byte w of a check macro word (bits 8w+7 to 8w) is the check byte of way w's data
word at that row and bank.

2.2 Code words
--------------

Both codes are Hsiao SEC-DED codes whose check bits also cover address bits that are not stored. The data check byte
is ``data_check(word, {way, bank, row})`` and the stored tag word is ``{check[6:0], valid, tag[19:0]}`` with the
check bits computed by ``tag_check({valid, tag}, {way, set})``. Both functions, and the syndrome, flip and class
functions, are in ``rtl/l1d_pkg.sv``.

The columns are built as follows, with check bit 0 as the least significant bit of a column:

* Data bits 0 to 63 take the 56 values of weight 3 of 8 bits in increasing order, then the first 8 values of
  weight 5 in increasing order.
* Data address bits 0 to 10 ({way, bank, row}, row in bits 7 to 0) take values of weight 2. Row bit k takes check
  bits k and (k + 1) mod 8, a ring from 0x03 to 0x81, and bank, way[0] and way[1] take 0x05, 0x0A and 0x14.
* Tag information bits 0 to 20 ({valid, tag}, valid in bit 20) take the first 21 values of weight 3 of 7 bits.
* Tag address bits 0 to 7 ({way, set}, set in bits 5 to 0) take values of weight 2 of 7 bits. Set bit k takes check
  bits k and k + 1, a path from 0x03 to 0x60, and way[0] and way[1] take 0x05 and 0x0A.
* Check bit k has the column with only bit k set.

The syndrome is the recomputed check XOR the stored check. A zero syndrome is clean. A syndrome that equals the column
of one information bit or one check bit is correctable, and every other syndrome is uncorrectable. Because address
columns have weight 2, a read whose address differs in one or two folded bits gives a nonzero even syndrome and is
always uncorrectable.

.. begin generated code tables

.. This block is printed by doc/gen_matrices.py. Do not edit it by hand.

The data code's columns for data bits 0 to 63 are listed below, eight to a row.

========  ====  ====  ====  ====  ====  ====  ====  ====
Bits      +0    +1    +2    +3    +4    +5    +6    +7
========  ====  ====  ====  ====  ====  ====  ====  ====
0 to 7    0x07  0x0B  0x0D  0x0E  0x13  0x15  0x16  0x19
8 to 15   0x1A  0x1C  0x23  0x25  0x26  0x29  0x2A  0x2C
16 to 23  0x31  0x32  0x34  0x38  0x43  0x45  0x46  0x49
24 to 31  0x4A  0x4C  0x51  0x52  0x54  0x58  0x61  0x62
32 to 39  0x64  0x68  0x70  0x83  0x85  0x86  0x89  0x8A
40 to 47  0x8C  0x91  0x92  0x94  0x98  0xA1  0xA2  0xA4
48 to 55  0xA8  0xB0  0xC1  0xC2  0xC4  0xC8  0xD0  0xE0
56 to 63  0x1F  0x2F  0x37  0x3B  0x3D  0x3E  0x4F  0x57
========  ====  ====  ====  ====  ====  ====  ====  ====

The columns of the folded data address {way, bank, row} are listed below.

======  ======  ======  ======  ======  ======  ======  ======  ====  ======  ======
row[0]  row[1]  row[2]  row[3]  row[4]  row[5]  row[6]  row[7]  bank  way[0]  way[1]
======  ======  ======  ======  ======  ======  ======  ======  ====  ======  ======
0x03    0x06    0x0C    0x18    0x30    0x60    0xC0    0x81    0x05  0x0A    0x14
======  ======  ======  ======  ======  ======  ======  ======  ====  ======  ======

The tag code's columns for the information bits {valid, tag} are listed below.

=================  ====  ====  ====  ====  ====  ====  ====  ====
Bits               +0    +1    +2    +3    +4    +5    +6    +7
=================  ====  ====  ====  ====  ====  ====  ====  ====
tag[0] to tag[7]   0x07  0x0B  0x0D  0x0E  0x13  0x15  0x16  0x19
tag[8] to tag[15]  0x1A  0x1C  0x23  0x25  0x26  0x29  0x2A  0x2C
tag[16] to valid   0x31  0x32  0x34  0x38  0x43
=================  ====  ====  ====  ====  ====  ====  ====  ====

The columns of the folded tag address {way, set} are listed below.

======  ======  ======  ======  ======  ======  ======  ======
set[0]  set[1]  set[2]  set[3]  set[4]  set[5]  way[0]  way[1]
======  ======  ======  ======  ======  ======  ======  ======
0x03    0x06    0x0C    0x18    0x30    0x60    0x05    0x0A
======  ======  ======  ======  ======  ======  ======  ======

The coverage of the two fault sites, counted over every difference listed, is given below.
A correctable count inside a data macro is a miscorrection, except for 1-bit differences,
where the correction restores the word of the addressed row.

=====================  ============  =======  =============  ===========  ==============
Fault site             Difference    Cases    Uncorrectable  Correctable  Clean (missed)
=====================  ============  =======  =============  ===========  ==============
Data bank row path     row, all      255      254            0            1
Tag row path           set, all      63       63             0            0
Inside one data macro  data, 1 bit   64       0              64           0
Inside one data macro  data, 2 bits  2,016    2,016          0            0
Inside one data macro  data, 3 bits  41,664   18,300         23,364       0
Inside one data macro  data, 4 bits  635,376  630,243        0            5,133
=====================  ============  =======  =============  ===========  ==============

.. end generated code tables

A row fault on a shared address path returns a complete code word of the wrong row. It is missed only when the row
difference has a zero syndrome. The row columns form one ring over the check bits, so only the all-ones row
difference cancels, and the set columns form a path, so no set difference cancels. A tag macro stores its check bits beside
the tag, so a decoder fault inside one tag macro behaves like the shared path. A decoder fault inside one data macro
pairs a wrong word with the right check byte, and the syndrome then depends only on the data difference. For
unrelated words the syndrome is evenly spread, so 183 of 256 such reads are uncorrectable, 72 are miscorrected and 1
is missed. The arrays are outside the lockstep claim for this reason (section 8.6).

3 Lane pipeline
===============

A load hit takes four cycles from the acceptance edge to the edge at which the core samples the response. The stages
are listed below.

=====  =====  =============================================================================================
Cycle  Stage  Work
=====  =====  =============================================================================================
0      Port   ``req_valid`` and ``req_ready`` high, the request is written into the input queue at the edge
1      S1     arbitration, SRAM enables and addresses driven, wait mask taken from the store buffer
2      S2     macro read data, 4 tag syndromes and compares, 4 data syndromes of the bank, all registered
3      S3     classification, response register loaded on a clean hit, otherwise park, scrub or miss
4      Port   ``rsp_valid`` high, sampled by the core at the end of the cycle
=====  =====  =============================================================================================

The input queue holds 4 requests in order. ``req_ready`` is a register, ANDed with the lane reset, that is high when
the queue will have a free entry in the next cycle. It is low in reset, during the tag init walk after reset
(section 10) and in the cycle after a fill buffer answer or an uncached or window answer is offered to the response
register (section 3.3).

3.1 Issue
---------

In S1 a replayed load has priority over the head of the queue, and parked loads replay one per cycle, oldest first
(in the order of acceptance). A load enters S1 only in a cycle without an engine read. A cached load also needs the tag macros and its
bank's macros free of engine writes, so it may share a cycle with an engine write on the other bank. It then drives
``tag_ce`` for every enabled way and ``tag_addr`` = set, ``data_ce`` for the enabled ways of its bank, ``check_ce`` of
its bank and ``bank_addr`` of its bank = row. Otherwise it stalls in S1. A store at the head of the queue is written
into the store buffer (section 5) without an array access, and stalls while the buffer is full. Uncached and window
loads, and every load while all ways are disabled, take no array access and go on to S3 for their wait mask.

3.2 Classification in S3
------------------------

A load is classified in S3 in the following order:

1. If its wait mask is not empty, it parks and replays when the mask is empty (section 5.3). Such a load still
   reads the arrays and parks only in S3, so the queue head never stalls on the mask.
2. Every enabled way's tag syndrome counts. On a load's first pass any tag error requests a scrub (section 4) and
   parks the load until the engine has served it. On a replay after the scrub the tags are used corrected, and a
   way whose tag is still uncorrectable counts as not holding the line.
3. The hit way is the enabled way whose tag is valid, clean and equal, or on a replay after a scrub, whose
   corrected tag is valid and equal. Only the hit way's data syndrome counts, because the other ways' data and
   check bytes may hold power-up contents. A clean word goes to the response register. A correctable word requests
   a scrub and parks the load on its first pass, and is returned corrected on the replay. An uncorrectable word
   always requests a scrub, which invalidates the line, and the load then misses.
4. A miss is decided against the fill buffers' state in this cycle (section 6).

S3 holds one scrub request at a time. A load that needs a scrub while a request is pending or running, or while an
older load waits for its own scrub, parks without a scrub of its own and replays when the engine has served the
pending one. If every error that it saw is
correctable, it counts as having scrubbed, so its replay uses the corrected tags and word. A load that saw an
uncorrectable error requests its invalidation again on the replay. The hit updates the set's pseudo-LRU state one
cycle after S3.

Uncached loads issue their AR and window loads their configuration read from S3 when their wait mask is empty, the
uncached and window path is idle, every older load of the same class (uncached, or window) has started on that
path, and no older load of any class waits for the path. A window load also waits out the hold-off of section 9.1.
Uncached loads therefore reach AXI and are answered in the order of acceptance, and window loads read in that order
too. A load that waits for the path, cacheable loads with every way disabled included, starts before every load
accepted after it, so at most seven reads on the path go before it.

3.3 Response register
---------------------

The response register takes one answer per cycle, in this priority: a pipeline hit from S3, a load attached to a
fill buffer whose word has arrived, then an uncached or window load whose data has arrived. The fill buffer answer is
picked one cycle ahead into a register, lowest id first, and a load offered but not taken is offered again two cycles
later. While a fill buffer or uncached or window answer is offered, ``req_ready`` is low in the next cycle, so that
the pipeline empties and a free cycle appears. The response drives ``rsp_valid``, ``rsp_id``, ``rsp_rdata`` and
``rsp_error`` in the next cycle, and the payload is zero while ``rsp_valid`` is low.

A miss allocates its fill buffer in S3, and ``axi_arvalid`` is high from the fifth cycle after the acceptance edge.
If the R beat of the critical word is accepted L cycles after the AR handshake, the load's response is sampled
9 + L cycles after its acceptance edge.

4 Array schedule and priorities
===============================

One array engine performs every array write, one operation at a time. It grants an operation at the earliest in the
cycle after the previous one's last write, and the operation's first cycle follows the grant, so no write falls
between another operation's read and its write. A read-modify-write reads in cycle t and writes in cycle t + 4
(read, syndromes, classification and merge, encode, write from registers). With the grant cycle, store updates in a
row therefore start 6 cycles apart. The operations are listed below, with their length from the first cycle to the
last write.

=============  =====================  ==========================================================================
Operation      Cycles                 Macro use
=============  =====================  ==========================================================================
Tag init walk  258                    256 steps, step s writing way s mod 4 of set s / 4 invalid with its own
                                      check bits, and row s of both check macros zero
Way-off walk   258                    the same 256 steps, writing only the ways being disabled
Scrub          5, or 10 with a tag    read the tags, the word and the check row, write the first erroneous tag
               repair                 (corrected, or invalid if uncorrectable) and read again, then write the
                                      corrected word and check row, or an invalid tag if the word is
                                      uncorrectable
Fill install   14                     tag invalidate, eight word read-modify-writes, tag validate (section 4.1)
Store update   5, or 10 with a tag    read the tags, the bank's four words and the check row, write the hit
               repair                 way's word and check row (section 4.2)
=============  =====================  ==========================================================================

The walks write one way per cycle because all four tag macros share ``tag_wdata`` and the way is folded into the
check bits, so the four invalid words of a set differ.

The engine takes waiting work in this priority: tag init walk (after reset only), way-off walk, scrub, fill install,
store update. Installs start in the order in which their fill buffers asked, those of one cycle lowest buffer index
first. A scrub, install or store update that a start passes over is owed, and the next starts serve the owed
requests, in the same priority, before any request that is not owed. New requests become owed only once none is
left. A waiting store update or scrub therefore starts after the running operation and at most four others besides a
way-off walk, and an install after the installs that asked before it (two at most), with at most four other
operations ahead of each of them and of itself. Loads use the cycles in which the engine neither reads nor writes the
macros that they need. An install therefore blocks loads for 9 cycles and limits them to one bank for 4 more, a store
update or scrub blocks loads in its read cycle and on its bank in its write cycle, and a way-off walk blocks loads in
its 64 tag writes for each way that is being disabled.

A scrub request from S3 carries only the load's word address. The engine reads the set and the word again and writes
only what its own read shows in error, so a fill or another write that reached the row first is kept. An invalidation
is such a scrub. It may remove a line that was installed meanwhile, which costs a refill and is safe because the
cache holds no dirty data.

4.1 Fill install
----------------

A fill install reads the eight words in the order 0, 1, 2, 3, 5, 4, 7, 6 and writes each four cycles after its read,
so that from cycle 5 on each read falls on the bank that is not being written, and each check row is read and written
once. The schedule is shown below, with R for a word and check-row read and W for a word and check-row write.

=====  ==========  ========  ========  ======================
Cycle  Tag macros  Bank 0    Bank 1    Loads possible on bank
=====  ==========  ========  ========  ======================
0                                      0 and 1
1                  R word 0            none
2      invalidate            R word 1  none
3                  R word 2            none
4                            R word 3  none
5                  W word 0  R word 5  none
6                  R word 4  W word 1  none
7                  W word 2  R word 7  none
8                  R word 6  W word 3  none
9                            W word 5  0
10                 W word 4            1
11                           W word 7  0
12                 W word 6            1
13     validate                        none
=====  ==========  ========  ========  ======================

The check-row write carries the new check byte of the victim way and the other three bytes as read. The tag
validate writes ``tag_word(1, tag, victim, set)`` and updates the set's pseudo-LRU state.

4.2 Store update
----------------

A store update reads the four tags, the bank's four data words and the check row in cycle t. If the line is present
in an enabled way, cycle t + 4 writes the merged word and the check row with that way's new check byte. Bytes outside
the store's mask come from the word as read, corrected if its syndrome is correctable. The following cases differ:

* A tag error in the first read makes the update write the first erroneous way's tag, corrected or invalid, and read
  again, once per update. On the second read a correctable tag is used corrected and an uncorrectable one counts as
  a way without the line, so a stuck tag bit costs one repair and never holds the store.
* A correctable error in the hit way's word is corrected by the store write itself and counted.
* An uncorrectable error in the hit way's word invalidates the line and is counted, and the store goes to memory
  only.
* A line that is absent gets no array write. While every way is disabled, stores take no store update.

Each read of a store update that sees an error counts one event of each class that it sees. The first read of an
update that repairs a tag counts only the repaired tag's class.

5 Store buffer and ordering rules
=================================

5.1 Entries
-----------

The store buffer holds 8 entries in order. The fields of an entry are listed below.

===============  ====  =========================================================
Field            Bits  Content
===============  ====  =========================================================
Word address     29    address [31:3]
Data             64    store data in its byte lanes
Mask             8     bytes written
Offset and size  5     ``addr[2:0]`` and ``size`` of a store that was not merged
Class            2     cacheable, uncached or window
Merged           1     set when a later store has merged into the entry
State            4     valid, issued, B received, array write outstanding
``wait_loads``   8     one bit per load id
``wait_fills``   NFB   one bit per fill buffer (``NUM_FILL_BUFFERS``)
===============  ====  =========================================================

A store is cacheable when ``req_uncached`` is low and its address is outside the configuration window. A window
access is one with ``addr[31:8]`` = 0xFFFFF0, whatever ``req_uncached`` says.

5.2 Drain
---------

Entries issue in order. The oldest entry not yet issued starts when its ``wait_loads`` and ``wait_fills`` are empty,
no way disable (section 9.2) is in progress, the AW and W channels are free and, for a cacheable entry, the engine
grants its store update. A window entry also waits out the hold-off of an older window store (section 9.1). From
release 1.4 an entry of another class waits out that hold-off only while a younger window store is pending, which is
a window entry not yet issued or a valid window store in the input queue. A cacheable entry issues AW and W in the
cycle in which the engine grants the update. An uncached entry, and a cacheable one while every way is disabled,
issues AW and W only. A window entry takes its configuration effect (section 9) and issues nothing on AXI. An entry
can issue while older entries wait for B. Writes use one AXI ID, so B responses return in order, and each B belongs
to the oldest issued entry without one.

An entry is freed when it has its B and its store update has written, whichever comes last, so a load that waits for
it never reads the word before the arrays hold it. A window entry is freed when it issues, or for a way disable when
the sequence ends. Freed entries leave the buffer in order. An unmerged entry writes AWADDR and AWSIZE as requested.
A merged entry writes the 8-byte aligned word address with AWSIZE = 3, and WSTRB gives its bytes.

5.3 Matching and waits
----------------------

A load and a store match when both are cacheable and in the same 64-byte line, when both are uncached and outside
the window (at any address), or when both are window accesses. Cacheable accesses keep matching by line when every
way is disabled and they go to AXI as uncached.

* A load's wait mask is taken at its first S1 and never again on a replay, which would make it wait for a younger
  store and return its data. It holds the buffered entries that match the load, which are all older than the load.
  Bits clear as entries are freed and no bit is ever added. A load looks up the arrays, issues
  an AR or issues a configuration read only in a pass that finds its mask empty. There is no store-to-load
  forwarding, so a load sees exactly the stores older than itself, also on a replay.
* A store entering the buffer sets ``wait_loads`` to the in-flight loads that match it, and ``wait_fills`` to the
  busy fill buffers that hold its line. A load is in flight from S1 until its response. A bit of ``wait_loads``
  clears at that load's response, and a bit of ``wait_fills`` clears when that fill buffer is freed.
* When a load in a store's ``wait_loads`` allocates or joins fill buffer f, the store also gets ``wait_fills[f]``.
* A cacheable store merges into the newest entry of the buffer when that entry is a cacheable store to the same
  word that has not issued, is not issuing in this cycle and is in no in-flight load's wait mask. The entry's
  ``wait_loads`` and ``wait_fills`` then take the new store's bits too. Otherwise the store takes a new entry, so a
  merge never skips a newer entry of the same word. Uncached and window stores never merge.

5.4 Ordering and hazard rules
-----------------------------

The rules below settle every case in which loads, stores, fills and engine operations meet on one line, word,
register or array row. The message model (``messages.m``) and the pipeline model (``pipeline.m``) check them at the
smallest sizes at which requests collide. The outcomes seen at the ports are listed in the interface specification,
section 8.

1. A fill is allocated only by a load whose wait mask is empty, so every older store to the line has been freed,
   after its B and its array write, before the AR is issued, and memory returns the line with those stores.
2. A store accepted while an older load of its line is between its look-up and its fill's allocation first waits for
   that load. When the load attaches to the fill, the store inherits the wait on that fill, so it drains after the
   install and updates the installed line. A store that already sees a busy fill of its line waits for it directly.
   Neither the fill nor the store can pass the other and lose the store's bytes.
3. A store never merges into an entry that an in-flight load waits on. Otherwise the entry would wait for the load
   through the new store's ``wait_loads`` while the load waits for the entry.
4. A window load waits only for older window stores, because its mask is taken at its first S1. A younger window
   store waits for the load through ``wait_loads``, so the two never wait for each other.
5. Uncached stores never merge and no load forwards. An uncached load waits for the write responses of every older
   uncached store, and an uncached store waits until every older uncached load is answered, so uncached accesses
   reach the AXI port in program order. Only one uncached read is outstanding at a time, and uncached loads start
   it in the order of acceptance (section 3.2).
6. The miss decision is taken in S3 against the fill buffers' state in that cycle, and a fill buffer stays visible
   for two cycles after its tag validate. A miss that finds its line in a busy buffer attaches and is answered from
   it, so one line is never allocated twice or installed in two ways.
7. Every read-modify-write holds its tag row, data word and check row from its read to its write (section 4), and
   a scrub acts only on its own read, so no write is lost to a stale value.
8. A way disable follows the sequence of section 9.2, so no fill installs into a disabled way and a re-enabled way
   holds no stale line. Its store holds every later store until the sequence ends, and its effect does not wait for
   the B of older stores.
9. A load scrubs at most once (section 7) and a store update repairs a tag at most once (section 4.2), so a
   permanent fault cannot loop.
10. A cacheable entry is freed only after both its B and its array write (section 5.2), so a younger load never
    reads the word between the two.

6 Fill buffers
==============

Each fill buffer holds a line address, the victim way, eight 64-bit beats with a valid bit each, an error flag and
the ids of its attached loads. A buffer is busy from its allocation until it is freed.

6.1 Allocation and victim
-------------------------

A load that misses in S3 joins a busy fill buffer of its line if there is one. Otherwise it allocates a free buffer
and attaches to it, or parks until a buffer is freed. A free buffer goes only to a miss with no older load waiting
for one, so parked misses take freed buffers in the order of acceptance and a younger miss never takes one before
them. A parked miss therefore allocates once the buffers have freed one each for the older parked misses, at most
seven. While the oldest parked miss finds no eligible victim (below), younger misses that need a buffer park too. The victim way is chosen at the allocation among the eligible
ways, which are the enabled ways that no other busy fill of the same set targets and that are not being disabled:

1. The lowest-numbered eligible way whose tag read in S2 was invalid.
2. Otherwise the pseudo-LRU choice among eligible ways.
3. With no eligible way, the load parks until a fill buffer is freed.

The pseudo-LRU state of a set has three bits, reset to zero. Bit 0 points to the pair that holds the victim (0 for
ways 0 and 1, 1 for ways 2 and 3), bit 1 to the victim in ways 0 and 1 and bit 2 to the victim in ways 2 and 3. The
choice follows bit 0 and then the pair's bit, and takes the other pair or the other way of the pair where the one
pointed to is not eligible. A load hit or a tag validate on way w points the bits away from w, and a store update
leaves the bits unchanged.

6.2 Read and install
--------------------

The buffer issues one AR with ARID = buffer index, ARADDR = the critical word's address (8-byte aligned), ARLEN = 7,
ARSIZE = 3 and ARBURST = WRAP. R beats are accepted in every cycle (``rready`` = 1 out of reset) and beat k holds
word (critical + k) mod 8. R beats are registered in the lane before use. Each attached load is answered from the
buffer when its word has arrived, critical word first, and its response is sampled 4 cycles after the edge that
accepts the beat. After RLAST the engine installs the line if no beat had an error. The buffer stays busy and visible
to miss decisions for two cycles after the tag validate and is then freed, once every attached load has been
answered. A load that misses while a buffer of its line is busy, also after the validate, attaches and is answered
from the buffer.

6.3 Errors and uncached reads
-----------------------------

A beat with RRESP = SLVERR or DECERR sets the error flag and counts one AXI error. Loads waiting on that beat's word
get ``rsp_error`` = 1 with the beat's data, and loads on other beats are answered normally. A buffer with the error
flag installs nothing, leaves its victim untouched and is freed after its last beat and answers. Until then a
later miss on its line attaches too and is answered in the same way.

Uncached loads, and cacheable loads while every way is disabled, use one read at a time with ARID = 3, ARLEN = 0,
ARBURST = INCR, ARSIZE = the request's size and ARADDR = the request's address. Its R beat answers the load with
RDATA as received, and with ``rsp_error`` = 1 if RRESP is SLVERR or DECERR. Window loads take the same path, one at
a time with the uncached reads. The AR channel sends fill and uncached reads in the order in which they were raised. Reads raised in the same
cycle go fills first, lowest buffer index first.

7 Replay and scrub
==================

A load parks in S3 and replays through S1 when the condition that parked it clears. The conditions are listed below.

===================================================  ===========================================================
Parked because                                       Replays when
===================================================  ===========================================================
its wait mask is not empty                           the mask is empty
a tag error, or an error in the hit way's word       the engine holds no scrub request and runs no scrub, and no
                                                     older load waits for its own scrub
a miss with no free fill buffer or no victim         a fill buffer is free and no older load waits for one
an uncached or window load that may not start yet    the path is idle, every older load of its class has started,
                                                     no older load waits for the path and, for a window load, the
                                                     hold-off has ended
===================================================  ===========================================================

A load waits for a fill buffer, the path or its own scrub from the S3 pass that parks it for that reason to its next
S3 pass. Each of the three goes to the oldest load that waits for it, and a younger load that reaches S3 first
finds it taken and parks. No load therefore waits behind younger traffic: each waits at most for the loads accepted
before it, seven at most, besides the bounds of section 4 and the AXI latency of the reads that it waits for.

A load scrubs at most once. A replay after its scrub uses the corrected tags and returns the corrected word. A replay
that again sees an uncorrectable tag treats that way as not holding the line, and an uncorrectable word in the hit way
is always invalidated, after which the load misses. A look-up pass that requests a scrub, counts as having scrubbed
(section 3.2), hits or misses counts one event of each class that it sees on ``ev_correctable`` or
``ev_uncorrectable``. A pass that parks on its wait mask, or on a busy engine with an uncorrectable error, counts
nothing, and the engine's scrub reads count nothing. A stuck correctable bit therefore
counts twice per load and never stops progress.

8 Lockstep
==========

8.1 Reset of the lanes
----------------------

``rst_n`` passes through ``l1d_reset_sync`` (two plain D flops) and becomes ``rst_master``, a synchronous
active-high reset. ``u_delay`` delays it by exactly two cycles into ``rst_checker``.

8.2 Delay line
--------------

``u_delay`` has two register stages for every shared input of the checker lane, listed below. Every delay flop takes
its input from a macro pin, a port or ``u_cfg``, never from a master-lane register, so no master-lane fault reaches
both lanes. The checker's core port inputs come straight from the ``chk_`` ports.

========================  ==============  ==============
Input                     Source          Bits per stage
========================  ==============  ==============
``tag_rdata`` (4 x 28)    macro pins      112
``data_rdata`` (8 x 64)   macro pins      512
``check_rdata`` (2 x 32)  macro pins      64
All AXI inputs            ports           76
``cfg_rd_data``           ``u_cfg``       16
lane reset                ``rst_master``  1
Total                                     781
========================  ==============  ==============

The two stages hold 1,562 flops.

8.3 Compared set
----------------

Every output of ``l1d_lane`` is compared, 533 bits in all. The compared vector is ordered in the parts below, with
bit 0 first. Within each part the outputs follow in the order given, each with its least significant bit first, and
the bank 1 half of a per-bank output lies above the bank 0 half.

=======  ==============================================================================  =====
Bits     Outputs, in order                                                               Width
=======  ==============================================================================  =====
0-69     ``req_ready``, ``rsp_valid``, ``rsp_id``, ``rsp_error``, ``rsp_rdata``          70
70-111   ``tag_ce``, ``tag_we``, ``tag_addr``, ``tag_wdata``                              42
112-271  ``data_ce``, ``data_we``, ``bank_addr``, ``data_wdata``                          160
272-339  ``check_ce``, ``check_we``, ``check_wdata``                                      68
340-498  ``arvalid``, ``arid``, ``araddr``, ``arlen``, ``arsize``, ``arburst``,          159
         ``rready``, ``awvalid``, ``awaddr``, ``awsize``, ``wvalid``, ``wdata``,
         ``wstrb``, ``bready``
499-532  ``cfg_wr_valid``, ``cfg_wr_index``, ``cfg_wr_data``, ``cfg_rd_valid``,          34
         ``cfg_rd_index``, ``ev_correctable``, ``ev_uncorrectable``, ``ev_axi_error``
=======  ==============================================================================  =====

Every compared output is either driven only from reset registers or forced to zero in both lanes while its own
valid or enable is low, so payload flops that are not reset cannot make a false mismatch after power-up. The forcing
rules are listed below.

========================================  =============================================================
Output                                    Zero while
========================================  =============================================================
``rsp_id``, ``rsp_rdata``, ``rsp_error``  ``rsp_valid`` is low
``tag_addr``                              no bit of ``tag_ce`` is set
``tag_wdata``                             no bit of ``tag_we`` is set
``bank_addr[b]``                          neither a data macro of bank b nor its check macro is enabled
``data_wdata[b]``                         no data macro of bank b is written
``check_wdata[b]``                        ``check_we[b]`` is low
AR, AW and W payloads                     the channel's own valid is low
``cfg_wr_index``, ``cfg_wr_data``         ``cfg_wr_valid`` is low
``cfg_rd_index``                          ``cfg_rd_valid`` is low
========================================  =============================================================

8.4 Comparator and error pair
-----------------------------

The comparator is a self-checking two-rail checker. Compared bit i enters it as the pair (a, b), with
a = m XOR j XOR p[r] and b = NOT (c XOR q[r]). Here m is the master's bit delayed by two cycles, c the checker's bit,
j the injection mask bit, and p and q are two pattern counters. The pair is a code word (01 or 10) while the bits
agree, and a non-code word (00 or 11) once they differ. A tree of two-rail cells reduces the 533 pairs to the root
pair. A cell takes the pairs (x1, x0) and (y1, y0) and gives (x1 y1 + x0 y0, x1 y0 + x0 y1). Its output is a code
word only while both inputs are code words, so any number of differences reaches the root as a non-code word. At
every level the cell k takes the pairs 2k and 2k + 1 of the level below, and an odd last pair passes to the next
level unchanged. The tree has 532 cells in 10 levels. Each cell is kept as its own cell through synthesis, so no
gate is shared between its two rails.

The comparator pipeline is shown below for a difference first present at the master lane's outputs in cycle t.

=====  ===========================================================================================
Cycle  Stage
=====  ===========================================================================================
t      difference at the master lane's outputs
t + 1  master vector in the first delay stage
t + 2  master vector in the second delay stage, checker's outputs, pattern applied, first tree level
t + 3  leaf register (267 pairs)
t + 4  middle register, after the fifth tree level
t + 5  ``fcu_err`` register
=====  ===========================================================================================

The design latency is therefore 5 cycles against the limit of 7.

The pattern counters are two free-running 10-bit binary counters, p on the master side and q on the checker side.
Each has its own clear gate, and both clear while either lane is in reset, so they are equal while healthy. Bit i
of the compared vector takes counter bit r, where r is the number of trailing zeros of i + 1. Each cell then XORs
two different, non-empty sets of counter bits into its two inputs. While the compared outputs hold still, every
cell therefore receives all four combinations of input code words within one counter period of 1,024 cycles, and
every rail of the tree and of its registers takes both values.

Rail 1 of the healthy root equals the XOR of the master's delayed compared bits, XORed with counter bits 0, 1, 2, 3,
4, 8 and 9. The healthy code at ``fcu_err`` is therefore 2'b01 or 2'b10, as the data and the counter give, and it can
stay the same for several cycles. A non-code pair has both rails equal to m XOR j XOR p[r]. A cell passes one
non-code input on unchanged and ANDs two of them, so the error code is 2'b11 when this value is 1 at every differing
bit, and 2'b00 otherwise. The pair is forced to 2'b00 in reset.

A single stuck-at fault is detected as follows:

* A fault on a rail of a pair, a cell, the leaf register, the middle register or the pair register holds that rail
  at one value, so it gives a non-code word in the cycles in which the healthy rail takes the other value.
* A fault inside a cell shows for one of the four input combinations, which the pattern applies.
* A fault in one counter, its clear gate or the fan-out of one of its bits makes p differ from q, so the leaves
  that take the bit carry non-code words.

While the compared outputs hold still, as they do when the block is idle, these faults are detected within 1,024
cycles (1.28 us). With traffic the data and the pattern change the codes together, and detection is usually
sooner but is not bounded. The coverage has these limits:

* The data inputs of the pattern gates and the master-side delay flops are exercised only when the compared bit
  changes. Seven compared bits are zero in every operation (``arlen[7:3]``, ``arsize[2]`` and ``awsize[2]``), and
  synthesis ties their inputs to constants.
* A fault on the injection path that removes the injection of one bit is not detected. It hides no difference.
* A net that drives the clears of both counters and nothing else would stop both counters alike. Each counter takes
  its clear from its own gate, so no such net exists.
* An upset of one counter flop misaligns the counters until the next reset, and the error code then shows in
  every cycle.

``fcu_err`` shows the error code in every cycle in which a leaf pair is a non-code word, and in every cycle that
follows an edge at which ``rst_master`` or ``rst_checker`` was high, so an unexpected reset of the shared
synchronizer is flagged. The block does not hold an error. The fault collection unit latches it. The counters, the
leaf register and ``fcu_err`` are reset while either lane is in reset, the leaf register to the code word that the
first tree level gives for agreeing zero pairs. The middle register and the master-side delay stages are not reset.
They are flushed while the leaf register is held, which lasts two cycles beyond the master lane's reset. In scan
shift the pair is not meaningful.

Each cycle with a non-code root outside reset pulses the mismatch strobe to ``u_cfg``, which counts it in
``CNT_MISMATCH``.

8.5 Injection groups
--------------------

Bit i of the compared vector belongs to group i mod 16, so groups 0 to 4 have 34 bits and groups 5 to 15 have 33.
Each of the six parts of section 8.3 is at least 16 bits wide and contiguous, so every group holds at least one
bit of each part. A write of ``INJECT`` with data bit 4 set makes ``u_cfg`` pulse the injection for one cycle with
the group number from data bits 3 to 0, and ``u_compare`` inverts that group of the master's delayed vector in that
cycle. ``fcu_err`` then shows one cycle of the error code, 2'b00 or 2'b11, in the
fourth cycle after the ``cfg_wr_valid`` strobe, and ``CNT_MISMATCH`` counts one a cycle later.

8.6 Outside the lockstep claim
------------------------------

The clock tree, the reset synchronizer, the arrays, the delay line and ``u_cfg`` are shared by both lanes and are
outside the lockstep claim. The arrays are covered by their codes (section 2.2), an upset of the synchronizer shows
on the error pair, and a fault in the delay line reaches only the checker and so shows as a mismatch.

9 Configuration window
======================

9.1 Registers
-------------

The configuration registers are written and read by accesses to the window at 0xFFFF_F000 to 0xFFFF_F0FF. Their map
and access rules are given in the interface specification, section 5. The table below says where each is held.

================  =========  ===========================================================
Register          Held in    Written by
================  =========  ===========================================================
``WAY_DISABLE``   each lane  the lane itself, when the window store reaches the head
``INJECT``        ``u_cfg``  the master lane's ``cfg_wr_valid``
``CNT_*`` (four)  ``u_cfg``  ``ev_*`` strobes and the mismatch strobe, loaded by writes
================  =========  ===========================================================

Window stores are posted in the store buffer and take effect in order when they issue (section 5.2). The store
buffer holds each entry's size, and only a 4-byte window store acts when it issues. A 4-byte store to
``WAY_DISABLE`` starts the lane's own sequence (section 9.2) and raises no strobe. Every other 4-byte window store
raises ``cfg_wr_valid`` for one cycle, from a register in the cycle after it issues, with the index and 16 data
bits. A window store of another size issues and is freed at once like any window store, but raises neither the
sequence's start nor ``cfg_wr_valid``. The test sits at the issue, because a test inside ``l1d_lane_config``
alone would leave a 1-byte store to ``WAY_DISABLE`` waiting for a sequence that never ends. Every
window load whose mask is empty issues ``cfg_rd_valid`` with its index for one cycle, also for ``WAY_DISABLE`` and
unused indexes. ``u_cfg`` answers with the registered
``cfg_rd_data`` in the next cycle and drives zero in cycles without a read. The checker receives ``cfg_rd_data``
through ``u_delay`` two cycles later, when its own read is two cycles later too. For index 0x00 the lane answers
from its own ``WAY_DISABLE``. A counter write loads the 16 data bits, and a write and an event in the same cycle
leave the counter at the written value.
``ev_axi_error`` is a 2-bit count, so an R error and a B error in one cycle add two to ``CNT_AXI_ERROR`` at once.

A window load raises ``cfg_rd_valid``, and a window store its ``cfg_wr_valid``, no earlier than 5 cycles after the
``cfg_wr_valid`` strobe of an older window store, so that a counter read or write comes after every event that the
older store causes. From release 1.4 a window store at the head of the store buffer still waits out this hold-off,
but a store of another class issues during it unless a younger window store is pending (section 5.2). Stores pass no
pipeline stage, so the buffer and the input queue hold every younger window store accepted before the edge at which
the store would issue, and one accepted at that edge or later does not hold it. Without that condition, an uncached
store between a window store and a write of ``CNT_AXI_ERROR`` accepted before that edge would issue at once while the
write waits, and its B error could reach the counter before or with the write and be overwritten. For an ``INJECT``
write with its strobe in cycle c, ``u_cfg`` sets the injection in cycle c + 1, the comparator's leaf, middle and
mismatch registers follow in cycles c + 2 to c + 4, and ``CNT_MISMATCH`` holds the new count from cycle c + 5. The
lane starts the hold-off with the write request, one cycle ahead of the strobe, and a window load starts in S3 at
the earliest 4 cycles after the strobe, one cycle ahead of its ``cfg_rd_valid``. A store held by the hold-off issues
at the earliest in that cycle too, and a window store's strobe follows one cycle later.

Release 1.1 acted on window stores of every size, cleared a counter on any write, and issued window stores back to
back, so that a counter write could land ahead of the count of an older ``INJECT``. Release 1.2 changed these three
points as functional ECO 1, and release 1.3 carries them in its RTL (section 17). Release 1.3 also held every store
of any class until the hold-off ended, which cost up to 4 cycles behind a window store. A burst of 8 plain uncached
stores then took 21 cycles from its first acceptance to its last W beat behind a window store, against 17 alone.
Release 1.4 lets the other classes pass as functional ECO 2.

9.2 Way disable
---------------

A window store that disables ways is carried out in this sequence, and its entry is freed at the end:

1. The ways stop being eligible as victims.
2. The store waits until no fill buffer that targets them is still reading or installing. Fills already targeting
   them install.
3. The engine's way-off walk writes those ways invalid in all 64 sets (258 cycles).
4. ``WAY_DISABLE`` takes the new value.

No later store issues until step 4. A store that disables no enabled way starts no walk, and later stores wait only
for its one settle cycle. Ways that the store enables are enabled at once, also when it disables others,
because their lines are all invalid. Loads may still hit in a way that is being disabled until step 4, because no
store updates the arrays meanwhile. A disabled way takes no part in hit, error or victim logic. With every way
disabled, cacheable loads go to AXI as uncached reads and cacheable stores go to AXI only.

10 Reset
========

A reset drops every buffered store, fill and pending load. ``rst_n`` must therefore be asserted together with the
resets of both cores and of the AXI interconnect port, and it must stay low for at least 3 cycles of a running
``clk``. The synchronized reset is then high for at least two cycles, which the comparator needs, because its middle
register is not reset and is flushed only while the reset of either lane is high in consecutive cycles. Every control
register of both lanes is reset, including the queue and buffer states, the pseudo-LRU bits and ``WAY_DISABLE``, as
are the ``u_cfg`` registers and the comparator of section 8.4. Payload registers need no reset (section 8.3). After
reset each lane's engine runs the tag init walk, one tag way per cycle (section 4), and ``req_ready`` stays low until
the walk has ended, 258 cycles after the lane leaves reset. Step s of the walk also writes row s of both check
macros to zero, with the data macros disabled, because a fill's check row read-modify-write writes back the other
ways' check bytes, which must not be unknown. The data macros are not initialized. The
observable behaviour is given in the interface specification, section 7.

11 Clocks and modes
===================

There is one clock, ``clk``. Its two modes are listed below.

=========  =======  ===========  ==================================================
Mode       Period   ``scan_en``  Corners
=========  =======  ===========  ==================================================
``func``   1.25 ns  0            setup at SS (0.63 V, 100 C), hold at SS, TT and FF
``shift``  10.0 ns  1            the same corners
=========  =======  ===========  ==================================================

The uncertainty is 30 ps for setup and 10 ps for hold, and the OCV derates are 5% early and late. Cells that have
only a typical view, the SRAM macros, take a 10% derate. Clock gating uses only ``l1d_clock_gate``, an ICG cell
(``ICGx1_ASAP7_75t_R``) whose test enable is tied to ``scan_en``. The macros hang on the register tree. The clock
pin sits at the inner corner of the L, close to the L's centroid. The centroid of a box W x H without its
northeast quarter lies at (5W/12, 5H/12) = (W/2.4, H/2.4), which is (75, 75) um on a 180 um box, 21 um from the inner
corner at (90, 90) um.

11.1 Clock tree
---------------

The tree is built of buffers alone, so that every leaf has the root's polarity. Each clock gate drives a branch of
its own, which the tree builder balances against the free branches by clocking the gate earlier. A branch is only
balanced if its buffers stand beside its registers, and the builder keeps its buffers out of every region, so the
lane fences are lifted while the tree is built and put back after it, with the buffers that stand inside a fence as
its members. The SRAM clock pins are taken off the clock net before the tree is built, because the builder would
give them a tree of their own, and each is then driven by a buffer at its pin from the net above the nearest leaf.

The port budgets count from the mean clock arrival at the registers (section 15.1), so every register on a port
path must lie within 62.5 ps (5% of the period) of it. The tree's own skew target is 30 ps, which leaves the rest
for routing and for the hold repair that a port path with a late register would need.

12 Scan
=======

Every flop becomes a mux-scan flop in the swap after the floorplan, including the synchronizer's two flops, and is
stitched by location after the first global placement. The 16 chains never mix lanes and are assigned by zone, as
below. Their split follows the flop count of each zone, with equal counts for the two lanes.

=======================  ======  ======================  =============================
Zone                     Chains  Pins                    Edge
=======================  ======  ======================  =============================
Master region            6       ``scan_in/out[5:0]``    west, beside the master port
Shared logic             2       ``scan_in/out[7:6]``    west
Shared logic             2       ``scan_in/out[9:8]``    south
Checker region           6       ``scan_in/out[15:10]``  south, beside the checker port
=======================  ======  ======================  =============================

The shared logic is the delay line, the comparator, the configuration block and the synchronizer. Its flops
nearer the west edge than the south edge go to the west chains. Each spare flop (section 16) is stitched into a
chain of its island's zone, the strip's and the corner's into the shared chains, and chain lengths stay within 10%
of each other. After the clock tree is built, each chain keeps
its flops and ends and is put in order of clock gate and leaf, so that most shift paths join two flops of one
leaf.

In shift the clock gates are enabled by ``scan_en``. The arrays are not scanned and their contents are lost in a scan
test, so a reset must follow one.

13 Floorplan
============

13.1 Outline
------------

The die is an L whose bounding box is W x H with W = H. The northeast quarter (W/2 x H/2) belongs to the fault
collection and clock monitor neighbor. The outline is sized for a starting utilization of 53%, defined as the
standard-cell area after the scan swap, taps included, plus the macro area, over the L-shaped core area of
0.75 W^2. The side therefore follows from the cell area A_cells as W = sqrt((A_cells + 6,671 um2) / (0.53 x 0.75)),
where A_cells is the first synthesis's figure (see the run table). The first cut is a 180 um box, whose L of 24,300 um2
holds 12,879 um2 at 53% and so allows 6,208 um2 of cells.

The rows fill the L except the outermost row at the north and south edges. A cell's rails and end poly, and the
ends of the M5 straps, reach up to 23 nm past the edge of their row, so a row on the outline would put drawn shapes
outside the block's LEF.

13.2 Zones
----------

The zones are listed below for the first cut. Their rules scale with the box.

==============  ===========================================  ===================================================
Zone            Place                                        Content
==============  ===========================================  ===================================================
Master region   x 0 to W/2 - 6, y 2H/3 to H (0-84, 120-180)  ``u_master``, exclusive fence, 5,040 um2
Checker region  x 2W/3 to W, y 0 to H/2 (120-180, 0-90)      ``u_checker``, exclusive fence, 5,400 um2
Shared strip    x W/2 - 6 to W/2, y 2H/3 to H (84-90)        first delay stage of the AXI inputs, shared buffers
Corner          the rest of the L                            macros, ``u_delay``, ``u_compare``, ``u_cfg``,
                                                             reset synchronizer
==============  ===========================================  ===================================================

The nearest corners of the two fences, (84, 120) and (120, 90), are 46.9 um apart, against the minimum of 30 um.

13.3 Macros
-----------

Every macro's pins lie on its west edge in the kit's view, and the macro obstructs M1 to M4 over its whole area. The
macros are placed as follows on the first cut.

============  ======================================  ===========  ===============================================
Macros        Place                                   Orientation  Reason
============  ======================================  ===========  ===============================================
Data, bank 0  row at y 1 to 43, ways 0, 1, 2, 3 at x  MY, R0, MY,  each pair's pins face a 10 um channel
              1, 27.72, 46.44, 73.16                  R0
Data, bank 1  row at y 46 to 88, same x               as bank 0    channels run north to the master region
Check         stacked at x 92 to 100.36, bank 0 at    MY           pins east, toward the checker
              y 1, bank 1 at y 46
Tag           row at y 92 to 98, ways 0 to 3 at x     MY, R0, MY,  pins on the data channels, nearest the master's
              3.09, 27.72, 48.53, 73.16               R0           tag compare
============  ======================================  ===========  ===============================================

The data row fills the southwest quadrant. Four macros of 16.72 um, two 10 um channels and a 2 um gap between the
pairs make 88.88 um, from x 1 to x 89.88.

13.4 Corner cut
---------------

Every signal between the south leg and the rest of the L crosses the line x = W/2, y 0 to H/2, on the horizontal
layers M4 and M6. The signals are counted below.

============================================================  =======
Group                                                         Signals
============================================================  =======
Read data of the tag and data macros into the delay line      624
Check macro read data to the master lane                      64
Check macro row, enables and write data from the master lane  84
AXI inputs into the delay line                                76
``cfg_rd_data`` and the lane reset into the delay line        17
Compared vector of one lane                                   533
Total                                                         1,398
============================================================  =======

Along the 90 um line there are 1,875 M4 tracks (48 nm pitch) and 1,406 M6 tracks (64 nm pitch), 3,281 in all. A
pair of M6 straps at the kit's usual 5.4 um pitch takes about 12 of every 84 M6 tracks, leaving about 3,080, so the
cut needs about 45% of the horizontal tracks. The grid is kept sparse on M6 there, and the delay stages act as the
crossing's repeaters.

This count assumes that M4 is usable along the whole line. As drawn, the data rows end at x 89.88 and the check
macros start at x 92, so along the 84 um where both rows lie a wire can use M4 only inside the 2 um gap and must be
on M6 over the macros on either side. Only M6 and the M4 tracks in the 6 um of gaps between macro rows (about 125)
are then usable, about 1,530 tracks before straps, and the cut would need more than 90% of them. The first global
route measures the cut, and the macro placement must give the crossing free M4 on both sides of the line (for
example by moving the check macros off the line and the second delay stage next to it) before placement goes on.

13.5 Pins
---------

The pin sides are fixed below. Release 1.1 placed the pins by these rules, and its abstract is the integrator's
view. Every later layout takes each signal pin's layer and shape from that abstract, so the abstract of a respin is
the same file. Pins on the north and south edges are on M5, pins on the west edge on M4, and the
pins for the neighbour on the notch edge y = H/2 on M5, reaching down into the south leg. The spans are those of the
194.4 um box.

==================  ==========================  ================================
Pins                Edge                        Span
==================  ==========================  ================================
``mst_*`` (174)     west                        y 97.2 to 194.4
``chk_*`` (174)     south                       x 97.2 to 194.4
AXI outputs (159)   north                       x 0 to 48.6
AXI inputs (76)     north                       x 48.6 to 97.2
``clk``, ``rst_n``  notch, y = H/2              within 5 um of the inner corner
``fcu_err`` (2)     notch, y = H/2              within 11 um of the inner corner
``scan_*`` (33)     west and south              section 12, with the core ports
==================  ==========================  ================================

14 Power grid and bumps
=======================

14.1 Limit and current
----------------------

The static IR drop must stay within 3% of the supply on each rail at 1.25 times the power-virus power. Static drop is
linear in the current, so it is checked as 2.4% at the virus power, which is 16.8 mV of the 0.7 V supply on each
rail. The block is one flat level, so the limit is not shared out inside it.

The IR analysis charges every macro its full per-access power in every cycle, whatever the virus run's access rates
are. The charges are listed below. All of them are estimates from the typical-only views.

===============  =====  ==========================  ==========  ========  ================
Macro            Count  Charged per macro           Current     Area um2  Current density
===============  =====  ==========================  ==========  ========  ================
fakeram_256x64   8      3.09 mW (view and 0.72 mW)  4.42 mA     702       6.3 uA/um2
fakeram7_256x32  2      2.36 mW (view)              3.37 mA     351       9.6 uA/um2
fakeram7_64x28   4      2.29 mW (view)              3.27 mA     88        37 uA/um2
===============  =====  ==========================  ==========  ========  ================

The macros draw 38.6 mW, 55 mA on each rail. The first full layout drew 63.3 mW under the virus, so each rail
carries about 90 mA, of which the logic takes 35 mA, about 1.6 uA/um2 over the 21,700 um2 of the L outside the
macros. The tag row is the densest load: its four macros put 13 mA into a row 6 um high.

14.2 Bumps
----------

The chip's bump map follows the block's bump lattice, whose offset from the block's origin is chosen here. Each rail
keeps the 50 um pitch, and the VSS columns stand 25 um east of the VDD columns, in the same rows. The lattice is
centred on the 194.4 um box, so that each rail has 12 pads wholly over the L, which is as many as the pitch allows.
The pad centres, from the lower-left corner of the bounding box, are listed below.

===  ============================  =====  =================================================================
Net  Lattice (um)                  Count  Pads wholly over the L
===  ============================  =====  =================================================================
VDD  (9.7 + 50i, 22.2 + 50j)       12     x = 9.7, 59.7, 109.7, 159.7 at y = 22.2, 72.2, and x = 9.7, 59.7 at
                                          y = 122.2, 172.2
VSS  (34.7 + 50i, 22.2 + 50j)      12     x = 34.7, 84.7, 134.7, 184.7 at y = 22.2, 72.2, and x = 34.7, 84.7
                                          at y = 122.2, 172.2
===  ============================  =====  =================================================================

The pad columns also stand over the data macro columns, one pad of either rail for each way, and the pad rows run
through the middle of the two data rows. Each pad is a 16 um square that feeds the M9 straps of its own net under it,
and the sign-off analysis takes five feed points along each of those straps.

14.3 Stages
-----------

Current leaves a standard cell through the M1 and M2 rails and a macro through its M4 supply bars, and rises through
M5, M6, M7 and M8 to the M9 straps under the pads. Signals use M1 to M7, and M8 and M9 carry only the supply. The
16.8 mV are shared out by stage in the table below, with 5.8 mV kept back for the figures that rest on estimates.
Each share is set against the current that the stage carries at the densest load, and the straps are sized for it.
A strap that collects a uniform load I' per um and delivers it at points L apart drops I' L^2 r / 8, with r its
resistance per um. The sheet resistances are those of the sign-off analysis: M5 0.463, M6 0.380, M7 to M9 0.401 ohm
a square. The densest loads are taken as 4 uA/um2 for hot logic (2.5 times the mean), 6.3 uA/um2 over a data macro
and 37 uA/um2 over a tag macro.

==========================  ========  ===================================================  ===========================
Stage                       Share mV  Straps of each rail                                  Worked drop, densest load
==========================  ========  ===================================================  ===========================
Pads, M9 and M8 mesh        3.0       M9 1.78 um wide at 5.56 um, M8 2.0 um at 6.0 um,     1.4 mV over the field,
                                      both over the whole L                                2.7 mV beside the notch
M7 and its vias to M8       1.5       0.544 um at 12.5 um                                  0.2 mV logic, 1.5 mV tags
M6 and its vias to M7       3.0       0.288 um at 10.8 um, 5.4 um over data and check      1.1 mV logic, 0.9 mV data,
                                      macros, 2.7 um over tag macros                       2.6 mV tags
M5 and its vias to M6       1.5       0.12 um at 5.4 um, 2.7 um over every macro           1.2 mV logic, 0.4 mV tags
Macro bars and M4 to M5     1.0       every bar crossed by each macro strap of its rail    0.6 mV tags
Rails and via stacks        1.0       M1 and M2 rails, stacks at every M5 strap            0.5 mV logic
Kept back                   5.8
==========================  ========  ===================================================  ===========================

The mesh figure follows from a square cell of 50 um with one pad in its middle, whose drop is
I R / 2 pi (ln(R / r0) - 1/2), with I the cell's current (10 mA in the macro field), R its equivalent radius
(28 um), r0 that of the pad (9 um) and 1.23 ohm a square for each of M8 and M9. Beside the notch the pads stand on
one side only, which doubles it. M8 and M9 are the widest straps that the deck allows (2.0 um), at its wide-metal
spacing (1.0 um), alternating between the rails. The M9 pitch of 50/9 um puts a strap of each rail at the middle of
each of its pad columns, 25 um apart.

M6 carries the largest share. Over the tag row the current of 37 uA/um2 would need more than 5 mV on the core's
M6 at 10.8 um, so the tag macros get their own M6 straps at 2.7 um, and the data and check macros theirs at
5.4 um. M7 at 12.5 um keeps every M6 run within 6.25 um of a via to M7. The core's M5 and M6 keep the pitches that
the logic's routing needs, M6 at twice the M5 pitch, and M5 is doubled only over the macros, where it takes no
logic tracks. Each macro's M5 straps stand 0.45 um inside its outline and cross every M4 bar of their rail whole, so
that every crossing gets its full via array.

14.4 Result
-----------

The sign-off analysis of the routed block gives the drops below at the virus power. Scaled by 1.25, run 13's
drops are 1.97% on VDD and 2.01% on VSS, against 3%.

====================  ===========================  ===========================  =======
Layout                VDD                          VSS                          Power
====================  ===========================  ===========================  =======
Run 8, stock pattern  4.71% (33.0 mV, tag row)     6.57% (46.0 mV, tag row)     63.3 mW
Run 11, this grid     2.35% (16.5 mV, x = 96.8 um  2.21% (15.4 mV, same point)  68.2 mW
                      y = 82.4 um)
Run 13, this grid     1.57% (11.0 mV, ``u_tag2``)  1.61% (11.2 mV, ``u_tag0``)  57.7 mW
====================  ===========================  ===========================  =======

In run 11 the worst point of both rails was a clock buffer in the channel between the data and check macros.
Run 13 has the same grid and a clock tree whose branches stand beside their registers (section 11.1), which
draws 3.7 mW instead of 13.8 mW. Its worst points lie in the tag macros, whose current the tag grids of
section 14.3 carry.

15 Timing budgets
=================

15.1 Ports
----------

Port delays count from the mean clock arrival at the registers, in ``func``. Every port is registered next to its
pins, except ``arready``, ``awready`` and ``wready``, which also clear the master's valid registers in the same
cycle. The budgets are listed below, with the part of the cycle left inside the block after the 30 ps uncertainty.

==============================================  ===========  ============  =====================
Ports                                           Input delay  Output delay  Left inside the block
==============================================  ===========  ============  =====================
``mst_*``, ``chk_*``                            500 ps       500 ps        720 ps
``axi_*``                                       625 ps       625 ps        595 ps
``fcu_err``                                                  500 ps        720 ps
``scan_in``, ``scan_out``, ``scan_en`` (shift)  500 ps       500 ps        9,470 ps
==============================================  ===========  ============  =====================

The scan ports take the core ports' budget, since the requirements name none for them. ``scan_en`` is 0 in
``func`` and is timed as an input in ``shift``, so its buffer tree must settle at every flop and clock gate within
the shift period. In ``shift`` the functional ports keep their ``func`` delays, which the 10 ns period meets easily. ``rst_n`` enters only the synchronizer, and its crossing is checked as a synchronizer
crossing. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output drives a 10 fF load.

15.2 SRAM paths
---------------

The macro read in S2 is the tightest path, from the macro's clock pin through the syndrome and compare logic into
the S2 registers of the master lane. Its budget is derived below. The macro figures come from the typical-only view
and are estimates.

=============================================  =====
Item                                           ps
=============================================  =====
Clock period                                   1,250
Setup uncertainty                              -30
Macro clock to output, 218 ps typical + 10%    -240
Setup of the capturing scan flop at SS         -30
Left for wires and logic, derated              950
Left for wires and logic before the 5% derate  905
=============================================  =====

The 905 ps must also cover the skew between the macro's clock pin and the capturing flop. Into the macros in S1,
the address and enables must arrive 1,250 - 30 - 55 = 1,165 ps after the launching edge, where 55 ps is the
macro's 50 ps setup with 10% added. For hold, a path into a macro pin needs at least 65 ps of delay beyond the
clock skew (the 50 ps hold with 10% added, plus the 10 ps uncertainty).

At the trial netlist, the placed slack at SS with scan flops, clock gates, derates and uncertainty must be within 5%
of the period (-62 ps). SLVT cells may be at most 35% of all cells, and LVT and RVT are free.

16 Spare cells
==============

16.1 Islands
------------

The layout carries spare cells so that a fix after tape-out changes metal and via masks only. They stand in
islands of fixed cells, each with its own tie cells. An island holds the cells below, 15 logic cells and 2 tie cells
in two neighbouring rows, 3.62 um wide and 1.81 um2 in all.

=========================================================  ====  ===========
Cells                                                      Each  Inputs tied
=========================================================  ====  ===========
``INVx2``                                                  2     low
``NAND2x1``, ``NOR2x1``                                    2     high
``BUFx4``, ``AND2x2``, ``OR2x2``, ``AO21x1``, ``OA21x2``   1     low
``XOR2xp5``                                                1     low
``AOI22x1``, ``OAI22x1``                                   1     high
``SDFHx1`` scan flop                                       1     D low
``TIELOx1``, ``TIEHIx1``                                   1     none
=========================================================  ====  ===========

Every cell is RVT, as are the design's flops and most of its logic. The mix covers inverters, buffers, AND, OR, AND-OR and OR-AND functions, NAND and NOR, and an XOR for a parity or
compare fix. The pool of one lane, 15 islands, serves fixes of up to about 30 gates in that lane.

16.2 Placement
--------------

Islands are created after the first global placement and before the scan chains are stitched, at legal sites, as
fixed cells, so that later legalization neither moves nor splits them. Each box below gets the fewest grid points
that keep every spot within 13.5 um of an island's edge, which is a pitch of about 20 um, and each island stands at
the free site pair nearest its point. No island stands in a macro channel.

=======  ==============================================  ======  =======
Region   Box                                             Grid    Islands
=======  ==============================================  ======  =======
Master   master fence, x 0 to 90.7, y 129.6 to 194.1     5 x 3   15
Checker  checker fence, x 129.6 to 194.4, y 0.3 to 97.2  3 x 5   15
Strip    strip fence, over the AXI input stage           1 x 2   2
Corner   x 0 to 97.2, y 98.0 to 129.6                    4 x 2   8
Corner   x 107.6 to 129.6, y 0.3 to 97.2                 1 x 5   5
=======  ==============================================  ======  =======

The corner is the unfenced core outside the macro block (the bounding box of the SRAMs) and the neighbour's
quarter. The strip holds the AXI input stage, whose cells the placer draws toward the logic that they feed, to the
strip's south end in release 1.3 (y 129.6 to 160 um). Its islands are therefore spread over the span of the
strip's cells, one for up to 24 um and two beyond, and not at the north end. An island of a fenced region is a member of that fence's
group, so that a lane's fix stays in its lane.

The figure of merit is, for each region on its own, the largest distance from a logic cell's centre to the nearest
edge of an island of that region. It must be at most 15 um. Logic cells in the macro channels belong to no region
and are reported apart.

16.3 Connections
----------------

The tie nets are ``spare_<region>_<n>_lo`` and ``_hi``, routed from M2 up, so that a metal change can cut one
input off. Gate outputs are unconnected. Spare gates, tie cells and tie nets are ``dont_touch``, so that repair
neither sizes, removes nor buffers them. The clean-up at the end of the scan reorder removes only the buffers that it
met on the old shift paths, since the islands' inverters and buffers also drive nothing.

A spare flop stays free of ``dont_touch``, because the tree builder refuses such a sink. It is taken off the clock
while the tree is built, since as a sink on a fixed grid it pulls the lanes' leaf clusters apart, and then hangs on
the nearest ungated leaf of its own region. Its scan enable is ``scan_en``, and it is stitched into a chain of its
own region. Every flop, spare or used, therefore stays scanned after a metal-only fix.
With ``scan_en`` low a spare flop reaches only the scan input of the flop after it, so it changes no output, and
the equivalence proof needs no exception for it.

16.4 Metal-only fix
-------------------

A fix takes the nearest spare of the needed function in an island of the same region, a lane's fix in its own lane.
The input leaves its tie net, is joined to the design's net, and the output is routed to its load, in metal and via
layers alone. A spare flop is used in the same way through its D pin and output, and it keeps its clock and chain.
The fix's sign-off starts from this release's final database and keeps ports, pins, pin order, outline, placement,
clock tree and base layers.

ECO 2 (release 1.4) is such a fix. Its stage finds the store buffer's issue term by register names, takes 23 spare
gates in each lane, and routes only the new branches, on M2 to M5, in a scratch session in which every other net is
fixed with its shapes. A joined net keeps its wires and gains a branch that lands on one of them. A tie net that
gives up inputs is routed again whole, because its old wires would shut in the freed pins. M1, M6 to M9 and V5 to
V8 stay as released, and the masks that change are V1 to M5. The fix's sign-off holds M6 to M9 and V5 to V8 with
the base layers. M1 is judged by the mask list, a layer-by-layer comparison of the two releases' merged GDS, since
every spare pin is an M1 shape and the sign-off counts each V1 via that lands on one as an M1 change. The mask list
must show M1 and every layer from V5 up unchanged, and it is seen to fail on a copy with one M1 shape added and on
one with a spare moved by a site.

17 Releases
===========

The releases are listed below.

=======  ===========================================================================================
Release  Content
=======  ===========================================================================================
1.0      first signed-off layout
1.1      clock tree inside the lane fences, fewer hold buffers and lower power
1.2      functional ECO 1 on release 1.1's layout, a netlist patch of 308 cells (configuration window,
         section 9.1), kept at its tag
1.3      ECO 1 folded into the RTL, a new layout from synthesis with the spare cells of section 16, and
         the pins and outline of release 1.1
1.4      metal-only ECO 2 on release 1.3's layout (store issue behind window stores, sections 5.2 and
         9.1), 46 spare gates joined by new wiring on V1 to M5, the RTL change kept as a patch
1.4.1    release 1.4's layout, signed off with M1 judged by the mask list (section 16.4)
1.5      the 937.5 MHz grade: release 1.4's function laid out again from synthesis in release 1.3's
         outline and floorplan, signed off at 1.066 ns (section 18)
1.6      the compact derivative: release 1.4's function laid out again from synthesis in a 177.12 um L
         at 65% starting utilization (section 19)
1.7      forward progress: release 1.4's function with bounded waits for every load and store
         (sections 3.1, 3.2, 4, 6.1, 6.3 and 7), laid out again from synthesis in release 1.3's outline
         and floorplan at 800 MHz
1.8      the 937.5 MHz grade and the compact derivative with release 1.7's function, each laid out again
         from synthesis in its outline (sections 18 and 19)
=======  ===========================================================================================

Releases 1.3 to 1.6, which keep release 1.4's function or an earlier one, are built from tag ``v1.6``. The tree
builds release 1.7 at 800 MHz and release 1.8's grade and derivative, all three from the same patched sources.

18 Speed grade at 937.5 MHz
===========================

The grade runs the block at 937.5 MHz, the command clock of LPDDR5X-7500, so that refills keep no clock ratio
beside that memory. In release 1.8 it has release 1.7's function (the RTL with ECO 2's patch and the
forward-progress patches) and is laid out again from synthesis in release 1.3's outline, with its pins, abstract,
lane fences, macro places, grid, bumps and spare islands. Its sign-off configuration is ``laiwu_l1d_937``, its
constraints stand in ``constraints/937/`` and its hand-off views in ``views/937/``. Release 1.5 was the same grade
with release 1.4's function.

18.1 Targets
------------

The functional clock is 1.066 ns, 937.5 MHz rounded down so that no check is kinder than the clock. The other
limits are those of the 800 MHz grade, with the port budgets kept in absolute time, because the wires to the cores
and the interconnect across the cluster do not shorten with the clock. The margins are listed below.

===========================================  ===============================================
Item                                         Margin of the grade
===========================================  ===============================================
Setup, ``func`` at SS, 5% OCV, 30 ps         at least +53 ps (5% of the period)
Hold, both modes at every corner, 10 ps      at least +10 ps
Port register skew                           at most 53 ps (5% of the period)
Clock slew                                   at most 60 ps
Static drop at this grade's virus power      at most 2.16% on each rail (limit 2.4%)
Hold buffers                                 at most 1,400
SLVT share                                   at most 35% of cells, planned under 10%
Outline                                      37,791 um2, abstract equal to release 1.3's
===========================================  ===============================================

The bench figures are release 1.7's: hit latency 4 cycles, 1,000 hitting loads in 1,000 cycles, mismatch latency
7 cycles (7.5 ns, inside the 8.75 ns of the 800 MHz grade), no store wait behind a window store, and release 1.7's
ten directed runs, the forward-progress runs among them.

18.2 Timing budgets
-------------------

Port delays count from the mean clock arrival at the registers, as in section 15.1. The part of the cycle left
inside the block after the 30 ps uncertainty is given below.

==============================================  ===========  ============  =====================
Ports                                           Input delay  Output delay  Left inside the block
==============================================  ===========  ============  =====================
``mst_*``, ``chk_*``                            500 ps       500 ps        536 ps
``axi_*``                                       625 ps       625 ps        411 ps
``fcu_err``                                                  500 ps        536 ps
``scan_in``, ``scan_out``, ``scan_en`` (shift)  500 ps       500 ps        9,470 ps
==============================================  ===========  ============  =====================

The macro read in S2 keeps the derivation of section 15.2 at the shorter period. Its budget is listed below.

=============================================  =====
Item                                           ps
=============================================  =====
Clock period                                   1,066
Setup uncertainty                              -30
Macro clock to output, 218 ps typical + 10%    -240
Setup of the capturing scan flop at SS         -30
Left for wires and logic, derated              766
Left for wires and logic before the 5% derate  730
=============================================  =====

Into the macros in S1, the address and enables must arrive 1,066 - 30 - 55 = 981 ps after the launching edge. The
hold requirement into a macro pin (65 ps beyond the clock skew) does not change with the period.

18.3 Threshold plan
-------------------

Release 1.3 is about 96% RVT and was sized for 1.25 ns, so most of the 184 ps taken off the period comes from the
threshold and from synthesis at the new period. At SS an LVT cell takes about 0.78 of an RVT cell's delay and an
SLVT cell about 0.64. The grade uses the flavours as follows.

=============================================  ======  ====================================================
Cells                                          Vt      Reason
=============================================  ======  ====================================================
Combinational logic from synthesis             LVT     the bulk of the time
Scan flops, clock gates, tie cells             RVT     shift and hold paths keep their clock-to-Q
Hold buffers and delay cells                   RVT     a faster hold cell would need more of them
Clock tree buffers                             LVT     as in release 1.3
Cones of the three AXI ready inputs            SLVT    the only ports not registered beside their pins
Setup repair on the worst paths                any     SLVT where a path is below the repair margin
=============================================  ======  ====================================================

RVT logic is barred in every layout stage, because the repairs would otherwise size LVT cells back to their RVT
twins of the same footprint. Hold repair alone may use RVT buffers, and it may not use LVT or SLVT ones. A later
slew repair can still resize a hold buffer to LVT, and the cone swap takes the hold cells that stand in a ready
cone to SLVT: in run 22, 1,541 of the 1,633 hold cells are RVT, 82 LVT and 10 SLVT. Setup is repaired to +70 ps at
placement and to +60 ps after the tree and on routed wires, against zero in release 1.3, so that the paths below
the margin take SLVT or stronger cells where they stand. The SLVT share is read on every layout.

18.4 Ready inputs
-----------------

``axi_arready`` reaches the store buffer's fill waits through the AR load and the fill grants, about twelve cells,
and ``axi_awready`` and ``axi_wready`` reach the AXI unit's valid registers through two or three. With 625 ps
outside the block and 30 ps of uncertainty, the cone and its wires have 411 ps less the capturing flop's setup. The
cells of the three cones take SLVT before global placement and again after each setup repair, and stay in the
master lane's fence, which lies under the pins, rather than in the AXI strip. Cells that a repair inserts in a
cone, port buffers and repair buffers among them, take their SLVT twins at the next swap, which runs after each
setup repair and ahead of hold repair. Should the path miss the margin at a later layout, the change that it needs
is in the RTL: the AR load taken from a register, with a skid entry on AR.

18.5 Clock tree and hold
------------------------

The tree plan of release 1.3 stays (section 11.1): built with the lane fences lifted, spare flops on true leaves and
no SLVT twins behind clock gates. A shorter period leaves the same skew a larger share of it, so port register skew
and the clock slew are read on every layout. Hold gets harder as combinational cells get faster. It is repaired at
its cause as in release 1.1, with RVT delay cells on the short branch of a path, and the hold-buffer count is read
on every layout. Run 22, with release 1.7's function, has 1,633 hold buffers against the 1,400 of section 18.1,
most of them on output ports (418), scan inputs (266) and the comparator's inputs (216), so that margin is missed.

18.6 Power and drop
-------------------

Dynamic power scales with the clock. Release 1.7's virus run draws 58.03 mW at 800 MHz (run 21), and the grade's
68.69 mW at 937.5 MHz (run 22), of which 45.09 mW is the macros' and 1.89 mW is leakage at TT. Each macro is
charged its per-access energy at 937.5 MHz: a data SRAM accessed every cycle draws 3.52 mW, of which its view gives
2.65 mW, so the sign-off adds 0.87 mW to each. The grid of release 1.3 is kept and judged again at this power. The
worst static drop is 1.83% on VDD and 1.87% on VSS at the virus power, in the tag macros as before, against the
2.16% planned and the 2.4% allowed.

19 Compact derivative
=====================

The derivative is the block in a smaller outline. In release 1.8 it has release 1.7's function (the RTL with ECO
2's patch and the forward-progress patches) at 800 MHz and is laid out again from synthesis in an L whose bounding
box is 177.12 um instead of 194.4 um, sized for a starting utilization of 65% instead of 53%. Its sign-off
configuration is ``laiwu_l1d_compact``, its constraints are release 1.3's, and its hand-off views, an abstract of
its own among them, stand in ``views/compact/``. Release 1.6 was the same derivative with release 1.4's function,
in the same outline.

19.1 Targets
------------

Only the outline and the starting utilization change, and they change on purpose, because a smaller block is the
reason for the derivative. The clock stays at 1.25 ns with 30 ps of setup and 10 ps of hold uncertainty, and so do
the three corners, the 5% OCV derate, the modes ``func`` and ``shift`` and the port budgets of section 15.1. The
threshold rule is release 1.3's (section 15.2), and SLVT cells enter only through setup repair. The outline is
again an L with the neighbour's northeast quarter cut off, with the pin sides of section 13.5 and lane regions at
least 30 um apart. Signals use M1 to M7 and the supply M8 and M9, each rail keeps its 50 um bump pitch, and the
drop limit of section 14.1 holds.

Setup is repaired to +80 ps at placement and to +70 ps in the later stages, against zero in release 1.3, so that
the paths below the margin take stronger cells where they stand. The margins are listed below.

===========================================  ====================================================
Item                                         Margin of the derivative
===========================================  ====================================================
Setup, ``func`` at SS, 5% OCV, 30 ps         at least +62.5 ps (5% of the period)
Hold, both modes at every corner, 10 ps      at least +10 ps
Port register skew                           at most 62.5 ps (5% of the period)
Clock slew                                   at most 60 ps
Static drop at the virus power               at most 2.16% on each rail (limit 2.4%)
Hold buffers                                 at most 1,400
SLVT share                                   at most 35% of cells
Outline (``die_area``)                       at most 31,400 um2, met by the 177.12 um box (31,372 um2)
===========================================  ====================================================

The bench must show release 1.7's figures, which are a hit latency of 4 cycles, 1,000 hitting loads in 1,000
cycles, a mismatch latency of 7 cycles and no store wait behind a window store, and pass release 1.7's ten directed
runs.

19.2 Outline
------------

The side follows the rule of section 13.1 at 65%. Release 1.3's cells after the scan swap (run 17), its taps and
the macros take 15,277 um2, which is 53.9% of that release's L of 28,343 um2. At 65% the side is
W = sqrt(15,277 / (0.65 x 0.75)) = 177.0 um. It is rounded up to the 2.16 um step of the outline, the common step
of the rows and the M4 tracks, which gives 177.12 um or 656 rows of 0.27 um. The box covers 31,372 um2, 17.0% less
than release 1.3's 37,791 um2, and the L covers 23,529 um2. As in section 13.1, the outermost row at the north and
south edges stays empty. The outline and the abstract were fixed in release 1.6 and stay: release 1.7's function
takes about 190 um2 more after the scan swap, which fills the same L to 65.3%, within the tolerance of 65 +- 1.

The derivative's own synthesis of release 1.7's patched RTL gives the areas below.

====================================  ==========  =========================================
Item                                  Area um2    Note
====================================  ==========  =========================================
Cells from synthesis                  7,566.0     45,202 cells
Cells after the scan swap             8,610.7     flops from 4,178.8 to 5,223.5 um2
Taps                                  89.1        estimate
Macros                                6,671.3
Total                                 15,371.1
Starting utilization                  65.3%       of the 23,528.6 um2 L, 65.6% of the L
                                                  core with the placed taps (floorplan check)
====================================  ==========  =========================================

Release 1.3 keeps its 53%, which the requirements set for it. The derivative departs from that figure on purpose,
because a smaller outline is its reason. At 53% the same areas would need a side of about 196 um, no smaller than
release 1.3's.

19.3 Zones
----------

The zones keep the arrangement of section 13.2, and their boxes are listed below (x0 y0 x1 y1, um). The cell
areas are those after the scan swap.

=============  =============================  =========  ============================  ===========  =========
Zone           Boxes                          Area um2   Content                       Cells um2    Density
=============  =============================  =========  ============================  ===========  =========
Master fence   0 118.26 82.62 176.85 and      5,608.0    ``u_master``, 17,968 cells    about 3,450  61.5%
               20.844 105.84 82.62 118.26
Checker fence  118.098 0.27 177.12 88.56 and  5,579.6    ``u_checker``, 18,088 cells   about 3,453  61.9%
               107.514 45.09 118.098 79.92
Shared strip   82.62 118.26 88.56 176.85      348.0      AXI input stage, 74 cells
Corner         the rest of the L              about      macros, shared logic          about 1,700  about 32%
                                              5,322
=============  =============================  =========  ============================  ===========  =========

The lanes take 3,048.2 and 3,051.4 um2 from synthesis. The fences were sized in release 1.6 to 60% of that
release's lanes after the scan swap, and release 1.7's lanes fill them to 61.5% and 61.9%. The first box of each
fence is the rule of section 13.2 scaled to this box (4,840.7 and 5,211.0 um2 within the rows), which is too small
for a lane at the planned 60%. The second box grows the fence toward the inner corner, the master's down to y
105.84 over x 20.844 to 82.62 (767.3 um2) and the checker's west to x 107.514 over y 45.09 to 79.92 (368.6 um2).
The nearest corners of the two fences, (82.62, 105.84) and (107.514, 79.92), are 35.9 um apart, against the minimum
of 30 um. The corner's area is counted outside the macros.

19.4 Macros
-----------

Every macro keeps its pins on its west edge, on M4, and obstructs M1 to M4 over its whole area. The macros are
placed as follows.

============  =========================================  ===========  ============================================
Macros        Place                                      Orientation  Reason
============  =========================================  ===========  ============================================
Data, bank 0  row at y 1.008 to 43.008, ways 0, 1, 2, 3  MY, R0, MY,  each pair's pins face a 6 um channel, and
              at x 1.026, 23.746, 41.466, 64.186         R0           the pairs stand back to back 1 um apart
Data, bank 1  row at y 46.032 to 88.032, same x          as bank 0    channels run north to the tag row
Check         side by side at y 1.008 to 43.008, bank 0  R0, MY       bank 0's pins west to the band, bank 1's
              at x 95.58, bank 1 at x 103.94                          east toward the checker, backs abutting
Tag           row at y 92.016 to 98.016, ways 0 to 3 at  MY, R0, MY,  6 um channels in the pairs, 4 um between
              x 1.026, 21.656, 40.286, 60.916            R0           them, row ending at x 75.546
============  =========================================  ===========  ============================================

The data row is four macros of 16.72 um, two 6 um channels and a 1 um gap, 79.88 um from x 1.026 to x 80.906.
Release 1.3 had 10 um channels and a 2 um gap. The channel width follows from the pins that face it. A pair turns
2 x 139 = 278 signal pins to its channel, and their wires leave it on the vertical layers M3 (36 nm pitch) and M5
(48 nm pitch), 27.8 + 20.8 = 48.6 tracks per um. The pins therefore need 278 / 48.6 = 5.72 um, and a 6.0 um
channel gives 292 tracks. The floorplan check requires at least 5 um of pin room.

No macro stands in the band from x 80.906 to x 95.58, 7.65 um west and 7.02 um east of x = W/2, over the whole
south leg (y 0 to 88.56). Above y 43.008 no macro stands east of the line, so 45.5 um of rows free of macros lie
under the notch edge, against 11 um in the plan.

Tap rows are cut 1.0 um from a macro, against 2 um in release 1.3, so a 6 um channel keeps 4.0 um of rows, room for
a spare island (3.618 um wide) between its end caps. Placement blockages cover the 3 um gap between the data banks
(y 43.008 to 46.032) outside the pin channels, because cells there would stand up to 17 um from any island.

19.5 Corner cut
---------------

Every net between the south leg and the rest of the L crosses the line x = W/2, y 0 to H/2 (section 13.4). The band
leaves M4 free along the whole line. The first global route (``make compact-groute``) counts the nets whose guide
spans the line, and those that span each macro face near it, against the free horizontal tracks of M2, M4 and M6
over y 0 to H/2. The counts of run 23 are listed below as nets over free tracks, and a net counts once in the last
column.

================================  ===================  ===================  ===================  =====================
Line (x, um)                      M2                   M4                   M6                   All
================================  ===================  ===================  ===================  =====================
x = W/2, 88.56                    683 / 1,641 (41.6%)  949 / 1,845 (51.4%)  557 / 1,276 (43.7%)  1,865 / 4,762 (39.2%)
data rows' east face, 80.91       71 / 2,295 (3.1%)    58 / 1,845 (3.1%)    859 / 1,270 (67.6%)  986 / 5,410 (18.2%)
``u_check_b0`` west face, 95.58   385 / 1,965 (19.6%)  710 / 1,845 (38.5%)  670 / 1,318 (50.8%)  1,593 / 5,128 (31.1%)
``u_check_b0`` middle, 99.76      413 / 798 (51.8%)    595 / 970 (61.3%)    629 / 1,222 (51.5%)  1,521 / 2,990 (50.9%)
``u_check_b1`` east face, 112.30  372 / 1,965 (18.9%)  607 / 1,845 (32.9%)  560 / 1,318 (42.5%)  1,301 / 5,128 (25.4%)
================================  ===================  ===================  ===================  =====================

Release 1.7's first global route (``make groute`` on run 21's placement) takes 26.0% of the free tracks at the
line (M2 20.4%, M4 33.2%, M6 38.3%) and 83.9% across its check macros' column, where M2 and M4 are free only in
13.2 um of gaps between the macros (run 4 read 76% there). The derivative's line takes 39.2%, since its band is
narrower and its south leg smaller, and its check macros 50.9%. That highest share lies over the middle of
``u_check_b0``, where M2 and M4 are free only above the macro. At the east face of the data rows the wires that
cross the macros stay on M6 (67.6% of it). The first global route has no overflow at full capacity, and 578 gcell
edges exceed the 75% adjusted capacity by 651 tracks in all, each with tracks left. The plan's first arrangement
(data rows to x 87.9, check macros at x 90.6 to 99.0 over y 1 to 88) would have needed 97% to 107% of the tracks
left.

19.6 Pins
---------

The pins keep the sides, order and layers of release 1.1's abstract (section 13.5) at positions scaled to the
smaller box, so the derivative has an abstract of its own, ``views/compact/laiwu_l1d.lef``. The spans by edge are
listed below.

============================================  =====  ==============  ===================  =====
Pins                                          Count  Edge            Span (um)            Layer
============================================  =====  ==============  ===================  =====
``mst_*``, ``scan_en``, ``scan_in/out[7:0]``  191    west            y 88.620 to 176.028  M4
AXI outputs, then AXI inputs                  235    north           x 15.756 to 88.428   M5
``chk_*``, ``scan_in/out[15:8]``              190    south           x 89.292 to 176.364  M5
``clk``, ``rst_n``, ``fcu_err[1:0]``          4      notch, y 88.56  x 89.916 to 98.124   M5
Total                                         620
============================================  =====  ==============  ===================  =====

Each pin of release 1.1's abstract moves to its position scaled by 177.12 / 194.4 = 0.9111, on the first free
track at least 96 nm past the pin before it. Runs of pins at the closest spacing therefore grow, and a backward
pass then keeps each edge's pins inside its span, the north pins at x = W/2 or less. Placed greedily in the first
trial, one north pin ran past x = W/2.

The notch pins stand 2.736 um apart in the order ``clk``, ``rst_n``, ``fcu_err[0]``, ``fcu_err[1]`` and reach from
0.1 um to 0.6 um below the notch edge. ``clk`` and ``rst_n`` lie 1.36 um and 4.09 um from the inner corner, within
5 um, and ``fcu_err[1]`` lies 9.56 um from it, within 11 um.

19.7 Bumps and grid
-------------------

The pads are 16 um squares on a lattice of 25 um by 50 um, and the rails alternate along each row and from row to
row. The pad centres, from the lower-left corner of the bounding box, are listed below.

===  ===================================  =====  ===========================================================
Net  Lattice (um)                         Count  Pads wholly over the L
===  ===================================  =====  ===========================================================
VDD  (13 + 25i, 17.5 + 50j), i + j even   10     x = 13, 63, 113, 163 at y = 17.5, x = 38, 88, 138 at
                                                 y = 67.5, x = 13, 63 at y = 117.5 and x = 38 at y = 167.5
VSS  (13 + 25i, 17.5 + 50j), i + j odd    10     x = 38, 88, 138 at y = 17.5, x = 13, 63, 113, 163 at
                                                 y = 67.5, x = 38 at y = 117.5 and x = 13, 63 at y = 167.5
===  ===================================  =====  ===========================================================

The two lower rows hold 7 pads each (x 13 to 163) and the two upper rows 3 each (x 13 to 63). A rail's pads stand
50 um apart along a row and 55.9 um apart between rows. Columns of one rail, as in release 1.3, would give one rail
12 of these pads and the other 8, and alternating gives each rail 10, against 12 in release 1.3.

The M9 straps keep release 1.3's width and pitch (1.778 um at 50/9 = 5.556 um, the rails alternating) and are
shifted by a quarter pitch, 1.389 um. A rail's pads stand in two column phases 25 um apart, which is 4.5 pitches.
Straps centred on one phase would put the pads of the other phase on a strap of the other rail, with only two whole
straps of their own rail under them. After the shift every pad stands midway between a VDD and a VSS strap and
covers three straps of its own rail, in either phase. The sign-off analysis takes five feed points along each of
the 30 strap pieces under a rail's pads, 150 per rail. The rest of the grid is release 1.3's, with the M1 and M2
rails, the straps of M5 to M8 and the macro grids of section 14.3, and one addition for the check macros.

The two check macros stand side by side, each 8.36 um wide, which is less than the 12.5 um pitch of the core's M7
straps, so one of them can stand under no VDD strap of M7. In the first layout of the derivative that was
``u_check_b0``: its supply ran through ``u_check_b1``'s M6, and the sign-off read 4.18% of drop on VDD there. The
check macros therefore have a macro grid of their own with M7 straps of both rails, 0.544 um wide at a 4.0 um
pitch from 1.2 um into each macro, joined to M8 above, so that each macro's M6 meets straps of both rails over its
own area. With it the worst drop of run 23 is 1.598% on VDD and 1.574% on VSS at the virus power, both in the tag
row, as in release 1.7.

The mesh figure of section 14.3 changes with the pads. Each rail draws the same virus current, which now enters
through 10 pads instead of 12, so the current of a pad's cell rises by 12 / 10 = 1.2. The cell keeps its 2,500 um2
(one pad of a rail per 50 x 50 um), so R and r0 stay, and the drop rises in proportion to the current. The L is
smaller in about the same ratio (28,343 / 23,529 = 1.20). The mesh stage is set against its share below.

========================  ========  =======================  ===========================
Pads, M9 and M8 mesh      Share mV  Release 1.3, 12 pads     Derivative, 10 pads
========================  ========  =======================  ===========================
Over the field            3.0       1.4 mV                   1.7 mV (1.4 x 1.2)
Beside the notch          3.0       2.7 mV                   3.2 mV (2.7 x 1.2)
========================  ========  =======================  ===========================

Beside the notch the mesh takes 0.2 mV more than its share, which comes out of the 5.8 mV kept back. The other
stages keep their straps and shares. The same logic current of about 35 mA over the 16,858 um2 of the L outside
the macros raises the mean logic density from 1.6 to about 2.1 uA/um2, 1.29 times, and scaled so, the logic figures
of M5 and M6 become about 1.5 mV and 1.4 mV, at and within their shares of 1.5 mV and 3.0 mV.

19.8 Spare islands
------------------

The islands are those of section 16, with the same 17 cells, placement step, tie nets and spare flops. The
derivative adds islands in the two data pin channels, which count as corner. The strip takes one island for up
to 24 um of its cells and two beyond, as in section 16.2. Run 23 carries 55 islands of 935 cells, placed as below.

=====================  ===============================================================  =======
Region                 Box                                                              Islands
=====================  ===============================================================  =======
Master                 master fence                                                     15
Checker                checker fence                                                    14
Strip                  strip fence                                                      2
Corner, tag row        x 0 to 88.56, y 88.03 to 118.26, outside the master fence        6
Corner, south leg      x 80.91 to 118.10, y 0.27 to 88.56, outside the check macros     10
                       and the checker fence
Corner, pin channels   x 17.75 to 23.75 and x 58.19 to 64.19, y 1.01 to 88.03, four     8
                       in each
=====================  ===============================================================  =======

An island of a fenced region is a member of that fence's group, and a channel island belongs to the corner, like
the cells around it. The figure of merit of section 16.2 then covers every logic cell, which must stand within
15 um of an island of its own region, the cells in the channels included. In release 1.3 the channel cells belonged
to no region and stood up to 69.0 um from the nearest island. The channel islands and the blockages in the bank gap
(section 19.4) close finding T1 of the design review, section 6.

19.9 Result
-----------

Run 23 is the derivative's signed-off layout in release 1.8 (``runs/runs.rst``, section 2.25). Its figures against
the targets of section 19.1 are listed below; the sign-off figures are the sign-off command's on run 23, the others
the named own checks'.

===========================================  =================================================================
Item                                         Run 23
===========================================  =================================================================
Outline                                      177.12 um box, 31,371.5 um2 of die, 23,529 um2 of L
Starting utilization                         65.6% of the L core with taps (floorplan check), 66.1% with
                                             the 935 spare cells
Fences                                       61.5% and 61.9% on the floorplan, 65.8% and 65.4% routed;
                                             35.9 um apart; corner 34.9% on the floorplan
Setup, ``func`` at SS                        +130.6 ps, ``s3_tag_syndrome`` into the response data register
Hold, both modes at every corner             +11.2 ps at FF, a scan shift path in the checker's input queue
Scan shift at 10 ns                          +7,658 ps, ``scan_en`` timed
Port register skew, SS / TT / FF             8.1 / 7.0 / 6.8 ps
Clock slew                                   43.3 ps
Static drop at the virus power, VDD / VSS    1.598% (``u_tag2``) / 1.574% (``u_tag1``) at 57.48 mW
Hold buffers                                 1,045
SLVT / LVT / RVT share of cells              1.6 / 4.5 / 93.9%
Cells                                        45,202 synthesized, 52,023 routed, of which 935 spare cells
Wire length                                  604,308 um
Spare reach, master / checker / strip /      12.73 / 13.28 / 6.39 / 13.52 um; the 2,205 logic cells of the
corner                                       pin channels within 10.7 um of a corner island
Scan chains                                  16 chains of 832 to 922 flops, 9.8% of the longest apart
                                             (floorplan check) and 10.8% of the shortest (scan trace,
                                             missed, pending)
Global route                                 no overflow, 39.2% of the free tracks at the line x = W/2
===========================================  =================================================================

The derivative departs from the 53% starting utilization of section 13.1 on purpose: its reason is the smaller
outline, and at 53% the same netlist would need a box of about 197 um. The higher utilization costs neither timing
nor hold: repairing setup to a margin keeps the worst path above +90 ps at every stage after the tree repair, the
wire is 8% shorter than release 1.7's, and the layout has fewer hold buffers (1,045 against 1,199). The sustained
workload takes 55.72 mW and the virus 57.46 mW at TT (``make compact-power-report``), with 1.83 mW of
leakage.
