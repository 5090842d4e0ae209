eco-spares-1: the post-route ECO of release 1.3, timed as final timing times
============================================================================

The post-route ECO stage of releases 1.0 to 1.2 (``flow/eco.tcl``) extracts with the
router's own extraction and via resistances in kilohms, reads the constraints before the
parasitics and times both modes at both corners in one session. On release 1.0 it read hold
at FF 1.7 ps kinder than sign-off (final-timing-1), so its 2 ps margin was worth 0.3 ps at
sign-off. Releases 1.0 to 1.2 keep that stage, so that they rebuild as released.

Release 1.3 has its own stage, ``make spares-eco`` (``flow/eco_spares.mk``,
``flow/eco_scene.tcl``, ``flow/eco_signoff.tcl``). The input is timed as ``make
final-timing`` times it: a DEF is extracted in OpenROAD with via resistances in ohms, and
each mode at each corner is timed in a session of its own with the SPEF read before and
after the constraints. Nothing under the 2 ps margins leaves the database unchanged. A
repair loads both corners in one session, reads final timing's SPEF around the
constraints, raises a margin wherever it reads a check kinder than final timing, sources
the route stage's settings of release 1.3 and refuses to resize or remove a spare cell. The
repaired database is timed again by final timing, and only a verdict with no negative
slack, limit violation or routing violation makes it the final one.

Test runs, four threads, on copies of the grade's routed database (signoff-1ghz-2) and of
a working layout of release 1.3 (65 groups, not signed off):

========================= ========== ========== ========== ========== ========== ==========
figure (ps)               grade,     grade,     final      1.3 copy,  1.3 copy,  final
                          before     after      timing on  before     after      timing on
                                     (hold 10)  the output            (hold 10)  the output
========================= ========== ========== ========== ========== ========== ==========
func slow setup           15.762     15.762     15.762     24.926     24.927     24.927
func fast setup           147.214    147.214    147.214    153.377    153.377    153.377
func slow hold            23.385     23.385     23.385     22.769     25.017     25.017
func fast hold            8.675      10.094     10.094     8.696      10.066     10.066
shift slow setup          5533.343   5533.621   5533.621   5530.456   5530.456   5530.456
shift fast hold           8.675      10.094     10.094     8.696      10.066     10.066
hold ends under 10 ps     30         0                     14         0
buffers added                        32                               18
router / layout check                0 / 0                            0 / 0
========================= ========== ========== ========== ========== ========== ==========

With the default margins the stage read the grade's database to the last digit of
signoff-1ghz-2 (every figure 0.000 ps apart) and left it unchanged. The old stage read
16.4 ps of setup and 8.6 ps of hold on the same database. With a hold margin of 10 ps each
repair's after-figures equal those of a separate final timing run on its output. The
ends that missed 10 ps were scan hops from QN to SI, two of them at spare flops on the 1.3
copy, and no spare cell changed. The repair session read hold at FF within 0.02 ps of
final timing and setup 0.7 to 5 ps lower, which can only add setup repair.

The grade's database failed the placement check of the route stage's 4-site trunk padding
(1,060 faults), since it was placed without it, so its repair ran with the padding off.
``make spares-eco-fail`` shows the verdict failing on a failing hold end, a missing scene
and an unread line. Not exercised: slew, capacitance and setup repair, the refusal of a
changed spare cell, and ``ECO_SDC`` fragments in a full repair.

eco-spares-1: on the layout of release 1.3 (layout-spares-6), as first committed, the stage
found nothing under its margins and left the layout unchanged: setup +19.268 ps at SS, hold
+8.315 ps at FF in both modes, the figures of sign-off run signoff-spares-1 on that layout.

eco-spares-2: the port paths' margin on the routed layout
---------------------------------------------------------

signoff-spares-1 showed that the 40 ps that the repair after the tree had given every port
group, with parasitics estimated from placement, did not hold once routed. The south inputs
met by +19.3 ps and the north inputs by +31.3 ps at sign-off, and the worst ``credit_ready``
path still held six LVT cells. The post-route stage now keeps the margin as well
(``ECO_PORT_MARGIN = 40`` in ``flow/eco_spares.mk``). Final timing's functional sessions
report the worst setup slack of each port group (``flow/port_groups.tcl``, shared with the
repair after the tree). Groups under the margin are repaired in the repair session by
threshold-voltage swaps alone, against the functional constraints with every maximum port
delay raised by 40 ps and aiming further by what the session reads kinder than final
timing. A cell swapped to a master of the same size and the same pin and obstruction shapes
on the routing and cut layers keeps its wires and its place.

On layout-spares-6 (``make spares-eco``, four threads, 7.3 minutes), in ps:

.. code-block:: text

   port groups after, func_slow setup against 40 ps
     north_in       31.260     40.738  met
     north_out      60.962     70.238  met
     south_in       19.268     40.903  met
     south_out      66.138     75.093  met
     axi_in        406.737    406.737  met
     axi_out       441.088    441.088  met
     west_in       211.502    211.502  met

   repairs: 0 cells added, 0 resized, 92 swapped in place (the same size, pins and obstructions), 0 removed, 0 moved back
   spare cells: 912, 0 resized or removed
   nets rerouted: 0, 0 wires destroyed
   router: 0 violations
   layout check: 0 violations

========================= ========== ==========
final timing (ps)         before     after
========================= ========== ==========
func slow setup           19.268     40.738
func fast setup           151.222    158.785
func slow hold            28.133     28.133
func fast hold            8.315      8.315
shift slow setup          5531.182   5540.394
shift fast hold           8.315      8.315
========================= ========== ==========

The 92 cells went from LVT to SLVT, 31 masters from AND2x2 to OA331x1, and no spare cell
changed. No wire was removed, but the router's call after the repair rewrote the pin access
of 132 nets, 119 of them on a swapped cell and none a clock net (a comparison of each net's
routing in the DEFs that final timing read before and after). The run was made first on a
copy of the layout and then on the layout itself; both gave the same report and the same
DEF byte for byte. ``make spares-eco-fail`` now also shows the verdict failing on figures
after the repair without a port group's line.
