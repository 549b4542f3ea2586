Miyazaki-MCS interface
======================

Miyazaki-MCS (level ``mcs``) takes host reads and writes and firmware destage
moves on the command port, resolves each against the media cache, holds up to
``QUEUE_DEPTH`` of them as candidates and offers the cheapest eligible one on
the issue port. Firmware loads its tables and reads its status over AXI4-Lite.
This page gives what you see at the ports and registers. The internal pipeline
is described in the plan.

Clocks and resets
-----------------

================ ========= ========================================================
Port             Period    Use
================ ========= ========================================================
``clk``          13.333 ns Everything but the AXI4-Lite slave, all eight macros
``axi_clk``      26.667 ns AXI4-Lite slave, asynchronous to ``clk``
``rst_n``        \-        Active-low reset of the ``clk`` domain
``axi_rst_n``    \-        Active-low reset of the ``axi_clk`` domain
================ ========= ========================================================

Both resets are asynchronous inputs. Each must be held low for at least
4 ``axi_clk`` periods (106.7 ns, 8 ``clk`` periods) with both clocks running.
That length covers the reset synchronizers, the synchronous assertion of the
macro-side reset (see below), the crossing of each domain's reset state to the
other domain and the abort of a crossing request in flight.

``rst_n`` clears the control state of the ``clk`` domain: the queue, the
dependency matrix, the pricing pipeline, the offer, the completion queue and
credits, the head-valid bit, every register of the register bank (``CONTROL``
to ``REJECTED`` then read 0, except the queue-empty bit of ``STATUS``, which
reads 1) and the intake-enable bit. The contents of the extent map, band table and seek table
macros survive it. Queued commands are discarded without completion records.

``axi_rst_n`` clears the AXI4-Lite slave and its side of the crossing. The
``clk`` domain and its registers survive it.

No port accepts a transfer while the logic behind it is in reset. While
``rst_n`` is low and until its synchronized release, ``cmd_ready``,
``iss_valid`` and ``cpl_valid`` are low. While ``axi_rst_n`` is low the slave
holds ``axi_awready``, ``axi_wready`` and ``axi_arready`` low. The slave sees
``rst_n`` through a two-stage synchronizer, so those readies fall within
4 ``axi_clk`` periods of the assertion of ``rst_n`` and stay low until the
``clk`` domain is out of reset. A transfer taken in that window is answered
``SLVERR`` and has no effect. A request in flight when ``rst_n`` asserts is
answered ``SLVERR`` (an aborted read returns ``axi_rdata`` = 0), or ``OKAY``
if the ``clk`` domain had already carried it out and its acknowledge had
crossed. A request in flight when ``axi_rst_n`` asserts is dropped on the AXI
side, and the ``clk`` side may still carry it out.

When a read and a write wait together, the kind not taken last goes first,
the write after ``axi_rst_n``. A write whose
address was taken before ``rst_n`` and whose data comes after the readies
have fallen waits for its data and then executes once the ``clk`` domain is
back.

The registers that drive macro pins (chip selects, write enables, addresses,
data and masks) are reset by a copy of ``rst_n`` that asserts and releases on
``clk`` edges. An asynchronous assertion during a macro write could change
chip select, write enable or address inside the macro's setup window and write
an unrelated word, which static timing does not see.

Command port (north edge)
-------------------------

A command is accepted in a cycle where ``cmd_valid`` and ``cmd_ready`` are
both high. ``cmd_ready`` comes from a register. It is high only while the
intake-enable bit is set, a queue entry and a completion credit remain for the
next acceptance after counting the commands still in the intake pipeline, and
no firmware extent-map access needs the intake gap (it drops for one cycle to
make the gap).

``cmd_data[95:0]``:

========== ======= ===================================================
Bits       Field   Meaning
========== ======= ===================================================
95:86      angle   Home location angle (1,024 units a revolution)
85:82      head    Home location head
81:62      cyl     Home location cylinder
61:52      band    Home band (0 to 1,023)
51:40      length  Blocks, 1 to 4,095
39:8       lba     Start LBA
7:2        tag     Returned on the issue and completion ports
1:0        opcode  0 read, 1 write, 2 destage move, 3 reserved
========== ======= ===================================================

Tags are opaque to the block. The host should keep a tag unique among its
outstanding commands to match records to commands.

Intake checks, in this order. The first that fails decides the status, and
the command gets one completion record and never enters the queue.

1. ``RANGE``: length 0, ``lba[11:0] + length`` above 4,096, or the reserved
   opcode.
2. The extent-map lookup of set ``lba[20:12]``. An extent matches when it is
   valid and its ``lba[31:21]`` equal the command's. It overlaps when it also
   shares at least one block with the command.

   * Read: covered by one matching extent, it resolves to the media cache at
     ``extent.cache + (lba - extent.lba)``. Overlapped by none, it resolves
     to its home location. Otherwise it is rejected with ``PARTIAL``.
   * Write: an extent with the same start and length is replaced. Any other
     overlap gives ``PARTIAL``. Without an overlap it takes a free way (way 0
     first), and without one it gives ``MAP_FULL``. The cache space check
     comes next (``CACHE_FULL``).
   * Destage move: an extent with exactly the move's start and length is its
     source. Without one the move is rejected with ``NO_EXTENT``. The band
     check comes next (``ORDER``).
3. ``CACHE_FULL`` (write): see `Media cache space`_.
4. ``ORDER`` (destage move): a move is accepted only if its ``lba`` equals
   its band's write pointer, or equals the end (``lba + length``) of a
   destage move to the same band that is queued or in the intake pipeline
   ahead of it, and it overlaps no such move. A move that could never
   become eligible is refused, so moves cannot fill the queue and hang
   intake. To move the same blocks again, firmware waits for the first
   move's record and rewinds the band pointer.

An accepted write records its new extent (valid, its ``lba``, length and the
append point as cache address) in the way chosen, and the append point
advances. An accepted move clears the valid bit of its source extent at
intake and leaves the other fields as they were, so later
overlapping commands resolve to the home band and wait for the move. A
rejected command changes no table and no register other than the
``ACCEPTED`` and ``REJECTED`` counters.

Overlap and order
^^^^^^^^^^^^^^^^^

Two commands overlap when their LBA ranges share a block and at least one of
them is a write or a destage move. A command that overlaps an earlier accepted
command still queued (or in the intake pipeline) is never issued before it.
Commands that do not overlap may be issued in any order. A command that
overlaps a command being issued in the same cycle as its acceptance is
ordered after that issue.

A destage move is eligible only when its ``lba`` equals its band's write
pointer. Issuing a move sets the pointer to ``lba + length``. A read resolves
to the data of the last write accepted before it, or to the home band once a
move of that data has been accepted.

Issue port (south edge)
-----------------------

``iss_valid`` and ``iss_data`` come from registers. A transfer happens in a
cycle where ``iss_valid`` and ``iss_ready`` are both high. ``iss_ready`` acts
in its own cycle, so a formatter that holds it high takes each offer once. An
offer may be replaced by a cheaper one or withdrawn before it is taken (a head
update withdraws it), except for the second beat of a destage move.

A read or a write is issued in one beat. A destage move is issued in two beats
on consecutive transfers: the source beat (its media-cache location) then the
destination beat (its home location). Once the source beat is taken, the
destination beat is offered in the next cycle and held until it is taken,
whatever happens on ``head_*``. An ``rst_n`` between the two beats discards
the move without a record, and the formatter must drop the source beat that
it holds.

``iss_data[63:0]``:

========== ========= =================================================================
Bits       Field     Meaning
========== ========= =================================================================
63:30      location  {angle[9:0], head[3:0], cyl[19:0]} of the target
29:18      length    Blocks
17:12      reserved  0
11         source    1 on a destage move's source beat
10         cache     1 when location lies in the media cache
9:8        opcode    As accepted
7:6        reserved  0
5:0        tag       As accepted
========== ========= =================================================================

A media-cache address ``c`` (26 bits, linear) maps to a location by the
geometry register: with ``A`` angle bits and ``H`` head bits,
``angle = c[A-1:0] << (10 - A)``, ``head = c[A+H-1:A]`` and
``cyl = CACHE_CYLINDER + (c >> (A + H))``, truncated to 20 bits.

Pricing and the offer
^^^^^^^^^^^^^^^^^^^^^

Every valid, eligible entry is priced from the latest head position, a
destage move at its source location. The price is ``seek + wait``, where ``seek`` is the read half of the seek-profile
word at address {head switch, distance class}, and ``wait`` is
``(target angle - (head angle + seek)) mod 1024``. The head switch bit is 1
when the target head differs from the current head. The distance class of the
absolute cylinder distance ``d`` is ``d`` when ``d`` is below 64, and otherwise
``64 + 4 * (e - 6) + d[e-1:e-2]``, where ``e`` is the position of the most
significant set bit of ``d``. The cheapest eligible entry is offered. Equal
prices go to reads, then to the oldest entry, once the head position is
known.

Until the first ``head_valid`` after ``rst_n`` the head position is unknown
and the oldest eligible entry is offered. When exactly one entry is valid and
eligible it is offered without waiting for a price.

============================================= =============================
Bound (no table access in the interval)       Figure
============================================= =============================
Acceptance to ``iss_valid``, empty queue      5 cycles at most
Head update to the re-ranked offer            ``QUEUE_DEPTH``/4 + 5 cycles
Transfer leaving one eligible entry, to offer 5 cycles at most
Accepted commands per cycle, queue with room  1
============================================= =============================

Write pricing (revision mcs_eco)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Revision ``mcs_eco`` can price writes with the write half of the seek-profile
word. While ``CONTROL[1]`` (``write_pricing``) is set, ``seek`` for a write
(opcode 1) is bits 31:16 of the word at its address, and its wait and price
follow from that ``seek`` as above. Reads and destage moves always use the
read half. The bit resets to 0, and with it clear the block prices exactly as
revision ``mcs`` does. In revision ``mcs`` the bit reads as 0 and writes to it
are ignored.

``rst_n`` clears the bit together with the intake-enable bit. ``axi_rst_n``
leaves it unchanged, as it does every ``clk`` register. Both bits are in byte 0
of ``CONTROL``, so every write with ``axi_wstrb[0]`` set loads both. When you
change the pricing, write the intake-enable bit back with its current value.

A new value takes effect at the end of the ``clk`` cycle in which the
register bank carries out the write (cycle 0 below), which comes before the
write response. A candidate is priced with the value in force when its
seek-profile word is registered, in stage L2 of the pricing pipeline in the
plan. A group that enters L1 in cycle 0 or later is therefore priced with the
new value. The write neither restarts the running pass nor withdraws the
offer:

* A pass in flight is priced with both values. Its groups that entered L1
  before cycle 0 keep the old pricing and the rest take the new one, and its
  result is compared and offered like any other.
* The standing offer is not re-priced. It stays until a pass result
  replaces it, as every offer does, and a pass that finds the same entry
  leaves it unchanged.
* With no head update, transfer or seek-table access in between, every pass
  result on ``iss_valid`` from cycle ``QUEUE_DEPTH``/2 + 3 on (cycle 15 at a
  depth of 24) is priced with the new value only. The bound also holds when
  you count from the write response.

Until the first ``head_valid`` all prices are 0, so the bit changes no offer.
A lone eligible entry and an arrival into an empty scheduler are offered
without a price, whatever the bit.

Head position port (south edge)
-------------------------------

``head_valid`` marks a new head position on ``head_data[33:0]`` =
{angle[9:0], head[3:0], cyl[19:0]}. It starts a new pricing pass and
withdraws the current offer from the second cycle after ``head_valid``. A
transfer in the cycle right after ``head_valid`` still takes the old offer.
Head updates must be at least ``QUEUE_DEPTH``/4 + 5 cycles apart. A closer update restarts the pass, so the
re-rank bound then counts from the last update.

Completion port (north edge)
----------------------------

Every accepted command gets exactly one record: when it is issued (its final
beat), or when it is rejected at intake. ``cpl_valid`` and ``cpl_data`` come
from registers and ``cpl_ready`` acts in its own cycle. Records leave in the
order they were written, and a rejection and an issue in one cycle are written
rejection first.

``cpl_data[37:0]``:

======== ========== ===========================================================
Bits     Field      Meaning
======== ========== ===========================================================
37       cache      The command's data lies in the media cache; 0 in a
                    rejection record
36:11    address    Media-cache address: a write's new extent, a move's source,
                    a read resolved to the cache. 0 otherwise
10:8     status     See below
7:6      opcode     As accepted
5:0      tag        As accepted
======== ========== ===========================================================

====== ============== ===================================================
Code   Status         Meaning
====== ============== ===================================================
0      ``DONE``       Issued
1      ``RANGE``      Length 0, crosses a 4,096-block region, or reserved opcode
2      ``PARTIAL``    Overlaps an extent in part
3      ``MAP_FULL``   Write with no free way in its set
4      ``CACHE_FULL`` Write that would make the append point reach the tail
5      ``ORDER``      Move not at its band's pointer or a queued move's end
6      ``NO_EXTENT``  Move with no extent of exactly its start and length
====== ============== ===================================================

Media cache space
-----------------

The cache runs from ``CACHE_START`` to ``CACHE_END`` (exclusive). The append
point lies in that range, and the tail is the oldest live cache block, set by
firmware. An append point equal to the tail means the cache is empty. A write
of ``n`` blocks at append point ``a`` uses ``a`` to ``a + n - 1`` if
``a + n`` is at most ``CACHE_END``. Otherwise it wraps and uses
``CACHE_START`` onward, and the blocks from ``a`` to the end are skipped. The
new append point is the block after the write, or ``CACHE_START`` when that
equals ``CACHE_END``. The write is rejected with ``CACHE_FULL`` unless the
blocks it uses and skips are fewer than the free blocks, which are
``tail - a`` when ``a`` is below the tail and
``(CACHE_END - a) + (tail - CACHE_START)`` otherwise. At most
``CACHE_END - CACHE_START - 1`` blocks are live.

Firmware may move the tail past a replaced or moved extent only after the
completion record of the command that replaced or moved it. That command is
issued after every earlier reader of the old blocks, so no queued read or
move loses its source.

AXI4-Lite registers
-------------------

The slave has a 16-bit byte address and 32-bit data, takes one transaction
at a time, and answers ``OKAY`` (0) or ``SLVERR`` (2). Each access crosses to
the ``clk`` domain and back. ``axi_wstrb`` selects the bytes written, in
registers and tables alike. Writes to read-only registers are ignored and answered ``OKAY``. An
address outside the map gets ``SLVERR``. ``axi_bready`` and ``axi_rready``
act in their own cycle.

======= ================ ==== =============================================================
Offset  Name             Type Fields
======= ================ ==== =============================================================
0x0000  CONTROL          RW   [0] intake enable, [1] write pricing in ``mcs_eco``
                              (both cleared by ``rst_n``)
0x0004  STATUS           RO   [0] head valid, [1] queue empty (valid entries = 0),
                              [15:8] valid entries, [23:16] completion credits in use
0x0008  GEOMETRY         RW   [3:0] angle bits A (0 to 10), [6:4] head bits H (0 to 4)
0x000C  CACHE_CYLINDER   RW   [19:0] first cylinder of the media cache
0x0010  CACHE_START      RW   [25:0]
0x0014  CACHE_END        RW   [25:0]
0x0018  CACHE_TAIL       RW   [25:0]
0x001C  APPEND           RW   [25:0] append point; a write sets it
0x0020  ACCEPTED         RO   Commands accepted since ``rst_n``
0x0024  ISSUED           RO   Commands issued since ``rst_n``
0x0028  REJECTED         RO   Commands rejected since ``rst_n``
0x2000  EXTENT_MAP       RW   2,048 words: offset 0x2000 + set * 16 + way * 8 + half * 4
0x4000  BAND_TABLE       RW   1,024 words: offset 0x4000 + band * 4, the band's write pointer
0x5000  SEEK_TABLE       RW   256 words: offset 0x5000 + address * 4; writes go to both copies
======= ================ ==== =============================================================

Unlisted bits read as 0, and the two low address bits are ignored. Register
writes take effect in the ``clk`` domain before the write response.
``ACCEPTED`` counts every command taken on the command port, rejected ones
included, and ``REJECTED`` those rejected at intake. A ``GEOMETRY`` value with
A above 10 or H above 4 gives an undefined mapping. Firmware must not load
two extents of one set whose blocks overlap. The media-cache registers should be written only
while intake is disabled.

An extent is two words. The low word (half 0) is bits 31:0 and the high word
bits 63:32:

======== ============ ==========================================
Bits     Field        Meaning
======== ============ ==========================================
63       valid
62       reserved     Stored as written, 0 from intake
61:51    lba_high     ``lba[31:21]``
50:39    lba_low      ``lba[11:0]``
38:27    length
26       reserved     Stored as written, 0 from intake
25:0     cache        Media-cache address of the first block
======== ============ ==========================================

A seek-profile word is {write seek[15:0], read seek[15:0]} in angle units, at
address {head switch, distance class[6:0]}.

Table access and commands on one resource
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Extent map: a firmware access waits for the intake gap, and a firmware
  write is forwarded to a later lookup of the same set as an intake write is.
  Firmware loads a valid extent only while intake is disabled, because a
  write accepted just before the gap can take a way of the same set. It may
  invalidate an extent at any time.
  Firmware and intake on one set are ordered by the gap: commands accepted
  before it see the old word, commands after it the new one.
* Band table: an issue's pointer update wins port 0, and firmware waits a
  cycle. Firmware writes a band's pointer only while no move of that band is
  outstanding, from its acceptance (the intake pipeline included) to its
  completion record. A queued move waits until its band's pointer reaches
  its ``lba``.
* Seek table: a firmware access delays the current pass by a cycle.

Firmware recovery after ``rst_n``
---------------------------------

``rst_n`` discards queued commands without records, but the extent map keeps
what intake wrote for them. Before setting the intake-enable bit again,
firmware rewrites the extent map from its log of completion records: the
extents of completed writes (address from the record), none for completed
moves, and no extent for a write or move that has no record. Where that
leaves more than two extents in a set (a move discarded after a write took
its way), firmware restores two, opens intake to its own moves only,
destages one of them and then restores the rest. It then loads
the band pointers, the geometry, the cache registers and the append point.
Commands offered before the bit is set are not accepted.

Test ports
----------

================= ========= ===================================================
Port              Direction Use
================= ========= ===================================================
``scan_en``       in        Shift enable, and test enable of every clock gate
``test_mode``     in        1 in test: resets are taken straight from the ports
``scan_in[7:0]``  in        Chains 0 to 6 on ``clk``, chain 7 on ``axi_clk``
``scan_out[7:0]`` out       As ``scan_in``
================= ========= ===================================================

In functional use ``test_mode`` and ``scan_en`` are 0.
