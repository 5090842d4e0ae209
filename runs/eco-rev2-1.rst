eco-rev2-1: the configuration lock as a functional ECO on the routed database of release 1.0
============================================================================================

Revision 2 was made by ``make rev2`` from the routed database of release 1.0, rebuilt
from the release's scripts (its DEF equal, byte for byte, to the one that release-1
signed off). The RTL change and the testbench change are the patches in ``eco/``. All
runs below used four threads on a machine shared with other runs. The figures are those
of commit bec56f9.

.. image:: eco-rev2-1.png
   :width: 640

The box that holds the change, drawn by ``make rev2-picture``: the rerouted nets in
yellow over the routed layout, the history macros of the south band at the foot.

How the change was found
------------------------

``make rev2-synth`` synthesizes the patched copy with the settings of release 1.0. That
netlist is the reference, and it differs from the routed one throughout, since synthesis
restructures the whole block (39,077 cells against 39,022). ``scripts/eco_patch.py``
therefore finds the change by matching, not by a difference of the two files:

1. Registers pair by name. Both netlists are simulated on 32,768 patterns with every
   register, port and macro output free. The write and read address registers, the slave's
   state and ``phase_q`` take listed values (the mapped ranges, or one bit away) in part of
   the patterns, so that each register's decode is exercised. 203 endpoints differ, and one
   register (``u_csr.lock``) is new.
2. Where the new register holds 0 the change is idle. A changed net of the new netlist that
   equals an old net on those patterns is a candidate place to splice the change in, and is
   taken if substituting it mends endpoints and breaks none. The first one tried, the core
   write strobe (``_08556_``, driven by a NOR2x2 and read by eight gates), mended 199
   endpoints: every write-enable of the counter bank's limit gates, the pool sizes, the
   injection registers, ERR_STATUS clearing and ``write_ack``.
3. The four endpoints left (``s_axi_bresp[1]``, ``s_axi_rresp[1]``, ``near_data[0]`` and
   ``near_data[1]``, the mapped decode, the read mux entry and the ID bits) get copies of
   their cones from the new netlist. A copy stops at a net of the old netlist of equal value.
4. Every such net is taken only once a satisfiability solver (z3) proves it equal to the new
   net, each cut at registers, ports and macro outputs. 180 were proved and 8 disproved.
   Then every endpoint behind the change, 6,390 of them, is proved equal to the reference
   netlist's in the patched netlist, and the patched netlist is simulated once more on fresh
   patterns.

.. code-block:: text

   registers only in the new netlist: u_csr.lock$_SDFFE_PP0P_
   endpoints that differ: 203
   splice: _08556_ takes the function of _08394_, 199 endpoints mended
   splices: 1 after 4 trial runs; endpoints left for cone copies: 4
   leaf matches proved: 180, disproved: 8
   endpoints behind the change proved equal: 6390, differing: 0
   check on fresh patterns: 0 endpoints differ
   cells added: 59 (1 registers)

The proofs were added after a first version that took nets of equal simulated value
without them. Its layout failed sign-off's equivalence check on ``u_csr.near_data[1]``: two
nets of the read decode agreed on every pattern drawn and differed at pool addresses 0x104
and 0x118 with some register values. The 8 disproved matches are of that kind.

Cells added
-----------

59 cells: the LOCK flop (an SDFHx1, the scan twin of the synthesized DFFHQNx1), 9
inverters and 49 gates (8 AO32, 8 OA332, 5 AO332, 5 AND3, 5 OA21, 4 AND2, 3 NAND2, 2 OR3,
2 AND4 and one each of OR5, AO221, AO331, AO21, OAI22, AND5 and OA222). The plan estimated
30 to 60. They stand between x = 10.3 and 97.1 um and y = 22.7 and 72.4 um, with their
centroid at (70.4, 52.9) um, among the register access cells in the middle of the die. One
gate of the write-response decode stands at the west edge beside ``s_axi_bresp``, and the
copies of the ``near_data[1]`` cone beside the read registers in the south of the middle.

The new driver of the spliced strobe takes over its eight loads, so it was given the old
driver's drive (INVx2 for the synthesized INVx1, as the NOR2x2 it replaces). In the first
layout without that rule the post-route ECO stage found 44 setup failures of up to
-51.3 ps at the slow corner, resized that inverter, and its router then rerouted a clock
trunk (``clknet_2_1_0_core_clk``) and a neighbouring net as well. With the rule the stage
finds nothing to repair.

Placement
---------

Every start cell was locked and the fill taken out. Each new cell was put at the mean place
of the old cells on its nets and legalized with one site of padding each side for the cells
of five or more signal pins and the flop. No start cell moved. The fill was put back where
no new cell stands: 73,383 fill and decap cells in their places, 75 dropped under new cells
and 140 new ones in the gaps.

LOCK stands at (67.0, 66.2) um. It joined chain 3, one of the five chains of 857 flops,
after ``u_counter_bank.g_queue[97].g_used.u_counter.limit[8]``, 1.6 um away, whose QN fed
the next flop directly. Chain 3 now holds 858 flops, like chains 5 to 7, and its output
changes from inverted to true. Its clock is ``clknet_leaf_141_core_clk``, the leaf of the
nearest register of the register decode (``u_csr.far_data[7]``, 10.6 um away), and its
scan enable that of the flop before it.

Routing
-------

176 nets changed their pins and lost their wires. The other 47,257 routed nets, the clock
trunks among them, were held as special wiring, so that the router could neither move them
nor take their tracks, and were put back unchanged afterwards:

.. code-block:: text

   nets whose pins changed: 176
   held as special wiring: 47257 nets
   router: 14 violations after the first call
   router: 14 violations left, 151 held nets given back, call 2
   router: 0 violations
   nets rerouted: 179, of which 3 had no pin changed
     further net rerouted: _06613_, wired within a micron of a fault of a new pin, given back at call 2
     further net rerouted: _09077_, wired within a micron of a fault of a new pin, given back at call 2
     further net rerouted: _11293_, wired within a micron of a fault of a new pin, given back at call 2
   layout check: 0 violations

The 14 violations of the first call were end-of-line spacing faults on M2 at the pins of new
cells, between two changed nets, where the held wires above left no way in. The nets held
within a micron of each fault were given back to the router (clock nets stay held), and
the second call closed the route. Three of the 151 nets that it was given changed their
wiring, and are the three further nets that the revision's goal allows. The stage compares
the wiring of every net with the start and fails on a changed net that it cannot explain.

Timing
------

The post-route ECO stage of release 1.0 (``make eco`` with ``LAYOUT_WORK=build/rev2``)
extracted the layout and timed both modes at both corners. It found nothing to repair and
wrote nothing:

.. code-block:: text

   slow        setup        23.3       0
   fast        hold          6.2       0
   shift_fast  hold          6.2       0
   eco: unchanged

The new logic lengthens the write-enable paths from the write address to the 192 limit
clock gates: two gates and a longer strobe ahead of them. Sign-off's slack is in
signoff-rev2-1.

Not checked here
----------------

This stage checks the whole die with the router's own rule check only. Timing of the
revision is judged in signoff-rev2-1, and the DRC deck's draws over the windows that hold
the change are in release-1.1.
