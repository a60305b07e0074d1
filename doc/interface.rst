shimoni-vpu interface
=====================

This document gives every port and register of ``vpu`` as seen from outside,
and the ports of the hardened slice ``vpu_slice``. The behaviour behind them
is in the specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Edge
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low, synchronous
   * - ``s_axis_tdata``
     - in
     - 128
     - ``clk``
     - west
     - input beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     -
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - last beat of a block
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     -
   * - ``m_axis_tdata``
     - out
     - 128
     - ``clk``
     - east
     - output beat
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     -
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - last beat of a drained block
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     -
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ``ring_clk``
     - south
     - ring reset, active low, synchronous
   * - ``ring_in_valid``, ``ring_in_sof``, ``ring_in_data[31:0]``
     - in
     - 34
     - ``ring_clk``
     - south
     - frame beats from the previous node
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - south
     -
   * - ``ring_out_valid``, ``ring_out_sof``, ``ring_out_data[31:0]``
     - out
     - 34
     - ``ring_clk``
     - south
     - frame beats to the next node
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - south
     -
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - south
     - shift enable, also the clock gates' test enable
   * - ``scan_in[13:0]``
     - in
     - 14
     - ``clk``, bit 13 ``ring_clk``
     - south
     - chain inputs
   * - ``scan_out[13:0]``
     - out
     - 14
     - ``clk``, bit 13 ``ring_clk``
     - south
     - chain outputs, low until scan insertion
   * - ``mbist_start``
     - in
     - 1
     - ``clk``
     - south
     - starts BIST on its rising edge
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - south
     - all five engines finished
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - south
     - some macro failed

Reset and port timing
---------------------

A reset input reaches the logic through a two-flop synchronizer and the hold
register of the reset control, so the logic is in reset from the third edge of
its clock at which the reset input is sampled low, and its ports are closed
from the fourth such edge. After the reset input rises, the ports stay closed
for at least two more edges. A bench must therefore hold a reset low for at
least four edges, and judge a port's quiet state from the fourth edge on.

Stream input
------------

A transfer takes place on a rising edge of ``clk`` with ``s_axis_tvalid`` and
``s_axis_tready`` both high. ``s_axis_tready`` is low from the first edge at
which the core logic is in reset until the synchronizer cycles after the reset
are over, from the second edge at which ``mbist_start`` is sampled high (or
the edge after the one at which the core takes a BIST command) until the
start is refused or BIST ends, and while the fill has to wait: for the drain
to read a beat, or for a rotation after a complete fill. The BIST start is
decided with the port closed, so it counts every beat already taken. The
port's skid buffer holds up to two beats beyond those written, so after a
complete fill at most two beats of the next block are taken before
``s_axis_tready`` falls.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - block of n <= 512 beats ending with ``s_axis_tlast``
     - all beats written, fill length n
   * - block longer than 512 beats
     - beats 1 to 512 written, the fill is complete at beat 512, the rest
       accepted and dropped up to ``s_axis_tlast``, sticky overflow set
   * - core reset with an input block open
     - beats after the reset are dropped up to and including the next
       ``s_axis_tlast``; the interrupted fill restarts at word 0
   * - core reset between blocks
     - the next block is processed
   * - a beat in the first cycle after the core reset ends
     - ``s_axis_tready`` is still low; the first transfer can occur once the
       synchronizer cycles are over

Stream output
-------------

A drain of D beats gives D transfers, the last with ``m_axis_tlast``. Beats
wait in the eight-beat FIFO while ``m_axis_tready`` is low, and the drain
stops reading while the FIFO has no free place. ``m_axis_tvalid`` is low
during a core reset and during BIST. A core reset empties the FIFO and ends
the drain.

Register ring
-------------

Frames
~~~~~~

A frame is two beats, a header with ``sof`` high and a data beat with ``sof``
low. Each hop is valid and ready: a beat moves on a rising edge of
``ring_clk`` with valid and ready both high.

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - 31:24
     - hop count
   * - 23
     - 1 write, 0 read
   * - 22:20
     - status, 0 in a request
   * - 19:16
     - reserved, passed on unchanged
   * - 15:0
     - register address

A node takes a frame with a hop count of zero as an answered frame and
forwards it unchanged. Otherwise it decrements the hop count. If the count is
now zero the node serves the frame, else it forwards it. A served write
returns its data beat unchanged, and a served read returns the register's
value in the data beat. The answered frame leaves on ``ring_out`` with a hop
count of zero and its status. The node forwards through a two-beat buffer, so
a host addresses the n-th engine downstream with a hop count of n.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - the core is in reset (answered at once)
   * - 2
     - refused (see Shared resources)
   * - 3
     - unknown address, or a write to a read-only register

``ring_in_ready`` is low from the first ``ring_clk`` edge at which the ring
logic is in reset, through its synchronizer cycles, while a frame waits in the buffer that ``ring_out`` has
not taken, and while the node's own command is pending in the core.

Registers
~~~~~~~~~

Ring-domain registers are served in the ring domain and keep their values
through a core reset. Core registers are reached over the command handshake.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Domain
     - Bits
   * - 0x0000
     - ``ID``
     - R
     - ring
     - 0x5650_0001
   * - 0x0001
     - ``CTRL``
     - W
     - core
     - 0 start, 1 halt, 2 BIST start, 3 clear error and overflow
   * - 0x0002
     - ``STATUS``
     - R
     - core
     - 0 running, 1 halted, 7:4 error code, 8 BIST running, 9 BIST done,
       10 BIST fail, 11 overflow, 12 input block open, 25:16 error program
       counter
   * - 0x0003
     - ``START_PC``
     - RW
     - ring
     - 9:0
   * - 0x0004
     - ``PROG_ADDR``
     - RW
     - ring
     - 7:0 row; also clears the word counter
   * - 0x0005
     - ``PROG_DATA``
     - RW
     - ring for words 0 to 2 of a write, core for the last word's write and
       for every read
     - 31:0, word k of the row
   * - 0x0006
     - ``TABLE_ADDR``
     - RW
     - ring
     - 7:0 row; also clears the word counter
   * - 0x0007
     - ``TABLE_DATA``
     - RW
     - ring for words 0 to 6 of a write, core for the last word's write and
       for every read
     - 31:0, word k of the row
   * - 0x0008
     - ``SCRATCH``
     - RW
     - ring
     - 31:0
   * - 0x0010
     - ``CYCLES``
     - R
     - core
     - 15:0, issue of the first group to the write of the last group of the last
       vector instruction
   * - 0x0011
     - ``ACC_RE_LO``
     - R
     - core
     - 31:0 of the real accumulator
   * - 0x0012
     - ``ACC_RE_HI``
     - R
     - core
     - 7:0, bits 39:32 of the real accumulator
   * - 0x0013
     - ``ACC_IM_LO``
     - R
     - core
     - 31:0 of the imaginary accumulator
   * - 0x0014
     - ``ACC_IM_HI``
     - R
     - core
     - 7:0, bits 39:32
   * - 0x0015
     - ``ACC_INDEX``
     - R
     - core
     - 11:0, element index of the last ``MAX``
   * - 0x0016
     - ``FILL_LEN``
     - R
     - core
     - 9:0, beats of the fill that the last rotation took
   * - 0x0017
     - ``BIST_FAIL``
     - R
     - core
     - bit ``4s+b`` bank b of slice s, 16 program memory, 17 table

Program and table rows are loaded through staging registers in the ring
domain. Writes to ``PROG_DATA`` fill words 0 to 3 of the staging row (word 0
is instruction ``4*row``). The fourth write sends the whole row to the core,
which writes it to the program memory at ``PROG_ADDR``. ``PROG_ADDR`` then
advances by one and the word counter returns to 0. Reads of ``PROG_DATA``
return word k of the row at ``PROG_ADDR`` from the macro and advance the
counter the same way. ``TABLE_DATA`` works alike with eight words to a row,
word ``k`` holding entry ``k``. A refused row write or read leaves the macro,
the row address and the counter unchanged, and the staging words written so
far remain.

Register bits above a field read as zero, so ``START_PC`` written with
0xFFFF_FD55 reads 0x155. A read of the write-only ``CTRL`` returns zero with
status 0. A read that is not done (status 1, 2 or 3) returns zero data, and a
write always returns its data beat. Address bits 15:5 must be zero, else the
answer has status 3. The node answers an unknown address, a write to a
read-only register and a read of ``CTRL`` itself, with status 3, or 0 for the
``CTRL`` read, also while the core is in reset. An answer keeps the write bit,
the reserved bits and the address of its request, and frames leave a node in
the order in which they arrived. A beat without ``sof`` where a header is
expected is forwarded unchanged. ``CYCLES``, the accumulators, ``ACC_INDEX``,
``FILL_LEN`` and ``BIST_FAIL`` read zero after a reset of both domains.
``STATUS`` bit 1 is set when the sequencer is halted with no write
outstanding.

A ``CTRL`` write with several bits acts in this order: clear and halt, then
the BIST start, then the start one cycle later. A start in the same write as an
accepted BIST start is refused, and the answer has status 2 if any requested
action is refused. A BIST start while BIST runs is refused with error code 5.
Error codes 5 and 6 are recorded only while no error is held, and a program
error replaces them.

The start command loads the program counter from ``START_PC``. A start while
the sequencer runs, or during BIST, is refused. A halt command while halted
does nothing. A clear command clears the error code and the overflow bit.

Shared resources
----------------

Where requests can meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - program or table row load, or read, while the sequencer runs, any
       outstanding-write count is not zero, or BIST runs
     - refused with status 2 and error code 6; the macro is not touched
   * - BIST start (pin or command) while the sequencer runs, an input block
       is open, a beat waits in the stream input's port buffer, a drain is
       unfinished or the output FIFO is not empty
     - refused with error code 5 (and status 2 for a command); ``mbist_done``
       and ``mbist_fail`` are unchanged
   * - BIST start while a complete fill waits for a rotation
     - BIST starts. The march overwrites the fill, and the next rotation takes
       the stream set with that fill's length.
   * - start command during BIST or while running
     - refused with status 2
   * - rotation while writes to a moved set are in flight
     - the rotation waits until the counts are zero
   * - rotation while the fill or the drain is unfinished
     - the rotation waits
   * - stream fill and drain on one slice pair in one cycle
     - the drain goes first, the fill waits a cycle
   * - fill of a beat that the drain has not yet read
     - the fill waits
   * - two instructions on one bank set
     - a read waits until the set's writes have landed; successive writes
       land in issue order
   * - a ring frame while the node's own command is pending
     - ``ring_in_ready`` stays low until the command is answered
   * - a command to a core in reset
     - answered at once with status 1
   * - a ring read and a core change of the same register in one cycle
     - the order is free; the read returns the old or the new value
   * - core reset (``rst_n``) alone during a stream fill
     - ``s_axis_tready`` is low while the core is in reset. Beats held in
       the skid and input buffers are dropped unwritten. The fill starts
       again at word 0 of physical set 3, which is the stream set after
       reset, and ``FILL_LEN`` and the overflow bit read zero. The block-open
       flag is kept, so the rest of an open block is dropped as given under
       Stream input.
   * - core reset alone during a drain
     - ``m_axis_tvalid`` falls with the reset, so a beat that has not been
       taken is withdrawn without a transfer. The output FIFO and the reads
       in flight are emptied, and the drain ends without ``m_axis_tlast``.
       ``m_axis_tvalid`` stays low until a program started after the reset
       rotates with D above zero.
   * - core reset alone during a ring command
     - A command pending in the core is answered with status 1, zero data
       for a read and its data beat for a write. This holds also for a
       command that the core executed just before the reset, if its
       acknowledge had not yet reached the node. A row load answered with
       status 1 leaves the row address, the word counter and the staging
       words unchanged, and its row may or may not have been written to the
       macro. Later core commands are answered at once with status 1 until
       the ring domain has seen the core leave reset, two or three
       ``ring_clk`` edges after it does. Ring-domain registers are served and
       frames for other nodes are forwarded throughout.
   * - core reset alone during a running program
     - The sequencer stops at once and is halted after the reset, with error
       code 0, until a start command. Results still in the operand trip may
       be lost, so a set being written can hold a partial result. The set
       map, ``L``, the shifts, the loop counters and the address generators
       return to their values after reset, and ``CYCLES``, the accumulators
       and ``ACC_INDEX`` read zero. The program memory, the table, the banks
       and the ring-domain registers keep their contents.
   * - core reset alone during BIST
     - All five engines stop, and ``mbist_done``, ``mbist_fail``,
       ``BIST_FAIL`` and the BIST bits of ``STATUS`` read zero. The stream
       ports behave as after any core reset. The macros hold part of the march
       patterns, so the program memory and the table must be loaded again.
       BIST runs again only on a new start.
   * - ring reset (``ring_rst_n``) alone during a ring frame in flight
     - ``ring_in_ready`` and ``ring_out_valid`` are low while the ring logic
       is in reset, so a beat that ``ring_out`` has not passed on is
       withdrawn without a transfer. Every beat held in the node is lost,
       answers included, and a frame that has wholly left the node goes on.
       A data beat that arrives after the reset where a header is expected is
       forwarded unchanged. The ring-domain registers, the staging words and
       the word counters read zero afterwards.
   * - ring reset alone during a pending command
     - No answer is returned. A command that the node had already passed to
       the core is executed once, and a frame that had not reached the core
       has no effect.
   * - ring reset alone during a running program
     - The program runs on, both stream ports go on without loss, and the
       core registers are unchanged. The ring-domain registers are cleared as
       above, so ``START_PC`` and a partly staged row must be written again.
   * - core and ring resets together, overlapping while the core is in reset
     - Each port behaves as in the reset of its own domain alone. The core
       stays in reset until the ring reset has ended and the ring domain has
       answered it, so the ring ports open first. The block-open flag is
       cleared, so no beat is discarded and the next beat taken starts a
       block. Every register then reads as after power-up.
   * - a transfer on each port in the first cycle after a core reset alone
       ends
     - ``s_axis_tready`` is low. It rises no earlier than the fourth ``clk``
       edge at which ``rst_n`` is sampled high, and later while the ring
       domain has not answered the reset. ``m_axis_tvalid`` is low and
       ``m_axis_tready`` has no effect. The node takes a frame, and answers a
       core command with status 1 or with status 0 and the core's state,
       depending on whether the ring domain has yet seen the core leave
       reset. A rise of ``mbist_start`` before the core has left reset is
       ignored and sets no error code.
   * - a transfer on each port in the first cycle after a ring reset alone
       ends
     - ``ring_in_ready`` is low. It rises no earlier than the sixth
       ``ring_clk`` edge at which ``ring_rst_n`` is sampled high, and the
       frame is then served from the cleared registers. ``ring_out_valid`` is
       low until a frame passes, and ``ring_out_ready`` has no effect. The
       stream ports and ``mbist_start`` are not affected.
   * - a transfer on each port in the first cycle after both resets end
     - The ring ports open as after a ring reset alone, and the core's ports
       open later, as after a core reset alone. A core command in the first
       frame taken is answered with status 1.

Slice ports
-----------

All signal pins of ``vpu_slice`` lie on its south edge. Each input is
registered on the slice side at the edge named, and each output leaves a
register. Lane ``l`` of a slice uses bits ``[32l+31 : 32l]`` of the lane
buses, real part in the low half.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Edge
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock, synchronized core reset from the top
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     -
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     -
     - two chains
   * - ``mbist_start``
     - in
     - 1
     -
     - pulse that starts the slice BIST engine
   * - ``mbist_done``
     - out
     - 1
     -
     - engine finished
   * - ``mbist_fail``
     - out
     - 4
     -
     - failing banks
   * - ``bank_x_en``, ``bank_x_sel``, ``bank_x_addr``
     - in
     - 1, 2, 8
     - 1
     - X read: enable, physical bank, row
   * - ``bank_y_en``, ``bank_y_sel``, ``bank_y_addr``
     - in
     - 1, 2, 8
     - 1
     - Y read
   * - ``bank_z_en``, ``bank_z_sel``, ``bank_z_addr``, ``bank_z_data``
     - in
     - 1, 2, 8, 64
     - 11
     - Z write
   * - ``rd_x_data``, ``rd_y_data``
     - out
     - 64 each
     - 3
     - read words of the X and Y banks
   * - ``lane_x``, ``lane_y``
     - in
     - 64 each
     - 5
     - lane operands, unpacked to ``cint16``
   * - ``ctl_valid``
     - in
     - 2
     - 5
     - lane valid
   * - ``ctl_op``
     - in
     - 4
     - 5
     - operation code
   * - ``ctl_pre_x``, ``ctl_pre_y``
     - in
     - 4 each
     - 5
     - pre-processing; rescale only set for 8-bit types
   * - ``ctl_shift_r``, ``ctl_shift_l``
     - in
     - 5 each
     - 5
     - downscale and left shift
   * - ``ctl_ztype``
     - in
     - 2
     - 5
     - Z type, for the saturation width
   * - ``ctl_index``
     - in
     - 12
     - 5
     - element index of the slice's lane 0
   * - ``res_data``
     - out
     - 64
     - 9
     - lane results, each part saturated and sign-extended to 16 bits
   * - ``red_re``, ``red_im``
     - out
     - 18 each
     - 7
     - reduction partial: sum of the valid lanes' parts, or for ``MAX`` the
       larger real part in ``red_re``
   * - ``red_index``
     - out
     - 12
     - 7
     - element index of the ``MAX`` partial
   * - ``red_valid``
     - out
     - 1
     - 7
     - some lane was valid
   * - ``strm_en``, ``strm_we``, ``strm_sel``, ``strm_addr``, ``strm_wdata``
     - in
     - 1, 1, 2, 8, 64
     - 1
     - stream port access of the stream set
   * - ``strm_rdata``
     - out
     - 64
     - 3
     - stream port read word
