eco-1: post-route ECO on the routed layout, hold repair under a raised uncertainty
===================================================================================

``make eco`` reads the routed database of the final stage, extracts its parasitics and
times both modes at both corners. Slew and capacitance failures are repaired by
``repair_design``, setup and hold failures by ``repair_timing``. Only the new and resized
cells are legalized, every other cell being locked. The wires of each net whose pins
changed are destroyed, and the incremental global route and a detailed route wire those
nets alone. Fillers are placed again, the whole layout is checked against the routing
rules, and the block is extracted and timed once more. The database, the sign-off DEF and
the GDS are then written. Where nothing fails, the stage reports the database unchanged and
writes no layout file. Its report (``reports/eco.txt``) names every failing check before
and after the repair.

The input was a rebuild of commit 742eef9 by ``make final`` on four threads, copied to
``build/eco-dev/cqm``. Every run below used four threads, while other flows shared the
machine.

Unchanged layout
----------------

Run on the database as built, with the committed constraints, the stage found no failing
check and stopped after 14 s:

.. code-block:: text

   fast        hold          5.5       0
   shift_fast  hold          9.3       0
   failing before: none
   nothing fails: the database is unchanged and no layout file is written
   eco: unchanged

The SHA-256 sums of ``final/cqm.def``, ``final/cqm.gds`` and ``6_final.odb`` were the same
before and after. The run added only its log, its report and the SPEF of its timing.

Raised hold uncertainty
-----------------------

``tests/cases/eco/hold_uncertainty.sdc`` raises the hold uncertainty of core_clk from 8 to
20 ps, and the stage reads it after the constraints of each mode. At the fast corner 137
endpoints then failed hold by up to 2.7 ps (136 in the functional mode and 137 in scan
shift, where the scan input of ``u_axi_slave.s_axi_rdata[13]`` also fails). Nearly all are
scan hops from QN to SI between neighbouring flops, and one is the write address of a
history macro:

.. code-block:: text

   hold  fast            -2.7  u_grant_ingress.elig_port_sampled[0]$_SDFF_PP0_/QN -> u_grant_ingress.elig_port_sampled[2]$_SDFF_PP0_/SI
   hold  fast            -2.5  u_grant_ingress.elig_queue_sampled[56]$_SDFF_PP0_/QN -> u_grant_ingress.elig_queue_sampled[45]$_SDFF_PP0_/SI
   hold  fast            -1.8  u_history.write_address_q[2]$_DFFE_PP_/QN -> u_history.bank[2].u_hist_ram.u_macro/waddr_in[2]

Hold repair aimed at 2 ps of slack added 385 buffers and resized 4 cells. No locked cell
moved, 778 nets were routed again, and the router ended with no violation:

.. code-block:: text

   repairs: 385 cells added, 4 resized, 0 removed, 0 moved back
   nets rerouted: 778, 8 wires destroyed
        384 added BUFx2_ASAP7_75t_L
          1 added BUFx4_ASAP7_75t_L
          4 resized BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L
   router: 0 violations
   layout check: 0 violations
   failing after: none
   eco: changed

Most of the 778 nets had lost their wires in the repair itself, so the stage destroyed only
8 more. The run took 59 s, of which the GDS merge took 19 s, and its DEF and GDS replaced
those in ``final/``. A second ``make eco`` with the same fragment took the ECO's database
as its input, timed it exactly as the first run's final timing had, and reported it
unchanged in 16 s.

============================================ ============== ==============
figure (20 ps hold uncertainty)              before          after
============================================ ============== ==============
hold, func FF (ps)                           -2.7            +2.1
hold, shift FF (ps)                          -2.7            +2.1
failing hold endpoints, func / shift         136 / 137       0 / 0
hold, func SS (ps)                           +11.2           +14.8
setup, func SS (ps)                          +115.8          +115.8
setup, shift SS (ns)                         +5.43           +5.43
cells added / resized                        n/a             385 / 4
router violations / layout check             0 / 0           0 / 0
fillers                                      73,322          73,559
============================================ ============== ==============

With the committed constraints, the ECO layout has +7.6 ps of hold at FF in the functional
mode and +14.1 ps in scan shift, against +5.5 and +9.3 ps before. Sign-off's slack,
electrical and routing groups passed on it (``--only``, 573 s):

.. code-block:: text

   PASS  routing      6 of 6 items passed, 526 s
   PASS  electrical   13 of 13 items passed, 569 s
   PASS  slack        36 of 36 items passed, 570 s
   figures: wire_length_um=3.1911e+05 period_ns=1.25 setup_slack_ns=0.12366 hold_slack_ns=0.010085

Hold margin. At the flow's own margin of 10 ps, the same 137 endpoints took 4,939 buffers,
one for nearly every endpoint under 10 ps. At 2 ps with the router's default hold repair
they took 1,031 buffers and 125 resized cells, because that repair also pads endpoints that
already meet the margin. The stage therefore aims at 2 ps (``ECO_HOLD_MARGIN`` and
``ECO_SETUP_MARGIN``), and ``tools/eco_route.tcl`` turns off that padding and the repair's
moves of placed cells.

Other failures
--------------

Two more fragments exercised the other repairs, each on the database as built:

* ``setup_uncertainty.sdc`` (160 ps of setup uncertainty on core_clk). Four paths from
  ``credit_ready`` failed setup by up to 4.2 ps. Two cells were changed to SLVT, and setup
  ended at +4.5 ps.
* ``south_load.sdc`` (120 fF on the south outputs). 16 output buffers failed slew and
  capacitance, and 14 outputs failed setup by up to 84.5 ps. ``repair_design`` upsized the
  16 buffers to BUFx5 SLVT, which cleared all of them (setup +116.0 ps).

Both routed with no violation. ``input_load.sdc`` puts 300 fF on the ``credit_ready``
input, whose slew is set by the port's driver alone. The stage repaired what it could (32
cells added, 358 resized), found 130 checks still failing, reported ``eco: failed``, wrote
no layout and made ``make eco`` fail. The sums of the layout files were unchanged.

Repeatability
-------------

Four runs of the hold ECO from the same database wrote byte-identical databases, DEFs,
netlists and reports. Their GDS files differed only in the date fields of the BGNLIB and
BGNSTR records (140 records).

Not checked
-----------

* The path that destroys the wires of nets named by a stopped detailed route and routes
  again was never taken, since no route stopped.
* Sign-off ran only the three groups above on the ECO layout. Its frozen check, which
  judges an ECO against the placement before it, was not run and has no entries for these
  runs.
* The hand-off views (``make views``) still read the flow's own ``6_final`` files, not the
  ECO's. Equivalence, the scan and reset simulations, IR drop and the DRC and LVS decks
  were not run on the ECO layout.
* The stage was run before it also read ``flow/macro_pin_columns.tcl``, the global-route
  strips along the macros' pin edges that the route stage now sets. The runs above had the
  layer adjustments alone in their incremental global route.
* The platform's extraction rules hold one model, so the slow and fast corners take the
  same parasitics. Max and min RC are not told apart.
