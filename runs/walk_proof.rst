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
handlers from the RTL and proves it with SymbiYosys and yices:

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

Run at commit ``c448290``, 109 s on one core::

    share_regs: 432 registers of u_b tied to u_a and checked, 4 SRAM read registers tied, 7 registers without a namesake
    walk_proof: prover job prove (prove, depth 1)
      engine_0 (smtbmc yices) returned pass for basecase
      engine_0 (smtbmc yices) returned pass for induction
      successful proof by k-induction.
    walk_proof: prover job cover (cover, depth 24)
      reached cover statement ... step 8      (a walk runs)
      reached cover statement ... step 9      (a write that ends the walk)
      reached cover statement ... step 9      (req_valid)
      reached cover statement ... step 12     (pkt_done)
    walk_proof: prover job mutant (bmc, depth 20)
      engine_0 (smtbmc yices) returned FAIL
        failed assertion walk_handler_miter._witness_.assert_share_427_assert at  step 10
      serial against restructured handler, k-induction:          pass
      runs that reach a walk, a write, its end and pkt_done:     4 of 4 reached
      mutant serial walk (strides swapped), 20 cycles from reset: differ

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
