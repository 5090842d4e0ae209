cqm interface specification
===========================

The scheduler's interfaces (grant, eligibility and release) sit on the north
edge of ``cqm``, the completion and credit interfaces toward the mesh stop on
the south edge, and the AXI4-Lite slave, the clock, the resets and scan on the
west edge. Everything but the AXI4-Lite slave runs on ``core_clk``. The slave
runs on cfg_clk, which the block gates from ``core_clk`` in every second cycle
under ``cfg_phase``.


Conventions
-----------

Cycle n is the core_clk period that ends at the rising edge n + 1. The value of
a register in cycle n is its value during that period. An input in cycle n is
sampled at the edge that ends it, and a register written at the end of cycle n
shows its new value in cycle n + 1. A transfer on a valid/ready interface takes
place in a cycle in which valid and ready are both high. Only a transfer
counts, so ``cpl_valid`` and ``cpl_port`` may change or fall while
``cpl_ready`` is low, and so may ``grant_valid`` and ``grant_data`` while
``grant_ready`` is low. run(n) is 1 when the core domain is out of reset in
cycle n (see Resets).

The parameters are NUM_QUEUES (96 to 128, default 128) and ELIG_RESERVE
(default 2). ELIG_RESERVE is 2 for a scheduler that grants in cycle t on the
bits of cycle t - 1, and one more for each cycle by which the scheduler decides
earlier. There are always 64 ports of 16 entries and eight credit pools.

Revision 2 (release 1.1) adds the configuration lock. Each change that it makes
is marked as revision 2, and everything else holds for release 1.0 and
revision 2 alike. The 1 GHz grade (release 1.2) has the function of revision 2
with core_clk at 1 GHz. Where its timing differs, it is marked as the 1 GHz
grade. Revision 3 (release 1.5, 1 GHz) adds the queue return, with which
software gives back the place of an event lost to a double error (see Queue
return). Its changes are marked as revision 3, and everything else holds for
it as for revision 2. Release 1.4 is revision 3 without the count of double
errors that await a return, so it takes every return that is written.


Ports
-----

Ports are listed in the order of the module header. Budgets are the external
input or output delay, counted from the mean clock arrival at the registers.
Every budget is 4 ns in shift mode.

.. list-table:: North edge
   :header-rows: 1
   :widths: 18 6 6 10 8 8 44

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``grant_valid``
     - in
     - 1
     - core_clk
     - north
     - 500 ps
     - a grant record is offered
   * - ``grant_ready``
     - out
     - 1
     - core_clk
     - north
     - 500 ps
     - high in every cycle in which the core domain is out of reset
   * - ``grant_data``
     - in
     - 64
     - core_clk
     - north
     - 500 ps
     - grant record
   * - ``elig_queue``
     - out
     - 128
     - core_clk
     - north
     - 500 ps
     - registered eligibility per queue, bits at and above NUM_QUEUES are 0
   * - ``elig_port``
     - out
     - 64
     - core_clk
     - north
     - 500 ps
     - registered eligibility per port
   * - ``release_valid``
     - out
     - 1
     - core_clk
     - north
     - 500 ps
     - the release FIFO holds a record
   * - ``release_ready``
     - in
     - 1
     - core_clk
     - north
     - 500 ps
     - the scheduler takes the release
   * - ``release_data``
     - out
     - 64
     - core_clk
     - north
     - 500 ps
     - oldest release record

.. list-table:: South edge
   :header-rows: 1
   :widths: 18 6 6 10 8 8 44

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``cpl_valid``
     - in
     - 1
     - core_clk
     - south
     - 650 ps
     - a completion is offered
   * - ``cpl_ready``
     - out
     - 1
     - core_clk
     - south
     - 650 ps
     - registered, the block takes a completion
   * - ``cpl_port``
     - in
     - 6
     - core_clk
     - south
     - 650 ps
     - completing port
   * - ``credit_valid``
     - out
     - 1
     - core_clk
     - south
     - 650 ps
     - registered, a credit update is offered
   * - ``credit_ready``
     - in
     - 1
     - core_clk
     - south
     - 650 ps
     - the mesh takes the credit update
   * - ``credit_pool``
     - out
     - 3
     - core_clk
     - south
     - 650 ps
     - registered, pool of the update
   * - ``credit_count``
     - out
     - 11
     - core_clk
     - south
     - 650 ps
     - registered, credits returned to that pool

.. list-table:: West edge
   :header-rows: 1
   :widths: 18 6 6 10 8 8 44

   * - name
     - dir
     - width
     - clock
     - edge
     - budget
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - west
     -
     - 800 MHz clock of the block, 1 GHz in the 1 GHz grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - 500 ps
     - core domain reset, active low, synchronized to core_clk
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - west
     - 500 ps
     - cfg domain reset, active low, synchronized to cfg_clk
   * - ``cfg_phase``
     - in
     - 1
     - core_clk
     - west
     - 500 ps
     - high in each core cycle whose closing edge is a cfg_clk edge
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - west
     - 500 ps
     - scan enable and clock-gate test enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 8
     - core_clk
     - west
     - 500 ps
     - scan chain inputs, unused before stitching
   * - ``scan_out``
     - out
     - 8
     - core_clk
     - west
     - 500 ps
     - scan chain outputs, 0 before stitching
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - cfg_clk
     - west
     - 1,250 ps
     - write address handshake
   * - ``s_axi_awaddr``, ``s_axi_awprot``
     - in
     - 12, 3
     - cfg_clk
     - west
     - 1,250 ps
     - byte address, protection (ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - cfg_clk
     - west
     - 1,250 ps
     - write data handshake
   * - ``s_axi_wdata``, ``s_axi_wstrb``
     - in
     - 32, 4
     - cfg_clk
     - west
     - 1,250 ps
     - write data and byte strobes
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - cfg_clk
     - west
     - 1,250 ps
     - write response handshake
   * - ``s_axi_bresp``
     - out
     - 2
     - cfg_clk
     - west
     - 1,250 ps
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - cfg_clk
     - west
     - 1,250 ps
     - read address handshake
   * - ``s_axi_araddr``, ``s_axi_arprot``
     - in
     - 12, 3
     - cfg_clk
     - west
     - 1,250 ps
     - byte address, protection (ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - cfg_clk
     - west
     - 1,250 ps
     - read data handshake
   * - ``s_axi_rdata``, ``s_axi_rresp``
     - out
     - 32, 2
     - cfg_clk
     - west
     - 1,250 ps
     - read data and response

The block has no other ports apart from the supplies.


Records
-------

Grant and release records share one format.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - field
     - bits
     - meaning
   * - port
     - [63:58]
     - consumer port
   * - queue
     - [57:51]
     - queue
   * - pool
     - [50:48]
     - producer credit pool
   * - hash
     - [47:32]
     - flow hash, carried unchanged
   * - handle
     - [31:0]
     - event handle, carried unchanged


History entries
---------------

Each port holds its events in a list of 16 slots. A port's head and tail slot
numbers are 0 after a core reset. A stored grant takes the slot given by the
tail, which then advances by one modulo 16, and a completion takes the slot
given by the head, which then advances likewise. The slot number is the entry
number reported in the logs.

The block stores a grant as a 64-bit entry, and the injection mask (see
Registers) is applied to this entry.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - entry bits
     - content
   * - [57:0]
     - record bits [57:0]
   * - [62:58]
     - ``ecc[4:0]`` over ``d[9:0]`` = record[57:48] (``d0`` to ``d2`` pool,
       ``d3`` to ``d9`` queue)
   * - [63]
     - XOR of entry bits [47:0]

The check bits are::

    ecc[0] = d0 ^ d1 ^ d3 ^ d4 ^ d6 ^ d8
    ecc[1] = d0 ^ d2 ^ d3 ^ d5 ^ d6 ^ d9
    ecc[2] = d1 ^ d2 ^ d3 ^ d7 ^ d8 ^ d9
    ecc[3] = d4 ^ d5 ^ d6 ^ d7 ^ d8 ^ d9
    ecc[4] = d0 ^ ... ^ d9 ^ ecc[0] ^ ecc[1] ^ ecc[2] ^ ecc[3]

This is an extended Hamming code with ``ecc[0]``, ``ecc[1]``, ``ecc[2]`` and
``ecc[3]`` at codeword positions 1, 2, 4 and 8 and ``d0`` to ``d9`` at
positions 3, 5, 6, 7, 9, 10, 11, 12, 13 and 14. When an entry is read, the
check bits are recomputed from the stored data bits. The syndrome ``s`` is
1 × (ecc[0] differs) + 2 × (ecc[1] differs) + 4 × (ecc[2] differs) +
8 × (ecc[3] differs), and ``o`` is the XOR of the 15 stored bits
``d[9:0]`` and ``ecc[4:0]``.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - o
     - s
     - outcome
   * - 0
     - 0
     - clean
   * - 1
     - 0, 1, 2, 4 or 8
     - single error, stored data used unchanged
   * - 1
     - 3, 5, 6, 7, 9 to 14
     - single error, the data bit at position s is flipped
   * - 1
     - 15
     - double error
   * - 0
     - not 0
     - double error

A parity error is reported when entry bit 63 differs from the XOR of entry bits
[47:0]. It does not stop the release, and the hash and handle are released as
stored.


Grant
-----

``grant_ready`` is equal to run(n). The block takes at most one grant per cycle
and never stalls the scheduler outside reset. For a grant with port p and queue
q taken in cycle 0:

#. At the end of cycle 0, ERR_STATUS bit 0 is set if ``elig_queue[q]`` was 0 in
   cycle -1, bit 1 if ``elig_port[p]`` was 0 in cycle -1, and bit 3 if q is at
   or above NUM_QUEUES. Such a queue also sets bit 0, because its eligibility
   bit is always 0. The bits of cycle -1 are those on which the scheduler of
   ELIG_RESERVE = 2 decided, and the block keeps a registered copy of them,
   which is 0 after a core reset. The last of back-to-back grants at a limit,
   taken in the cycle in which its bits fall, therefore sets neither bit, and a
   grant taken in the first cycle in which a bit shows high again sets it. The
   block judges the bits of cycle -1 for every ELIG_RESERVE, so a scheduler
   that decides on the bits of cycle -2 (ELIG_RESERVE = 3) can set bits 0 and 1
   with grants that keep its contract.
#. In cycle 1 the grant is stored if port p's list holds fewer than 16 entries
   after the completion handled in the same cycle, if any, has been popped.
#. A stored grant is appended to the list at the end of cycle 1, and at that
   edge P[p] is incremented, and Q[q] too if q is below NUM_QUEUES.
#. A grant that is not stored is dropped at the end of cycle 1. ERR_STATUS
   bit 2 and DROP_LOG are updated, no counter changes, and no release is ever
   sent for it.


Eligibility
-----------

Q[q] and P[p] are the 11-bit counts of queue q and port p. L[q] and PL[p] are
their limits (QUEUE_LIMIT and PORT_LIMIT). In cycle n:

* pin_q(n) is 1 when a grant with queue field q is taken in cycle n, and
  pin_p(n) likewise for port field p.
* inc_q(n) is 1 when a grant with queue q below NUM_QUEUES is stored in cycle n
  (its cycle 1), and inc_p(n) is 1 when a grant for port p is stored in
  cycle n.
* dec_q(n) and dec_p(n) are 1 for the decrements of a completion in its
  cycle 3 (see Completion), and in revision 3 dec_q(n) is also 1 for a queue
  return performed in cycle n (see Queue return).

* ph(n) is a phase bit that is 0 in the first cycle after a core reset and
  alternates in every cycle after that.

The counts and the eligibility bits follow, with the sums formed without
overflow::

    Q[q](n+1) = (Q[q](n) + inc_q(n) - dec_q(n)) mod 2048
    P[p](n+1) = (P[p](n) + inc_p(n) - dec_p(n)) mod 2048

    A[q](n) = Q[q](n) + inc_q(n) + pin_q(n)
    B[p](n) = P[p](n) + inc_p(n) + pin_p(n)

    elig_queue[q](n+1) = run(n) & run(n+1) & (q < NUM_QUEUES)
        & ( (A[q](n) + ELIG_RESERVE <= L[q](n))
          | (A[q](n) + ELIG_RESERVE - 1 <= L[q](n) & ph(n) = 0 & elig_queue[q](n) = 0) )

    elig_port[p](n+1) = run(n) & run(n+1)
        & ( (B[p](n) + ELIG_RESERVE <= min(PL[p](n), 16))
          | (B[p](n) + ELIG_RESERVE - 1 <= min(PL[p](n), 16) & ph(n) = 0 & elig_port[p](n) = 0) )

A grant taken in cycle 0 is counted in the bits of cycle 1. A decrement in
cycle n shows in the count in cycle n + 1 and in the bits in cycle n + 2.

The second term of each bit covers the last place below a limit. A bit that is
0 in cycle n allows no grant in cycle n + 1, so the bit of cycle n + 1 misses
only one grant and may rise with one place left. It may do so only in the
cycles in which ph is 1, so that such queue and port bits rise in the same
cycles and the scheduler can pair them. An idle queue or port with one place
left therefore shows its bit in every second cycle. With ELIG_RESERVE = 2, a
limit of 1 allows one event at a time, and a limit of 0 never makes a queue or
port eligible. With ELIG_RESERVE = 3, the second term lets a bit rise with two
places left instead of one, so a limit of 1 never makes a queue or port
eligible, and sparse grants fill a queue or port only to one below its limit.
When the scheduler grants in cycle t only on bits that were high in cycle t - 1,
no count exceeds its limit.
A count can fall below 0 only when an injected error of three or more bits in
the queue and pool field is decoded as a single error, and it then wraps modulo
2,048. In revision 3 a decrement of a queue count at 0 is dropped instead, so
Q[q](n+1) = Q[q](n) + inc_q(n) when Q[q](n) is 0. Port counts wrap as before.


Completion and release
----------------------

``cpl_ready`` is a register. F(n) is the number of records in the release FIFO
in cycle n, and I(n) is the number of completions taken in cycles n - 3 to n
and not cleared since by a core reset, empty completions and double errors
included::

    cpl_ready(n+1) = run(n) & run(n+1) & (8 - F(n) >= I(n) + 1)

In revision 3 the term & !R(n+1) is added, where R is the pending queue return
(see Queue return). With ``release_ready`` held high and no return pending, this
takes one completion in every cycle.
For a completion with port p taken in cycle 0:

#. In cycle 1, port p's list is looked up. A grant stored for p in the same
   cycle is appended after the lookup, so it is not seen.
#. If the list is empty, the completion is empty. ERR_STATUS bit 4 and
   EMPTY_LOG are updated at the end of cycle 1, and nothing else happens.
#. Otherwise the entry at the head slot is removed at the end of cycle 1. The
   entry is read as written, also when its write falls in the same cycle.
#. At the end of cycle 3, P[p] is decremented.
#. If the entry has no double error, at the end of cycle 3 Q[queue] is
   decremented when the queue is below NUM_QUEUES, one credit is returned to
   the entry's pool, and the release record is pushed into the FIFO. Queue and
   pool are taken after correction.
#. A single error sets ERR_STATUS bit 5 and counts in ECC_LOG. A double error
   sets bit 6, counts in ECC_LOG with its port and entry, and stores the
   entry's handle in ECC_HANDLE. It leaves the queue count and the pool
   unchanged and sends no release. A parity error sets bit 7 and updates
   PARITY_LOG, also together with a double error. All of these are updated at
   the end of cycle 3.

The release of an entry with a double error is suppressed because its queue
and pool fields can't be trusted and the record has no field to mark it. The
ordering logic therefore never sees that event, and recovery is left to
software. On ERR_STATUS bit 6, software first clears the bit, then reads
ECC_LOG, ECC_HANDLE and ECC_LOG again, and repeats the reads while the two
double error counts differ. A double error that completes meanwhile sets the bit
again, so none is missed. Software retires the event with that handle in the
ordering logic, and returns its credit to the producers of the event's pool,
which it knows from its own records of the handle. In revision 3 it also writes
the event's queue, known from the same records, to QUEUE_RETURN, so that the
queue count no longer holds the lost event. Before revision 3 that place stays
taken until a core reset, and a queue with a limit of 1 (2 with ELIG_RESERVE =
3) is never eligible again. The lost event can't be identified, and the block
and the ordering logic must be reset together, when the double error count has
risen by more than one since the end of the last recovery, when it reads 255, where it
stops, or when a parity error was logged for the same port and entry, so that
the handle can't be trusted. A core reset clears every count, so a double error
logged before a core reset is not returned after it.

The release record carries port p, the queue and pool after correction, and the
hash and handle as stored. The FIFO holds eight records::

    release_valid(n) = run(n) & (F(n) > 0)
    release_data(n)  = oldest record in the FIFO
    F(n+1)           = F(n) + push(n) - (release_valid(n) & release_ready(n))

A record pushed at the end of cycle 3 is offered from cycle 4. A transfer in
cycle n removes the oldest record at the end of cycle n. ``release_data`` holds
while ``release_valid`` is high and ``release_ready`` is low. The FIFO never
overflows.


Credit updates
--------------

The block never creates credits. The producers of pool i start with size[i]
credits, which software gives them when it programs POOL_SIZE, and spend one for
each event. Each completion that sends a release returns the event's credit to
its pool, and the pool passes the credits it holds back to the producers in
credit updates. A write of POOL_SIZE changes only the bound that returns are
checked against, and offers nothing. When software changes a size, it changes
the producers' credits by the same amount. A size is lowered by d only while the
producers hold at least d credits, and software takes those d from them. The
pool then never holds more than the new size, and no return is dropped. A size
written below the credits that the pool holds keeps them, and they are still
offered, but every return is dropped until the pool holds fewer than the new
size.

A core reset clears every pool and size. The credits held in the pools and
those of events in flight are lost, so the producers' credit counters must be
reset with the block, and software gives them their credits again when it
programs the sizes.

Each pool i has a count of returned credits ret[i] (POOL_CREDIT) and a size
size[i] (POOL_SIZE), both 11 bits. The offer is held in the registers V,
``credit_pool`` and ``credit_count``, and a round-robin pointer rr (3 bits)
chooses among the pools. All are 0 after a core reset. In cycle n::

    credit_valid(n) = run(n) & V(n)
    taken(n)        = credit_valid(n) & credit_ready(n)
    a[i](n)         = ret[i](n) - (taken(n) & (credit_pool(n) == i)
                                   ? credit_count(n) : 0)

A return to pool j in cycle n (cycle 3 of a completion that sends a release) is
accepted when a[j](n) + 1 is at most size[j](n). Otherwise it is dropped,
ERR_STATUS bit 8 is set and OVERFLOW_LOG is updated at the end of cycle n. Then
ret[i](n+1) = a[i](n) + (1 if a return to i was accepted in cycle n).

At the end of cycle n, when V(n) is 0 or taken(n) is 1, a new offer is made.
The pools are searched in the order rr, rr + 1, and so on modulo 8, for the
first pool i with a[i](n) > 0, and the offer is set to V = 1,
``credit_pool`` = i, ``credit_count`` = a[i](n) and rr = i + 1 modulo 8. If no
pool holds credits, V becomes 0. An offer that is not taken holds its pool and
count. A return in cycle n is not part of an offer made at the end of cycle n,
so the earliest offer of a return in cycle 3 of a completion is shown in
cycle 5.


AXI4-Lite slave
---------------

Timing
~~~~~~

E0, E1, E2 and so on are successive cfg_clk edges. Each one is the core_clk
edge that ends a core cycle in which ``cfg_phase`` is 1, and ``cfg_phase`` must
be 1 in exactly every second core cycle. M1 is the core_clk edge between E1 and
E2, and M2 the one between E2 and E3. The slave samples its inputs at cfg_clk
edges only. AXI4-Lite handshakes follow the standard, with at most one write and
one read accepted at a time.

.. list-table:: Write, address and data both taken by E0
   :header-rows: 1
   :widths: 16 84

   * - edge
     - event
   * - E0
     - the later of the AW and W handshakes
   * - E1
     - the slave starts the write
   * - M1
     - the register takes the written value
   * - E2
     - ``s_axi_bvalid`` rises with ``s_axi_bresp``
   * - E3 or later
     - B handshake at the first edge with ``s_axi_bready`` high, and
       ``s_axi_awready`` and ``s_axi_wready`` rise at that edge

.. list-table:: Read, address taken at E0
   :header-rows: 1
   :widths: 16 84

   * - edge
     - event
   * - E0
     - AR handshake
   * - E1
     - the slave starts the read
   * - M1
     - the register is sampled, with its value in the core cycle that ends
       at M1
   * - E3
     - ``s_axi_rvalid`` rises with ``s_axi_rdata`` and ``s_axi_rresp``
   * - E4 or later
     - R handshake at the first edge with ``s_axi_rready`` high, and
       ``s_axi_arready`` rises at that edge

When the slave is busy at E1, the access starts at the first edge at which it
is idle, and the later edges move with it. A write therefore takes at least
four cfg_clk cycles from one AW handshake to the next, and a read at least
five.

Timing in the 1 GHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~

In the 1 GHz grade cfg_clk runs at 500 MHz, with a period of 2.0 ns, high for
0.5 ns. ``cfg_phase`` is still 1 in exactly every second core cycle. The edge
tables above are unchanged, so an access takes the same number of cfg_clk
cycles in less time. A write takes at least 8 ns from one AW handshake to the
next, and a read at least 10 ns.

.. list-table:: Time after E0
   :header-rows: 1
   :widths: 40 16 22 22

   * - edge and event
     - cfg_clk cycles
     - releases 1.0 and 1.1
     - 1 GHz grade
   * - M1, write performed or register sampled
     - 1.5
     - 3.75 ns
     - 3.0 ns
   * - E2, ``s_axi_bvalid`` rises
     - 2
     - 5.0 ns
     - 4.0 ns
   * - E3, ``s_axi_rvalid`` rises
     - 3
     - 7.5 ns
     - 6.0 ns
   * - E4, earliest AW handshake after a write
     - 4
     - 10.0 ns
     - 8.0 ns
   * - E5, earliest AR handshake after a read
     - 5
     - 12.5 ns
     - 10.0 ns

The chip's AXI4-Lite master must run on a clock with the same edges, made from
the same ``core_clk`` and ``cfg_phase``, and meet the 1,250 ps budget of the
AXI4-Lite ports in each 2.0 ns cfg_clk cycle. That leaves 750 ps of the cycle
to the block, 710 ps after the setup uncertainty. ``cfg_phase`` and the resets
keep their 500 ps on core_clk, and every other budget in the port tables holds
in picoseconds.

Slave state
~~~~~~~~~~~

For a cycle-exact model, the slave holds the flags ``aw_full``, ``w_full`` and
``ar_full``, a state, and the ready registers ``awready_q``, ``wready_q`` and
``arready_q``, all 0 or IDLE after a cfg reset. At each cfg_clk edge that ends a
cfg cycle out of reset, the slave does the following, from the values before
the edge:

#. A handshake on AW, W or AR sets its flag and latches its address, or its
   data and strobes.
#. The state moves as in the table below.
#. Each ready register takes the inverse of its flag after steps 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 14 42 44

   * - state
     - condition
     - action and next state
   * - IDLE
     - ``aw_full`` and ``w_full``
     - start the write, WR1
   * - IDLE
     - otherwise ``ar_full``
     - start the read, RD1
   * - WR1
     -
     - ``bvalid`` and ``bresp`` set, WRESP
   * - WRESP
     - ``bready``
     - ``bvalid``, ``aw_full`` and ``w_full`` cleared, IDLE
   * - RD1
     -
     - RD2
   * - RD2
     -
     - ``rvalid``, ``rdata`` and ``rresp`` set, RRESP
   * - RRESP
     - ``rready``
     - ``rvalid`` and ``ar_full`` cleared, IDLE

The slave also holds ``core_ok``, which is 0 after a cfg reset. At each
cfg_clk edge that ends a cfg cycle out of reset, it is loaded with 1 if the
core domain is out of reset in both core cycles of the cfg cycle that the edge
begins, and with 0 otherwise. The block takes this from the last stage of the
core reset synchronizer and the register after it, which show the core reset
two cycles and one cycle ahead. ``s_axi_awready`` is ``awready_q`` and ``core_ok`` while the cfg
domain is out of reset, and 0 during a cfg reset. ``s_axi_wready`` and
``s_axi_arready`` follow their own registers likewise, and ``s_axi_bvalid``
and ``s_axi_rvalid`` are their registers while the cfg domain is out of reset.
Every AXI4-Lite output is therefore driven by cfg_clk registers alone. A write
held together with a read at an IDLE edge goes first.

Responses and strobes
~~~~~~~~~~~~~~~~~~~~~

The response is OKAY (0) for a mapped address and SLVERR (2) for any other. A
write to an unmapped address changes nothing, and a read of one returns 0. An
access that a core reset cuts short is also answered SLVERR (see Resets). In
revision 2, a write that the configuration lock refuses is answered SLVERR as
well (see Configuration lock), and in revision 3 so is a queue return that no
double error awaits (see Queue return). OKAY therefore always means that the
access was performed.
Address bits [1:0] and the protection bits are ignored. Only the bytes whose
strobe is 1 change, so a write with no strobe changes nothing and is answered
OKAY, unless the lock refuses it. A write to a read-only register is answered
OKAY and ignored.


Registers
---------

All registers are in the core domain and take their reset values in a core
reset. Bits not listed read 0 and ignore writes. The value given for CONFIG
is that of the default parameters.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x43514D01, in revision 2 0x43514D02, in revision 3 0x43514D03
     - [31:0] block identifier
   * - 0x004
     - CONFIG
     - RO
     - 0x00024080
     - [7:0] NUM_QUEUES, [15:8] ports (64), [23:16] ELIG_RESERVE
   * - 0x008
     - ERR_STATUS
     - W1C
     - 0
     - [8:0] sticky error bits, see Errors
   * - 0x00C
     - INJECT_LO
     - RW
     - 0
     - [31:0] XOR mask for entry bits [31:0]
   * - 0x010
     - INJECT_HI
     - RW
     - 0
     - [31:0] XOR mask for entry bits [63:32]
   * - 0x014
     - INJECT_ARM
     - RW
     - 0
     - [0] armed
   * - 0x018
     - DROP_LOG
     - RO
     - 0
     - [7:0] dropped grants, [14:8] queue, [18:16] pool and [29:24] port of
       the last
   * - 0x01C
     - EMPTY_LOG
     - RO
     - 0
     - [7:0] empty completions, [13:8] port of the last
   * - 0x020
     - ECC_LOG
     - RO
     - 0
     - [7:0] single errors, [15:8] double errors, [21:16] port and [27:24]
       entry of the last double error
   * - 0x024
     - PARITY_LOG
     - RO
     - 0
     - [7:0] parity errors, [13:8] port and [19:16] entry of the last
   * - 0x028
     - OVERFLOW_LOG
     - RO
     - 0
     - [7:0] dropped returns, [10:8] pool of the last
   * - 0x02C
     - ECC_HANDLE
     - RO
     - 0
     - [31:0] handle of the entry of the last double error
   * - 0x030
     - CFG_LOCK
     - RW, set only
     - 0
     - [0] LOCK, revision 2 and later (see Configuration lock)
   * - 0x034
     - QUEUE_RETURN
     - WO
     - 0
     - [6:0] queue whose place is returned, revision 3 only (see Queue
       return), reads 0
   * - 0x100 + 4i
     - POOL_SIZE[i]
     - RW
     - 0
     - [10:0] size of pool i, i from 0 to 7
   * - 0x140 + 4i
     - POOL_CREDIT[i]
     - RO
     - 0
     - [10:0] ret[i], credits held by pool i
   * - 0x400 + 4q
     - QUEUE_LIMIT[q]
     - RW
     - 0
     - [10:0] L[q], q from 0 to 127
   * - 0x600 + 4q
     - QUEUE_COUNT[q]
     - RO
     - 0
     - [10:0] Q[q], q from 0 to 127
   * - 0x800 + 4p
     - PORT_LIMIT[p]
     - RW
     - 0
     - [10:0] PL[p], p from 0 to 63
   * - 0x900 + 4p
     - PORT_COUNT[p]
     - RO
     - 0
     - [10:0] P[p], p from 0 to 63

Every other address is unmapped, and so are 0x030 in release 1.0 and 0x034
before revision 3. For q at or
above NUM_QUEUES, QUEUE_LIMIT[q] and QUEUE_COUNT[q] are mapped, read 0 and
ignore writes.

When INJECT_ARM is 1 in the cycle in which a grant is stored (its cycle 1), the
entry is written as the encoded entry XOR {INJECT_HI, INJECT_LO}, and
INJECT_ARM is cleared at the end of that cycle. The mask itself is kept. A
dropped grant does not take the mask.

Configuration lock
~~~~~~~~~~~~~~~~~~

Revision 2 adds CFG_LOCK, with which firmware freezes the limits, the pool
sizes and the error injection once it has programmed them. A write to CFG_LOCK
with strobe 0 high and data bit 0 set sets LOCK. Any other write to CFG_LOCK,
a write of 0 included, is answered OKAY and changes nothing. Only a core reset
clears LOCK.

While LOCK is 1, a write to a register in the table below is not performed and
is answered SLVERR, whatever its strobes and also with none.

.. list-table:: Registers that the lock holds
   :header-rows: 1
   :widths: 24 76

   * - address
     - registers
   * - 0x00C to 0x014
     - INJECT_LO, INJECT_HI and INJECT_ARM
   * - 0x100 to 0x11C
     - POOL_SIZE[0] to POOL_SIZE[7]
   * - 0x400 to 0x5FC
     - QUEUE_LIMIT[0] to QUEUE_LIMIT[127], also for q at or above NUM_QUEUES
   * - 0x800 to 0x8FC
     - PORT_LIMIT[0] to PORT_LIMIT[63]

A write is judged on LOCK as it stands in the core cycle that ends at M1 of
that write, the edge at which an accepted write takes effect. Reads, ERR_STATUS
clears, writes to read-only registers and to CFG_LOCK, and all traffic are
unaffected by the lock. A QUEUE_RETURN write (revision 3) is judged instead on
the count of double errors that await a return, so that the returns taken are
never more than the double errors counted (see Queue return). With LOCK set, a
write can let a queue take more events than its frozen limit only while a
double error awaits its return, and only by naming another queue than the
event that the double error lost.

An injection armed before the lock still takes effect once, because the block
clears INJECT_ARM without a write. The next stored grant takes the mask as
usual, and INJECT_ARM can't be set again until a core reset clears LOCK.

Queue return
~~~~~~~~~~~~

Revision 3 adds QUEUE_RETURN, with which software gives back the place in a
queue count that a double error has left taken (see Completion and release).
The block counts the double errors that await a return in D, from 0 to 255. D
rises by one at the end of cycle 3 of each completion with a double error, the
edge at which ECC_LOG counts it, and falls by one at the edge at which a return
is taken. When a double error is counted and a return is taken at one edge, D
keeps its value. D stops at 255, as the double error count of ECC_LOG does,
and never exceeds that count.

A write with strobe 0 high requests the return of one place of queue q =
wdata[6:0]. It is judged on D(n), where n is the core cycle that ends at M1 of
the write, the cycle in which the lock judges a write.

* If D(n) is above 0, the return is taken at M1, D(n+1) = D(n) - 1 (or D(n) when
  a double error is counted at the same edge), and the write is answered OKAY.
* If D(n) is 0, nothing changes and the write is answered SLVERR, also when a
  double error is counted at the end of cycle n.

A write with strobe 0 low changes nothing and is answered OKAY, and wdata bits
[31:7] are ignored. The lock does not hold QUEUE_RETURN, so the same rules
apply while LOCK is 1. D can't be read.

The block holds the pending bit R and the queue RQ, both 0 after a core reset
and not changed by a cfg reset. A return taken at M1 sets R = 1 and RQ = q from
the cycle that begins at M1. In each cycle n with R(n) = 1:

* If no completion decrements a queue count at the end of cycle n, the return
  is performed at the end of cycle n, and R(n+1) = 0. A completion decrements a
  queue count in its cycle 3 when its entry has no double error and its queue
  is below NUM_QUEUES.
* Otherwise the return waits, and R(n+1) = 1.

A return that is performed decrements Q[RQ] when RQ is below NUM_QUEUES and
Q[RQ](n) is above 0, and changes nothing otherwise. An increment of the same
queue at the same edge counts as well, so both take effect (see Eligibility).
While R is 1 no completion is taken (see Completion and release), so a return
waits at most until cycle 3 of the last completion taken before the cycle that
begins at M1, which is four cycles. It is therefore performed before the next
write can reach the register, and a read of QUEUE_COUNT[RQ] that starts after
the write's B handshake shows it.

The returns taken are never more than the double errors counted since the
last core reset, and a write with no double error awaiting, stray or repeated,
changes no count, with LOCK set or not. The block can't tell which queue a double error's
event belonged to, so D counts every double error, and the recovery writes a
return for each, also for an event whose queue is at or above NUM_QUEUES, where
the return changes no count. While a double error awaits its return, a return
that names another queue lowers that queue's count instead, and the queue can
then take one event more than its limit. Software names the queue from its
records of the handle. A recovery's return answered SLVERR means that another
write took its place, and the block and the ordering logic are then reset
together. A QUEUE_RETURN write whose response a cfg reset drops may or may not
have been taken (see Resets, Cfg domain). A second write could take the place of
a double error counted meanwhile, so software treats that case as a lost event.
An error of three or more bits that is decoded as a single error is not a double
error. It lowers the wrong queue and leaves D as it is, so no return mends it.

Errors
~~~~~~

Each event sets its ERR_STATUS bit and updates its log at the edge given.
Cycles count from the transfer of the grant or the completion at the pins. A
log counts its events up to 255 and keeps the fields of the latest one. The
bits stay set until software writes 1 to them, and the logs are cleared only by
a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 52 20 20

   * - bit
     - event
     - set at the end of
     - log
   * - 0
     - grant to a queue whose eligibility bit was 0 in cycle -1
     - grant cycle 0
     -
   * - 1
     - grant to a port whose eligibility bit was 0 in cycle -1
     - grant cycle 0
     -
   * - 2
     - grant dropped, port list full
     - grant cycle 1
     - DROP_LOG
   * - 3
     - grant queue at or above NUM_QUEUES
     - grant cycle 0
     -
   * - 4
     - completion for an empty port
     - completion cycle 1
     - EMPTY_LOG
   * - 5
     - single error corrected
     - completion cycle 3
     - ECC_LOG
   * - 6
     - double error
     - completion cycle 3
     - ECC_LOG
   * - 7
     - hash or handle parity error
     - completion cycle 3
     - PARITY_LOG
   * - 8
     - credit return above the pool size
     - completion cycle 3
     - OVERFLOW_LOG


Resets
------

Core domain
~~~~~~~~~~~

If ``core_rst_n`` is first sampled low at core_clk edge e and first sampled high
again at edge f, the core domain is in reset, with run = 0, in the cycles that
begin at edges e + 3 to f + 2. At the end of each of these cycles every core
register takes its reset value. The clock must run during the reset. Scan shift
leaves shifted data in every register, the lock and the count D of revision 3
included, so functional operation begins with a core reset and a cfg reset after
``scan_en`` was last high.

* ``grant_ready`` is 0 in every cycle of the reset.
* ``cpl_ready``, ``release_valid``, ``credit_valid`` and every eligibility bit
  are 0 in every cycle of the reset and in the first cycle after it.
* ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are 0 in every cfg
  cycle that holds a core cycle of the reset.
* After the reset, every register has its reset value, every history list and
  the release FIFO are empty, and the round-robin pointer and the injection arm
  are 0. Grants, completions, releases and credits in flight are lost. In
  revision 2 LOCK is 0 as well, so a limit write taken in the first cfg cycle
  after the reset is performed. In revision 3 a pending queue return is
  dropped and D is 0, so a double error counted before the reset is not
  returned after it.
* The cfg domain is not affected. An access that the slave accepted before the
  reset completes with its normal timing. A write takes effect only if the
  core domain is out of reset in the core cycles that end at its E1 and M1
  (see AXI4-Lite slave), and is answered SLVERR otherwise. A read returns the
  sampled value only if the core domain is out of reset in the core cycles
  that end at its E1, M1, E2 and M2, and returns 0 with SLVERR otherwise. For a
  mapped address, OKAY therefore means that the access was performed, and a
  reset that begins after that leaves the response as it is.

In the first cycle after the reset, a grant is taken and sets ERR_STATUS bits 0
and 1, because every eligibility bit is 0. A completion offered in that cycle
is taken in the next one at the earliest, and finds its port's list empty
unless a grant for that port was taken in an earlier cycle. An AXI4-Lite
request offered in that cycle is taken at the end of the first cfg cycle whose
two core cycles both follow the reset. If the first cycle after the reset
begins a cfg cycle, that is the end of the second cycle after the reset, and
otherwise the end of the third.

Cfg domain
~~~~~~~~~~

If ``cfg_rst_n`` is first sampled low at cfg_clk edge E and first sampled high
again at cfg_clk edge F, the cfg domain is in reset in the cfg cycles that begin
at the second cfg_clk edge after E up to the one that begins at the first edge
after F. At the end of each of these cycles the slave returns to IDLE and
clears its flags and ready registers. ``cfg_phase`` must keep alternating during
the reset.

* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid`` and
  ``s_axi_rvalid`` are 0 in every cfg cycle of the reset. The three ready
  outputs are also 0 in the first cfg cycle after it, so a request offered
  then is taken at the end of the second cfg cycle after the reset at the
  earliest.
* An access in progress is abandoned without a response. The chip's AXI4-Lite
  master must be reset with the cfg domain, whose reset is the one reset of the
  interface, so that the master abandons the access too. A write that the slave
  started at an edge that ends a cfg cycle out of reset still takes effect at
  the following middle edge.
* Nothing else in the core domain changes, and traffic goes on. In revision 2
  LOCK keeps its value, and a write of CFG_LOCK that the slave started before
  the reset still sets it. In revision 3 D, R and RQ keep their values, and a
  QUEUE_RETURN write that the slave started before the reset is still judged
  on D and, if taken, performed.


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AXI write of QUEUE_LIMIT[q] or PORT_LIMIT[p] at the end of cycle n
       and a grant to that queue or port in cycle n
     - The order is free, because they change different registers. The grant
       is counted as usual. The new limit is first used by the eligibility bit
       shown in cycle n + 2.
   * - AXI read of a count, a pool or a log sampled in the cycle of its update
     - The read returns the value before the update.
   * - grant and completion for one port taken in the same cycle
     - The completion is handled first. With an empty list the completion is
       empty and the grant is stored. With a full list the completion pops and
       the grant is stored.
   * - completion taken the cycle after a grant to the same empty port
     - The completion pops that grant's entry, whose write falls in the same
       cycle.
   * - increment and decrement of one count in the same cycle
     - The count keeps its value. The eligibility bit of the next cycle counts
       the increment and not the decrement.
   * - return to a pool whose offer waits
     - The return is added to the pool, and the offer keeps its count.
   * - return to a pool in the cycle its offer is taken
     - The pool becomes ret - offered + 1. The size check uses ret - offered.
       The new offer made at that edge does not include the return.
   * - AXI write of POOL_SIZE[j] at the end of cycle n and a return to pool j
       in cycle n
     - The return is checked against the old size.
   * - event and a W1C clear of its ERR_STATUS bit at one edge
     - The bit stays set.
   * - AXI write of INJECT_ARM and the stored grant that takes the mask at one
       edge
     - The grant uses the arm and mask as they were in its cycle. INJECT_ARM
       takes the written value, because the AXI write wins. A write with
       strobe 0 low writes nothing to INJECT_ARM, so the grant's clear stands.
   * - AXI write of INJECT_LO or INJECT_HI and a stored grant at one edge
     - The grant uses the old mask.
   * - write and read both held at an IDLE edge of the slave
     - The write goes first.
   * - core reset and an access
     - See Resets. In the first cycle after the reset, a grant is taken, a
       completion waits one cycle, and an AXI4-Lite request waits for the
       first cfg cycle that lies wholly after the reset.
   * - core reset during an access that the slave has accepted
     - The response comes with the normal timing, OKAY if the access was
       performed and SLVERR if the reset cut it short (see Resets).
   * - grant and completion at a queue or port with one place left
     - The bit counts the grant as usual. It rises on the last place only in
       a cycle with ph = 1 that follows a cycle in which it was 0.
   * - cfg reset and an access
     - See Resets. In the first cfg cycle after the reset no AXI4-Lite
       handshake completes, and in the second one it does.
   * - write that sets LOCK and the next write (revision 2)
     - The slave performs one access at a time, and the next write starts
       after the B handshake of the lock write, so it is judged with LOCK set.
   * - core reset and LOCK (revision 2)
     - The reset clears LOCK. A write of CFG_LOCK that the reset cuts short
       is answered SLVERR and sets nothing. One performed before the reset is
       answered OKAY, and LOCK is 0 after the reset all the same.
   * - cfg reset and LOCK (revision 2)
     - LOCK keeps its value. A write of CFG_LOCK whose response the reset
       drops still sets LOCK if the slave had started it.
   * - queue return and the increment of a grant stored for that queue at one
       edge (revision 3)
     - Both take effect, so the count keeps its value. At a count of 0 the
       decrement is dropped and the count becomes 1.
   * - queue return and cycle 3 of a completion that decrements a queue
       (revision 3)
     - The completion decrements its queue and the return waits for the next
       cycle without such a decrement, also when both name the same queue.
   * - queue return taken and a double error counted at one edge (revision 3)
     - Both count, so D keeps its value and the next return is judged on it.
   * - queue return judged on D = 0 and a double error counted at the end of
       that cycle (revision 3)
     - The return is refused with SLVERR, because software can't yet know of
       that double error, and D becomes 1.
   * - INJECT_ARM set before the lock and a stored grant (revision 2)
     - The grant takes the mask and INJECT_ARM falls, as without the lock. A
       later write of INJECT_ARM is refused until a core reset.
