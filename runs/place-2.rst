place-2: placement after the AXI and counter fixes
==================================================

The netlist of synth-2 (37,263 cells) was placed by the same flow in 62 s on four threads.

============================== =========== ===========
Figure                          place-1     place-2
============================== =========== ===========
worst setup slack (ps)          -146.2      +172.5
total negative slack (ps)       -436.0      0.0
worst core_clk path (ps)        +239.6      +172.5
cell area without macros (um2)  n/a         5,890
placed instances                40,286      39,829
============================== =========== ===========

The worst core_clk paths now start at the grant pins, with 500 ps outside the block, and
end at the eligibility flops under the north edge, or start at credit_ready (650 ps
outside) and end at the pool registers:

.. code-block:: text

   500.0  500.0 v input external delay
     2.1  502.1 v grant_data[51] (in)
   ...
     9.5  992.6 v u_counter_bank.g_queue[60].g_used.eligible$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
   -27.8 1182.2   library setup time

The placed design is within the bar of 5% of the period (-62 ps) with 172 ps to spare.
Equivalence checking proved the placed netlist equal to the RTL (scan_en held low,
scan_out taken off both sides). The checks after placement found no unconstrained
endpoint, no constraint that matched nothing, no illegal macro and no unconnected supply
pin, and the early sign-off run passed lock, placement (taps), sdc, constrained and
exceptions.

Not run: clock tree, routing, hold at the fast corner. The slack is with ideal clocks.

.. image:: place-2.png
   :width: 600
