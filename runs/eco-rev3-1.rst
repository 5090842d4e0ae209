eco-rev3-1: the post-route ECO of release 1.4
=============================================

``make rev3-eco`` ran release 1.3's post-route ECO stage (``flow/eco_spares.mk``) on
layout-rev3-1, four threads in the repair and one a scene in final timing. Nothing was under
the 2 ps setup and hold margins, but two port groups were under their 40 ps margin at SS, so
the stage swapped cells on their paths to SLVT in place:

.. code-block:: text

   port groups before, func_slow setup against 40 ps
     north_in       31.665  short
     south_in       19.531  short
   repairs: 0 cells added, 0 resized, 75 swapped in place (the same size, pins and
            obstructions), 0 removed, 0 moved back
   spare cells: 912, 0 resized or removed
   nets rerouted: 0, 0 wires destroyed
   router: 0 violations
   port groups after, func_slow setup against 40 ps
     north_in       31.665     40.970  met
     south_in       19.531     37.044  short
   eco: changed

=================== ========== ==========
figure (ps)         before     after
=================== ========== ==========
func slow setup     19.531     34.369
func slow hold      26.298     26.298
func fast setup     147.530    151.776
func fast hold      8.408      8.408
shift slow setup    5531.728   5541.386
shift fast hold     8.408      8.408
=================== ========== ==========

The south inputs stay 3.0 ps short of the margin. Their worst path, ``credit_ready`` to
``u_credit_pools.credit_count[1]``, is SLVT in every cell after the swaps (an input buffer,
an AND2x4, two inverting and buffering stages, an OR3x2, a NOR2x2 and the AO32, AO221 and
OR3 of the count's next value), so no swap in place is left on it. Release 1.3's target is
40 ps where swaps in place give it, so the group is listed at 37.0 ps, 37.0 ps above its
budget at SS, and a gate added on that path in the metal alone would need the slack it has.
Final timing of the repaired database equals the sign-off run signoff-rev3-1 in all eight
figures to 0.000 ps (``make rev3-final-timing-compare``), and the comparison failed on both
of its bad inputs.
