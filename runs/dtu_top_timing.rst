Top-level timing: flat reference and ECO on the forecast
========================================================

Runs 62 to 65 of the top change how its layout counts the core port
budgets and on which parasitics its ECO stage repairs. The handler is the
one laid out with spare cells (399 spares), whose views were written again
before these runs.

Flat reference
--------------

Flat timing (``make flat-timing``) read only +0.53 ps of hold at FF on
``pl_hdr[47]`` to ``u_ingress.port_offset[15]`` for release 1.0, where the
top's own sign-off read +24.5 ps. The port budgets count from the register
nearest the mean clock arrival. Alone, the top's 14,044 registers make
that mean; flat, the handlers' 54,216 registers count too. They are
clocked earlier than the top's, so the flat reference comes earlier:

====== ================ ================ =====================
Corner Top alone (ps)   Flat (ps)        Flat minus top (ps)
====== ================ ================ =====================
SS     840.1            785.9            -54.2
FF     491.1            451.5            -39.6
====== ================ ================ =====================

These are the release 1.0 route with today's handler. The top's hold
repair aimed at the top's own reference, so each input path lost about
40 ps of hold at FF in flat timing, and each output path as much of setup
at SS. A handler revision moves the flat reference again, by about four
fifths of the shift of its own registers' mean latency.

The handler's view step now writes each corner's register count and mean
clock latency against the transition at its clock pin, and the top's flow
constraints add the flat reference's budgets beside sign-off's, so that
the harder one holds (Layout flow constraints, in the constraints
document). The flat mean that the flow derives was 0.4 ps off flat timing's
at FF and 1.9 ps at SS.

ECO on the forecast
-------------------

The ECO stage repaired against the router's own extraction with margins
of 25 ps of setup and 30 ps of hold, which did not bound the router's error
on every end (47.7 ps of setup on run 60's branches to ``u_handler6``). It
now writes the routed design out, extracts it with the open extractor as
``make top-routed-timing`` does, reads the SPEF back, and repairs only what
that forecast finds short, round by round, undoing a round that lost. The
repair reads the SPEF's parasitics directly: on the release 1.0 route its
first setup report gave the forecast's -24.07 ps.

The route stage of a top laid out from this commit did not converge (run
62, below), so runs 63 to 65 start from the release 1.0 route (run 60),
with its fillers removed and today's handler views, and redo the stage
from the ECO on (``ECO_LEAD_SLEW`` raised to 10,000 ps, because that route
already has its leads). Each first extraction read -24.07 ps of setup and
-38.31 ps of hold (``u_handler4/req_addr[4]`` to
``u_merge_col1.skid_data[516]``), which is what today's handler views do to
that route.

* Run 63 repaired in four rounds, the last one undone, and ended at
  +2.36 ps of setup. The stage had read its constraints before any wire had
  parasitics, so the flat mean came out at 269.4 ps at FF and the inputs
  got no offset. The hold repair also padded 3,927 and 640 ends that
  already met their margin, and flat timing read ``ck_credit`` 53.9 ps
  short of setup at SS.
* Run 64 reads the constraints again after the first extraction, repairs
  only where the forecast falls short, and keeps the hold repair to the
  ends that miss. One round took the forecast to +14.98 ps of setup and
  +9.95 ps of hold. Flat timing then read ``ck_credit`` 2.4 ps short at SS.
  Flat timing's reference lies inside a handler, whose clock branch shares
  less of the tree with the top's registers, and it credited that path
  17 ps less clock reconvergence than the flow with a top register as
  reference.
* Run 65 adds, for each setup budget, one budget per handler clock pin,
  offset to the flat mean, so that the flow counts that reconvergence as
  flat timing does, and keeps a round that lands on the margins. Two
  rounds met both margins on the forecast.

Results
-------

Sign-off is ``signoff run signoff/dtu_top.toml --only timing`` (top alone,
handlers by their views). Flat timing reads the top's forecast SPEF and the
handler's SPEF from its own partial sign-off run.

============================= ========= ========= ========= ========= =========
Figure (ps)                   Run 60,   Run 60    Run 63    Run 64    Run 65
                              release   route,
                                        today's
                                        handler
============================= ========= ========= ========= ========= =========
ECO on                        router    none      forecast  forecast  forecast
sign-off setup, SS            +15.26    -23.78    +2.41     +15.56    +16.28
sign-off hold, FF             +6.08     -38.16    +12.55    +10.09    +10.25
forecast setup, SS            +15.1     -24.07    +2.36     +15.24    +15.24
forecast hold, FF             +6.1      -38.31    +12.55    +9.95     +10.30
flat setup, SS                +6.0      -16.37    -53.93    -2.40     +15.79
flat hold, FF                 +0.53     -39.15    +12.55    +8.64     +8.66
flat hold, inputs, FF         +0.53     -10.29    +22.63    +13.70    +10.69
flat hold, outputs, FF        not read  +29.45    +43.73    +33.27    +32.19
design area (um2)             155,511   155,511   156,722   155,568   155,564
ECO stage (s)                 168                 790       379       514
============================= ========= ========= ========= ========= =========

Flat hold on the top's port paths in every session (ps, worst input and
worst output; both modes gave the same figures):

=========================== ============ ============ ============
Session                     Run 60       Run 64       Run 65
                            route,
                            today's
                            handler
=========================== ============ ============ ============
SS, inputs / outputs        +24.5 /      +28.3 /      +28.3 /
                            +66.6        +71.5        +71.6
TT, inputs / outputs        +3.7 /       +18.7 /      +18.7 /
                            +44.0        +47.9        +48.0
FF, inputs / outputs        -10.3 /      +13.7 /      +10.7 /
                            +29.5        +33.3        +32.2
=========================== ============ ============ ============

Run 65 meets flat timing in all six sessions (setup +15.79 ps at SS on
``u_reset_sync.stage2`` to ``ck_credit``, hold +8.66 ps at FF on
``u_handler4`` to ``u_merge_col1``), and its worst port input keeps
10.69 ps of hold at FF (``pl_data[202]``). On sign-off's 200 worst ends of
run 65 the forecast read setup within +1.9 and -12.5 ps (mean -0.4) and
hold within +0.1 and -0.5 ps, and the router's extraction read setup up
to 47.8 ps and hold up to 25.4 ps better. The slowest handler pin
(``u_handler4/pkt_data[43]``) kept 3.1% of its slew limit at sign-off, and
the electrical check passed. The stage from the ECO to the final files
took 9 min 40 s in run 65, against 2 min 50 s for the ECO alone in
run 60.

Run 62
------

The top laid out from the spare-cell commit stalled in detailed routing:
27,775 markers after the first pass and about 10,900 from the second
iteration on, 10,803 of them M7 shorts between ``hub_crossing_down_*_mid``
and ``u_handler0_lead_*_climb`` over H0 (x below 10 um). The kept buffers
stood where they stand in release 1.0 and global routing ended with 4
tracks over. The run was ended from outside after 21 minutes, in the
fourth iteration, and its cause was not traced.

Open points
-----------

* The flow constraints' handling behind the tree was checked in sessions on
  routed databases and in the ECO stage, but no top was laid out from the
  tree on with them, because of run 62.
* Runs 63 to 65 keep the release's tree and route, so the hold repair after
  the tree has not run against the flat reference.
* The flat hold of a handler revision was not run. A revision that moves
  its registers' mean latency by 5 ps moves the flat reference by 4 ps,
  and run 65's inputs keep 5.7 ps over the 5 ps that flat timing asks.
* The partial sign-offs of runs 63 and 64 were stopped after their slack,
  electrical, parasitics and corner checks, and their constraint audits
  did not run.
* Reading the flow constraints behind the tree now takes about 100 s,
  mostly for the added budgets.
