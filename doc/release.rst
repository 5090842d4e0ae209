cqm release 1.0
===============

Release 1.0 is the signed-off ``cqm`` block as chip integration receives it: the routed
layout of the full-size design (128 queues, 64 ports, eight ``fakeregfile_128x64``
macros) on ASAP7 at 800 MHz, with the views that a chip team loads without this
repository's flow. The integration notes (``doc/integration.rst``) describe the views, the
port timing and what the chip must provide.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - where
   * - RTL
     - ``rtl/``, 13 files, frozen at commit 52ae419
   * - constraints
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - flow
     - ``Makefile``, ``flow/``, ``tools/`` (the tools and their versions in
       ``tools/README.rst``)
   * - committed views
     - ``views/cqm.lef``, ``views/cqm_slow.lib``, ``views/cqm_fast.lib``,
       ``views/cqm_func.sdc``, ``views/cqm_shift.sdc``, ``views/cqm_scan.txt``
   * - built views
     - GDS, routed netlist and SPEF at both corners in ``build/cqm/views/``, rebuilt by
       the commands below and not committed
   * - testbench and model
     - ``tb/``, ``model/``, ``tests/cases/``
   * - run records
     - ``runs/``

The release was built from commit 249ae00.

Rebuilding
----------

From a clean checkout of that commit, with ``build/`` empty::

    make signoff
    signoff run signoff/cqm.toml --release
    make views

``make signoff`` synthesizes, lays out the block to GDS, runs the post-route ECO stage,
builds the views, runs the whole sign-off and then the project's own scripts. The layout
is deterministic at the four threads that the flow pins: the DEF and the netlist rebuild
byte for byte, and the GDS differs only in its dates.

Sign-off
--------

The release run (``runs/release-1.rst``) gave SIGNOFF PASS in both the whole run and the
run with the release bars, with the record check passing and the committed views equal to
the ones built.

The figures below come from the release run and equal those of signoff-7, which judged
the same layout.

================================ ============================ ==============================
target                           specification                release 1.0
================================ ============================ ==============================
core_clk setup, SS 0.63 V 100 C  1.25 ns, 40 ps uncertainty,  +185.4 ps
                                 5% OCV
hold, FF, both modes             8 ps uncertainty             +4.9 ps func, +5.0 ps shift
scan shift setup                 100 MHz                      +5.46 ns
core_clk skew                    at most 80 ps                45.1 ps slow, 25.6 ps fast
grant and completion rate        100% each                    100% / 100%
outline                          1.6:1, 52% counting padding  170.208 x 106.380 um,
                                                              18,107 um2, 52.34%
signal layers                    M1 to M7, M8/M9 supply       M2 to M7
SLVT share                       at most 35% of instances     0.09%
static IR drop                   at most 2.5% per rail        0.87% VDD, 0.88% VSS
power at the workload, TT        reported, no bound           65.2 mW
reserved M6/M7 tracks            no shape                     0 shapes
clock above leaves on M5/M6      apart from pin access        0 shapes off M5/M6
line / branch coverage           90% each                     99.6% / 99.6%
mutants caught                   85% all, 70% control         100% / 100%
detailed-routing calls           one, with retries kept       1
DRC windows judged               every window                 159 of 198 in 19 draws
================================ ============================ ==============================

Known limits
------------

* The macros have a typical-corner Liberty view only, derated by 10% for the slow and fast
  corners, and an empty layout cell. Timing at the macro pins, power and IR drop rest on
  those estimates, with 3 mW counted for each macro.
* There is no timing view of scan shift, and shift timing with the kit's own Liberty loses
  the clock behind every clock gate (``doc/integration.rst``, Hand-off views).
* The DRC deck judges a sample of windows in each run. The windows that no draw reached
  are listed in the release record.
* Hold at the fast corner has about 5 ps over the 8 ps uncertainty.
* Testbench gaps are listed in ``tb/README.rst`` under Not covered.

cqm release 1.1
===============

Release 1.1 is revision 2 of the block: release 1.0 with a configuration lock (CFG_LOCK at
0x030, ID 0x43514D02) that lets firmware freeze the programmed limits, pool sizes and error
injection after boot. The interface specification (``doc/interface.rst``, Configuration
lock) gives its function. It was made as a functional ECO on the routed database of
release 1.0: 59 cells were added beside their loads, no cell of release 1.0 moved, and
only the 176 nets whose pins changed and three listed neighbours were routed again. The
ports, pins, outline, placement and clock tree of release 1.0 are kept, so the LEF view is
unchanged and the chip's floorplan and routing to the block stand.

What changes for the chip
-------------------------

* The ID register reads 0x43514D02. CFG_LOCK is mapped, and a write to a locked register
  is answered SLVERR once the lock is set.
* Scan chain 3 holds 858 flops, with LOCK after
  ``u_counter_bank.g_queue[97].g_used.u_counter.limit[8]``, and its output is no longer
  inverted. The scan listing ``views/1.1/cqm_scan.txt`` gives every chain.
* The Liberty views are written with the inputs of a gate that carry one signal timed one
  by one, and the chip should keep the margins of the integration notes (Views of
  release 1.1) on the arcs named there.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - where
   * - RTL change
     - ``eco/rtl.patch``, applied by ``make rev2-sources`` to a copy of the release 1.0
       RTL in ``build/rev2/src/``; ``rtl/`` is that of release 1.0
   * - testbench change and cases
     - ``eco/tb.patch``, ``tb/rev2.mk``, ``tests/cases/rev2/``
   * - ECO stage
     - ``flow/rev2.mk``, ``flow/rev2_eco.tcl``, ``scripts/eco_patch.py``
   * - sign-off configuration
     - ``signoff/cqm_rev2.toml``, which includes the locked limits unchanged
   * - committed views
     - ``views/1.1/``, the same six files as release 1.0
   * - run records
     - ``runs/eco-rev2-1.rst``, ``runs/signoff-rev2-1.rst``, ``runs/release-1.1.rst``

The release was built from commit 0f72574.

Rebuilding
----------

From a clean checkout of that commit, with ``build/`` empty::

    make signoff
    signoff run signoff/cqm_rev2.toml --release
    make views

``make signoff`` rebuilds and signs off release 1.0 as before, then runs ``make
rev2-signoff``: the patched copy and its synthesis, the netlist change, the ECO stage, the
post-route ECO stage, the views of release 1.1, the whole sign-off of ``cqm_rev2`` and the
project's own scripts on its layout.

Sign-off
--------

The release run (``runs/release-1.1.rst``) gave SIGNOFF PASS for release 1.0 and for
revision 2 in ``make signoff``, and again for revision 2 with the release bars, with the
record check passing and the committed views of both releases equal to the ones built.
The revision 2 layout and netlist were byte for byte those that signoff-rev2-1 judged.

================================ ============================ ==============================
target                           specification                release 1.1
================================ ============================ ==============================
core_clk setup, SS 0.63 V 100 C  1.25 ns, 40 ps uncertainty,  +53.5 ps
                                 5% OCV
hold, FF, both modes             8 ps uncertainty             +4.6 ps func, +4.8 ps shift
scan shift setup                 100 MHz                      +5.46 ns
core_clk skew                    at most 80 ps                44.0 ps slow, 25.2 ps fast
grant and completion rate        100% each                    100% / 100%
outline                          1.6:1, 52% counting padding  that of release 1.0
SLVT share                       at most 35% of instances     0.09%
static IR drop                   at most 2.5% per rail        0.88%
power at the workload, TT        reported, no bound           65.2 mW
reserved M6/M7 tracks            no shape                     0 shapes
clock above leaves on M5/M6      apart from pin access        0 shapes off M5/M6
line / branch coverage           90% each                     99.6% / 99.6%
mutants caught                   85% all, 70% control         100% / 100%
cells added, moved               at most 150, none            59, 0
nets rerouted                    changed pins, further listed 176 and 3 listed
DRC windows of the change        every one judged             52 of 52 in 7 draws
================================ ============================ ==============================

Known limits
------------

* Setup slack at the slow corner is +53.5 ps, against +185.4 ps in release 1.0, because the
  lock's decode lengthens the write enables of the queue limits.
* Five nets of release 1.0 lost all their loads, and their drivers stay as dead logic,
  since no cell of release 1.0 may be removed.
* The Liberty views need the margins of the integration notes on the arcs named there.
* The limits of release 1.0 above stand for release 1.1 as well.


cqm release 1.2
===============

Release 1.2 is the 1 GHz grade of the block: the function of release 1.1 (revision 2, with
the configuration lock) at core_clk 1 GHz and cfg_clk 500 MHz. It is a new layout from
synthesis, not an ECO, in the outline of release 1.1 with the same pins in the same places
and order, the same reserved stripes and the same supply pins, so it drops into release
1.1's place on the die. The specification of the grade is ``doc/plan.rst`` (The 1 GHz
grade), and the AXI4-Lite timing at 500 MHz is in ``doc/interface.rst`` (Timing in the
1 GHz grade).

The grade is signed off by signoff-1ghz-2. The release was built from commit 4cf5dac by
the release run from a clean checkout (``runs/release-1.2.rst``), which built and signed
off all three levels and the grade again with the release bars; every figure of the
grade's report equalled signoff-1ghz-2's.

What changes for the chip
-------------------------

* core_clk runs at 1 GHz and cfg_clk at 500 MHz. The port budgets outside the block stay
  those of release 1.0 in picoseconds (500 ps north, 650 ps south, 1,250 ps on AXI4-Lite).
* Every port has one cell within 5 um of its pin (a buffer, or the register that drives an
  output), so the pin capacitance is one cell's.
* The LEF view equals release 1.1's. The Liberty views are new, and the scan listing
  ``views/1.2/cqm_scan.txt`` gives the new chain order: chains 0 to 3 hold 857 flops with
  inverted outputs, 4 to 7 hold 858.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - where
   * - RTL
     - ``rtl/`` with revision 2's patch from ``eco/``, no patch of the grade's own
       (``make grade-sources``)
   * - constraints
     - ``constraints/cqm_1ghz/func.sdc`` and ``shift.sdc``
   * - flow
     - ``flow/grade.mk`` and ``flow/grade_config.mk`` on release 1.0's stages, with
       ``flow/port_buffers.tcl`` and ``flow/port_lock.tcl``
   * - sign-off configuration
     - ``signoff/cqm_1ghz.toml``, which includes the locked ``signoff/cqm_1ghz.limits.toml``
   * - committed views
     - ``views/1.2/``, the same six files as release 1.0
   * - run records
     - ``runs/synth-1ghz-1.rst``, ``runs/layout-1ghz-1.rst``, ``runs/signoff-1ghz-1.rst``,
       ``runs/signoff-1ghz-2.rst``, ``runs/final-timing-1.rst``, ``runs/views-1ghz-1.rst``,
       ``runs/drc-1ghz-1.rst``, ``runs/release-1.2.rst``

Rebuilding
----------

From a clean checkout of that commit, with ``build/`` empty::

    make signoff
    signoff run signoff/cqm_1ghz.toml --release
    make views

``make signoff`` signs off release 1.0 and revision 2 as before, then runs ``make
grade-signoff``: the grade's sources and synthesis, its layout, the post-route ECO, its
views, the whole sign-off run of ``cqm_1ghz``, the flow's final timing against it, and the
project's own scripts and simulations on its layout.

Sign-off
--------

================================ ============================ ==============================
target                           specification                release 1.2, release-1.2
================================ ============================ ==============================
core_clk setup, SS 0.63 V 100 C  1.0 ns, 40 ps uncertainty,   +15.8 ps
                                 5% OCV
hold, FF, both modes             8 ps uncertainty             +8.7 ps func, +8.7 ps shift
scan shift setup                 100 MHz                      +5.53 ns
core_clk skew                    at most 80 ps                55.2 ps slow, 35.9 ps fast
grant and completion rate        100% each                    100% / 100%
outline and pins                 those of release 1.1         frozen table passed
SLVT share                       at most 35% of instances     0.51%
static IR drop                   at most 2.5% per rail        1.10%, 3.75 mW a macro
power at the workload, TT        reported, no bound           81.4 mW
reserved M6/M7 tracks            no shape                     0 shapes
clock above leaves on M5/M6      apart from pin access        0 shapes off M5/M6
one cell beside each pin         within 5 um                  471 of 471, 4.9 um at most
line / branch coverage           90% each                     99.6% / 99.6%
mutants caught                   85% all, 70% control         100% / 100%
flow's final timing              within 1 ps of sign-off      equal
Liberty arcs against sign-off    within 1 ps                  1,876 of 1,876, 0.8 ps at most
================================ ============================ ==============================

Known limits
------------

* Setup slack at the slow corner is +15.8 ps, on the south inputs, and hold +8.7 ps at FF.
* The DRC deck has judged 190 of the 198 windows of the grade's layout in 31 draws, all
  passing, every window that a searched seed (up to 111) draws; 8 windows over the macros
  were drawn by no searched seed and were never judged (``runs/drc-1ghz-1.rst``).
* The macros keep a typical-only Liberty view, an empty layout cell and an estimated power,
  as in the earlier releases.


cqm release 1.3
===============

Release 1.3 is the tape-out base of the 1 GHz grade: release 1.2's netlist, constraints,
limits, outline and pins, laid out again with 57 groups of spare cells, so that a fix found
later can be made in the metal and via layers alone. It replaces release 1.2 on the die.
The specification of the spare base is ``doc/plan.rst`` (Spare cells for metal-only
changes); the groups and their places are listed in ``doc/spare_groups.rst``.

The release is signed off by signoff-spares-2 (``runs/signoff-spares-1.rst``). It was built
from commit 129c92f by the release run from a clean checkout (``runs/release-1.3.rst``),
which built and signed off all four levels and release 1.3 again with the release bars;
every figure of release 1.3's report equalled signoff-spares-2's.

What changes for the chip
-------------------------

* The netlist and GDS carry 912 spare cells named ``spare_gNN_*``: 741 logic spares with
  every input tied low and every output open, 57 tie cells and 114 spare scan flops (110 on
  core_clk, 4 on cfg_clk). A chip-level netlist check will list the open outputs.
* The scan chains hold the spare flops too: 871 flops in chains 0 and 1 (outputs inverted)
  and 872 in chains 2 to 7, 6,974 in all (``views/1.3/cqm_scan.txt``).
* The pins, their order and the outline are release 1.2's, and the LEF view equals it. The
  Liberty views are new, since the layout is new.
* Clocks and port budgets are the grade's. Every port group keeps 40 ps of setup beyond its
  budget at SS, so that a gate can be added on a port path in the metal alone.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - where
   * - RTL and netlist
     - the grade's: ``rtl/`` with revision 2's patch (``make grade-sources``), synthesized
       by ``make grade-synth``
   * - constraints
     - ``constraints/cqm_1ghz/func.sdc`` and ``shift.sdc``
   * - flow
     - ``flow/spares.mk`` and ``flow/spares_config.mk`` on the grade's stages, with
       ``flow/spare_cells.tcl`` (the groups), ``flow/trunk_padding.tcl``,
       ``flow/port_margin.tcl``, ``flow/port_groups.tcl``,
       ``flow/macro_route_capacity.tcl``, the route hooks and the post-route ECO stage
       ``flow/eco_spares.mk``
   * - own checks
     - ``scripts/spare_check.py`` (``make spare-check``) beside the grade's
   * - sign-off configuration
     - ``signoff/cqm_1ghz_spares.toml``, which includes the locked
       ``signoff/cqm_1ghz_spares.limits.toml``
   * - committed views
     - ``views/1.3/``, the same six files as release 1.0
   * - run records
     - ``runs/layout-spares-1.rst``, ``runs/eco-spares-1.rst``,
       ``runs/signoff-spares-1.rst``, ``runs/drc-spares-1.rst``, ``runs/release-1.3.rst``

Rebuilding
----------

From a clean checkout of the release commit, with ``build/`` empty::

    make signoff
    signoff run signoff/cqm_1ghz_spares.toml --release
    make views

``make signoff`` signs off release 1.0 and revision 2 on one line and, beside them, the
grade and then release 1.3 on the other. ``make spares-signoff`` lays out release 1.3 from
the grade's netlist, runs the post-route ECO stage, builds the views, runs the whole
sign-off of ``cqm_1ghz_spares``, compares the flow's final timing with it and runs the
project's own scripts and simulations on the layout.

Sign-off
--------

================================ ============================ ==============================
target                           specification                release 1.3, signoff-spares-2
================================ ============================ ==============================
core_clk setup, SS 0.63 V 100 C  1.0 ns, 40 ps uncertainty,   +40.7 ps
                                 5% OCV
hold, FF, both modes             8 ps uncertainty             +8.3 ps func, +8.3 ps shift
scan shift setup                 100 MHz                      +5.54 ns
core_clk skew                    at most 80 ps                34.9 ps slow, 22.1 ps fast
grant and completion rate        100% each                    100% / 100%
outline and pins                 those of release 1.2         frozen table passed
SLVT share                       at most 35% of instances     1.08%
static IR drop                   at most 2.5% per rail        1.08%, 3.75 mW a macro
power at the workload, TT        reported, no bound           81.5 mW
reserved M6/M7 tracks            no shape                     0 shapes
clock above leaves on M5/M6      a single pin's access only   0 shapes off M5/M6
one cell beside each pin         within 5 um                  471 of 471, 3.94 um at most
spare groups                     every cell within 20 um      57 groups, 18.04 um at most
port paths' setup                40 ps added margin           40.7 ps or more in every group
utilization, placed, spares      52% +/- 2 points             53.97%
global route overflow            none before detailed route   none
line / branch coverage           90% each                     99.6% / 99.6%
mutants caught                   85% all, 70% control         100% / 100%
flow's final timing              within 1 ps of sign-off      equal
Liberty arcs against sign-off    within 1 ps                  1,876 of 1,876, 0.5 ps at most
================================ ============================ ==============================

Known limits
------------

* Hold at FF is +8.3 ps, and 26 timed ends have under 45 ps of setup at SS.
* The placed utilization is 53.97%, near the top of its band.
* The cfg_clk spare flops stand beside the AXI4-Lite slave, 51.8 um from the farthest
  cfg_clk register.
* The DRC deck has judged 192 of the 198 windows of release 1.3's layout in 24 draws, all
  passing, every window that a searched seed (up to 111) draws; 6 windows over the macros
  were drawn by no searched seed and were never judged (``runs/drc-spares-1.rst``).
* The macros keep a typical-only Liberty view, an empty layout cell and an estimated power,
  as in the earlier releases.


cqm release 1.4
===============

Release 1.4 was made to go on the die in place of release 1.3, and release 1.5 takes its
place there. It is revision 3 of the function at 1 GHz: revision 2 with the queue return, with which software gives
back the place in a queue count that a double error leaves taken. Its reserved M6 and M7
stripes hold the full quarter of the tracks over the die. It is a new layout from its own
synthesis with release 1.3's settings and spare groups, in release 1.3's outline and pins.
The specification is ``doc/plan.rst`` (Revision 3: the queue return, and Reserved tracks)
and ``doc/interface.rst`` (Queue return).

The release is signed off by signoff-rev3-1 (``runs/signoff-rev3-1.rst``). It was built from
commit 4549e0c by the release run from a clean checkout (``runs/release-1.4.rst``), which
built and signed off all five levels and release 1.4 again with the release bars; every
figure of release 1.4's report equalled signoff-rev3-1's.

What changes for the chip
-------------------------

* QUEUE_RETURN at 0x034 and ID 0x43514D03. Software writes the queue of an event lost to
  a double error there after its recovery. While a return waits, ``cpl_ready`` is held
  low for one to four cycles. A queue count no longer decrements below 0.
* The reserved stripes start at track 59 (3.776 um) of each 10.24 um period: 10 M6 stripes
  of 42 tracks and 17 M7 stripes of 40 tracks, 25.3% and 25.6% of the tracks over the die.
  The chip's stripe grid moves by one track, and x = 167.616 to 170.176 um gains an M7
  stripe (``doc/integration.rst``, Chip routes over the block).
* The pins, their order, the outline and the supply pins are release 1.3's, and so are the
  M6 to M9 straps. The LEF view differs from release 1.3's only in the stripes it leaves
  open, and the Liberty views are new, since the layout is new.
* The scan chains hold 873 flops each, 6,984 in all with the 114 spare flops, and every
  chain's output is inverted (``views/1.4/cqm_scan.txt``).
* The spare groups are release 1.3's: 57 groups, 912 cells named ``spare_gNN_*``.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - where
   * - RTL
     - revision 2's copy with ``eco/rev3/rtl.patch`` (``make rev3-sources``), synthesized
       by ``make rev3-synth`` with the grade's settings
   * - testbench
     - ``eco/rev3/tb.patch``, the cases in ``tests/cases/rev3/`` written by
       ``model/gen_cases.py --revision 3``, and ``tb/rev3.mk``
   * - constraints
     - ``constraints/cqm_1ghz/func.sdc`` and ``shift.sdc``
   * - flow
     - ``flow/rev3.mk`` and ``flow/rev3_config.mk`` on release 1.3's stages, hooks and
       post-route ECO stage
   * - sign-off configuration
     - ``signoff/cqm_rev3.toml``, which includes the locked
       ``signoff/cqm_1ghz_spares.limits.toml``
   * - committed views
     - ``views/1.4/``, the same six files as release 1.0
   * - run records
     - ``runs/layout-rev3-1.rst``, ``runs/eco-rev3-1.rst``, ``runs/signoff-rev3-1.rst``,
       ``runs/release-1.4.rst``

Rebuilding
----------

From a clean checkout of the release commit, with ``build/`` empty::

    make signoff
    signoff run signoff/cqm_rev3.toml --release
    make views

``make signoff`` now also builds release 1.4 from its synthesis to its views, and runs its
sign-off once release 1.3's DEF, to which its pins are held, is built. ``make
rev3-signoff`` runs the layout, the post-route ECO stage, the views, the whole sign-off of
``cqm_rev3``, final timing against it, the own scripts and simulations, and the share
check's failing case on release 1.3's layout.

Sign-off
--------

================================ ============================ ==============================
target                           specification                release 1.4, signoff-rev3-1
================================ ============================ ==============================
core_clk setup, SS 0.63 V 100 C  1.0 ns, 40 ps uncertainty,   +34.4 ps
                                 5% OCV
hold, FF, both modes             8 ps uncertainty             +8.4 ps func, +8.4 ps shift
scan shift setup                 100 MHz                      +5.54 ns
core_clk skew                    at most 80 ps                34.3 ps slow, 23.9 ps fast
grant and completion rate        100% each                    100% / 100%
outline and pins                 those of release 1.3         frozen table passed
SLVT share                       at most 35% of instances     0.91%
static IR drop                   at most 2.5% per rail        1.08%, 3.75 mW a macro
power at the workload, TT        reported, no bound           81.6 mW
reserved M6/M7 tracks            25% over the die, no shape   25.3% / 25.6%, 0 shapes
clock above leaves on M5/M6      a single pin's access only   0 shapes off M5/M6
one cell beside each pin         within 5 um                  471 of 471, 4.28 um at most
spare groups                     every cell within 20 um      57 groups, 17.99 um at most
port paths' setup                40 ps where swaps give it    37.0 ps south inputs, all
                                                              SLVT; 41.0 ps or more else
utilization, placed, spares      52% +/- 2 points             54.45%, listed miss
global route overflow            none before detailed route   none
line / branch coverage           90% each                     99.6% / 99.6%
mutants caught                   85% all, 70% control         100% / 100%
flow's final timing              within 1 ps of sign-off      equal
================================ ============================ ==============================

Known limits
------------

* The placed utilization is 54.45%, above the band of 52 +/- 2 that release 1.3 is
  judged by; the checks list it.
* The south inputs keep 37.0 ps of the 40 ps port margin at SS.
* Release 1.4 takes every QUEUE_RETURN write, so a return of a place that no double error
  took lets a queue hold one event more than its locked limit. Release 1.5 mends it.
* The DRC deck has judged 193 of the 198 windows of release 1.4's layout in 29 draws, all
  passing, every window that a searched seed (up to 111) draws; 5 windows over the outer
  macros were drawn by no searched seed and were never judged (``runs/drc-rev3-1.rst``).
* The macros keep a typical-only Liberty view, an empty layout cell and an estimated power,
  as in the earlier releases.


cqm release 1.5
===============

Release 1.5 is the release that goes on the die, in place of release 1.4. It is revision 3
with the bound on queue returns: the block counts the double errors that await a return
and takes a QUEUE_RETURN write only while one awaits, so that a stray or repeated return,
under the lock or not, changes no queue count. It is a new layout from its own synthesis
with release 1.4's settings, stripes and spare rules, in release 1.4's outline and pins.
The specification is ``doc/plan.rst`` (Revision 3: the queue return, The bound on returns)
and ``doc/interface.rst`` (Queue return).

The release is signed off by signoff-bound-1 (``runs/signoff-bound-1.rst``). It was built
from commit f838a2f by the release run from a clean checkout (``runs/release-1.5.rst``),
which built and signed off all six levels and release 1.5 again with the release bars;
every figure of release 1.5's report equalled signoff-bound-1's.

What changes for the chip
-------------------------

* A QUEUE_RETURN write with strobe 0 high that finds no double error awaiting is answered
  SLVERR and changes nothing. The recovery writes a return for every double error, also
  for an event whose queue is at or above NUM_QUEUES, and an SLVERR on its own return means
  that the block and the ordering logic are reset together. The ID stays 0x43514D03.
* The pins, their order, the outline, the supply pins, the straps and the reserved stripes
  are release 1.4's, and the LEF view is byte for byte release 1.4's. The Liberty views are
  new, since the layout is new.
* The scan chains hold 6,990 flops with the 112 spare flops: chains 0 and 1 hold 873 and
  invert their output, chains 2 to 7 hold 874 and do not (``views/1.5/cqm_scan.txt``).
* The spare groups follow release 1.4's rules: 56 groups, 896 cells named ``spare_gNN_*``.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - where
   * - RTL
     - revision 3's copy with ``eco/bound/rtl.patch`` (``make bound-sources``),
       synthesized by ``make bound-synth`` with the grade's settings
   * - testbench
     - ``eco/bound/tb.patch``, the cases in ``tests/cases/bound/`` written by
       ``model/gen_cases.py --revision 3 --return-bound``, and ``tb/bound.mk``
   * - constraints
     - ``constraints/cqm_1ghz/func.sdc`` and ``shift.sdc``
   * - flow
     - ``flow/rev3.mk`` run through ``flow/bound.mk``, with ``flow/rev3_config.mk`` on
       release 1.3's stages, hooks and post-route ECO stage
   * - sign-off configuration
     - ``signoff/cqm_bound.toml``, which includes the locked
       ``signoff/cqm_1ghz_spares.limits.toml``
   * - committed views
     - ``views/1.5/``, the same six files as release 1.0
   * - run records
     - ``runs/layout-bound-1.rst``, ``runs/eco-bound-1.rst``,
       ``runs/signoff-bound-1.rst``, ``runs/release-1.5.rst``

Rebuilding
----------

From a clean checkout of the release commit, with ``build/`` empty::

    make signoff
    signoff run signoff/cqm_bound.toml --release
    make views

``make signoff`` now also builds release 1.5 from its synthesis to its views, and runs its
sign-off after release 1.4's, whose DEF holds its pins. ``make bound-signoff`` runs the
layout, the post-route ECO stage, the views, the whole sign-off of ``cqm_bound``, final
timing against it, the own scripts and simulations, and the share check's failing case
on release 1.3's layout.

Sign-off
--------

================================ ============================ ==============================
target                           specification                release 1.5, signoff-bound-1
================================ ============================ ==============================
core_clk setup, SS 0.63 V 100 C  1.0 ns, 40 ps uncertainty,   +37.2 ps
                                 5% OCV
hold, FF, both modes             8 ps uncertainty             +7.7 ps func, +7.7 ps shift
scan shift setup                 100 MHz                      +5.54 ns
core_clk skew                    at most 80 ps                45.4 ps slow, 30.1 ps fast
grant and completion rate        100% each                    100% / 100%
outline and pins                 those of release 1.4         frozen table passed
SLVT share                       at most 35% of instances     1.02%
static IR drop                   at most 2.5% per rail        1.08%, 3.75 mW a macro
power at the workload, TT        reported, no bound           81.8 mW
reserved M6/M7 tracks            25% over the die, no shape   25.3% / 25.6%, 0 shapes
clock above leaves on M5/M6      a single pin's access only   0 shapes off M5/M6
one cell beside each pin         within 5 um                  471 of 471, 3.96 um at most
spare groups                     every cell within 20 um      56 groups, 18.21 um at most
port paths' setup                40 ps where swaps give it    40.7 ps or more, every group
utilization, placed, spares      52% +/- 2 points             54.46%, listed miss
global route overflow            none before detailed route   none
line / branch coverage           90% each                     99.6% / 99.6%
mutants caught                   85% all, 70% control         100% / 100%
flow's final timing              within 1 ps of sign-off      equal
================================ ============================ ==============================

Known limits
------------

* The placed utilization is 54.46%, above the band of 52 +/- 2 that release 1.3 is
  judged by; the checks list it.
* The bound is on the number of returns. While a double error awaits its return, a
  return that names another queue lowers that queue's count, and the recovery's own
  return is then refused. A double error on an entry whose queue is at or above
  NUM_QUEUES counts as awaiting a return like any other.
* A QUEUE_RETURN write whose response a cfg reset drops may or may not have been taken,
  so software treats it as a lost event.
* The DRC deck has judged 193 of the 198 windows of release 1.5's layout in 34 draws, all
  passing, every window that a searched seed (up to 111) draws; 5 windows over the outer
  macros were drawn by no searched seed and were never judged (``runs/drc-bound-1.rst``).
* The macros keep a typical-only Liberty view, an empty layout cell and an estimated power,
  as in the earlier releases.
