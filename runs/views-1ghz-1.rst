views-1ghz-1: the views of release 1.2 against sign-off
=======================================================

The views of release 1.2 were built from layout-1ghz-3 (``make grade-views``) and committed
under ``views/1.2/``. ``make grade-views-check`` read them alone with the kit's Liberty
without a warning in each mode at each corner, and failed, as it must, on a scan listing
with one wrong flop and on each of two bad constraint files.

``make grade-views-timing`` (with ``GRADE_SIGNOFF`` at the folder of signoff-1ghz-2)
compared every arc of the Liberty views with sign-off's timing of its port, failing on a
difference of more than 1 ps either way:

.. code-block:: text

   views arcs: 1876 arcs compared, 212 optimistic, 2 faults
   views arcs: slow grant_data[52] input setup: view 156.8 ps, sign-off 155.7 ps, 1.1 ps pessimistic against a margin of 1.0 ps
   views arcs: fast s_axi_araddr[11] input setup: view -44.2 ps, sign-off -43.1 ps, 1.1 ps optimistic against a margin of 1.0 ps

So 1,874 arcs agree within 1 ps and two miss by 0.1 ps; the miss stands. For
``s_axi_araddr[11]`` at FF the session that reads the netlist, parasitics and constraint
views already gives -44.1 ps, 1.0 ps from sign-off. Sign-off counts the port budgets from
the register nearest the mean clock arrival at each corner (``s_axi_rresp[1]`` for cfg_clk
and ``fifo_data[5][51]`` for core_clk at FF, ``g_port[25]...limit[0]`` for core_clk at SS),
where the views' constraints name one register for both corners (``s_axi_rdata[21]`` and
``g_queue[23]...limit[6]``). Liberty views written from constraints that name sign-off's
registers at each corner were byte for byte the same as the committed ones, so the
registers do not move the Liberty arcs. For ``grant_data[52]`` at SS the constraint views
agree with sign-off within 0.1 ps and the Liberty arc is 1.1 ps higher. The cause of either
was not found.

``make grade-views-timing-fail`` wrote the views again with release 1.0's writer, which
times the inputs of a gate that carry one signal as switching together, and the same
comparison failed on them:

.. code-block:: text

   views arcs: 1876 arcs compared, 183 optimistic, 58 faults
   views arcs: slow grant_data[62] input hold: view 145.5 ps, sign-off 130.5 ps, 15.0 ps pessimistic against a margin of 1.0 ps
   views arcs: slow cpl_port[0] input hold: view 143.6 ps, sign-off 132.4 ps, 11.2 ps pessimistic against a margin of 1.0 ps

All 58 faults there are pessimistic: 33 input hold, 19 input setup and 6 clock-to-output
arcs. The committed views carry neither that nor the pin-to-buffer wires that made the 1.1
views optimistic on input hold by up to 4.7 ps.

Measured again to full precision
--------------------------------

Both 1.1 ps arcs came from the measurement. ``flow/views_ports.tcl`` read each path's
times from the timer's JSON report, which prints four digits: at the AXI4-Lite inputs,
whose arrivals lie 1.4 ns past the edge on cfg_clk, that is a picosecond. For
``s_axi_araddr[11]`` at FF, sign-off's session and the views' session report the same path
to ``u_axi_slave.rd_addr[11]`` with the same data delay (82.03 ps), the same setup time
(8.08 ps) and the same clock latency (134.24 ps); only the input delay differs, by 0.73 ps,
because sign-off counts it from its own reference register at each corner, and the rounded
arrivals (1.405 against 1.406 ns) made the data delay 83 ps in one session and 82 ps in
the other. The script now takes both ends of each data path from the same search's path
points, to full precision, and fails if a point's path does not end where the report's
does.

With that, on the same layout, views and sign-off run (``make grade-views-timing`` with
``GRADE_SIGNOFF`` at the folder of signoff-1ghz-2):

.. code-block:: text

   views arcs: 1876 arcs compared, 125 optimistic, 0 faults

Every arc agrees within 1 ps; the largest difference is 0.8 ps, pessimistic, on
``grant_data[52]`` setup at SS (view 156.8 ps, sign-off 156.0 ps). The session that reads
the netlist, parasitics and constraint views now gives sign-off's figure on both ports.
``make grade-views-timing-fail`` still fails on the views written the old way:

.. code-block:: text

   views arcs: 1876 arcs compared, 111 optimistic, 59 faults
   views arcs: slow cpl_port[0] input hold: view 143.6 ps, sign-off 132.4 ps, 11.2 ps pessimistic against a margin of 1.0 ps

All 59 are pessimistic (33 input hold, 20 input setup, 6 clock-to-output), the largest
15.0 ps on ``grant_data[62]`` hold at SS. The committed tables in the integration notes
(``doc/views_timing_1_2.rst``) are those of this run.

