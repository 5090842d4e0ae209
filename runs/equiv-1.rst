equiv-1: equivalence of the placed netlist without and with hints
==================================================================

The CI run on commit 909bba3 failed at the equivalence step, which proves the placed
netlist (``3_place``) equal to the RTL with ``scan_en`` held at 0. On the netlist of the
shared counter module the checker used its whole budget of 1,200 s and gave no answer
(exit 2). It found no relation between the registers of the two designs, and among its
suspects named ``u_completion.cpl_ready_q``, which it thought might hold the complement of
the RTL's register. Its messages are in ``tools/logs.rst``.

A second run with both resets named and held for 8 cycles also ended without an answer,
after 983 s. The synthesized netlist, given the stages that synthesis writes as hints,
was proved in about 2 minutes, and so was the placed netlist with the same hints, with or
without the reset. The equivalence step now copies the stages beside the job and names
them as hints, and assumes no reset:

========================================== ================ ==========
run                                        result           time
========================================== ================ ==========
placed netlist, no hints (CI on 909bba3)   no answer        1,200 s
placed netlist, resets named, no hints     no answer        983 s
synthesized netlist, hints, resets named   equivalent       about 2 min
placed netlist, hints, resets named        equivalent       about 1 min
placed netlist, hints (``make equiv``)     equivalent       20 s
placed netlist with one AND2 made an OR2   not equivalent   198 s
========================================== ================ ==========

The last row is the check seen to fail on a bad input: one AND2 of the placed netlist was
changed to an OR2 by hand, and the checker with the hints found the difference.
