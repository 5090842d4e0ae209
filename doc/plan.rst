cqm specification
=================

The block ``cqm`` is the consumer-queue credit and inflight-limit manager of the
load balancer. It records every event that the scheduler grants, keeps the event
in the consumer port's history list until the consumer completes it, counts the
events in flight per queue and per port against programmed limits, drives the
eligibility vectors back to the scheduler, and returns credits to the
producers' pools. Sustained throughput is one grant and one completion per
cycle.

The block is implemented flat, as one level named ``cqm``, on ASAP7 at 800 MHz.
It was planned at about 48,000 standard cells and eight ``fakeregfile_128x64``
macros (128 words of 64 bits, one read and one write port). The first synthesis
at the full queue count of 128 gave 35,174 cells, so NUM_QUEUES stays at 128 and
the planned size is the measured one, 39,280 cells at RTL freeze. What is seen at the
ports and registers, cycle by cycle, is specified in the cqm interface
specification.


Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 22 14 46

   * - unit
     - module
     - clock
     - job
   * - grant ingress
     - ``cqm_grant_ingress``
     - core_clk
     - accepts the 64-bit schedule record, registers it, and sends the
       increment and the history write
   * - history list
     - ``cqm_history``
     - core_clk
     - 64 ports of 16 entries, with head, tail and occupancy in flops and the
       entries in eight ``cqm_hist_ram`` macros of eight ports each
   * - completion engine
     - ``cqm_completion``
     - core_clk
     - pops the oldest entry of a port, checks its code, and sends the
       release, the decrement and the credit return
   * - counter bank
     - ``cqm_counter_bank``, ``cqm_limit_counter``
     - core_clk
     - NUM_QUEUES queue and 64 port counters with their limits, merged
       update, registered eligibility, one ``cqm_limit_counter`` for each
   * - credit pools
     - ``cqm_credit_pools``
     - core_clk
     - eight pools with programmed sizes, which collect returns and issue
       credit updates
   * - register access
     - ``cqm_axi_slave``, ``cqm_csr``
     - cfg_clk, core_clk
     - AXI4-Lite slave and register map for limits, pool sizes, counters,
       status and error injection

The macros, the clock gates and the reset synchronizers sit behind wrappers
(``cqm_hist_ram``, ``cqm_clock_gate``, ``cqm_cfg_clock`` and
``cqm_reset_sync``). NUM_QUEUES is the sizing parameter. It is 128 as planned,
and any value from 96 to 128 is accepted. It is set after the first synthesis
to come nearest the planned cell count, and it does not change the throughput.
Eligibility bits at or above NUM_QUEUES are held low.


Records and history entries
---------------------------

The grant record and the release record share one 64-bit format.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - port
     - [63:58]
     - consumer port, 0 to 63
   * - queue
     - [57:51]
     - queue, 0 to NUM_QUEUES - 1
   * - pool
     - [50:48]
     - producer credit pool, 0 to 7
   * - hash
     - [47:32]
     - flow hash, carried unchanged
   * - handle
     - [31:0]
     - event handle, carried unchanged

A history entry is one 64-bit macro word. The port is given by the entry's
address, so it is not stored.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - entry bits
     - content
   * - [57:0]
     - record bits [57:0]
   * - [62:58]
     - ``ecc[4:0]``, an extended Hamming code over the queue and pool fields
   * - [63]
     - even parity over entry bits [47:0] (hash and handle)

The code covers ten data bits ``d[9:0]`` = record[57:48], so ``d0`` to ``d2``
are the pool and ``d3`` to ``d9`` the queue. In a codeword of positions 1 to
14, the check bits take positions 1, 2, 4 and 8, and ``d0`` to ``d9`` take
positions 3, 5, 6, 7, 9, 10, 11, 12, 13 and 14 in that order. Each check bit is
the XOR of the data bits whose position has its bit set:

* ``ecc[0]`` (c1) = d0 ^ d1 ^ d3 ^ d4 ^ d6 ^ d8
* ``ecc[1]`` (c2) = d0 ^ d2 ^ d3 ^ d5 ^ d6 ^ d9
* ``ecc[2]`` (c4) = d1 ^ d2 ^ d3 ^ d7 ^ d8 ^ d9
* ``ecc[3]`` (c8) = d4 ^ d5 ^ d6 ^ d7 ^ d8 ^ d9
* ``ecc[4]`` = XOR of ``d[9:0]`` and ``ecc[3:0]`` (overall parity)

On a read, the syndrome ``s`` is the sum of the positions k in {1, 2, 4, 8}
whose stored check bit differs from the one recomputed from the stored data,
and ``o`` is the XOR of the stored ``d[9:0]`` and ``ecc[4:0]``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - o
     - s
     - outcome
   * - 0
     - 0
     - clean
   * - 1
     - 0, 1, 2, 4 or 8
     - single error in a check bit, data used as stored (corrected)
   * - 1
     - 3, 5, 6, 7, 9 to 14
     - single error in the data bit at position s, which is flipped
       (corrected)
   * - 1
     - 15
     - double error
   * - 0
     - not 0
     - double error

A parity error in the hash or handle is reported when entry bit 63 differs from
the XOR of entry bits [47:0].

Queue and port counts and their limits are 11 bits wide. The history list holds
at most 64 × 16 = 1,024 events, and all of them can belong to one queue, so a
queue count must reach 1,024 = 2\ :sup:`10`, which takes 11 bits. A port holds
at most 16 events, so its eligibility is held to the lower of its limit and 16.


Pipeline
--------

Cycle numbers count core_clk cycles from the cycle in which a transfer is taken
at the pins.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - cycle
     - grant
     - completion
   * - 0
     - record taken at the north pins, queue and port decoded into the
       eligibility flops
     - port taken at the south pins
   * - 1
     - eligibility at the pins counts the grant, list checked for room, tail
       and occupancy updated, counters incremented, encoded entry registered
       beside the macros
     - head and occupancy looked up, list popped, read issued to one macro
   * - 2
     - macro word written
     - macro data, or the bypass, selected, decoded and registered
   * - 3
     -
     - counters decremented, release queued, credit returned to its pool,
       error logs updated
   * - 4
     -
     - release offered at the north pins
   * - 5
     -
     - eligibility shows the decrement, and the earliest credit update is
       offered

Grant to eligibility at the pins takes one cycle, against the specification's
limit of five. The eligibility flops sit under their pins and drive them
directly. A retiming register there would widen the reservation described
below, so there is none.

The counter update is one cycle wide, so back-to-back grants to one queue need
no forwarding. Every counter forms count + 1 and count - 1 from its own
register while the queue number is decoded, so the critical path is the decode,
the merge select and the write mux. A counter that receives an increment and a
decrement in the same cycle keeps its value. Each counter and each limit
register has its own clock gate.

A completion that reads, in cycle 1, the entry that the macro writes at the end
of the same cycle takes the data from the write register. The macro's
read-during-write result is never used.

A grant and a completion for the same port that reach the history list in the
same cycle are ordered completion first. A completion that finds the list empty
is accepted, pops nothing, sends no release and is logged as an error. A grant
for a queue at or above NUM_QUEUES is stored, changes no queue counter and is
logged. A single error in the queue or pool field is corrected and the
completion proceeds normally. A double error pops the entry and decrements the
port count, but leaves the queue count and the pool unchanged because their
fields can't be trusted, and sends no release, because the record has no field
that could mark it as untrusted. The entry's handle is kept in the ECC_HANDLE
register, so that software can retire that event in the ordering logic and
return its credit, and in revision 3 return the queue's place (see Revision 3:
the queue return). A parity error in the hash or handle is logged and the
release is still sent. An AXI register can flip
chosen bits of the next history write, so every error case can be reached from
the ports.


Eligibility and ELIG_RESERVE
----------------------------

The frozen scheduler grants at most one event per cycle, to a queue and port
whose bits it sampled high at the end of the previous cycle, and it can grant
the same queue in consecutive cycles. The bit shown in cycle y + 1 counts every
grant taken at the pins up to and including cycle y. It is high only while that
count plus ELIG_RESERVE is within the limit, and for a port within the lower of
its limit and 16.

ELIG_RESERVE follows from the scheduler's one-cycle response. The bit shown in
cycle y + 1 misses two grants, the one taken in cycle y + 1 on the bit of
cycle y and the one taken in cycle y + 2 on this bit. With G(t) the grants
taken up to cycle t, a grant in cycle t needs the bit of cycle t - 1 high, so
G(t - 2) + 2 ≤ limit and G(t) ≤ G(t - 2) + 2 ≤ limit. ELIG_RESERVE is
therefore 2, and a scheduler that answered one cycle later would need 3. No
count passes its limit whatever the scheduler grants.

The reserve of 2 alone would leave the last place below every limit unused
under sparse grants, and a queue or port with a limit of 1 never eligible,
although one event in flight is within that limit. When the bit of cycle y is
low, no grant is taken in cycle y + 1, so the bit of cycle y + 1 misses only the
grant of cycle y + 2 and may rise with one place left. The block raises a bit
on its last place only in a bit that was low in the cycle before, and only in
every second cycle, on a phase shared by every queue and port. Without the
shared phase, a queue and a port with one place left each could show their
bits in alternate cycles and never be granted together. With it and the
reserve of 2, a limit of 1 gives one event at a time, a queue fills to its limit
under back-to-back and sparse grants, and only a limit of 0 leaves a queue never
eligible. With a reserve of 3, a limit of 1 also leaves a queue never eligible,
and sparse grants fill a queue only to one below its limit. Decrements
are not anticipated, so a completion raises a bit two cycles after its
decrement, which only delays eligibility.

A grant for a queue or port whose bit was low in the cycle before the grant is
still counted and stored, and sets a sticky error bit. The check uses a
registered copy of the vectors, the bits that the scheduler sampled, because
the bits shown in the grant's own cycle already count the grants in flight.
The last of back-to-back grants at a limit therefore sets nothing. A grant
that finds its port's list full, which can happen only after such an error, is
dropped, logged with its queue and pool, and changes no counter. A limit
written below the present count holds the bit low until the count falls.
Limits reset to 0, so nothing is eligible until software programs them.


Release FIFO and completion flow control
----------------------------------------

Releases leave through an eight-entry FIFO at the north edge. ``cpl_ready`` is
driven from a flop. It is raised for the next cycle only while the free
entries, counted from registered state, exceed the completions already in the
pipeline by at least one. That count includes a transfer in the present cycle,
so a completion that ``release_ready`` stalls is never lost.

The depth follows from the time a completion holds its slot. The decision made
in cycle -1 already reserves room for a transfer in cycle 0, and that
completion stays in the pipeline in cycles 1 to 3 and in the FIFO in cycle 4,
so a slot is held for six cycles. At one completion per cycle with
``release_ready`` high, each decision sees one FIFO entry and four completions
in the pipeline, so it needs 8 - 1 ≥ 4 + 1 with eight entries, or a depth of
at least six. Eight entries sustain one completion per cycle and leave two to
absorb short stalls of ``release_ready``. Four entries would have run at
4 / 6, about 67%.


Credit pools
------------

The block never creates credits. The producers of a pool start with its size,
given to them by software when it programs the size, and spend one credit for
each event. Each completion that sends a release returns one credit to the
event's pool, so without errors the credits in the producers, in events in
flight and in the pool add up to the size. A size write changes only the bound against
which returns are checked and offers nothing, and software changes the
producers' credits by the same amount. A core reset alone loses the credits in
the pools and in events in flight, so the producers' credit counters must be
reset with the block, and software hands out the sizes again.

Each of the eight pools counts returned credits up to its programmed size. The
pools offer one credit update per cycle on ``credit_valid``, chosen round robin
among the pools that hold credits. The offered pool and count are held while
``credit_valid`` is high. When the update is taken, the offered count is
subtracted from the pool, so a return that arrives while an update waits is
never lost. A return that would raise a pool above its size is dropped and
logged. Pool sizes reset to 0.


Clocks
------

``core_clk`` enters on the west edge at 800 MHz (1.25 ns). ``cfg_clk`` runs at
400 MHz and is made inside the block by ``cqm_cfg_clock``, a clock gate on
``core_clk`` that opens in every second cycle. Its enable is the input
``cfg_phase``, which is high in each core cycle whose closing edge is a cfg_clk
edge. The chip's AXI master is clocked on the same phase, so both ends agree
without a clock output. Both clocks come from one tree and are synchronous, and
there are no asynchronous clocks.

The gate passes the high phase of ``core_clk``, so cfg_clk is high for 0.625 ns
and low for 1.875 ns. The constraints therefore create cfg_clk on the gate
output with ``create_generated_clock -edges {1 2 5}``, which rises on the first
edge of core_clk, falls on its second and rises again on its fifth. A plain
divide-by-2 definition would model a 1.25 ns high phase that the gate never
produces, so pulse width and gating checks would be wrong. Because every
cfg_clk edge is a core_clk edge, paths between the two domains are timed in one
core cycle and need no exception.


Resets
------

Each domain has its own asynchronous active-low reset, ``core_rst_n`` and
``cfg_rst_n``. Each is synchronized by two flops in its own domain, and later
registers drive the domain's synchronous reset, because ASAP7 scan flops have
no asynchronous reset. The cfg domain has one such register, so it is in reset
from the second of its clock edges after the input is first sampled low until
the second edge after it is first sampled high. The core domain has two, one
cycle later, so that the AXI slave can see two cycles ahead whether the core
runs without reading the synchronizer's first stage, which must feed only the
second. The clock must run during reset.

* A core reset alone clears every counter, pointer, pool, limit, pool size,
  error log, injection register and the release FIFO. It holds both
  eligibility vectors low and holds ``grant_ready``, ``cpl_ready``,
  ``release_valid`` and ``credit_valid`` low. The AXI slave keeps running. Its
  ready outputs are gated by a cfg_clk register loaded from the last stage
  of the core reset synchronizer and the register after it, so they are low in every cfg cycle
  that holds a core cycle of the reset, and no core_clk register drives an AXI
  output. They rise with the first cfg cycle that lies wholly after the reset.
  Macro contents are not cleared, because no entry is read before it is
  written.
  An access that the slave accepted before a core reset is answered with its
  normal timing, SLVERR if the reset cut it short and OKAY only if it was
  performed, so the bus never waits on the core domain and never reports an
  access that did not happen.
* A cfg reset alone returns the AXI slave to idle and abandons an access in
  progress without a response. Limits, counts and traffic are unaffected.


Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - mode
     - constraints
     - clocks and settings
   * - func
     - ``constraints/func.sdc``
     - core_clk 1.25 ns, cfg_clk 2.5 ns generated on the gate output,
       ``scan_en`` held at 0
   * - shift
     - ``constraints/shift.sdc``
     - core_clk 10 ns (100 MHz), ``scan_en`` held at 1, so every clock gate
       passes every edge and cfg_clk equals core_clk

In the RTL, ``scan_en`` is only the test enable of the clock gates, and
``scan_out`` is tied low. The flops are swapped for scan flops after the
floorplan and stitched by location into eight chains after the second global
placement. All flops but the four of the reset synchronizers are on a chain, so
a synchronizer stage feeds nothing but the next, and the frozen netlist gives
chains of 852 and 853 flops.


Port timing budgets
-------------------

Port delays count from the mean clock arrival at the registers. The block
keeps the rest of the cycle, less the setup uncertainty of 40 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 40

   * - ports
     - outside
     - inside
     - what uses it
   * - north (grant, eligibility, release)
     - 500 ps
     - 1,250 - 500 - 40 = 710 ps
     - queue and port decode and a two-way select into the eligibility
       flops, plus the wire across the band
   * - south (completion, credit)
     - 650 ps
     - 1,250 - 650 - 40 = 560 ps
     - wire only, every port has its flop under the pin
   * - AXI4-Lite on cfg_clk
     - 1,250 ps
     - 2,500 - 1,250 - 40 = 1,210 ps
     - wire and one AND gate, every output comes from cfg_clk registers
   * - clock phase, resets, scan
     - 500 ps
     - 710 ps
     - ``cfg_phase`` to the gate's enable and to one flop
   * - every port in shift
     - 4 ns
     - 10,000 - 4,000 - 40 = 5,960 ps
     - scan in and out

Each eligibility bit forms both compares, with and without a grant at the pins,
before the grant's queue number arrives, so the pins only decode the queue and
port numbers and select one of the two results. Hold is checked with 8 ps of
uncertainty and input delays of 0.


Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.6:1 with the long edges north and south, sized
for 52% utilization counting padding and macros. The pre-synthesis estimate is:

* 41,000 logic cells at about 0.11 um\ :sup:`2` with padding, 4,510 um\ :sup:`2`
* 7,000 scan flops at 0.39 um\ :sup:`2` (``SDFHx1``, 1.35 um wide plus two
  sites of 0.054 um, by 0.27 um), 2,730 um\ :sup:`2`
* eight macros of 8.36 by 33.6 um, 2,247 um\ :sup:`2`

This is 9,490 um\ :sup:`2` in all. At 52% the core needs 18,250 um\ :sup:`2`,
so the width is √(18,250 × 1.6) = 171 um and the height 171 / 1.6 = 107 um.
Snapped to 396 rows of 0.27 um and 3,167 sites of 0.054 um, this is 171.0 by
106.9 um, at 51.9%.

At RTL freeze the outline was recomputed from the frozen netlist by
``flow/outline.py``, with the padding rule of the placement, and again when the
second review's cases R13, R15 and R16 changed the RTL and added 1,878 cells,
which had raised the floorplan's utilization to 54.6%. The present netlist has
39,280 cells of 5,927 um\ :sup:`2` (6,863 flops counted at scan size),
589 um\ :sup:`2` of padding on 20,213 cells and 2,247 um\ :sup:`2` of macros,
8,764 um\ :sup:`2` in all. The outline is the die, exactly 1.6:1 at 170.208 by
106.380 um, and the core lies 2.16 um inside it, 165.888 by 102.060 um, at
51.8% utilization. The smaller netlist is why the block is smaller than the
estimate.

Bands and pins
~~~~~~~~~~~~~~

The counter bank fills the north band, laid out in the order of its eligibility
pins, so each registered bit sits under its pin and its wire runs straight
north on M5. ``elig_queue`` spans the west part of the north edge and
``elig_port`` the east part, each in bit order from west to east. The grant and
release pins lie between them, above the ingress stage and the release FIFO.

The north edge carries 324 pins (66 grant, 192 eligibility and 66 release). Its
171 um hold 171 / 0.048 = 3,562 M5 tracks. Even if the M5 straps took a fifth
of them, about 2,850 would stay free, close to nine per pin. The segments are
sized in proportion to their pin counts, about 68 um for ``elig_queue``, 70 um
for grant and release and 34 um for ``elig_port``, or about 0.53 um (eleven
tracks) per pin. The tight resource is therefore the routing under the edge,
with the reserved stripes and the padding, not the pin count.

The eight macros sit in the south band, 33.6 um high, flush with the south core
edge. They form two groups of four. The outer pairs of each group are
mirrored so that the M4 pins of two macros face one shared channel, and the two
macros beside the middle face the middle. The completion engine, the pointer
array and the credit pools sit between the two groups, under the 24 completion
and credit pins, so that read addresses and data travel at most half the row.
Read data of the two middle macros leave straight towards their mux. Turned
the other way, they ran back under and over their own macro, and the first
detailed-routing call left its knots there.

The west edge carries 133 pins on 107 um: the AXI4-Lite ports, ``core_clk``, the
resets, ``cfg_phase`` and the scan ports. The cfg_clk gate, the reset
synchronizers and the registers of the AXI4-Lite handshake sit at that edge. The
rest of register access is placed in the middle of the die, as described below.

Register access
~~~~~~~~~~~~~~~

The floorplan has no region or fence for register access, so the placer puts it
where its nets pull it. In the layout of release 1.0 (the signoff-7 layout) only
the handshake registers sit at the west pins. The request buffers, the register
decode and the read registers sit in the middle of the die, with the counter
bank to the north, the credit pools to the south and the completion engine to the
east. The floorplan picture drawn by ``make unit-picture`` shows them in red.
Positions are cell centres in um from the lower-left corner of the 170.208 by
106.380 um die, whose centre is (85.1, 53.2). The west pins span y = 37.9 to
104.2 um, and the AXI4-Lite pins have their centroid at y = 76.7 um. Cells are
counted without taps, fillers and macros, 43,370 in all.

.. list-table::
   :header-rows: 1
   :widths: 20 12 10 22 36

   * - unit
     - cells
     - share
     - centroid (um)
     - cells in the west, middle and east thirds
   * - counter bank
     - 28,166
     - 64.9%
     - (75.1, 75.9)
     - 42%, 31%, 27%
   * - history list
     - 7,388
     - 17.0%
     - (125.1, 44.1)
     - 5%, 21%, 74%
   * - completion engine
     - 2,593
     - 6.0%
     - (98.9, 40.4)
     - 0%, 96%, 4%
   * - credit pools
     - 1,902
     - 4.4%
     - (78.3, 20.3)
     - 1%, 99%, 0%
   * - register access
     - 2,136
     - 4.9%
     - (72.1, 53.7)
     - 19%, 79%, 2%
   * - grant ingress
     - 1,107
     - 2.6%
     - (79.7, 82.1)
     - 26%, 48%, 26%

.. list-table::
   :header-rows: 1
   :widths: 52 10 18 20

   * - registers of register access
     - count
     - centroid (um)
     - x range (um)
   * - handshake and state of ``u_axi_slave`` (ready, valid, full, ``state``,
       ``s_axi_bresp``, ``core_ok``), ``u_csr.write_ack`` and ``u_csr.phase_q``
     - 16
     - (6.5, 64.3)
     - 3.3 to 12.3
   * - request buffers ``wr_data``, ``wr_addr``, ``wr_strb`` and ``rd_addr``
     - 56
     - (57.6, 69.1)
     - 51.4 to 76.3
   * - read registers ``far_data``, ``near_data``, ``read_data``,
       ``s_axi_rdata``, ``s_axi_rresp`` and their flags
     - 112
     - (75.8, 53.5)
     - 4.5 to 87.1
   * - injection registers and ``status``
     - 74
     - (81.4, 47.1)
     - 74.8 to 86.7
   * - error logs (counts, last port, queue, pool, entry and handle)
     - 125
     - (90.8, 39.8)
     - 81.1 to 119.7
   * - ``u_axi_slave`` in all
     - 104
     - (54.9, 63.9)
     - 3.3 to 77.8
   * - ``u_csr`` in all
     - 279
     - (84.2, 45.6)
     - 4.9 to 119.7

The registers of ``u_axi_slave`` span y = 47.4 to 72.5 um and those of
``u_csr`` y = 22.0 to 79.5 um. Of the west third of the core (x below 57.5 um)
``u_axi_slave`` has 52 of its registers and ``u_csr`` 5, and one of the two
``s_axi_rresp`` bits sits at the pins.

The reason is in the nets. Register access is 4.9% of the cells, but it writes
and reads the counter bank, which holds 65% of them and spans the whole north
band. Each data bit ``wr_data[10:0]`` reaches 203 to 205 register pins, and the
byte strobe ``wr_strb[0]`` reaches 1,626. The write address reaches the 192
limit clock gates and the 88 pool-size bits, and the read mux brings 399
registers to each of the 11 ``far_data`` bits. The 112 AXI4-Lite pins, against
this, connect to 67 input and 43 output registers. The placer therefore draws
the request buffers and the read registers to the middle of the bank. The error
logs follow the completion engine and the credit pools, which report the
events.

.. list-table::
   :header-rows: 1
   :widths: 20 16 20 9 11 12 12

   * - path
     - register-access side
     - other side
     - cells
     - farthest pair (um)
     - with the register-access side at the west edge (um)
     - routed length (um)
   * - write data
     - 36 request buffers
     - 2,310 register pins (2,112 in the counter bank, 88 in the credit pools)
     - 2,862
     - 129.5
     - 186.2
     - 19,051
   * - write address and enable
     - 10 request buffers
     - 365 register and gate pins (192 limit gates, 88 pool-size bits)
     - 662
     - 111.1
     - 161.3
     - 7,761
   * - counter read mux (``counter_rd_*``)
     - 11 ``far_data`` registers
     - 4,249 registers (4,224 in the counter bank)
     - 6,535
     - 131.2
     - 184.3
     - 58,270
   * - pool and local read mux (``pool_rd_*``)
     - 32 ``near_data`` registers
     - 425 registers (176 in the credit pools)
     - 330
     - 110.1
     - 181.8
     - 4,135
   * - AXI4-Lite inputs
     - 67 registers
     - 71 pins
     - 215
     - 110.2
     - not computed
     - 4,682
   * - AXI4-Lite outputs
     - 43 registers
     - 41 pins
     - 86
     - 85.0
     - not computed
     - 3,411

The farthest pair is the largest distance from one register or pin on the
register-access side to a register or pin that its logic cone reaches. The next
column gives the same distance with the register-access side moved to the west
core edge at its own height. The routed length of the read muxes leaves out the
counter and pool registers' own nets (20,273 and 6,119 um), because the counters
use them too.

A west placement would serve worse. Moving the request buffers and the read
registers to the west edge lengthens the farthest branch of each wide tree by 50
to 72 um, in trees that reach 365 to 4,249 register and gate pins. It would
shorten only the AXI4-Lite wires, which are timed on cfg_clk with 1,210 ps
inside the block. On the signoff-7 layout the AXI4-Lite inputs need 147.7 ps and
the outputs arrive 592.0 ps after the clock edge at the slow corner (cqm
integration, Port timing of the views). The paths from the request buffers through the decode and the read
mux end on core_clk registers and are timed in one core cycle of 1.25 ns (see
Clocks), so they are the ones that gain from short wires.

Revision 2 adds the configuration lock to the register decode, one flop and 30
to 60 gates that decode the write address and gate the write strobe. They lie in
the write address and enable cone, whose cells have their centroid at
(73.3, 56.6) um. In the layout of revision 2 (eco-rev2-1) its 59 added cells
have their centroid at (70.4, 52.9) um and LOCK stands at (67.0, 66.2) um, in
the middle of the die with that cone. One gate of the write-response decode
stands at the west edge beside ``s_axi_bresp``.

The figures come from the final DEF of release 1.0, measured by::

    python3 scripts/unit_placement.py --def build/cqm/final/cqm.def --lef LEF... --routed

with the technology, standard-cell and macro LEF files that the layout checks
read. The placed DEF gives the same register positions within 0.1 um, and 2,015
cells (4.8%) of register access before the clock tree and the repairs. Synthesis
keeps the module path only in the names of registers, clock gates and macros.
Every other cell takes the unit that most of its neighbours carry, by the rule
of the unit picture, and the script's count of 41,515 of 44,191 instances with a
unit on the placed DEF equals the picture's. A path is the logic cone between
named registers, or pins, and the register data and gate enable pins that it
reaches. Distances are Manhattan distances between cell centres. The script
measures placement only, so the slack of these paths was not measured with it.

Reserved tracks
~~~~~~~~~~~~~~~

A quarter of the M6 and M7 tracks over the block are reserved for chip routes
that cross it to the mesh. M6 and M7 have a pitch of 0.064 um, so a period of
10.24 um holds 160 tracks. The stripes run over the whole block, horizontal on
M6 and vertical on M7. They carry routing blockages in the layout, hold no
signal, clock or supply shape, and are left open in the LEF abstract.

The share counts the tracks over the die, its width across each layer's
direction over the pitch: 2,659 on M7 (170.208 um) and 1,662 on M6 (106.380 um).
The die is not a whole number of periods, so a stripe of 40 tracks in every
period is not enough on its own. In releases 1.4 and 1.5 the stripes start at track 59
(3.776 um) of each period, which fits a 17th M7 stripe inside the die, 680
tracks or 25.6%. The height holds only ten M6 periods, so the M6 stripes are 42
tracks wide, 420 tracks or 25.3%, and each M6 stripe keeps the 40 tracks that it
had. Releases 1.0 to 1.3, which are rebuilt as released, start at track 60 with
40 tracks on both layers and reserve 24.1% of each layer's tracks.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. The grid consists
of:

* M1 and M2 rails along the rows
* M5 straps over the rows and across the macros' M4 supply pins
* M6 and M7 straps in the free part of each stripe period, where M7 joins
  M6 to M8 because those two share a direction, 0.3 um above the stripe of
  releases 1.0 to 1.3, a place that releases 1.4 and 1.5 keep
* an M8 and M9 mesh, with the block's supply pins on M9

Static drop must stay within 2.5% per rail with 3 mW per macro.

Padding
~~~~~~~

Every scan flop and every cell with five or more pins gets one site (0.054 um)
of padding on each side, through placement, legalization and every repair
step. Pins are counted as the signal pins of the cell's LEF, because supply
pins are rails with no pin access. The padding list, the placement settings and
the acceptance report use this one definition.


Clock tree
----------

One tree from ``core_clk`` serves every flop, the clock gates of the counters,
limits and port pointers (192 + 192 + 64 = 448 with NUM_QUEUES at 128), the
cfg_clk gate and the macros' ``wclk`` and ``rclk``.

Every ``cqm_clock_gate`` uses ICGx3 or larger. The largest group behind one gate
is a port's 13 pointer flops (head 4, tail 4, occupancy 5 bits), 13 × 0.48 =
6.2 fF of clock pins, about 7.5 fF with its wire. From the kit's tables, at
20 ps input slew, the slew at the clock pins is:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25

   * - gate
     - TT
     - SS
   * - ICGx1
     - 68 ps
     - 110 ps
   * - ICGx2
     - 36 ps
     - 58 ps
   * - ICGx3
     - 26 ps
     - 42 ps

The limit is 60 ps at TT. ICGx1 misses it, and ICGx3 is the smallest gate that
stays under it at SS too. The cfg_clk gate uses the same cell.

Nets from the root to the last buffer level route on M5 and M6 only, apart from
pin access, and stay outside the reserved stripes, as the die's yield rules
require. Skew is held within 80 ps, and the macros' clock pins are balanced to
the flops that launch and capture their data.


Targets
-------

The specification's targets are locked in ``signoff/cqm.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - target
     - specification
   * - core_clk
     - 800 MHz (1.25 ns), setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS
       and FF (0.77 V, 0 C)
   * - cfg_clk
     - 400 MHz (2.5 ns), gated from core_clk and synchronous, no asynchronous
       clocks
   * - shift
     - core_clk at 100 MHz (10 ns)
   * - uncertainty
     - 40 ps setup, 8 ps hold
   * - skew and slew
     - core_clk skew within 80 ps, clock-pin slew at most 60 ps at TT
   * - port budgets
     - 500 ps north, 650 ps south, 1,250 ps AXI4-Lite on cfg_clk, 500 ps for
       the other west ports, 4 ns for every port in shift
   * - throughput
     - one grant and one completion per cycle (100%)
   * - grant to eligibility
     - at most five cycles
   * - cells
     - about 48,000 standard cells estimated, 39,280 measured at RTL freeze,
       96,000 as the locked ceiling
   * - outline
     - rectangle of 1.6:1 at 52% utilization counting padding and macros,
       fixed at RTL freeze
   * - layers
     - M1 to M7 for signals, M8 and M9 for power, clock above the leaves on M5
       and M6, 25% of M6 and M7 tracks reserved
   * - padding
     - one site on each side of every scan flop and every cell with five or
       more signal pins
   * - Vt share
     - SLVT at most 35% of instances, LVT unrestricted
   * - IR drop
     - static drop at most 2.5% per rail, with 3 mW per macro


The 1 GHz grade
---------------

The 1 GHz grade is ``cqm`` for dies whose load balancer runs core_clk at 1 GHz.
It has the function of revision 2, the configuration lock, and takes the place
of release 1.1 on the die. The outline of 170.208 by 106.380 um, the pins with
their shapes, places and order, the reserved stripes and the supply pins are
those of release 1.1. The grade is a new layout from synthesis, not an ECO, and
it is released as 1.2. Releases 1.0 and 1.1 are kept as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - level
     - ``cqm_1ghz``, laid out in ``build/cqm_1ghz``
   * - sign-off configuration
     - ``signoff/cqm_1ghz.toml``, which includes the locked
       ``signoff/cqm_1ghz.limits.toml``
   * - constraints
     - ``constraints/cqm_1ghz/func.sdc`` for the functional mode and
       ``constraints/cqm_1ghz/shift.sdc`` for scan shift, whose timing is
       that of release 1.0
   * - flow
     - ``flow/grade.mk``, with the flow configuration ``flow/grade_config.mk``
   * - RTL
     - ``rtl/`` with revision 2's patch from ``eco/``, then the grade's own
       patches from ``eco/1ghz/`` in name order (``make grade-sources``)
   * - release
     - 1.2

The testbench of revision 2 is used unchanged. A patch of the grade keeps the
behaviour at every port cycle for cycle, so the same testbench must pass on
it.

Clocks and modes
~~~~~~~~~~~~~~~~

core_clk has a period of 1.000 ns. cfg_clk is made by the same gate as in
release 1.0, open in every second core cycle under ``cfg_phase``, and is
created on the gate output with ``-edges {1 2 5}``. Its period is 2.000 ns,
high for 0.5 ns and low for 1.5 ns. Scan shift still runs at 10 ns. Setup is
checked at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV and an
uncertainty of 40 ps for setup and 8 ps for hold on every clock.

.. list-table::
   :header-rows: 1
   :widths: 12 32 56

   * - mode
     - constraints
     - clocks and settings
   * - func
     - ``constraints/cqm_1ghz/func.sdc``
     - core_clk 1.000 ns, cfg_clk 2.000 ns generated on the gate output,
       ``scan_en`` held at 0
   * - shift
     - ``constraints/cqm_1ghz/shift.sdc``
     - core_clk 10 ns (100 MHz), ``scan_en`` held at 1, so every clock gate
       passes every edge and cfg_clk equals core_clk

Port budgets
~~~~~~~~~~~~

The outside budgets are those of release 1.0 in picoseconds, because the
scheduler and the mesh stop keep their own delays. The block's share of each
port therefore shrinks by the whole change of the period, 250 ps on core_clk
and 500 ps on cfg_clk.

.. list-table::
   :header-rows: 1
   :widths: 28 14 34 24

   * - ports
     - outside
     - inside
     - inside in releases 1.0 and 1.1
   * - north (grant, eligibility, release)
     - 500 ps
     - 1,000 - 500 - 40 = 460 ps
     - 710 ps
   * - south (completion, credit)
     - 650 ps
     - 1,000 - 650 - 40 = 310 ps
     - 560 ps
   * - AXI4-Lite on cfg_clk
     - 1,250 ps
     - 2,000 - 1,250 - 40 = 710 ps
     - 1,210 ps
   * - clock phase, resets, scan
     - 500 ps
     - 1,000 - 500 - 40 = 460 ps
     - 710 ps
   * - every port in shift
     - 4 ns
     - 10,000 - 4,000 - 40 = 5,960 ps
     - 5,960 ps

Hold is checked with 8 ps of uncertainty and input delays of 0, as in
release 1.0.

Limits
~~~~~~

The grade's targets are locked in ``signoff/cqm_1ghz.limits.toml``. Static IR
drop is computed with 3.75 mW a macro, the 3 mW of release 1.0 scaled from
800 MHz to 1 GHz, because the macros' dynamic power grows with the clock. The
other targets are those of release 1.0 (see Targets), among them skew within
80 ps, SLVT at most 35% of instances and static drop at most 2.5% per rail.

Area
~~~~

The outline is fixed, so area has little room. The core is the placement rows,
378 rows of 3,072 sites, 165.888 by 102.060 um or 16,930.5 um\ :sup:`2`. The
floorplan check accepts a utilization of 52% ± 2 points, so cells, padding,
taps and macros may take at most 54%, 9,142 um\ :sup:`2`. Release 1.0 measured
52.34% at its floorplan (signoff-7), which leaves about 280 um\ :sup:`2` for
growth. Every RTL patch of the grade counts against it, and the utilization at
the floorplan is checked after each synthesis. SLVT swaps keep the footprint,
so they are tried before upsizing and restructuring.

The grade's first synthesis at 1.0 ns (synth-1ghz-1) measured 52.29% at the
floorplan, about 289 um\ :sup:`2` below the end of the band.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - synth-1ghz-1
     - count
     - um\ :sup:`2`
   * - standard cells
     - 39,607
     - 5,939.9
   * - padding
     -
     - 590.6
   * - taps
     -
     - 75.7
   * - macros
     - 8
     - 2,247.2
   * - total, 52.29% of the core
     -
     - 8,853.4

Paths that need work
~~~~~~~~~~~~~~~~~~~~

The figures at 1 GHz are the 800 MHz slack less 250 ps on the same layout. They
are estimates and were not timed.

.. list-table::
   :header-rows: 1
   :widths: 34 26 18 22

   * - path
     - at 800 MHz
     - expected at 1 GHz, same layout
     - inside budget at 1 GHz
   * - ``credit_ready`` (south input) into the credit offer register
     - +185.4 ps, worst of release 1.0 (signoff-7)
     - about -65 ps
     - 310 ps
   * - ``grant_data`` queue field (north input) through the queue decode and
       the last-place select into an eligibility flop
     - 992.6 ps arrival at placement (place-2), longer since the last-place
       select was added
     - about -60 ps
     - 432 ps from the pin
   * - write address through the write strobe into the 192 limit clock gates
     - +53.5 ps, worst of release 1.1 (signoff-rev2-1)
     - about -196 ps
     - one core cycle
   * - macro read into the release FIFO
     - 218 ps clock to output in the macro's typical view, 10% more with the
       late derate
     - not estimated, to be measured
     - one core cycle

At 1.0 ns the eligibility flop's required time is 1,000 - 40 - 27.8 = 932.2 ps
with the setup time of place-2, which leaves 432 ps after the 500 ps outside.
The grant pins stay in the middle of the north edge, so the queue field still
crosses to the far eligibility flops.

The means of closing these paths are tried in this order:

#. Synthesis for delay with SLVT allowed beside LVT. Flops and clock buffers
   stay LVT, SLVT goes only on paths that need it, and its share is measured
   after each stage.
#. Placement that follows the data flow, with the credit pools under the
   ``credit_`` pins and the completion engine and release FIFO between the
   macro groups and the north pins. Placement alone can't shorten the queue
   field's wire across the north band.
#. One buffer next to each pin. Every input drives one buffer beside its pin
   and every output is driven from one, so the pin's capacitance is one
   cell's. This also removes the long pin wires that made the Liberty views of
   releases 1.0 and 1.1 optimistic on input hold (cqm integration, Views of
   release 1.1), and the grade's views must agree with sign-off within 1 ps
   on every arc.
#. RTL changes that keep the port behaviour, only where a report shows a path
   that synthesis, placement and the clock tree can't close. Each is a patch
   of its own in ``eco/1ghz/``, applied after revision 2's. Examples are a
   late select for ``credit_ready``, a limit index decoded into a register
   when the write is accepted, and a queue predecode beside the grant pins
   that feeds both halves of the north band.

Timing exceptions
~~~~~~~~~~~~~~~~~

No timing exception may start at ``wr_req``, ``phase_q``, the LOCK flop or the
write strobe. The strobe is high for one core cycle. A limit written one cycle
late would judge a grant in the next cycle on the old limit while the slave
still answers OKAY, and a zero-delay simulation can't show it. A multicycle
path is allowed only from the held request registers ``wr_addr``, ``wr_data``
and ``wr_strb``, which can't change until the write response is taken. It
needs a formal proof or an assertion in the grade's own RTL patch or in a
checker file of its own, because the testbench is locked.

The grade's constraints hold no exception. ``constraints/cqm_1ghz/func.sdc``
contains the two clocks and their uncertainty, ``scan_en`` held at 0, the
derates (5% on every cell and 10% on the macro's cell delay, because the macro
has a typical view only), the driving cell and loads, and the input and output
delays of the port budgets above. It has no false path, multicycle path,
maximum or minimum delay, clock group or disabled arc, and neither has
``constraints/cqm_1ghz/shift.sdc``.

Hold
~~~~

SLVT in the data paths makes hold at FF harder. The flow repairs hold at both
corners, and its final timing must agree with sign-off's within 1 ps. The flow
of release 1.0 estimated its worst hold path about 5 ps kinder than sign-off
(signoff-7), and that difference is traced and removed first.

Layout
~~~~~~

The grade runs release 1.0's layout stages and hooks in ``build/cqm_1ghz``, with the same
floorplan, macro places, stripes, padding, clock tree settings and routing layers. Three
settings differ (``flow/grade_config.mk``, ``flow/grade.mk``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - reason
   * - SLVT logic in synthesis
     - the first lever of the plan; the flops and the clock gates keep their LVT and RVT
       libraries
   * - each port's cell moved beside its pin before repair, and locked once legalized
     - one cell's capacitance at each pin, and no pin-to-buffer wire in the timing views;
       timing repair after the clock tree had moved 88 of them up to 32 um away
   * - scan listings written to the grade's reports
     - the stitch script wrote them to release 1.0's reports by default

Placement that follows the data flow, the second lever, was not needed: with release
1.0's macro places the worst path met by +9.6 ps at placement and +15.8 ps at sign-off, so
the macro places were kept. No RTL patch was needed either.

Results
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - value
     - run
   * - cells, SLVT share after synthesis
     - 39,116, 3.7%
     - synth-1ghz-1
   * - utilization at the floorplan
     - 52.29%
     - synth-1ghz-1
   * - setup at placement, ideal clocks
     - +9.6 ps
     - layout-1ghz-3
   * - setup, func SS, at sign-off
     - +15.8 ps (``credit_ready``)
     - signoff-1ghz-2
   * - ``grant_data`` into an eligibility flop
     - +35.6 ps
     - signoff-1ghz-2
   * - write strobe into a limit clock gate
     - +139.8 ps
     - signoff-1ghz-2
   * - macro read into the completion pipeline
     - +73.9 ps
     - signoff-1ghz-2
   * - hold, FF, both modes
     - +8.7 ps
     - signoff-1ghz-2
   * - SLVT share of the routed layout
     - 0.51%
     - signoff-1ghz-2, own script
   * - farthest cell from its pin
     - 4.9 um
     - signoff-1ghz-2, own script

The records are in ``runs/`` (synth-1ghz-1, layout-1ghz-1 to -3, signoff-1ghz-1 and -2,
final-timing-1).


Spare cells for metal-only changes
----------------------------------

Release 1.3 is the 1 GHz grade laid out again with groups of spare cells, so that a later
fix can be made in the metal and via layers alone. The netlist, the constraints, the
outline and the pins with their shapes, places and order are those of release 1.2, which
it replaces on the die, and the function, clocks, port budgets and limits are the grade's.
It is a new layout from the grade's synthesized netlist, not an ECO of release 1.2.
Releases 1.0 to 1.2 are kept as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - level
     - ``cqm_1ghz_spares``, laid out in ``build/cqm_1ghz_spares``
   * - sign-off configuration
     - ``signoff/cqm_1ghz_spares.toml``, which includes the locked
       ``signoff/cqm_1ghz_spares.limits.toml`` with the grade's targets, and holds the
       ports, pins, pin order and outline to release 1.2's routed DEF
   * - netlist and constraints
     - the grade's synthesized netlist and ``constraints/cqm_1ghz/``, unchanged
   * - flow
     - ``flow/spares.mk``, with the flow configuration ``flow/spares_config.mk``
   * - spare groups
     - ``flow/spare_cells.tcl``, after the last global placement and before the scan
       chains are stitched
   * - release
     - 1.3

Spare groups
~~~~~~~~~~~~

A group holds the cells of the commonest small fixes, each of the smallest drive that the
dont-use list allows, which leaves out the fractional drives such as INVxp33. The logic
cells are LVT, or SLVT in the groups beside the port paths (see Port paths), and the flops
are LVT in every group.

.. list-table::
   :header-rows: 1
   :widths: 22 10 20 20

   * - cell
     - count
     - sites each
     - sites with padding
   * - INVx1
     - 2
     - 3
     - 6
   * - BUFx2
     - 1
     - 5
     - 5
   * - NAND2x1
     - 2
     - 6
     - 12
   * - NOR2x1
     - 2
     - 6
     - 12
   * - AND2x2
     - 1
     - 6
     - 6
   * - OR2x2
     - 1
     - 6
     - 6
   * - AOI21x1
     - 1
     - 8
     - 8
   * - OAI21x1
     - 1
     - 8
     - 8
   * - AO22x1
     - 1
     - 9
     - 11
   * - XOR2x1
     - 1
     - 12
     - 12
   * - TIELOx1
     - 1
     - 3
     - 3
   * - SDFHx1
     - 2
     - 25
     - 54
   * - group
     - 16
     -
     - 143

The tie cell ``spare_gNN_tie`` drives the group's net ``spare_gNN_tie_lo``, which holds
every logic input of the group low, and every logic output is left open. The other cells
are named ``spare_gNN_<kind>_<k>``, with the kinds inv, buf, nand2, nor2, and2, or2,
aoi21, oai21, ao22, xor2 and flop. The logic cells, the tie cells and the tie nets are
dont_touch, so that no repair removes or sizes them. The flops are left free, because the
clock tree builder stops on a dont_touch flop.

The spare flops are scan flops and must shift like every other. The scan swap at the
floorplan is the only step that connects SE to ``scan_en``, and a spare made later with
SE tied low would load D in shift and break its chain. The flops are therefore made as
SDFHx1 after the last global placement and before the chains are stitched, with D on the
tie net, SE on ``scan_en`` and SI left open, and the stitch puts them on the eight chains
with every other scan flop. Only D and the logic inputs are tied. The clock pins are on
the free-running core_clk tree, with no clock gate on the way, except in the two groups
beside the AXI4-Lite slave, whose flops are on cfg_clk.

A fix that needs state takes a spare flop and rewires only its D. A register with an
enable takes the group's AO22 with one of its inverters as the hold mux. The design resets
synchronously, so a reset is an AND2 or a NOR2 of the group on D.

Places
~~~~~~

Groups are placed over standard cells only, in two rows each, the logic cells and the tie
cell in the lower row and the flops in the upper.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - kind
     - groups
     - place
   * - grid
     - 42
     - a grid of 9 columns by 6 rows over the core, at a pitch of 165.888 / 9 = 18.43 um
       by 102.060 / 6 = 17.01 um, less the 4 points on macros (columns 1 and 7 of the
       two lower rows) and the 8 points in the channels (columns 0, 2, 6 and 8 of the two
       lower rows). A group that would overlap a macro is moved beside it.
   * - channel
     - 8
     - two in each of the four channels between the macro pairs (x = 10.52 to 24.56,
       41.28 to 55.38, 114.71 to 128.82 and 145.54 to 159.58 um), at a quarter and three
       quarters of the macro height
   * - dense
     - 2
     - the 9 um bin with the most named cells of the counter bank, register access
       (``u_csr``) and the completion engine, unless another group lies within 6 um
   * - slvt
     - 3
     - SLVT logic at the end register of the worst paths from ``credit_ready`` and
       ``cpl_valid``, and at the middle cell of the worst path from the grant pins, as
       found at global placement
   * - cfg
     - 2
     - 3 um above and below the mean of the AXI4-Lite slave's named cells, with the flops
       on cfg_clk

Every placed standard cell must lie within 20 um of a group, in Manhattan distance from
the cell's centre to the mean of the group's cell centres. A cell inside a grid box is at
most half a pitch from its point each way, 9.22 + 8.51 = 17.72 um, and the rest of the
20 um is left for groups that legalization or a macro edge moves. A grid that skips the
macros leaves a cell at the foot of a 14 um channel up to 39.9 um from a group, hence the
channel groups. Their places are 8.4 um, a quarter of the 33.6 um macro height, from the
channel's ends and middle, so a channel cell lies at most 7.0 + 8.4 = 15.4 um from one.
The grid points in the two lower rows that fall in a channel stand at the heights of the
channel groups, so they are left to them.

Register access has no dense group of its own, because its densest bin, at (88.1, 41.9)
um, lies 5.8 um from a group. The spare check measures the reach on the placed DEF in
continuous integration and on the routed DEF at sign-off. It also gives, for each clock
domain, the largest distance from a register to a spare flop of that domain, for which no
limit is set. The figures are under Results.

.. include:: spare_groups.rst

Area
~~~~

A site is 0.054 by 0.27 um, or 0.01458 um\ :sup:`2`. The padding rule (see Padding)
applies to the spares as to every cell, so the AO22, with five signal pins, and each flop
take one site of padding on each side. A group's logic and tie cells take 89 sites,
1.30 um\ :sup:`2`, and its two flops 54 sites, 0.79 um\ :sup:`2`, so a group takes 143
sites or 2.08 um\ :sup:`2`. The 57 groups take 118.8 um\ :sup:`2`, 0.70 points of the
16,930.5 um\ :sup:`2` core.

The floorplan DEF holds no spare, so the band of 52% ± 2 points is judged on the placed
DEF, which counts the spares and their padding. The other DEFs are read for information.

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - DEF of layout-spares-6
     - utilization
     - use
   * - floorplan, before the spares
     - 52.29%
     - information
   * - global placement, after the spares and the stitch
     - 53.94%
     - information
   * - placed
     - 53.97%
     - judged, PASS
   * - routed
     - 55.13%
     - information

Global placement adds the port buffers and the timing-driven repair, 0.95 points, so the
DEF after the spares reads 52.29 + 0.95 + 0.70 = 53.94%, and placement's later repair adds
0.03 points. The placed DEF of release 1.2 (layout-1ghz-3) read 53.27% with 912 cells
fewer, which are the spares. The 65 groups of layout-spares-1 to -3, which still made the
grid points in the channels, took 0.80 points and read 54.07% on the placed DEF, above the
band. The routed DEF adds the clock tree and the hold buffers and lies above the band. It
is not judged, because the band is that of the floorplan check.

Port paths
~~~~~~~~~~

A gate added in the metal alone, such as a spare AND2x2 with its detour wire, costs 30 to
39 ps at SS with OCV. In release 1.2, ``credit_ready`` met by +15.8 ps, ``cpl_valid`` by
+15.9 ps and the grant decode by +35.6 ps (signoff-1ghz-2), so none of them could take
one. The flavour of a cell is a base layer, so an SLVT swap can't make that room in a
metal-only change. After the clock tree, the paths of the port registers are therefore
repaired by threshold-voltage swaps alone with 40 ps of setup margin beyond the port
budgets. The repair runs with the maximum delay of every port widened by 40 ps, and the
constraints are then read again as they stand.

On layout-spares-6 after the clock tree, with parasitics estimated from placement, the
worst setup slack of each port group was (ps):

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - ports
     - before
     - after
     - worst path after the repair
   * - north inputs
     - 19.3
     - 46.2
     - ``grant_valid`` to the eligibility flop of ``g_queue[48]``
   * - north outputs
     - 27.7
     - 64.6
     - ``u_completion.read_pointer[1]`` to ``release_data[63]``
   * - south inputs
     - 15.8
     - 47.7
     - ``credit_ready`` to ``u_credit_pools.credit_count[10]``
   * - south outputs
     - 29.6
     - 53.0
     - ``u_credit_pools.credit_count[6]`` to ``credit_count[6]``
   * - AXI4-Lite inputs
     - 416.9
     - 406.9
     - ``s_axi_wvalid`` to ``u_axi_slave.wr_data[8]``
   * - AXI4-Lite outputs
     - 426.6
     - 426.6
     - ``cfg_reset`` to ``s_axi_awready``
   * - clock phase and resets
     - 196.3
     - 196.5
     - ``cfg_phase`` to the enable of the cfg_clk gate

All seven groups met 40 ps after the tree. The repair reports only the worst path of each
group. The routed wires took most of it back: sign-off on layout-spares-6 as routed gave
the south inputs +19.3 ps and the north inputs +31.3 ps (signoff-spares-1), and the worst
``credit_ready`` path still held six LVT cells. The post-route ECO stage therefore keeps the
same margin (``ECO_PORT_MARGIN``, ``flow/eco_spares.mk``). Final timing's functional
sessions give each port group's worst setup slack, and a group under 40 ps is repaired by
threshold-voltage swaps alone against the widened budgets. A swapped cell has the same
size and the same pin and obstruction shapes, so it keeps its place and its wires
(eco-spares-2: 92 cells, no wire removed).

Sign-off setup slack of each port group at SS, on the layout after that stage
(signoff-spares-2; ps):

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 54

   * - ports
     - routed
     - after the ECO
     - worst path at sign-off
   * - north inputs
     - 31.3
     - 40.7
     - ``grant_valid`` to the eligibility flop of ``g_queue[65]``
   * - north outputs
     - 61.0
     - 70.2
     - ``u_completion.release_valid_q`` to ``release_data[10]``
   * - south inputs
     - 19.3
     - 40.9
     - ``credit_ready`` to ``u_credit_pools.credit[1][5]``
   * - south outputs
     - 66.1
     - 75.1
     - ``u_credit_pools.credit_count[8]`` to ``credit_count[8]``
   * - AXI4-Lite inputs
     - 406.7
     - 406.7
     - ``s_axi_wvalid`` to ``u_axi_slave.wr_data[19]``
   * - AXI4-Lite outputs
     - 441.1
     - 441.1
     - ``cfg_reset`` to ``s_axi_awready``
   * - clock phase and resets
     - 211.5
     - 211.5
     - ``cfg_phase`` to the enable of the cfg_clk gate

The routed column is final timing's reading before the ECO stage, which equals
signoff-spares-1's on the south inputs (+19.3 ps). The second column is sign-off's, and
final timing after the stage read the same.

Paths that can't take a metal-only gate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A path with less than 40 ps of setup slack at SS can't take a gate added in the metal
alone. At sign-off on release 1.3 no path has less: the worst of the 30,498 timed ends has
+40.7 ps. The gate's own 30 to 39 ps leave little for its detour wire on the tightest ends,
so these are listed as the ones where a metal-only gate needs an SLVT spare close by or a
short detour. Of the ends under 50 ps, taken from the table of every end's slack that
signoff-spares-2 wrote for the functional mode at SS:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - starting at
     - ends under 45 ps
     - ends under 50 ps
     - least slack (ps) and end
   * - ``credit_ready``
     - 18
     - 28
     - +40.9, ``u_credit_pools.credit[1][5]``
   * - ``grant_valid``
     - 5
     - 15
     - +40.7, eligibility flop of ``g_queue[65]``
   * - ``grant_data[51]`` to ``[60]``
     - 3
     - 19
     - +40.9, ``u_grant_ingress.err_inelig_port``
   * - registers of the credit pools
     - 0
     - 5
     - +46.2, ``u_credit_pools.credit[0][5]``

Every other end has 50 ps or more, and the outputs 70.2 ps or more. Shift mode has over
5.5 ns.

The SLVT groups were placed at the worst paths of global placement, and their centres lie
0.72, 1.30 and 0.80 um from the cells named in their notes on the routed DEF. The clock
tree and the repair then moved the worst paths. The worst ``credit_ready`` path after the
tree ends at ``u_credit_pools.credit_count[10]``, 5.69 um from ``spare_g52``.

Layout
~~~~~~

Release 1.3 runs the grade's layout stages and hooks in ``build/cqm_1ghz_spares``. These
settings differ (``flow/spares_config.mk``, ``flow/spares.mk``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - setting
     - reason
   * - spare groups made after the last global placement and before the chains are
       stitched
     - the groups take their places among cells already spread, and the stitch puts the
       spare flops on the chains as any scan flop
   * - cells of every clock trunk net padded by four sites on each side, set again in
       every session that legalizes after the clock tree
     - in release 1.2 a trunk buffer abutted a leaf buffer of its net, and the router
       joined their pins with a 0.61 um M2 strap (``clknet_7_80__f_core_clk``), off the
       clock's M5 and M6 layers. The acceptance report now reads trunk shapes strictly,
       so every shape of a trunk net off M5 and M6 must lie over a single pin of that net.
   * - port paths repaired after the clock tree with 40 ps of added setup margin, by
       threshold-voltage swaps alone
     - room for a metal-only gate (see Port paths)
   * - M6 at its whole global-routing capacity from the die's south edge to 1 um above
       the macros (36.76 um), M2 and M4 at theirs in the south margin below the core,
       and the flow's adjustment of 0.25 elsewhere
     - over the macros, whose obstructions block M2 and M4, M6 is the only horizontal
       layer, and at the flow's adjustment it kept six tracks a gcell edge. The grade's
       last global route overflowed by one track on 28 edges over three macros
       (layout-1ghz-3). The read data of banks 5 to 7 cross under bank 4 to their
       multiplexer west of it, partly in the south margin, where no cell stands and the
       south pins are on M5.
   * - detailed routing starts only with no global-route overflow after the last repair
     - an overflow left to detailed routing ends as violations that its calls don't clear
   * - nets named by violations that stay through the router's four calls routed
       afresh, at most twice
     - the router's further calls go on from its own wires, so violations at the macro
       pin columns stayed through all four
   * - trunk nets that the strict reading fails on the routed block routed afresh, at
       most twice
     - the padding does not stop every jog off M5 and M6 where a trunk pin sits in a
       reserved M6 stripe
   * - post-route ECO timed as final timing times (``flow/eco_spares.mk``)
     - the ECO stage of releases 1.0 to 1.2 timed all scenes in one session, on the
       router's extraction and with the constraints read before the parasitics, and read
       hold at FF 1.7 ps kinder than sign-off on release 1.0 (final-timing-1). The
       decision and the figures before and after now come from final timing's sessions,
       one mode at one corner each, and the repair session reads their parasitics.
   * - post-route ECO keeps the port paths' 40 ps margin by threshold-voltage swaps in
       place (``ECO_PORT_MARGIN``)
     - the routed wires took back most of the margin given after the tree
       (signoff-spares-1); a swapped cell of the same size and pin shapes keeps its wires

The routing settings came from six layouts. M6 whole over the macros alone overflowed by
226 tracks, 225 of them at the edges where crossing nets enter or leave a macro
(layout-spares-1), the band from the south edge removed them, and 9 violations that
outlasted the router's calls were cleared by routing their 7 nets afresh (layout-spares-2
and -3). Two full M2 and M4 edges in the south margin (layout-spares-4) brought those
layers' whole capacity there, and an M4 jog of 0.67 um on ``clknet_leaf_33_core_clk``
beside clock gates in a reserved M6 stripe (layout-spares-5) brought the trunk reroute.

Results
~~~~~~~

The utilization is given under Area, and the port groups' setup after the tree and the
places of the SLVT groups under Port paths.

.. list-table::
   :header-rows: 1
   :widths: 40 34 26

   * - figure
     - value
     - run
   * - spare groups and cells
     - 57 groups, 912 cells (741 logic, 57 tie, 114 flops, 4 of them on cfg_clk)
     - layout-spares-6
   * - farthest cell from a group, of 43,751 cells
     - 18.04 um (``output743``, from ``spare_g41``), the same on the placed DEF
     - layout-spares-6, routed DEF
   * - farthest register from a spare flop of its domain
     - core_clk 16.79 um (6,757 registers, 110 spare flops), cfg_clk 51.81 um (107
       registers, 4 spare flops, ``u_cfg_reset_sync.first_stage_n``)
     - layout-spares-6, routed DEF
   * - wiring of the spares
     - 855 spares and 57 tie cells, 0 faults, 7,423 of 7,423 SE pins on ``scan_en``
     - layout-spares-6, routed DEF
   * - scan chains
     - 6,974 flops with the 114 spares, 871 in chains 0 and 1 and 872 in chains 2 to 7
     - layout-spares-6
   * - trunk cells padded
     - 1,032 cells of 506 trunk nets after the tree, 1,040 at global routing
     - layout-spares-6
   * - global route overflow after the last repair
     - none
     - layout-spares-6
   * - detailed routing
     - 30 violations after the first call and 26 after the fourth, 7 nets routed afresh,
       0 left
     - layout-spares-6
   * - acceptance report, strict trunk reading, routed DEF
     - PASS on reserved tracks, trunk layers and padding (20,332 padded instances, 6,974
       scan flops), after 1 trunk net was routed afresh
     - layout-spares-6
   * - setup and hold at sign-off
     - +40.7 ps at SS, +8.3 ps at FF in both modes; +19.3 ps at SS before the ECO stage's
       port margin
     - signoff-spares-2, signoff-spares-1
   * - setup of the port paths against the 40 ps margin
     - every group 40.7 ps or more after 92 threshold-voltage swaps in place, and no
       timed end under 40 ps (see Port paths)
     - eco-spares-2, signoff-spares-2
   * - scan shift through every chain, four-state reset
     - PASS, 8 chains, 904 shift cycles; PASS, 12 outputs known in all 400 cycles
     - signoff-spares-2, ``make spares-sim``
   * - the ECO stage's figures against sign-off
     - final timing equals sign-off in all eight figures to 0.000 ps
     - signoff-spares-2, ``make spares-final-timing-compare``


Revision 3: the queue return
----------------------------

Release 1.5 is the block that goes on the die in place of releases 1.3 and 1.4. Revision 3
adds the queue return, with which software gives back the place in a queue count that a
double error leaves taken, and it reserves the full quarter of the M6 and M7 tracks over
the die (see Reserved tracks). Release 1.4 took every return that was written. Release 1.5
takes a return only while a double error awaits it, so that the returns are never more than
the double errors. The outline, the pins with their shapes, places and order, and the
supply pins are those of release 1.3, and clocks, port budgets and limits are the grade's.
Each of the two releases is a new layout from its own synthesis with the settings of
release 1.3, spare groups included. Releases 1.0 to 1.4 are kept as they are.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - level
     - ``cqm_1ghz_spares``, laid out in ``build/cqm_bound`` (release 1.5) and
       ``build/cqm_rev3`` (release 1.4)
   * - sign-off configuration
     - ``signoff/cqm_bound.toml`` and ``signoff/cqm_rev3.toml``, which include the locked
       ``signoff/cqm_1ghz_spares.limits.toml`` and hold the ports, pins, pin order and
       outline to the routed DEF of the release before (1.4 and 1.3)
   * - RTL
     - the grade's copy of revision 2 with ``eco/rev3/rtl.patch``, made by
       ``make rev3-sources`` for release 1.4, and with ``eco/bound/rtl.patch`` after it,
       made by ``make bound-sources`` for release 1.5; the testbench change is
       ``eco/rev3/tb.patch``
   * - netlist and constraints
     - synthesized by ``make bound-synth`` and ``make rev3-synth`` with the grade's
       libraries and ``constraints/cqm_1ghz/``
   * - flow
     - ``flow/rev3.mk``, with the flow configuration ``flow/rev3_config.mk``, which is
       release 1.3's with the stripes of Reserved tracks; ``flow/bound.mk`` runs its goals
       for release 1.5 as ``bound-*``

Why the count stays raised
~~~~~~~~~~~~~~~~~~~~~~~~~~

A double error pops its entry and decrements the port count, but the queue field can't
be trusted, so no queue count is decremented. Before revision 3 nothing else lowers a queue
count, so each double error keeps one place of its queue until a core reset. A queue with
a limit of 1 (2 with ELIG_RESERVE = 3) is then never eligible again, and once CFG_LOCK is set
software can't raise the limit to make up for it. Software knows the event's queue from
its own records of the handle in ECC_HANDLE, as it knows the pool, so the repair lets it
give the place back.

Design
~~~~~~

QUEUE_RETURN (0x034) takes the queue number in a write with strobe 0 high, at the edge
at which every write takes effect. The configuration lock does not hold it, so the
recovery works after the lock is set. The interface specification, Queue return, gives the
rules cycle by cycle.

The completion engine holds the pending bit and the queue number. The return uses the
completion's queue-decrement slot, the one path into the counter bank that lowers a
queue count, in a cycle in which no completion in its cycle 3 decrements a queue. The
counter bank therefore still sees one queue decrement a cycle at most, and an increment of
the same queue in that cycle merges with it as with a completion's decrement. While a
return waits, ``cpl_ready`` is held low, so the completions already taken pass and the slot
comes free within four cycles, before the next AXI4-Lite write can take effect (eight core
cycles). A return only needs a free slot, so it costs one to four completion cycles of the
rate, once per double error.

A queue counter does not decrement at 0. A return that names an empty queue, by a software
error, would otherwise wrap the count to 2,047 and hold the queue ineligible until a core
reset. The floor acts on every queue decrement, so a miscorrected completion that meets a
count of 0 leaves it at 0 as well. Port counters are never 0 at a decrement and keep no
floor.

The completion's queue decrement and its enable are registered one stage earlier, in
cycle 2, from the corrected queue field, so that only a select of the queue number lies
between the registers and the 128 decoders of the counter bank. The floor is one test of
the count for 0 in each queue counter, and the count is formed by one adder with a step of
+1 or -1. Release 1.4 synthesizes to 39,949 cells and the eight macros with the grade's
settings, 833 cells and 71 um2 more than the grade's 39,116, with the new logic off the
worst paths (the worst path through it, from the registered enable to a queue count, has
+81.8 ps at synthesis). ID reads 0x43514D03.

The bound on returns
~~~~~~~~~~~~~~~~~~~~

The lock does not hold QUEUE_RETURN, because the recovery must work once the limits are
frozen. In release 1.4 a write that returns a place that no double error took therefore
lets a queue hold one event more than its locked limit, once for each write. Release 1.5
counts the double errors that await a return and takes a return only while that count is
above 0. The count rises with each double error, at the edge at which ECC_LOG counts it,
and falls with each return taken, and a double error and a return at one edge leave it as
it is, so neither is lost. It is eight bits wide and stops at 255, as the double error count
of ECC_LOG does. It can't pass that count, and once that count reads 255 the recovery
resets the block and the ordering logic together. A core reset clears it with the queue
counts, so a double error before the reset is never returned after it. A cfg reset leaves
it, as it leaves every core register.

The register access unit holds the count, beside the double error log, and judges a
return in the same cycle in which the lock judges a write, the core cycle that ends at the
write's M1. A return refused is answered SLVERR, as a write refused by the lock is, so that
software sees that nothing was returned. The refusal acts only on the return's enable and
on the write's acknowledge, and leaves the write strobe that every other register decodes
as it was, since that strobe reaches every limit register.

The block can't tell which queue a double error's event belonged to, so the bound is on
the number of returns, and the recovery returns every double error, also one whose queue
is at or above NUM_QUEUES. A return that names another queue than the lost event's while a
double error awaits still lowers that queue, and software names the queue from its records
of the handle.

Release 1.5 synthesizes to 40,025 cells and the eight macros, 76 cells and 8.9 um2 more
than release 1.4. The ID is unchanged, since release 1.4 goes on no die. A metal-only
change on release 1.4's spares is not used. The count needs eight flops, each with a hold,
and an adder of eight bits, while a spare group holds two flops, one AO22 and one XOR2, so
the change would take the logic of eight or more groups spread over the block. Release 1.5
is therefore a new layout, as release 1.4 was.

Area
~~~~

The outline and the spares are release 1.3's, so the 71 um2 that synthesis adds come on
top of its 53.97%. The placed utilization of release 1.4 with the spares and their
padding is 54.45% (cells 6,370 um2, padding 602 um2, macros 2,247 um2 of a 16,931 um2
core), 0.45 points above the band of 52 +/- 2 that release 1.3 is judged by. The
floorplan, without the spares, reads 52.75%. Release 1.5 adds 8.9 um2 at synthesis and
places at 54.46% (cells 6,371 um2, with one spare group fewer). The floorplan check and the
utilization script list the miss with its reason and do not fail on it. Both layouts route
with no overflow and close timing at that utilization (see Results below).

Layout and results
~~~~~~~~~~~~~~~~~~

Release 1.4 runs release 1.3's stages, hooks, spare groups and post-route ECO stage in
``build/cqm_rev3``, and release 1.5 runs the same in ``build/cqm_bound``. Only the stripes
differ from release 1.3 (``flow/rev3_config.mk``): they start at track 59, the M6 stripes
are 42 tracks wide, and the M6 and M7 straps take margins of 0.236 and 0.364 um above their
stripes, which keeps them, the M8 and M9 mesh and the supply pins where release 1.3 has
them. The pin plan still keeps the pins clear of release 1.3's stripes, so the pins are
release 1.3's. Three M5 pins lie under M7 stripes of release 1.4 and are reached on M5 and
below. The ECO stage of release 1.5 aims its port swaps 1 ps beyond the margin, because
the swaps make another path of the south inputs worst, which its repair session reads
about 0.5 ps kinder than final timing (``ECO_PORT_AIM``).

.. list-table::
   :header-rows: 1
   :widths: 26 30 30 14

   * - figure
     - release 1.4
     - release 1.5
     - runs
   * - reserved tracks over the die
     - M6 420 of 1,662 (25.3%), M7 680 of 2,659 (25.6%), 0 shapes in the stripes
     - the same
     - layout-rev3-1, layout-bound-1
   * - global route overflow after the last repair
     - none
     - none
     - layout-rev3-1, layout-bound-1
   * - detailed routing
     - 28 violations after the first call, 0 after the second
     - 0 violations after the first call
     - layout-rev3-1, layout-bound-1
   * - setup and hold at sign-off
     - +34.4 ps at SS, +8.4 ps at FF in both modes
     - +37.2 ps at SS, +7.7 ps at FF in both modes
     - signoff-rev3-1, signoff-bound-1
   * - setup of the port paths against the 40 ps margin
     - 37.0 ps on the south inputs (``credit_ready``), whose worst path is SLVT in every
       cell after 75 swaps in place, and 41.0 ps or more in every other group
     - 40.7 ps or more in every group after 134 swaps in place
     - eco-rev3-1, eco-bound-1
   * - spare groups
     - 57 groups, 912 cells, farthest cell 17.99 um from a group
     - 56 groups, 896 cells, farthest cell 18.21 um from a group
     - signoff-rev3-1, signoff-bound-1
   * - scan chains
     - 8 chains of 873 flops, 6,984 with the 114 spares, every output inverted
     - 2 chains of 873 and 6 of 874 flops, 6,990 with the 112 spares, chains 0 and 1
       inverted
     - layout-rev3-1, layout-bound-1
   * - the ECO stage's figures against sign-off
     - final timing equals sign-off in all eight figures to 0.000 ps
     - the same
     - signoff-rev3-1, signoff-bound-1

Verification and sign-off
-------------------------

The specification and a Python reference model come before the RTL. The
top-level testbench is self-checking against the model and is written from the
specification by an engineer other than the RTL's author. Its workload run
sustains one grant and one completion per cycle, prints the figures
``grant_rate_pct`` and ``completion_rate_pct``, and gives the activity for
power. Other runs cover each reset alone in mid-traffic with an access in the
first cycle after it ends, every error case through the injection registers,
limit changes under traffic, the read-write bypass, back-to-back grants to one
queue and one port at their limits, and credit updates held by
``credit_ready``. The testbench asserts in every cycle that no count exceeds
its limit. The macro model is the project's own, with the LEF's pins, because
the kit ships none that matches.

Sign-off is the installed ``signoff`` command, configured in ``signoff/``. The
project's own scripts cover what it does not measure: a scan shift simulation
through every chain, a four-state simulation in which no control output is
unknown after reset, and a report from the routed database of the reserved
tracks, the clock layers and the padding, with skew, SLVT share and
utilization.


Status
------

The RTL was frozen at commit ff2d964, which added the register after the core
reset synchronizer that the first whole sign-off run asked for. From then on,
an RTL change needs a reason from a report, a review or a failing test, named
in its commit. Two such changes followed. Commit 9723d95 is for the cases R13,
R15 and R16 of the second review, each with the directed test that failed
before it, and the outline above was recomputed from its netlist. Commit
52ae419 moved the queue and port counters, which the duplicates report showed
as repeated code, into one module, and gave the same netlist size and timing
at synthesis. It is the present freeze point, and the outline is fixed. The
layout findings L1 to L3 of the design review changed the functional
constraints, the macro floorplan and the global-route setup, not the RTL.
Release 1.0 was built from commit 249ae00. Revision 2, the configuration lock,
is a functional ECO on its routed database: the RTL change is a patch applied to
a copy, so ``rtl/`` stays the release 1.0 freeze, and release 1.1 was built from
commit 0f72574. Revision 3, the queue return, is a patch in ``eco/rev3/`` applied
to the grade's copy of revision 2 (commit 0e70c96), for the double error that left
a queue count raised until a core reset, with the directed tests that fail on
revision 2's RTL. The bound on queue returns is a further patch in ``eco/bound/`` (commit
ea0c386), with the directed tests that fail on release 1.4's RTL. The sign-off results and the run that gave each are in the
README and the run records.
