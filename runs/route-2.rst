route-2: a first detailed-routing call that closes
==================================================

signoff-5 and signoff-6 judged a layout whose first detailed-routing call had left 22
violations, closed only by the second call of the route stage. This record finds what
made those places hard and shows the fix on the clock tree of that layout and on the new
one. Every run used four threads and started from a clock-tree database, so only global
and detailed routing differ between rows with the same start.

Cause
-----

A rebuild of commit 742eef9 gave the signed-off layout again, and the route stage now
keeps the first call's report (``5_route_drc_call1.rpt``). Its 22 violations were 5 V4
cut spacings, 8 end-of-line keep-outs and 4 end-of-line spacings on M5 and M6, 4 metal
spacings and one M4 short. Every one lies within 0.1 um of the pin edge of a macro:

.. code-block:: text

   violation type: Cut Spacing
           srcs: net:net3036 net:net3111
           bbox = (41.2800, 17.0160) - (41.3040, 17.0400) on Layer V4
   violation type: Lef58EolKeepOut
           srcs: net:_07150_ net:_07152_
           bbox = (55.2960, 6.5710) - (55.2960, 6.6130) on Layer M5
   violation type: Short
           srcs: net:VSS net:net2894
           bbox = (128.8640, 14.4960) - (128.9000, 14.5200) on Layer M4

The pin edges are those of banks 2 (x = 41.28 um), 3 (55.32), 5 (128.82) and 6 (145.54).
Each macro has 210 M4 pins 0.144 um apart on one edge, and the M5 track nearest to each
pin edge lies 4 to 20 nm outside it, so every pin turns up through V4 onto the same few
M5 tracks. The nets at the knots were of two kinds:

* Read data of bank 3 (``_07123_``, ``_07150_``, ``_07152_``, ``_07138_``). Bank 3's pins
  faced west into its pair's channel, but the read-data mux sits at x = 102 to 104 um,
  47 um to the east. Each of these buses left westwards and ran back under the macro
  through the 2.16 um below the core or over it. The tightest area of global routing was
  there, at (55.9, 0.0) to (58.1, 2.3) um, 98% full, and bank 4 had the mirror image.
* Write data shared by the four macros of a group (``net3009``, ``net3036``), whose hold
  buffers sit in the channel beside the pins and whose wires run along the pin column to
  the next macro.

The router's own account of the knots is in ``tools/logs.rst`` under signoff-5.

Fix
---

Two changes went into the next layout (commit 269da46):

* Floorplan. The two macros beside the middle of the band (banks 3 and 4) now face it,
  where their read data are muxed, and keep the track offset of their neighbours' pin
  edges. The outer pairs still share one channel each.
* Routing setup. ``flow/macro_pin_columns.tcl`` gives the global router half the M5 room
  on a strip 1 um either side of each pin edge, so that wires along the column leave
  those tracks to pin access. M6 keeps its room, because every wire across the macro band
  crosses the pin columns on M6.

Runs
----

=================================== ========= ============ ============= ============ ==========
start and route setup               call 1    overflow     global wire   setup at GR  calls
                                    left      (tracks)     (um)          (ps)
=================================== ========= ============ ============= ============ ==========
signed-off tree, as routed before   22        10           407,323       +115.6       2
signed-off tree, strips on M5, M6   0         392          408,009       n/a          1
signed-off tree, strips on M5       0         8            407,484       n/a          1
new tree, no change to routing      0         7            409,860       +130.1       1
new tree, strips on M5, M6          0         384          410,985       n/a          1
new tree, M5 to M7 halved on macros 0         544          416,281       n/a          1
turned macros, no strips            0         3            406,460       +172.8       1
turned macros, strips on M5         0         7            406,882       +172.9       1
=================================== ========= ============ ============= ============ ==========

The signed-off tree is the clock-tree database of the rebuild of 742eef9. The new tree is
that of commit 09c3d7f, whose functional constraints hold ``scan_en`` at 0; its placement
differs, and its first call closed without any change to routing, so it alone tells
nothing about the knots. Overflow is what global routing left, in tracks over the
adjusted capacity, and setup at GR is the flow's worst slack after global routing. n/a
marks runs whose timing was not read.

On the signed-off tree the strips on M5 alone took the first call from 22 violations to
none, with the same overflow, which confirms the pin columns as the cause. Strips on M6
as well also closed the first call, but cut the room for wires crossing the macro band
and left 392 tracks of overflow, so M6 was left out. Halving M5 to M7 over the whole
macros did the same at 544 tracks. Turning banks 3 and 4 shortened the global wire by
3,400 um and raised setup at global routing by 43 ps against the same netlist.

The last row is the layout that signoff-7 judged. Its global routing left 7 tracks over
on 7 gcell edges (3 on M2, 4 on M6), each one track over, in the margin below bank 4's pin
edge. Detailed routing closed them in its first call. The route stage still calls the
router again while violations remain, up to four calls in all, and writes the number of
calls to ``5_route_calls.txt``.

Not checked: the turned macros were not tried on the signed-off tree, and no run tried
other strip widths or adjustments.
