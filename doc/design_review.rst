=======================
laiwu-l1d design review
=======================

1 Plan review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported only faults that they could show with
a failing case. R1 to R11 are serious and R12 to R18 minor. Each fix is part of the specification at the section
cited. The last column names the test or run that covers the case, and the run table holds its results.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - Reset of the block alone in mid-traffic. A fill's AR (ARID 0) and a store's AW are outstanding when
       ``rst_n`` falls and the interconnect is not reset. After the tag walk a new miss reuses ARID 0 and installs
       the old beats under the new tag with clean check bits, and the next store's W completes the old AW.
     - serious
     - ``rst_n`` is asserted together with both cores' and the AXI port's resets (specification, section 10,
       interface, section 7).
     - ``+test=reset``, a mid-traffic reset that resets the AXI model too, then an access in the first cycle
       after the walk
   * - R2
     - A permanent correctable error loops. A stuck data or tag bit makes every access scrub, replay and see the
       error again, in both lanes alike, so the error pair stays healthy and the set hangs.
     - serious
     - A load scrubs at most once, and its replay returns the corrected data and counts the event
       (specification, section 7). A store update repairs a tag at most once (section 4.2).
     - ``+test=errors``, stuck-at faults in data and tag macros, with progress and counters checked
   * - R3
     - A scrub writes back a value read before a fill wrote the row. A load sees a 1-bit error in way 2's tag of
       set s, a fill installs a new tag in way 2 the next cycle, and the scrub writes the corrected old tag over
       it. A later load returns the new line's data under the old tag with clean syndromes.
     - serious
     - One engine performs every array write, each read-modify-write holds its rows until its write, and a scrub
       reads the row again (specification, section 4).
     - ``make model`` (pipeline model), ``+test=errors`` with a correctable tag error in the set and way that a
       fill installs
   * - R4
     - Errors in ways that do not hit change the access. After reset only the tags are initialized, so the check
       bytes of ways 1 to 3 keep power-up contents. Their data syndromes turn a clean hit on way 0 into a miss or a
       scrub of garbage, and make control outputs unknown in four-state simulation.
     - serious
     - Every enabled way's tag syndrome counts, and only the hit way's data syndrome (specification, section 3.2).
     - ``+test=random`` from random and all-ones start states, ``+test=reset`` in four states, ``+test=errors``
       with garbage in the other ways
   * - R5
     - An upset in the shared reset synchronizer goes unseen. The master resets at t and the checker at t + 2,
       identically, so no output differs, while buffered stores and fills are lost.
     - serious
     - The error pair shows the error code in every cycle in which either lane is in reset (specification,
       section 8.4).
     - ``+test=lockstep``, ``+test=reset``, both checking the pair during and after every reset
   * - R6
     - The two same-line wait rules deadlock or install a stale line. With ST A buffered, LD A+8 misses and its
       fill waits for ST A's B while ST A waits for the fill. If only an issued AR counted as a fill, a younger
       ST A+16 would drain first and the fill would install the line without it.
     - serious
     - Waits follow age. A load, and so its fill, waits for older stores of its line, and a store waits for older
       loads and every fill of its line, issued or not (specification, sections 5.3 and 5.4).
     - ``make model`` (message model), ``+test=ordering`` with ST A, ST A+16, LD A+8, LD A+16
   * - R7
     - Back-to-back misses to one line allocate two fill buffers. LD Z compares the fill buffers in its S1 before
       LD X, one cycle older, allocates in its S3, so two ARs go out and the line can be installed in two ways.
     - serious
     - The miss decision is taken in S3 against the fill buffers of that cycle, and a buffer stays visible for two
       cycles after its validate (specification, section 5.4, rule 6).
     - ``make model`` (pipeline model), ``+test=ordering`` with back-to-back misses to one line and assertions
       that no line is in two buffers or two ways
   * - R8
     - A replayed load returns a younger store's data. LD A hits with a correctable error and ST A follows one
       cycle later. By the replay ST A has merged or drained, and the load returns its bytes.
     - serious
     - A load waits only for older stores and nothing forwards. A younger store waits for the older load and never
       merges into an entry that a load waits on (specification, section 5.3).
     - ``make model`` (both models), ``+test=ordering`` with LD A carrying a correctable error, then ST A
   * - R9
     - The power virus cannot run every path at full rate. Installing lines at the full AXI rate needs 16 check
       macro cycles in 8, back-to-back loads need 8 more and each store 2, so the mix needs 150% of the two check
       macros and no cycle enables all 14 macros.
     - serious
     - The array schedule is fixed (specification, section 4.1). R beats are accepted at the full rate and
       installs take the engine's slots. The virus runs the highest legal mix and prints its rates, and the IR
       analysis charges every macro its full power in every cycle (section 14).
     - ``+test=virus`` (printed R-beat and macro access rates), static IR analysis
   * - R10
     - The AXI input delay stage had no legal place near its pins. The master fence spanned the whole north edge,
       so the first delay stage of the 76 AXI inputs, which must sample the pins directly, sat 60 um or more
       away.
     - serious
     - The master fence ends at x = W/2 - 6 um, a shared strip runs beside it from the north edge, and the AXI
       inputs enter on the east half of the north edge (specification, sections 13.2 and 13.5).
     - floorplan check
   * - R11
     - VSS had 5 usable bumps against 8 for VDD. With VSS shifted by 25 um in x and y, four VSS pads fell over the
       neighbor, and each VSS bump carried 1.6 times a VDD bump's current, about 4.8% at 1.25 times the virus
       power.
     - serious
     - VSS is shifted in x only, which gives 7 VSS and 8 VDD bumps on the 180 um box (specification, section 14).
     - static IR analysis of each rail
   * - R12
     - The configuration read select was not compared. A stuck bit in the master's select returns the wrong counter
       to both lanes, to the checker through the delay line, with no mismatch.
     - minor
     - ``cfg_rd_valid`` and ``cfg_rd_index`` are compared outputs (specification, section 8.3).
     - ``+test=lockstep``, injection of every group
   * - R13
     - Address folding covers only faults common to a bank's macros. A decoder fault inside one data macro pairs a
       wrong word with the right check byte, and three differing bits can be miscorrected.
     - minor
     - A bank's data and check macros take their row from one net, the coverage of both fault sites is stated
       (specification, section 2.2), and the arrays are outside the lockstep claim (section 8.6).
     - the coverage table printed by ``doc/gen_matrices.py``, ``+test=errors``
   * - R14
     - Software could not tell when a configuration store took effect. A posted injection store is still buffered
       when the counter load reads the old count.
     - minor
     - A window load waits for every older window store (specification, section 5.4, rule 4), and for five
       cycles after the last configuration write, so the count of an injection is in place when it reads
       (specification, section 9.1).
     - ``+test=ordering``, ``+test=lockstep``
   * - R15
     - The error pair in scan shift was undefined.
     - minor
     - The pair is stated as not meaningful in shift (specification, section 8.4). No test is needed for a
       statement.
     - none
   * - R16
     - The macro rows and the corner cut were not counted. The check macros did not fit beside the data rows as
       drawn, and about 1,400 signals cross the cut on horizontal layers only.
     - minor
     - The macro rows are fixed and the cut is counted (specification, sections 13.3 and 13.4). The count shows
       that M4 is obstructed along most of the line as drawn, which stays open until the first global route.
     - floorplan check, global route of the first placement run
   * - R17
     - The lane unit table added up to 18,000 cells.
     - minor
     - Corrected to 17,000 (specification, section 1.2). No test is needed for a sum.
     - none
   * - R18
     - The clock pin was said to sit at the L's centroid.
     - minor
     - The centroid lies at (W/2.4, H/2.4), and the pin stays at the inner corner near it (specification,
       section 11).
     - floorplan check

2 Second review
===============

A second review of the plan found the six cases below. Each is settled in the specification at the section cited.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A store accepted between a load and its fill's allocation is lost from the cache. With the line absent,
       LD 0x1000 is followed by ST 0x1008. The fill ignores the store, which drains before the install and finds
       the line absent, and the install then writes the line as read before the store.
     - serious
     - The store waits for the older in-flight load of its line, and that wait turns into a wait on the fill that
       the load attaches to (specification, section 5.4, rule 2).
     - ``make model`` (message model), ``+test=ordering`` with LD 0x1000, ST 0x1008, LD 0x1008
   * - 2
     - Merging into an older store entry deadlocks the store and the fill of its line. A load waits for the entry,
       and a younger store merged into the entry makes the entry wait for the load.
     - serious
     - A store never merges into an entry that an in-flight load waits on, and a load does not look up while an
       older matching store is buffered (specification, section 5.4, rule 3).
     - ``make model`` (message model), ``+test=ordering``
   * - 3
     - A configuration load and a younger store to the same register wait for each other, because the load waits
       for every buffered window store and the store waits for the older load.
     - serious
     - A window load waits only for older window stores (specification, section 5.4, rule 4).
     - ``make model`` (message model), ``+test=ordering``
   * - 4
     - Uncached stores may merge and uncached loads may forward, so a device sees fewer writes than the program
       made, or a read never reaches it.
     - serious
     - Uncached stores never merge, no load forwards, and an uncached load waits for the write responses of older
       uncached stores (specification, section 5.4, rule 5). Uncached loads also start in acceptance order, which
       the first bench pass showed was missing.
     - ``make model`` (message model), ``+test=ordering``
   * - 5
     - A fill in flight during a way disable installs a valid line in the disabled way, which a later re-enable
       finds stale.
     - serious
     - On disable the way first stops being a victim, fills that target it install, then its lines are
       invalidated, then the register takes the value (specification, section 9.2).
     - ``+test=ordering`` with a way disable during misses, ``+test=random``
   * - 6
     - Bit-for-bit comparison of payload flops that are not reset flags a false fault after power-up, because the
       two lanes hold different values while their valids are low.
     - serious
     - Every compared output comes from reset registers or is forced to zero while its valid or enable is low
       (specification, section 8.3). Runs from random and unknown start states found two places that broke the
       rule: a new store-buffer entry kept old bytes outside its mask, and a fill's check-row write-back carried
       never-written check bytes. New entries now start from zero, and the reset walk clears the check rows.
     - ``+test=lockstep``, every run from random start states (gate-level runs of the sign-off command), the
       four-state reset run (``make check-reset4``)

3 Review of the self-checking comparator
========================================

The comparator of specification section 8.4 was changed after RTL freeze, so that its own stuck-at faults are
detected. A reviewer with only the requirements, the specification and the change worked the cases below through
it before the RTL was written. A model of the 533 leaves and the tree, run over all 1,024 counter values, confirmed
that every tree cell receives all four combinations of input code words, that any number of differences reaches the
root as an error, and that the injection, reset and latency rules still hold.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The healthy code now changes with the data and the counter, but the interface still named the constant
       2'b10. A receiver or testbench that expects 2'b10 flags about half of the idle cycles, and the code does not
       alternate (counter values 1 and 2 give the same code).
     - major
     - Both documents give the codes and the rule for rail 1 of the healthy pair, and a receiver accepts either
       healthy code in any cycle (interface specification, section 6).
     - testbench pair checks
   * - 2
     - Registering all 533 leaf pairs adds 533 flops, about 450 um2 with the pattern gates and the tree, which
       raises the starting utilization of the fixed outline from 53% to 54.6%.
     - major
     - The pattern gates and the first tree level come before the register, which holds 267 pairs (534 flops, as
       many as the old difference register).
     - floorplan utilization check
   * - 3
     - A net that clears both counters and nothing else, stuck at 1, freezes both counters alike, and the tree
       falls back to constant references. Synthesis may also merge the two counters, which are equal from reset on.
     - major
     - Each counter is its own module with its own clear gate, and synthesis keeps both counters and every tree
       cell (specification, section 8.4).
     - netlist check of the comparator
   * - 4
     - The data inputs of the pattern gates and the master-side delay flops of the seven compared bits that are
       always zero are never exercised.
     - minor
     - The coverage claim names them. Synthesis ties these inputs to constants.
     - none (stated limit)
   * - 5
     - The coverage depends on the tree's pairing order, which was not written down. An order by injection group
       leaves 490 of the 532 cells with only two of the four input combinations.
     - minor
     - The specification fixes the order: cell k of each level takes pairs 2k and 2k + 1.
     - comparator fault-injection run
   * - 6
     - One upset in a counter flop misaligns the counters until the next reset, so the error code shows in every
       cycle after it.
     - minor
     - Accepted and stated, because the fault collection unit latches the first error cycle in any case.
     - none (stated limit)
   * - 7
     - Sections 8.5, 9.1 and 10 still named the difference register, five parts and a fully reset comparator.
     - minor
     - The sections were corrected.
     - none

4 Review of functional ECO 1
============================

Release 1.2 changes the configuration window as a functional ECO on the layout of release 1.1 (specification,
sections 9.1 and 17). The plan of the change was reviewed in the same way before it was built, and the rows below answer
each case that the review showed. The last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - E1
     - A new cell of a lane that joins no group is legalized outside the exclusive lane region, as the tree
       buffers of run 11 were, and breaks the common-cause separation of the lanes.
     - serious
     - Each new lane cell is named under its lane and joins the group of the register that it serves before
       legalization. The patch counts new cells outside their fence and base cells that moved.
     - ECO stage log (0 outside, 0 moved); ``check-floorplan`` on the ECO's layout; sign-off ``frozen``
   * - E2
     - A counter write is overtaken by the count of an older ``INJECT``: ``INJECT`` followed at once by a clear
       of ``CNT_MISMATCH`` reads 1, against the rule that a window load sees every older window store. Release
       1.1 has the same fault with a clear.
     - serious
     - No store issues while the hold-off of an older window store lasts, so a window store lands after every
       effect of the one before it (specification, section 9.1).
     - ``+test=window``, ``INJECT`` then a ``CNT_MISMATCH`` write at spacings 1 to 6
   * - E3
     - A size test inside ``l1d_lane_config`` alone leaves a 1-byte store to ``WAY_DISABLE`` busy in the store
       buffer for ever, since its sequence never starts and never ends, and every later store waits behind it.
     - serious
     - The size test acts on ``config_start`` and ``cfg_write_valid`` at the store buffer's issue, where the
       entry's size is held, and an ignored store is freed at issue like any window store.
     - ``+test=window``, a 1-byte ``WAY_DISABLE`` store followed by nine stores and a window load
   * - E4
     - Whether an event in the cycle of a counter write counts cannot be tested without the latency from a
       window store's acceptance to its effect.
     - major
     - The interface specification states it (section 5.1) and what a write does with later events of older
       loads and stores (section 5.2).
     - ``+test=window``, write and event spacing swept
   * - E5
     - Coverage and mutants of the release's RTL say nothing about the patched logic.
     - major
     - CI runs design, bench, coverage and mutants of the ECO's configuration on the patched RTL.
     - ``make ci``
   * - E6
     - An ECO that starts from the routed database before hold repair and fill, or shares the release's folders
       and targets, signs off a layout that differs from the one that it patched.
     - major
     - The ECO starts from the final database, and has its own build folder, sign-off configuration with a
       frozen table, targets and views.
     - sign-off ``frozen`` of the ECO's configuration

5 Review of release 1.2 and of the spare-cell plan
==================================================

Release 1.3 is a new layout with spare cells, on release 1.2's function folded into the RTL (specification,
sections 16 and 17). Its rows answer two readings: R1 to R4 are findings from reading release 1.2, numbered
afresh in this section, and S1 to S6 come from the review of the spare-cell plan before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - The clean-checkout ``make signoff`` of release 1.2 went in two parts: the ECO's sign-off step found its
       patched sources unbuilt, and after the fix only the ECO's ten steps were run again on the same build.
     - minor
     - Release 1.3 is signed off by one ``make signoff`` from a clean checkout of its tagged commit, every own
       step included, and ``signoff run --release`` on that build.
     - release record of 1.3 (``runs/runs.rst``)
   * - R2
     - The interface allows ``rst_n`` low for 3 cycles, but every reset of the bench holds it 4 to 8 cycles. The
       checker's copy enters reset 2 cycles after the master's, which may fall after such a pulse has ended.
     - serious
     - A directed run holds ``rst_n`` low for exactly 3 cycles, idle and in traffic, and judges both core ports
       against the reset table. The block keeps to the table: the checker copy's reset is the master's delayed by
       2 cycles, so it sees a whole 3-cycle pulse. The run showed one sentence of the interface to be loose
       (``fcu_err`` shows the error code from the second cycle of reset, not the first), which is corrected.
     - ``make directed-runs``, ``+test=reset3`` of ``l1d_tb_directed``; ``directed-runs-fault``
   * - R3
     - Every store issue waits for ``window_settled``, so plain stores behind a window store wait up to 4
       cycles that release 1.1 did not spend, and no figure gives the cost.
     - minor
     - A directed run measures 8 plain uncached stores from the first acceptance to the last W beat, behind a
       window store and without one, as the baseline of a later fix.
     - ``+test=store_burst``: ``store_burst_cycles`` and ``store_burst_after_window_cycles``
   * - R4
     - The ECO's planted equivalence fault inverted an output port, which does not show that the proof tells
       patched logic from unpatched.
     - minor
     - The next ECO plants its fault inside the patched cone. Release 1.3 has no patch, and its planted fault
       drives ``fcu_err[0]`` from a spare island's tie net, the mistake that a metal fix could make.
     - ``equiv-final-fault``; the next ECO's fault run
   * - S1
     - The clean-up at the end of the scan reorder removes every unloaded BUF, HB or INV cell, which would
       delete the islands' inverters and buffer, or stop the tree step on a ``dont_touch`` cell.
     - serious
     - The clean-up removes only the buffers met on the old shift paths. The reorder also stops when a chain
       loses flops, as one did in the first spare layout, whose shift path ran through a ``CKINVDC`` inverter
       of the reset tree.
     - ``spare/masters`` and ``scan/coverage`` of ``check-floorplan-final``
   * - S2
     - The window run is listed only in the ECO's design file, so folding ECO 1 would drop it with the covers of
       E2 to E4.
     - serious
     - ``+test=window`` is one of the base design file's eleven runs, in the fold's commit.
     - sign-off ``bench``
   * - S3
     - The AXI strip is an exclusive fence, so no island beside it can serve the AXI input stage, and a corner
       island is about 65 um from its flops.
     - serious
     - Two islands stand inside the strip as members of its group, over the span of the strip's cells, and
       the reach figure is computed for each region on its own.
     - ``spare/reach_strip``
   * - S4
     - Detailed placement runs about nine more times after placement and moves every placed cell, so an island
       of placed cells would be split.
     - minor
     - Islands are created after the first global placement and before stitching, at legal sites, as fixed
       cells.
     - ``spare/islands``
   * - S5
     - The 16 chains split over four zones of unequal flop counts cannot be balanced within one flop.
     - minor
     - The 10% rule stays, and the record lists the chain lengths with the spare flops in them.
     - ``scan/balance``; ``check-scan-shift-final``
   * - S6
     - The plan's utilization figure mixed the cell area after the scan swap with the routed area, overstated
       the island's area, and was judged before the spares existed.
     - minor
     - An island is 1.81 um2 from the cell LEF. The floorplan check judges the design's own cells against 53%
       and the spares' share, read from the database after the spares, against 0.4 points.
     - ``utilization`` and ``utilization/spares`` of ``check-floorplan-final``

6 Review of release 1.3 and of the ECO 2 plan
=============================================

Release 1.4 is metal-only ECO 2 on release 1.3's routed database (specification, section 9.1). T1 and T2 are
findings from reading release 1.3, and U1 to U4 come from the review of the ECO 2 plan before it was built.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - The macro channels hold 2,299 logic cells (array-side buffers and repair cells) up to 69.0 um from the
       nearest island, so a metal fix there needs a wire of about 70 um whose delay and hold effect no run has
       measured.
     - minor
     - None in metal. The ECO 2 record gives the pool left by lane and region with the channels' reach, and a
       later base respin places islands in channels wide enough for one.
     - ``spares-eco2``; channel figure of ``check-floorplan-final``
   * - T2
     - The store-burst figures come from the directed bench, which the sign-off command counts only for
       coverage and mutants, so a fix aimed at store throughput would have no goal that the command binds.
     - minor
     - The patched window run prints ``FIGURE store_wait_behind_window_cycles``, and the ECO's sign-off
       configuration holds it at 0 with a goal. ``directed-eco2`` keeps the burst figures.
     - goal ``bench_store_wait_behind_window_cycles`` of the ECO's sign-off
   * - U1
     - Window store W1, uncached store U to an erroring address and a write W2 of ``CNT_AXI_ERROR``, accepted on
       consecutive edges at B latency 1 or 2: if only the head entry's class decides, U issues at once while
       W2 waits out the hold-off, and U's error event lands before or with W2's write and is lost.
     - serious
     - A plain store passes the hold-off only while no younger window store is buffered or queued. A planted
       RTL without that term loses the event in 4 of the 24 cases of ``error_then_write``; one whose counters
       take a configuration write four cycles late fails ``write_then_error``.
     - ``error_then_write`` and ``write_then_error`` of ``directed-eco2``; ``directed-eco2-fault``
   * - U2
     - The released window run requires a store behind a counter write or an ``INJECT`` to wait exactly the
       hold-off, so it fails on the patched RTL, and specification section 9.1 still says that no store of any
       class issues during the hold-off.
     - serious
     - The patched window run checks no wait with no younger window store, the whole hold-off with one right
       behind, and keeps ECO 1's window-after-window check. Specification and interface state the new rule and
       release 1.3's.
     - sign-off ``bench`` of the ECO; window run of ``directed-eco2-fault`` on release 1.3's RTL
   * - U3
     - An ECO round on the routed database rips up neighbours and clock trunks, can use M6 and M7, and stops
       at old guides when the top layer is lowered; a moved trunk shifts hold with no cell allowed to mend it.
     - serious
     - The new branches are routed in a scratch session from the DEF with every other net special with its
       shapes, on M2 to M5, and spliced into the patched DEF. M6 to M9 and V5 to V8 are held by the ECO's
       ``[frozen]`` table and M1 by the mask list (row W1), and a goal bounds the nets rerouted.
     - ``[frozen]`` of the ECO's sign-off; ``masks-eco2``
   * - U4
     - The routed equivalence runs with free registers after an 8-cycle reset, and a wrong polarity on the new
       gate shows only about 265 cycles after reset, so the planted fault would end without a verdict.
     - serious
     - The ECO's netlist and its faults are also proved with every register paired by name against the patched
       synthesis. Only NOT-EQUIVALENT passes a fault step, and release 1.3's netlist is a second fault.
     - ``equiv-eco2-paired``; ``equiv-eco2-fault``

7 Review of release 1.4
=======================

Release 1.4.1 changes no layout, RTL or bench. W1 to W3 are findings from reading release 1.4; X8 comes from
the review of the 937.5 MHz grade's plan and is settled here, since it concerns ECO 2's masks. The other rows
of that review (X1 to X7) belong to release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - The plan held M1 in the ECO's ``[frozen]`` table. The sign-off command counts the wires, vias and fill
       on a held layer, and every spare pin is an M1 shape, so each of ECO 2's 116 new V1 vias is an M1 change
       by its rule and no spare-cell fix can pass with M1 held. Release 1.4 listed the row as a fault of the
       command, which it is not, and its ``--release`` run failed on it. The M1 mask itself is unchanged.
     - serious
     - ``[frozen]`` holds ports, pins, pin order, outline, placement, clock tree and base layers with M6 to M9
       and V5 to V8, and no ``except``; its comment says why M1 is not listed. The M1 mask is judged by the
       mask list, which must show M1 unchanged. The pending row is removed.
     - ``frozen`` in release 1.4.1's sign-off and ``--release`` runs; ``masks-eco2`` and its two faults
   * - W2
     - ``files.synth`` of the ECO's configuration is release 1.3's synthesis with the ECO's gates patched in
       by the ECO stage's own queries, so the command's equiv check shows only that route and splice kept the
       stage's logic. The tie to the patched RTL is the equivalence checker's full proof and the rtl check,
       67 of whose 43,497 points rest on random cycles.
     - minor
     - None in release 1.4.1; the README lists it among the weak items. The 937.5 MHz grade synthesizes the
       patched RTL itself, so its ``files.synth`` is the netlist that its layout comes from.
     - ``equiv-eco2`` (full proof of the ECO's routed netlist against the patched RTL)
   * - W3
     - The planted RTL without row U1's younger-store term fails only at B latencies 1 and 2 behind a window
       store (4 of 24 cases). From latency 3 the B error lands after the counter write, so the directed runs
       would miss a change that lost the term only at longer latencies.
     - minor
     - None in release 1.4.1; the README lists it among the weak items.
     - ``error_then_write`` at B latencies 1 and 2, in ``directed-eco2-fault``
   * - X8
     - With M1 out of the ``[frozen]`` table (row W1), only the mask list judges M1, and its one planted fault
       moves a spare, which changes base layers as well, so a mask list blind to M1 would still have passed
       its fault step; ``signoff run --release`` alone would pass a release whose mask list fails.
     - minor
     - The mask list has a second planted fault: a copy of the ECO's GDS with one M1 rectangle added inside
       a macro, where the top cell draws no M1, must fail with M1 alone listed. The README names the mask list
       beside the sign-off as release 1.4's bar.
     - ``masks-eco2-fault-m1`` in ``make signoff``

8 Review of the 937.5 MHz grade plan
====================================

Release 1.5 is a grade of the block at 937.5 MHz (specification, section 18). X1 to X7 come from the review of
its plan before it was built, and X8 is settled in release 1.4.1 (section 7). The figures in the last column are
those of the grade's sign-off and own checks on run 19 (``runs/runs.rst``, section 2.22). Release 1.8 lays the
grade out again with release 1.7's function under the same plan (run 22, section 2.25 of the run record): X1's
path meets the margin at +91.1 ps at sign-off, and the hold buffers of X6 come to 1,633, over the plan's 1,400.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - X1
     - ``axi_arready`` reaches the store buffer's fill waits through the AR load and the fill grants, ten RVT
       cells and 452 ps at SS in run 13. At 1.066 ns, with 625 ps outside the block and 30 ps of uncertainty,
       the cells have about 297 ps for a +53 ps margin, and the plan put the decode in the AXI strip, about
       55 um from the master lane's pin.
     - serious
     - The three ready-input cones take SLVT before global placement and again after each setup repair, with
       their port buffers, and stay in the master fence under the pins. The path is set by the RTL; the change
       that it would need (the AR load from a register, with a skid entry on AR) is named in the README. Run 19
       meets the margin on it (+70.7 ps at sign-off), so nothing is pending.
     - trial group report; worst path of the sign-off's setup report (``axi_arready`` to ``wait_fills``)
   * - X2
     - The setup margin was called release 1.3's scaled, which it is not: +70 ps is 5.6% of 1.25 ns.
     - minor
     - The margin is 5% of the period, +53 ps, in the specification and the grade's goal.
     - goal ``setup_slack_func_SS_ns`` of ``laiwu_l1d_937``
   * - X3
     - The plan's leading groups were release 1.1's. Run 17's worst path runs from the checker's queue read
       pointer through the S1 array control and the comparator's pattern XOR into its leaf registers.
     - minor
     - The group report (``make groups-place``, ``groups-cts``, ``groups-final``) names each lane's queue into
       the comparator and the lanes into its master stage beside the ready inputs, the SRAM read data, the
       delay line, the store buffers and the fill buffers.
     - ``groups-final`` of both grades
   * - X4
     - SLVT twins behind clock gates are not release 1.3's tree. Putting them back in the shared tree script
       would change release 1.3's rebuild, its power and ECO 2's start database.
     - minor
     - The tree script is shared and unchanged. Every setting of the grade is switched on by its own settings
       file, constraints and threshold plan, which release 1.3's build does not read, and release 1.3's final
       DEF stays byte-equal to release 1.4.1's.
     - DEF comparison of the release run
   * - X5
     - A trial gate of "within 5% of the period" admits -53 ps at placement against a +53 ps goal, while runs
       11 to 13 moved by -26 to +16 ps from placement to sign-off.
     - minor
     - The full pass started only once placed slack reached +53 ps on every group (+74.7 ps worst, the
       ready input).
     - trial table of the run record
   * - X6
     - Hold buffers may pass their goal: release 1.3 has 1,352 against 1,400, and LVT logic is faster at FF too.
     - minor
     - Flops and hold cells stay RVT, hold repair uses RVT cells alone, and the count is read on every layout.
       Run 19 has 1,262, of which 1,211 are RVT; 43 were resized to LVT by later slew repairs and 8 stand in
       the ready cones, whose swap takes them to SLVT, which the README lists as a weak item.
     - ``hold-buffers`` of the grade
   * - X7
     - The grade's planted equivalence fault would end undecided with free registers, since a fault in the
       patched cone shows only after the tag walk (about 265 cycles).
     - minor
     - The fault (the gate joining an input queue entry's write and window flags reading the window flag
       inverted) is proved with registers paired by name against the grade's synthesis, and ends
       NOT-EQUIVALENT. The full proof against the patched RTL runs with free registers from reset.
     - ``equiv-grade-fault``, ``equiv-final`` of the grade

9 Review of the compact derivative plan
=======================================

Release 1.6 is the compact derivative (specification, section 19). Z1 to Z5 come from the review of its plan
before it was built. T1, a finding from reading release 1.3 (section 6), is closed here, since the derivative is
the first base respin after it. The figures in the last column are those of run 20, the derivative's signed-off
layout (``runs/runs.rst``, section 2.23). Release 1.8 lays the derivative out again with release 1.7's function in
the same outline and floorplan (run 23, section 2.25 of the run record), where the fences stand at 61.5% and 61.9%
on the floorplan and every logic cell, the pin channels' included, stays within 15 um of an island of its region.
Its chains hold 832 to 922 flops there, which the scan trace reads as 10.8% of the shortest against 10%.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - Z1
     - The first macro arrangement ended the data rows at x 87.9, 0.65 um west of the line x = W/2, with the
       check macros at x 90.6 to 99.0, both over y 1 to 88 and closing M1 to M4. About 4.6 um of gaps would
       have kept M2 and M4, and the cut would have needed 97% to 107% of the tracks left, against the router's
       75%. Release 1.3's check macro column, with 13.2 um of gaps, takes 83.5% of its free tracks (76% in run 4).
     - serious
     - The pin channels narrow to 6.0 um, the least that a pair's 278 pins need on M3 and M5 (5.72 um) with
       some room, and the pairs stand 1 um apart back to back, so the data rows end at x 80.906. The check
       macros stand side by side low in the south leg from x 95.58. The band is 7.65 um west and 7.02 um east
       of the line over the whole south leg. The first global route counts the cut at the line and at every
       macro face near it by layer: 38.6% at the line, 67.8% of M6 at the data rows' face and 50.9% over the
       middle of ``u_check_b0``, with no overflow at full capacity. The first arrangement tried was accepted.
     - ``macros/band`` and ``macros/data_*`` of the floorplan check; cut lines of ``make compact-groute``
   * - Z2
     - Scaled from release 1.1's abstract, ``rst_n`` and ``fcu_err`` stand at x 92.6 to 98.1 and reach down
       to y 87.96, over the bank 1 check macro of the first arrangement, which rose to y 88.03.
     - minor
     - No macro stands east of the line above y 43.008, so 45.5 um of free rows lie under the notch pins
       (11 um planned). ``clk`` and ``rst_n`` stand 1.36 and 4.09 um from the inner corner and ``fcu_err[1]``
       9.56 um.
     - ``macros/notch_pins`` and ``pins/inner_corner`` of the floorplan check, with a planted fault
   * - Z3
     - A full pass that started at +20 ps placed slack would end at -6 to +36 ps by runs 11 to 13's movement,
       under the +62.5 ps margin.
     - minor
     - Setup is repaired to +80 ps at placement and to +70 ps later, and the full pass started once every group
       stood above +62.5 ps at placement (+106.9 ps worst in run 20, ``axi_arready``).
     - trial table of the run record; goal ``setup_slack_func_SS_ns`` of ``laiwu_l1d_compact``
   * - Z4
     - With the rails alternating by row, release 1.3's M9 pattern would centre half the pads on the other
       rail's strap, with two straps of their own under them.
     - minor
     - The M9 pattern is shifted a quarter pitch, so every pad stands midway between a VDD and a VSS strap and
       covers three whole straps of its rail (narrowest box 1.78 um). pdngen places a strap's centre line at
       its offset, which the first layout of the derivative missed by half a strap, leaving one pad 1.07 um of
       its third strap; the offset was corrected before sign-off.
     - ``bumps/straps`` and ``bumps/rails`` of the floorplan check; ``ir`` of the sign-off
   * - Z5
     - The plan took 17,000 cells a lane, where run 17's fences hold about 19,000 each, which would fill the
       scaled fences to about 68% and 61% while the corner stood near 33%.
     - minor
     - Each fence is sized from its cells to 60% and grows toward the inner corner by a second box (master
       5,608 um2, checker 5,580 um2). Both stand at 60.0% on the floorplan, and at 64.6% and 63.6% once
       repaired; their nearest corners are 35.9 um apart.
     - ``fence/density_*``, ``fence/separation`` and ``fence/separation_plan`` of the floorplan check, with a
       planted fault
   * - T1
     - Release 1.3's macro channels held 2,299 logic cells with no island of their own, up to 69.0 um from the
       nearest one.
     - minor
     - Each of the two data pin channels holds four islands of the corner, with tap rows cut 1 um from a macro
       so that an island fits its rows, and the gap between the data banks is closed to logic. Run 20 has
       2,104 logic cells in the channels, at most 10.7 um from a corner island, and every logic cell stands
       within 13.33 um of an island of its own region.
     - ``spare/reach_corner`` and the channel note of the floorplan check; spare fault ``channel``

Two findings came from building the derivative. The check macros, 8.36 um wide, are narrower than the 12.5 um
pitch of the core's M7 straps, and ``u_check_b0`` stood under no VDD strap of M7: its current ran through
``u_check_b1``'s M6, and the first sign-off read 4.18% of drop there. The check macros now have a macro grid of
their own with M7 straps of both rails. Release 1.3's M9 straps also stand half a strap (0.89 um) west of its pad
columns, for the same reason as Z4, and each of its pads still covers three straps of its own rail, so release
1.3 is left as released.

10 Review of release 1.7
========================

Release 1.7 changes the order in which the lane's arbiters serve waiting requests (specification, sections 3.1,
3.2, 4, 6.1, 6.3 and 7). W1 to W6 come from working cases through the new rules before the layout was built. The
last column names the runs of ``make directed-runs`` and the models of ``make model`` that cover each row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - W1
     - A load that waits for a resource now blocks younger loads from it. If the oldest waiter's own condition
       hung on a younger load, the lane would deadlock.
     - serious
     - None needed. A load is blocked only by older loads, so the blocking has no cycle, and the oldest waiter
       waits only for a fill to end, the path's read to end, a scrub to end or the hold-off to count down,
       none of which waits for a load. Stores wait only for loads older than themselves.
     - deadlock check of ``pipeline.m`` and ``pipeline_fill``; every bench and directed run
   * - W2
     - The oldest parked miss may find no eligible victim (every way of its set targeted by fills or being
       disabled), and younger misses to other sets then park although buffers stand free.
     - minor
     - Accepted: the fills that target the set end within their AXI latency, and the way-off walk within 258
       cycles. The oldest waiter replays whenever a buffer is free meanwhile, at most one replay in 4 cycles.
     - bench runs ``random`` and ``window``
   * - W3
     - The engine's owed starts served installs as one request, and installs went lowest buffer first, so
       buffer 2's install, and a store to its line, could wait for a whole stream of installs of buffers 0
       and 1 (about 1,500 cycles with a miss 13 cycles after each install starts).
     - serious
     - Installs start in the order in which their buffers asked (specification, section 4).
     - directed run ``install_order``
   * - W4
     - The AR channel sent every fill's AR before a waiting uncached read, so with ARREADY low at times and fast
       R data, fills that end and start again could keep the uncached read waiting.
     - serious
     - AR requests go in the order raised, fills first within one cycle.
     - directed run ``ar_order``
   * - W5
     - The changed order could lengthen a latency or rate that the documents give.
     - minor
     - Without contention every rule reduces to the fixed order before it. The bench figures of release 1.4
       are unchanged but the workload's length, which shortens from 18,451 to 18,272 cycles.
     - bench runs ``workload``, ``virus`` and ``lockstep``; directed run ``store_burst``
   * - W6
     - The planted equivalence fault of the rebuilt configurations lies in ECO 2's cone (the window flag of the
       store buffer's issue term), not in the logic that this release adds (review row R4 asks for the
       patched cone).
     - minor
     - Open: the paired proof decides the whole netlist, and the forward-progress runs fail on release 1.4's
       RTL (``directed-progress-fault``), but no planted netlist fault lies in the new cone.
     - ``equiv-grade-fault``
