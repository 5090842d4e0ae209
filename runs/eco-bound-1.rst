eco-bound-1: the post-route ECO of release 1.5
==============================================

``make bound-eco`` ran release 1.3's post-route ECO stage (``flow/eco_spares.mk``) on
layout-bound-1, four threads in the repair and one a scene in final timing. Nothing was
under the 2 ps setup and hold margins, but two port groups were under their 40 ps margin
at SS:

.. code-block:: text

   port groups before, func_slow setup against 40 ps
     north_in       27.620  short
     south_in       18.732  short

The first run aimed the swaps at the margin itself, since the repair session had read
neither group kinder than final timing. It swapped 128 cells and left the south inputs
0.22 ps short, at 39.78 ps. Their new worst path, ``credit_ready`` to
``u_credit_pools.credit_count[0]``, still held an AO22x1 and an AO221x1 in LVT, so swaps in
place could still give the margin; the session had read that path 0.45 ps kinder than
final timing. The stage now takes ``ECO_PORT_AIM``, a further aim for the paths that the
swaps make worst, 0 for releases 1.3 and 1.4 and 1 ps for release 1.5
(``flow/bound.mk``). The second run started again from the routed database:

.. code-block:: text

   port repair: groups under the margin north_in south_in, threshold-voltage swaps aiming
                1.000 ps beyond the margin
   repairs: 0 cells added, 0 resized, 134 swapped in place (the same size, pins and
            obstructions), 0 removed, 0 moved back
   nets rerouted: 0, 0 wires destroyed
   router: 0 violations
   port groups after, func_slow setup against 40 ps
     north_in       27.620     41.706  met
     south_in       18.732     40.678  met
   eco: changed

=================== ========== ==========
figure (ps)         before     after
=================== ========== ==========
func slow setup     18.732     37.153
func slow hold      21.151     21.151
func fast setup     147.816    155.890
func fast hold      7.673      7.673
shift slow setup    5527.459   5541.890
shift fast hold     7.673      7.673
=================== ========== ==========

Every port group keeps 40 ps or more at SS, the south outputs 70.7 ps and the AXI4-Lite and
west groups over 200 ps. The worst hold at FF, 7.67 ps, is the same before and after. The 896
spare cells are unchanged.
