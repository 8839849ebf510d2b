===================
laiwu-l1d interface
===================

1 Overview
==========

``laiwu_l1d`` is the 16 KB four-way L1 data cache of one lockstep core pair. It has one clock, ``clk``, a 64-bit
load and store port for each core, a 64-bit AXI4 master for refills and write-through, and a dual-rail error pair for
the fault collection unit. The checker core runs exactly two cycles behind the master core, and the block answers it
two cycles after it answers the master. Configuration uses uncached accesses to a reserved address window, so both
cores see it. This document gives everything that is seen at the ports and in the configuration registers.

2 Ports
=======

2.1 Clock, reset, test and error
--------------------------------

The block-level ports are listed below.

============  ===  =====  ==============================================================================
Port          Dir  Width  Meaning
============  ===  =====  ==============================================================================
``clk``       in   1      the single clock, 800 MHz in function, 100 MHz in scan shift
``rst_n``     in   1      reset, active low, asynchronous to ``clk`` and synchronized inside (section 7)
``fcu_err``   out  2      error pair, complementary when healthy (section 6)
``scan_en``   in   1      scan shift enable, also the clock gates' test enable, 0 in function
``scan_in``   in   16     scan chain inputs
``scan_out``  out  16     scan chain outputs
============  ===  =====  ==============================================================================

2.2 Core ports
--------------

Each core port has the signals below, with the prefix ``mst_`` for the master core and ``chk_`` for the checker
core.

================  ===  =====  =======================================================
Signal            Dir  Width  Meaning
================  ===  =====  =======================================================
``req_valid``     in   1      request valid
``req_ready``     out  1      request ready, a register ANDed with reset
``req_write``     in   1      1 for a store, 0 for a load
``req_uncached``  in   1      uncached (device) access
``req_size``      in   2      log2 of the byte count: 0, 1, 2, 3 for 1, 2, 4, 8 bytes
``req_id``        in   3      load id, returned with the response, ignored for stores
``req_addr``      in   32     byte address, naturally aligned to the size
``req_wdata``     in   64     store data in the byte lanes of the aligned 64-bit word
``rsp_valid``     out  1      load response, one cycle, no backpressure
``rsp_id``        out  3      id of the answered load
``rsp_rdata``     out  64     the aligned 64-bit word that holds the addressed bytes
``rsp_error``     out  1      the data came with an AXI error response
================  ===  =====  =======================================================

2.3 AXI master
--------------

The AXI port carries the signals below. Byte k of a data bus is bits 8k+7 to 8k.

===============  ===  =====  ==========================================================================
Signal           Dir  Width  Meaning
===============  ===  =====  ==========================================================================
``axi_arvalid``  out  1      read address valid
``axi_arready``  in   1      read address ready
``axi_arid``     out  2      0 to 2 for a line fill (three fill buffers), 3 for an uncached read
``axi_araddr``   out  32     the critical word's address for a fill, the request's for an uncached read
``axi_arlen``    out  8      7 for a fill, 0 for an uncached read
``axi_arsize``   out  3      3 for a fill, the request's size for an uncached read
``axi_arburst``  out  2      WRAP (2) for a fill, INCR (1) for an uncached read
``axi_rvalid``   in   1      read data valid
``axi_rready``   out  1      1 in every cycle out of reset
``axi_rid``      in   2      read data id
``axi_rdata``    in   64     read data
``axi_rresp``    in   2      read response
``axi_rlast``    in   1      last beat of the burst
``axi_awvalid``  out  1      write address valid
``axi_awready``  in   1      write address ready
``axi_awaddr``   out  32     write address (section 4.2)
``axi_awsize``   out  3      write size (section 4.2)
``axi_wvalid``   out  1      write data valid
``axi_wready``   in   1      write data ready
``axi_wdata``    out  64     write data in its byte lanes
``axi_wstrb``    out  8      byte strobes
``axi_bvalid``   in   1      write response valid
``axi_bready``   out  1      1 in every cycle out of reset
``axi_bresp``    in   2      write response
===============  ===  =====  ==========================================================================

The write channel has no ID, length, burst or last signal. AWID is 0, AWLEN is 0, AWBURST is INCR and WLAST is 1 for
every write, and the integration ties them at the interconnect.

3 Core ports
============

3.1 Requests
------------

A request is accepted at a rising edge of ``clk`` at which ``req_valid`` and ``req_ready`` are both high (the
acceptance edge). The core must hold every ``req_*`` input stable while ``req_valid`` is high and ``req_ready`` is
low. ``req_ready`` comes from a register and does not depend on ``req_valid`` in the same cycle. An access is 1, 2,
4 or 8 bytes and naturally aligned. A store's bytes travel in the lanes of the aligned 64-bit word, so the byte at
address a is ``req_wdata[8(a mod 8)+7 : 8(a mod 8)]``, and the other lanes are ignored. A core must not reuse a load
id before the response of the load that holds it, so at most 8 loads of a core are in flight.

Every access belongs to one of three classes. A window access has ``req_addr[31:8]`` = 0xFFFFF0, whatever
``req_uncached`` says (section 5). Any other access is uncached when ``req_uncached`` is 1 and cacheable otherwise.

3.2 Responses
-------------

Every load gets exactly one response and a store gets none. A response is one cycle of ``rsp_valid`` with
``rsp_id`` equal to the load's ``req_id``, and the core must take it in that cycle. At most one response is given
per cycle. While ``rsp_valid`` is low, ``rsp_id``, ``rsp_rdata`` and ``rsp_error`` are zero. Responses may come in
any order with respect to the order of acceptance, except that uncached loads are answered in the order in which
they were accepted, and so are window loads. The response data is defined as follows:

* A cacheable load returns the whole aligned 64-bit word, holding every older store that matches it (section 8)
  and no younger store.
* An uncached load returns ``axi_rdata`` of its read beat unchanged.
* A window load returns the register's 16-bit value, zero-extended into the 32-bit half selected by
  ``req_addr[2]``, with the other half zero.
* ``rsp_error`` is 1 when the returned word came in an R beat with SLVERR or DECERR, and ``rsp_rdata`` then holds
  that beat's data.

3.3 Latency and throughput
--------------------------

The fixed latencies are listed below. All others, including misses, replays and uncached and window loads, depend
on traffic and are not fixed.

=======================================================  =================================================
Case                                                     Bound
=======================================================  =================================================
Load hit, at the head of the queue with the arrays free  response sampled at the 4th edge after acceptance
Back-to-back hitting loads                               one accepted per cycle, 1,000 in 1,000 cycles
Master-side difference to ``fcu_err``                    error code within 7 cycles (section 6)
Release of ``rst_n`` to ``mst_req_ready`` high           at most 261 cycles (section 7)
=======================================================  =================================================

Latencies that depend on traffic are still bounded, because no request waits behind younger ones. The bounds are
listed below, counted in the events that the block waits for.

=======================================================  ====================================================
Case                                                     Bound
=======================================================  ====================================================
Miss with no free fill buffer                            takes a buffer before any miss accepted after it,
                                                         once the buffers have freed one each for the older
                                                         waiting misses (at most 7)
Uncached load, window load, or cacheable load with       starts its read before any such load accepted after
every way disabled                                       it, after at most 7 older reads of that kind
Cacheable store, once every older store has issued and   its array update, with its AW and W, starts after
its waits of section 8 have cleared                      the running array operation, at most 4 others and
                                                         one way-off walk
Fill or uncached AR                                      sent in the order raised, fills first in one cycle
=======================================================  ====================================================

Besides the walks, an array operation takes at most 14 cycles from its first cycle to its last write (a fill
install, specification, section 4).

3.4 The checker port
--------------------

The checker core must drive on the ``chk_`` inputs in every cycle t + 2 exactly what the master core drove on the
``mst_`` inputs in cycle t. While the block is healthy, every ``chk_`` output in cycle t + 2 equals the matching
``mst_`` output in cycle t. A difference between the two cores is flagged on ``fcu_err`` once it changes an output
of the checker's copy of the cache logic, and an input difference that changes no output is not flagged.

4 AXI master
============

4.1 Rules
---------

The block follows the AXI4 handshake. A valid stays high until its ready with the payload unchanged, and every
payload is zero while its valid is low. ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` come from registers
and are forced to 0 in reset. ``axi_arready``, ``axi_awready`` and ``axi_wready`` complete a transfer at the edge at
which valid and ready are both high. ``axi_rready`` and ``axi_bready`` are 1 in every cycle out of reset and 0 in
reset, so beats are accepted at the full rate. The R and B channels are registered inside the block before use.

4.2 Reads and writes
--------------------

A line fill reads 8 beats of 8 bytes with ARID = the fill buffer's index, ARADDR = the address of the word that the
load wants with bits [2:0] zero, and ARBURST = WRAP. An uncached read, and a cacheable load while every way is
disabled, reads one beat with ARID = 3, ARADDR = ``req_addr`` and ARSIZE = ``req_size``. At most one read is
outstanding on each ID, and the R beats of different IDs may interleave. The slave must return RID = ARID and set
RLAST on the last beat.

Every cacheable and uncached store is written to AXI, and window stores never are. A store issues AW and W in the same
cycle, and each holds until its own ready. A cacheable store issues them when its array update starts, and the block
treats it as done only once both its B and its array update have completed. Writes use one ID, so B responses come in
order, and up to 8 writes may be outstanding. A store that was not merged carries its own address and size in AWADDR
and AWSIZE. A store merged with others (section 8) carries the 8-byte aligned word address and AWSIZE = 3. WDATA holds
the data in its byte lanes, and WSTRB marks the written bytes, which may form any pattern in a merged store.

4.3 Error responses
-------------------

A response is an error when bit 1 of RRESP or BRESP is set (SLVERR or DECERR), and EXOKAY counts as OKAY. Every R
beat, uncached reads included, and every B response with an error adds one to ``CNT_AXI_ERROR``. An R error and a B
error in the same cycle both count in that cycle. A load on an errored R beat gets ``rsp_error`` = 1, and a fill
with any errored beat is not installed, so a later load of the line misses again. Loads on other beats of the same fill are answered normally. A B error is only counted. The store
is lost to memory as the interconnect reported, and a cached copy of the line that the store updated keeps the stored
bytes until the line is replaced.

5 Configuration registers
=========================

5.1 Window
----------

The window covers 0xFFFF_F000 to 0xFFFF_F0FF, every access with ``req_addr[31:8]`` = 0xFFFFF0. The register index is
``req_addr[7:2]``, and each register is 32 bits wide, two to a 64-bit word. A 32-bit store (``req_size`` = 2)
writes ``req_wdata[32*req_addr[2] + 15 : 32*req_addr[2]]`` into the register. A window store of 1, 2 or 8 bytes is
accepted, posted, ordered and freed like any other window store, but it writes no register, starts no way-disable
sequence and injects nothing. Window loads of every size are answered.

A window store takes effect when it leaves the store buffer, in order with every older store and after every effect
of every older window store, and is never seen on AXI. A window load returns the value left by every older window
store and by no younger one. The effects of a 32-bit window store are timed below for a store that is accepted at
edge 0 while the store buffer is empty and no older window store is in its hold-off.

==========================================  ==================================================================
Effect                                      Edge
==========================================  ==================================================================
counter holds the written value             4
``WAY_DISABLE`` bits that the store clears  3 (bits that it sets follow the sequence of section 5.3)
``fcu_err`` error code of an ``INJECT``     sampled at 7 (section 6)
``CNT_MISMATCH`` counts that injection      8
==========================================  ==================================================================

A later window store takes effect at least 5 cycles after the one before it, once that store's injected count has
landed. From release 1.4 a cacheable or uncached store behind a 32-bit window store does not wait for this hold-off
and reaches AXI as with no window store ahead, unless a younger window store was accepted before the edge at which
it would leave the store buffer. It then leaves the store buffer 5 cycles after the older window store at the
earliest, because issued at once its B error response could reach ``CNT_AXI_ERROR`` before or with a write of that
counter accepted before that edge, and the write would overwrite it. A younger window store accepted at that edge or
later does not hold the store. A store to ``WAY_DISABLE`` still holds every later store until its sequence ends
(section 5.3).

Release 1.1 wrote every window store whatever its size, so a byte store to the upper half of a counter's slot
cleared the counter and an 8-byte store wrote the lower register of the two with the upper word's data. It also
issued window stores back to back, so an ``INJECT`` followed at once by a counter write had the injected count land
after the write. Release 1.3 held every store behind a window store until the hold-off ended, so 8 plain uncached
stores accepted on consecutive edges behind a window store took 21 cycles from the first acceptance to the last W
beat, against 17 alone.

5.2 Register map
----------------

The registers are listed below. Every register is 16 bits wide in the low half of its 32-bit slot.

=====  ===========  =====================  ==================  =====  ====================================================
Index  Address      Name                   Access              Reset  Content
=====  ===========  =====================  ==================  =====  ====================================================
0x00   0xFFFF_F000  ``WAY_DISABLE``        read, write         0      bit w = 1 disables way w (bits [3:0]), [15:4] read 0
0x01   0xFFFF_F004  ``INJECT``             write, reads 0      0      a write with bit 4 set injects a mismatch in group
                                                                      [3:0] for one cycle (section 6)
0x04   0xFFFF_F010  ``CNT_CORRECTABLE``    read, write loads   0      correctable error events
0x05   0xFFFF_F014  ``CNT_UNCORRECTABLE``  read, write loads   0      uncorrectable error events
0x06   0xFFFF_F018  ``CNT_AXI_ERROR``      read, write loads   0      R beats and B responses with SLVERR or DECERR
0x07   0xFFFF_F01C  ``CNT_MISMATCH``       read, write loads   0      cycles with a comparator difference outside reset
other                                      reads 0             0      writes are ignored
=====  ===========  =====================  ==================  =====  ====================================================

The counters saturate at 0xFFFF. A write sets a counter to its 16 data bits, so a write of 0 clears it, and an
event in the same cycle as the write is not counted. An event on 0xFFFF leaves the counter there, and an R error
and a B error in one cycle take ``CNT_AXI_ERROR`` from 0xFFFE to 0xFFFF. Events are counted in the cycle in which
they occur and are not ordered with window stores. An event of an older load, or the error response of an older
store's B channel, that comes after a counter write lands is therefore added to the written value. A write
overwrites every event counted before it lands, the B error of an older store included, so software that must
count such an event lets older loads and stores finish first. Release
1.1 cleared a counter on any write, whatever its data. A load's look-up pass counts one event of each class that it sees when it requests a scrub,
hits or misses, and nothing when it waits for an older store or for a scrub already under way. Every array read of a
store update counts likewise, except that a read that leads to a tag repair counts only the repaired tag's class. A
load replayed after a scrub therefore counts a permanent correctable fault twice, and the scrub's own reads count
nothing.

5.3 Way disable
---------------

Disabling a way takes effect in this order: the way stops receiving new lines, fills already under way to it install,
its lines are invalidated in a walk of 258 cycles, and ``WAY_DISABLE`` takes the value. No later store drains
meanwhile, while loads may still hit in the way. A later window load of ``WAY_DISABLE`` returns the new value, and
from then on the way never hits. Enabling a way takes effect at once, also in a store that disables other ways, and
the way starts empty. A miss accepted at the edge after the enabling store, timed as in section 5.1, reads its tags
before the enable, so its victim is free among the eligible ways and may be a valid line. A miss accepted from the
second edge after the store on takes an empty way. A store that disables no enabled way, because it writes the
value already there or only enables ways, starts no walk and holds later stores for one cycle only. With every way
disabled, cacheable loads read from AXI as uncached reads and cacheable stores go to AXI only.

6 Error pair
============

``fcu_err`` is a register output. Its codes are listed below.

=============  =================================================================================
Value          Meaning
=============  =================================================================================
2'b01, 2'b10   healthy, in every cycle without a difference
2'b00, 2'b11   error, while a compared bit differs, and 2'b00 in the cycle after each reset cycle
=============  =================================================================================

Both healthy codes occur in normal operation. Which one is driven depends on the compared outputs and on an
internal 10-bit pattern counter, and the same code can repeat for several cycles, so a receiver must accept either
healthy code in any cycle and must not expect the code to alternate. Rail 1 of a healthy pair, driven on
``fcu_err[1]``, in cycle t equals the XOR of all 533 compared master outputs of cycle t - 5, XORed with bits 0, 1,
2, 3, 4, 8 and 9 of the counter's value in cycle t - 3. The counter is cleared in reset and counts every cycle after it. The error code is 2'b11 or 2'b00, as the specification of the comparator
states. A fault inside the comparator shows as an error code, within 1,024 cycles while the block is idle.

A master-side difference is a cycle t in which an output of the master's copy of the cache logic differs from the
checker's copy's output in cycle t + 2. Such a difference shows the error code on ``fcu_err`` no later than cycle
t + 7 (by design in cycle t + 5), for as many cycles as the difference lasts. The block does not hold an error, so the
fault collection unit must latch it. ``fcu_err`` also shows the error code in every cycle that follows an edge at
which either copy is in reset (section 7). A write of ``INJECT`` with bit 4 set gives exactly one cycle of an error
code and adds one to ``CNT_MISMATCH``. Group g holds every compared bit whose index modulo 16 is g, 33 or 34 of the
533 bits, so every group contains outputs of every kind (core port, array control, array write data, AXI,
configuration), and a start-up test that injects each group once sees 16 error cycles. With the store buffer empty,
the error code is sampled at the 7th edge after the edge that accepts the ``INJECT`` store, and ``CNT_MISMATCH``
counts it one cycle later. A younger ``CNT_MISMATCH`` load returns the count with it (section 8). In scan shift ``fcu_err`` is not meaningful.

7 Reset
=======

``rst_n`` must be asserted together with the resets of both cores and of the AXI interconnect port, and held low for
at least 3 cycles of a running ``clk``. Its release may be asynchronous. A reset of the block alone, while the cores
or the interconnect keep running, is not supported, because a read or write outstanding on AXI would complete into
the block's new traffic.

The master's copy enters reset at most 3 cycles after ``rst_n`` falls and the checker's copy 2 cycles later.
Transfers accepted before that are dropped with the rest. A reset drops every buffered store, fill and pending load.
Loads in flight get no response, and stores not yet written to AXI never reach memory. While a copy is in reset its
outputs are as follows:

* ``req_ready`` is 0, and ``rsp_valid`` is 0 from the second cycle of reset, with the response payload zero.
* ``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_rready`` and ``axi_bready`` are 0, with every payload zero.
* ``fcu_err`` shows the error code from the second cycle of reset, as it is a register (section 6).

After the release each copy invalidates every line in a tag walk of 256 steps and keeps ``req_ready`` low until
the walk has ended. The release is timed below from edge 0, the first rising edge of ``clk`` at which the
synchronizer samples ``rst_n`` high, which is the first or second edge after ``rst_n`` rises.

=======================================  ====================
Event                                    Edge
=======================================  ====================
master copy out of reset                 1
checker copy out of reset                3
``fcu_err`` healthy                      from 4
``mst_req_ready`` high                   from 259
first ``mst_`` request accepted          260 at the earliest
``chk_req_ready`` high                   from 261
=======================================  ====================

``mst_req_ready`` therefore rises at most 261 cycles after ``rst_n`` rises and ``fcu_err`` is healthy at most 6
cycles after it. After reset ``WAY_DISABLE`` and every counter are zero and every line is invalid.

8 Requests that meet
====================

A load and a store match when both are cacheable and in the same 64-byte line, when both are uncached (at any
address), or when both are window accesses. Cacheable accesses keep matching by line while every way is disabled.
The outcome of every case in which requests can meet on one address or resource is given below. Where a case is not
listed, the accesses do not match and their order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Load after an older matching store, to the same word or line
     - The load returns the store's bytes. It looks up only after the store's B response and array update, so it
       waits at least for the store's AXI write.
   * - Store after an older load of the same line
     - The load never returns the store's bytes, also when it is replayed after an error. The store is held until
       the load is answered.
   * - Any two stores
     - They are written to AXI in program order, and window stores take effect in that order too.
   * - Two stores to the same word
     - Memory and the cache see them in order. The younger may be merged into the older one's pending write, one
       AXI write with both strobes and the younger bytes winning, unless a load in flight waits for the older one.
   * - Store to a line that a fill is bringing in, or to a line whose older load has just missed
     - The store is held until the fill has installed the line, then updates the installed line and writes memory.
       A load after the store returns the store's bytes.
   * - Store to a line whose fill ends with an R error
     - The line is not installed and the store goes to memory only.
   * - Two misses to one line
     - One fill is read. Both loads are answered from it, each as its word arrives. A miss that meets the fill
       buffer of its line after the install, while the buffer is still busy, is answered from the buffer too.
   * - Misses to different lines of one set
     - Each gets its own fill and its own way while fill buffers and eligible ways remain. Otherwise a miss waits
       for a fill to end.
   * - More misses than fill buffers
     - The extra misses wait for a fill to end and take the freed buffers in the order of acceptance, before any
       younger miss. Hits go on meanwhile.
   * - Loads that wait for the one-at-a-time read path (uncached, window, and cacheable loads with every way
       disabled)
     - They start in the order of acceptance, whatever their IDs and classes. A younger load does not start
       ahead of an older one that waits.
   * - Cacheable store and a stream of line fills
     - The store's array update waits for at most four other array operations, so its AW and W go out while
       the fills go on. A later load of the line waits for the store as stated above.
   * - Scrub or invalidate against a fill of the same tag or check row
     - The writes are done one at a time. The installed line keeps correct check bits, and a scrub never restores a
       value that was read before the fill.
   * - Correctable error in a load's tag or word
     - The load returns the corrected data, the row is scrubbed once and ``CNT_CORRECTABLE`` counts the look-up.
   * - Uncorrectable error in a load's tag or word
     - The line is invalidated, the load is answered from memory and ``CNT_UNCORRECTABLE`` counts the look-up.
   * - Window store and accesses in flight
     - The store takes effect in order with older stores, when it leaves the store buffer. A younger window load
       sees it, an older one does not. Its order against cacheable and uncached loads in flight is free, except
       for way disable.
   * - Window load and a younger window store to the same register
     - The load returns the value before the store, and the store takes effect only after the load is answered.
   * - ``INJECT`` store and a younger ``CNT_MISMATCH`` load
     - The load returns the count with the injected mismatch, because a window load reads only once every older
       window store has reached the counters.
   * - Way disable and misses in flight
     - Fills already under way to the way install, then the way's lines are invalidated, then the register changes.
       No stale line survives for a later re-enable.
   * - Way disable and later stores
     - Every later store, window stores included, is held until the register has changed. Older stores still
       waiting for B do not delay the disable.
   * - Counter clear and an event in the same cycle
     - The counter reads zero afterwards.
   * - Uncached loads and stores
     - They reach AXI in program order, and uncached loads are answered in that order. An uncached load is read only after the B response of every older uncached
       store, and an uncached store is written only after every older uncached load is answered. Uncached stores
       never merge, and no load forwards.
   * - Uncached and cacheable accesses to the same address
     - The order is free. Software must not use one address both ways.
   * - Reset in mid-traffic
     - Every buffered store, fill and pending load is dropped (section 7).
   * - AXI error response on R or B
     - Section 4.3.
