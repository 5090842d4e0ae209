layout-rev3-1: the layout of release 1.4
========================================

Revision 3's RTL (the grade's copy of revision 2 with ``eco/rev3/rtl.patch``) was
synthesized with the grade's libraries and constraints (``make rev3-synth``) and laid out
by ``make rev3-final`` in ``build/cqm_rev3`` on four threads, with release 1.3's stages,
hooks and settings and the stripes of ``flow/rev3_config.mk``. The floorplan was first
tried on the grade's netlist in a scratch folder, which showed 10 M6 stripes of 42 tracks
and 17 M7 stripes of 40 from track 59, and special nets and pins identical to those of
release 1.3's floorplan, since the straps keep their places.

================================== ==========================================
figure                             layout-rev3-1
================================== ==========================================
synthesis                          39,949 cells and 8 macros, 7,688.0 um2
                                   (grade 39,116, 7,616.7 um2)
floorplan utilization              52.75%
placed utilization, spares         54.45% (cells 6,370, padding 602, macros
counted                            2,247 um2 of 16,931)
setup at placement, ideal clocks   -40.1 ps, TNS -60.3 ps
port groups after the tree         every group 42.1 ps or more against 40
last global route overflow         none
detailed-routing calls             28 violations after the first, 0 after
                                   the second; no net routed afresh
trunk shapes, single-pin reading   0 off M5 and M6, 477 trunk nets
flow's final setup                 +16.3 ps
spare groups                       57 groups, 912 cells
reached                            GDS
================================== ==========================================

The worst path at placement, -40.1 ps, ran from ``u_csr.phase_q`` through the register
read multiplexer into ``u_csr.far_data[10]``, a path that revision 3 does not touch and
that release 1.3 met by 9.6 ps at the same stage. It is one of three ends under 0 ps, and
the repair after the tree closed all three.

The placed utilization lies 0.45 points above the band of 52 +/- 2 that release 1.3 is
judged by (53.97% there). Synthesis gave revision 3 71 um2 more than the grade, most of it
spread over the timing-driven mapping rather than in the new logic: a trial synthesis
without the floor at 0 gave 7,712.0 um2, more and not less. The outline, the pins and
the spares can't move, so the miss is listed by the checks and stated in the plan (Revision
3, Area).

The three M5 pins that the new M7 stripes cover (``elig_queue[24]``, ``elig_port[62]`` and
``elig_port[63]``) routed on M5 and below. The routed DEF passed the acceptance report,
with the stripe share held to 25%:

.. code-block:: text

   PASS reserved tracks: 0 signal or clock shapes and 0 supply shapes in the reserved
        stripes of M6 and M7, of 30264 shapes on those layers
   M6  10 stripes  2.688 um  42 tracks each  420 of 1662 tracks over the die (25.27%)
   M7  17 stripes  2.560 um  40 tracks each  680 of 2659 tracks over the die (25.57%)

The same report on release 1.3's routed DEF fails on the share (``make rev3-share-fail``):

.. code-block:: text

   M6: the stripes reserve 400 of the 1662 tracks over the die, 24.07%, below 25%
   M7: the stripes reserve 640 of the 2659 tracks over the die, 24.07%, below 25%
