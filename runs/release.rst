Release run
===========

Release 1.0 is commit ``8705946``. ``make signoff RELEASE=1 SIGNOFF_JOBS=12``
ran once from a clean clone of it, with an empty build folder, two jobs at
a time. It built both revisions of both levels, ran the four sign-off
configurations with the release bars, the project's own checks and the
hand-off views.

The sign-off command's verdicts::

    SIGNOFF PASS dtu_handler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dtu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS dtu_handler_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
    SIGNOFF PASS dtu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

Its figures against the records that the README's table gives:

=================== ========== ============ ============ =========== ===========
Run                 Verdict    Setup, SS    Hold, FF     Power       Record
=================== ========== ============ ============ =========== ===========
dtu_handler         PASS       +46.43 ps    +11.28 ps    22.1 mW     equal
dtu_top             PASS       +15.24 ps    +6.08 ps     207.8 mW    equal
dtu_handler_eco     PASS       +46.35 ps    +10.88 ps    22.1 mW     equal
dtu_top_eco         PASS       +15.26 ps    +6.08 ps     207.8 mW    equal
=================== ========== ============ ============ =========== ===========

Every figure of the four runs' records was met again (the record check of
each run passed). The clean clone's layouts are the same as the ones
recorded: the flow repeats exactly at a fixed thread count. The whole run
took 8,509 s (2 h 22 min) on twelve sign-off cores and ended with ``make
signoff: exit 0``; the project's own checks of both revisions passed in it,
among them flat timing with hold +0.03 ps in the ECO revision.

In the clone, where no locked folder lies beside the checkout, the lock
check is not applicable. Two earlier runs from clean clones of ``6de2876``
and ``a1e68e2`` stopped after 7 and 25 minutes on ordering faults of the
parallel make, which ``a1e68e2`` and ``8705946`` fixed.

Release 1.1
-----------

A clean clone of ``34b2fb5``, with the locked limits beside it, ran ``make
signoff RELEASE=1 SIGNOFF_JOBS=12`` and stopped after 1,984 s with exit 2,
on the project's own trial of a damaged top netlist (``make
top-equiv-bad``). The equivalence checker gave no answer (exit 2) where the
trial needs a difference (exit 1):

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be hresetn=0, rst_n=0: ...
   netlist_equiv: dtu_top: no proof (exit 2)

The same trial in the working build, on a netlist of the same bytes and the
same job, found the difference at ``cpl_valid`` in frame 1,200 of its
random runs and passed in 3 min 23 s. In the clone it ran for 13 minutes
beside the handler's sign-off run on twelve cores, and its runs did not
reach that frame. Until it stopped, the clone had passed the handler's
sign-off run with the release bars (``SIGNOFF PASS dtu_handler: 29 passed;
not applicable: frozen, antenna, rebuilt, levels, faults``, the lock check
among the 29), the synthesized top against its RTL, the four-state reset
check with its fault, the walk proofs of both revisions, the handler's scan
shift and SLVT trials with their bad inputs, the metal-only ECO stage and
the handler's hand-off views. The top's layout had not begun: with two
jobs at a time, the handler's sign-off run and the trials held both slots.

The four sign-off configurations then ran with the release bars in the
working build, on the layouts of the four record runs (handler runs 66 and
67, top run 73 with each revision's handlers), one at a time for the tops:

.. code-block:: text

   SIGNOFF PASS dtu_handler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (the clean clone, above)
   SIGNOFF PASS dtu_handler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults      (the working build)
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS dtu_handler_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS dtu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

In each, the record check found every figure within 2% of the records in
``runs/signoff.csv``, and in the base runs the lock check passed. The ECO
runs are made from the ECO tree, where no locked folder lies beside the
checkout. The run of ``make signoff RELEASE=1`` from a clean clone, which
builds all of this and the project's own checks in one command, is still to
be made; the damaged-netlist trial that stopped it now has a larger budget
(commit ``2ba7cff``), and with two jobs at a time the top's layout, the
longest path to the end of the run, should start as soon as the handler's
views are written.

Release 1.2
-----------

A clean clone of ``817b208``, with an empty build folder, ran ``make
signoff`` (two jobs at a time, without the release bars) and stopped with
exit 2 after 56 minutes, before the top's sign-off run. The job that failed
was the project's equivalence check of the routed metal-only ECO handler
against the patched RTL (``make eco-handler-equiv``); the other job, the
top's layout, ran to its end before make stopped, so the output closes on
the layout's table of stage times:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found; name the reset, which may be pkt_first=0, rst_n=0: ...
   netlist_equiv: dtu_handler: no proof (exit 2)
   make[1]: *** [eco/eco.mk:97: eco-handler-equiv] Error 2
   ...
   6_report                          12           2227                  N/A
   Total                           1965           5265
   make: *** [Makefile:125: signoff] Error 2

The check gave the same answer on the same layout on an idle machine
(6 min 50 s), so it did not depend on the load. The equivalence checker
took only the ECO synthesis's stages as hints, but the metal-only ECO's
netlist is the base's routed netlist with the patch laid on its spares.
With the base synthesis's stages beside them, the same job proved the
netlist equal to the patched RTL in 38 s, with ``scan_en`` and
``test_mode`` at 0 and no other assumption (commits ``a4960f6`` and
``dae162a``). Naming the reset ``rst_n`` for two cycles, as the checker
proposed, also proved it (1 min 45 s), but adds an assumption and was not
taken. The damaged-netlist trial ``make eco-handler-equiv-bad``, which
is not part of ``make signoff``, still gets no answer (exit 2) with both
sets of hints, and stays a listed miss.

A clean clone of ``dae162a``, which holds that change, then ran ``make
signoff`` from an empty build folder, two jobs at a time, without the
release bars, and ended with exit 0 after 12,184 s (3 h 23 min). It built
both revisions of both levels, ran the four sign-off configurations, the
project's own checks with their bad inputs and the hand-off views. The
sign-off command's verdicts:

.. code-block:: text

   SIGNOFF PASS dtu_handler: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtu_handler_eco: 30 passed; not applicable: lock, antenna, rebuilt, levels
   SIGNOFF PASS dtu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS dtu_top_eco: 30 passed; not applicable: lock, antenna, rebuilt, faults

In the clone, where no locked folder lies beside the checkout, the lock
check is not applicable, and each run's record check passed against
``runs/signoff.csv``:

=================== ========== ============ ============ =========== ===========
Run                 Verdict    Setup, SS    Hold, FF     Power       Record
=================== ========== ============ ============ =========== ===========
dtu_handler         PASS       +51.70 ps    +18.45 ps    22.12 mW    equal
dtu_handler_eco     PASS       +35.67 ps    +18.45 ps    22.13 mW    equal
dtu_top             PASS       +4.10 ps     +11.15 ps    208.61 mW   equal
dtu_top_eco         PASS       +3.26 ps     +11.15 ps    208.67 mW   equal
=================== ========== ============ ============ =========== ===========

The top's layout in the clone has the 90,482 cells of run 76. Among the
project's own checks in the same run:

- ``make eco-handler-equiv``: EQUIVALENT with ``scan_en`` and
  ``test_mode`` at 0.
- ``make top-equiv``: EQUIVALENT; ``make top-equiv-bad``: NOT-EQUIVALENT
  (exit 1) after 633 s of its 3,600 s budget, beside the handler's sign-off
  run.
- Flat timing met in all six sessions: base setup +6.36 ps at SS and hold
  +8.90 ps at FF (``pl_hdr[67]``); ECO hold +10.28 ps.
- Summed IR drop: VDD 2.248%, VSS 2.187% (3% allowed).
- Scan shift through all 20 top chains (94,880 bits) in both revisions,
  each damaged-chain trial failing; SLVT share 1.48% (handler) and 3.59%
  (top); ``make masks``: only M2 to M6 and V1 to V5 differ.
- ``make correlation``: the forecast within 10 ps of sign-off in all six
  comparisons, and ``make correlation-bad`` failing.

``make signoff RELEASE=1`` from a clean clone, which applies the release
bars to all four runs, was not run for release 1.2.
