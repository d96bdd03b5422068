Bouar-DTU specification
=======================

Bouar-DTU is the derived-datatype unpack engine of a 400G HPC NIC. It takes
the receive pipeline's payload stream, hands each whole packet to one of
eight handler partitions, and writes every payload byte once to the host
address that the packet's datatype defines. The handlers' writes are merged
onto one credit-based host write port that carries 64 bytes a cycle. The
block is built in ASAP7 and closes at 800 MHz at the SS corner (0.63 V,
100 C) with on-chip variation.

What is seen at the ports and registers is given in the interface
specification, which binds and is not repeated here. Where you need one of
its rules, its section is named. The integration notes say what you need to
place the block in a chip.

Normal operation
----------------

Software programs up to ``NUM_SLOTS`` descriptor slots (eight in this design) over
AHB-Lite. A slot describes a three-level datatype by a count, a block length
and a signed stride for each level. The commit of a slot crosses to the core
clock, where a sequential multiplier computes the slot's derived values (the
next-plane stride ``e2`` and the row and plane byte counts). The slot is then
broadcast to all eight handlers. Software also sets the checkpoint interval
and, for each of the 32 messages, a host base address and an expected byte
count.

The checkpoint fill link writes walk-state entries into the checkpoint table
of all eight handlers. An entry describes the walk at one packed position of any
message that uses the slot. It holds the current block's start and the
current row's start as offsets from the message base, the bytes left in the
block and the three level indices. Because the entries are relative, one
fill serves all messages that share the slot.

A packet arrives as a header with its first beat and up to 64 beats of 64
bytes. The ingress picks a free handler and streams the whole packet to it.
The handler writes the beats into its payload buffer, reads the checkpoint
entry at or below the packet's offset, adds the message base to both
offsets, and seeks forward to the block that holds the packet's first byte.
It then resolves one contiguous block a cycle, splits each block at 64-byte
host boundaries and queues one entry per write in its address queue. The
write side reads the payload buffer, rotates the bytes to their host lanes
and sends a request to the top. The merge stages carry the eight handlers'
requests to the host port, which spends one host credit per write, adds the
write's enabled bytes to its message's counter and raises a completion when
the count reaches the expected byte count.

The walk, its seek and the rules for zero-length blocks are defined under
Packet walk in the interface specification.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Level
     - Unit
     - Job
   * - top
     - ``dtu_ingress``
     - port registers, free-handler select, ``pl_ready``, packet byte count
       and message ID for each dispatched packet
   * - top
     - ``dtu_dist``
     - pipelined broadcast of payload, checkpoint fills and configuration
       to the handlers
   * - top
     - ``dtu_merge_stage``
     - one registered merge stage per handler column and one in the hub
       for H0 and H7, valid and ready with a skid buffer, fair between
       upstream and local requests
   * - top
     - ``dtu_host_port``
     - final merge at the inside corner, host credit counter, output
       registers
   * - top
     - ``dtu_completion``
     - 32 message byte counters and completion events
   * - top
     - ``dtu_ahb_regs``, ``dtu_cfg_cdc``
     - AHB-Lite slave and slot staging registers on ``hclk``, handshake
       crossing of register accesses and status to ``clk``
   * - top
     - ``dtu_ckpt_link``
     - checkpoint fill receiver, four-entry fill buffer, credit return
   * - handler
     - ``dtu_desc_slots``
     - descriptor slots in flops
   * - handler
     - ``dtu_walk``
     - walk engine, one block or one seek step a cycle
   * - handler
     - ``dtu_write_split``
     - splits blocks at 64-byte host boundaries
   * - handler
     - ``dtu_payload_buf``, ``dtu_ckpt_table``, ``dtu_addr_queue``
     - memory wrappers and their control
   * - handler
     - ``dtu_rotator``
     - byte rotator, holding the previous beat for writes that span two
       beats
   * - handler
     - ``dtu_req_out``
     - request output register and handshake
   * - both
     - ``dtu_sync``, ``dtu_reset_sync``, ``dtu_clock_gate``, SRAM wrappers
     - the only places where synchronizer flops, ICG cells and macros are
       instantiated

The walk engine is the hardest unit and is written first. A fill is
broadcast, and its credit returned, only while every handler holds fewer than
two pending fills. A packet's table read always wins over a pending fill in
the handler.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 26 22 12 8 10 8 14

   * - Use
     - Macro
     - Words x bits
     - Ports
     - Per handler
     - Total
     - Area each (um2)
   * - payload buffer, one 4 KiB packet
     - ``fakeram7_64x256``
     - 64 x 256
     - 1 RW
     - 2
     - 16
     - 1,556.1
   * - checkpoint table
     - ``fakeram_256x128``
     - 256 x 128
     - 1 RW
     - 1
     - 8
     - 1,404.5
   * - address queue
     - ``fakeregfile_64x64``
     - 64 x 64
     - 1 R, 1 W
     - 1
     - 8
     - 234.1

The two payload SRAMs hold the low and high 32 bytes of each beat, so 64
words hold the 64 beats of a 4,096-byte packet. The checkpoint table is
indexed by slot and entry, and with ``NUM_SLOTS`` = 8 each slot has 32
entries. An entry uses 116 of the 128 bits. Its valid flag is a flop beside
the SRAM, because flags are cleared in bulk by a commit or an interval
write. An address-queue entry is
the host address (48 bits), the write length (0 to 64, 7 bits) and a
last-of-packet flag, 56 bits in all. The packed position is not stored,
because it is the running sum of the lengths.

The kit ships no usable simulation model for ``fakeram7_64x256`` and a model
with the wrong ports for ``fakeregfile_64x64``, so the project writes models
for all three macros. Their Liberty views are typical only. Timing
through them carries a 10% derate, and figures that rest on them are
estimates. Each SRAM counts 1.5 mW for IR drop.

Pipeline and latency
--------------------

The latency bound is given under Latency in the interface specification. The
plan below is for the farthest handler (H3 or H6) and a one-beat packet whose
first byte lies in the checkpoint entry's block. Edges are rising edges
of ``clk`` from the edge that registers the last beat at the ingress.

===== ==========================================================
Edge  Stage
===== ==========================================================
0     ingress port register
1     dispatch register
2     distribution register in the south strip (top strip for H7)
3     handler input register (beat and header)
4     payload SRAM write, checkpoint SRAM read
5     walk state loaded, message base added
6     first block resolved and split (address queue bypassed when
      empty)
7     payload SRAM read
8     rotated data register
9     handler request register
10    merge stage of column 3
11    merge stage of column 2
12    merge stage of column 1
13    final merge at the inside corner (column 1 chain and the hub's
      H0 and H7 stage)
14    host port output register, ``hw_valid`` high
===== ==========================================================

Each seek step between edges 5 and 6 adds one cycle, so the first write
leaves at ``14 + n`` against the bound of ``15 + n``. The spare cycle
belongs to the farthest handler's wiring. A stage must not be added without
removing another. Near handlers are faster: H0 and H7 pass the hub stage and
the final merge, two stages instead of four.

For a packet of several beats the checkpoint read and the seek start with
the first beat, so the seek runs while the remaining beats arrive. The
handler starts reading its buffer once the last beat is written.

Throughput
----------

One 64-byte write a cycle at 800 MHz is 64 x 0.8 = 51.2 GB/s. The ingress
takes one 64-byte beat a cycle. The host port issues one write a cycle, and
each write carries 64 bytes when blocks are 64-byte aligned and at least 64
bytes long. Each handler holds one packet. While one handler receives a
packet, the others drain theirs at one write a cycle.

With a stream of 4,096-byte packets a new packet starts every 64 cycles, so
each handler must finish a packet within 8 x 64 = 512 cycles. It spends 64
cycles receiving, about 10 cycles between the last beat and its first
request, and 64 cycles writing. The seek overlaps the receive from edge 5
on. The occupancy is therefore about ``max(n, 64) + 75`` cycles (estimate),
and the stream is sustained while a packet's seek stays below about 400
steps. Contention in the merge adds to this, which is why the seek is kept
far below that figure (see Walk step).

A stream of one-beat packets is limited by how soon a handler is free again.
From the pipeline table a one-beat packet holds its handler from edge 1 to
about edge 9 (estimate), so eight handlers take close to one packet a cycle.
The measured rate for the sustained workload is the figure that counts.

Walk step
---------

The walk cannot be pipelined, because each block's address and indices
follow from the last. The walk engine keeps two 48-bit host addresses: the
current block's start and the current row's start. Each cycle it forms four
candidate sums in parallel:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Sum
     - Used when
   * - block + ``s0``
     - the next block lies in the same row (``i0 < c0 - 1``)
   * - row start + ``s1``
     - the next block starts the next row of the same plane, or a seek
       passes a whole row that is not its plane's last
   * - row start + ``e2``
     - the next block starts the next plane, or a seek passes the last row
       of a plane
   * - row start + ``s2``
     - a seek passes a whole plane from its start, where the row start is
       the plane start

Here ``e2 = s2 - (c1 - 1)*s1``, computed at commit by the sequential
multiplier. The start of the next row is always one of these sums, so the
row start register loads the selected sum whenever the step leaves the row.
The carry strides of the first plan (block plus ``s1 - (c0 - 1)*s0`` and so
on) are replaced by these row-based sums. A checkpoint entry therefore holds
the block and row start offsets, and the load adds the message base to both.

The last-element flag of each level is registered one cycle ahead, so the
level select is a registered signal when the sums arrive. A step is then a
48-bit add followed by a four-way select. While seeking, the walk keeps the
distance from the current position to the packet's first byte. It compares
that distance with the block length and with the row, last-row and plane
byte counts (computed at commit) beside the adds, and the results feed the
same select. A step passes one block, or a whole row from the row's start,
or a whole plane from the plane's start.

Seeking by rows and planes bounds the seek for long vectors. An 8 MiB
message of 131,072 aligned 64-byte blocks, factored as 64 x 64 x 32 with an
interval of 256 KiB (one entry a plane, 32 entries at eight slots), seeks
at most 63 steps from an entry, all of them whole rows. One block a step, as
first planned, needed up to 4,095 steps. Software should therefore factor long vectors over
the three levels with ``c0`` near 64. The integration notes give an example.

The serial form of the step (innermost zero detect, level select, stride
select, one add) stays in the repository as the reference. It is proven
equal to the restructured form at the walk unit's ports, under the rules
that the handler gives the walk (the slot copy is held while a walk runs,
the outputs are read only with a write, and every entry's indices lie below
their counts), and at the handler's ports: a handler with each form, side by
side under the top's packet rule (a first beat only once the previous
packet is done), give the same outputs in every cycle after the reset,
register for register. The proof shows on the way that the handler keeps
the walk's rules: no header reaches it while a packet is checked or walked,
so the slot copy stands still, and the restructured walk's stored level
flags, block size and row span equal what the serial form derives from its
indices whenever a walk runs. Both forms are timed for the hand-off note on
the restructuring. The walk step must keep at least
100 ps of setup slack at SS after placement, because the ECO adds its
zero-length skip to this path.

Clocks, resets and crossings
----------------------------

``clk`` drives the handlers and all top logic except the AHB-Lite slave and
the slot staging registers, which run on ``hclk``. The two clocks are
asynchronous. Both the clock periods and the scan shift mode are given under
Clocks and resets in the interface specification.

====== ================= ================ ======================
Clock  Setup uncertainty Hold uncertainty Derates
====== ================= ================ ======================
clk    38 ps             8 ps             5% early and late, 10%
                                          on the SRAMs
hclk   75 ps             8 ps             as ``clk``
====== ================= ================ ======================

Each reset is asserted asynchronously and released through a reset
synchronizer in the domain it resets (``dtu_reset_sync``), except ``hresetn``,
which the fabric releases synchronously and the AHB-Lite slave takes
directly as a synchronous reset. The slave holds ``ahb_hreadyout`` high
while in reset, so an access in the first ``hclk`` cycle after reset is
answered. Other flops use synchronous reset, because the kit's scan flops
have no asynchronous reset. The handshake outputs ``pl_ready``,
``ck_credit``, ``hw_valid`` and ``cpl_valid`` are gated by the reset after
their output flop, so they fall when ``rst_n`` falls.

Register accesses cross by a request and acknowledge handshake with held
address and data. The held address and data have no reset, so a fabric reset
cannot change them under a capture. Two synchronizers are cleared by the
other domain's reset:

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Synchronizer
     - Direction
     - Cleared at once by
     - Followed by
   * - request, core side
     - ``hclk`` to ``clk``
     - ``hresetn``
     - two ``clk`` flops
   * - core-ready flag, fabric side
     - ``clk`` to ``hclk``
     - ``rst_n``
     - two ``hclk`` flops

The output of such a synchronizer can fall at any time relative to the
receiving clock. The two flops behind it are not cleared by that reset
(``dtu_sync`` with ``RESYNC = 1``), which keeps the receiving logic out of
the metastable window. Any further synchronizer that the other domain's
reset clears is built the same way. While the core-ready flag is low, the
slave drops a waiting request and answers core registers with ERROR.

The minimum reset lengths (20 ns for each reset, 16 ``clk`` or 8 ``hclk``
cycles) are given under Clocks and resets in the interface specification.
They are budgeted as follows, with each figure an upper estimate:

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Reset
     - Longest chain it must clear
     - Time
   * - ``rst_n``
     - core-ready low through two ``hclk`` resync flops (2 edges), the slave
       drops its request (1 edge), the request seen low at the end of the
       core's two synchronizer stages (2 ``clk`` edges) before the core
       leaves reset
     - 2 x 2.5 + 2.5 + 2 x 1.25 = 10 ns
   * - ``hresetn``
     - request low through two ``clk`` resync flops (2 edges), the core
       leaves its acknowledge state and drops the acknowledge (1 edge), so
       that the acknowledge is low when the slave's acknowledge
       synchronizer, which ``hresetn`` clears, samples it again
     - 2 x 1.25 + 1.25 = 3.75 ns

Both chains fit in 20 ns with at least 10 ns to spare. During a fabric reset
alone, an access that the core has already started runs to its end
whatever the reset length, so it takes effect completely or not at all.

After ``rst_n`` rises, top logic leaves reset at the 2nd ``clk`` edge and the
handlers, which synchronize the reset again, at the 4th. The host may return
credits from the 8th edge, which leaves four edges of margin for the credit
port register and the counter behind it.

Scan and clock gating
---------------------

Flops are swapped to scan flops after the floorplan and stitched by location
after global placement. ``clk`` and ``hclk`` flops are on separate chains,
and no chain ends on a synchronizer's first stage. Synchronizer stages with
an asynchronous clear have no scan twin in the kit, so they stay off the
chains. Each handler has two chains, which the top joins to its scan ports
(see Top-level ports in the interface specification for the chain
numbers).

========================= ======= ===================== ===========================
Chains                    Count   Flops a chain          Shift time a load at 10 ns
========================= ======= ===================== ===========================
handler, ``clk``          16      about 2,250            about 23 us
top, ``clk``              3       about 3,800            about 38 us
top, ``hclk``             1       about 1,000            about 10 us
========================= ======= ===================== ===========================

The flop counts are estimates from the sizing table below.

Clock gates (ICG cells behind ``dtu_clock_gate``, test enable from
``scan_en``) gate the descriptor slots, the pipeline registers of the payload
and request paths, and the address-queue register file. Each gate's enable is
ORed with its domain's reset, so a synchronous reset reaches every gated
flop.

Floorplan
---------

Metal 7 is vertical and the handlers own M1 to M6. Over a handler the top
can only route north and south, so all east-west transport runs in top-level
strips at the die edges and along the notch. The top routes M1 to M7, and M8
and M9 carry power.

::

    y (um)
    445 +---------------+
        |   top strip   |
    415 +--------------+|
        |     H7       ||     notch: host interface block
    305 +--------------++-----------------------------------------------+
        |              |    north strip: merge stages, final merge      |
    275 |     hub      +---------------+---------------+----------------+
        |              |      H4       |      H5       |       H6       |
    165 +--------------+---------------+---------------+----------------+
        |     H0       |      H1       |      H2       |       H3       |
     45 +--------------+---------------+---------------+----------------+
        |       south strip: payload, fill and configuration            |
      0 +---------------------------------------------------------------+
        0           150 160         310             470              630  x (um)

The drawing is to scale horizontally only. Channels between partitions are
10 um wide, below the 12 um limit. The hub sits in the corner of both arms.
Its west side takes the payload pins on the long arm's west edge, and its
north-east corner is the inside corner of the L. The ``ck_``, ``cpl_``,
``ahb_``, clock, reset and scan pins are on the south edge below H0.

Data flow
~~~~~~~~~

Each handler has its request pins on its north edge and all other pins
(payload, fill, configuration, error and done pulses, clock, reset and
scan) on its south edge. Payload leaves the south strip and
climbs on M7 over the first row to the second. Requests climb from the first
row over the second into the north strip, where one merge stage per column
passes a single bus west toward the corner. The hub merges H0 and H7 and
sends one bus east to the corner, where the final merge and the host port
registers sit under the ``hw_`` pins. H7 is placed MX, so its request pins
face the hub and its payload pins face the top strip, which the payload
reaches on M7 over H7. A 10 um strip between H7 and the notch carries the
``hw_`` pins of the notch's west edge. The other handlers are placed R0 or
MY as their neighbours need.

Handler size
~~~~~~~~~~~~

The handler is sized from its cell estimate and its macros at the 52%
starting utilization, counted over the whole partition:

================================== ===================== ==========
Item                               Basis                 Area (um2)
================================== ===================== ==========
flops                              4,500 x 0.3645 um2    1,640
                                   (scan flop)
other cells                        19,500 x 0.11 um2     2,145
                                   (estimate)
macros                             two payload, one      4,751
                                   checkpoint, one queue
total placed                                             8,536
partition at 52%                   8,536 / 0.52          16,415
partition as drawn (first cut)     150 x 110 um          16,500
================================== ===================== ==========

The drawn outline gives 51.7%, and it is resized after the first synthesis.
The standard cells then fill 32% of the area outside the macros, which
leaves room around the walk engine for the ECO. The outline is rounded to
the placement rows (0.27 um) when it is drawn.

Inside the handler the two payload SRAMs lie along the south edge with their
pins facing each other and the rotator between them. The fakeram macros have
all signal pins on their west edge, so the western payload SRAM is placed MY.
The checkpoint SRAM stands in the north-west corner, placed MY so that its
pins face east toward the walk engine, and the address queue sits between
the walk engine and the payload read logic. Macros lie flush with a
partition edge or at least 14 um from it, and at least 14 um from each
other, so that no short row loses its taps.

=============================== =============== ==========================================
Macro                           Size (um)       First-cut place
=============================== =============== ==========================================
checkpoint SRAM                 16.72 x 84      flush with the west and north edges, MY
payload SRAM, west              33.25 x 46.8    on the south edge, 14 um east of the
                                                checkpoint SRAM's column, MY
payload SRAM, east              33.25 x 46.8    flush with the east and south edges, R0
address queue                   8.36 x 28       14 um above the west payload SRAM, east
                                                edges aligned, MY
=============================== =============== ==========================================

On the 150 x 110 um outline the west payload SRAM then spans x = 30.7 to
64.0 um and the east one x = 116.8 to 150 um, which leaves 52.8 um for the
rotator between them. Below the checkpoint SRAM 26 um of rows remain. The
south edge keeps 83.5 um free of macros, which gives 1,739 M5 tracks for the
820 south pins. The walk engine's area, east of the checkpoint SRAM and
above the address queue, is placed at a lower density to leave room for the
ECO.

Top outline
~~~~~~~~~~~

The outline follows from the handler size, the channels and the strips.
The handler at RTL freeze is 155.0 x 114.7 um, and the top's layout hooks
place every column on a 0.432 um step and every row on the 0.27 um row
pitch, so the sums below are rounded up to those grids:

* width: 4 x 155.0 + 3 x 10 = 650.1 um
* height below the notch: 45.1 (south strip) + 114.7 + 10 + 114.7 (two
  handler rows) + 30 (north strip) = 314.6 um
* full height: 314.6 + 114.7 (H7) + 30 (top strip) = 459.3 um
* notch: (650.1 - 165.0) x (459.3 - 314.6) = 485.1 x 144.7 um, which is
  23.5% of the bounding box, close to the quarter that the host interface
  block needs

=============================== =============== ===========
Region                          Size (um)       Area (um2)
=============================== =============== ===========
bounding box                    650.1 x 459.3   298,574
notch                           485.1 x 144.7   70,201
eight handlers                  155.0 x 114.7   142,202
strips, hub and channels                        86,171
=============================== =============== ===========

The first cut, from the planned 150 x 110 um handler, was 630 x 445 um
with a 470 x 140 um notch. The top's 39,332 cells at RTL freeze synthesize
to 6,795 um2 of cell area, so the top is still sized by wiring, not cells.

Strip wiring
~~~~~~~~~~~~

Horizontal transport in the strips uses M4 (pitch 48 nm) and M6 (pitch
64 nm) at the kit's technology LEF pitches. M2 is left to the cells. A strip
is planned to use at most two thirds of these tracks, because power straps
and the cells' local wiring take the rest.

============= ======= ========= ========= ====== ================== =====
Strip         Height  M4 tracks M6 tracks Total  Signals (estimate) Use
============= ======= ========= ========= ====== ================== =====
south         45 um   937       703       1,640  900                55%
north         30 um   625       468       1,093  700                64%
============= ======= ========= ========= ====== ================== =====

At 30 um the south strip would offer 1,093 tracks, 82% used, which is why it
was widened to 45 um.

Vertical transport over a handler uses M7 (pitch 64 nm), 2,343 tracks over a
150 um handler. A second-row handler's south pins (820, with clock, reset
and scan) cross a first-row handler, 35% of the tracks, and a first-row
handler's north pins (631) cross a second-row handler, 27%. The rest is left
for the M7 power straps.

Pins
~~~~

========================================== ===== ======================================
Group                                      Pins  Edge
========================================== ===== ======================================
``pl_``                                    651   long arm's west edge, beside the hub
``hw_valid``, ``hw_addr``, ``hw_credit``   50    notch's west edge, beside the corner
``hw_data``, ``hw_be``                     576   notch's south edge, beside the corner
``ck_``, ``cpl_``, ``ahb_``                222   south edge below H0
clocks, resets, ``scan_``, ``test_mode``   46    south edge below H0
========================================== ===== ======================================

Power
-----

The top's grid is an M8 and M9 mesh, joined down through M7 to the handlers'
M6 straps. Each handler's grid ends on M6. The top's IR analysis feeds the
grid at a flip-chip bump pattern, not over all straps.

The static drop may reach 3% of the supply on each rail. Because the drops
of the two levels add, the budget is split:

============ ====== ====================== ===========================
Level        Share  At 0.70 V (TT)         Path
============ ====== ====================== ===========================
top          2%     14 mV                  bumps to the handlers' pins
handler      1%     7 mV                   handler pins to its cells
total        3%     21 mV
============ ====== ====================== ===========================

Static drop is analyzed at the typical corner with the activity of the
sustained workload run. Each SRAM counts 1.5 mW, 6 mW per handler and 48 mW
for the block.

Sizing
------

The table gives the synthesized netlists at RTL freeze, against which the
first estimates were made (24,000, 17,000 and 209,000 cells).

=========== ======== ====== ================== ================================
Level       Cells    Flops  Macros             Outline
=========== ======== ====== ================== ================================
handler     20,460   6,758  4 SRAMs, 4,751 um2 155.0 x 114.7 um, 17,775 um2
top         39,332   15,768 8 handlers         650.1 x 459.3 um bounding box
whole       203,012  69,832 32 SRAMs
=========== ======== ====== ================== ================================

``NUM_SLOTS`` was set after the first synthesis to bring the handler nearest
24,000 cells. Eight slots came nearest, and the handler stayed 15% under its
estimate. The top is 2.3 times its estimate, almost all of it in flops
(15,768 against a rough 12,500), because every unit registers its full
datapath. The whole design is the top plus eight handlers, 3% under its
estimate. The locked cell ceilings are twice the first estimates.

============================== ======
Top unit                       Flops
============================== ======
merge stages (four, with skid) 5,050
ingress                        2,784
completion                     2,086
distribution                   1,606
AHB-Lite slave                 1,494
host port                      1,281
fill link                      667
core registers                 527
register crossing              271
reset synchronizer             2
============================== ======

SLVT cells may make up at most 35% of the cells of each level, which is
7,161 in a handler and 13,766 at the top at the synthesized counts. LVT is not
restricted. The walk step and the merge paths are expected to take most of
the SLVT share.

Spare cells
-----------

Both levels carry spare cells, so that a late functional change can be made
in the metal and via layers alone. The spares are placed in clusters, and
every cluster holds this kit, the top's without its scan flop:

========================== ===== ==========================================
Cell (RVT)                 Count Use
========================== ===== ==========================================
``INVx2``                  2     inversion, and inverter pairs for hold
``BUFx4``                  2     buffering and hold delay
``NAND2x1``, ``NOR2x1``    3, 3  general logic
``AOI21x1``, ``OAI21x1``   2, 2  and-or and select logic
``AOI22x1``, ``OAI22x1``   1, 1  two-input multiplexing
``XOR2x1``, ``XNOR2x1``    1, 1  compares and counters
``SDFHx1``                 1     a register, already on a clock leaf and a
                                 scan chain (handler only)
``TIEHIx1``                1     a constant 1 for the change
``TIELOx1``                1     ties every input of the cluster
========================== ===== ==========================================

The kit has no two-input multiplexer because the library has none, and an
AOI22 with an inverter serves as one. The inverting gates are the library's
smallest complete set, and the non-inverting AO and OA forms that synthesis
prefers are built from them with an inverter. The drive strengths are the
middle of the library's range, so that a spare can drive a wire across its
neighbourhood without a buffer.

About 2% of each level's synthesized cells are spares. A typical late fix
to control logic touches a few tens of gates and at most a few registers in
one unit, and the handler's smallest control units hold a few hundred
cells. 2% gives each unit that is likely to change one or two clusters of
its own, with every function two or three times over, and more on the
grid around it. The spares take about 0.3% of the core area and, like any
other 2% of the cells, about 2% of the leakage, and they do not change the
outlines.

The clusters stand on a regular grid over the rows, with clusters of their
own over the units most likely to change. These are the units that follow
the host interface and the datatype rules, where a change of the next
stepping lands, rather than the datapath and the memories:

========= ========== ============ ================================================ ====================
Level     Grid pitch Clusters     Units with clusters of their own                 Farthest register
========= ========== ============ ================================================ ====================
handler   33 um      13 + 6       walk engine (3), write split (1), request path   34 um
                                  (2)
top       80 um      28 + 13      ingress (3), distribution (2), merge stages (1   64 um
                                  each), completion (2), host port (2)
========= ========== ============ ================================================ ====================

A unit's own clusters stand at the medians of equal groups of its
registers, taken along the longer side of their spread. A grid point over a
macro moves to the nearest row within half a pitch, which places clusters
in the channels and strips of the top, and is dropped where none is free.
At the top no cluster stands within 20 um of the buffers of the climbs over
H0, the leads over H7 and the column branches, whose wires keep their
tracks, so the strip below H0 has its clusters near its south edge.
The last column gives the largest distance from a register to the nearest
cluster after placement, and every cluster holds every function.

The top's clusters hold no scan flop. With one in each cluster, detailed
routing of the top stalled at about 13,400 shorts between the climbs over
H0, and the same placement with the flops left out routed clean. The cause
was not traced further, so a later change at the top that needs a register
cannot be made in metal alone.

The spares are inserted after global placement and legalized with the
rest. Gates and tie cells are kept from repair, with their outputs open.
Spare registers are free, so the clock tree takes them as ordinary sinks,
and they are stitched into the scan chains with their data input tied. Using
one later needs no change to the tree or the chains.

Functional ECO
--------------

The next stepping's host interface rejects zero-byte writes. The base
revision emits a zero-length write for each zero-length block (see Packet
walk in the interface specification). The ECO revision makes the walk skip a
zero-length block in the same cycle, and both revisions are delivered.

A commit refuses ``b0 = 0``, so a zero-length block can only be the tail of
a row (``b1 = 0``) or of a plane (``b2 = 0``). A commit also refuses
``c0 = 1`` with a zero tail, so a zero tail always has a data block before
it in its row. The rule for the ECO is:

* From the block before a zero tail (``i0 = c0 - 2`` with that row's tail
  length zero), the step selects row start + ``s1``, or row start + ``e2``
  in the last row of a plane, instead of block + ``s0``. It sets ``i0`` to
  zero and advances ``i1`` and ``i2`` as the step from the tail would have.
* In the last row of the last plane the same step ends the datatype.
* The rule applies to seek steps and to writing steps alike. A walk loaded
  from an entry whose current block is a zero tail passes it in its first
  seek step, as the base revision does.

Because the next row's start is already one of the four sums, the change is
select logic and counters only, about 80 gates and three flops in the
handler master. The zero-tail flag is registered a cycle early, like the
last-element flags. In the ECO revision no write has all
byte enables low, and completions are unchanged, because a zero-length write
adds no bytes.

The ECO is a script on the frozen database. The clock tree, the partition
pins and the top are frozen, and at most 300 cells per handler are added or
moved. New flops join existing clock leaves and scan chains. The ECO is
proven equivalent to the patched RTL and has a separate sign-off configuration
with the same limits. In the ECO revision the bench's ``test=zero_len`` run
also covers the zero tails of rows, of planes and at the end of a datatype,
in seek and writing steps and from an entry that holds one.

As built, the ECO needs one flop, ``u_walk.before_zero``, because the tail
lengths come from the slot copy, which stands still during a walk, and 79
gates. Its timing is given in Bouar-DTU walk restructuring.
