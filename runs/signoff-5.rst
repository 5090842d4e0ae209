signoff-5: layout of the shared counter module, SIGNOFF PASS
=============================================================

Commit 52ae419 moved the queue and port counters into ``cqm_limit_counter``. Synthesis
gave the same netlist size and timing as synth-3 (39,280 cells, 7,629 um2, -3.4 ps at
SS), but every counter instance has a new name, so placement and routing took other
paths through the same floorplan.

The first layout (flow3) stopped in the final report. Detailed routing had ended its call
with 22 violations left after five rounds, and extraction then found one net touching the
metal of another and kept no parasitics. The router's messages are in ``tools/logs.rst``.

The 22 violations were cut spacing on V4 and end-of-line keep-outs on M5, over the macro
of bank 3, where routes cross the macros above their M4 pins. The router continues from
its wires in a further call, so the route stage now calls it again while its report lists
violations, up to three more times, and stops the flow if any are left (commit 4ad014b).
The next run (flow4, ``make final`` from the floorplan, 4 min 23 s on four threads) closed
the route in the second call and reached the GDS. One whole sign-off run with
``--record`` judged it and wrote ``runs/signoff.csv`` again:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 40 of the die's 198 windows; --seed draws others
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS cqm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

================================ ============== ==============
figure                           signoff-4      signoff-5
================================ ============== ==============
setup, func SS (ps)              +158.6         +122.6
hold, func FF (ps)               +9.0           +8.5
hold, shift FF (ps)              +9.0           +8.8
setup, shift SS (ns)             +5.43          +5.44
clock skew (ps)                  34.1           35.5
port register skew (ps)          18.5           19.5
clock-pin slew, TT (ps)          27.0           22.5
static IR drop, VDD / VSS        0.87 / 0.89%   0.87 / 0.88%
power, workload at TT (mW)       65.2           65.2
placed cells                     43,827         43,455
cell area (um2)                  6,307          6,279
hold buffers at the clock tree   802            623
line / branch coverage (%)       99.6 / 99.6    99.6 / 99.6
mutants caught, all / control    30/30, 20/20   30/30, 20/20
================================ ============== ==============

The worst setup path is now the port budget of ``credit_ready`` into the credit offer
register (``credit_count[6]``), and the worst hold path in both modes runs from
``grant_data[21]`` into the grant register. The flow's own final timing gave +115.8 ps
setup. Global routing left 8 gcell edges one track over their adjusted capacity, all
with free tracks.

The project's own scripts on the same layout: acceptance report (0 shapes in the
reserved stripes, 0 trunk shapes off M5 and M6, 20,218 padded instances), clock skew
37.8 ps slow and 24.7 ps fast, SLVT share 0.07%, utilization at the floorplan 52.34%,
and the scan shift simulation of all eight chains and the reset simulation all passed.

One command. ``make signoff`` in a clean checkout of commit e12713e, with the locked
limits beside it, rebuilt the layout from the RTL on four threads and ran the whole
sign-off and then the project's own scripts, in 21 min 34 s. It gave SIGNOFF PASS with
29 checks passed, lock and record among them (16 of 16 figures within 2% of
``runs/signoff.csv``), and every own script passed as above. Its DEF and synthesized
netlist were byte for byte those judged here, and its GDS differed only in the date
fields of the BGNLIB and BGNSTR records (140 records, compared record by record).

DRC windows. The deck judges 40 of the die's 198 windows in each run. Two more runs of the
drc group alone on this layout, with ``--seed 2`` and ``--seed 3``, drew other windows and
passed too. Windows that none of the three draws reached were not checked.
