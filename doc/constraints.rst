Timing constraints
==================

Bouar-DTU is timed in two modes at two levels. Each level has one SDC file
per mode in ``flow/constraints``, and every file stands alone:

============ ============================ =============================
Level        Functional mode (``func``)   Scan shift mode (``shift``)
============ ============================ =============================
``dtu_top``  ``dtu_top.func.sdc``         ``dtu_top.shift.sdc``
handler      ``dtu_handler.func.sdc``     ``dtu_handler.shift.sdc``
============ ============================ =============================

Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
Synthesis and the layout flow read the functional file, the handler's with
the flow-only additions described under Layout flow constraints. Sign-off
reads both files of a level, one session for each mode and corner.

Each file is ordered the same way: clocks, derates, case analysis, drivers
and loads, then the port budgets interface by interface, then the
exceptions. The port budgets are set after the sign-off procedure file
``/opt/signoff/sdc.tcl`` is sourced, because each budget counts from the
mean clock arrival at the registers (``at_mean_arrival``). Before the clock
tree is built this is the plain clock. After it, the procedure adds the
register nearest the mean as reference pin, so the flow must source the SDC
again once the tree is built.

Clocks and modes
----------------

``clk`` and ``hclk`` are asynchronous. Sign-off needs no clock groups for
that, and none are set. Their paths are bounded as described under Resets
and crossings.

====== ============ ============= ================= ================
Clock  ``func``     ``shift``     Setup uncertainty Hold uncertainty
====== ============ ============= ================= ================
clk    1250 ps      10000 ps      38 ps             8 ps
hclk   2500 ps      10000 ps      75 ps             8 ps
====== ============ ============= ================= ================

The handler has ``clk`` alone. The mode is set by case analysis on two
ports:

============= ======== =========
Port          ``func`` ``shift``
============= ======== =========
``scan_en``   0        1
``test_mode`` 0        1
============= ======== =========

In ``shift`` the reset synchronizers are bypassed, so ``rst_n`` (and at the
top ``hresetn``) reaches the register resets directly.

Derates
-------

Cells and nets carry a derate of 5% early and late in both modes, which
stands for on-chip variation. The three SRAM types (``fakeram7_64x256``,
``fakeram_256x128``, ``fakeregfile_64x64``) have a typical Liberty view only,
so their cell delays carry 10% early and late instead. They are derated by
library cell in the handler files. The top has no SRAM of its own, and the
handler's timing views are written per corner, so the top files set no SRAM
derate.

Top-level port budgets
----------------------

The top's budgets are the specification's. An input delay is the time
after the clock edge at which the signal reaches the pin, and an output
delay is the time that the outside needs before the next edge. Every
``-min`` value is 0, so every port keeps its hold check.

.. list-table::
   :header-rows: 1
   :widths: 52 12 18 18

   * - Ports
     - Clock
     - Input
     - Output
   * - ``pl_valid``, ``pl_data``, ``pl_hdr``, ``pl_first``, ``pl_last``,
       ``pl_bytes``
     - clk
     - 560 ps
     -
   * - ``pl_ready``
     - clk
     -
     - 625 ps
   * - ``ck_valid``, ``ck_data``
     - clk
     - 500 ps
     -
   * - ``ck_credit``
     - clk
     -
     - 625 ps
   * - ``hw_valid``, ``hw_addr``, ``hw_data``, ``hw_be``
     - clk
     -
     - 625 ps
   * - ``hw_credit``
     - clk
     - 560 ps
     -
   * - ``cpl_valid``, ``cpl_msg``
     - clk
     -
     - 440 ps
   * - ``ahb_*``
     - hclk
     - 1000 ps
     - 1000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[18:0]``, ``scan_out[18:0]``
     - clk
     - 625 ps
     - 625 ps
   * - ``hresetn``, ``scan_in[19]``, ``scan_out[19]``
     - hclk
     - 1250 ps
     - 1250 ps
   * - ``rst_n``
     - none
     - bounded
     -

Ports without a budget of their own get half the period of their clock.
Scan chain 19 runs through the ``hclk`` registers, so its ports belong to
``hclk``. In ``shift`` every port gets half of 10 ns (5000 ps) on its
clock, with the same split between the clocks.

Every input, the clocks included, is driven by ``BUFx2_ASAP7_75t_L``, and
every output drives 5 fF.

Handler port budgets
--------------------

Every handler port is registered inside the handler, and the top registers
every handler output before it uses it. Each handler port path therefore
runs from a top register to a handler register or back, and the budget
gives the top its share of that path. The handler must close its own part
in what remains.

The longest input route is from a distribution register in the south strip
to a handler of the second row (H4 to H6), on M7 over a first-row handler:
45 um of strip, a 10 um channel, 110 um across the first-row handler and up
to 12 um of channel, about 180 um, plus up to 75 um along the strip to the
handler's pin column. That is 255 um, laid as three segments of 85 um with
two repeaters. The payload for H7, which is reached from the top strip over
H7 itself, is shorter. The estimate below uses the slow corner, LVT cells
and the platform's mean signal wire (0.032 kOhm/um, 0.173 fF/um).

=================================================== ========
Top side of an input path                            Time
=================================================== ========
Register clock to output, driving the first 16 fF    106 ps
Two repeaters (``BUFx6f``), 16 fF each                83 ps
Wire, three 85 um segments at 24 ps                   72 ps
5% late derate                                        13 ps
Skew against the handler's mean clock arrival         30 ps
Total                                                304 ps
=================================================== ========

The input budget is set to 500 ps. This leaves the top 196 ps for detours
around congestion in the strips and for a third repeater. The handler then
has 1250 - 38 - 500 = 712 ps from the pin to its input registers, which a
pin-to-register route inside the handler needs only a fraction of.

The longest output route is the request of a first-row handler, which
climbs over the second row into the north strip: a 12 um channel, 110 um
across the second-row handler, 10 um of channel and 30 um of north strip,
plus up to 75 um along the strip, about 240 um. On the top side it needs two
repeaters (83 ps), three wire segments (72 ps), the merge stage's input
select (about 40 ps), the setup time of its register (17 ps), the derate
(11 ps) and the same 30 ps of skew, 253 ps in all. The output budget is set
to 500 ps as well, which leaves the handler 712 ps from its clock to the
pin.

The returns on the south edge (``pkt_done``, ``fill_done``, ``err_*``)
and ``req_ready`` get the same budgets. Where a receiver lies farther from
the handler than the routes above, the top adds a register in the strip.

====================================================== ======= =======
Handler ports                                          Input   Output
====================================================== ======= =======
``pkt_*``, ``fill_*``, ``cfg_*``                       500 ps  500 ps
``req_*``                                              500 ps  500 ps
``err_*``                                                      500 ps
``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  625 ps  625 ps
``rst_n``                                              bounded
Every port in ``shift``                                5000 ps 5000 ps
====================================================== ======= =======

The same numbers stand in the handler's sign-off configuration, where they
are the limits of the handler's ``[[timing.port]]`` entries. The driver is
the top's port driver (``BUFx2_ASAP7_75t_L``), which is weaker than the
repeater that the top will place at the pin. The load of 5 fF covers a
12 um channel (2 fF), the input of that repeater and some margin.

Note that these budgets hold only while no top logic joins a handler
output to a handler input in the same cycle. The merge stage computes
``req_ready`` from the requests' ``req_valid`` through its arbiter, so the
path from one handler's request register to another handler's
``req_ready`` gets 1250 - 38 - 712 - 712 ps, less than nothing, against the
budgets, and synthesis has timed it as the top's latest path. Either the merge stage
must take ``req_ready`` from a register, or the request budgets must be
derived again for that path.

Resets and crossings
--------------------

Each exception is written with its reason above it. No full false path,
clock group or multicycle path is used. The only false paths inside a clock
are setup paths of the scan ports in ``func``, described under Scan ports.

============================================= ========================
Paths                                         Bound
============================================= ========================
From ``rst_n`` (``func``)                     1250 ps
From ``rst_n`` (``shift``)                    10000 ps
``clk`` to ``hclk``, ``hclk`` to ``clk``      1250 ps
From ``hresetn`` to ``clk`` registers         input delay plus 1250 ps
============================================= ========================

Every bound is a ``set_max_delay -ignore_clock_latency``, paired with a
``set_false_path -hold`` on the same paths.

``rst_n`` is asserted without a clock and released through the reset
synchronizers, so it has no input delay. In ``func`` its paths end on the
synchronizers' clear pins. The four handshake outputs that the reset forces
low (``pl_ready``, ``ck_credit``, ``hw_valid``, ``cpl_valid``) take the
synchronized reset there, so no path from ``rst_n`` reaches an output in
``func``. The layout's own constraints leave ``test_mode`` free, and there
``rst_n`` reaches those outputs through the synchronizers' test bypass: the
layout gives that way 1250 + 625 ps, one core period with the receiver's
half period on top, so that it is not repaired against a bound that no mode
asks. (Until top run 42 the functional constraints carried that bound too;
sign-off of run 42 found that it matched no path in any mode.)
In ``shift`` the reset drives every register's reset directly.
An input delay of half the period would leave no time for the path through
to an output, so the bound there is one shift period.

Synthesis alone replaces the ``rst_n`` bound by an input delay of 0 on
``clk``. Under the bound it takes ``rst_n`` for asynchronous and builds the
test mode bypass of the reset synchronizer as a glitch-free mux, whose
redundant term leaves ``rst_n`` wired past the synchronizer in functional
mode, which the crossing check rejects.

Every crossing between ``clk`` and ``hclk`` ends either on the first stage
of a two-flop synchronizer (``dtu_sync``), or on a register that holds
address, data or response and is read only behind a synchronized request or
acknowledge. The held data and its request leave their registers on the same
edge. The receiving side reads the data at the earliest two of its own
edges after the request reaches the synchronizer, at least 2500 ps later
in either direction. A bound of 1250 ps keeps every bit of a transfer
inside that window with half of it to spare, and leaves the synchronizers'
first stages nearly a full core period to resolve. The bound ignores clock
latency because the two trees are unrelated.

``hresetn`` is synchronous to ``hclk`` and has an ``hclk`` input delay, but
it also clears the request synchronizer on the core side without a ``clk``
edge. That path gets one core period after the input delay: 2500 ps in
``func`` and 6250 ps in ``shift``.

Scan ports
----------

The scan ports exist in the RTL, with ``scan_out`` tied low and ``scan_in``
unread, because the layout flow swaps the flops and stitches the chains
after placement. The ports are constrained from the start at half the
period, so the same files serve before and after stitching. In ``func``
``scan_en`` is 0, and sign-off compares the stitched netlist with the
RTL with ``scan_en`` held at 0.

At the top, in ``func``, the setup paths from the handlers' scan inputs
(``scan_in[15:0]``) and to every scan output are false, and their hold
paths stay timed. With ``scan_en`` at 0 every scan flop takes its D input,
so a handler's scan inputs reach no register: the handler's sign-off
equivalence check proves its stitched netlist with ``scan_en`` at 0 equal to
the RTL, which does not read ``scan_in``. The scan outputs carry no defined
value outside scan shift, as the interface specification says, so nothing
samples them in ``func``. Timed at half the period from the top registers'
mean arrival, the far handlers' scan inputs missed setup by up to 102 ps
at sign-off of top run 26, because the handler's view keeps the scan input
arc whatever ``scan_en`` is. The ``shift`` mode times all scan paths.

The ICG cells take ``scan_en`` on their ``SE`` pin. In ``shift`` that pin is
1, and OpenSTA then passes no clock edge through the gate, so the gated
registers of the shift mode are not timed by the flow. Sign-off times them.

Layout flow constraints
-----------------------

The handler's layout flow does not read ``dtu_handler.func.sdc`` directly.
It reads ``dtu_handler.flow.sdc``, which sources the functional file and
changes two things. Synthesis reads the functional file followed by
``dtu_handler.walk.sdc``. Sign-off reads neither flow file, and every limit
of the functional and shift files stands as it is.

======================== ==================================== =====================
File                     Change                               Read by
======================== ==================================== =====================
``dtu_handler.flow.sdc`` ``scan_en`` and ``test_mode`` free   layout flow
``dtu_handler.walk.sdc`` walk step bounded to 1130 ps         synthesis, layout flow
``dtu_top.flow.sdc``     ``scan_en`` and ``test_mode`` free;  top's layout flow
                         ``rst_n`` to outputs 1875 ps;
                         ``clk`` budgets from the harder of
                         two references
======================== ==================================== =====================

The case analysis on ``scan_en`` and ``test_mode`` is removed so that the
flow times the union of both modes. Hold is then repaired on the shift paths
(``QN`` to the next flop's ``SI``) as well as on the functional ones, at the
fast corner and with the same hold margin. The shift paths' setup is easy at
any period, so one flow run closes both modes. Sign-off still sets each
mode's case analysis and times the shift mode at 10000 ps.

The walk engine must keep at least 100 ps of setup slack at the slow corner
after placement, on the paths into ``u_walk.block_addr``,
``u_walk.block_offset``, ``u_walk.row_addr`` and ``u_walk.position``.
Synthesis and repair aim at zero slack, so these endpoints carry a
``set_max_delay`` of 1130 ps. With the clock's 38 ps of setup uncertainty,
which the bound is timed with too, that leaves them 120 ps less than any
other path. Note that an uncertainty on the walk registers' clock pins would
not do, because the flow writes its constraints out after every stage and
drops uncertainties set on pins. The placement stage reports the walk
step's slack against the functional file alone, without the bound.

The timing views of the hardened handler are written from the functional
file with its ``set_driving_cell`` lines removed, one corner at a time. A
driving cell on an input would be counted into every arc of the view, so the
top would see its paths into the handler later, and their hold better, by
the delay of that cell.

The top's layout flow imports ``dtu_top.func.sdc`` like synthesis, and its
floorplan, clock tree and ECO hooks then read ``dtu_top.flow.sdc`` on top
of it. That file sources the functional file and frees the two test ports
in the same way, so that hold is repaired on the shift paths of the top's
chains 16 to 19 too. With ``test_mode`` free, ``rst_n`` reaches the four
handshake outputs through the reset synchronizers' bypass, and that way
gets 1875 ps (see Resets and crossings). It changes no limit of the
functional or shift file, which sign-off reads. The margins of the flow's
ECO stage are set from the comparison below.

Once the tree is built, ``dtu_top.flow.sdc`` also adds to the ``clk`` port
budgets, because the top is timed against two references. Sign-off of the
top alone reads the handlers as macros, so ``at_mean_arrival clk`` takes
the mean over the top's own 14,044 registers. Flat timing reads the
handlers' netlists, so the mean also counts their 54,216 registers, which
are clocked earlier than the top's. On the release 1.0 route with today's
handler the flat mean came 39.6 ps earlier at FF (451.5 ps against
491.1 ps). An input's hold counts from the clock's arrival at the
reference, so the top's hold repair, aiming at the top's own reference,
left ``pl_hdr[47]`` with 24.5 ps of hold at the release's sign-off and
0.5 ps flat, and with today's handler -10.3 ps flat. An output's setup is
hurt the same way, and an input's setup and an output's hold by a later
reference.

The handler's view step therefore writes, for each corner, the number of
its registers and their mean clock latency against the transition at its
``clk`` pin (``dtu_handler_CORNER_clocks.txt``). The latency grows by
about 0.3 ps for each ps of transition, and the top's tree reaches the
handlers' pins with 7 to 15 ps. From these figures, the top's own
registers and the arrival and transition at each ``u_handlerN/clk``, the
flow works out the flat mean in each corner, and adds budgets beside each
``clk`` budget that has a reference pin (``flow/scripts/flat_reference.tcl``):

=============== ======================================= ===========
Budget          Added reference pins                    Corner
=============== ======================================= ===========
``-min``        the top's register                      fast
``-max``        the top's register, each handler's      slow
                ``clk`` pin
=============== ======================================= ===========

Each added budget is offset so that its reference reaches the flat mean,
and the part beyond the pin carries the derate of the arrival that the
check reads. The budgets are added with ``-add_delay``, so the hardest one
holds, and sign-off's own budget still binds where the top's reference is
the harder one (an input's setup, an output's hold). Flat timing mostly
takes a register inside a handler as its reference, and credits the paths
to the ports with the clock reconvergence of that handler's branch, which
is up to 17 ps less than a register of the top gets (``ck_credit`` in
run 64). A handler's pin as reference gives the flow the same credit. The
hold budgets keep the top's register, because the flow times both corners
with one set of budgets, and the part beyond a handler's pin is a fixed
offset: taken at FF, it read the inputs' hold at SS some 80 ps worse than
flat timing.

Hold is decided at the fast corner and setup at the slow one, and each
side takes that corner's offset. Flat hold on the port inputs was 14 ps
better at TT and 35 ps better at SS than at FF on the same route, so the
fast corner's offset serves the other two. The derived flat mean came
within 0.4 ps of flat timing's at FF and 1.9 ps at SS. A handler revision
that moves its registers' mean latency by 5 ps moves the flat mean by
4 ps, which the ECO stage's hold margin covers (see Flow against
sign-off), and flat timing asks the top's port paths for 5 ps of hold
(``FLAT_PORT_HOLD``).

Flow against sign-off
---------------------

Sign-off extracts the routed layout with the kit's rules and via
resistances and times each mode and corner in a session of its own. The
router's own extraction differs from it. On the top of run 55 the two
agreed on the total resistance within 1.1% (the router reads every via as
a short), but the router read the capacitance of long nets (over 30 fF)
about 6% lower and that of short nets about 13% higher, net by net, and
the slew at the 200 slowest handler pins 0.66 to 1.0 times sign-off's.
No single factor on the router's wires removes both errors, and the
router offers none. The flow's forecast of sign-off therefore extracts the
routed layout with the open extractor in sign-off's setting
(``flow/scripts/extract_rc.tcl``, which gives the cuts the platform's via
resistances) and times it as sign-off does, with the functional and shift
constraints, one corner a session (``make handler-routed-timing
top-routed-timing``). That extraction reproduces sign-off's SPEF of both
levels to the last digit of their totals. ``make correlation`` compares
the forecast with sign-off on sign-off's 200 worst ends of each session
and fails if the forecast reads any of them more than 10 ps better, or the
worst of them more than 10 ps away, than sign-off. ``make correlation-bad``
takes the router's extraction as the forecast, which must fail. The
Liberty views of both levels are timed on the same extraction, which the
hand-off delivers as each level's SPEF, so a parent's sign-off reads a
handler's arcs and clock insertion delay as the handler's own sign-off
does.

The tables give the flow's slack minus sign-off's, in ps, on sign-off's
200 worst setup ends at SS and hold ends at FF (functional mode; the shift
mode's hold ends gave the same figures). "Before" is what the flow read
until now: at the top the router's extraction under the layout's own
constraints with both corners in one session, the 15% late net derate and
the tighter crossings included, and at the handler the router's
extraction under the functional constraints. "After" is the forecast.

============================ ============ ============ ============ ============
Handler, run 21              Setup before Setup after  Hold before  Hold after
============================ ============ ============ ============ ============
worst slack, flow            +40.2        +46.2        +12.0        +11.4
worst slack, sign-off        +46.4        +46.4        +11.3        +11.3
mean error                   -10.5        -1.0         +0.3         +0.0
most optimistic error        -2.1         +0.1         +2.0         +0.1
most pessimistic error       -31.7        -26.8        -1.0         -0.1
============================ ============ ============ ============ ============

============================ ============ ============ ============ ============
Top                          Setup before Setup after  Hold before  Hold after
                             (run 55)     (run 60)     (run 55)     (run 60)
============================ ============ ============ ============ ============
worst slack, flow            +5.3         +15.1        +20.7        +6.1
worst slack, sign-off        +22.3        +15.2        +19.8        +6.1
mean error                   -22.3        -0.3         +0.7         -0.2
most optimistic error        +2.7         +1.9         +1.8         +0.1
most pessimistic error       -57.6        -12.5        +0.3         -1.2
============================ ============ ============ ============ ============

The forecast's worst residual error is 26.8 ps at one handler end
(``u_walk.row_addr[43]``, 216 ps of slack) and 12.5 ps at the top, both on
the pessimistic side, and at most +1.9 ps on the optimistic side. With
sign-off's own SPEF read into the flow's timer the same ends differ by the
same amounts, so what is left is the two timers' difference, not the
wires'. Its cause was not traced. On the worst end of each session the
forecast is within 0.2 ps of sign-off.

The router's extraction alone, under the functional constraints, read the
top's worst setup ends up to 23.8 ps better than sign-off on run 55 and up
to 47.7 ps better on run 60, on the column branches that climb over H3 to
H6 and on the register reads, and the merge stages' hold ends up to 24 ps
better, because the top's registers are clocked some 280 ps after the
handler pins that feed them and the router reads every stage of the
deeper branch a little faster. Margins on the router's extraction (25 ps
of setup and 30 ps of hold in run 60) did not bound that error on every
end, so the top's ECO stage now repairs on the forecast itself. It writes
the routed design out, extracts it as above, reads the SPEF back for both
corners and repairs setup, hold and limits where the forecast finds them
short of their margins. The changes are routed and extracted again, up to
four rounds, and a round that did not gain is undone. The margins (5 ps of
setup, 10 ps of hold, 5% of the slew limit) are derived in the top's flow
settings. The routed database comes without parasitics, so the stage reads
its constraints again once the first extraction is in. Otherwise the
reference registers and the flat mean would be taken on bare wires.

On the spare top's fresh route (run 70) the rounds on the forecast began
58.9 ps short of setup, and their first round lost 113.6 ps more, since
the nets that a round changes are timed without their wires until the next
extraction. The stage therefore runs the router's repair on its own
extraction first, with its margins (25 ps of setup, 30 ps of hold, 20% of
the slew limit), and the rounds on the forecast finish from there: in
run 72 the forecast went from -38.0 ps after the router's repair to
-0.90 ps after two rounds. The third round's repair found no move that
paid, on one end, the register crossing's read of
``u_core_regs.access_rdata[16]`` under its 1.25 ns bound: an AO21 in front
of that register stood in the south strip, beside its two other inputs
(218 and 673 ps in hand), and its critical input came down the channel
beside H0 from the hub and went back up to the register, 250 um of detour
through six buffers. Once a round is taken back with setup still short,
a round of pulled gates now moves each gate on an end short of the setup
margin whose way in and out detours by over 100 um to the middle between
the gates before and after it on the path, takes the path's fanout-1
buffers around it out, and lets the repair of setup buffer the new wires.
A gate moves only where its other inputs hold 0.5 ps of slack for each um
of the move (a buffered wire over the strips: 50 ps for 125 um on that
path) and the setup margin on top. In run 73, the same route as run 72,
that round moved the AO21 into the hub and the forecast read +14.56 ps of
setup and +10.31 ps of hold.
