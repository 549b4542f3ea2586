Miyazaki-MCS design review
==========================

The plan was reviewed before design work by reading concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans and the block's own
ordering hazards. Every finding below was shown with a failing case and has
been fixed in the plan. Findings R1 to R13 come from the first reading and
R14 to R19 from a second reading of the ordering and reset rules.

The same reading recomputed the area and band heights against a 3:1 core at
46%, the pin counts on both edges, the signals against the tracks in every
channel, the per-stage timing at the slow corner, the crossing bound, the
static IR drop with the straps fed at the west and east edges, the field
widths, the seek-table addressing and the re-rank cycle count, and found no
fault in them.

Bench runs are named by their plusargs, as the sign-off tool names them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A registered ``iss_ready`` is seen a cycle late, so an offer taken in
       cycle T is still offered in T+1 and is taken twice if ``iss_ready``
       stays high. The same holds for ``cpl_ready``, ``axi_bready`` and
       ``axi_rready``.
     - Serious
     - These ready inputs act in their own cycle on their output register,
       within 6.23 ns (south), 7.63 ns (north) and 14.27 ns (AXI).
       ``iss_ready`` also frees the issued entry and clears its column in
       that cycle.
     - Bench ``test=ready,seed=6`` (ready inputs toggled at random and held high).
       Sign-off timing of the port budgets.
   * - R2
     - A pass started before an issue still sees the issued command at L4
       and offers it again after the transfer. The bypass offer has the same
       fault.
     - Serious
     - Each pass has a sequence number, and the offer is loaded only from a
       pass that started after the last transfer.
     - Bench ``test=order,seed=2`` (a one-cycle ``iss_ready`` at each offset from a
       head update and from an issue). Pipeline model.
   * - R3
     - A write rejected with ``MAP_FULL`` in cycle 2 leaves its column set in
       the row of an overlapping read accepted a cycle later, so the read
       hangs, and a later write that reuses the entry deadlocks with it.
     - Serious
     - A rejection frees the entry and clears its column in the next cycle
       like an issue. The matrix takes both clears in one cycle, including
       the row being written.
     - Bench ``test=order,seed=2`` (rejections followed one and two cycles later by
       overlapping commands). Pipeline model.
   * - R4
     - A write presented on port 0 in its cycle 3 reaches the array in cycle
       4, when a read accepted two cycles later looks up the same set.
       Forwarding from cycle 3 alone lets the read resolve to the old
       location.
     - Serious
     - Forwarding from the writes presented in cycles 3 and 4 (the later one
       wins), and from firmware and band pointer writes in the same way.
     - Bench ``test=order,seed=2`` (write, write, read and replacement at gaps of 0
       to 3 cycles). Pipeline model with the write landing a cycle late.
   * - R5
     - With ``cpl_ready`` low, issues continue and overflow any completion
       queue smaller than the number of outstanding commands, and a free
       slot test misses the commands in intake cycles 0 to 3.
     - Serious
     - A completion credit is taken at acceptance and returned when the
       record leaves. The queue holds ``QUEUE_DEPTH`` + 4 records with two
       write ports, and ``cmd_ready`` counts the commands in intake.
     - Bench ``test=ready,seed=6`` (``cpl_ready`` low for 2,000 cycles with a full
       queue and a stream of ``PARTIAL`` reads).
   * - R6
     - A write at LBA 0x0FF0 for 32 blocks is recorded in set 0, and a later
       read of 0x1000 misses in set 1 and reads stale home-band data. The
       append point can wrap over live cache blocks.
     - Serious
     - ``RANGE`` for ``lba[11:0]`` + length above 4,096, length 0 or the
       reserved opcode. Cache start, end and tail registers, a wrap at the
       end and ``CACHE_FULL`` at the tail.
     - Bench ``test=status,seed=3`` (``RANGE`` at the region edge, ``CACHE_FULL``
       at the wrap and the tail).
   * - R7
     - ``cmd_ready`` rises a cycle after ``rst_n`` releases, and a read looks
       up power-up SRAM contents. A reset in mid-traffic loses a destage move
       whose extent was already invalidated.
     - Serious
     - An intake-enable bit cleared by ``rst_n``, a head-valid bit (oldest
       first until the first head update) and a firmware recovery that
       rebuilds the extent map before intake reopens.
     - Bench ``test=core_reset,seed=7`` (a command held on the port across the
       reset, ``rst_n`` while a move waits on its band pointer). Four-state
       reset check (``make xcheck``).
   * - R8
     - The seek copies' ``dout`` pins lie 145 to 340 um from the lane
       channel, beyond the 27.6 fF that a ``dout`` pin may drive, so the ECO
       multiplexers there would need about 200 instances with buffers.
     - Serious
     - The L2 registers stand in front of the ``dout`` pins, and the ECO room
       is a pair of 40 um strips there, held at 55% density.
     - ``make eco`` on the routed ``mcs`` database, reporting added and
       moved instances and the ``dout`` load, then ``signoff run
       signoff/mcs_eco.toml``.
   * - R9
     - Firmware sets the ECO enable bit at start-up with an empty queue, and
       a flop on the lanes' gated clock leaf misses the write.
     - Moderate
     - An ungated ``clk`` leaf and a ``clk`` scan chain run through the ECO
       room.
     - ECO testbench run ``test=eco,seed=10``, which writes the bit with an
       empty queue, reads it back and checks that writes are priced with the
       write half.
   * - R10
     - Both short faces of each macro carry met3 pins (clock, select and
       address), so a macro placed against the core edge loses a port.
     - Moderate
     - No macro touches the core edge, and the macros at the row ends keep
       at least 20 um from it.
     - CI floorplan check (``scripts/check_floorplan.py``). Global routing
       with no pin-access failure on EM0, EM3, BT0 and BT1.
   * - R11
     - A firmware band table access collides with an issue's pointer write,
       and holding intake off in cycle T does not clear extent map port 0 of
       the write from the command three cycles ahead.
     - Moderate
     - Intake leaves a one-cycle gap that reaches port 0 in cycle 3, the
       pointer update wins on the band table, and firmware writes are
       forwarded.
     - Bench ``test=tables,seed=9`` (band polls and firmware extent map writes
       during destage-heavy traffic).
   * - R12
     - Head updates every 10 cycles at depth 32 let no pass complete, and an
       issue 6 cycles after a head update pushes the re-rank to 19 cycles
       against 13.
     - Moderate
     - A head update withdraws the offer, so no issue falls inside a re-rank.
       A transfer restarts the pass only when the pass under way started
       before the transfer's cycle. Head updates must be at least
       ``QUEUE_DEPTH``/4 + 5 cycles apart, checked by a bench assertion.
     - Bench ``test=workload,seed=1`` measures ``rerank_cycles``. Bench
       ``test=pricing,seed=5`` (head updates closer than the re-rank time, re-rank
       with a full queue).
   * - R13
     - An entry allocated in cycle 1 whose group enters L1 in cycle 2 is
       priced from the previous occupant's location and counts as eligible
       at L4.
     - Moderate
     - The lane carries the located bit and the entry's allocation count from
       L1, and L4 drops a result whose entry changed.
     - Bench ``test=order,seed=2`` (arrivals into freed entries at each offset from
       a head update). Pipeline model.
   * - R14
     - ``rst_n`` discards queued writes that have already recorded extents,
       so the map points at cache blocks that were never written.
     - Serious
     - The completion record carries the cache address, and firmware
       rebuilds the map from completed writes and moves before it reopens
       intake.
     - Bench ``test=core_reset,seed=7`` (``rst_n`` in random traffic, then
       recovery). Command model.
   * - R15
     - A destage move names only its home location, so the formatter reads
       whatever the cache holds at issue time, and a newer host write to the
       same blocks can be lost.
     - Serious
     - The entry keeps the source from the intake lookup, and the move is
       issued in two beats that cannot be separated or withdrawn.
     - Bench ``test=destage,seed=4`` (beats kept together across head updates and
       ``iss_ready`` low). Command model.
   * - R16
     - An append point equal to the tail means both a full and an empty
       cache.
     - Serious
     - Equality means empty. A write that would make the append point reach
       or pass the tail, counting the blocks skipped at a wrap, is rejected
       with ``CACHE_FULL``.
     - Bench ``test=status,seed=3`` (``CACHE_FULL``, wrap and tail arithmetic).
       Command model.
   * - R17
     - Firmware moves the tail past an extent that a queued read still
       needs, and a new write overwrites its blocks before the read is
       issued.
     - Serious
     - Firmware moves the tail past a replaced or moved extent only after the
       completion record of the command that replaced or moved it.
     - Bench ``test=destage,seed=4`` (the tail rule keeps a queued read's data).
       Command model.
   * - R18
     - Destage moves that wait for their band pointer fill the queue, and
       the move that would release them can no longer be accepted, so the
       block hangs.
     - Serious
     - A move is accepted only at its band's pointer or at the end of a
       queued move to that band, else it is rejected with ``ORDER``.
     - Bench ``test=status,seed=3`` (``ORDER``), ``test=destage,seed=4`` (chained moves
       wait on their band pointer). Command model.
   * - R19
     - An asynchronous reset assertion during a macro write moves a chip
       select, write enable or address inside the setup window and corrupts
       an extent map word.
     - Serious
     - Registers that reach macro pins reset synchronously from a
       synchronously asserting copy of ``rst_n``, and the minimum reset
       length counts those cycles.
     - Bench ``test=tables,seed=9`` (``rst_n`` during intake and firmware table
       writes, whole extent map read back). Four-state reset check.
