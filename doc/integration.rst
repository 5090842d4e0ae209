cqm integration
===============

``cqm`` is a hard block with its long edges north and south. It abuts the
scheduler on the north edge and faces the mesh stop on the south edge. Port
behaviour and registers are specified in the cqm interface specification, and
the floorplan and clocking in the cqm specification.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - edge
     - ports
     - order
   * - north
     - ``elig_queue``, ``grant_``, ``release_``, ``elig_port``
     - ``elig_queue`` in the west part and ``elig_port`` in the east part,
       each in bit order from west to east, with the grant and release pins
       between them, all in the scheduler's bit order
   * - south
     - ``cpl_``, ``credit_``
     - together near the middle of the edge, between the two macro groups
   * - west
     - ``s_axi_``, ``core_clk``, ``core_rst_n``, ``cfg_rst_n``, ``cfg_phase``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - grouped by function

Signal pins of the north and south edges are on M5. The exact position of every
pin is in the LEF abstract, which is written from the pin placement and is the
reference for the chip's floorplan. Bits of ``elig_queue`` at and above
NUM_QUEUES keep their pins and are driven low.


Clocks and the AXI4-Lite master
-------------------------------

The block takes ``core_clk`` only and makes cfg_clk itself with a clock gate
enabled by ``cfg_phase``. The chip must drive ``cfg_phase`` from a core_clk
register, high in each core cycle whose closing edge is a cfg_clk edge and
high in exactly every second cycle, and keep it alternating through both
resets. The chip's AXI4-Lite master must run on a clock with the same edges,
made from the same ``core_clk`` and the same phase, so that both ends see the
same cfg_clk edges without a clock output from the block. The block's AXI4-Lite
ports leave 1,250 ps of each 2.5 ns cfg_clk cycle to the master's side.
``cfg_phase`` has the 500 ps budget of the other west ports on core_clk.

If ``cfg_phase`` stops, cfg_clk stops, the slave answers no access and a cfg
reset cannot take effect.

The clock tree starts at the ``core_clk`` pin. On the signoff-7 layout its
insertion delay to the 6,879 register and macro clock pins is 230.6 to
275.7 ps at the slow corner and 136.7 to 162.3 ps at the fast corner, so the
skew is 45.1 and 25.6 ps (``make skew``). The registers at the ports are
balanced tighter: their mean arrival is 241.9 ps slow and 144.4 ps fast, with
19.3 ps of spread, and the port budgets above count from that mean. At the chip
level the block's ``core_clk`` pin is a sink whose port registers lie that mean
behind it, and the chip's tree balances the registers on the other side of each
interface against them.


Scheduler
---------

The block relies on the scheduler to grant in cycle t only to a queue and a port
whose ``elig_queue`` and ``elig_port`` bits it sampled high at the end of cycle
t - 1, and at most one grant per cycle. It may grant the same queue in
consecutive cycles. ELIG_RESERVE = 2 covers exactly this one-cycle response. A
scheduler that sampled the bits one or more cycles earlier would need
ELIG_RESERVE raised by one for each extra cycle, and the parameter exists for
that case.

``grant_ready`` is low only while the core domain is in reset. A grant that
breaks the contract is still counted and stored and is flagged in ERR_STATUS.
It can make a port's list full, and a grant that then finds the list full is
dropped and logged. The release interface may be stalled for any time by
``release_ready``, at the cost of completion throughput, and no release is lost.

A queue or port with one place left below its limit shows its bit only in every
second cycle, on a phase that all of them share, so the scheduler must not
expect a bit to stay high while the count is unchanged.


Credits and errors
------------------

The block never creates credits. Software gives the producers of each pool as
many credits as it writes to POOL_SIZE, and the block returns one credit for
each released event through ``credit_valid``. A completion whose history entry
has a double error sends no release and returns no credit. Software then reads
ECC_LOG and ECC_HANDLE, retires the event with that handle in the ordering
logic and returns its credit to the producers, as the interface specification
describes. AXI4-Lite answers SLVERR for an unmapped address and for an access
that a core reset cut short, so a master that sees OKAY knows the access was
performed.


Chip routes over the block
--------------------------

A quarter of the M6 and M7 tracks over the block are reserved for chip routes
that cross it to the mesh, in stripes horizontal on M6 and vertical on M7, at a
period of 10.24 um (160 tracks of 0.064 um). In releases 1.4 and 1.5 both sets count
from the die origin with the first stripe starting at track 59, 3.776 um:

.. list-table::
   :header-rows: 1
   :widths: 10 26 18 26 20

   * - layer
     - stripes
     - width
     - first and last
     - tracks over the die
   * - M6
     - 10, y = 3.776 + 10.24 k um
     - 2.688 um, 42 tracks
     - 3.776 to 6.464 um, 95.936 to 98.624 um
     - 420 of 1,662 (25.3%)
   * - M7
     - 17, x = 3.776 + 10.24 k um
     - 2.56 um, 40 tracks
     - 3.776 to 6.336 um, 167.616 to 170.176 um
     - 680 of 2,659 (25.6%)

The tracks over the die are the die's height or width over the pitch. Releases 1.0
to 1.3 have stripes of 40 tracks from 3.84 um, 10 on M6 and 16 on M7, which reserve 400
of 1,662 and 640 of 2,659 tracks (24.1%), so the chip's stripe grid moves by one track
with release 1.4, and x = 160.0 to 170.208 um gains its M7 stripe. The block draws no
signal, clock or supply shape in the stripes. The LEF abstract leaves them open and
obstructs the rest of M1 to M7, so the chip's router sees exactly where it may cross.
Nothing else of the chip may route through the block. Three M5 pins of release 1.3's
pin plan, ``elig_queue[24]``, ``elig_port[62]`` and ``elig_port[63]``, lie under M7
stripes of release 1.4. They are reached on M5 and below, so the M7 tracks above them
stay free.


Power
-----

The block's supply pins, VDD and VSS, are on M9 and belong to its M8 and M9
mesh. The chip connects its own grid to them. Every mesh strap is 1.6 um wide
with 1.0 um between a VDD and a VSS strap, at a pitch of 10.24 um, so that the
straps stack over the M6 and M7 straps in the free part of each reserved
period:

.. list-table::
   :header-rows: 1
   :widths: 14 18 34 34

   * - layer
     - direction
     - VDD centres
     - VSS centres
   * - M9 (pins)
     - vertical
     - x = 9.044 um + 10.24 um k, 16 straps
     - x = 6.444 um + 10.24 um k, 16 straps
   * - M8
     - horizontal
     - y = 9.044 um + 10.24 um k, 10 straps
     - y = 6.444 um + 10.24 um k, 10 straps

The chip's supply must reach these M9 straps from above.

At the workload of the bench (test=workload, core_clk at 1.25 ns, TT) signoff-7
gives 65.2 mW: 5.7 mW in the standard cells, of which 0.06 mW is leakage, and
35.5 mW in the macros from their Liberty view, of which 1.03 mW is leakage, with
24 mW added for the eight macros at 3 mW each. The block's static drop is held
within 2.5% per rail, measured from its M9 pins with 3 mW per macro. That limit
is this block's share. In a hierarchy the drops of the levels add, so the
chip's grid must keep its own drop to the block's pins within the chip's share.


Resets
------

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low, and each is
synchronized inside the block. Either can be asserted alone. Both need their
clocks running, and the cfg reset also needs ``cfg_phase`` alternating. A core
reset clears limits and pool sizes, so software must program them again before
any queue becomes eligible or any credit is returned. Credits held in the pools
and in events in flight are lost in a core reset, so the producers' credit
counters and the ordering logic must be reset together with the core domain.


Scan
----

The block is full scan with eight chains, from ``scan_in[i]`` to
``scan_out[i]``, stitched by location after the second global placement, with
a buffer at every scan port. Shift runs at
100 MHz on ``core_clk`` with ``scan_en`` high, which also opens every clock
gate, so cfg_clk follows core_clk. ``scan_en`` must be held low in functional
operation, and the functional constraints hold it at 0. The macros have no scan
access. The order and length of each chain are set when the chains are
stitched:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - flops each
     - ``scan_out``
     - note
   * - 0 to 4
     - 857
     - inverted
     - an odd number of inverting hops
   * - 5 to 7
     - 858
     - true
     - an even number of inverting hops

ASAP7's scan flop has only an inverted output, so each hop inverts. The flop
order of every chain is in the scan chain view (see Hand-off views).


Hand-off views
--------------

``make views`` builds the hand-off views from the routed database (the ECO's, where an ECO
changed it) into ``build/cqm/views/``. The LEF, the Liberty views, the constraints of both
modes and the scan chain listing are also committed under ``views/``, each with a first
line that names its generator, and the sign-off run checks that the committed copies equal
the ones just built. ``make views-update`` copies new builds there.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - view
     - file
     - content and source
   * - GDS
     - ``cqm.gds``
     - the full layout from the final stage, with each macro as an empty cell of its name,
       since the kit ships no layout of it
   * - netlist
     - ``cqm.v``
     - the routed Verilog netlist, with the scan chains stitched
   * - LEF
     - ``cqm.lef``
     - abstract written from the routed database, with the pin order above, the reserved
       stripes left open, M1 to M7 obstructed elsewhere and the M9 supply pins
   * - constraints
     - ``cqm_func.sdc``, ``cqm_shift.sdc``
     - each mode's constraints written out by a timing session, with every value resolved,
       no sourced file and no path of the machine. Port budgets keep ``-reference_pin`` on
       a named register near the mean clock arrival, because one number can't serve both
       corners, and the header gives the mean arrivals.
   * - parasitics
     - ``cqm_slow.spef``, ``cqm_fast.spef``
     - extracted from the sign-off DEF at the RC corner that sign-off gives each timing
       corner. ASAP7 has one set of extraction rules, so the two carry the same values.
   * - timing
     - ``cqm_slow.lib``, ``cqm_fast.lib``
     - timing models of the functional mode, one corner to a session, written from
       constraints without the driving cell. Check arcs include the block's derates, delay
       arcs carry none, so the chip applies its own 5% derates to the block.
   * - scan chains
     - ``cqm_scan.txt``
     - every chain traced through the database from ``scan_out`` back to ``scan_in``, with
       its ports, its length and each flop in shift order

``make views-check`` reads the views alone with the kit's Liberty in a timing session for
each mode at each corner, and fails on any warning, on a constraint file that sources a file
or names a path, and on a scan listing that differs from the chains as stitched.
``make views-check-fail`` shows it failing on each of those three bad inputs.

Known limits of the views:

* The macro ``fakeregfile_128x64`` has a typical-corner Liberty view only. The block's
  constraints derate its delays by 10% either way, and the slow and fast views carry
  that estimate, not a characterized corner.
* The macro is an empty cell in the GDS, so a chip-level DRC or LVS sees only its LEF pins.
* There is no timing view of scan shift. The clock gates' arcs in the kit's Liberty carry
  conditions that ``scan_en`` high does not meet, and sign-off times shift mode with a
  copy of the Liberty without them. A session with the views and the kit's own files
  clocks only 1,708 of the 6,871 registers in shift mode, and on the signoff-7 layout it
  gave +2.7 ps of hold at the fast corner where sign-off gave +5.0 ps. A chip team that
  times shift should remove those conditions the same way.
* The functional view has no arcs from ``scan_en`` or ``scan_in``, which are held
  constant in that mode.

Port timing of the views
~~~~~~~~~~~~~~~~~~~~~~~~

``make views-timing`` measures each interface in three ways on the signoff-7 layout (the
tables below are from its run beside the release 1.2 run's sign-off of that layout, with
each data path's ends read to full precision): a
session that loads what sign-off loads (its libraries, database, parasitics and the
committed constraints), the views alone with the kit's Liberty (netlist, SPEF and the
written SDC), and the Liberty view of the block in a wrapper whose ports carry the same
drivers, loads and derates. Sign-off's own report has no figure for each port, so the
first session stands in for it and reproduces its clock latency. Every figure counts from
the ``core_clk`` edge at the block's pin and leaves out uncertainty. Input setup is the
data path from the port plus the register's setup less the capture clock latency, input
hold is the capture latency plus the hold time less the shortest data path, and clock to
output is the output's arrival after the launching edge. Differences over 3 ps are
marked.

In the functional mode the views agree with sign-off within 1 ps on every interface,
and the insertion delays agree exactly. The marked differences are of two kinds:

* Scan shift with the views and the kit's Liberty (up to 11.5 ps on scan input hold and
  7.5 ps on the mean clock arrival). The session clocks 1,708 of the 6,871 registers, as
  described above, so both its reference register and its worst paths differ. This is a
  limit of the kit's Liberty, not of the views. On the signoff-5 layout, timed with
  sign-off's copy of the Liberty, the views agreed with sign-off within 1.1 ps in shift
  mode too.
* The Liberty view on three checks: north input setup is 3.5 ps pessimistic at the slow
  corner, south input hold 7.6 and 6.4 ps pessimistic, and AXI4-Lite input hold 4.0 and
  3.2 ps optimistic. The clock-to-output arcs agree within 0.5 ps. Both causes are traced
  under Views of release 1.1. Timing the chip with the 1.0 Liberty view should keep 5 ps
  of extra hold margin on the AXI4-Lite inputs, 3 ps on the other inputs and 1 ps on every
  other arc, or time those paths with the netlist and SPEF views, which agree with sign-off.

.. include:: views_timing.rst


Views of release 1.1
--------------------

Release 1.1 is revision 2 of the block, a functional ECO on the routed database of release
1.0. Its views have the same files and names as those of release 1.0 and are committed under
``views/1.1/``. The views of release 1.0 stay under ``views/`` and still rebuild byte for
byte from the 1.0 layout.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - target
     - action
   * - ``make views-rev2``
     - builds the views from the revision 2 database into ``build/rev2/views/``, with the
       rules of ``make views``. It never rebuilds the layout and fails if there is none.
   * - ``make views-update-rev2``
     - copies the committed views to ``views/1.1/``
   * - ``make views-check-rev2``
     - ``make views-check`` and ``make views-check-fail`` on those views
   * - ``make views-timing-rev2``
     - the port timing of ``make views-timing``, then every arc of the Liberty view against
       sign-off's timing of its port. It needs sign-off's timing group on the revision 2
       layout in ``build/signoff/cqm_rev2``, and fails on an arc that is more optimistic
       than its margin below, on a port that only one side times and on a missing table.

The LEF, constraints, parasitics and scan listing are written as for release 1.0. The
Liberty views differ in one setting of the timer that writes them: the inputs of a gate
that carry one signal are timed one by one, as sign-off times them (Tools, Router options).

Differences of the 1.0 Liberty view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each arc of the Liberty view was compared with sign-off's timing of the same port on the
signoff-7 layout, beside a run of sign-off's timing group on that layout: the setup and
hold arcs of the 146 inputs and the latest and earliest clock to output of the 323 outputs,
938 arcs at each corner. Pessimism removal was turned off in the session that stands for
sign-off, so that each port's figure is its worst over all its paths. That changed no
figure by more than 0.05 ps, so the choice of path was not a cause. Neither were the
parasitics, since the views' SPEF equals sign-off's but for its date line, nor the clock
tree, whose latency in the view is within 0.2 ps of sign-off's on the paths below. Two
causes account for every difference above 1 ps.

The first is in how the view was written. The timer that writes it takes the inputs of a
gate that carry one signal as switching together, where sign-off takes them one by one.
The netlist has such pairs behind several north and south inputs and ahead of some
``release_data`` outputs. For example ``cpl_port[1]`` reaches both A2 and A3 of an AO32
gate ahead of ``u_completion.c1_port[1]``, and at the fast corner its hold arc asks for
113.2 ps where sign-off asks for 106.1 ps. Written with the inputs timed one by one, the
arc asks for 105.9 ps. Timing them one by one brings the pessimism of up to 14.1 ps on
north setup, 12.8 ps on south hold and 9.1 ps on the north clock-to-output arcs down to
what the second cause leaves.

The second is a limit of a Liberty view, not of its writer. Many input buffers stand well
inside the block, so that their pins carry a long wire: the buffer of ``s_axi_awaddr[2]``
is 86 um from its pin, behind 14.5 fF of wire. The view gives that wire as the pin's
capacitance and starts its arcs from a clean edge at the pin. A driver at the chip then
sees the whole capacitance, unshielded by the wire's resistance, and is slower than into
the real wire, while the wire's own delay is counted again inside the arc. The data path
is therefore longer in the view, so its hold arcs are optimistic and its setup arcs
pessimistic. At the fast corner, with the BUFx4_ASAP7_75t_L of the block's constraints as
driver:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - ``s_axi_awaddr[2]`` to ``u_axi_slave.wr_addr[2]``, fast corner
     - sign-off (ps)
     - Liberty view (ps)
   * - driver, pin wire and input buffer
     - 33.1
     - 9.7 driver into 14.9 fF, 26.7 in the arc
   * - rest of the data path
     - 27.8
     - 27.9
   * - capture clock latency
     - 161.4
     - 161.6
   * - hold time
     - 5.5
     - 5.5
   * - hold requirement (latency plus hold time less data path)
     - 106.0
     - 102.9

The timer that writes the view gives sign-off's 60.9 ps for this data path when the port
carries the driving cell, so the difference lies only in splitting the wire from its driver
at the pin. It grows with the pin's capacitance in the view, as on the 1.0 layout with the
views written as for release 1.1:

.. list-table::
   :header-rows: 1
   :widths: 22 12 33 33

   * - pin capacitance
     - inputs
     - hold arcs against sign-off, slow / fast (ps)
     - setup arcs against sign-off, slow / fast (ps)
   * - under 4 fF
     - 29
     - -0.2 to +0.4 / -0.2 to +0.4
     - -0.7 to +0.2 / -0.5 to +0.9
   * - 4 to 8 fF
     - 51
     - +0.2 to +1.7 / +0.2 to +1.4
     - -2.3 to -0.2 / -1.8 to -0.2
   * - 8 to 12 fF
     - 44
     - +1.1 to +4.3 / +0.9 to +3.4
     - -4.9 to -1.4 / -3.6 to -0.6
   * - 12 fF and over
     - 22
     - +2.1 to +4.7 / +2.2 to +3.4
     - -5.4 to -2.7 / -3.6 to -2.3

A positive figure is optimistic, with a hold or setup requirement that is smaller in the
view than in sign-off. Revision 2 is a functional ECO and leaves the input buffers where they
are, so these differences remain in release 1.1.

Margins of the 1.1 Liberty view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A chip that times the block with the Liberty view of release 1.1 must add these margins to
the block's arcs, the largest that applies:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - arcs
     - margin (ps)
     - most optimistic, 1.0 layout / release 1.1 layout (ps)
   * - hold of the AXI4-Lite inputs (``s_axi_*``)
     - 6
     - 4.7 / 4.7
   * - hold of every other input
     - 3
     - 2.7 / 2.7
   * - every other arc
     - 1
     - 0.9 / 0.4

The margins were measured with BUFx4_ASAP7_75t_L driving every input, the driving cell of
the block's constraints. A chip that drives the inputs otherwise, or cannot spare the
margins, should time those paths with the netlist and SPEF views, which agree with
sign-off. ``make views-timing-rev2`` holds every arc to its margin.

The figures in this section were measured before the port timing script read each data
path's ends to full precision; the timer's JSON report gives four digits, up to a
picosecond at the latest input arrivals. Measured again so on release 1.1's layout (the
tables under Port timing of release 1.1), the most optimistic arcs are unchanged (4.7,
2.7 and 0.4 ps), the ranges by interface move by at most 0.6 ps, and every arc is within
its margin.

The 1.0 layout with the views written as for release 1.1 gave these ranges of the view
against sign-off, by interface. The interfaces not listed agree within 1 ps in both.

.. list-table::
   :header-rows: 1
   :widths: 14 26 15 15 15 15

   * - interface
     - figure (ps, optimistic positive)
     - 1.0, slow
     - 1.1, slow
     - 1.0, fast
     - 1.1, fast
   * - north
     - input setup
     - +0.1 to -14.1
     - +0.1 to -3.0
     - -0.1 to -7.9
     - +0.1 to -2.8
   * - north
     - input hold
     - +2.6 to -9.9
     - +2.7 to -0.1
     - +2.5 to -5.0
     - +2.5 to -0.1
   * - north
     - clock to output, latest
     - +0.5 to -8.1
     - +0.5 to -0.8
     - +0.1 to -5.2
     - +0.1 to -0.4
   * - north
     - clock to output, earliest
     - +0.1 to -9.1
     - +0.1 to -0.5
     - +0.1 to -5.5
     - +0.1 to -0.2
   * - south
     - input setup
     - -0.4 to -7.1
     - +0.2 to -1.3
     - 0.0 to -2.4
     - 0.0 to -0.5
   * - south
     - input hold
     - +0.6 to -12.8
     - +0.7 to -0.1
     - +0.4 to -7.2
     - +0.4 to -0.1
   * - AXI4-Lite
     - input setup
     - 0.0 to -5.4
     - 0.0 to -5.4
     - +0.7 to -3.6
     - +0.9 to -3.6
   * - AXI4-Lite
     - input hold
     - +4.5 to -0.6
     - +4.7 to -0.1
     - +3.4 to -0.4
     - +3.4 to -0.2

Port timing of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below come from ``make views-timing-rev2`` on the layout of release 1.1,
beside the sign-off run signoff-rev2-1 on that layout (setup +53.5 ps, hold +4.6 ps). The
first tables compare each interface as for release 1.0. The last give, for each
interface, the most optimistic and the most pessimistic arc of the Liberty view against
sign-off, with the margin above. Every one of the 1,876 arcs is within its margin. The
views of release 1.1 were read alone without a warning in each mode at each corner
(``make views-check-rev2``).

.. include:: views_timing_1_1.rst


The 1 GHz grade
---------------

The 1 GHz grade (release 1.2) takes release 1.1's place on the die: the outline, the pins
with their shapes, places and order, the reserved stripes and the supply pins are those of
release 1.1, and its LEF view is release 1.1's. core_clk runs at 1 GHz and cfg_clk at
500 MHz, made by the block's own gate as before, so the chip drives ``cfg_phase`` and runs
its AXI4-Lite master on the same edges (Clocks and the AXI4-Lite master). The block's
AXI4-Lite ports leave 1,250 ps of each 2.0 ns cfg_clk cycle to the master's side, and
every other port keeps the budget of release 1.0 in picoseconds.

Clock insertion
~~~~~~~~~~~~~~~

On the grade's signed-off layout (signoff-1ghz-2) the clock tree reaches the 6,880 register
and macro clock pins from the ``core_clk`` pin in 234.3 to 289.6 ps at the slow corner and
137.9 to 173.8 ps at the fast corner (``make grade-checks``, on the views' parasitics). The
port registers' mean arrival is 243.5 ps slow and 145.2 ps fast, with 16.1 ps of spread,
and the port budgets count from that mean. The chip's tree balances the registers on the
other side of each interface against it, as for release 1.0.

Views of the grade
~~~~~~~~~~~~~~~~~~

The views are committed under ``views/1.2/`` with the same files as release 1.0, built
from the grade's database by ``make grade-views`` (``grade-views-update`` copies them). The
Liberty views are written with the inputs of a gate timed one by one, as for release 1.1.
Every input drives one buffer beside its pin and every output is driven from one, so no
wire lies between a pin and its first cell, and the arcs need no margin of their own:
``make grade-views-timing`` compares every arc of the Liberty views with sign-off's timing
of its port and fails on a difference of more than 1 ps either way.
``make grade-views-timing-fail`` writes the views the old way (release 1.0's writer) and
shows the comparison failing on them. ``make grade-views-check`` reads the views alone
without a warning in each mode at each corner.

Port timing of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The tables below come from ``make grade-views-timing`` on the grade's layout, beside the
sign-off run signoff-1ghz-2 on that layout (setup +15.8 ps, hold +8.7 ps), arranged as for
release 1.1. All 1,876 arcs of the Liberty views agree with sign-off within 1 ps; the
largest difference is 0.8 ps, pessimistic, on ``grant_data[52]`` setup at SS. The port
figures are measured from each port's worst path in both sessions, with the path's ends
read to full precision; the JSON report alone gives four digits, a picosecond at the 1.4 ns
arrivals of the AXI4-Lite inputs, and had shown two arcs at 1.1 ps that were that rounding.
The views of the grade were read alone without a warning in each mode at each corner
(``make grade-views-check``).

.. include:: views_timing_1_2.rst


Release 1.3
-----------

Release 1.3 is the 1 GHz grade laid out again with spare cells for metal-only changes, and
it takes release 1.2's place on the die. The outline, the pins with their shapes, places
and order, the reserved stripes and the supply pins are those of release 1.2, and sign-off
holds the ports, pins, pin order and outline to release 1.2's routed DEF. Clocks, port
budgets and the chip's side of every interface are those of the grade (The 1 GHz grade).

The layout is new, from the grade's netlist, so a chip that takes release 1.3 takes all of
its views together. The netlist and the GDS carry 57 spare groups, 912 cells named
``spare_gNN_*``, spread over the standard-cell area. The 741 logic spares have every input
on their group's tie-low net and every output unconnected, so a chip-level netlist check
will find those open outputs. The 114 spare flops take 0 from their tie cell in every
functional cycle, 110 of them on core_clk and 4 on cfg_clk.

Views of release 1.3
~~~~~~~~~~~~~~~~~~~~

The views are committed under ``views/1.3/`` with the same files as release 1.0, built
from release 1.3's database by ``make spares-views`` (``spares-views-update`` copies
them) and written as the grade's. ``make spares-views-check`` reads them alone in each
mode at each corner, and ``make spares-views-timing`` compares every arc of the Liberty
views with sign-off's timing of its port and fails on a difference of more than 1 ps either
way. The LEF has release 1.2's pins. The netlist, the parasitics and the Liberty views
differ from release 1.2's, because placement, the clock tree and timing repair were run
again, so release 1.2's timing views don't describe this layout. The port paths were
repaired after the clock tree and again after routing with 40 ps of setup margin beyond
the budgets, which leaves room for a gate added later in the metal alone (cqm specification, Spare cells for
metal-only changes).



Scan of release 1.3
~~~~~~~~~~~~~~~~~~~

The spare flops are stitched into the eight chains with every other scan flop, so the
chains are longer than release 1.2's. The scan chain view lists them in shift order with
the others.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - flops each
     - ``scan_out``
     - note
   * - 0 and 1
     - 871
     - inverted
     - an odd number of inverting hops
   * - 2 to 7
     - 872
     - true
     - an even number of inverting hops

These are the chains of layout-spares-6, 6,974 flops with the 114 spares. The chains are
stitched by location after the last global placement, so another layout can give other
lengths, and the scan chain view of ``views/1.3/`` is the reference.

Port timing of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below come from ``make spares-views-timing`` on the layout of release 1.3,
beside the sign-off run signoff-spares-2 on that layout (setup +40.7 ps, hold +8.3 ps),
arranged as for the grade. All 1,876 arcs of the Liberty views agree with sign-off within
1 ps; the largest difference is 0.5 ps, pessimistic, on AXI4-Lite clock-to-output arcs at
SS (``s_axi_wready``, ``s_axi_awready``, ``s_axi_bresp[0]``, ``s_axi_rdata[17]``). The
clock tree is new, so the insertion delays differ from release 1.2's: sign-off gives a
mean core_clk arrival of 232.2 ps at SS and 136.0 ps at FF.

.. include:: views_timing_1_3.rst


Release 1.4
-----------

Release 1.4 is revision 3 at 1 GHz, laid out again with release 1.3's spare groups, and it
takes release 1.3's place on the die. The outline, the pins with their shapes, places and
order, and the supply pins with the M6 to M9 straps are those of release 1.3, and sign-off
holds the ports, pins, pin order and outline to release 1.3's routed DEF. The reserved
stripes are those of the table in Chip routes over the block, one track lower than release
1.3's, with a 17th M7 stripe at the east edge. Clocks, port budgets and the chip's side of
every interface are the grade's, with one change on the completion port: while a queue
return waits, ``cpl_ready`` is low for one to four cycles.

Software gains QUEUE_RETURN (0x034) and reads ID 0x43514D03. Its recovery from a double
error writes the event's queue there, as the interface specification gives in Completion
and release, so a queue no longer keeps the lost event's place until a core reset. The
lock does not hold the register, so only that recovery may write it.

Views of release 1.4
~~~~~~~~~~~~~~~~~~~~

The views are committed under ``views/1.4/`` with the same files as release 1.0, built
from release 1.4's database by ``make rev3-views`` (``rev3-views-update`` copies them) and
written as the grade's. ``make rev3-views-check`` reads them alone in each mode at each
corner, and ``make rev3-views-timing`` compares every arc of the Liberty views with
sign-off's timing of its port and fails on a difference of more than 1 ps either way. The
LEF differs from release 1.3's only in the M6 and M7 obstructions, which leave release
1.4's stripes open. The netlist, the parasitics and the Liberty views are new.

Scan of release 1.4
~~~~~~~~~~~~~~~~~~~

The eight chains hold 873 flops each, 6,984 in all with the 114 spare flops, and every
chain has an odd number of inverting hops, so every ``scan_out`` is inverted. The chains
are stitched by location after the last global placement, and the scan chain view of
``views/1.4/`` is the reference.

Port timing of release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below come from ``make rev3-views-timing`` on the layout of release 1.4, beside
the sign-off run signoff-rev3-1 on that layout (setup +34.4 ps, hold +8.4 ps), arranged as
for the grade. All 1,876 arcs of the Liberty views agree with sign-off within 1 ps; the
largest difference is 0.8 ps, pessimistic, on the AXI4-Lite clock-to-output arc of
``s_axi_rdata[1]`` at SS. The clock tree is new, so the insertion delays differ from
release 1.3's: sign-off gives a mean core_clk arrival of 221.5 ps at SS and 132.3 ps at
FF.

.. include:: views_timing_1_4.rst


Release 1.5
-----------

Release 1.5 is release 1.4 with the bound on queue returns, laid out again from its own
synthesis, and it takes release 1.4's place on the die. The outline, the pins with their
shapes, places and order, the supply pins with the M6 to M9 straps and the reserved
stripes are those of release 1.4, and sign-off holds the ports, pins, pin order and
outline to release 1.4's routed DEF. Clocks, port budgets and the chip's side of every
interface are release 1.4's.

Software sees one change. A QUEUE_RETURN write with strobe 0 high is taken only while a
double error awaits its return, and is otherwise answered SLVERR and changes nothing. The
recovery writes a return for every double error, also for an event whose queue is at or
above NUM_QUEUES, and a return that it writes and that is answered SLVERR means that the
block and the ordering logic must be reset together (``doc/interface.rst``, Queue return).
Firmware written for release 1.4 that returns only the double errors it recovers works
unchanged.

Views of release 1.5
~~~~~~~~~~~~~~~~~~~~

The views are committed under ``views/1.5/`` with the same files as release 1.0, built
from release 1.5's database by ``make bound-views`` (``bound-views-update`` copies them)
and written as release 1.4's. ``make bound-views-check`` reads them alone in each mode at
each corner, and ``make bound-views-timing`` compares every arc of the Liberty views with
sign-off's timing of its port. The LEF is byte for byte release 1.4's. The netlist, the
parasitics and the Liberty views are new.

Scan of release 1.5
~~~~~~~~~~~~~~~~~~~

The eight chains hold 6,990 flops with the 112 spare flops: chains 0 and 1 hold 873 and
invert their output, and chains 2 to 7 hold 874 and do not. The chains are stitched by
location after the last global placement, and the scan chain view of ``views/1.5/`` is
the reference.

Port timing of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tables below come from ``make bound-views-timing`` on the layout of release 1.5,
beside the sign-off run signoff-bound-1 on that layout (setup +37.2 ps, hold +7.7 ps),
arranged as for the grade. All 1,876 arcs of the Liberty views agree with sign-off within
1 ps; the largest difference is 0.7 ps, pessimistic, on the clock-to-output arc of
``elig_queue[0]`` at SS. The clock tree is new, so the insertion delays differ from
release 1.4's: sign-off gives a mean core_clk arrival of 231.3 ps at SS and 140.4 ps at
FF.

.. include:: views_timing_1_5.rst
