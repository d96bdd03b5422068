Top-level crossings
===================

The crossings check of sign-off ran on the top's synthesized netlist
(commit ``dd36da1`` RTL, with the routed handler's view), written as an
unplaced DEF, since the top has no routed layout yet. The run used a copy of
the top's configuration that points at that DEF.

First run, with ``hresetn`` listed under the ``reset`` scheme::

    FAIL  crossings    10 of 12 items passed, 50 s
      fail reset/rst_n: rst_n reaches u_ckpt_link.g_entry[0].u_entry_gate.u_icg.ENA,
        which is no flip-flop ... and 1483 more
      fail reset/hresetn: hresetn reaches u_ahb_regs.g_slot[0].g_level[0].u_level_gate.u_icg.ENA,
        which is no flip-flop ... and 1540 more

``hresetn`` is meant to reach the AHB-Lite slave as a synchronous reset,
since the fabric releases it synchronously to ``hclk``. Only the clears of
the request and acknowledge synchronizers are asynchronous uses. The
configuration now lists those two as the ``reset`` scheme and the slave and
the ``hclk`` side of the crossing under ``other`` with that reason, which
sign-off prints as not verified. The rerun::

    FAIL  crossings    12 of 13 items passed, 41 s
      fail reset/rst_n: rst_n reaches u_ckpt_link.g_entry[0].u_entry_gate.u_icg.ENA ...
      note: listed with a reason, and not verified: other/hresetn, other/rst_n

The ``rst_n`` failure comes from synthesis. The test-mode bypass of
``u_reset_sync`` is a 2:1 choice between the pin and the second stage, and
in the top's netlist it is mapped to OA222 with a consensus term
(``rst_n`` OR stage 2). With ``test_mode`` at 0 the term is redundant, but
it wires ``rst_n`` past the synchronizer to every core register's
synchronous reset. The handler's netlist has a plain AO21 for the same
choice and passes. Keeping the module's hierarchy or barring late forms in
synthesis left the same OA222 in place. The fix needs the bypass built
without that term, in RTL or by a fixed cell, and then a new sign-off of
the handler, whose netlist would change too. It is listed as pending.

Fix
---

The bypass is now ``stage2 | (test_mode & rst_n_in)``. With ``test_mode``
at 0 the AND is constant, so the pin reaches no register past the
synchronizer. The top's netlist maps it to an AO21 on ``rst_n`` and
``test_mode``, and the crossings check on it passes all items but the
pending row, which is removed::

    FAIL  crossings    13 of 14 items passed, 39 s
      fail pending/reset/rst_n: nothing fails under the pending row
        dtu_top:crossings:reset/rst_n: remove the row
      note: listed with a reason, and not verified: other/hresetn, other/rst_n

The handler was signed off again on the new RTL (run 19 in Handler
sign-off).
