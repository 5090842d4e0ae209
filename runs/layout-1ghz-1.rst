layout-1ghz-1 and -2: the grade's first layouts
===============================================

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
