Runs
====

Each row is a run that decided something. Slack is setup at the slow corner (SS, 0.63 V,
100 C) in the functional mode, against 1,250 ps on core_clk with 40 ps of setup uncertainty
and 5% derates. Before the clock tree, clocks are ideal and parasitics are estimated from
placement. Hold is at the fast corner. Area is standard-cell area without fill, taps or macros.
Calls is the number of detailed-routing calls that the route stage made. Before commit
4ad014b the stage made one call and stopped with whatever was left.

========= ================= ======== ======== ========= ======== ===== === ======== ================
Run       Stage reached     WNS (ps) TNS (ps) Hold (ps) Overflow Calls DRC Area um2 Record
========= ================= ======== ======== ========= ======== ===== === ======== ================
synth-1   synthesis         -157.1   -1,596.5 n/a       n/a      n/a   n/a 7,131    `synth-1.rst`_
place-1   placement         -146.2   -436.0   n/a       n/a      n/a   n/a n/a      `place-1.rst`_
synth-2   synthesis         -18.7    -330.3   n/a       n/a      n/a   n/a 7,288    `place-2.rst`_
place-2   placement         +172.5   0.0      n/a       n/a      n/a   n/a 5,890    `place-2.rst`_
route-1   GDS (final_8)     +133.3   0.0      +9.6      0        1     0   6,085    `route-1.rst`_
signoff-1 sign-off          +152.8   0.0      -0.9      0        1     0   6,011    `signoff-1.rst`_
signoff-2 sign-off          +150.5   0.0      +1.9      0        1     0   6,005    `signoff-2.rst`_
signoff-3 SIGNOFF PASS      +150.5   0.0      +1.9      0        1     0   6,005    `signoff-3.rst`_
synth-3   synthesis         -3.4     -3.4     n/a       n/a      n/a   n/a 7,629    `synth-3.rst`_
place-3   floorplan         n/a      n/a      n/a       n/a      n/a   n/a n/a      `synth-3.rst`_
signoff-4 SIGNOFF PASS      +158.6   0.0      +9.0      0        1     0   6,307    `signoff-4.rst`_
flow3     route (22 left)   n/a      n/a      n/a       n/a      1     22  n/a      `signoff-5.rst`_
signoff-5 SIGNOFF PASS      +122.6   0.0      +8.5      0        2     0   6,279    `signoff-5.rst`_
equiv-1   equivalence       n/a      n/a      n/a       n/a      n/a   n/a n/a      `equiv-1.rst`_
signoff-6 SIGNOFF PASS      +122.6   0.0      +8.5      0        2     0   6,279    `signoff-6.rst`_
eco-1     ECO (hold +12 ps) +115.8   0.0      +2.1      n/a      n/a   0   n/a      `eco-1.rst`_
route-2   route, 8 runs     +172.9   0.0      n/a       7        1     0   n/a      `route-2.rst`_
signoff-7 SIGNOFF PASS      +185.4   0.0      +4.9      7        1     0   6,283    `signoff-7.rst`_
release-1 SIGNOFF PASS      +185.4   0.0      +4.9      7        1     0   6,283    `release-1.rst`_
rev2-b1   revision 2 bench  n/a      n/a      n/a       n/a      n/a   n/a n/a      `rev2-bench-1.rst`_
eco-rev2  ECO, 59 cells     +23.3    0.0      +6.2      0        2     0   6,290    `eco-rev2-1.rst`_
so-rev2-1 SIGNOFF PASS      +53.5    0.0      +4.6      0        2     0   6,290    `signoff-rev2-1.rst`_
rel-1.1   SIGNOFF PASS      +53.5    0.0      +4.6      0        2     0   6,290    `release-1.1.rst`_
========= ================= ======== ======== ========= ======== ===== === ======== ================

The 1 GHz grade is timed against 1,000 ps on core_clk, with the same uncertainty, derates
and corners. Hold is at FF in both modes.

============= ================= ======== ========== ========= ======== ===== === ======== ======================
Run           Stage reached     WNS (ps) TNS (ps)   Hold (ps) Overflow Calls DRC Area um2 Record
============= ================= ======== ========== ========= ======== ===== === ======== ======================
synth-1ghz-1  synthesis         -123.2   -7,978.7   n/a       n/a      n/a   n/a 7,617    `synth-1ghz-1.rst`_
place-1ghz-1  placement         +9.2     0.0        n/a       n/a      n/a   n/a n/a      `layout-1ghz-1.rst`_
layout-1ghz-1 GDS, flow report  +23.9    0.0        n/a       n/a      n/a   0   n/a      `layout-1ghz-1.rst`_
layout-1ghz-2 GDS, flow report  +15.3    0.0        +9.5      7        2     0   6,317    `layout-1ghz-1.rst`_
so-1ghz-1     sign-off, 2 left  +18.8    0.0        +9.4      7        2     0   6,317    `signoff-1ghz-1.rst`_
layout-1ghz-3 GDS, final timing +15.8    0.0        +8.7      28       1     0   6,322    `layout-1ghz-1.rst`_
so-1ghz-2     SIGNOFF PASS      +15.8    0.0        +8.7      28       1     0   6,322    `signoff-1ghz-2.rst`_
views-1ghz-1  views, 2 arcs off n/a      n/a        n/a       n/a      n/a   n/a n/a      `views-1ghz-1.rst`_
views-1ghz-2  views, 0 arcs off n/a      n/a        n/a       n/a      n/a   n/a n/a      `views-1ghz-1.rst`_
rel-1.2       SIGNOFF PASS      +15.8    0.0        +8.7      28       1     0   6,322    `release-1.2.rst`_
drc-1.0-2     DRC, 191 windows  n/a      n/a        n/a       n/a      n/a   n/a n/a      `drc-1.0-2.rst`_
drc-1ghz-1    DRC, 190 windows  n/a      n/a        n/a       n/a      n/a   0   n/a      `drc-1ghz-1.rst`_
============= ================= ======== ========== ========= ======== ===== === ======== ======================

The flow's final timing against sign-off is in `final-timing-1.rst`_.

Release 1.3, the spare-cell base of the grade, is timed as the grade is. Overflow is that of
the last global route, after the last repair; Calls counts the router's own calls, and the
nets routed afresh after them are in the record.

=============== ================= ======== ========== ========= ======== ===== === ======== =======================
Run             Stage reached     WNS (ps) TNS (ps)   Hold (ps) Overflow Calls DRC Area um2 Record
=============== ================= ======== ========== ========= ======== ===== === ======== =======================
layout-spares-1 detailed route,   n/a      n/a        n/a       226      n/a   n/a n/a      `layout-spares-1.rst`_
                stopped
layout-spares-2 detailed route,   n/a      n/a        n/a       0        4     9   n/a      `layout-spares-1.rst`_
                9 left
layout-spares-3 GDS               n/a      n/a        n/a       0        4     0   n/a      `layout-spares-1.rst`_
layout-spares-4 global route,     n/a      n/a        n/a       2 edges  n/a   n/a n/a      `layout-spares-1.rst`_
                stopped                                         full
layout-spares-5 GDS, trunk jog    +19.2    0.0        +8.3      0        4     0   n/a      `layout-spares-1.rst`_
layout-spares-6 GDS               +19.3    0.0        +8.3      0        4     0   6,418    `layout-spares-1.rst`_
eco-spares-1    ECO, unchanged    +19.3    0.0        +8.3      n/a      n/a   n/a n/a      `eco-spares-1.rst`_
so-spares-1     SIGNOFF PASS      +19.3    0.0        +8.3      0        4     0   6,418    `signoff-spares-1.rst`_
eco-spares-2    ECO, 92 Vt swaps  +40.7    0.0        +8.3      n/a      n/a   0   6,418    `eco-spares-1.rst`_
so-spares-2     SIGNOFF PASS      +40.7    0.0        +8.3      0        4     0   6,418    `signoff-spares-1.rst`_
rel-1.3-try     release, failed   n/a      n/a        n/a       n/a      n/a   n/a n/a      `release-1.3.rst`_
rel-1.3         SIGNOFF PASS      +40.7    0.0        +8.3      0        4     0   6,418    `release-1.3.rst`_
drc-spares-1    DRC, 192 windows  n/a      n/a        n/a       n/a      n/a   0   n/a      `drc-spares-1.rst`_
=============== ================= ======== ========== ========= ======== ===== === ======== =======================

Release 1.4, revision 3 with the full stripe share, is timed as the grade is, and its rows
read as release 1.3's.

=============== ================= ======== ========== ========= ======== ===== === ======== =======================
Run             Stage reached     WNS (ps) TNS (ps)   Hold (ps) Overflow Calls DRC Area um2 Record
=============== ================= ======== ========== ========= ======== ===== === ======== =======================
layout-rev3-1   GDS               +19.5    0.0        +8.4      0        2     0   6,489    `layout-rev3-1.rst`_
eco-rev3-1      ECO, 75 Vt swaps  +34.4    0.0        +8.4      n/a      n/a   0   6,489    `eco-rev3-1.rst`_
so-rev3-1       SIGNOFF PASS      +34.4    0.0        +8.4      0        2     0   6,489    `signoff-rev3-1.rst`_
rel-1.4         SIGNOFF PASS      +34.4    0.0        +8.4      0        2     0   6,489    `release-1.4.rst`_
drc-rev3-1      DRC, 193 windows  n/a      n/a        n/a       n/a      n/a   0   n/a      `drc-rev3-1.rst`_
=============== ================= ======== ========== ========= ======== ===== === ======== =======================

Release 1.5, revision 3 with the bound on queue returns, is timed as release 1.4 is.

=============== ================= ======== ========== ========= ======== ===== === ======== =======================
Run             Stage reached     WNS (ps) TNS (ps)   Hold (ps) Overflow Calls DRC Area um2 Record
=============== ================= ======== ========== ========= ======== ===== === ======== =======================
layout-bound-1  GDS               +18.7    0.0        +7.7      0        1     0   6,513    `layout-bound-1.rst`_
eco-bound-1     ECO, 134 Vt swaps +37.2    0.0        +7.7      n/a      n/a   0   6,513    `eco-bound-1.rst`_
so-bound-1      SIGNOFF PASS      +37.2    0.0        +7.7      0        1     0   6,513    `signoff-bound-1.rst`_
rel-1.5         SIGNOFF PASS      +37.2    0.0        +7.7      0        1     0   6,513    `release-1.5.rst`_
drc-bound-1     DRC, 193 windows  n/a      n/a        n/a       n/a      n/a   0   n/a      `drc-bound-1.rst`_
=============== ================= ======== ========== ========= ======== ===== === ======== =======================

.. _synth-1.rst: synth-1.rst
.. _place-1.rst: place-1.rst
.. _place-2.rst: place-2.rst
.. _route-1.rst: route-1.rst
.. _signoff-1.rst: signoff-1.rst
.. _signoff-2.rst: signoff-2.rst
.. _signoff-3.rst: signoff-3.rst
.. _synth-3.rst: synth-3.rst
.. _signoff-4.rst: signoff-4.rst
.. _signoff-5.rst: signoff-5.rst
.. _equiv-1.rst: equiv-1.rst
.. _signoff-6.rst: signoff-6.rst
.. _eco-1.rst: eco-1.rst
.. _route-2.rst: route-2.rst
.. _signoff-7.rst: signoff-7.rst
.. _release-1.rst: release-1.rst
.. _rev2-bench-1.rst: rev2-bench-1.rst
.. _eco-rev2-1.rst: eco-rev2-1.rst
.. _signoff-rev2-1.rst: signoff-rev2-1.rst
.. _release-1.1.rst: release-1.1.rst
.. _synth-1ghz-1.rst: synth-1ghz-1.rst
.. _layout-1ghz-1.rst: layout-1ghz-1.rst
.. _signoff-1ghz-1.rst: signoff-1ghz-1.rst
.. _signoff-1ghz-2.rst: signoff-1ghz-2.rst
.. _final-timing-1.rst: final-timing-1.rst
.. _views-1ghz-1.rst: views-1ghz-1.rst
.. _drc-1ghz-1.rst: drc-1ghz-1.rst
.. _release-1.2.rst: release-1.2.rst
.. _drc-1.0-2.rst: drc-1.0-2.rst
.. _layout-spares-1.rst: layout-spares-1.rst
.. _eco-spares-1.rst: eco-spares-1.rst
.. _signoff-spares-1.rst: signoff-spares-1.rst
.. _release-1.3.rst: release-1.3.rst
.. _drc-spares-1.rst: drc-spares-1.rst
.. _layout-rev3-1.rst: layout-rev3-1.rst
.. _eco-rev3-1.rst: eco-rev3-1.rst
.. _signoff-rev3-1.rst: signoff-rev3-1.rst
.. _release-1.4.rst: release-1.4.rst
.. _drc-rev3-1.rst: drc-rev3-1.rst
.. _layout-bound-1.rst: layout-bound-1.rst
.. _eco-bound-1.rst: eco-bound-1.rst
.. _signoff-bound-1.rst: signoff-bound-1.rst
.. _release-1.5.rst: release-1.5.rst
.. _drc-bound-1.rst: drc-bound-1.rst
