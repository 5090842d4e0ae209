layout-1ghz-1 to -3: the grade's layouts
=========================================

Both runs took the netlist of synth-1ghz-1 through release 1.0's stages (``make grade-final``,
four threads) in release 1.0's outline, pins, macro places, stripes and hooks, with the
grade's constraints. The second run added the one setting of the grade that differs from
release 1.0 in placement: each port's buffer is moved beside its pin before repair
(``flow/port_buffers.tcl``, sourced by ``flow/grade_resize_hook.tcl``).

The first placement (place-1ghz-1) had +9.2 ps of setup slack at the slow corner with ideal
clocks, and its worst paths were the two that the plan expected from the pins:

.. code-block:: text

   worst slack max 9.2
   grant_data[52] -> u_counter_bank.g_queue[38].g_used.u_counter.eligible     9.2
   credit_ready   -> u_credit_pools.credit_count[6]                          10.1
   grant_data[51] -> u_counter_bank.g_queue[127].g_used.u_counter.eligible   11.1

The write strobe into the 192 limit clock gates and the macro read into the release FIFO
were not among the ten worst of any clock group. No exception and no RTL change was needed,
so the grade's RTL is revision 2's as it stands.

The first layout (route-1ghz-1) reached GDS with +23.9 ps of setup slack in the flow's final
report, no hold miss and no routing violation. Its port buffers lay where global placement
had left them, up to 108 um from their pins (``release_data[47]``, to the cell's centre), the cause of the hold
optimism of the 1.1 views, so the run was not signed off. The second run moved them:

================================ ==================== ====================
figure                           layout-1ghz-1        layout-1ghz-2
================================ ==================== ====================
setup at placement, ideal (ps)   +9.2                 +9.6
setup after the tree (ps)        +19.1                +19.7
setup, final report (ps)         +23.9                +15.3
hold buffers after the tree      771                  922
first global route overflow      n/a                  7
detailed-routing calls           n/a                  2 (24, then 0 left)
farthest port cell (um)          108, placed          4.0, placed
================================ ==================== ====================

Placement slack moved by 0.4 ps. The 8.6 ps lost at the end is the longer wire inside each
output buffer, which now sits at the pin instead of beside its driver. The whole sign-off
run of layout-1ghz-2 is signoff-1ghz-1.

The project's own checks on layout-1ghz-2 then found two faults that sign-off does not judge:

* The port check failed on 88 ports, up to 31.6 um from their pins (``grant_data[53]``). The
  cells had been beside their pins after placement (4.0 um at most) and were moved by the
  timing repair after the clock tree, which moves cells to shorten late wires, and sized up
  on the way (BUFx2 to BUFx6f on the grant inputs). Each port's cell is now locked once
  legalized (``flow/port_lock.tcl``, after detailed placement), so that repair may size the
  cells behind it but not move it.
* The acceptance report failed one clock trunk shape: an M2 strap of 0.61 um from the output
  of ``clkbuf_7_79__f_core_clk`` to the input of the leaf buffer in the next sites, 0.594 um
  from the nearest single pin. Every point of it lies within 0.3 um of one of the two pins,
  which the report's rule (every point within 0.5 um of a pin of the net) allows, but the
  script measured each shape against one pin only. The script now takes the nearest pin
  point by point where no single pin covers a shape; a test shows a strap of 1.8 um between
  pins still failing. On layout-1ghz-3, the layout of release 1.2, the only shape that the
  old reading fails is a strap of the same kind and length, on ``clknet_7_80__f_core_clk``
  from ``clkbuf_7_80__f_core_clk`` to ``clkbuf_leaf_143_core_clk`` in the next sites.

layout-1ghz-3 ran from the floorplan with both changes and the grade's own scan listings:

================================ ==================== ====================
figure                           layout-1ghz-2        layout-1ghz-3
================================ ==================== ====================
setup at placement, ideal (ps)   +9.6                 +9.6
setup after the tree (ps)        +19.7                +24.4
hold buffers after the tree      922                  1,037
global route overflow, last      7                    28
detailed-routing calls           2 (24, then 0 left)  1 (0 left, 20 passes,
                                                      13.7 minutes)
setup, final report (ps)         +15.3                +16.4
farthest port cell (um)          4.0, placed; 31.6,   4.9, routed
                                 routed
================================ ==================== ====================

Global routing left 28 tracks of overflow where run 2 left 7. Read later from the route's
congestion reports (``congestion.rpt`` of the grade's layout stage), the 28 are three
horizontal runs of gcell edges, each one track over an adjusted capacity of six: 15 edges
at y = 9.7 um from x = 54.7 to 63.3 um, 4 at y = 12.0 um from x = 106.0 to 108.3 um and 9
at y = 20.0 um from x = 128.3 to 133.4 um. Each run lies over a macro (at x = 55.4, 106.4
and 128.8 um, from y = 2.2 to 35.8 um), where the macro's obstructions block M2 and M4 and M6
is the only horizontal layer left, six tracks a gcell edge after the adjustment; the router reports that all
28 edges still have free tracks, and after timing repair 5 remained. So the overflow is
against the adjusted capacity over the macros, not a shortage of tracks.
Detailed routing closed them in its first call, in 20 passes. The whole layout
took 19.8 minutes on four threads, against 8.5 for run 2.
