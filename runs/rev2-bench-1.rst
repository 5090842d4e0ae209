rev2-bench-1: revision 2 bench and the directed tests of the configuration lock
================================================================================

The revision 2 case files were written by ``python3 model/gen_cases.py --revision 2``
into tests/cases/rev2/ and replayed by the bench of eco/tb.patch, first on the patched
RTL that ``make rev2-sources`` writes to build/rev2/src/, then on the RTL of release 1.0
in rtl/. The working tree was commit 8cd2bc5 with these changes. The twelve directed
tests are folded into existing runs, because the sign-off bench allows twelve runs. The
same generator with the default revision still writes all 14 case files of release 1.0,
and ``cmp`` found each equal, byte for byte, to the committed one.

Directed tests
--------------

Each test passed on the patched RTL (``make -f tb/rev2.mk bench`` and ``params``, and
``fourstate`` for the first eleven). On release 1.0 each failed, and
``make -f tb/rev2.mk rev2-fails-on-1.0`` printed the first line that failed in it. Many
of these lines are a CFG_LOCK access, which release 1.0 answers SLVERR because 0x030 is
unmapped there.

.. list-table::
   :header-rows: 1
   :widths: 4 20 12 64

   * - no.
     - test
     - run
     - first failing line on release 1.0 (failures in the test)
   * - 1
     - id_revision_2
     - registers
     - ``MISMATCH cycle 3794 s_axi_rdata expected 43514d02 got 43514d01`` (2)
   * - 2
     - lock_read
     - registers
     - ``MISMATCH cycle 3806 s_axi_rresp expected 0 got 2`` (8)
   * - 3
     - before_lock
     - registers
     - ``MISMATCH cycle 4108 s_axi_bresp expected 0 got 2`` (8)
   * - 4
     - locked_writes
     - registers
     - ``MISMATCH cycle 4164 s_axi_bresp expected 2 got 0`` (76)
   * - 5
     - locked_no_strobe
     - registers
     - ``MISMATCH cycle 4498 s_axi_bresp expected 2 got 0`` (20)
   * - 6
     - lock_write_zero
     - registers
     - ``MISMATCH cycle 4582 s_axi_bresp expected 0 got 2`` (18)
   * - 7
     - err_status_locked
     - registers
     - ``MISMATCH cycle 4652 s_axi_rdata expected 1 got 0`` (37)
   * - 8
     - core_reset_clears
     - core_reset
     - ``MISMATCH cycle 6574 s_axi_bresp expected 0 got 2`` (15)
   * - 9
     - cfg_reset_keeps
     - cfg_reset
     - ``MISMATCH cycle 970 s_axi_bresp expected 0 got 2`` (56)
   * - 10
     - armed_before_lock
     - ecc_errors
     - ``MISMATCH cycle 7208 s_axi_bresp expected 0 got 2`` (17)
   * - 11
     - lock_mid_traffic
     - workload
     - ``MISMATCH cycle 1650 s_axi_bresp expected 0 got 2`` (6)
   * - 12
     - locked_above_queues
     - queues96
     - ``MISMATCH cycle 7134 s_axi_bresp expected 0 got 2`` (30)

Test 2 is the bench test of review row V1 in the plan, section Revision 2. For test 11
the generator also writes the workload a second time with a lock write of data 0, and
stops unless the core outputs and the grants and completions offered are the same in all
3,255 cycles of both.

Sign-off and other runs
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - run
     - result
   * - sign-off with ``--only lock,design,bench,coverage,mutants``
     - SIGNOFF PARTIAL, all five passed, 5 min 52 s
   * - coverage of the patched RTL
     - lines 490 of 492 (99.6%), branches 236 of 237 (99.6%)
   * - mutants
     - 30 of 30 caught, and 20 of 20 in control logic
   * - sign-off with ``--only lock,design,bench,faults``
     - all four passed, lock_not_enforced caught
   * - ``make -f tb/rev2.mk bench``, twelve runs
     - BENCH PASS, both figures 100
   * - ``make -f tb/rev2.mk fourstate``, twelve runs
     - BENCH PASS
   * - ``make -f tb/rev2.mk params``
     - queues96 and reserve3 BENCH PASS
   * - ``make -f tb/rev2.mk random SEEDS="1 2 3"``, 40,000 cycles
     - BENCH PASS, with 34, 35 and 34 injected entries
   * - ``make -f tb/rev2.mk ci-rev2``, from an empty folder
     - passed in 2 min 26 s

The lines not reached are the default item of the AXI slave's state case, as in release
1.0. One mutant of the draw falls in the lock logic: the set condition of LOCK stuck at
1, which cfg_reset caught. The fault lock_not_enforced changes eco/rtl.patch so that the
lock leaves PORT_LIMIT writable. The sign-off bench caught it in cfg_reset with
``MISMATCH cycle 1086 s_axi_bresp expected 2 got 0``. On the same fault the bench's own
lock check printed ``ASSERT cycle 4416 write to 0x800 answered OKAY while CFG_LOCK is
set`` in registers, which is the check seen to fail.

Not run or not covered
----------------------

* Gate-level simulation and equivalence of revision 2 were not run.
* queues96 and reserve3 run only in Verilator, so test 12 has no four-state run.
* No test has a CFG_LOCK write cut short by a core reset, or one that a cfg reset
  abandons before its response (test 9 drops the response after ``s_axi_bvalid`` rose).
* On release 1.0, tests 3, 7, 8, 9, 10 and 11 fail first at a CFG_LOCK access. What they
  show besides (a write accepted before the lock or after a core reset, ERR_STATUS
  cleared, one injection, unchanged traffic) holds on release 1.0 as well.
