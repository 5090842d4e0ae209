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
that cross it to the mesh, in stripes of 2.56 um in every 10.24 um, horizontal
on M6 and vertical on M7. The block draws no signal, clock or supply shape in
them. The LEF abstract leaves the stripes open and obstructs the rest of M1 to
M7, so the chip's router sees exactly where it may cross. Nothing else of the
chip may route through the block.


Power
-----

The block's supply pins, VDD and VSS, are on M9 and belong to its M8 and M9
mesh. The chip connects its own grid to them. The block's static drop is held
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
operation. The macros have no scan access. The order and length of each chain
are set when the chains are stitched.


Hand-off views
--------------

``make views`` builds the hand-off views from the routed database into
``build/cqm/views/``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - content
   * - GDS
     - full layout, with each macro as an empty cell of its name, since the
       kit ships no layout of it
   * - LEF
     - abstract with the pin order above, the open stripes and the M9 supply
       pins
   * - Liberty
     - timing views of the block at the slow and fast corners, each written
       with that corner alone loaded
   * - netlist
     - routed Verilog netlist with the scan chains stitched
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the func mode as the router read them; the shift mode's
       are ``constraints/shift.sdc``
