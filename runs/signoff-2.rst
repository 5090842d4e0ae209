signoff-2: whole sign-off run after the synchronizer and grid fixes
===================================================================

The RTL fix for the reset synchronizer (one register stage after it, so its first stage
feeds only the second) and the new grid over the macros were taken through the flow to
GDS, and the whole sign-off run judged the result. Every check passed. The run still
ended in FAIL because three rows of the pending list named misses that no longer existed,
and the sign-off command requires such rows to be removed:

.. code-block:: text

   FAIL  crossings    4 of 5 items passed
           fail pending/reset/core_rst_n: nothing fails under the pending row cqm:crossings:reset/core_rst_n: remove the row
   FAIL  ir           2 of 4 items passed
           fail pending/drop/VDD: nothing fails under the pending row cqm:ir:drop/VDD: remove the row
           fail pending/drop/VSS: nothing fails under the pending row cqm:ir:drop/VSS: remove the row
   SIGNOFF FAIL cqm (not signed off): 26 passed; failed: crossings, ir; open: record

The grid. In signoff-1 all of the south-east macro's current reached its M4 rails through
one 0.12 um M5 strap, and the nearest M9 pin and M7 strap were 3.6 um away, so the current
ran east on M8 and back west on M6. A re-solve of the grid with the same cell powers split
the causes: dense M5 straps over the macros alone gave 1.99% and 1.94%, stacked M6 to M9
straps alone 2.36% and 2.23%, and both together 0.88% and 0.87%. Both went in.

The trunk stub. The four M4 jogs of the acceptance report were on nets from a clock gate
to a buffer placed within a reserved M6 stripe, where the net had no M6 for its
horizontal run. Such buffers are now moved to the nearest row outside the stripes.

=================================== ============ ============
Figure                               signoff-1    signoff-2
=================================== ============ ============
setup slack, func SS (ns)            +0.153       +0.150
hold slack, func FF (ns)             +0.004       +0.009
hold slack, shift FF (ns)            -0.001       +0.002
clock skew (ns)                      0.032        0.031
clock slew at TT (ps)                22.8         22.7
static IR drop, worst rail (%)       3.00         0.88
power (mW)                           64.9         65.0
synthesized cells                    37,417       37,402
placed cells                         42,034       41,874
router and DRC violations            0 / 0        0 / 0
line / branch coverage (%)           99.6 / 99.6  99.6 / 99.6
mutants caught (all / control, %)    86.7 / 100   100 / 100
=================================== ============ ============

The project's own scripts on the same layout: the acceptance report passed (no shape in
the reserved tracks, every clock trunk on M5 and M6 apart from pin access within 0.5 um,
padding on all 18,791 listed instances; ``acceptance-signoff-2.rst``), core_clk skew was
32.2 ps slow and 19.0 ps fast from the flow's SPEF, the SLVT share 0.07%, and the scan
shift simulation passed on all eight chains of the final netlist (852 and 853 flops).

Not run: nothing of the sign-off command was left out. Its DRC deck ran on 38 of the die's
187 windows, as it does for a die of this size. Hold in scan shift at the fast corner has
1.9 ps of margin, on s_axi_wstrb[0].

.. image:: signoff-2.png
   :width: 480
