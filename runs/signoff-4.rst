signoff-4: layout of the second review's changes, SIGNOFF PASS
===============================================================

The netlist of synth-3 on its new outline was taken from floorplan to GDS by ``make final``
on four threads in 7 min 54 s, with no change to the flow's scripts or settings. The
layout was copied aside and judged by one whole sign-off run with ``--record``, which
wrote ``runs/signoff.csv`` again. Every check passed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 40 of the die's 198 windows; --seed draws others
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flow figures on the way (the flow's own timing, setup at SS):

================================ ============
placement, worst setup (ps)       +159.6
global route, worst setup (ps)    +157.7
final, worst setup (ps)           +162.3
final, worst hold at FF (ps)      +9.1
hold buffers at the clock tree    802
router violations                 0
================================ ============

Global routing ended with 5 gcell edges over their adjusted capacity by one track each,
all with free tracks, and detailed routing finished with no violation.

Sign-off figures against signoff-2, the last layout of the old netlist:

================================ ============== ==============
figure                           signoff-2      signoff-4
================================ ============== ==============
setup, func SS (ps)              +150.5         +158.6
hold, func FF (ps)               +9.1           +9.0
hold, shift FF (ps)              +1.9           +9.0
clock skew (ps)                  31.4           34.1
port register skew (ps)          16.6           18.5
clock-pin slew, TT (ps)          22.7           27.0
static IR drop, VDD / VSS        0.88 / 0.88%   0.87 / 0.89%
power, workload at TT (mW)       65.0           65.2
cell area (um2)                  6,005          6,307
placed cells                     41,874         43,827
mutants caught, all / control    30/30, 20/20   30/30, 20/20
================================ ============== ==============

The worst hold path in both modes is now a scan hop between two release FIFO flops
(``fifo_data[7][28]`` to ``fifo_data[6][8]``), and the thin shift-mode hold on
``s_axi_wstrb[0]`` of signoff-2 is gone. One mutant of the run was proved equivalent by
the command and is not counted. The same survivor, ``limit[3]`` of port 11 stuck at 1 in
the compare ``limit > 16``, was left by the function-only run before the layout: it
changes the compare only at a limit of 16, where both arms of the select give 16.

The project's own scripts on the same layout: acceptance report (0 shapes in the
reserved stripes, 0 trunk shapes off M5 and M6, 20,209 padded instances), clock skew
36.7 ps slow and 21.7 ps fast, SLVT share 0.06%, utilization at the floorplan 52.34%,
the scan shift simulation of all eight chains (857 and 858 flops) and the reset
simulation on the synthesized and placed netlists all passed.
