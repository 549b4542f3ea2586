Miyazaki-MCS plan
=================

Miyazaki-MCS is the media cache scheduler of the SMR drive controller. It
accepts host reads and writes and firmware destage moves, resolves each one
against the media cache through an extent map, holds up to ``QUEUE_DEPTH``
(24) of them as candidates and issues the one with the shortest access time
to the formatter. It is one flat hard block (level ``mcs``) on sky130hd at
75 MHz with eight SRAM macros. A second revision (``mcs_eco``) is to be built
from the routed database of the first.

The ports and registers are specified in the Miyazaki-MCS interface, which
you should read first.

Units
-----

=========================== ==================================================
Module                      Job
=========================== ==================================================
``mcs``                     Top. Head position register, lane wiring and the
                            reset synchronizers.
``mcs_pkg``                 ``QUEUE_DEPTH``, field widths, opcodes, status
                            codes and register offsets.
``mcs_intake``              Command port register, credits, table lookups,
                            resolution, extent writes and the append point.
``mcs_extent_map``          Four 512x32 macros as two ways of 64 bits, with
                            write-to-read forwarding.
``mcs_band_table``          Two 512x32 macros holding 1,024 band write
                            pointers, with forwarding and the pointer
                            broadcast.
``mcs_queue``               Candidate entries in flops, allocation, age rank,
                            overlap and band-chain comparators, eligibility.
``mcs_dependency``          ``QUEUE_DEPTH`` by ``QUEUE_DEPTH`` dependency
                            matrix.
``mcs_lane`` (four)         Prices one candidate a cycle from the latest head
                            position.
``mcs_seek_table``          Two 256x32 macros, each serving two lanes.
``mcs_select``              Pass control, running minimum, offer loading and
                            the single-candidate bypass.
``mcs_issue``               Offer register, two-beat moves, completion queue.
``mcs_axi``                 AXI4-Lite slave in the ``axi_clk`` domain.
``mcs_crossing``            Request and acknowledge crossing between
                            ``axi_clk`` and ``clk``.
``mcs_registers``           Control, status, counters and table access in the
                            ``clk`` domain.
``mcs_sram_512x32``,        Wrappers around the PDK macros, the integrated
``mcs_sram_256x32``,        clock gate cell and the synchronizer flops.
``mcs_clock_gate``,
``mcs_synchronizer``,
``mcs_reset_synchronizer``
=========================== ==================================================

Command flow
------------

A command is accepted in the cycle in which ``cmd_valid`` and ``cmd_ready``
are both high (cycle 0). ``cmd_ready`` is a register. It is computed one cycle
ahead from the valid entries and the credits in use, counting the commands in
cycles 1 and 2 and the one that may be accepted in the current cycle, so an
accepted command always finds an entry and a credit.

======= ======================================================================
Cycle   Work
======= ======================================================================
0       The port register captures ``cmd_data``. The lookup chip selects are
        registered.
1       The fields are decoded, and the end offset (``lba[11:0]`` + length)
        and the ``RANGE`` check are computed. The extent map and band table
        addresses go to port 1 straight from the port register.
2       The macros are read at the falling edge, and the data is registered
        at the macro pins. The command is compared against all valid entries
        for overlap, and a move also against the queued moves of its band
        (chain end and overlap). An entry is allocated and its dependency row
        is written.
3       The ways are compared, with forwarding, and the status and the cache
        space are decided. The band pointer check of a move is written into
        its entry. The new extent, or the retired source of a move, is
        registered.
4       The cache address is mapped to a location through the geometry
        register, and the target is written into the entry, which is a
        candidate from cycle 5. A rejected command frees its entry and clears
        its dependency column, and its completion record is written. The
        append point advances.
5       The extent write is on the port 0 pins.
======= ======================================================================

A command is issuable within 5 cycles of acceptance. When the queue holds no
other eligible entry and no offer stands, the command is loaded into the
offer register from intake in cycle 4 without waiting for a price, and it is
on ``iss_valid`` in cycle 5. When other entries are located it is priced by
the passes. An arrival located just after its group has entered the running
pass waits for the next one, so its first offer can come as late as
2 x ``QUEUE_DEPTH``/4 + 9 cycles after acceptance (21 cycles). Only the
empty-queue latency and the re-rank after a head update are bounds.

A rejected command holds its entry from the end of cycle 2 to the end of
cycle 4. During that time it is counted in ``STATUS`` and later overlapping
arrivals depend on it, and the rejection clears those dependencies.

Dependencies and eligibility
----------------------------

Two commands overlap when their LBA ranges share a block and at least one of
them is a write or a destage move. Entry i depends on entry j when j was
accepted earlier and the two overlap. The dependency matrix holds one row for
each entry, and an entry can be issued only when its row is clear.

The block keeps two loops within a single cycle:

* The overlap check. An entry allocated in cycle 2 is a valid entry for the
  next arrival's cycle 2, so back-to-back arrivals see each other.
* The issue. For a transfer in cycle T, the issued entry is freed, its column
  is cleared and the age ranks above it are decremented at the end of T + 1,
  from the registered transfer. During T + 1 the queue masks the entry and its
  column out of its valid, row-clear and count outputs, so its dependents are
  eligible in T + 1. An arrival compared in T or T + 1 still sets a bit for
  the issued entry, which the mask hides and the clear removes.

``iss_ready`` is kept out of the queue because, when it freed the entry in
the transfer cycle, the placed design missed setup by up to 1.93 ns on the paths
from ``iss_ready`` to the ranks, rows and valid bits (run queue-cluster).

The matrix takes an issue clear and a rejection clear in the same cycle,
including the row being written in that cycle.

An entry is eligible when its row is clear and its target is located. A
destage move must also start at its band's write pointer. When the second
beat of a move is taken, the band's pointer becomes the move's end (start
plus length, carried into the next region when the move ends on a region
boundary). The new pointer is on the band table's port 0 in the next cycle
and is broadcast with the band number to all entries, so a waiting move of
the same band is eligible from the second cycle after that beat. A firmware
write to a band pointer is broadcast in the same way.

Entries also carry an age rank, renumbered when an entry is freed, which
breaks ties in pricing and orders candidates while the head position is
unknown.

Extent map
----------

The set index is ``lba[20:12]``, so a command must lie within one
4,096-block region. Intake rejects anything else with ``RANGE``, and the host
interface splits commands at region boundaries. Each of the two ways holds
valid, the LBA bits outside the index, the length and a 26-bit linear cache
block address in 64 bits. The word layout and the resolution rules are given
in the Miyazaki-MCS interface, section Command port. The pipeline adds these
rules:

* A write replaces an extent of the same start and length, or else takes a
  free way, way 0 first. Its new extent carries the append point as cache
  address. The append point register advances at the end of cycle 4, and a
  write one cycle behind decides its cache space against both outcomes and
  picks one once the first write's status is known.
* A destage move takes the extent of exactly its start and length as its
  source. Intake keeps the source cache address in the entry and writes the
  extent back with its valid bit clear and the other 63 bits unchanged.
  Later overlapping commands then resolve to the home band and depend on the
  move, so the drive sees them in the command order.
* A move is accepted only when its start equals its band's pointer or the
  end of a move of the same band that is queued or ahead of it in intake, and
  when it overlaps no such move. Every accepted move is therefore one link of
  a chain that starts at the pointer, so waiting moves cannot fill the
  queue with no move eligible. A move that overlaps a queued move of another
  band is accepted and waits for it through its dependency row, because the
  other band's pointer cannot block it.
* A rejected command writes no table and no register other than the
  ``ACCEPTED`` and ``REJECTED`` counters.

The append point runs from ``CACHE_START`` to ``CACHE_END`` and wraps to
``CACHE_START`` when a write would cross the end. An append point equal to
the tail means an empty cache. A write whose used and skipped blocks would
make the append point reach or pass the tail is rejected with
``CACHE_FULL``, so a full cache cannot look empty. The exact count is in
the Miyazaki-MCS interface, section Media cache space.

Firmware moves the tail past a replaced or moved extent only after the
completion record of the command that replaced or moved it. That command is
issued after every earlier reader of the old blocks, because each such reader
overlaps it and was accepted before it. No queued read or move can therefore
lose its data to a new write at the append point.

A firmware access to the extent map takes port 0 in a cycle that no
command's write uses. ``cmd_ready`` drops for one cycle, and the access is on
the port 0 pins five cycles later, in the slot that the missing command would
have used. Its read data is ready two cycles after that. Commands accepted
before the gap see the old word and commands after it the new one, so a
valid extent loaded while intake runs can collide with a write that took a
way of the same set just before the gap. Firmware therefore loads valid
extents only while intake is disabled, and writes a band's pointer only
while no move of that band is outstanding, from its acceptance (the intake
pipeline included) to its completion record (the Miyazaki-MCS interface, section
Table access and commands on one resource). Both rules came from the
ordering models.

Pricing
-------

A pass prices all valid, located entries at their targets, which for a destage
move is its source in the media cache. The four lanes take entries 4g to
4g+3 in the cycle in which group g enters L1. A head-position update starts a
new pass at once and withdraws the current offer, so nothing is issued on
stale prices. Passes run back to back while any valid entry is located, and
the lanes are clock gated while no group is in flight. Because a pass starts
only once an entry is located, the pass started by an arrival into an idle
queue prices that arrival in its first group.

===== ========================================================================
Stage Work
===== ========================================================================
L1    Entry location, snapshotted through a ``QUEUE_DEPTH``/4-to-1
      multiplexer a cycle ahead, except for group 0 of a pass started by a
      head update, a transfer or an idle queue, which is read straight from
      its entries. Absolute cylinder distance,
      7-bit distance class, head-switch bit and angle gap (target angle minus
      head angle). The seek-table address is presented.
L2    Seek-table read. The read half of the word is registered straight from
      the macro ``dout`` pins.
L3    Price = seek + ((angle gap - seek) mod 1,024), which is the smallest
      value not below the seek time that is congruent to the gap modulo 1,024.
      It is formed as the upper bits of seek + 1,023 - gap above the gap
      itself.
L4    Minimum of the four lanes and the running minimum, over entries that are
      eligible and still hold the allocation that L1 saw. Equal prices go to
      reads, then to the oldest entry.
===== ========================================================================

The lane carries the entry index, the kind and the entry's allocation count
from L1 to L4. L4 drops a result whose entry is no longer eligible or whose
allocation count has changed. Each pass carries a sequence number, and L4
drops the results of a pass that has been restarted.

The re-rank bound follows from these stages. ``head_valid`` is sampled at the
end of cycle 0. Group g enters L1 in cycle g + 1, so the last of the
``QUEUE_DEPTH``/4 groups enters L1 in cycle ``QUEUE_DEPTH``/4. It reaches L4
in cycle ``QUEUE_DEPTH``/4 + 3, where the pass result is registered. In the
next cycle the result is checked against the current sequence number and the
winner's eligibility and loaded into the offer register, so the winner is on
``iss_valid`` in cycle ``QUEUE_DEPTH``/4 + 5, which is 11 cycles at a depth of
24.

A transfer on the issue port restarts the pass only when no pass starts in
the transfer's cycle, and a destage move counts once, at its source beat.
The head update withdraws the offer at the end of cycle 1, so ``iss_valid``
is low from cycle 2 and no later issue can fall inside the re-rank. The old
offer can still be taken in cycle 1, the cycle in which the re-rank pass
starts. That transfer does not restart the pass again, and L4 drops the
issued entry, so the bound holds from any head update. That also holds
when the old offer is a move whose second beat follows in cycle 2.

Head updates must be at least ``QUEUE_DEPTH``/4 + 5 cycles apart. A closer
update restarts the pass, and the bound then counts from the last update.
Until the first head update after ``rst_n`` the head position is unknown,
all prices are 0 and candidates are offered oldest first.

Issue offer
-----------

``iss_valid`` and ``iss_data`` are registers. The offer is loaded from three
sources:

* the result of a completed pass whose sequence number is current, which
  replaces the standing offer,
* the only eligible entry, two cycles after it becomes the only one, when
  there is no offer and it is still the only one,
* a command leaving intake in cycle 4, when there is no offer and no
  eligible entry.

The offer loads only from a pass that started in or after the cycle of the
last transfer, so a pass that started earlier cannot offer the command
just issued. An offer whose entry is no longer eligible is withdrawn. The
multiplexer index of the offer payload comes from registers only (the
finished pass, else the lone entry, else the arrival), so the payload
multiplexer starts at the clock edge.

``iss_ready`` is not registered. It acts in its own cycle on the hold, clear
and lock of the offer register, on the pass restart and on the band table's
port 0 registers, about 110 loads in all. A formatter that holds
``iss_ready`` high therefore takes each command once. The queue sees the
transfer a cycle later, as the issue loop above describes.

A destage move is issued in two beats on consecutive transfers. The first
beat carries the source (the cache location kept from the intake lookup) and
the second carries the destination (the home location). Once the first beat
is taken, the offer register is locked and holds the second beat until it is
taken, whatever happens on ``head_*``. The move cannot be separated or
withdrawn, because the formatter must copy exactly the data that the move
resolved at intake and not a newer write to the same blocks. From its source
beat the entry can no longer be offered. The entry is freed and the band
pointer is written after the transfer of the second beat. An ``rst_n``
between the two beats discards the move without a record, and the formatter
drops the source beat that it holds.

Because a transfer restarts the pass, a queue with many candidates issues
one command every ``QUEUE_DEPTH``/4 + 5 cycles. The single-entry and
intake offers are faster. The base revision prices all candidates with the
read half of the seek word.

Completions and credits
-----------------------

Every accepted command gets exactly one completion record, either when its
final beat is issued or when it is rejected at intake. A command takes a
completion credit when it is accepted and returns it when its record has
left on ``cpl_*``.

The completion queue holds ``QUEUE_DEPTH`` + 4 records and has two write
ports. An issue record is written from the registered transfer one cycle
after it, with the cache address kept in the entry. A move's record carries
its source address with the cache bit set. An intake rejection record is
written in cycle 4 of the rejected command. When both fall in one cycle, the
rejection is written first. Because each waiting record holds a credit, the
queue cannot overflow and an issue does not wait for it. ``cpl_ready`` acts in
the same cycle on the output register.

Memories
--------

=========== ===================================== ======================= ======================================== ========================
Instance    Macro                                 Contents                Port 0 (read and write)                  Port 1 (read)
=========== ===================================== ======================= ======================================== ========================
EM0, EM1    ``sky130_sram_2kbyte_1rw1r_32x512_8`` Extent map way 0, low   Intake extent writes, firmware access    Intake lookup
                                                  and high half           in the intake gap
EM2, EM3    ``sky130_sram_2kbyte_1rw1r_32x512_8`` Extent map way 1, low   As EM0                                   Intake lookup
                                                  and high half
BT0, BT1    ``sky130_sram_2kbyte_1rw1r_32x512_8`` Band pointers, band b   Pointer writes of issued moves,          Intake read
                                                  in BT0 or BT1 by b[9]   firmware access
SP0, SP1    ``sky130_sram_1kbyte_1rw1r_32x256_8`` Seek profile, two       Lane 0 (SP0) and lane 2 (SP1), firmware  Lane 1 (SP0) and lane 3
                                                  identical copies        access to both                           (SP1)
=========== ===================================== ======================= ======================================== ========================

Every macro is behind a wrapper. On the band table an issue's pointer write
wins port 0 and a firmware access waits. A firmware write to a band pointer
is a read, a byte merge and a write, because each entry of the band compares
against the whole pointer. On the seek table a firmware access takes port 0
of both copies for one cycle and holds the pass for that cycle. The rate and
re-rank bounds hold for periods without table access.

A port 0 write reaches the array at the end of the cycle in which it is on
the pins, while a lookup's address is taken at the end of its cycle 1 and
its data is compared in cycle 3. The lookup therefore misses the writes on
the pins in its cycles 1 to 4, which are the writes of the four commands
ahead of it or a firmware write in the gap. The extent map keeps the two
previous port 0 writes, the one on the pins and the one to be presented next,
and forwards all four to the way compare, byte by byte and newest first. The
band table forwards the pointer write on its pins and the two before it to
the band check in the same way.

Read data is registered at the macro pins. It follows the falling edge of
``clk``, so the path from ``dout`` to its register has less than half a
period, and each capture register must stand in front of its macro. The
macro Liberty views are typical only, so paths through a macro carry a
10% derate, and macro timing figures in this plan are estimates. The
views also limit the transition at the address and mask inputs to 0.04 ns,
which no kit cell can drive. The flow's run-time copies drop that limit, and
the constraints hold all nets to 0.75 ns instead.

Clocks, resets and modes
------------------------

Clocks
^^^^^^

=========== ============ ====================================================
Clock       Period       Domain
=========== ============ ====================================================
``clk``     13.333 ns    Everything but the AXI4-Lite slave, all eight macros
``axi_clk`` 26.667 ns    ``mcs_axi`` and the AXI side of ``mcs_crossing``,
                         asynchronous to ``clk``
=========== ============ ====================================================

Each AXI4-Lite transaction crosses as a level request into ``clk`` and a
level acknowledge back, each through a two-stage synchronizer. The request
fields are loaded at least one ``axi_clk`` cycle before the request rises,
and the response is loaded one ``clk`` cycle before the acknowledge rises.
The ``clk`` domain's reset state reaches ``axi_clk`` through a third
synchronizer. Every crossing path is bounded by ``set_max_delay
-ignore_clock_latency`` of 10 ns with the hold check cut.

Resets
^^^^^^

``rst_n`` resets the ``clk`` domain and ``axi_rst_n`` the ``axi_clk``
domain. Each asserts asynchronously and releases through a two-stage reset
synchronizer. With ``test_mode`` high, the resets are taken straight from
the ports. Only control state is reset.

The registers that drive macro chip selects and write enables, and the pass
and head registers that steer the seek-table address, are reset
synchronously from a copy of the synchronized reset that is retimed by one
more ``clk`` flop. That copy asserts and releases on ``clk`` edges. An
asynchronous assertion during a macro write could move a chip select, write
enable or address inside the macro's setup window and write an unrelated
word, which static timing cannot see. Address and data registers at the macro
pins have no reset, because a deselected macro ignores them.

What each reset clears and what survives it is listed in the Miyazaki-MCS
interface, section Clocks and resets. ``rst_n`` alone clears the queue, the
matrix, the pricing pipeline, the offer, the completion queue and credits,
the head-valid bit and the register bank including the intake-enable bit,
while the three tables survive. ``axi_rst_n`` alone clears the AXI4-Lite
slave and its side of the crossing, and the ``clk`` domain carries on.

After ``rst_n``, firmware rebuilds the extent map from its log of completion
records before it sets the intake-enable bit, because a command discarded by
the reset may already have written or invalidated an extent. Each record
carries the cache address, so the log alone is enough. The procedure is given
in the Miyazaki-MCS interface, section Firmware recovery after ``rst_n``.

Each reset must be held low for at least 4 ``axi_clk`` periods (106.7 ns, 8
``clk`` periods) with both clocks running. For ``rst_n`` the figure is built
up as follows:

1. The ``clk`` domain's flops with an asynchronous reset clear as soon as
   ``rst_n`` falls. The retimed copy asserts on the first ``clk`` edge after
   that, and the synchronously reset registers take it on the second, so the
   macro pins are idle within 2 ``clk`` periods (26.7 ns).
2. The slave learns of ``rst_n`` through the two-stage synchronizer of the
   ``clk`` domain's reset state. Its ready registers fall within 3
   ``axi_clk`` periods, and within 4 (106.7 ns) when the first sample is
   metastable. A transfer taken before then is answered ``SLVERR`` and has
   no effect. The slave raises no new request after 3 ``axi_clk`` periods
   (80 ns).
3. The ``clk`` domain leaves reset 2 ``clk`` edges after ``rst_n`` rises and
   then samples the request level again. It must not see a request that the
   slave raised before it learned of the reset, so ``rst_n`` must be low for
   more than 80 - 26.7 = 53.3 ns, plus a flop's setup time and clock-to-output
   delay.
4. The request that was in flight when ``rst_n`` fell is answered by the
   slave with ``SLVERR`` once it sees the reset state. The ``clk`` side
   ignores the request level until the slave has dropped it, because the
   request synchronizer resets to the requesting state.

With 4 ``axi_clk`` periods the slave's readies are low before ``rst_n``
rises (step 2), and step 3 holds with about 53 ns of margin. ``axi_rst_n``
alone needs only one clean ``axi_clk`` edge, because the slave's acknowledge
synchronizer resets to the busy state and the ``clk`` side drops a request
whose level falls. The same 4-period minimum is stated for both resets.

The testbench applies each reset at exactly this length. Run
``test=core_reset,seed=7`` asserts ``rst_n`` in random traffic and while a
move waits on its band pointer, with a command held on the port and an AXI
access in the first cycle after the reset. Run ``test=axi_reset,seed=8``
asserts ``axi_rst_n`` alone and both resets together in mid-traffic, and
each reset in each cycle of a firmware access.

Scan and clock gating
^^^^^^^^^^^^^^^^^^^^^

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind
``mcs_clock_gate``, with the test enable on ``scan_en``. They gate the
arrival and location writes of each queue entry, the four lanes while no
group is in flight, each configuration register and
each event counter. Full scan replaces all flops except the ten
synchronizer stages, two in each of the two reset synchronizers and the three
crossing synchronizers. Flat synthesis renames a second stage after the
signal that it drives, so the flow finds it by structure, as the flop whose
D input is a first stage. There are eight chains, seven on ``clk`` and one on
``axi_clk``, balanced within each domain and stitched by placement. In run
placed-met the ``clk`` chains hold 1,237 or 1,238 flops each and the
``axi_clk`` chain holds the 94 flops of the AXI4-Lite slave.

Modes
^^^^^

========= ============================================== ===============================
Mode      Clocks                                         Held by case analysis
========= ============================================== ===============================
``func``  ``clk`` 13.333 ns, ``axi_clk`` 26.667 ns,      ``test_mode`` = 0,
          asynchronous                                   ``scan_en`` = 0
``shift`` ``clk`` and ``axi_clk`` at 40 ns, asynchronous ``test_mode`` = 1
========= ============================================== ===============================

In ``shift`` mode ``scan_en`` is left free, so the capture paths are timed at
the test clock as well.

Sizes and margins
-----------------

Field widths
^^^^^^^^^^^^

===================== ====== =================================================
Field                 Bits   Reason
===================== ====== =================================================
LBA                   32     Command format
Length                12     1 to 4,095 blocks within one region
End offset            13     ``lba[11:0]`` + length reaches 4,096
Set index             9      512 sets, ``lba[20:12]``
Stored LBA            23     ``lba[31:21]`` and ``lba[11:0]``
Cache address         26     What is left of the 64-bit way after valid, the
                             stored LBA, the length and two reserved bits
Band                  10     1,024 bands, ``band[9]`` selects the macro
Location              34     Angle 10 (1,024 units a revolution), head 4,
                             cylinder 20
Distance class        7      The largest class is 64 + 4 x (19 - 6) + 3 = 119
                             for a 20-bit distance
Seek address          8      Head-switch bit and distance class, 256 words
Seek time             16     Half of the 32-bit seek word
Price                 17     Seek up to 65,535 plus wait up to 1,023
Entry index           5      24 entries
Pass sequence number  2      At most three restarts can occur while a group
                             is between L1 and L4
Allocation count      2      Compared between L1 and L4
Credits               5      0 to ``QUEUE_DEPTH`` + 4 = 28
Tag                   6      Command format
===================== ====== =================================================

Queue depth
^^^^^^^^^^^

``QUEUE_DEPTH`` is the sizing parameter, a multiple of 4 from 24 to 48, and
it is set to the depth whose cell count comes nearest the planned 36,000
cells. The flow's synthesis script gave these counts on one snapshot of the
RTL, in which only the constant differed:

=========== ========== ================ ==========
Depth       Cells      Cell area (um2)  Flops
=========== ========== ================ ==========
32          61,813     479,374          10,950
28          54,712     428,582          9,830
24          49,049     382,954          8,743
=========== ========== ================ ==========

Each entry costs about 1,600 cells, far more than the planned 600, because
it holds both locations of a destage move, the age rank and the band-chain
compare, and the completion queue grows with the depth too. No allowed depth
reaches 36,000, so ``QUEUE_DEPTH`` is 24, the smallest allowed. The RTL used
by run placed-met synthesized to 49,677 cells (386,780 um2) at that depth.

Completion queue
^^^^^^^^^^^^^^^^

The credits bound the records that can be waiting, so the queue cannot
overflow while it has one place for each credit. The four places beyond
``QUEUE_DEPTH`` let intake run on a full queue while the credits of issued
commands are still on their way back. For a transfer in cycle T, the issued
entry leaves the count of valid entries in T + 1, which ``cmd_ready``
reflects from T + 2. Its record is written in T + 1, reaches the output
register in T + 3 and leaves there with ``cpl_ready`` high, and its credit is
returned in T + 4, which ``cmd_ready`` reflects from T + 6. Each credit
therefore comes back 4 cycles after its entry, and at one issue a cycle there
are at most 4 such credits, so credits never close intake before the entries
run out.

Crossing bound
^^^^^^^^^^^^^^

The data of a crossing is loaded at least one source period before its
qualifier changes, and the shortest source period is 13.333 ns. With both
paths bounded to 10 ns, the data is settled at the destination at least
3.3 ns before the qualifier leaves its source register. The qualifier is used
only after the second synchronizer stage, at least one destination period
(13.333 ns or more) later. The margin against the destination's setup time is
therefore at least 16.7 ns in ``func`` mode, and larger at the 40 ns test
clocks. The same 10 ns bound applies to the reset inputs, which release
through their own synchronizers.

Ready-input budgets
^^^^^^^^^^^^^^^^^^^

The ready inputs of the block's own valid/ready sources act within their
arrival cycle, so their paths get what the period leaves after the external
input delay and the setup uncertainty.

============================== ========= =========== ============ ==========
Inputs                         Period    Input delay Uncertainty  Budget
============================== ========= =========== ============ ==========
``iss_ready`` (south)          13.333 ns 6.7 ns      0.40 ns      6.23 ns
``cpl_ready`` (north)          13.333 ns 5.3 ns      0.40 ns      7.63 ns
``axi_bready``, ``axi_rready`` 26.667 ns 12 ns       0.40 ns      14.27 ns
============================== ========= =========== ============ ==========

The budgets include the input buffer, the logic and the register setup
time. Every other input is registered at the block edge.

Outline and utilization
^^^^^^^^^^^^^^^^^^^^^^^

Utilization is the synthesized cell area plus the macro area over the core
area, counted before scan replacement, taps and buffering.

==================================== ============================================
Item                                 Area
==================================== ============================================
Extent map and band table macros     6 x 683.1 x 416.54 um = 1.707 mm2
Seek table macros                    2 x 479.78 x 397.5 um = 0.381 mm2
Logic, 49,677 cells (run placed-met) 0.387 mm2
Core at 46% utilization              2.475 mm2 / 0.46 = 5.38 mm2
==================================== ============================================

The floorplan script sized the core from the synthesized area at 46% and an
aspect of 3:1 until RTL freeze. The outline was then fixed at a core of
4,021.32 um by 1,340.96 um and a die of 4,048.92 um by 1,373.60 um
(5,561,600 um2), which the setup file now gives as figures, so that no later
netlist (repair or the ECO) can move it. The floorplan check compares the die
with those figures.

The height holds the two macro rows and the three logic bands, 111.8 +
416.5 + 287.3 + 416.5 + 106.1 um = 1,338.2 um. The script shares the 505.1 um
that the macro rows leave in the ratio 110 : 290 : 110 and then puts each
macro top edge 0.8 um above a multiple of 6.9 um, which moves the bands by a
few micrometres.

Both macro rows fit the width with room to spare. The extent map row needs
4 x 683.1 um of macros, two 40 um row-end gaps, two 80 um pair channels and
at least 60 um between the pairs, 3,032.4 um in all. The south row needs
2 x 683.1 + 2 x 479.78 um of macros, the 150 um lane channel, two 40 um
row-end gaps and two channels of at least 60 um, 2,675.8 um in all. The
floorplan script stops when either row does not fit.

Channels
^^^^^^^^

The macros block met1 to met4, so all north-south signals cross a macro
row through a channel, on met2 (0.46 um pitch) and met4 (0.92 um pitch). That
is 3.26 vertical tracks for each micrometre of channel width. About half of
them are left to the met4 straps, pin access and local wiring, so a channel
carries about 1.6 crossing signals for each micrometre.

=============== =============================================== ====== ========== ===================
Row             Signals that cross it                           Count  Width      Width in run
                                                                       needed     placed-met
=============== =============================================== ====== ========== ===================
Extent map row  Command (98), completion (40), register bus     590    370 um     1,045.6 um central
                (90), settings and status (156), port 0 write                     channel
                side of the four macros (188), clocks, resets
                and scan (20)
South row       Lanes 0 and 2 to and from the queue             140    88 um      150.4 um lane
                                                                                  channel
=============== =============================================== ====== ========== ===================

Each 80 um pair channel (128 tracks) serves the 16 met3 pins on the two
short macro faces beside it. The lane channel is wider than its signals need
because the port 1 address pins of both seek copies face into it. The
channels of 730.9 um between each band table macro and its seek copy carry
the band table traffic.

Routing budget
^^^^^^^^^^^^^^

The macros block met1 to met4 over their whole area (the LEF obstructs 97 to
99% of each layer), so east-west signals run in the three logic bands on
met1, met3 and met5, or over the macro rows on met5 alone. The tables below
count the tracks that each band and channel offers after the met1 rails, the
met4 and met5 straps and the global router's layer adjustments, against the
nets that must use them. A band's demand at a cut is every net with a pin in
the band whose span crosses the cut, so it is an upper bound. A row crossing
is given to the channel nearest the net's span. The tables are generated by
``scripts/route_budget.py`` from the global placement of the floorplan with
blocked channels and pin-face strips (trial ta), at the adjustments of run
pad-route (met1 0.15, met2 0.10).

.. table:: Horizontal tracks of the bands against the nets that cross a vertical cut

   ======== ========== ======== ========== =========== ========
   Band     Height um  Tracks   Worst cut  Mean cut    Worst %
   ======== ========== ======== ========== =========== ========
   north         104.5      361        516         220      143
   centre        267.3      924        996         514      108
   south          96.1      332        461         167      139
   ======== ========== ======== ========== =========== ========

.. table:: Vertical tracks of the channels against the nets that cross their macro row

   ========== ========== ========= ======== ====== ========
   Row        Channel    Width um  Tracks   Nets   Use %
   ========== ========== ========= ======== ====== ========
   extent row west end        40.0      119      0        0
   extent row gap 1           80.0      238     41       17
   extent row gap 2         1048.8     3121    143        5
   extent row gap 3           80.0      238     26       11
   extent row east end        40.0      119      0        0
   south row  west end        40.0      119      0        0
   south row  gap 1          732.8     2181     28        1
   south row  gap 2          150.0      446    119       27
   south row  gap 3          732.8     2181     40        2
   south row  east end        40.0      119      0        0
   ========== ========== ========= ======== ====== ========

The channels carry far fewer signals than the first estimate (210 across the
extent map row against 590), and none is above 27% of its tracks. The bands
are the limit: at their worst cuts the north and south bands need 43% and 39%
more tracks than they have, and the centre band 8% more. The worst cuts lie
above EM2 (x = 2,430 um, median net span 757 um) and at the seek copies
(x = 2,150 um). Nets that reach across the whole strip, such as those to both
band table banks at the two row ends and to the four extent map macros, set
these figures. A denser placement shortens them only in part: global
placement at a density of 0.55 with routability-driven mode gave a
half-perimeter wire length of 5.26 m against 6.02 m at 0.35 (trials tb and
ta), which is not enough to close a 43% shortfall.

IR drop
^^^^^^^

The block's share of the static IR drop is 3% of each rail, measured from the
feed points where the SoC's met5 straps continue through the west and east
edges. At the slow corner's 1.60 V that is 48 mV on ``VDD`` and 48 mV on
``VSS``. The drop of the SoC grid up to those feed points is the SoC's own
share.

The macros draw 6 x 6 mW + 2 x 4 mW = 44 mW, which is 27.5 mA at 1.60 V.
The met5 straps are 3.2 um wide at a 55.2 um pitch for each net, so 24
straps of each net span the core height, 76.8 um of metal in all. At
0.0285 ohm per square, their end-to-end resistance over 4,018 um is
0.0285 x 4,018 / 76.8 = 1.49 ohm. Fed at both ends, the worst drop for a
current I drawn at the middle of the strip is I x 1.49 / 4 ohm. The macros
alone give 10 mV that way. The 48 mV budget allows 129 mA, or 206 mW in all,
before the local drop in the met4 straps, vias and rails is counted. The
logic power is to come from the power run on the workload, and the macro
figures are assumptions, so this margin is an estimate.

Floorplan
---------

The core is five bands from north to south. The heights are those of run
placed-met.

1. North band, 111.8 um. Port registers, the AXI4-Lite slave, the crossing
   and the register bank.
2. Extent map row. EM0 and EM1 to the west and EM2 and EM3 to the east of
   the central channel, 80 um apart within each pair.
3. Center band, 287.3 um. Intake back end, queue, dependency matrix, select
   and the completion queue.
4. South row. BT0 at the west end, SP0 and SP1 on either side of the lane
   channel at the middle, BT1 at the east end.
5. South band, 106.1 um. Issue and head registers and the port 0 side of the
   lanes.

A macro has its port 0 data pins along one long face and its port 1 data
pins along the other. The address, clock and select pins of each port are on
met3 on the short faces, port 0 on one end and port 1 on the other. The
positions below are the lower-left corners in die coordinates from run
placed-met. The core starts at (13.8, 16.32) um.

====== ========================================= ================== =========== ==================================================
Macro  Instance                                  Position (um)      Orientation Reason
====== ========================================= ================== =========== ==================================================
EM0    ``u_extent_map.u_way0_low.u_macro``       (53.82, 826.26)    MX          Read face (``dout1``) south toward the intake
                                                                                compare
EM1    ``u_extent_map.u_way0_high.u_macro``      (816.96, 826.26)   MX          As EM0, port 1 end toward the central channel
EM2    ``u_extent_map.u_way1_low.u_macro``       (2,545.64, 826.26) R180        Read face south, port 1 end toward the central
                                                                                channel
EM3    ``u_extent_map.u_way1_high.u_macro``      (3,308.78, 826.26) R180        As EM2
BT0    ``u_band_table.u_bank0.u_macro``          (53.82, 122.46)    R0          Read face north toward intake
BT1    ``u_band_table.u_bank1.u_macro``          (3,308.78, 122.46) MY          Read face north toward intake
SP0    ``u_seek_table.u_copy0.u_macro``          (1,467.86, 141.50) R0          Port 1 end toward the lane channel
SP1    ``u_seek_table.u_copy1.u_macro``          (2,098.06, 141.50) MY          Port 1 end toward the lane channel
====== ========================================= ================== =========== ==================================================

Lanes 1 and 3 read the north faces of the seek copies and lanes 0 and 2 the
south faces. Each lane's L2 register stands right in front of the ``dout``
pins that it reads, within the 27.6 fF that a ``dout`` pin may drive. The
seek copies share their top edge with the band table macros, and the south
band is deep enough for the 40 um ECO strip, the 10 um halo and 20 um to the
core edge below each copy.

The queue registers (``u_queue.*``) are held in one inclusive region over the
width of the two seek copies, from the top of the ECO room to the halo of the
extent map row, (1,467.9, 579.0) to (2,577.8, 816.3) um, 701 registers in
run placed-met. Only registers keep their module's name in the flat netlist,
so they anchor the cluster and the queue logic follows them. Before the
region was added the dependency matrix was placed under EM1, about 0.8 mm
from ``iss_ready`` (run queue-cluster).

Every macro has a 10 um placement halo, also covered by a hard placement
blockage because global placement ignores halos. The mouths of the channels
beside each macro carry soft blockages 20 um deep. Because both short faces
of each macro carry met3 pins, no macro is placed against the core edge, and
the macros at the row ends keep 40 um from it (at least 20 um is required).

Pins are placed by edge, on met2, grouped by interface at twice the room that
their pins need, with 20 um between groups. The north edge holds the
AXI4-Lite (114 pins), clock, reset and test (22), command (98) and completion
(40) groups, from 1,488.7 um to 2,557.0 um, centred on the central channel.
The south edge holds the issue (66) and head (35) groups, from 1,827.0 um to
2,218.7 um, centred on the lane channel. The short edges carry no signals.

The power grid uses met1 rails, met4 straps (1.6 um at a 55.2 um pitch) in
the logic bands and channels, and met5 straps (3.2 um at a 55.2 um pitch)
over the whole strip, including the macros, connected to the macros' met4
supply pins. The supply nets are ``VDD`` and ``VSS``, and power enters from
the west and east edges.

The ECO room is a pair of strips 40 um deep along the north and south faces
of both seek copies, in front of ``dout[31:0]`` where the L2 registers stand.
Global placement holds them to 55% density with partial blockages. The
legalizer treats a partial blockage as a hard one, so those blockages are
made soft before legalization, and the floorplan check measures the density
after placement instead. An ungated ``clk`` leaf and a ``clk`` scan chain are
to run through the room.

=============== ===================== ======
Strip           Density in placed-met Limit
=============== ===================== ======
SP0 north       42.9%                 55%
SP0 south       26.7%                 55%
SP1 north       41.0%                 55%
SP1 south       17.3%                 55%
=============== ===================== ======

The floorplan script finds the macros by instance name and master, checks
that both rows fit, and places macros, halos, blockages, the queue region and
pins from the settings in the flow's setup file. ``scripts/check_floorplan.py``
holds the placed design to these rules in CI. In run placed-met it passed
with all macros at least 40 um from the core edge.

Placed timing
^^^^^^^^^^^^^

Run placed-met, with the queue region and an RTL snapshot that already kept
``iss_ready`` out of the queue, meets the placement stage target of -0.67 ns worst setup slack at ss_100C_1v60 in
``func`` (worst slack -0.192 ns, total -0.385 ns, five endpoints below zero).
The worst endpoints are the offer register (``iss_data``, from
``locate_index``) and BT1's read data into ``u_band_table.read1_q``. These
figures rest on the typical-only SRAM views and ideal clocks, so they are
estimates. The ``shift`` mode, hold at the fast corner and routing were not
checked in that run, and the RTL changes made after that snapshot have no
run record yet.

Ordering models
---------------

The ordering of overlapping commands and the agreement of the extent map
with the home band are a main job of this block, so both are model-checked
in Murphi (``model/``) at the smallest size at which requests collide. You
run them with ``make model``, which compiles each with rumur and gives each a
five-minute limit. It runs outside CI.

============================ =========================================== ============ ========
Model                        Size                                        States       Time
============================ =========================================== ============ ========
Command (``mcs_command.m``)  Two blocks of one set with two ways, one     3,547,366    99 s
                             band, three queue entries, a media cache of
                             three blocks, seven commands with at most
                             four writes, one ``rst_n`` with firmware
                             recovery
Pipeline                     Two blocks of one set with two ways, one     2,899,759    177 s
(``mcs_pipeline.m``)         band, three queue entries priced as one
                             lane group, a media cache of three blocks
                             with the tail at the cache start, four
                             events (commands or one firmware extent
                             write through the intake gap)
============================ =========================================== ============ ========

Both pass on the rules of this plan and the Miyazaki-MCS interface.

Command model
^^^^^^^^^^^^^

The command model takes each intake, issue and record delivery as one atomic
step, and every message that a state does not expect is an error. It checks
these properties:

* No command is issued ahead of an earlier overlapping command.
* Every read returns the data of the last write accepted before it, from the
  cache or from the home band.
* A move copies the data that it resolved at intake, its two beats are
  consecutive, and it is written at its band's pointer.
* No write is given a cache block that the map, the firmware log or a queued
  command still uses, and the completion queue never overflows.
* After recovery, each extent rebuilt from the log still holds its data.
* Each way holds one extent, each entry one command, and every dependency
  points at an older valid entry.
* The home band holds the latest data once the moves complete, and the queue
  drains when the formatter takes every offer.

It leaves out pricing (any eligible entry may be issued), the intake
pipeline, the forwarding and the offer register, which the pipeline model
covers. ``MAP_FULL`` and a recovery with more live extents than ways cannot
occur with two blocks in two ways. Read and rejection records are delivered
as they are written, because the firmware log takes nothing from them.

On its earlier six-command size the model failed, as it should, with each of
these faults put in: no dependency row, a ``CACHE_FULL`` test one block
short, and firmware releasing a moved extent's blocks at its second beat
instead of at its record.

Pipeline model
^^^^^^^^^^^^^^

The pipeline model follows intake and issue cycle by cycle, with the intake
stages, the forwarding, the intake gap, the pointer broadcast, the offer
register, the pass sequence rule and the lone-entry offer. Every intake
decision is compared with reference tables that take each command whole at
acceptance. The lane registers are reduced to how long each entry has been
located and how long since the last transfer or head update, which is exact
for one lane group. It checks these properties:

* No command is issued ahead of an earlier overlapping command, and a move is
  issued only at its band's pointer.
* Every intake status, location, cache address and way equals the
  reference's, and the extent map, the band pointer and the append point
  settle to the reference's values.
* The offer never holds a freed, reallocated or ineligible entry, and an
  accepted command always finds a free entry.
* Every accepted command gets one record, and the queue drains when the
  formatter takes every offer.
* Each way holds one extent, each entry one command, and every dependency
  points at an older valid entry.

It leaves out ``rst_n``, the credits and ``cpl_ready`` (four commands cannot
fill the completion queue), firmware band pointer writes, the seek prices
(any acceptable lane may win at L4), the running minimum across lane groups,
the head-valid bit, ``RANGE`` commands and the data contents. Where the RTL
times a step differently, the model takes these readings:

* An issued entry is freed in its transfer cycle. The RTL frees it a cycle
  later behind a mask, which is the same at the ports.
* A move's pointer update is written and broadcast in the cycle after its
  source beat. The RTL writes it in the cycle after the destination beat.
* A lone eligible entry is offered from the next cycle, and a pass that finds
  no winner leaves the offer as it is.
* ``cmd_ready`` does not count an entry freed in the same cycle.

The model failed, as it should, with each of these seven faults put in:
forwarding from one port 0 write only, no issue clear in the row being
written, no rejection clear in the row being written, no band pointer
forwarding in intake cycle 2, no pass sequence rule, the ``ORDER`` rule
without its overlap clause, and a ``cmd_ready`` that ignores the command in
cycle 1.

Findings and decisions
^^^^^^^^^^^^^^^^^^^^^^

The models found three faults in the specification, and their writer had to
decide one case that it left open. Each is now settled in the Miyazaki-MCS
interface.

=== ================================================ ======================================= ==================================
No. Counterexample or open case                      Decision                                Testbench run
=== ================================================ ======================================= ==================================
1   A second move of the same blocks, sent while     A move that overlaps a queued move of   ``test=model_cases,seed=10``
    the first is queued, is accepted at the          its band, or one ahead of it in         (case 1), ``test=status,seed=3``
    pointer and never becomes eligible once the      intake, is refused with ``ORDER``.
    first moves the pointer (both models).
2   Firmware writes a band pointer while a move of   Firmware writes a band pointer only     ``test=model_cases,seed=10``
    that band is queued or between its beats, and    while no move of that band is           (case 2, the permitted use)
    the move is never eligible or is written off     outstanding.
    the pointer (command model).
3   Firmware loads a valid extent into a set that    Firmware loads valid extents only       ``test=model_cases,seed=10``
    it saw empty while a write takes a way of the    while intake is disabled, and may       (case 3, the permitted use)
    same set just before the gap, and both ways      clear a valid bit at any time.
    then hold the same blocks (pipeline model).
4   ``rst_n`` falls between the two beats of a       The move is discarded without a         Not yet a bench test
    move.                                            record, the formatter drops the source
                                                     beat, and recovery restores the
                                                     move's extent. The command model checks
                                                     that recovery.
=== ================================================ ======================================= ==================================

Taking out any of these mechanisms makes the pipeline model fail, and each
has a directed case in the testbench:

================================================== ==========================================
Mechanism                                          Testbench run
================================================== ==========================================
Forwarding of an extent write to a read 1 to 4     ``test=model_cases,seed=10`` (case 4),
cycles behind it                                   ``test=order,seed=2``
Band pointer forwarding to intake                  ``test=model_cases,seed=10`` (case 5)
Rejection clear in the row being written           ``test=model_cases,seed=10`` (case 6),
                                                   ``test=order,seed=2``
Issue clear in the row being written               ``test=model_cases,seed=10`` (case 7)
Pass sequence rule                                 ``test=model_cases,seed=10`` (case 8),
                                                   ``test=order,seed=2``
``cmd_ready`` counting the command in cycle 1      ``test=model_cases,seed=10`` (case 9)
================================================== ==========================================

At the models' size these were also checked and found sound: the tail rule,
the ``CACHE_FULL`` count with the wrap and the skipped blocks, firmware
recovery after ``rst_n`` at any point, and both clears in the row being
written.

The ECO
-------

After netlist freeze, write candidates are to be priced with the write half
of their seek word when a new enable bit in ``CONTROL`` is set. The change is
a 16-bit 2-to-1 multiplexer in front of each lane's L2 register, steered by
the kind that the lane already carries, and one new flop for the enable bit.
It adds about 80 instances, within the limits of 150 added and 300 moved.

Macros, the clock tree and the existing placement are frozen. The lanes run
on a gated clock, so the new flop joins the ungated ``clk`` leaf and the
``clk`` scan chain in the ECO room instead, and takes a register write even
while the queue is empty. The RTL and testbench changes are patches in
``eco/``, the ECO is a stage of the flow that applies the change to the
routed ``mcs`` database (``make eco-final``), and ``mcs_eco`` has its own
sign-off configuration with the same limits and a frozen table. The base
revision ships without the change, and both revisions are delivered.
