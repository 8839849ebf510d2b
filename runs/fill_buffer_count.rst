===========================
Fill-buffer count at sizing
===========================

1 Cause
=======

The plan sizes ``NUM_FILL_BUFFERS`` (1 to 3) after the first synthesis, to the value that comes nearest 48,000
placed cells. The first synthesis of the full RTL used two buffers.

2 Runs
======

Both runs below are synthesis at the slow corner with the project's script (``make synth``), with registers kept
and the inferred clock gates limited to enables of 16 bits or more. The second run set the parameter to 3 in a
scratch copy of the package.

=====================  =========  =========  ===========  ================
Fill buffers           Cells      Lane       Area (um2)   Worst slack (ps)
=====================  =========  =========  ===========  ================
2                      38,707     15,850     12,971       -160
3                      42,296     17,599     13,595       -130
=====================  =========  =========  ===========  ================

The area includes the 6,495 um2 of macros. Slack is the synthesis estimate with ideal clocks and wires by fan-out.
Each buffer adds about 1,800 cells to a lane.

3 Decision
==========

Placement adds repair buffers, the scan-enable tree and port buffers to the synthesized count (run 4 of the run
table: 42,282 cells synthesized, 45,824 placed). Three buffers give about 46,000 placed cells, two about 42,000, so
three come nearest 48,000, and ``rtl/l1d_pkg.sv`` sets ``NUM_FILL_BUFFERS = 3``. ARID 0 to 2 then name the fill
buffers and ARID 3 the uncached read.
