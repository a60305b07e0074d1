Design review
=============

The plan was reviewed before design work began, against the requirements only,
by reviewers with no part in it. Each finding below holds a failing case that
was worked through the plan. The fix is part of the specification, and the
last column names the testbench run and case, or the run record, that covers
it. Bench runs are named by their plusargs (``test=ring``) and cases by their
folder under ``tests/cases``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 4,096-element ``int8`` sum registered its partial at edge 9 and wrote
       at edge 14, taking 528 cycles against 526, and its late write met the
       next instruction's third group in the same bank.
     - serious
     - Reductions take the pre-processed operands: slice partial at edge 7,
       tree at 8, accumulator at 9, write at 12.
     - ``test=figures`` (``fig_sum``, ``fig_max``); ``test=programs``
       (``prog_sum_then_mul``)
   * - R2
     - An 8-element product writing set B followed at once by a rotation let
       the drain read B before it was written. A read two instructions after
       a long write checked only the nearer instruction.
     - serious
     - A count of outstanding writes per physical set, reloaded with 12 at
       each writing group issue; reads and rotations wait for zero.
     - ``test=programs`` (``prog_rot_after_short``,
       ``prog_read_after_long``)
   * - R3
     - Ring frames were lost or overwrote a pending command: back-to-back
       frames, frames during a core reset, a table write during a lookup, a
       frame in the first cycle after ring reset.
     - serious
     - Valid and ready on each hop, a two-beat buffer, ready low in reset and
       while a command is pending, status 1 for a core in reset.
     - ``test=ring``; ``test=resets``
   * - R4
     - The stream set was drained and only then refilled, so both ports were
       never busy, and a five-cycle read path overran a two-entry output
       buffer.
     - moderate
     - The fill follows the drain on opposite slice pairs; an eight-beat
       output FIFO with reads issued against free space.
     - ``test=workload``; ``test=streams``
   * - R5
     - A looped program named the stream set on its second pass and stopped
       with an error.
     - moderate
     - Logical sets through a map that rotations permute; checks after
       mapping.
     - ``test=workload``; ``test=programs`` (``prog_loop``)
   * - R6
     - BIST started by a ring command in mid-program gave a false fail, lost
       beats and left test patterns in the program memory.
     - moderate
     - BIST starts only while halted with both stream ports idle; ready and
       valid low during BIST; halted afterwards. The start is decided with
       the stream input closed, on the state of that edge, and an issued
       start command counts as running.
     - ``test=bist``; ``test=ring`` (BIST start races)
   * - R7
     - A register behind a clock gate whose enable was low during reset kept
       its power-up value.
     - moderate
     - Every clock gate's enable includes its domain's reset.
     - four-state reset simulation; gate-level runs from random starts
   * - R8
     - The absolute value or negation of -32,768 wrapped, and ``ad + bc``
       reached 2^31 with all parts at -32,768.
     - moderate
     - 17-bit pre-processed parts and 34-bit results.
     - ``test=ops`` (``pre_post``, ``op_mul``)
   * - R9
     - A maximum over five ``int16`` elements of -3 returned 0 from the zero
       padding.
     - moderate
     - Lanes past the end are invalid, add zero and are never selected.
     - ``test=programs`` (``prog_reduce_partial``)
   * - R10
     - Adding 2.5 mW to each bank counted its power twice, since the kit's
       Liberty already gives 2.96 mW of clock energy.
     - moderate
     - Only the program memory and the table get their estimates added.
     - the power check's macro figures in the IR run record
   * - R11
     - One 32-bit ring write to a 128-bit program row rewrote the other three
       instructions.
     - minor
     - Rows are assembled in a staging register and written whole.
     - ``test=ring`` (program load and read-back)
   * - R12
     - A 300-beat block, a 600-beat block and a core reset in mid-packet had
       no defined fill.
     - minor
     - Fill to ``s_axis_tlast`` or 512 beats, the rest dropped with a sticky
       overflow, and the interrupted block discarded after a reset.
     - ``test=streams`` (``strm_short300``, ``strm_long600``, interrupted
       block)
   * - R13
     - A 4,096-element ``cint8`` X with a ``cint16`` Z wrapped over its own
       results, and a length of zero had no defined result.
     - minor
     - The sequencer rejects a length of zero and any vector that does not
       fit a bank set.
     - ``test=errors`` (``err_length_zero``, ``err_length_fit``)
   * - R14
     - A 48 um strip had 1,056 tracks, and the crossbars and stream buses took
       1,024 of them.
     - minor
     - The strip is planned at 56 um and set by the trial global route.
     - the top's global-route congestion map
   * - R15
     - The slice's share of the drop was larger than it needs, leaving the
       top little margin.
     - minor
     - The slice gets 0.4% and the top 2.0% at peak power.
     - the ir check at both levels
   * - R16
     - Booth selection and six counter levels in one stage took about
       1,030 ps against 909.
     - minor
     - The compression tree is split across edges 7 and 8.
     - placed slack of the slice at SS
   * - R17
     - Four lanes would take half an ``int8`` word per cycle, which cannot
       be written alone.
     - minor
     - With one lane per slice a group keeps its size and takes two cycles.
     - the trial synthesis decision; no test while two lanes are built
   * - R18
     - The ``ring_clk`` chain's scan ports were listed on ``clk``.
     - minor
     - Those two bits are on ``ring_clk``.
     - the shift-mode constraints and the scan shift simulation

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The last block of a burst could not leave, because its rotation waited
       for a fill that never came. Treating an idle input as a finished fill
       would instead let a rotation take stale data.
     - serious
     - A flush form of the rotation that does not wait when no beat of the
       next block has been accepted, and records a fill length of zero.
     - ``test=programs`` (``prog_flush``)
   * - S2
     - With rotation defined by fixed X and Z roles, a division loop sent the
       reciprocals instead of the quotients, or put the new samples in the
       wrong set.
     - serious
     - The rotation names the result set R; logical 0 takes the filled set
       and logical R the old logical 0.
     - ``test=programs`` (``prog_division``)
   * - S3
     - A core reset shorter than a ring clock period went unseen by the ring
       side, so a start command ran twice; a ring reset alone could invent a
       command with cleared fields.
     - serious
     - Each domain holds its reset until the other has seen it; a pending
       command is answered with status 1, and the four-phase handshake
       returns to idle on both sides.
     - ``test=resets`` (short core reset during a pending command; each reset
       alone)
   * - S4
     - A ring load of a table row during a running lookup met the lookup's
       read in the single-port table, with no stall and no error.
     - serious
     - Program and table loads and reads are refused with status 2 and error
       code 6 unless the sequencer is halted with no writes outstanding and
       BIST is idle.
     - ``test=ring`` (table load during a lookup, program load while
       running)
   * - S5
     - The first complete block after power-up was discarded, because the
       input discarded up to the next ``s_axis_tlast`` after every core
       reset.
     - moderate
     - A block-open flag, kept through a core reset alone and cleared by a
       reset of both domains; beats are discarded only if it was set.
     - ``test=streams`` (block after power-up and after a reset between
       blocks; interrupted block)

Reset cases
-----------

The specification states what a reset of either domain alone and of both
together does, and that no port accepts a transfer while the logic behind it
is in reset. The interface specification, section Reset and port timing,
closes the ports from the fourth edge at which a reset is sampled low and
keeps them closed for two edges after it rises. The testbench applies each
reset while idle, in traffic on both streams and on the ring, and with an
access on every port in the first cycle after the reset ends. In the runs
``test=resets``, ``test=ring``, ``test=streams`` and ``test=bist`` it also
holds ``s_axis_tready``, ``m_axis_tvalid``, ``ring_in_ready`` and
``ring_out_valid`` low over that window. Cases are named as the testbench
prints them.

.. list-table::
   :header-rows: 1
   :widths: 12 25 38 25

   * - Reset
     - Case
     - Outcome checked
     - Covered by
   * - ``rst_n``
     - alone, idle
     - ``STATUS`` reads halted, and ``SCRATCH``, ``START_PC``, ``PROG_ADDR``
       and ``TABLE_ADDR`` keep their values
     - ``test=resets`` (each reset alone while idle)
   * - ``rst_n``
     - echo program running, an input block open, the output draining, a
       start command pending, frames for this and other nodes during the
       reset
     - the command is answered with status 1 (in this case before the core
       takes it; one that the core executed just before the reset is also
       answered with status 1, see Interface, section Shared resources), the node
       serves and forwards during the reset, the sequencer stays halted until
       started, the rest of the block is dropped and no beat leaves after the
       reset
     - ``test=resets`` (core reset alone in program and stream traffic)
   * - ``rst_n``
     - first cycle after the reset: a block on ``s_axis``, a ``STATUS`` read
       on ``ring_in``, ``m_axis_tready`` and ``ring_out_ready`` high
     - the block is taken once the ports open and filled whole, the read is
       answered with status 1 and zero data or with status 0 and the halted
       state, and no beat leaves
     - ``test=resets`` (accesses in the first cycle after a core reset);
       ``test=resets`` and ``test=streams`` (smoke offered right after a core
       reset)
   * - ``ring_rst_n``
     - alone, idle
     - the ring-domain registers read zero, ``ID`` its value, and the core
       stays halted
     - ``test=resets`` (each reset alone while idle)
   * - ``ring_rst_n``
     - echo program running with both streams busy, seven frames in flight,
       a core read pending, answers held at ``ring_out``
     - the program runs on without error and every block comes back whole
     - ``test=resets`` (ring reset alone in ring and stream traffic; ring
       reset alone in a running program)
   * - ``ring_rst_n``
     - first cycle after the reset: reads of ``SCRATCH``, ``START_PC`` and
       ``ID`` on ``ring_in``, beats on ``s_axis``, ``m_axis_tready`` and
       ``ring_out_ready`` high
     - the reads wait for ``ring_in_ready`` and return zero and the
       identifier, and the streams go on without loss
     - ``test=resets`` (ring reset alone in ring and stream traffic)
   * - both
     - alone, idle
     - ``CYCLES``, the accumulators, ``ACC_INDEX``, ``FILL_LEN``,
       ``BIST_FAIL`` and the ring-domain registers read zero
     - ``test=resets`` (each reset alone while idle); ``test=ring`` (ring
       registers, after power-up)
   * - both
     - echo program running, an input block half taken, the output draining,
       frames in flight
     - the block-open flag is cleared, the core and ring-domain registers
       read zero, and no beat leaves after the resets
     - ``test=resets`` (both resets in program, stream and ring traffic; both
       resets with an input block open)
   * - both
     - first cycle after both resets: the rest of the block on ``s_axis``, a
       ``STATUS`` read on ``ring_in``, ``m_axis_tready`` and
       ``ring_out_ready`` high
     - the rest is taken as a block of its own and filled whole, and the read
       is answered as after a core reset
     - ``test=resets`` (both resets in program, stream and ring traffic)
   * - ``rst_n`` inside ``ring_rst_n``
     - core reset while the ring domain is in reset
     - the core stays in reset until the ring reset ends
     - ``test=resets`` (core reset while the ring domain is in reset)
   * - ``rst_n``, five cycles
     - start command pending
     - the reset is stretched, and the command is answered with status 1 and
       neither run nor repeated
     - ``test=resets`` (core reset of five cycles with a command pending)

Two of these cases first failed on the RTL. With beats waiting at
``m_axis``, ``m_axis_tvalid`` was still high at the fourth edge at which
``rst_n`` is sampled low (both resets in program, stream and ring traffic),
and with answers held at ``ring_out``, ``ring_out_valid`` was still high at
the fourth edge at which ``ring_rst_n`` is sampled low (ring reset alone in
ring and stream traffic). Both outputs came from registers that the reset
clears at that edge, whereas ``s_axis_tready`` and ``ring_in_ready`` were
gated with the reset and already low, so a beat or a frame could still leave
at the fourth edge. Each valid output is now its register gated with the
domain's reset, and both cases pass. The testbench reports that edge as edge
5, because Verilator applies its reset assignment before the port check at
the edge that drives it, so that edge counts as the first.

The testbench does not judge the following. Frames that are in the ring node,
or held at ``ring_out``, when a ring reset begins are forgotten by the
testbench, which judges only frames sent after the reset. The only core
command that it sends around a ring reset is a read, so whether a pending
command is executed does not show. The number of cycles for which the core
stays in reset after ``rst_n`` rises is bounded only from below, so a core
command sent in the first cycle may be answered with status 1 or 0. An
``mbist_start`` rise during a reset or in the first cycle after one is not
tested. That a core reset alone clears ``CYCLES``, the accumulators and
``FILL_LEN`` is not checked.
