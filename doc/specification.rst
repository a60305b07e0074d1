shimoni-vpu specification
=========================

shimoni-vpu is a vector engine for the digital front end of a cellular and
Wi-Fi baseband. It runs a program of 32-bit instructions from its own program
memory. Each vector instruction processes up to 4,096 elements of 8-bit or
16-bit real or complex samples at eight elements per cycle. Samples enter on a
128-bit AXI4-Stream port and results leave on another. Configuration, program
loading and lookup-table loading use a daisy-chained register ring. The block
is built in ASAP7 at 1.1 GHz (909 ps) as one top level, ``vpu``, that holds four
identical hardened slices, ``vpu_slice``. The ports and registers seen from
outside are specified in the interface specification.

The operations and their pre- and post-processing follow the front-end
processor described in *Application-Specific Instruction-Set Processor for
Digital Front-End Processing in Wireless Communications*, sections IV-A and
IV-B.

Levels and units
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells, synthesized
     - Macros
   * - slice
     - ``vpu_slice``
     - ``u_slice0`` to ``u_slice3``
     - 20,000
     - 4 x ``fakeram_256x64`` (sample banks)
   * - top
     - ``vpu``
     - 1
     - 27,000
     - ``fakeram_256x128`` (program memory), ``fakeram7_256x256`` (lookup
       table)

The parameter ``LANES_PER_SLICE`` is 2, so the engine has eight lanes. It may
only be lowered to 1, and only if synthesis of the slice exceeds 40,000 cells.

The plan first estimated about 27,000 cells for the slice and 18,000 for the
top. Synthesis with two lanes gave 20,142 cells for the slice (runs S9 to
S11) and 27,432 for the top (run T10), and 27,150 for the top on the RTL of
run T11, because the top's storage is larger than
estimated (the output FIFO, the skid buffers, the ring's staging rows and the
trip pipeline's flops) and the lanes are smaller. The planned sizes are
therefore about 20,000 cells for the slice and 27,000 for the top, as
synthesized. The locked size limits of sign-off, set at twice the first
estimates, are unchanged.

Cells as placed
~~~~~~~~~~~~~~~

The block is counted with every standard cell once: each slice instance
contributes its own cells, and the top its cells outside the slices. The
counts hold the logic, the clock trees' buffers and dummy loads, and the hold
and repair buffers. Taps, endcaps, fill and decap are counted apart, and so
are the 18 macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Synthesized, each
     - Placed, each
     - Placed, all instances
     - Run
   * - slice
     - 4
     - 20,142
     - 22,722
     - 90,888
     - S11, S13, R1
   * - top
     - 1
     - 27,571
     - 39,018
     - 39,018
     - R1
   * - block
     -
     - 108,000 in all
     -
     - 129,906
     - R1

The block holds 129,906 placed standard cells (R1; 128,660 in T13), against
about 126,000 planned. R1's top holds 2,875 hold buffers and 1,220 leaf trim
buffers from the clock-tree stage, 3,309 cells from the repair on global
routes (among them 2,299 hold and 932 slew buffers, many of them for the
slices' input pins, whose slew limit the top holds from R1 on), and 345 cells
from the ECO stage (338 hold buffers).
The slice's 22,722 include 1,686 hold buffers, 241 clock buffers and 181
dummy loads of its tree (S11). The top's 37,772 include 2,952 hold buffers
and 1,129 leaf trim buffers from the clock-tree stage, 2,602 cells from the
repair on global routes (among them 1,913 hold, 564 slew and 123 setup
buffers), and 255 hold and 3 slew buffers from the ECO stage (T13). The RTL
of T13 synthesizes to 27,571 cells at the top.

The slice has 371 taps and 1,066 endcaps, and takes 143,117 fill cells after
routing (S11). The top has 3,350 taps and 5,890 endcaps, 9,738 decap and fill
cells in its channels, and 1,544,468 fill cells after routing (T10).

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - lane (x2)
     - slice
     - pre-processing, complex multiplier, adder, shifter, downscale and
       saturation over ``cint16`` operands
   * - bank wrapper (x4)
     - slice
     - SRAM, BIST collar, role select between the instruction and stream
       ports
   * - slice BIST engine
     - slice
     - March C- over the four banks in parallel
   * - sequencer
     - top
     - fetch, decode, loops and jumps, bank-set map, outstanding-write
       interlock, rotation, halt and error status
   * - address generators (x3)
     - top
     - X, Y and Z group addresses, double-buffered
   * - read crossbar
     - top
     - four slices' words to eight lanes for X and Y, with word select and
       unpacking
   * - write crossbar
     - top
     - eight lane results packed to the Z type and routed to the Z words
   * - reduction tree and accumulator
     - top
     - four-input tree level and the 40-bit accumulators
   * - lookup path
     - top
     - index register, ``fakeram7_256x256``, entry select
   * - stream input and output
     - top
     - AXI4-Stream skid buffers, fill and drain of the stream bank set, the
       eight-beat output FIFO
   * - ring node and registers
     - top
     - ring forwarding, ring-domain registers, staging rows, the command
       handshake to the core
   * - BIST controller
     - top
     - March C- over the two top macros, start and result collection for all
       18 macros

Data types and packing
----------------------

Every operand and result has one of four types. Each instruction names the
type of X, of Y and of Z separately.

.. list-table::
   :header-rows: 1

   * - Code
     - Type
     - Element bits
     - Elements per 64-bit word
     - Words per group
   * - 0
     - ``int8``
     - 8
     - 8
     - 1
   * - 1
     - ``int16``
     - 16
     - 4
     - 2
   * - 2
     - ``cint8``
     - 16 (real in bits 7:0, imaginary in 15:8)
     - 4
     - 2
   * - 3
     - ``cint16``
     - 32 (real in bits 15:0, imaginary in 31:16)
     - 2
     - 4

Element ``i`` of a word occupies bits ``[w*(i+1)-1 : w*i]`` for element width
``w``. All values are two's complement.

Bank sets
---------

Each slice holds four banks of 256 words of 64 bits. Bank ``b`` of the four
slices together forms bank set ``b`` (8 KiB), addressed by a 10-bit word
address ``g``. Word ``g`` lies in slice ``g mod 4`` at row ``g div 4``.

A group is the eight elements that the eight lanes take in one cycle. Element
``k`` of a group goes to lane ``k``, and lane ``k`` is lane ``k mod 2`` of slice
``k div 2``. Groups are aligned to their size in words, so a group always
occupies distinct slices and no bank is asked for two words in one cycle.

A vector of ``L`` elements of a type with ``p`` words per group occupies
``ceil(L/8) * p`` words. It fits a bank set if that is at most 1,024. A vector
whose length is not a multiple of eight ends with a partial group. The lanes
past the end are invalid. A Z word that holds at least one valid element is
written whole, with zeros in its unused elements, because the banks have no
write mask. A Z word of the last group that holds no valid element is not
written.

Instructions name logical sets 0, 1 and 2. A four-entry map in the sequencer
gives each logical set its physical set, and the fourth physical set belongs
to the stream ports. After reset the map is logical 0, 1, 2 to physical 0, 1,
2, and physical set 3 is the stream set.

Instruction set
---------------

Instructions are 32 bits. The program memory holds 256 rows of 128 bits, four
instructions to a row, so the program counter has 10 bits. Instruction ``pc``
is bits ``[32*(pc mod 4)+31 : 32*(pc mod 4)]`` of row ``pc div 4``. Bits 31:28
give the class.

.. list-table::
   :header-rows: 1

   * - Class
     - Mnemonic
     - Fields
     - Action
   * - 0x0
     - ``NOP``
     -
     - none
   * - 0x1
     - ``HALT``
     -
     - stops fetching; the sequencer is halted once every outstanding-write
       count is zero
   * - 0x2
     - ``AGEN``
     - 27:26 generator (0 X, 1 Y, 2 Z; 3 rejected), 25:24 field, 17:0 value
     - writes one field of a generator's next configuration
   * - 0x3
     - ``SETL``
     - 12:0 length L, 17:13 right shift r, 22:18 left shift l
     - sets the vector length and the shifts used by later vector
       instructions
   * - 0x4
     - ``LOOP``
     - 27 counter, 11:0 count
     - loads loop counter 0 or 1 with count
   * - 0x5
     - ``JUMP``
     - 9:0 target
     - continues at target
   * - 0x6
     - ``DJNZ``
     - 27 counter, 9:0 target
     - decrements the counter and continues at target if the result is not
       zero
   * - 0x7
     - ``ROT``
     - 1:0 result set R, 2 flush, 13:4 drain beats D
     - rotates the bank-set map (see Rotation)
   * - 0x8
     - ``VOP``
     - 27:24 operation, 23:22 X set, 21:20 Y set, 19:18 Z set, 17:16 X type,
       15:14 Y type, 13:12 Z type, 11:8 X pre-processing, 7:4 Y
       pre-processing
     - runs one vector instruction
   * - other
     -
     -
     - rejected

Bits that no field uses are ignored. A rejected instruction halts the
sequencer with an error code and the program counter of the instruction (see
Errors). A ``VOP`` that names logical set 3 and a ``ROT`` that drains more than
512 beats are rejected with code 1. Where one instruction has several faults,
the lowest code is reported.

Vector operations
~~~~~~~~~~~~~~~~~

Each operand element is first unpacked to ``cint16`` parts ``(re, im)``: an
8-bit part is sign-extended, and a real type has ``im = 0``. Pre-processing
then gives 17-bit parts (see below). With X parts ``(a, b)`` and Y parts
``(c, d)``, the lanes compute 34-bit parts:

.. list-table::
   :header-rows: 1

   * - Code
     - Mnemonic
     - Result
     - Operands
   * - 0
     - ``ADD``
     - ``(a + c, b + d)``
     - X, Y
   * - 1
     - ``MUL``
     - ``(a*c - b*d, a*d + b*c)``
     - X, Y
   * - 2
     - ``SQMAG``
     - ``(a*a + b*b, 0)``
     - X
   * - 3
     - ``SQR``
     - ``(a*a - b*b, 2*a*b)``
     - X
   * - 4
     - ``COPY``
     - ``(a, b)``
     - X
   * - 5
     - ``SHIFT``
     - ``(a * 2^l, b * 2^l)``
     - X
   * - 6
     - ``LOOKUP``
     - table entry at the index taken from X
     - X
   * - 7
     - ``SUM``
     - ``(sum of a, sum of b)`` over the vector
     - X
   * - 8
     - ``MAX``
     - largest ``a`` and its element index
     - X
   * - 9 to 15
     - rejected
     -
     -

Every instruction still names three different logical sets, even where an
operation reads no Y.

Pre-processing
~~~~~~~~~~~~~~

Each operand has a 4-bit pre-processing field, applied to each part in this
order:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Action
   * - 0
     - rescale
     - multiplies an 8-bit type's parts by 256, so that they take the 16-bit
       scale; no effect on 16-bit types
   * - 1
     - zero
     - sets the imaginary part to zero
   * - 2
     - abs
     - replaces each part by its absolute value
   * - 3
     - neg
     - negates each part

The parts then lie in [-32768, 32768] and need 17 bits, since the absolute
value or negation of -32768 is 32768. Products and sums reach at most 2^31 in
magnitude and fit the 34-bit results.

Downscale and saturation
~~~~~~~~~~~~~~~~~~~~~~~~

Every result part ``v`` is downscaled by the right shift ``r`` with rounding
half up, ``(v + 2^(r-1)) >> r`` for ``r > 0`` (arithmetic shift), and then
saturated to the part width of the Z type (8 bits for ``int8`` and
``cint8``, 16 bits for ``int16`` and ``cint16``). A real Z type keeps the real
part only. ``SHIFT`` applies its left shift ``l`` before the downscale; ``l``
above 16 is rejected. Other operations ignore ``l``.

Lookup
~~~~~~

``LOOKUP`` reads the real part of each X element as 16 bits (an 8-bit part
multiplied by 256), without pre-processing, and takes bits 15:5 as an 11-bit
index. Bits 10:3 of the index select a 256-bit table row and bits 2:0 one of
its eight ``cint16`` entries, entry ``e`` in bits ``[32e+31 : 32e]``. The entry
is downscaled by ``r`` and saturated to the Z type like any result. A lookup
runs one element per cycle. Division is a ``LOOKUP`` of reciprocals followed by
a ``MUL``.

Reductions
~~~~~~~~~~

``SUM`` and ``MAX`` take the pre-processed X parts. ``SUM`` adds the real and
the imaginary parts in two 40-bit accumulators. ``MAX`` compares the real
parts, keeps the largest with its element index, and gives a tie to the lowest
index. Invalid lanes of the last group add zero and are never selected. The
result is written as one ``cint16`` element at the first Z address, whatever
the Z type: a sum as its two downscaled and saturated parts, a maximum as its
downscaled and saturated value in the real part and its index in the
imaginary part. Both parts saturate to 16 bits. The first Z address is the
Z base aligned to the Z type's group size, and the rest of that word is written
as zero. The raw accumulators and the index are readable over the ring. A
``MAX`` leaves the imaginary accumulator at zero.

Length and shifts
~~~~~~~~~~~~~~~~~

``SETL`` sets ``L`` (1 to 4,096), ``r`` and ``l``. After reset ``L`` is 8 and
both shifts are 0. A ``VOP`` is rejected if ``L`` is 0 or above 4,096, if X,
or Y for ``ADD`` and ``MUL``, or Z for operations other than ``SUM`` and
``MAX``, does not fit a bank set at its type, or if ``SHIFT`` has ``l`` above
16.

Address generators
~~~~~~~~~~~~~~~~~~

The X, Y and Z generators step over groups. Each holds a next configuration,
written by ``AGEN``, and an active one. A ``VOP`` copies all three next
configurations into the active ones when it issues, so the next instruction
is configured while one runs. The next configuration keeps its values.

.. list-table::
   :header-rows: 1

   * - Field
     - Name
     - Value bits
     - After reset
     - Meaning
   * - 0
     - base
     - 9:0
     - 0
     - first word address; the low bits below the group size are ignored
   * - 1
     - stride
     - 9:0
     - 1
     - groups advanced per step, modulo the wrap region
   * - 2
     - skip
     - 17:10 every, 9:0 gap
     - 0, 0
     - after every ``every`` steps, ``gap`` more groups are skipped; 0 turns
       skipping off
   * - 3
     - repeat and wrap
     - 3:0 repeat, 5:4 wrap
     - 0, 0
     - each address is issued ``repeat + 1`` times; wrap 0 is the whole set,
       1 a half, 2 a quarter and 3 an eighth

For step ``j`` (counting distinct addresses) the word address is::

    off  = (j * stride + (every ? (j div every) * gap : 0)) * p
    size = 1024 >> wrap
    addr = (base_aligned & ~(size - 1)) | ((base_aligned + off) mod size)

where ``p`` is the operand's words per group. A ``LOOKUP`` issues each X group
address for eight cycles (fewer for the last group), one element a cycle, and
writes each Z group once.

Rotation
~~~~~~~~

``ROT R, flush, D`` passes a result set to the stream ports and gives the
program the newest input block. It waits until

- every outstanding-write count of the sets it moves (logical 0, logical R
  and the stream set) is zero,
- the drain of the stream set has read all its beats, and
- the fill of the stream set is complete, or, for the flush form, no beat of
  the next input block has been accepted yet.

Then the map changes in one cycle: the stream ports take R's physical set,
logical 0 takes the stream set, and if R is not 0, logical R takes the old
logical 0. The drain then sends D beats (0 to 512) of the new stream set from
word 0, and the fill starts again behind the drain. A flush rotation that did
not wait for a fill records a fill length of zero, and a flush rotation that
finds the fill complete acts as an ordinary one. ``FILL_LEN`` changes only at
a rotation, to the length of the fill that the rotation takes.

A loop that processes one block per pass is ``ROT 2, 0, D`` then the vector
instructions that read logical 0 and write logical 2. The last results of a
burst leave with ``ROT 2, 1, D``.

Interlock
~~~~~~~~~

The sequencer keeps a count of outstanding writes for each physical set. Every
group issue that will write a set reloads its count with 12, and the count
falls by one each cycle. A ``VOP`` issues its first group only when the counts
of its X and Y sets are zero, and a ``ROT`` waits as above. Writes of one set
by successive instructions land in issue order and need no wait.

Loops and jumps
~~~~~~~~~~~~~~~

Two loop counters of 12 bits are loaded by ``LOOP``. Both are 0 after reset,
and a start leaves them as they are. ``DJNZ`` decrements the named counter and
jumps if the result is not zero, so a count of n runs the body n times. A
counter at zero wraps to 4,095. The program counter wraps from 1,023 to 0. A
jump costs two cycles of fetch.

When a ``Z`` generator repeats an address, the same word is written again and
the last write stands. The ``MAX`` index is the element's position in the
vector, not its address.

A ``VOP`` waits for the count of its Y set even when its operation reads no
Y, so that every instruction obeys one rule.

Sequencer states
~~~~~~~~~~~~~~~~

After reset the sequencer is halted. A start command over the ring loads the
program counter from ``START_PC`` and starts fetching. ``HALT``, a halt
command or an error stops fetching. A halt command takes effect at the next
instruction boundary, after the current instruction has issued its last group.
A ``VOP`` or a ``ROT`` that is still waiting when a halt command arrives does
not start.

Errors
~~~~~~

Codes 1 to 4 come from the program. Such an error halts the sequencer, which
keeps the code and the program counter of the instruction until the next start
or a clear command. Codes 5 and 6 come from refused commands and are kept the
same way. They leave a running program running, and the error program counter
that they record is free.

.. list-table::
   :header-rows: 1

   * - Code
     - Cause
   * - 0
     - none
   * - 1
     - unknown class, operation or generator, or ``ROT`` with R = 3
   * - 2
     - a set named twice after mapping
   * - 3
     - a length of zero or above 4,096, or a vector that does not fit
   * - 4
     - ``SHIFT`` with a left shift above 16
   * - 5
     - BIST start refused
   * - 6
     - program or table load refused

Slice results
~~~~~~~~~~~~~

``res_data`` is zero for invalid lanes and for ``LOOKUP``, ``SUM`` and
``MAX``, and its imaginary half is zero for a real Z type. The reduction
partial is zero while ``red_valid`` is low; for ``MAX`` ``red_im`` is zero, and
a tie between the slice's lanes goes to lane 0. The read registers
(``rd_x_data``, ``rd_y_data``, ``strm_rdata``) load only on a read and hold
otherwise.

Operand trip
------------

Every operand leaves a slice bank, crosses the top's read crossbar to a lane
in any slice, and its result crosses the write crossbar back to a bank. Every
slice port is registered on the slice side. The trip takes 12 cycles from
address issue to the bank write.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Place
   * - 0
     - group address from an address generator
     - top strip
   * - 1
     - bank address, bank select and enable
     - slice input
   * - 2
     - SRAM captures the address
     - slice
   * - 3
     - read data after the role select
     - slice output
   * - 4
     - read crossbar input, all four slices' words
     - top strip
   * - 5
     - lane operand after word select and unpacking to ``cint16``
     - slice input
   * - 6
     - pre-processing to 17-bit parts
     - slice lane
   * - 7
     - partial products and the first compression levels
     - slice lane
   * - 8
     - last compression levels and final adds, 34 bits
     - slice lane
   * - 9
     - downscale with rounding and saturation
     - slice output
   * - 10
     - write crossbar, results packed to the Z type
     - top strip
   * - 11
     - bank write address, select and data
     - slice input
   * - 12
     - SRAM captures the write
     - slice

The multiplier uses radix-4 Booth partial products of the 17-bit parts. The
partial products of ``a*c`` and ``-b*d`` are summed in one compression tree,
and those of ``a*d`` and ``b*c`` in another, each tree split between edges 7
and 8.

Fetch and decode take two cycles, so an instruction of ``L`` elements
completes in ``L/8 + 14`` cycles from its fetch to its last write, and a
``LOOKUP`` in ``L + 14``. For each vector instruction the sequencer counts the
clock edges from the issue of its first group (edge 0) to the bank write of
its last group (edge 12), both included, and keeps the count of the last
completed instruction in the ``CYCLES`` register. Without stalls this is
``ceil(L/8) + 12``, or ``L + 12`` for a ``LOOKUP``, two cycles under the bound
because fetch and decode are not counted.

A lookup uses the same trip. The X element leaves the read crossbar at edge 4
as an index, registered at edge 5 and captured by the table at edge 6. The
entry is selected at edge 7, downscaled and saturated at edge 9 and joins the
write crossbar at edge 10.

Reductions take the pre-processed X parts at edge 6. Each slice combines its
two lanes into one partial register at edge 7 (a sum, or a value with its
index). The top's tree reduces the four partials into one register at edge 8,
and the accumulator adds, or compares and selects, in one cycle at edge 9. The
final value is downscaled and saturated into the write crossbar register at
edge 10 and written at edge 12 in the slot of the last group.

Stream ports
------------

The stream ports share the stream set. A 128-bit beat is two words: beat
``n`` of a block is word ``2n`` (``tdata[63:0]``) and word ``2n+1``
(``tdata[127:64]``), which lie in one slice pair. The fill writes beats from
word 0, and ends at ``s_axis_tlast`` or at 512 beats, whichever comes first.
Beats past 512 are accepted and dropped up to ``s_axis_tlast``, with a sticky
overflow bit. The fill length is recorded in beats.

The drain reads D beats from word 0 of the stream set and sends them with
``m_axis_tlast`` on the last. Drain reads are issued only against free space
in the eight-beat output FIFO: six entries and two output registers that take
turns at the port. ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast``
leave the shown register through a two-input select, and ``m_axis_tready``
reaches only the shown register's valid flag, the turn and the drain's credit
counter; which register loads from the entries depends on registered state
alone, so that the port's ready does not fan out to the 128 data registers
(run T12's worst path, see the runs). A stream at one beat a cycle passes
without a gap. The fill follows the drain through the set: it
writes a beat only after the drain has read it. The two ports use opposite
slice pairs in each cycle, and the drain goes first when they meet.

The input port is a two-entry skid buffer whose ``s_axis_tready`` leaves a
register, so that the port's wire to the west edge ends in flip-flops. After a
fill is complete, the skid buffer takes at most two beats of the next block,
which belong to the next fill, and ``s_axis_tready`` then stays low until a
rotation starts that fill. A beat held in the skid buffer counts as accepted
for the flush form of the rotation and for the block-open flag. The sticky
overflow bit rises when the first dropped beat leaves the skid buffer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Mode ``func``
     - Mode ``shift``
   * - ``clk``
     - port ``clk``
     - 909 ps
     - 10 ns
   * - ``ring_clk``
     - port ``ring_clk``, asynchronous to ``clk``
     - 10 ns
     - 10 ns

Setup uncertainty is 27 ps and hold uncertainty 8 ps in both modes. Setup is
timed at SS (0.63 V, 100 C), hold at SS and FF, with 5% derates on cells and
nets and 10% on the SRAMs, whose views are typical only. In ``shift``,
``scan_en`` and ``test_mode`` are 1 and both reset inputs are held high, as
usual while chains shift, because ``test_mode`` passes a reset input straight
to the logic. In ``func`` ``scan_en`` and ``test_mode`` are 0, and the BIST
engines run at the functional clock.

Slice port budgets
~~~~~~~~~~~~~~~~~~

Every slice port is registered on the slice side, so the slice's share of a
port path is only its pin, wire and buffers to or from the register. The top's
share is a strip register, its logic and up to about 330 um of wire. The
slice's constraints give the top at least half the period at every port, and
more where the top's placed paths need it. Shares count from the mean clock
arrival at the slice's registers. Every minimum delay is zero, every input is
driven by a ``BUFx2_ASAP7_75t_R`` and every output drives 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Top's share
     - Top (ps)
     - Slice (ps)
     - Top's placed path (ps)
   * - ``bank_*``
     - in
     - 50%
     - 454.5
     - 454.5
     - 333
   * - ``ctl_*``
     - in
     - 50%
     - 454.5
     - 454.5
     - 378
   * - ``lane_*``
     - in
     - 70%
     - 636.3
     - 272.7
     - 566
   * - ``strm_en``, ``strm_we``, ``strm_sel``, ``strm_addr``,
       ``strm_wdata``
     - in
     - 75%
     - 681.8
     - 227.3
     - 632, from the stream input at the west end to the far slice
   * - ``rd_*``, ``res_*``, ``strm_rdata``
     - out
     - 50%
     - 454.5
     - 454.5
     - up to 332
   * - ``red_*``
     - out
     - 80%
     - 727.2
     - 181.8
     - 669, to the tree at the strip's centre
   * - ``rst_n``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
     - in, out
     - 50%
     - 454.5
     - 454.5
     - not measured
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 50%
     - 454.5 (``func``), 5,000 (``shift``)
     - 454.5, 5,000
     - not measured

The placed paths were measured on the top's placement with the slice's
abstract, before any clock tree, in the placement runs up to T3, so they are
estimates. The ``strm_`` inputs were first given 80%, which left the slice 182
ps at SS for the pin, the hold buffers that the fast corner needs with a
minimum input delay of zero, and the register, and the first routed slice
(S8) missed setup there by 20.5 ps. With 75% the slice passed sign-off in S9,
and again in S11, S12 and S13, with a port skew of 24.0 ps (S12). Sign-off
times the top against the slice's Liberty view and does not compare the
budgets of the two levels, which the flat timing of both levels does (see
Clock trees).

Clock trees
~~~~~~~~~~~

The slice's tree is built first. Its insertion delay, from the ``clk`` pin to
the mean arrival at its registers, is carried in the slice's Liberty view as
the clock tree path. The top's tree then feeds each slice's ``clk`` pin early
enough that the slice's registers see their clock within 45 ps (5% of the
period) of the mean arrival at the top's registers, so that the port budgets
above hold on both sides of every slice port. Each SRAM's clock pin hangs on a
leaf of its level's register tree through a buffer of its own rather than on a
separate macro tree, because a macro tree clocks the SRAMs far from the
registers that drive their inputs.

Both trees are built for M5 wires. The slice's routes on M2 to M6 and the
top's on M5 to M7, whose resistance is about half that of M2 and M3. The top's
tree gives the slices a branch of their own from the ``clk`` port: a buffer at
the port, a trunk below the middle of the slice row, a buffer for each pair of
slices and one below each slice's clock pin, so that all four see the same
wire. The tree stage then balances that branch against the top's registers on
slice port paths, at SS and FF together, by delay buffers ahead of the register
tree or of the slices' trunk, and learns each point's stage delay as it goes.
In T10 it took one buffer ahead of the register tree, and in T11 one ahead of
each. Before the balance, a leaf trim measures each leaf driver's mean
register arrival at SS and puts delay buffers ahead of the drivers that lie
early of a target, the arrival below which 98% of the registers lie in the
first round, which later rounds keep. A leaf driven by a clock gate is delayed
ahead of the gate.
The trim added 942 buffers in T10, 1,396 in T11 and 1,129 in T13.

Repair keeps 30 ps of setup margin after the tree, since the slice lost 28 ps
from the tree to extracted wires, and 15 ps at global route. Hold is repaired
with 10 ps of margin, and at the port registers with 3 ps of hold and 5 ps of
setup margin, using SLVT buffers only there.

The ECO stage reads the routed database with its extracted parasitics, moves
the registers that hang more than 25 um from their leaf to the nearest leaf,
and repairs on the extracted wires. A trim of the routed clock in the ECO
stage was tried on T10's routed database and left out, because every net that
it touched lost its extracted parasitics, and the repairs after it ended at
-47.1 ps of setup with 2,507 hold buffers (see the run record of T11).
Instead, a clock Vt trim after the ECO stage turns shared clock buffers whose
registers all arrive early to RVT and those whose registers all arrive late
to SLVT, and keeps a swap only if setup, hold and clock slew do not worsen.
No wire changes, so the extracted parasitics stay valid. In T13 it swapped
880 buffers and moved the top's registers from 483.6 to 632.0 ps to 499.5 to
590.6 ps at SS, with setup -24.3 to -24.2 ps in its own timing.

Two stages follow the clock Vt trim at the top. The sign-off ECO gives each
slice pin on a tie net a tie cell of its own, moves the registers of a clock
leaf whose route detours to a nearby leaf that the clock reaches within
15 ps of the detoured leaf's buffer output (the time that the registers
would see without the detour), repairs slew with a 5% margin, repairs setup with a 15 ps guard at the
slices' clock pins and the reduction tree's registers (the slices' views read
those paths up to 13 ps better than flat timing does; the guard was removed
once the slices' views carried the derates), adds hold at the registers
behind the input ports by the gap between the top's register mean and both
levels' (flat timing counts the input budgets from the latter; a fixed 12 ps
until T15, which needed 15.9 ps), and routes only the nets that it changed,
each routing attempt in a session of its own. The clock trim then swaps the
Vt of leaf buffers, with no wire change: slower for a hold miss that the new
clock wires leave, and for the port register furthest from the registers'
mean arrival; before those, it makes the cells on the worst output port
paths SLVT (and, where none is left, the launching register's own clock
buffers faster) while their setup slack is under the same gap and 3 ps (a
fixed 16 ps until R2), and after them it makes the cells on the input
ports' hold paths slower, a Vt step at a time, until each holds that gap
and 3 ps on the routed wires, makes the drivers of pins over their slew
limit faster, and keeps setup into the slices at 3 ps or more by SLVT
swaps. In T14d the trim moved the
port skew from 45.91 to 38.46 ps at SS against 45.45 ps.

The trees as built measure as follows. The tree stage's figures are on
placement parasitics and sign-off's on the extracted wires.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Run
   * - slice, register arrival, tree stage
     - 254.2 to 297.1 ps, mean 269.8 ps
     - not recorded
     - S11
   * - slice, SRAM clock arrival, tree stage
     - 290.7 to 302.5 ps
     - not recorded
     - S11
   * - slice, register arrival at sign-off
     - 243.1 to 284.0 ps, mean 260.0 ps
     - 135.5 to 172.5 ps, mean 150.2 ps
     - S12
   * - slice, clock skew, port skew, clock slew (sign-off)
     - 40.9, 24.0, 17.0 ps
     -
     - S12
   * - slice, clock tree path arcs of its Liberty views
     - 199.2 to 251.9 ps, mean 225.6 ps
     - 118.2 to 163.6 ps, mean 140.9 ps
     - S11's views, read in T10 and T11, and S13's in T13
   * - top, register arrival, tree stage
     - 432.5 to 461.4 ps (T10), 455.0 to 488.9 ps (T11), 421.2 to 440.9 ps
       (T13)
     - 239.1 to 261.3 ps (T10), 253.8 to 285.1 ps (T11)
     - T10, T11, T13
   * - top, arrival at the slices' clock pins, tree stage
     - 205.3 to 205.8 ps (T10), 217.8 to 218.3 ps (T11)
     - 122.7 to 123.2 ps (T10), 129.3 to 129.8 ps (T11)
     - T10, T11
   * - slices' registers against the top's port registers, tree stage
     - 10.4 ps early (T10), 22.0 ps early (T11)
     - 13.6 ps late (T10), 5.5 ps late (T11)
     - T10, T11
   * - top, register arrival on the extracted wires
     - 475.1 to 594.2 ps, mean 520.9 ps (R1); 499.5 to 590.6 ps, mean
       530.2 ps (T13)
     - 270.8 to 378.4 ps, mean 308.1 ps (R1); 283.4 to 374.5 ps, mean
       309.9 ps (T13)
     - R1, T13
   * - top, clock skew, port skew against 45.45 ps, clock slew
     - 119.1 ps, port skew 45.29 ps, clock slew 85.5 ps at TT on one leaf's
       five registers (R1); 91.1 ps, 30.6 ps and 42.3 ps (T13)
     - port skew 36.6 ps (R1), 25.8 ps (T13)
     - R1, T13
   * - slices' registers, flat timing of both levels
     - means 512.7, 503.8, 493.5 and 497.6 ps, each slice within 40.3 ps
     - means 326.6, 318.7, 311.0 and 314.7 ps, each within 36.9 ps
     - R1
   * - every register of both levels, flat timing
     - 475.1 to 594.2 ps (119.1 ps)
     - 270.8 to 378.4 ps (107.6 ps)
     - R1
   * - slices' clock insertion, and against the top's registers
     - 492.5 to 511.3 ps (the top's 266.9 to 285.7 ps and the slice's
       225.6 ps), -9.7 to -28.5 ps
     - not recorded
     - R1
   * - top, ``ring_clk`` register arrival, tree stage
     - 290.8 to 305.5 ps
     - not recorded
     - T13
   * - top, ``ring_clk`` register arrival at sign-off
     - 264.0 to 301.8 ps, mean 279.7 ps
     - 139.2 to 165.9 ps, mean 150.1 ps
     - T10

The slice's Liberty views are written on the extracted wires without a
driving cell on the clock port, and their arcs give the earliest and latest
register arrival. The top's tree stage balances on their mean, 225.6 ps at
SS. Sign-off drives the slice's clock port with a ``BUFx2_ASAP7_75t_R``, as
the slice's constraints do, and reads a mean of 260.0 ps (S12). How much of
the 34.4 ps between the two that driver accounts for is not yet measured.

The views' data checks follow the slew at the slice's input pins. From commit
7f43de5 each view is written five times a corner, with every data input at 0,
40, 80, 160 and 320 ps, and each setup, hold, recovery and removal check is a
table over the constrained pin's transition; every input pin carries the
kit's 320 ps as its ``max_transition``, which the top's repair and sign-off
hold. Before, the checks were single numbers timed at no slew and the pins had
no limit: in T13, 373 of the slices' 1,392 input pins were over 320 ps at SS,
and the stream input's write data into ``u_slice3``, 808 ps at the pin, read
+26.2 ps at the top and -72.3 ps in flat timing (run record Release 1.0,
section The slice's views and the slew at the slices' pins).

The window of 45 ps is met for each slice's mean in the tree stage of T10 and
T11, and on the extracted wires ``check_targets`` finds each slice's
insertion within it (T10, T13). It is not met between single registers. In
T13, after the clock Vt trim, the routed clock puts the top's registers at
499.5 to 590.6 ps at SS, against 421.2 to 440.9 ps in its tree stage, and
spreads the registers of both levels over 99.0 ps, against the 50 ps that the
specification allows. Flat timing of both levels (T13) reads setup -72.3 ps
at SS into ``u_slice3``'s ``strm_wdata1`` inputs from the stream input's
``issued_entry`` register, the stream input's write data crossing the die to
the east slice, -41.3 ps into ``u_slice2``, and -30.5 ps from ``u_slice0``'s
reduction output into ``u_reduce``. The top's sign-off, which times the
slices by their views, reads -24.2 ps. The ``ring_clk`` tree meets its port
skew with 22.1 ps at SS against 500 ps (T10), and T13's sign-off passes it.

In R1 (release 1.0) the clock Vt trim put the top's registers at 475.1 to
594.2 ps at SS, against 434.7 to 469.5 ps in its tree stage, and the registers
of both levels spread over 119.1 ps. Flat timing reads setup -12.4 ps at SS,
still worst on the stream input's write data into ``u_slice3``, and hold
-8.0 ps; the top's sign-off, now reading the slices' checks over input slew,
meets setup with +0.04 ps and hold with +1.8 ps.

In T14d, after the sign-off ECO and the clock trim, the top's registers lie
at 482.7 to 595.3 ps at SS and the registers of both levels spread over
120.2 ps. Flat timing of both levels meets setup (+2.9 ps at SS; worst path
across a slice's edge +3.6 ps) and hold (+2.8 ps at SS, +3.2 ps at FF) in
both modes; the top's sign-off meets setup with +2.89 ps and hold with
+3.2 ps, and passes. T14c, without the clock trim's output guard, read
-1.2 ps in flat timing on the output port ``m_axis_tvalid``, whose budget
flat timing counts from a slice register.

Resets
~~~~~~

Both resets are active low and synchronous to their own clock, and each passes
through a two-flop reset synchronizer in its domain that ``test_mode``
bypasses. No port accepts a transfer while the logic behind it is in reset,
including the synchronizer's cycles. Every clock gate's enable includes its
domain's reset, so gated registers see the synchronous reset.

Each domain holds its internal reset until the other domain has seen it. The
core reset is released only after the ring domain has answered it through a
synchronizer, and the ring reset likewise. A core reset shorter than a
``ring_clk`` period is therefore stretched, and the ring side always learns of
it. While the ring domain is itself in reset, a core reset is held until the
ring reset ends, so ``ring_clk`` must run for the core to leave reset.

A core reset alone leaves the ring node forwarding and the ring-domain
registers intact, and leaves the sequencer halted until it is started over the
ring. A command that was pending when the core reset began is answered with
status 1. A ring reset alone leaves a running program running and clears the
ring-domain registers.

The stream input keeps a flag that shows whether an input block is open, that
is, a beat has been accepted and its ``s_axis_tlast`` has not. A core reset
alone leaves the flag unchanged, and a reset of both domains together clears
it. After a core reset the input discards beats up to and including the next
``s_axis_tlast`` only if the flag was set, so a block that starts after the
reset is processed.

Ring commands cross to the core with a four-phase handshake. The ring side
raises a request with the command held stable, the core executes it once on
the request's rising edge and raises an acknowledge with its status and read
data held stable, and both return to idle in turn. Both halves pass through
two-flop synchronizers.

Test
----

Every flop is a scan flop. ASAP7 has no scan flop with an asynchronous reset,
so every reset is synchronous. Each slice has two chains of about 860 flops.
The top's own core flops (about 4,500) form five chains of about the same
length and its ``ring_clk`` flops (about 600) one more, so ``scan_in`` and
``scan_out`` have 14 bits: bits 7:0 are the slices' chains (slice ``s`` on
bits ``2s`` and ``2s+1``), bits 12:8 the top's core chains and bit 13 the
``ring_clk`` chain. No chain mixes clocks or ends on a
synchronizer's first stage. Scan ports are declared in the RTL with outputs
tied low until insertion. Clock gates use the kit's ICG cell with its test
enable on ``scan_en``.

Memory BIST
~~~~~~~~~~~

Every SRAM has a BIST collar. Five engines run March C-
(``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``) with a
solid background: one in each slice over its four banks in parallel and one in
the top over the program memory and the lookup table. ``mbist_start``, or the
BIST start command, starts all five. BIST starts only while the sequencer is
halted and both stream ports are idle (no input block open, no beat waiting in
the input's port buffer, drain finished and output FIFO empty). A start at
any other time is refused with error code 5. During BIST ``s_axis_tready`` and
``m_axis_tvalid`` are held low.
``mbist_done`` rises when all five have finished and ``mbist_fail`` shows
whether any macro failed. Both hold until the next accepted BIST start or core
reset. The failing macros are readable over the ring. The sequencer stays
halted afterwards, because the program memory and the table then hold test
patterns and must be reloaded.

Floorplan
---------

Slice
~~~~~

The slice is 1:2 and tall. Its core is sized from the synthesized netlist so
that cells and macros fill 54% of it after placement::

    core area = (1.10 x synthesized cell area + 2,809 um2) / 0.54

The four banks (16.72 by 42 um each) take the 2,809 um2, and the factor 1.10
allows for the scan flops, taps and repair buffers that the flow adds after
synthesis. The core's width is the square root of half that area in whole
sites (0.054 um), the die adds a margin of 1.08 um on each side, and the die's
height is twice its width in whole rows (0.27 um).

The banks, whose pins lie on one edge on M4, stand in two stacks of two
against the west and east core edges at the north end. The west stack is
mirrored (``MY``) and the east stack is not (``R0``), so that the pins of all
four face the central spine. Each bank's origin lies on a row and on the M4
pitch, so that its pins sit on tracks, and a halo of 2.16 um keeps cells off
its edges. The spine is meant for the bank wrappers and role select and the
south half for the two lanes, next to the pin edge, because operands and
results cross that edge every cycle. No fence holds them there.

All 658 signal pins lie on the south edge on M5, on every second track
(0.096 um), in the order of the data flow to the strip from west to east:
``bank_``, ``rd_``, ``lane_``, ``ctl_``, the clock, reset, test and BIST pins,
``res_``, ``red_`` and ``strm_``. The supply pins are the M6 straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - As built
     - Run
   * - die
     - 1:2
     - 73.01 x 146.07 um (1:2.001), 10,664 um2
     - S11, S13
   * - core
     -
     - 70.85 x 143.91 um, 10,195.7 um2
     - S11, S13
   * - utilization, cells, taps and macros
     - 54%
     - 54.8%
     - S11, S13
   * - cell area without macros
     -
     - 2,731.58 um2
     - S11, S13

The database of S11 is the one that S12 signed off on the current RTL, and
S13 rebuilt it from an empty build to the same figures.

Top
~~~

The top is a 2.5:1 rectangle, long east to west. Its height follows from the
slice row against the north edge and a strip of 56 um below it, in whole rows
with margins of 2.16 um, and its width from the ratio, in whole sites::

    height = 4.32 + 0.27 x ceil((146.07 + 56) / 0.27)       = 206.55 um
    width  = 4.32 + 0.054 x round((2.5 x 206.55 - 4.32) / 0.054) = 516.40 um

The slices stand in one row against the north core edge. Their pitch is the
slice width plus the 12 um channel, rounded down to 0.432 um, the common step
of sites (0.054 um) and M5 tracks (0.048 um), so that every slice lands on the
top's rows and its pins on the top's tracks. That gives a pitch of 84.672 um
and channels of 11.66 um. The row of four slices is 327.02 um long and
centred, which leaves about 92 um of core at each end. The strip below the row
is 56.16 um (208 rows) high.

The strip holds the crossbars, address generators, reduction tree and
accumulator, BIST controller and ring node. Its height follows from the
horizontal wiring at its centre: about 512 read-crossbar wires, 256
write-crossbar wires, 256 stream wires and about 250 control wires, at about
22 usable tracks per um on M4 and M6, which need about 58 um. It was planned
at 56 um, and the trial global route of T3 kept it there. It routed without
overflow, with the strip's
centre near full capacity and the rest at about half. A lower strip would
overflow there, and a higher one would change the die, which the ratio and
the slice row fix. The global route still needs extra iterations to reach
zero overflow, 17 of its 50 in T10, 14 in T11 and 12 in T13, so the margin
is thin.

The west end holds the stream input and the lookup table, next to the strip,
and the east end holds the stream output, the program memory and the
sequencer. The lookup table (33.25 by 84 um) stands in the south-west corner
of the core, mirrored, and the program memory (16.72 by 84 um) in the
south-east corner, unturned, so that both face the strip with their pins.
Both are taller than the strip and rise beside the slice row. During global
placement, fences hold the stream input and the lookup path in the west end
and the stream output and the sequencer in the east end. The top is placed at
a density of 0.35, so that its logic spreads over the strip.

Channels hold no logic but decap and the grid's via stacks. After the taps,
every free site in the channels' rows takes a decap or filler cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - As built
     - Run
   * - die
     - 2.5:1
     - 516.40 x 206.55 um (2.500:1), 106,663 um2
     - T13
   * - core
     -
     - 512.08 x 202.23 um, 103,558 um2
     - T13
   * - utilization, cells, taps and macros
     -
     - 50.3%
     - T13
   * - channels
     - at most 12 um
     - 11.66 um
     - T13
   * - strip height, in the core
     - 56 um
     - 56.16 um
     - derived from the die
   * - cell area without macros
     -
     - 4,961.27 um2
     - T13
   * - signal pins on their edges
     - all
     - 369 of 369
     - T13

T11 keeps this floorplan, with the same die, slice row and macro places, and
T13's sign-off and ``check_targets`` find the same die, core, channels and
pin sides. T13's cell area is 148 um2 above T10's, with 1,307 more placed
cells (37,772 against 36,465).

The pins of the top and their places are given in the integration notes.

Power grid
----------

The supply is 0.7 V. The slice has M1 and M2 followpins, M5 straps that also
cross the SRAMs to reach their M4 supply pins, and M6 straps that are its
block pins. The top adds M7 straps over the whole die, landing on the slices'
M6 pins, and M8 and M9 meshes fed from bumps. Every strap comes as a pair of
one VDD and one VSS strap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Slice
     - Top
   * - M1, M2
     - followpins, 0.018 um
     - followpins, 0.018 um
   * - M5
     - 0.12 um, 0.072 um apart, pairs every 5.4 um, placed clear of the bank
       edges, and one more pair at the east edge
     - 0.12 um, 0.072 um apart, pairs every 5.4 um, placed clear of the
       memories' edges
   * - M6
     - 0.288 um, 0.096 um apart, pairs every 5.4 um, the block's supply pins
     - 0.288 um, 0.096 um apart, pairs every 5.4 um
   * - M7
     -
     - 0.544 um, 0.544 um apart, pairs every 10.584 um (an eighth of the
       slice pitch), one pair centred on each slice, landing on the slices'
       M6 pins
   * - M8, M9
     -
     - 1.6 um, 1.2 um apart, pairs every 6.25 um (an eighth of the bump
       pitch), M8 east to west and M9 north to south, to the die edge

The extra M5 pair at the slice's east edge was added after S8, whose worst
drop sat among the stream inputs' hold buffers 5 um east of the last pair.
The top's M8 and M9 pairs stood 25 um apart up to T10, whose drop at peak was
2.885%, most of it in that mesh and in 4.5 um of slice M6 between the slice's
centre line, where the sign-off's solver draws a hardened block's current,
and the nearest M7 strap. The denser mesh and the M7 pair over each slice's
centre took an estimate of T10's drop, from the sign-off's own resistances
and instance powers, to 1.033% (VDD) and 1.022% (VSS), and T13's sign-off
reads 1.037% and 1.023% on the grid as built.
The vias above M6 use a cut pitch of 0.08 um (0.114 um between M8 and M9),
because the default arrays break the deck's cut spacing.

VDD and VSS bumps alternate on a 50 um area array centred on the die. On the
top's die that is 10 columns by 4 rows, 40 bumps, with VDD at the south-west
bump. An M9 pair runs under each bump column and seven more between
columns, and the M8 pairs likewise under and between the rows. Each bump's
pin lies on the nearest M9 strap of its own net, 1.4 um from the bump's
centre. The meshes run to the die edge so that
the outer bumps land on full straps, but the supply enters only at the bumps.
The integration notes give the bump map.

The drop limit is 3% of 0.7 V per rail at 1.25 times peak power, which is 2.4%
at peak power, since a static drop scales with current. The drops of the two
levels add, so the slice gets 0.4% (2.8 mV) and the top 2.0% (14.0 mV) at
peak, 0.5% and 2.5% at 1.25 times peak. The top gets the larger share because
the bumps of one rail stand 71 to 100 um apart on the alternating array and
M9 is thin.

SRAM power at one access per cycle is 2.5 mW per ``fakeram_256x64``, 4 mW for
the program memory and 7 mW for the lookup table. The kit's Liberty already
gives each clocked macro 2.96 mW of clock energy at 1.1 GHz, which covers a
bank's estimate, so only the program memory and the lookup table get their
estimates added.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - slice, power in the peak window
     -
     - 21.3 mW, of which SRAMs 12.5 mW
     - S12, S13
   * - slice, static drop at peak power
     - 0.4% (2.8 mV)
     - 0.386% (2.70 mV)
     - S12, S13
   * - top, power in the peak window
     -
     - 121.8 mW at TT, the slices included
     - R1
   * - top, static drop at peak power, T10's grid
     - 2.0% (14.0 mV)
     - 2.885% on VDD (20.2 mV), 2.689% on VSS
     - T10
   * - top, static drop at peak power, the grid as built
     - 2.0% (14.0 mV)
     - 1.042% on VDD (7.3 mV), 1.025% on VSS (7.17 mV)
     - R1
   * - both levels, drop per rail at 1.25 times peak
     - 3% (21 mV)
     - 1.707% on VDD (``u_slice1``), 1.599% on VSS (``u_slice2``)
     - R1

Before the east pair, S8 dropped 0.498% on VDD and 0.552% on VSS. On the
grid as built, T13's sign-off puts the top's worst drop on VDD at the program
memory (``u_seq/u_program/u_ram``) and on VSS at the lookup table
(``u_lookup/u_table/u_ram``). The earlier estimate and the slice's 0.386%
give 1.42% at peak and 1.77% at 1.25 times peak on VDD, if the worst drops of
the two levels add, against 2.4% and 3%. The report at 1.25 times peak adds,
for each slice instance, the top's drop at the instance to the slice's own
worst drop: on R1 the worst is 1.366% at peak and 1.707% at 1.25 times peak
on VDD at ``u_slice1``, and 1.599% on VSS at ``u_slice2`` (T13: 1.363%, 1.704%
and 1.595%).

Routing layers and cells
------------------------

The slice routes on M1 to M6. The top routes signals on M1 to M7, and M8 and
M9 carry power only. SLVT cells are at most 35% of each level's cells.

The flow routes signals from M2 up. The slice routed on M2 to M6 (S11) and
the top on M2 to M7 with its clock on M5 to M7 (T10, T11), each with no
router violations. T13 routed the top's signals on M2 to M7 with no net
above its layers and no violation after its ECO stage. In the top's global
route M2 gives up 35% of its capacity and M3 to M7 25%, because M2 carries
the strip's pin access and held most of the violations of the top's first
router pass (T4). SLVT cells are 9.7% of the top's cells (R1; 8.6% in T13)
and 7.8% of the slice's (S11, S13, R1). R1 routed the top with no router
violation after its ECO stage.
