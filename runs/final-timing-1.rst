final-timing-1: the flow's final timing against sign-off
========================================================

The grade asks the flow's final timing to agree with sign-off's within 1 ps. Release 1.0's
flow reported hold at FF 1.7 ps kinder than sign-off at its final report and aimed its hold
repair at a figure 5 ps kinder, so the difference was traced on release 1.0's final
database first (the layout of signoff-7), with sign-off's timing group run on the same
files.

Two causes were found:

* Hold repair met its 10 ps margin on the global-route estimate (+10.0 ps), and detailed
  routing and extraction then gave +6.6 ps. That is the estimate's error, not the report's.
* The stock final report gave +6.6 ps where sign-off gives +4.9 ps. It reads the constraints
  written at the route stage, whose port delays count from a reference register chosen
  there (``g_port[26]...limit[0]``), where sign-off chooses it again from the extracted
  wires (``g_queue[80]...limit[8]`` at FF); with sign-off's parasitics loaded this alone
  moves hold by 1.9 ps. The router's own extraction gives about 10% more capacitance, and
  the platform's settings give via resistances in kilohms where the rules give ohms, which
  cost 4.7 ps of setup at SS. The report never times scan shift.

``make final-timing`` (``flow/final_timing.tcl``, ``flow/final_timing.mk``) now writes a DEF
from the final database, extracts it with the platform's rules in OpenROAD, and times each
mode at each corner in a session of its own, with the constraints sourced after the
parasitics. The router's timer was tried for this and read up to 7 ps apart from sign-off
(it counts an output's required time from the reference register's early arrival), so it
only writes the DEF. ``final-timing-compare`` reads sign-off's report and fails on any
figure more than 1 ps away, on a missing figure and on an unread line;
``final-timing-compare-fail`` shows it failing on a sign-off figure moved by 1.5 ps and on
a report without its last line.

On release 1.0 (ps):

====== ====== ===== =================== ======== ========
mode   corner check flow, before        flow now sign-off
====== ====== ===== =================== ======== ========
func   slow   setup 179.364             185.352  185.352
func   slow   hold  23.438              23.471   23.471
func   fast   setup 353.267             356.474  356.474
func   fast   hold  6.602               4.949    4.949
shift  slow   setup 5444.2 (ECO stage)  5463.542 5463.542
shift  slow   hold  23.4 (ECO stage)    23.471   23.471
shift  fast   setup 5680.5 (ECO stage)  5693.138 5693.138
shift  fast   hold  6.6 (ECO stage)     5.013    5.013
====== ====== ===== =================== ======== ========

On the grade's layouts every figure agreed to 0.001 ps: layout-1ghz-2 against
signoff-1ghz-1 (setup +18.766 ps, hold +9.432 ps), and layout-1ghz-3 against the recorded
run signoff-1ghz-2:

.. code-block:: text

   mode   corner check     flow_ps signoff_ps  diff_ps
   func   slow   setup      15.762     15.762   -0.000
   func   slow   hold       23.385     23.385   +0.000
   func   fast   setup     147.214    147.214   +0.000
   func   fast   hold        8.675      8.675   +0.000
   shift  slow   setup    5533.343   5533.343   -0.000
   shift  slow   hold       23.385     23.385   +0.000
   shift  fast   setup    5724.105   5724.105   +0.000
   shift  fast   hold        8.675      8.675   +0.000
   8 agree within 1.0 ps, 0 do not

Not changed: the post-route ECO stage (``flow/eco.tcl``) still times as the stock report
does, so at FF its 2 ps hold margin reads figures about 1.7 ps kinder than sign-off's. It
found nothing to repair on the grade. The clock gate libraries are read from run-time
copies without the condition on the gate's falling arc, without which OpenROAD leaves the
gated registers untimed in scan shift; the copy matches the condition's exact text.
