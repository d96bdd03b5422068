Cell counts after synthesis
===========================

First synthesis of both levels at the slow corner with LVT, RVT and SLVT
cells, ``NUM_SLOTS`` = 4, registers kept as written. The RTL was the working
tree on top of commit ``f96da95``, synthesized on 2026-12-25 with
``make synth-handler synth-top``. The top was built with the handlers as
black boxes, so its count holds the eight handler instances as macros.

========= ======== ====== ======= ====== ======== =========
Level     Cells    Logic  Buffers Flops  Macros   Plan
========= ======== ====== ======= ====== ======== =========
handler   18,335   13,001 4       5,326  4 SRAMs  24,000
top       37,353   22,291 6       15,048 8 blocks 17,000
total     184,033                                 209,000
========= ======== ====== ======= ====== ======== =========

Logic counts every cell that is neither a flop, a macro nor a buffer or tie
cell, and includes the clock gates. The total is the top plus eight
handlers, and its macros are the 32 SRAMs.

The handler is 24% under its plan and the top 2.2 times over it. The top's
flops (15,048 against a rough 12,500) explain most of it:

=============================== ======
Top unit                        Flops
=============================== ======
merge stages (four, with skid)  5,050
ingress                         2,784
completion                      2,086
distribution                    1,606
host port                       1,281
other units                     2,241
=============================== ======

The top stays under the sign-off ceiling for a synthesized netlist (1.5
times the locked 34,000 cells), and the total stays under its plan.

Threshold flavours, share of all cells:

========= ====== ====== ======
Level     LVT    RVT    SLVT
========= ====== ====== ======
handler   2.5%   95.3%  2.1%
top       5.1%   92.5%  2.4%
========= ====== ====== ======

SLVT stays far below its cap of 35%. Both levels meet 1250 ps by the
synthesis estimate of the layout (0 ps to spare in the handler, 2 ps at the
top), with no margin left. The handler's latest path ends in the walk
engine (``u_walk.index2``), and the top's in the completion unit
(``u_completion.fresh``). An earlier build of the same day also timed a
path from one handler's ``req_valid`` through the merge stage's arbiter to
another handler's ``req_ready``, a combinational path that the handler port
budgets leave no time for. The timing constraints document explains this
under Handler port budgets.

Eight slots
-----------

``NUM_SLOTS`` was then set to bring the handler nearest its plan. A trial
synthesis of the handler at commit ``f8e095d`` gave 18,385 cells with four
slots, 19,147 with six and 20,195 with eight, so the module default
became 8 (commit ``dd36da1``). The counts below are from ``make
synth-handler synth-top`` on the RTL of that commit, the top with the
routed handler's timing view. They are the synthesized netlists that
sign-off's size check reads.

========= ======== ====== ====== ======== ======== ====== ====== ======
Level     Cells    Logic  Flops  Macros   Plan     LVT    RVT    SLVT
========= ======== ====== ====== ======== ======== ====== ====== ======
handler   20,318   13,552 6,758  4 SRAMs  24,000   960    18,897 457
top       39,278   23,496 15,768 8 blocks 17,000   251    38,845 174
total     201,814                         209,000
========= ======== ====== ====== ======== ======== ====== ====== ======

The total is the top's cells other than the eight handler instances plus
eight handlers. The handler is 15% under its plan and the top 2.3 times
over it, for the reasons given above. Both stay under sign-off's ceiling
(1.5 times the locked 48,000 and 34,000), and the total under its plan.
After layout the handler had 28,956 placed cells (run 18, scan flops,
clock tree and hold buffers included, taps and fill left out, as sign-off
counts them) and the top 82,828 cells with taps (run 14 of the top).

After the reset bypass was rebuilt (commit ``8a06a4f``) the handler
synthesizes to 20,271 cells (sign-off figure ``synth_cells`` of run 19), so
the total with the top's 39,278 is 201,438.

With the check of each checkpoint entry's indices against the counts
(commit ``70eec4d``) the handler synthesizes to 20,460 cells (20,456 by
sign-off's count, run 21), and the top, synthesized against the views of
that handler, to 39,361. The total is 39,361 plus eight times 20,460,
203,041 against the plan's 209,000. After layout the handler has 28,997
placed cells (run 21).

With the reset's bound to the outputs moved from the functional constraints
to the layout's own (commit ``e41a0ee``), the top synthesizes to 39,332
cells with the handler as a black box (top run 52, which run 55 was built
from), and to 39,361 against the handler's slow view. Since commit
``8b10b8b`` every build synthesizes the top with the black box, as the
signed-off run 55 was. The total is 39,332 plus eight times 20,460, 203,012
against the plan's 209,000. After layout the top has 89,731 placed cells
(run 55, taps and fill left out), and the whole design 321,707.
