Bouar-DTU interface
===================

Bouar-DTU takes a stream of received packets, walks each packet's
three-level datatype and writes every payload byte once to its host address.
This document gives what is seen at the ports and registers of the top level
``dtu_top`` and of the handler partition ``dtu_handler``. You can verify the
block from it alone. Times are in cycles of the named clock.

Clocks and resets
-----------------

======== ========= ===================================================
Clock    Period    Logic
======== ========= ===================================================
clk      1.25 ns   everything except the AHB-Lite slave
hclk     2.5 ns    AHB-Lite slave, asynchronous to ``clk``
======== ========= ===================================================

In scan shift mode (``scan_en`` = 1, ``test_mode`` = 1) both clocks run at
10 ns. In functional mode ``scan_en`` and ``test_mode`` are 0.

``rst_n`` resets the core (``clk``) domain and ``hresetn`` the fabric
(``hclk``) domain. Both are active low and are asserted asynchronously.

* ``rst_n`` is released inside the block through a two-stage reset
  synchronizer. Core logic leaves reset on the second rising edge of ``clk``
  after ``rst_n`` rises. Each handler synchronizes the reset again, so a
  handler leaves reset two edges later. The host must not pulse ``hw_credit``
  before the 8th rising edge of ``clk`` after ``rst_n`` rises. Earlier pulses
  can be lost.
* ``hresetn`` is released synchronously to ``hclk`` by the fabric, as
  AHB-Lite requires. The AHB-Lite slave takes it directly as a synchronous
  reset, so an access in the first ``hclk`` cycle after ``hresetn`` rises is
  answered normally.
* Minimum reset length: ``rst_n`` low for at least 16 ``clk`` cycles while
  ``hclk`` runs, and ``hresetn`` low for at least 8 ``hclk`` cycles while
  ``clk`` runs. Both are 20 ns. They cover the reset synchronizers, the
  two-flop resynchronizers behind each synchronizer that the other domain's
  reset clears, and the return of the crossing handshake to idle.

While a domain is in reset no port of that domain accepts or issues a
transfer. ``pl_ready``, ``ck_credit``, ``hw_valid`` and ``cpl_valid`` fall
as soon as ``rst_n`` falls, without waiting for a clock edge. ``ahb_hreadyout``
is high and ``ahb_hresp`` is OKAY from the first ``hclk`` edge with
``hresetn`` low.

What a reset of one domain alone does:

* ``rst_n`` alone: every packet, fill, write and completion in flight is
  lost. Descriptor slots, checkpoint entries, message base addresses,
  expected byte counts, byte counters, error registers and the interval are
  cleared. The host credit counter is zero, so after the reset the host
  returns its whole buffer depth. After the reset the block returns its
  whole fill buffer depth (4) on ``ck_credit``, one pulse a cycle. AHB-Lite
  accesses that cross to the core get an ERROR response while the core is in
  reset. A register write that was crossing when the reset began takes
  effect completely or not at all.
* ``hresetn`` alone: the slot staging registers and the AHB-Lite slave are
  cleared. A register write that was crossing when the reset began takes
  effect completely or not at all. The core domain keeps running and keeps
  every register.

Top-level ports
---------------

Every port is registered at the boundary, with two exceptions. The AHB-Lite
address-phase inputs are decoded straight into the response flops, and the
``pl_ready`` flop also takes ``pl_valid``, ``pl_first`` and ``pl_last``, so
that it can stay high inside a packet and fall before a first beat.

==================== ===== ====== ==========================================
Port                 Dir   Width  Description
==================== ===== ====== ==========================================
clk                  in    1      core clock
rst_n                in    1      core reset, active low
hclk                 in    1      AHB-Lite clock
hresetn              in    1      AHB-Lite reset, active low
scan_en              in    1      scan shift enable
test_mode            in    1      test mode, held 1 in scan modes
scan_in              in    20     scan chain inputs
scan_out             out   20     scan chain outputs
pl_valid             in    1      payload beat valid
pl_data              in    512    payload beat, byte k on bits 8k+7..8k
pl_hdr               in    128    packet header, valid with ``pl_first``
pl_first             in    1      first beat of a packet
pl_last              in    1      last beat of a packet
pl_bytes             in    7      bytes in the last beat (1 to 64)
pl_ready             out   1      the block accepts a beat in this cycle
ck_valid             in    1      checkpoint fill valid
ck_data              in    128    checkpoint fill
ck_credit            out   1      one fill buffer entry freed (pulse)
hw_valid             out   1      host write valid
hw_addr              out   48     host address of the write's first byte
hw_data              out   512    write data, in host byte lanes
hw_be                out   64     byte enables, lane k = bits 8k+7..8k
hw_credit            in    1      one host write credit returned (pulse)
cpl_valid            out   1      message completion (pulse)
cpl_msg              out   5      completed message ID
ahb_hsel             in    1      AHB-Lite select
ahb_haddr            in    12     byte address
ahb_htrans           in    2      transfer type
ahb_hwrite           in    1      write
ahb_hsize            in    3      transfer size
ahb_hwdata           in    32     write data
ahb_hready           in    1      previous transfer done
ahb_hreadyout        out   1      slave ready
ahb_hrdata           out   32     read data
ahb_hresp            out   1      0 OKAY, 1 ERROR
==================== ===== ====== ==========================================

Scan chains 0 to 15 run through the handlers (chain ``2h`` and ``2h+1``
through ``u_handler<h>``), chains 16 to 18 through the top's ``clk`` flops
and chain 19 through its ``hclk`` flops. In RTL ``scan_out`` is tied low and
``scan_in`` is unread, because the chains are stitched in the layout. Outside
scan shift the scan outputs carry no defined value, and the system must not
sample them.

Payload stream
~~~~~~~~~~~~~~

A beat is transferred in a cycle with ``pl_valid`` and ``pl_ready`` high.
The sender may lower ``pl_valid`` again before its beat is transferred.
A packet is a sequence of beats from one with ``pl_first`` to one with
``pl_last`` (a one-beat packet has both). ``pl_ready`` does not depend on
``pl_valid`` in the same cycle. While no handler is free, ``pl_ready`` is low
before a first beat, never inside a packet. With free handlers the block
takes one beat a cycle, across packet boundaries too.

Header fields (``pl_hdr``), read with the first beat:

========= ============ =====================================================
Bits      Field        Meaning
========= ============ =====================================================
4:0       msg          message ID, 0 to 31
10:8      slot         descriptor slot, 0 to ``NUM_SLOTS`` - 1
63:32     offset       packed byte offset of the packet's first byte
76:64     length       packet length in bytes, 1 to 4,096
others    reserved     ignored
========= ============ =====================================================

Payload byte ``j`` of the packet (packed position ``offset + j``) is byte
``j mod 64`` of beat ``j / 64``. The packet length must equal
``64 * (beats - 1) + pl_bytes`` of the last beat. If it does not, the packet is
still handled by its header length, error code 6 is logged, and the data
written for bytes that no beat carried is undefined. A slot number of
``NUM_SLOTS`` or more is handled as an unprogrammed slot.

Checkpoint fill link
~~~~~~~~~~~~~~~~~~~~

A fill is transferred in a cycle with ``ck_valid`` high. The sender holds
credits and must not send a fill without one. After ``rst_n`` rises the block
returns 4 credits, with ``ck_credit`` high at the 4th to 7th rising edges of
``clk``. Then it returns one credit each time a fill leaves its buffer, and a
refused fill leaves it too. A fill's credit comes at most 10 cycles after the
fill, also while packets flow. Fill format (``ck_data``):

========= ============ =====================================================
Bits      Field        Meaning
========= ============ =====================================================
31:0      block_off    start of the current block, signed offset from the
                       message base
63:32     row_off      start of the current level-0 row, signed offset
79:64     left         bytes of the current block from the entry's packed
                       position to the block's end, 1 to 65,535
91:80     idx0         index of the current block in its row, 0 to c0 - 1
103:92    idx1         index of the row in its plane, 0 to c1 - 1
115:104   idx2         index of the plane, 0 to c2 - 1
123:116   entry        entry number, packed position / interval
126:124   slot         descriptor slot
127       reserved     ignored
========= ============ =====================================================

An entry describes the walk at packed position ``entry * interval`` of any
message that uses the slot. Its current block is the block that holds the
byte at that position, never a zero-length block, so ``left`` is at least 1. Bits 115:0 are stored in the checkpoint table of
every handler at table index ``slot * E + entry``, where ``E`` is the number
of entries per slot: 256 divided by ``NUM_SLOTS``, rounded down to a power
of two (``NUM_SLOTS`` = 2 gives 128, 3 and 4 give 64, 5 to 8 give 32). A fill with ``slot`` >= ``NUM_SLOTS``
or ``entry`` >= E is refused: it is not stored and error code 5 is logged.
A stored fill sets the entry's valid flag. The fill producer must compute
entries from the same descriptor that the slot holds. It must not fill a
state whose offsets do not fit 32 bits.

Each entry has a valid flag. Flags are cleared by ``rst_n``, all of a slot's
flags by a commit to that slot, and every flag by a write to ``INTERVAL``.

A fill and a packet can meet on one entry. The table read of a packet always
wins over a fill, and a packet sees the entry as it is at its read. A fill
that is still pending in a handler when the packet reads is not seen by that
packet. Every packet whose first beat is transferred 16 or more cycles after
the ``ck_credit`` pulse that returns a fill's credit sees that fill. Fills are
written in the order they arrive. A fill that crosses a commit to its slot or
a write to ``INTERVAL`` in the core can be stored before or after the clear,
and a fill sent after the AHB-Lite response of that commit or write is kept.
The producer must fill a slot again after committing it.

Host scatter writes
~~~~~~~~~~~~~~~~~~~

The block issues a write in a cycle with ``hw_valid`` high and spends one
credit. It issues nothing without a credit. The credit counter is zero after
``rst_n`` and counts one credit in every ``clk`` cycle in which ``hw_credit``
is high, so the host returns its buffer depth after reset and one credit for
each write it retires. The counter holds at most 4,095 credits. A credit
returned while it is at 4,095 is dropped, so a host deeper than 4,095 writes
uses 4,095 of them. There is no ready signal.

A write never crosses a 64-byte host boundary. ``hw_addr`` is the host
address of the write's first byte. Byte ``b`` (host address ``hw_addr + b``)
is on lane ``(hw_addr + b) mod 64`` of ``hw_data``, and ``hw_be`` has the
bits of those lanes set. Lanes that are not enabled carry undefined data.
A write of a zero-length block has every ``hw_be`` bit low, and ``hw_addr``
is the block's start address. The ECO revision never makes such a write
(see Packet walk).

Within a packet, writes leave in ascending packed order. Writes of different
packets can interleave in any order, also when two handlers write one host
address: then the order of the two writes is free.

The writes of the eight handlers (H0 to H7, ``u_handler0`` to
``u_handler7``) are merged in stages on their way to the port. Every merge
stage serves its waiting inputs in turn, so every request is served, and the
shares of the port among the handlers under overload are otherwise free.
Under overload H0 and H7 get about a quarter of the writes each, and H3 and
H6 about a thirty-sixth.

Completions
~~~~~~~~~~~

Each of the 32 messages has a byte counter. Every host write adds its number
of enabled bytes to its message's counter. When the sum equals the message's
``MSG_BYTES`` register, ``cpl_valid`` is high for one cycle with ``cpl_msg``
set to the message, in the cycle after ``hw_valid`` of that write, and the
counter restarts from zero. A sum above ``MSG_BYTES`` raises no completion
and keeps counting. The counter is 32 bits wide, like ``MSG_BYTES``, and
wraps at 2^32. Only one write reaches the host port each cycle, so
two messages never complete in one cycle. ``MSG_BYTES`` = 0 disables the
message's completion. A write to ``MSG_BYTES`` clears the message's counter.
A host write that meets such a write of its message can be counted before
or after the clear.

AHB-Lite registers
------------------

The slave accepts 32-bit accesses (``ahb_hsize`` = 2) to word-aligned
addresses. Any other size, an unaligned or unmapped address, or a write to a
read-only register gets a two-cycle ERROR response at once, and a refused
commit gets one after it has crossed to the core. IDLE and BUSY transfers get
a zero-wait OKAY response. Registers in the ``hclk`` domain answer with no
wait state. Every other access to a core register, except a read of
``SLOT_COMMIT``, crosses to the core with a request and acknowledge
handshake and has wait states. At the clock periods under Clocks and resets,
a core access has at most 10 wait states before its response, and a commit
at most 42. After a fabric reset that cut a commit, the core finishes that
commit before it takes the next access. The first core access after such a
reset has at most 29 wait states, or 58 if it is a commit.

While the core is in reset, an access that would cross gets an ERROR
response, and a request that was waiting is dropped with an ERROR response.
After ``rst_n`` rises, ``CORE_STATUS`` bit 0 reads 1 in every read whose
address phase starts 2 ``clk`` cycles plus 4 ``hclk`` cycles (12.5 ns) or
more later.

========== ==================== ====== ==== ================================
Address    Register             Domain Acc  Contents
========== ==================== ====== ==== ================================
0x000      ID                   hclk   RO   0x0D70_0001 | NUM_SLOTS << 16
0x004      INTERVAL             core   RW   [4:0] log2 of the checkpoint
                                            interval in bytes, 6 to 24
0x008      ERR_FLAGS            core   W1C  [6:1] sticky flag per error code
0x00C      ERR_LAST             core   RO   [4:0] message, [10:8] code,
                                            [31] valid, of the last
                                            packet error
0x010      CORE_STATUS          hclk   RO   [0] core ready
0x100 +    SLOT_L0, SLOT_L1,    hclk   RW   [11:0] count, [31:16] block
0x20*s     SLOT_L2 (+0, +4, +8)             length, for levels 0, 1, 2
0x10C +    SLOT_S0, SLOT_S1,    hclk   RW   signed strides s0, s1, s2 in
0x20*s     SLOT_S2                          bytes, at +0xC, +0x10, +0x14
0x118 +    SLOT_COMMIT          core   WO   write any value: commit the
0x20*s                                      staged slot ``s``. A read
                                            returns 0 with OKAY and no
                                            wait state, also while the
                                            core is in reset, and commits
                                            nothing.
0x400 +    MSG_BASE_LO          core   RW   host base address [31:0]
0x10*m
0x404 +    MSG_BASE_HI          core   RW   [15:0] host base address
0x10*m                                      [47:32]
0x408 +    MSG_BYTES            core   RW   expected byte count
0x10*m
========== ==================== ====== ==== ================================

An ``INTERVAL`` write ignores bits 31:5. If bits 4:0 are outside 6 to 24, it
gets an ERROR response and changes nothing. ``INTERVAL`` reads 0 after
``rst_n``, and until it is written the interval is 1 byte, so a packet's
entry is its offset. Reads of reserved bits return zero. The slot registers
of slots ``NUM_SLOTS`` to 7 are unmapped. A packet uses its message's base
address as it was when its first beat entered the block.

``ERR_FLAGS`` bit ``k`` is set by error code ``k`` and cleared by writing 1
to it. A write to ``ERR_FLAGS`` leaves ``ERR_LAST`` unchanged. Error codes:

==== ================================================================
Code Event
==== ================================================================
1    packet's slot is not programmed
2    packet's checkpoint entry is out of range (offset / interval >= E)
3    packet's checkpoint entry is not valid, or an index in it is not
     below its count
4    payload bytes lie beyond the end of the datatype
5    fill refused (slot or entry out of range)
6    packet length and beats disagree
==== ================================================================

If several errors occur in one cycle, every flag is set and ``ERR_LAST``
takes the one from the lowest handler number, then code 6. Code 5 does not
update ``ERR_LAST``.

Descriptor slots
----------------

A slot describes a three-level datatype. Level ``k`` (0 innermost) has a
count ``ck`` (1 to 4,095), a block length ``bk`` (0 to 65,535 bytes) and a
signed stride ``sk`` (32 bits, in bytes). The datatype is ``c2`` planes, each
of ``c1`` rows, each of ``c0`` blocks. The block with indices
``(i2, i1, i0)`` starts at host offset ``i2*s2 + i1*s1 + i0*s0`` from the
message base. Its length is:

* ``b0`` if ``i0 < c0 - 1``;
* ``b1`` if ``i0 = c0 - 1`` and ``i1 < c1 - 1`` (the last block of a row
  that is not its plane's last);
* ``b2`` if ``i0 = c0 - 1`` and ``i1 = c1 - 1`` (the last block of a plane).

So ``b1`` and ``b2`` are the tail lengths of rows and planes. A 2-D
subarray with a partial last column is one use; a zero tail is another.
Blocks are packed in the order of ``i2``, then ``i1``, then ``i0``, and the
packed position of a block's first byte is the sum of the lengths before
it. With counts 2, 2, 1 and lengths 8, 3, 1, the blocks have 8, 3, 8 and 1
bytes, 20 in total.

A row holds ``(c0 - 1)*b0 + b1`` bytes, the last row of a plane
``(c0 - 1)*b0 + b2``, a plane ``(c1 - 1)`` rows and a last row, and the
datatype ``c2`` planes.

Software writes the six staging registers of a slot and then
``SLOT_COMMIT``. The commit is refused with an ERROR response when:

* a count is zero,
* ``b0`` = 0, or
* ``c0`` = 1 and ``b1`` or ``b2`` is zero.

A refused commit changes nothing, the slot's checkpoint flags included.
These rules refuse every descriptor of zero total size, and they keep every
zero-length block between two blocks with data, or at the datatype's end.
``c0`` = 4, ``b0`` = 64, ``b1`` = 0 is accepted and gives one zero-length
block at the end of every row.

A commit crosses to the core, which computes the slot's derived values with
a sequential multiplier (the next-plane stride ``e2 = s2 - (c1 - 1)*s1`` and
the row and plane byte counts), writes the slot into every handler, and
clears the slot's checkpoint flags. The commit's response is given once the
handlers hold the new slot. A packet uses the slot as it was when its header
reached its handler. A commit while packets of that slot are in flight
changes only packets whose header arrives later.

Packet walk
-----------

For a packet with slot ``s``, offset ``T`` and length ``L`` the handler:

1. Checks that the slot is programmed (code 1), that ``T >> interval`` is
   below E (code 2), and that the entry is valid (code 3). An entry whose
   ``idx0``, ``idx1`` or ``idx2`` is not below ``c0``, ``c1`` or ``c2`` of
   the slot as the packet took it with its header counts as not valid
   (code 3), because a fill that crossed a commit can leave an entry of the
   slot's old descriptor. The check is made when the packet reads the
   entry, and a fill is stored whatever its indices are. On an error the
   packet is dropped with no host write and its message is logged.
2. Loads the walk state from the entry, adding the message's base address
   to both offsets. The current block is the entry's, and its packed start is
   ``entry*interval - (length of that block - left)``.
3. Seeks to the block that holds byte ``T``. A block ends before ``T`` if
   its packed start plus its length is at most ``T``, and the seek then
   passes it. At the start of a row it passes the whole row in one step if
   the row ends at or before ``T``, and at the start of a plane it passes the
   whole plane in one step if the plane ends at or before ``T``. A walk in
   the first block of a row (``idx0`` = 0) is at the row's start, and one in
   the first block of a plane (``idx0`` = ``idx1`` = 0) at the plane's
   start, also where its entry lies inside that block. Zero-length blocks
   are passed like others.
4. Writes the packet's bytes. For each block from the current one on, the
   bytes of the block that lie in ``[T, T + L)`` go to the block's host
   address plus their distance from the block's packed start, split at every
   64-byte host boundary, one host write per piece, in ascending order.
5. Writes every zero-length block whose preceding byte lies in
   ``[T, T + L)`` as one zero-length write, in its place among the packet's
   writes. So every zero-length block, also one inside a packet, gets one
   zero-length write, from the packet that holds the byte before it.
6. If the datatype ends before byte ``T + L - 1``, the remaining bytes are
   dropped and code 4 is logged. A packet that starts beyond the datatype
   writes nothing and logs code 4.

Writes carry the packet's message ID to the completion counters.

The ECO revision, for the host interface that rejects zero-byte writes,
changes steps 3 to 5 only for a zero-length block. The step that leaves the
block before a zero-length row or plane tail passes the tail with it, in
the same cycle, and in the last row of the last plane that step ends the
datatype. Step 5 then writes nothing, and no write has every ``hw_be`` bit
low. A walk that starts from an entry whose current block is a zero-length
tail passes it in its first seek step. Completions and byte counts are the
same in both revisions, because a zero-length write adds no bytes.

Latency
-------

With the host port free (credits available and no other traffic), the first
host write of a packet leaves at most ``15 + n`` ``clk`` cycles after its last
beat is registered at the ingress, where ``n`` is the number of seek steps
from the checkpoint entry to the packet's first byte. Each seek step passes
one block, one row or one plane.

Throughput
----------

With 64-byte aligned blocks of 64 bytes or more, the block sustains one
64-byte host write a cycle, 51.2 GB/s at 800 MHz, when the host returns
credits fast enough and the payload stream delivers one beat a cycle. This
holds for packets of 4 KiB whose seek takes at most as many steps as the
packet has beats, which a long vector factored over the three levels with
``c0`` near 64 gives. Short packets and long seeks lower it, because a
handler holds one packet from its first beat until its buffer is read.

Handler partition ports
-----------------------

``dtu_handler`` has the parameter ``NUM_SLOTS`` (default 8, accepted 2 to
8), and ``dtu_top`` has the same default and passes its own value to the
eight handlers. The hardened handler is built at the default. Every input is registered inside
the handler and every output comes from a flop. The exception is
``req_ready``, which feeds only the load enables of the request and skid
registers.
``rst_n`` is the top's synchronized core reset, synchronized again inside.

================ ===== ====== ================================================
Port             Dir   Width  Description
================ ===== ====== ================================================
clk              in    1      core clock
rst_n            in    1      core reset, active low
scan_en          in    1      scan shift enable
test_mode        in    1      test mode
scan_in          in    2      scan chain inputs
scan_out         out   2      scan chain outputs
pkt_valid        in    1      payload beat for this handler
pkt_first        in    1      first beat; header fields valid
pkt_last         in    1      last beat
pkt_data         in    512    payload beat
pkt_msg          in    5      message ID
pkt_slot         in    3      slot
pkt_offset       in    32     packed offset of the first byte
pkt_length       in    13     packet length, 1 to 4,096
pkt_base         in    48     message base address
pkt_done         out   1      pulse: the packet buffer is free again
fill_valid       in    1      checkpoint fill, already range-checked
fill_data        in    128    fill as on ``ck_data``
fill_done        out   1      pulse: one pending fill was written
cfg_valid        in    1      configuration write
cfg_slot         in    3      slot
cfg_field        in    4      field, see below
cfg_value        in    48     value
req_valid        out   1      write request valid
req_ready        in    1      request taken
req_addr         out   48     as ``hw_addr``
req_data         out   512    as ``hw_data``
req_be           out   64     as ``hw_be``
req_msg          out   5      message ID
err_valid        out   1      pulse: a packet error
err_code         out   3      error code 1 to 4
err_msg          out   5      message ID
================ ===== ====== ================================================

The top sends a packet's beats to a handler only after that handler's
``pkt_done`` for its previous packet (or after reset). The top sends a fill
only while the handler has fewer than two pending fills, counted by
``fill_done``. ``req_valid`` and the request stay stable until
``req_ready``.

Configuration fields (``cfg_field``):

===== ================= ======================================================
Field Name              Value
===== ================= ======================================================
0     level 0           [11:0] c0, [27:12] b0
1     level 1           [11:0] c1, [27:12] b1
2     level 2           [11:0] c2, [27:12] b2
3     s0                stride, sign-extended to 48 bits
4     s1                stride, sign-extended to 48 bits
5     s2                stride, sign-extended to 48 bits
6     e2                ``s2 - (c1 - 1)*s1``, 48-bit two's complement
7     row bytes         [32:0] ``(c0 - 1)*b0 + b1``
8     last row bytes    [32:0] ``(c0 - 1)*b0 + b2``
9     plane bytes       [32:0] ``(c1 - 1)*row + last row``, saturated at
                        2^33 - 1
10    commit            slot becomes programmed, its entries invalid
11    invalidate        slot becomes unprogrammed (sent first in a commit)
15    interval          [4:0] log2 of the interval; every entry invalid
===== ================= ======================================================

A commit sends field 11, then fields 0 to 9, then 10, one a cycle, to every
handler at once.
