signoff-rev2-1: revision 2 (the configuration lock) signed off, SIGNOFF PASS
============================================================================

The layout of eco-rev2-1, built by ``make rev2`` at commit bec56f9, was judged by one whole
run of ``signoff run signoff/cqm_rev2.toml --record`` from a clean clone of commit 4580409,
with the layout, netlist and views taken from that build (8 jobs). The configuration
includes the locked limits unchanged, and adds the frozen table against the routed
database of release 1.0, the revision's goals and the views of release 1.1. The reference
netlist for equivalence is the patched RTL as synthesized by ``make rev2-synth``.

.. code-block:: text

   PASS  lock         1 of 1 items passed
   PASS  rebuilt      6 of 6 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 1 changes
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   PASS  faults       1 of 1 items passed
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS cqm_rev2: 31 passed; not applicable: antenna, levels, record

Frozen table and goals
----------------------

Ports, pin shapes, pin order, outline, placement and clock tree were kept against the
release 1.0 DEF. The one exception is the LOCK flop, a new sink on a leaf of the core_clk
tree.

============================== ================================= ==========
figure                         bound                             measured
============================== ================================= ==========
cells added                    at most 150, repair included      59
cells moved                    none                              0
cells removed, resized         (frozen placement)                0, 0
nets rerouted                  176 changed, plus 3 listed        179
============================== ================================= ==========

Sign-off counts a net as rerouted when its wiring differs from the start. Its 179 are the
stage's own count: the 176 nets whose pins changed and the three neighbours listed in
eco-rev2-1, which the router was given back next to faults at new pins. A comparison of
every net's routing statements in the start DEF and the result found the same 179 (120
old nets and 59 new ones). The only clock net among them is ``clknet_leaf_141_core_clk``,
the leaf that gained the LOCK flop.

Five old nets lost all their loads and their wires: the old write strobe ``_08556_`` and
the old D nets of ``s_axi_bresp[1]``, ``s_axi_rresp[1]`` and ``near_data[1:0]``. Their
drivers stay in place as dead logic, since no start cell may be removed, and the
structure check passed with them.

Figures beside release 1.0
--------------------------

Release 1.0's figures are those of release-1 (the same layout as signoff-7).

================================== ============== ==============
figure                             release 1.0    revision 2
================================== ============== ==============
setup, func SS (ps)                +185.4         +53.5
hold, func FF (ps)                 +4.9           +4.6
hold, shift FF (ps)                +5.0           +4.8
setup, shift SS (ns)               +5.46          +5.46
port register skew, SS (ps)        19.3           19.6
static IR drop, worst rail         0.88%          0.88%
power, workload at TT (mW)         65.2           65.2
placed cells, macros included      43,378         43,429
cell area (um2)                    6,283          6,290
wire length (um)                   319,253        321,170
synthesized cells                  39,280         39,077
timed endpoints                    30,266         30,270
line / branch coverage (%)         99.6 / 99.6    99.6 / 99.6
mutants caught, all / control      30/30, 20/20   30/30, 20/20
================================== ============== ==============

The synthesized count is that of the reference netlist, which is resynthesized throughout.
The layout keeps release 1.0's netlist and adds 59 cells to it.

The worst setup path is now the write enable of a queue limit: from the write address
register ``u_axi_slave.wr_addr[3]`` through the locked-address decode and the new write
strobe (four of the added gates, 0.37 ns) to the enable of the clock gate of
``g_queue[23]``'s limit. In release 1.0 every path had at least +185.4 ps, and its worst
(``credit_ready`` into ``credit_count[6]``) is no longer the worst. The
worst hold path is still ``grant_data[36]`` into the grant register at the fast corner.

Own checks on the same layout
-----------------------------

``make rev2-checks rev2-sim`` on the revision 2 layout, beside the same scripts run on the
release 1.0 layout the same way:

================================== ======================== ========================
check                              release 1.0              revision 2
================================== ======================== ========================
reserved M6/M7 stripes             0 shapes                 0 shapes
clock trunks off M5/M6             0 shapes, 533 of 1,083   0 shapes, 533 of 1,083
padded instances, sides short      20,221, 0                20,251, 0
skew slow / fast, estimated (ps)   52.6 / 45.5              52.6 / 45.5
skew slow / fast, extracted (ps)   43.3 / 24.8              44.0 / 25.2
clock pins                         6,879                    6,880
SLVT share                         37 of 43,370, 0.09%      37 of 43,429, 0.09%
utilization of the final layout    54.31%                   54.36%
scan shift, 8 chains               PASS                     PASS, chain 3 858 flops
four-state reset, final netlist    PASS                     PASS
================================== ======================== ========================

``make rev2-checks`` measures skew on the final DEF with parasitics estimated from
placement, and the release 1.0 column was measured the same way for this table. Measured
again with the extracted parasitics of each release's views (the SPEF that sign-off's
extraction also gives), skew rose by 0.7 ps at the slow corner and 0.4 ps at the fast one.
Release-1 gave 45.1 and 25.6 ps from the flow's own final SPEF. The padded instances include the new flop and the 29 added gates of five or
more signal pins. The scan shift simulation ran through every chain of the revision 2
netlist in 890 shift cycles, the lengthened chain 3 with the polarity of its new listing.
The four-state reset run left all 12 control outputs known for 400 cycles on the
synthesized and on the routed netlist.

DRC windows of the change
-------------------------

See the DRC section of the release record of 1.1.
