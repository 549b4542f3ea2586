Miyazaki-MCS design review
==========================

The plan was reviewed before design work by reading concrete cases through
it: area and pin counts against the floorplan, timing budgets across the
boundaries and corners, the clock and power plans and the block's own
ordering hazards. Every finding below was shown with a failing case and has
been fixed in the plan or the interface. Findings R1 to R13 come from that
reading, and R14 to R19 are later findings in the ordering and reset rules.
R20 to R25 were found after the RTL was written, by the ordering models, the
testbench and the placed runs, and changed the design in the same way.

The same reading recomputed the area and band heights against a 3:1 core at
46%, the pin counts on both edges, the signals against the tracks in every
channel, the per-stage timing at the slow corner, the crossing bound, the
static IR drop with the straps fed at the west and east edges, the field
widths, the seek-table addressing and the re-rank cycle count, and found no
fault in them.

Testbench runs are named by their plusargs, as the sign-off tool names them.
``make model`` runs both ordering models and ``make xcheck`` the four-state
reset check. Items marked pending are not built yet and stand in
``signoff/pending`` under the key given.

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
       ``iss_ready`` also acts on the pass restart. The queue sees the
       transfer a cycle later (R25).
     - ``test=ready,seed=6`` (ready inputs toggled at random and held
       high). Sign-off checks ``sdc`` and ``slack``.
   * - R2
     - A pass started before an issue still sees the issued command at L4
       and offers it again after the transfer. The bypass offer has the same
       fault.
     - Serious
     - Each pass has a sequence number, and the offer is loaded only from a
       pass that started in or after the cycle of the last transfer.
     - ``test=order,seed=2`` (a one-cycle ``iss_ready`` at each offset from
       a head update and from an issue), ``test=model_cases,seed=10``
       (case 8). ``make model``.
   * - R3
     - A write rejected with ``MAP_FULL`` in cycle 2 leaves its column set in
       the row of an overlapping read accepted a cycle later, so the read
       hangs, and a later write that reuses the entry deadlocks with it.
     - Serious
     - A rejection frees the entry and clears its column like an issue. The
       matrix takes both clears in one cycle, including the row being
       written.
     - ``test=order,seed=2`` (rejections followed one and two cycles later
       by overlapping commands), ``test=model_cases,seed=10`` (case 6).
       ``make model``.
   * - R4
     - A write presented on port 0 reaches the array at the end of that
       cycle, after a read accepted a few cycles later has taken its address.
       Without forwarding from every write in that window, the read resolves
       to the old location.
     - Serious
     - The way compare forwards every port 0 write on the pins in the
       lookup's cycles 1 to 4, newest first, firmware writes included. The
       band check forwards pointer writes the same way.
     - ``test=order,seed=2`` (write, write, read and replacement at gaps of
       0 to 3 cycles), ``test=model_cases,seed=10`` (case 4). ``make
       model``.
   * - R5
     - With ``cpl_ready`` low, issues continue and overflow any completion
       queue smaller than the number of outstanding commands, and a free
       slot test misses the commands in intake.
     - Serious
     - A completion credit is taken at acceptance and returned when the
       record leaves. The queue holds ``QUEUE_DEPTH`` + 4 records with two
       write ports, and ``cmd_ready`` counts the commands in intake.
     - ``test=ready,seed=6`` (``cpl_ready`` low for 2,000 cycles with a full
       queue and a stream of ``PARTIAL`` reads).
   * - R6
     - A write at LBA 0x0FF0 for 32 blocks is recorded in set 0, and a later
       read of 0x1000 misses in set 1 and reads stale home-band data. The
       append point can wrap over live cache blocks.
     - Serious
     - ``RANGE`` for ``lba[11:0]`` + length above 4,096, length 0 or the
       reserved opcode. Cache start, end and tail registers, a wrap at the
       end and ``CACHE_FULL`` at the tail.
     - ``test=status,seed=3`` (``RANGE`` at the region edge, ``CACHE_FULL``
       at the wrap and the tail).
   * - R7
     - ``cmd_ready`` rises a cycle after ``rst_n`` releases, and a read looks
       up power-up SRAM contents. A reset in mid-traffic loses a destage move
       whose extent was already invalidated.
     - Serious
     - An intake-enable bit cleared by ``rst_n``, a head-valid bit (oldest
       first until the first head update) and a firmware recovery that
       rebuilds the extent map before intake reopens.
     - ``test=core_reset,seed=7`` (a command held on the port across the
       reset, ``rst_n`` while a move waits on its band pointer). ``make
       xcheck``.
   * - R8
     - The seek copies' ``dout`` pins lie 145 to 340 um from the lane
       channel, beyond the 27.6 fF that a ``dout`` pin may drive, so the ECO
       multiplexers there would need about 200 instances with buffers.
     - Serious
     - The L2 registers stand in front of the ``dout`` pins, and the ECO room
       is a pair of 40 um strips there, held at 55% density.
     - ``scripts/check_floorplan.py`` (strip density). Pending
       ``eco_dry_run``: the ECO script on the routed database, reporting
       added and moved instances and the ``dout`` load, then the ``mcs_eco``
       sign-off.
   * - R9
     - Firmware sets the ECO enable bit at start-up with an empty queue, and
       a flop on the lanes' gated clock leaf misses the write.
     - Moderate
     - An ungated ``clk`` leaf and a ``clk`` scan chain run through the ECO
       room.
     - Pending ``eco_bench``: an ECO testbench run that writes the bit with
       an empty queue, reads it back and checks that writes are priced with
       the write half.
   * - R10
     - Both short faces of each macro carry met3 pins (clock, select and
       address), so a macro placed against the core edge loses a port.
     - Moderate
     - No macro touches the core edge, and the macros at the row ends keep
       at least 20 um from it.
     - ``scripts/check_floorplan.py`` (edge distance, 40 um in run
       placed-met). Pending ``pin_access``: global routing with no
       pin-access failure on EM0, EM3, BT0 and BT1.
   * - R11
     - A firmware band table access collides with an issue's pointer write,
       and holding intake off for one cycle does not clear extent map port 0
       of the writes of the commands already in intake.
     - Moderate
     - Intake leaves a one-cycle gap that reaches port 0 five cycles later,
       the pointer update wins on the band table, and firmware writes are
       forwarded.
     - ``test=tables,seed=9`` (band polls and firmware extent map writes
       during destage-heavy traffic).
   * - R12
     - Head updates every 10 cycles at the planned depth of 32 let no pass
       complete, and an issue 6 cycles after a head update pushes the
       re-rank to 19 cycles against 13.
     - Moderate
     - A head update withdraws the offer, so no issue falls inside a
       re-rank. Head updates must be at least ``QUEUE_DEPTH``/4 + 5 cycles
       apart, checked by a testbench assertion.
     - ``test=workload,seed=1`` (measures ``rerank_cycles``),
       ``test=pricing,seed=5`` (head updates closer than the re-rank time,
       re-rank with a full queue).
   * - R13
     - An entry allocated just before its group enters L1 is priced from the
       previous occupant's location and counts as eligible at L4.
     - Moderate
     - The lane carries the entry's allocation count from L1, and L4 drops a
       result whose entry changed or is no longer eligible.
     - ``test=order,seed=2`` (arrivals into freed entries at each offset
       from a head update). ``make model``.
   * - R14
     - ``rst_n`` discards queued writes that have already recorded extents,
       so the map points at cache blocks that were never written.
     - Serious
     - The completion record carries the cache address, and firmware
       rebuilds the map from completed writes and moves before it reopens
       intake.
     - ``test=core_reset,seed=7`` (``rst_n`` in random traffic, then
       recovery). ``make model``.
   * - R15
     - A destage move names only its home location, so the formatter reads
       whatever the cache holds at issue time, and a newer host write to the
       same blocks can be lost.
     - Serious
     - The entry keeps the source from the intake lookup, and the move is
       issued in two beats that cannot be separated or withdrawn.
     - ``test=destage,seed=4`` (beats kept together across head updates and
       ``iss_ready`` low). ``make model``.
   * - R16
     - An append point equal to the tail means both a full and an empty
       cache.
     - Serious
     - Equality means empty. A write that would make the append point reach
       or pass the tail, counting the blocks skipped at a wrap, is rejected
       with ``CACHE_FULL``.
     - ``test=status,seed=3`` (``CACHE_FULL``, wrap and tail arithmetic).
       ``make model``.
   * - R17
     - Firmware moves the tail past an extent that a queued read still
       needs, and a new write overwrites its blocks before the read is
       issued.
     - Serious
     - Firmware moves the tail past a replaced or moved extent only after the
       completion record of the command that replaced or moved it.
     - ``test=destage,seed=4`` (the tail rule keeps a queued read's data).
       ``make model``.
   * - R18
     - Destage moves that wait for their band pointer fill the queue, and
       the move that would release them can no longer be accepted, so the
       block hangs.
     - Serious
     - A move is accepted only at its band's pointer or at the end of a
       queued move of that band, else it is rejected with ``ORDER``.
     - ``test=status,seed=3`` (``ORDER``), ``test=destage,seed=4`` (chained
       moves wait on their band pointer). ``make model``.
   * - R19
     - An asynchronous reset assertion during a macro write moves a chip
       select, write enable or address inside the setup window and corrupts
       an extent map word.
     - Serious
     - Registers that reach macro pins reset synchronously from a
       synchronously asserting copy of ``rst_n``, and the minimum reset
       length counts those cycles.
     - ``make check-macro-resets`` (no asynchronously reset flop reaches a
       macro input in the synthesized netlist), ``test=tables,seed=9``
       (``rst_n`` during intake and firmware table writes, whole extent map
       read back). ``make xcheck``.
   * - R20
     - A second move of the same blocks, sent while the first is queued, is
       accepted at the band pointer. The first move then advances the pointer
       past it, and the second is never eligible.
     - Serious
     - A move that overlaps a queued move of its band, or one ahead of it in
       intake, is rejected with ``ORDER``.
     - ``test=model_cases,seed=10`` (case 1), ``test=status,seed=3``.
       ``make model``.
   * - R21
     - Firmware writes a band pointer while a move of that band is queued or
       between its beats, so the move is never eligible or is written off
       the pointer.
     - Serious
     - Firmware writes a band pointer only while no move of that band is
       outstanding.
     - ``test=model_cases,seed=10`` (case 2, the permitted use). ``make
       model``.
   * - R22
     - Firmware loads a valid extent into a set that it saw empty, while a
       write accepted just before the intake gap takes a way of the same
       set. Both ways then hold the same blocks.
     - Serious
     - Firmware loads valid extents only while intake is disabled, and may
       clear a valid bit at any time.
     - ``test=model_cases,seed=10`` (case 3, the permitted use). ``make
       model``.
   * - R23
     - The old offer is taken in the cycle after ``head_valid``, and that
       transfer restarts the re-rank pass a second time. The winner comes 14
       cycles after the head update at depth 32 against 13, and 15 when the
       old offer is a move.
     - Moderate
     - A transfer restarts the pass only when no pass starts in its own
       cycle, and a move counts once, at its source beat.
     - ``test=workload,seed=1`` (measures ``rerank_cycles``),
       ``test=order,seed=2`` (a one-cycle ``iss_ready`` at each offset from
       a head update).
   * - R24
     - A pass started by an arrival into an idle queue runs before the
       arrival is located, so the arrival is first priced a whole pass later.
       At depth 48 a read and a write of equal price stay offered as the
       write.
     - Moderate
     - Passes run only while a valid entry is located.
     - ``test=pricing,seed=5`` (equal prices go to reads, then to the
       oldest). The fault showed only at depth 48, in a copy of the RTL with
       that depth. At 24 the run's settle window hides it.
   * - R25
     - With ``iss_ready`` freeing the issued entry, clearing its column and
       renumbering the ranks in its own cycle, the placed design misses setup
       by 1.93 ns (run queue-cluster).
     - Serious
     - ``iss_ready`` acts only on the offer register and the pass restart.
       The queue frees the entry at the next edge from the registered
       transfer and masks it and its column in between.
     - Run placed-met (placement target met). ``test=model_cases,seed=10``
       (case 7). Sign-off check ``slack``.
