Walk proof at the handler's ports
=================================

The plan keeps the walk step's serial form as the reference and asks for a
proof that it equals the restructured form at the handler's ports.

The equivalence checker gave no answer there
--------------------------------------------

``tools/walk_equiv.sh --handler`` compares the handler with the serial
walk (RTL) against the handler with the restructured walk (netlist) under
the top's packet rule, with the equivalence checker. It found no difference but gave
no proof:

=============================================================== ==================
Try                                                             Result
=============================================================== ==================
registers free, from the reset, 1,800 s                         no answer
the same, 3,600 s                                               no answer
the same, registers that the reset leaves unset taking their    no answer after
values after it, and the invariants listed below given as       2,547 s
hints, 3,600 s (a trial; its hint files are not kept)
=============================================================== ==================

Each time the search for a relation between the registers ran out. The
restructured walk stores its level flags (``first0``, ``first1``, ``last0``
to ``last2``), block size and row span, where the serial form derives them
from its indices, and the two agree only while a walk runs. At the walk
unit too the checker gives no answer, and ``make walk-equiv`` proves that
step with SymbiYosys instead. ``tools/README.rst`` gives the checker's
settings for each try.

The open prover stands in
-------------------------

``make walk-proof`` (``tests/walk_proof/run.sh``) builds a miter of the two
handlers from the RTL and proves it with SymbiYosys and z3:

* Both handlers take the same inputs under the top's packet rule (a first
  beat only once the previous packet is done), with ``scan_en`` and
  ``test_mode`` at 0. Two reset cycles open the run.
* Every clock gate is read as the enable of the block behind it
  (``ungate.py``): at each rising edge an ideal latch-based gate passes the
  clock exactly when its enable, reset or scan enable is high.
* Each SRAM gives any read data in each cycle. The two handlers' read
  registers are tied together, and the miter asserts in every cycle that
  the SRAMs' inputs agree where they act (enable; write enable and address
  when enabled; write data and mask when writing).
* Every register of the restructured handler with a namesake in the serial
  handler is tied to it and checked against it in every cycle after the
  reset (``share_regs.py``); in the second reset cycle the registers that the
  reset leaves unset take the same values in both handlers.
* Asserted after the reset: every output equal; the packet phases (no
  header while a packet is checked or walked, so the slot copy stands still
  during a walk); while a walk runs, each index below its count, and the
  restructured walk's flags, block size and row span equal to what the
  serial form derives from its indices.

The proof runs on smtbmc with z3. Each of the four cover points (a walk
runs, a write that ends the walk, ``req_valid``, ``pkt_done``) is reached
by a bounded run on ABC's bmc3 that must fail on the point's negation, and
z3 replays each trace; the mutant runs the same way. Run at commit
``baffab6``, 437 s in all, the bounded runs side by side beside the proof::

    share_regs: 432 registers of u_b tied to u_a and checked, 4 SRAM read registers tied, 7 registers without a namesake
    walk_proof: prover job prove (prove, depth 1)
      engine_0 (smtbmc z3) returned pass for basecase
      engine_0 (smtbmc z3) returned pass for induction
      successful proof by k-induction.
    walk_proof: prover job reach_1 (bmc, depth 24)
      engine_0 (abc bmc3) returned FAIL
        failed assertion ... miter_reach_1.sv:248.7-248.23 step 9     (a walk runs)
    walk_proof: prover job reach_2 (bmc, depth 24)
        failed assertion ... miter_reach_2.sv:249.7-249.56 step 9     (a write that ends the walk)
    walk_proof: prover job reach_3 (bmc, depth 24)
        failed assertion ... miter_reach_3.sv:250.7-250.31 step 12    (req_valid)
    walk_proof: prover job reach_4 (bmc, depth 24)
        failed assertion ... miter_reach_4.sv:251.7-251.30 step 8     (pkt_done)
    walk_proof: prover job mutant (bmc, depth 20)
      engine_0 (abc bmc3) returned FAIL
        failed assertion walk_handler_miter._witness_.assert_share_427_assert at  step 10
      serial against restructured handler, k-induction:          pass
      runs that reach a walk, a write, its end and pkt_done:     4 of 4 reached
      mutant serial walk (strides swapped), 20 cycles from reset: differ

=========================== ======================= ===================
Job                         Engine                  Run time
=========================== ======================= ===================
proof, 1-induction          smtbmc, z3              35 s
cover points, one run each  ABC bmc3, z3 replays    201 to 387 s
mutant, 20 cycles           ABC bmc3, z3 replays    260 s
=========================== ======================= ===================

The installed yices can pass a false property on wide sums, and the walk's
48-bit sums are such, so yices no longer decides any part of the proof.
The same proof on yices, with its cover run, took 109 s at commit
``c448290``; that figure stands only beside the z3 result. The cover run of
smtbmc on z3 reached its first three points by the ninth cycle and then
spent over 50 minutes on the twelfth without an answer, and was stopped,
which is why the cover points go to bounded runs. The pkt_done point comes
at cycle 8 in ABC's shortest trace, a packet that ends without a walk.

Before this relation held, the induction failed on each missing part in turn,
each time with a trace from a state that no run reaches: the SRAM read data
(first left free in each handler), the walk's unset address and offset
registers (first chosen alike before the reset had stopped the walk), and the
cycle that chooses them (first allowed with a walk still running). Without
the tied registers, the same relation written as 173 equalities in the
miter ran past 30 minutes in the solver and was stopped.

What the proof leaves out: the netlists (sign-off's ``equiv`` check and the
CI's placed-netlist check compare each form's netlist with its RTL, and only
the restructured form is built); clock gates as cells and glitches; the
scan path; asynchronous clears, which the prover reads as acting at once;
and the SRAMs' own behaviour beyond their pins.
