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
