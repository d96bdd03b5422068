Handler clock tree and hold repair
==================================

These runs follow the record Handler placement, whose run 7c ended with
hold repair at its buffer limit. Runs 8 to 10 found the cause and changed
the flow, and the walk step got a target of its own. Run 8 was made on the
netlist with ``NUM_SLOTS`` = 4 (18,349 cells). From run 9 on the RTL has
``NUM_SLOTS`` = 8 (20,318 cells, 6,758 flops), which the flow took without
a change.

Why hold repair ran out of buffers
----------------------------------

Run 7c was taken apart by removing its 4,666 hold buffers again and timing
the bare tree at the fast corner. Two groups of endpoints needed nearly all
of them:

* Scan shift paths. The chains were stitched after the first global
  placement, before the tree existed, so consecutive flops were often on
  different clock leaves. Of the 5,222 hops from one flop to the next,
  3,069 crossed between leaves. Those had a median hold slack of 14.4 ps
  against 23.2 ps within a leaf, and 2,368 of them were under the 20 ps
  margin.
* SRAM inputs. Each SRAM input has a hold time of 50 ps in the macros'
  Liberty, and each SRAM clock pin was hung on a leaf, as late as its
  registers. The 452 SRAM inputs under the margin were short by about 47 ps
  each, four or five buffers an input.

Repair found 3,962 endpoints under the margin, inserted 4,666 buffers and
stopped there, at its limit of a fifth of the instances.

The fixes are both in the clock tree hook. The chains are stitched again
right after the tree is built, leaf by leaf: the leaves are walked in a
snake through their centres, and within a leaf each flop shifts into its
nearest neighbour. Each SRAM clock pin is then tried on every buffered net
of its clock within 60 um (``SRAM_CLOCK_REACH``), and the net that leaves
the least hold to repair on the SRAM's inputs is kept, as long as setup
through the SRAM stays at 60 ps or, where the leaf gave less, gets no worse.

Run 8 hung each SRAM one buffer above its nearest leaf. That served the
smaller netlist but not the larger one: in run 9 the checkpoint table's
parent net was a ``BUFx2`` 55 um away, and the table's hold got worse
(-47.8 ps). Run 10 chose by timing instead:

====================== ============================ ============================
SRAM clock pin         Hold to repair on the leaf   Hold to repair, chosen net
====================== ============================ ============================
checkpoint table       7,068 ps                     2,526 ps
payload, high half     16,624 ps                    11,604 ps
payload, low half      1,966 ps                     1,966 ps (leaf kept)
address queue, write   5,804 ps                     281 ps
address queue, read    281 ps                       0 ps
====================== ============================ ============================

Hold to repair is the sum over the SRAM's inputs of what each lacks of the
20 ps margin. The low payload half stays on its leaf, because every other
net cost it setup, which was 8.1 ps there.

Results
-------

============================ ======== ======== ======== ======== ======== ========
Figure                       Run 7c   Run 8    Run 10   Run 16   Run 17   Run 18
============================ ======== ======== ======== ======== ======== ========
``NUM_SLOTS``                4        4        8        8        8        8
Flops                        5,326    5,326    6,758    6,758    6,758    6,758
Chain hops between leaves    3,069    326      397      397      402      408
Hold buffers after the tree  4,666    2,625    4,699    4,697    3,799    4,689
Buffer limit reached         yes      no       no       no       no       no
Hold after the tree          +6.2 ps  +20.0 ps +20.0 ps +20.0 ps +20.0 ps +20.0 ps
Setup after the tree         +30.5 ps +19.0 ps +20.8 ps +20.3 ps +16.9 ps +42.0 ps
============================ ======== ======== ======== ======== ======== ========

Setup and hold are the flow's, with placement parasitics, at the slow and
the fast corner. Run 17 differs from run 16 only in the power grid over the
address queue, which moved the placement a little. Run 18 also keeps the
barred ``xp`` cells out of the floorplan and placement stages, which set no
bar of their own (see Handler routing, views and sign-off, section Cell
bar). In run 18 every SRAM but the checkpoint table found a net that leaves
its inputs no hold to repair, and the table was left 417 ps short in all.

With 8 slots most of the remaining hold buffers sit on input ports. Their
budgets have a ``-min`` of 0 from the mean clock arrival, and a capture
register on a gated branch that arrives later than the mean needs delay in
front of it. Of the 2,394 endpoints under the margin before repair in run
10, 872 start at an input port, 612 are SRAM inputs and 363 are shift
paths.

Clock skew
----------

The first routed layout (run 8) failed sign-off's port skew at the slow
corner: 78 ps against 62.5 ps, with ``u_req.req_valid`` clocked at 360 ps
against a mean of 282 ps. The tree is now built with its skew bounded to
50 ps, a setting of the router kept with its other settings. On the 8-slot
netlist the tree came out the same with and without that bound (32.6 ps of
skew, 282 to 315 ps of latency), and sign-off measured 26 to 28 ps of port
skew on runs 11 and 16 to 18. The bound is kept so that the tree cannot
spend skew on setup later.

Walk step
---------

The walk step's paths end in ``u_walk.block_addr``, ``block_offset``,
``row_addr`` and ``position``. A setup uncertainty on those registers' clock
pins was tried first, and it was lost: the flow writes its constraints out
after the floorplan and drops uncertainties set on pins, so placement saw
93.8 ps and its setup repair then traded the walk step's slack for area
(54.7 ps). A ``set_max_delay`` of 1130 ps on the same endpoints survives,
and setup repair now runs after detailed placement. The slack below is
taken against the functional constraints alone, after placement, at the
slow corner:

=========================== =============== ============
Run                         Walk step slack Worst end
=========================== =============== ============
7 (no walk target)          +89.4 ps        ``block_offset[24]``
8 (``NUM_SLOTS`` = 4)       +209.1 ps       ``block_offset[19]``
16 (``NUM_SLOTS`` = 8)      +172.5 ps       ``row_addr[14]``
17 (``NUM_SLOTS`` = 8)      +199.2 ps       ``row_addr[46]``
18 (``NUM_SLOTS`` = 8)      +195.8 ps       ``position[6]``
=========================== =============== ============

::

  u_walk.position[6]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1180.19  984.44  195.75 (MET)
  u_walk.block_addr[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1182.68  983.72  198.96 (MET)

Not done or not checked
-----------------------

* The hold margin stays at 20 ps. It costs about 5,500 buffers with 8
  slots, and sign-off measured 8 to 16 ps of it left at the fast corner,
  least on the input ports. Neither a smaller nor a larger margin was
  tried.
* The delay cells (``HB*``) stay barred with the other ``xp`` cells, so
  hold repair uses plain buffers.
* The flow times the ICG enables from ``scan_en`` too, because the test
  ports are free in its constraints. Those were the worst setup ends after
  the tree in run 8 (+19.0 ps). Sign-off holds ``scan_en`` constant in both
  modes and does not time them.
