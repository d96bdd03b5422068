Slot count, host credits and views on sign-off's extraction
============================================================

Release 1.2 mends two faults of the RTL and one of the flow. The top passes
``NUM_SLOTS`` to its eight handlers, the host credit counter holds at
4,095 instead of wrapping, and the Liberty views of both levels are timed
on the extraction in sign-off's setting. The host port's change alters the
top's netlist, so the top was laid out again (runs 74 to 76). The handler's
RTL and netlist are unchanged, and its base and metal-only ECO layouts
(runs 66 and 67) were built again from the same inputs with the same
figures. Only their views changed.

Slot count
----------

``dtu_top`` instantiated ``u_handler0`` to ``u_handler7`` without
``NUM_SLOTS``, so every handler was built for eight slots. On a top with
``NUM_SLOTS`` = 2 the handlers stored a fill at ``{slot[2:0],
entry[4:0]}`` and range-checked packets against 32 entries, while the top's
fill link range-checked fills against 128. The fills of entries 32, 64 and
96 landed on entry 0. The top now passes ``NUM_SLOTS`` to each handler.

The hardened handler is built at its default, eight slots, and its
gate-level netlist has no parameters. Synthesis of the top therefore drops
the parameters of the black-box handler instances and prints them in its
log (``#(.NUM_SLOTS(32'sh00000008))`` on each of the eight), because the
layout's netlist reader takes none. The handler's own sign-off failed five
checks on the same override:

.. code-block:: text

   OPEN  design       13 of 14 items passed, 24 s
           fail bench/parameters: 8 overrides of the design's parameters: rtl/top/dtu_top.sv:217 dtu_handler #, ...
   ERROR mutants      0 of 1 items passed, 131 s
           error run: the bench does not build: %Error-PINNOTFOUND: rtl/top/dtu_top.sv:218:6: Parameter not found: 'NUM_SLOTS'

``gatesim``, ``power`` and ``ir`` stopped on the same PINNOTFOUND, and with
the error waived in the RTL Verilator stopped on an internal error
(``V3Param.cpp:1073``). The handler's design description now puts the top's
synthesized netlist around the handler in place of the top's RTL. That
netlist instantiates the handlers as they are built, and the top's own
sign-off proves it equal to the top's RTL. On it every check of the
handler ran again.

Host credits
------------

``dtu_host_port`` kept its credit count in 12 bits and let it wrap. A host
that returned 4,096 credits after reset left the count at zero, and the
block never issued a write again. A credit that comes while the count is
at 4,095 is now dropped (Host scatter writes, in the interface
specification). The other counts that the ports feed were read: the
message byte counters are as wide as ``MSG_BYTES`` and wrap only past 2^32,
the fill link's counts are bounded by its four-entry buffer, and the
ingress beat count saturates.

The testbench runs, written from the specification, on the RTL before the
mend and after it:

================================= ================ ================
Run                               Before           After
================================= ================ ================
``test=host_depth`` alone         FAIL, 4.86 s     pass, 1.07 s
``test=credits_fills``            FAIL, 6.37 s     pass, 2.61 s
``test=slot_entries``, 2 slots    FAIL, 0.35 s     pass, 0.06 s
``test=slot_entries``, 4 slots    FAIL, 0.34 s     pass, 0.07 s
================================= ================ ================

Sign-off takes at most twelve runs, so ``test=host_depth`` runs at the end
of ``test=credits_fills``. ``test=slot_entries`` runs on tops with two and
four slots (``make bench-slots``, in ``make ci``).

Timing views
------------

The views of both levels and revisions were timed on the router's own SPEF.
They are now timed on the routed level extracted by the open extractor in
sign-off's setting, which the hand-off delivers as the level's SPEF. On the
base handler:

======== ================ ================ ===========================
Corner   Setup, old/new   Hold, old/new    Mean clock latency, old/new
======== ================ ================ ===========================
slow     +44.10/+51.37    +5.58/+6.79      293.22/291.44 ps
typical  +354.85/+357.78  +12.24/+16.12    208.71/207.88 ps
fast     +427.52/+415.10  +12.05/+15.69    161.62/161.25 ps
======== ================ ================ ===========================

The setup constraints at the handler's inputs moved by -10.3 to +13.1 ps
(``pkt_data[252]`` and ``pkt_data[476]``).

Top layout
----------

=== ========================================= ============== =================
Run Change                                    Routing        Forecast setup,
                                                             hold
=== ========================================= ============== =================
74  new netlist (39,361 cells), new views     0 markers      -121.65, +10.19
75  every crossing sorted over every lane     12,233 left    not run
76  each direction's crossings sorted over    0 markers      +3.96, +10.31
    its own lanes
=== ========================================= ============== =================

In run 74 the ECO stage stayed 122 ps short at ``hw_valid``. The path left
the core reset synchronizer at (104.3, 39.7) um in the south strip, went
west to the crossing ``hub_crossing_up_first_52`` at x = 8.1 um, climbed
over H0 and came back east through the hub to the valid gate at (153.8,
269.7) um: some 570 um, where the straight way is about 370 um. The
crossings over H0 took their lanes in the nets' order. Each crossing now
gets a place midway between its driver and the mean of its loads.

Sorting every crossing over every lane (run 75) stalled detailed routing at
12,233 markers, nearly all M7 shorts between a lead of H0's requests and a
down crossing, as in run 68 with spare flops:

.. code-block:: text

   violation type: Short
     srcs: net:u_handler0_lead_304_climb net:hub_crossing_down_516_mid
     bbox = (83.5200, 44.9280) - (83.5520, 45.0460) on Layer M7

The pins of those two climbs stand at x = 83.536 and 83.469 um (the lead's
foot and buffer) and at 83.523 and 83.590 um (the crossing's), so the two
climbs change sides between the south strip and the hub. Over H0, M7
cannot jog, and a pin stands up to a site off its track, so two lanes on
neighbouring tracks can cross. A down crossing has its input pin in the
south and a lead its output pin there. In run 76 each direction keeps the
lanes that the nets' order gives it, and only its crossings are sorted over
them, so every lane's kind and pins stand where they stood in run 74, which
routed clean. Run 76 also routed clean, and the ECO stage's first round on
the forecast brought setup from -19.14 to +3.96 ps. Its round of pulled
gates gained 5.4 ps but left two pins over their limits and was taken
back.

Sign-off
--------

The four configurations, each with ``--record``:

=================== ================ ============ ============ ========== ===========
Run                 Verdict          Setup, SS    Hold, FF     Power      Layout
=================== ================ ============ ============ ========== ===========
dtu_handler         PASS, 28 checks  +51.70 ps    +18.45 ps    22.1 mW    run 66
dtu_top             PASS, 29 checks  +4.10 ps     +11.15 ps    208.6 mW   run 76
dtu_handler_eco     PASS, 29 checks  +35.67 ps    +18.45 ps    22.1 mW    run 67
dtu_top_eco         PASS, 29 checks  +3.26 ps     +11.15 ps    208.7 mW   run 76
=================== ================ ============ ============ ========== ===========

The handler's two runs give the figures of their release 1.1 records to
the last digit. The top's first run passed every check but ``levels``,
which read the handler's run from before the handler's design description
changed, and counted the top's power alone (31.7 mW). The second run, after
the handler's, passed:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 536 s
   PASS  drc          3 of 3 items passed, 4067 s
   SIGNOFF PASS dtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The forecast of the routed top read +3.96 ps of setup at SS and +11.16 ps
of hold at FF, and ``make correlation`` passed at both levels.

Own checks on these layouts:

- Flat timing met in all six sessions: setup +6.36 ps at SS, hold +8.90 ps
  at FF from ``pl_hdr[67]``, which is also the worst port input (5 ps
  asked). With the ECO handlers: setup +6.36 ps, hold +10.28 ps from
  ``pl_hdr[67]``.
- Summed IR drop: VDD 2.248% and VSS 2.187% (3% allowed), the same with the
  ECO handlers.
- Scan shift through all 20 top chains (94,880 bits) in both revisions and
  through both handler chains.
- SLVT share 3.59% at the top and 1.48% in the handler.
- Masks: only M2 to M6 and V1 to V5 differ between the revisions at both
  levels.
- The hand-off's SPEF of each level and revision is the file that its views
  were timed on (compared with ``cmp``), and each standalone SDC read back
  alone gives the same slacks.
- ``make top-equiv-bad``: the gate before ``u_host_port.write_bytes[0]``
  is an AOI21 in the new netlist, which has no kind to swap with, so the
  trial now turns the XOR before ``write_bytes[2]`` into an XNOR.
  The checker reports NOT-EQUIVALENT (exit 1) after 6 min 41 s, beside a
  sign-off run on ten cores.

What was not done
-----------------

The two tops ran with ``--record`` only, and ``make signoff RELEASE=1``
from a clean clone was not run for release 1.2. The handler's record run
was repeated with the release bars: SIGNOFF PASS, 29 checks, its record
check passed, and so was the ECO handler's: SIGNOFF PASS, 30 checks.

The shorts between neighbouring climbs are explained by the pins above, but
no lane rule keeps opposite climbs apart: a rule that kept lanes of the
other direction off the neighbouring tracks found no free track for a lane
near x = 38.3 um, where the requests' leads stand densest, and was dropped.
The top's clusters still hold no spare flop.
