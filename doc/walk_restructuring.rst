Bouar-DTU walk restructuring
============================

The walk engine (``u_walk`` in each handler) moves through a packet's
datatype one block a cycle. Each step depends on the one before, so the
step cannot be pipelined, and it is the handler's tightest logic. This note
is for anyone who changes the walk or its ECO. It gives the two forms of
the step, how the proof holds the handler's ports to the same cycles, the
threshold voltages that the step uses, and its setup slack at SS from
placement to sign-off, in both revisions.

The two forms
-------------

The serial form (``rtl/reference/dtu_walk.sv``) derives everything a step
needs from the indices ``i0``, ``i1`` and ``i2``:

#. It compares each index with its count to find the last element of each
   level, and from those picks the current block's length and row span.
#. It selects the step's level (block, row, plane or jump to the next
   plane).
#. It selects the stride and the base address (block start or row start)
   for that level.
#. It adds the stride to the base, one 48-bit add.

The restructured form (``rtl/handler/dtu_walk.sv``) keeps the row start as
well as the block start, and registers one step ahead everything that the
serial form derives from the indices: the first and last flags of each
level, the current block's length and the row span. In every cycle it
adds all four candidates in parallel (block start + ``s0``, row start +
``s1``, row start + ``e2`` and row start + ``s2``), and the registered
level flags select one sum. The seek comparisons of the current offset
with the block, row and plane lengths run beside the adds and use the
registered lengths too. A step is then one 48-bit add followed by a
four-way select.

The ECO revision adds one register to both forms. ``before_zero`` is set
one step ahead when the next block is the last but one of its row and the
row's tail is zero. The step's level select takes ``last0 | before_zero``
where it took ``last0``, so the step from the block before a zero tail goes
straight to the next row, or ends the datatype in the last row of the last
plane. The serial form takes the same term from the flag that it already
derives.

How the proof keeps the ports cycle-exact
-----------------------------------------

``make walk-proof`` builds a miter of two handlers, one with each form, fed
the same inputs under the top's packet rule. It proves by k-induction (z3)
that in every cycle after the reset the two handlers give the same outputs
and that every register with a namesake in both holds the same value. The
induction needs the walk's invariants, which the proof asserts too: the
slot copy stands still while a walk runs, each index lies below its count,
and the restructured form's registered flags and lengths equal what the
serial form derives from its indices. Because the two handlers agree
register for register and output for output in every cycle, the
restructuring changes no port's behaviour in any cycle. Bounded runs reach
a walk, a write that ends it, a request and a packet's end, and a mutant of
the serial form is told apart, so the proof is not empty.

``make eco-walk-proof`` repeats the proof on the ECO revision, with the
serial reference patched the same way. Its miter adds one invariant for
the new register: while a walk runs, ``before_zero`` equals the serial
form's ``next_zero``. It is proved on z3 as well (Walk proof at the
handler's ports and Handler ECO: zero-length skip, in ``runs/``).

Timing at SS
------------

The figures are setup slacks at the SS corner with the functional
constraints, one corner in the session. Walk registers are all registers
under ``u_walk``. Step registers are the block start, block offset, row
start and position, which the plan asks to keep 100 ps of setup slack after
placement, because the ECO adds its skip to this path.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Layout and parasitics
     - Walk registers
     - Step registers
     - Handler worst
     - Run
   * - serial form, synthesized and placed in the base's floorplan,
       placement estimate, ideal clock
     - +133.7 ps, 27 levels
     - +186.3 ps
     - +69.5 ps
     - ``make walk-forms``
   * - restructured form, the same
     - +145.1 ps, 18 levels
     - +205.0 ps
     - +109.0 ps
     - ``make walk-forms`` (the same placement as the base's run 21)
   * - restructured form, routed, the router's extraction
     - +123.6 ps
     - +161.7 ps
     - +40.2 ps
     - run 21, ``make walk-timing-routed``
   * - restructured form at sign-off, sign-off's extraction
     - +135.5 ps
     - +170.3 ps
     - +46.3 ps
     - run 21, sign-off record, ``make walk-timing-routed``
   * - ECO revision, routed, the router's extraction
     - +97.7 ps
     - +140.4 ps
     - +40.1 ps
     - ECO on run 21, ``make walk-timing-routed``
   * - ECO revision at sign-off, sign-off's extraction
     - +112.4 ps
     - +153.9 ps
     - +46.2 ps
     - ECO sign-off record, ``make walk-timing-routed``

Both forms were synthesized with the same script and settings and placed
with the same flow settings in the routed base's outline, with its macro
and pin places, which ``make walk-forms`` checks. The restructured form's
netlist and placement are those of the base. The serial form gives 488
fewer cells, but its worst walk path has nine more logic levels and 11.4 ps
less slack, and its handler loses 39.5 ps.

In both revisions the worst walk register is ``block_bytes``, reached from
the position's compare with the block's end, which the ECO's select term
lengthens: it keeps 112.4 ps at sign-off in the ECO revision, 23.1 ps less
than in the base. The new register ``before_zero`` is not among the ten
worst walk ends. The step registers keep 153.9 ps in the ECO revision,
against 170.3 ps in the base.

Threshold voltages
------------------

Synthesis and repair may use LVT, RVT and SLVT cells. After placement the
restructured form's worst walk path has no SLVT cell, and its worst step
path has 11 of 28. The serial form's has 14 of 29 and 23 of 26. After the
tree and routing, timing repair had moved most of the adder's carry chain
and the select onto SLVT, and the worst paths at sign-off are:

================== ============ =============================================
Path               SLVT cells   Kinds
================== ============ =============================================
base, walk         19 of 29     the adder's carry chain (``MAJx2``, ``FAx1``),
                                ``XNOR2x2``, ``AND2x2``, ``AND3x1``,
                                ``AND4x2``, ``AO21x2``, ``INVx2``
base, step         25 of 35     the same carry chain, and the select
                                (``AO21``, ``AND4``, ``OA211x2``, ``AO32x1``)
ECO, walk          17 of 27     the carry chain, ``XNOR2x2``, ``AND3x1``,
                                ``AND4x2``, ``AO21x2``, ``OA211x2``,
                                ``INVx1``
ECO, step          17 of 27     the carry chain, ``XNOR2x2``, ``AND3x1``,
                                ``AND4x2``, ``AO21x2``, ``AND2x2``
================== ============ =============================================

The whole handler uses SLVT for 0.91% of its cells in the base and 0.92%
in the ECO revision.
