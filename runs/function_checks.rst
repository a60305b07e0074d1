Function checks (F1)
====================

``signoff run --only lock,design,bench,coverage,mutants`` at both levels, on
commit 961cfb3. The slice is tested where it stands, as the four instances
under the top's bench.

.. list-table::
   :header-rows: 1

   * - Check
     - ``vpu_slice``
     - ``vpu``
   * - bench
     - 15 of 15 items
     - 16 of 16 items, 12 runs, about 3 s of simulation
   * - coverage, lines
     - 100% (273 of 273)
     - 99.3% (1,353 of 1,363)
   * - coverage, branches
     - 100% (112 of 112)
     - 98.2% (638 of 650)
   * - mutants, all
     - 86.7% (26 of 30)
     - 86.7% (26 of 30)
   * - mutants, control
     - 80% (16 of 20)
     - 95% (19 of 20)

The bench prints ``cmul_cycles`` 268, ``add8_cycles`` 524, ``lookup_cycles``
524, ``sum_cycles`` 268 and ``max_cycles`` 524 against bounds of 270, 526,
526, 270 and 526, and the peak workload's window from 1,179.4 ns to
3,993.7 ns.

Two faults in the bench were found on the way. The first mutants run stopped
before drawing any mutant, because ``test=bist`` failed on the RTL as Yosys
reads it::

    ERROR BIST started by mbist_start: during BIST: STATUS reads 00000002, expected 00000102

A probe in that netlist showed the register that samples ``mbist_start``
taking the value that the bench set at the same clock edge, because the clock
reaches it through a net. The bench now drives every input of the design 20 ps
after changing it, and its quiet windows after a reset count the synchronizer,
the hold register and the port gate. The second run caught 25 of 30 mutants
against 26 needed. One survivor held the program memory's march data at one,
which fault-free memories cannot show, so the bench now reads the program
memory and the table back after BIST and drains a bank set, all of which must
be zero.

The survivors of the last runs are analysed, each with the test that catches
it or the reason that none can, in the section Survivors before and after the
fill and reset cases.

A unit bench failure found later
--------------------------------

The periphery's unit bench (``tests/unit/periph``, run ``stream bist``) failed
from commit 6569438 on, with ``ERROR fill_started 1, model count 0`` two
cycles after BIST started, although no beat had been handed over at the port.
The unit benches were not part of CI, so the failure went unseen. The skid
buffer at the stream input took a beat whenever its own ready was set, while
``s_axis_tready`` already fell with ``bist_active``, so a beat offered in the
first cycle of BIST was taken without a handshake and would have been written
twice. The skid buffer's input is now gated with ``bist_active`` as the port's
ready is, the unit bench passes, and CI runs the unit benches
(``make unit``). The top's testbench offers no beat in the cycle that BIST
starts, which is why it passed.

Survivors before and after the fill and reset cases
---------------------------------------------------

The testbench gained a case in ``test=streams`` (fill of a 512-beat block,
which reads ``FILL_LEN`` after a rotation) and the reset cases in
``test=resets`` that the design review lists under Reset cases. The mutants
check was run at both levels before and after, each run with a folder of its
own::

    signoff run signoff/vpu_slice.toml --only mutants --out OUT -j 3
    signoff run signoff/vpu.toml --only mutants --out OUT -j 3

Before, on commit 9bcb5d6, both levels passed with the survivors below. With
the new testbench, both runs first stopped before drawing a mutant, because
``test=resets`` failed on the RTL with no mutant on (see Design review,
section Reset cases). The top's run printed::

    ERROR mutants      0 of 1 items passed, 89 s
            error run: with no mutant on, run test=resets of vpu_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 2 errors, after: ERROR ring reset alone in ring and stream traffic: ring_out_valid is high at ring_clk edge 5 with ring_rst_n low (cycle 1462 of the case, 13270.300 ns)

The after column of the table comes from a copy of the tree with the RTL of
commit 9bcb5d6 and this testbench, in which only the two checks that failed
judged ``m_axis_tvalid`` and ``ring_out_valid`` from one edge later. In that
copy the slice kept 26 of 30 and 16 of 20, and the top went from 26 of 30 and
19 of 20 to 26 of 30 and 20 of 20.

Once the two valid outputs closed with the reset (commit 7b083ee) and the BIST
select was registered beside each macro (commit 726ead7), the top's run on
the real RTL passed with 86.7% of all (26 of 30) and 95% of control (19 of
20). The RTL change moves the draw, so the numbers differ from the table's:
the survivors are the access enable (10), the reset value of ``access_sel``
(18), ``mbist_fail`` stuck at 0 (22) and the reset value of ``valid5`` (23),
the same four as before, and a new control survivor, 112, ``out_valid``
stuck at 1 in the skid buffer's ``out_stalled = out_valid && !out_ready``.

Survivor 112 is not equivalent. With ``out_valid`` forced to 1,
``out_stalled`` is ``!out_ready`` alone, so it differs from the design only
while the output register of the skid buffer is empty and the fill side is
not ready. A beat that arrives then goes to the skid register instead of the
output register, ``s_axis_tready`` falls after one beat instead of two, and
``port_valid`` rises one cycle after ``port_ready`` instead of before it. This
happens when the next block starts after a pause while a complete fill waits
for its rotation. ``fill_started`` then reads 0 in the second cycle after the
rotation that opens the port, although a beat of the new block has been
accepted, and a flush rotation decided in that cycle does not wait for the
fill (see Specification, section Rotation).

``test=streams`` has a case for this, flush rotation behind a rotation, next
block held at the port. It sends a block of four beats, waits 20 cycles,
sends a block of six beats and then runs ``ROT 2, 0, 0``, ``ROT 2, 1, 0`` and
``HALT``. The cycles below count from the one in which the first rotation is
decided (cycle R).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Design
     - Mutant
   * - first beat of the second block
     - taken into the output register, ``port_valid`` high
     - taken into the skid register, ``port_valid`` low
   * - next cycle
     - second beat taken into the skid register, then ``s_axis_tready``
       falls
     - no beat taken
   * - R + 2
     - ``port_ready`` high, ``fill_started`` 1, the flush rotation waits
     - ``port_ready`` high, ``fill_started`` 0, the flush rotation is
       decided with a fill length of zero
   * - after halt
     - the flush rotation finds the six-beat fill complete and acts as an
       ordinary one, ``FILL_LEN`` reads 6
     - ``FILL_LEN`` reads 0

The mutation was applied by hand to a copy of the RTL (line 22 of
``vpu_skid.sv`` reading ``assign out_stalled = 1'b1 && !out_ready;``), and
the bench was built with Verilator with the options of the bench check, once
on that copy and once on the unchanged RTL, and run from the root of the
tree. RTL is the folder of the RTL used, RTL_FILES the files of
``designs/vpu.json`` taken from it, and OUT a build folder::

    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
      -DUNIT_DELAY= --Mdir OUT/obj --cc --main --exe --prefix Vbench \
      --top-module vpu_tb -o bench --x-initial unique --x-assign unique \
      -Itb -IRTL tb/models/*.v RTL_FILES \
      tb/vpu_tb_pkg.sv tb/vpu_ring_host.sv tb/vpu_stream_source.sv \
      tb/vpu_stream_sink.sv tb/vpu_tb.sv
    make -C OUT/obj -f Vbench.mk -j 2
    OUT/obj/bench +verilator+seed+1 +test=streams +seed=1 +period_ns=0.909

On the mutant both ``test=streams`` runs fail and the other ten pass::

    ERROR flush rotation behind a rotation, next block held at the port: after the flush rotation: FILL_LEN reads 00000000, expected 00000006 in the bits ffffffff (cycle 40 of the case, 6898.100 ns)
    BENCH FAIL: 1 errors

On the unchanged RTL all twelve runs of ``designs/vpu.json`` end with
``BENCH PASS``. The case also fails if no beat, or more than two, of the
second block is taken before the program starts, because with no beat taken
a flush rotation that does not wait would be correct. That check was seen to
fail on a copy of the bench whose source held the second block back::

    ERROR flush rotation behind a rotation, next block held at the port: 0 beats of the next block taken behind a complete fill, expected 1 or 2 (cycle 165 of the case, 6843.406 ns)

With this case the top's mutants check was run again, on the RTL of commit
fd2b4c9, from the root of the tree::

    signoff run signoff/vpu.toml --only mutants --out OUT -j 3

It passed with 86.7% of all (26 of 30) and 100% of control (20 of 20)::

    PASS  mutants      2 of 2 items passed, 592 s

The RTL of commit 6fc1e1f moves the draw again. The skid buffer's mutant is
number 111 in this run and is caught by ``test=streams,seed=1`` with the
``FILL_LEN`` error above. The survivors are 10, 18, 22 and 23, the four of
the table that follows under their earlier numbers 10, 19, 23 and 24. The
slice's mutants check was not run again.

.. list-table::
   :header-rows: 1
   :widths: 8 5 27 12 48

   * - Level
     - No.
     - Mutant
     - Before, after
     - Test or reason
   * - ``vpu``
     - 92
     - ``vpu_stream_in`` bit 9 of ``fill_count`` stuck at 0 before a
       rotation
     - survived, caught
     - ``test=streams`` (fill of a 512-beat block): ``FILL_LEN reads
       00000000, expected 00000200``
   * - ``vpu``
     - 112
     - ``vpu_skid`` ``out_valid`` stuck at 1 in ``out_stalled``
     - survived, caught
     - ``test=streams`` (flush rotation behind a rotation, next block held
       at the port): ``FILL_LEN reads 00000000, expected 00000006``
   * - ``vpu``
     - 10
     - ``vpu_core_regs`` ``access_ce`` inverted in the access state
     - survived, survived
     - Equivalent. Yosys inverts the held value outside the access state,
       so ``access_ce`` toggles in every cycle in ``IDLE`` and ``CONTROL``.
       The macro pins follow it only while ``access_en`` is high, which
       leaves the first cycle of an access (step 0). There the toggle can
       add a read of the access's own row with the write enable low, one
       edge before the access's own read or write at the same row. The
       answer takes the macro output two edges after that access, and the
       sequencer and the lookup read a macro before they use its output.
       For example, a ``PROG_DATA`` read of row 5 entered with the enable
       toggled high reads row 5 at the step 0 edge and again at the step 1
       edge, and the answer takes the second read.
   * - ``vpu``
     - 19
     - ``vpu_stream`` reset value of ``access_sel`` inverted
     - survived, survived
     - Equivalent. The select holds the wrong value only in the first cycle
       after a reset, when the access enable is low, and each bank and the
       slice's read register use it only with the enable.
   * - ``vpu``
     - 24
     - ``vpu_lookup`` reset value of ``valid5`` inverted
     - survived, survived
     - Equivalent. The table is read during and just after the reset, and the
       lookup result registers take an entry, which the next lookup
       overwrites before any write uses them.
   * - ``vpu``
     - 23
     - ``vpu_bist_ctrl`` ``mbist_fail`` stuck at 0
     - survived, survived
     - Not equivalent, but only a failing macro shows it. The sign-off bench
       runs on the kit's fault-free models and may not reach inside the
       design. The fail path is shown outside sign-off by
       ``make bist_netlist_bad``, whose stuck-bit models fail BIST on the
       netlist. Caught since the BIST run has a stuck bit in the program
       memory (section A faulty macro in the BIST run).
   * - ``vpu_slice``
     - 6
     - ``vpu_slice_reduce`` lane 1 valid inverted in ``enable6``
     - survived, survived
     - Equivalent in the top. Lanes are valid from lane 0 up, so lane 1 is
       never valid without lane 0, and with no lane valid only registers open
       whose values no later partial uses. Only a bench of the slice alone
       could drive lane 1 valid without lane 0.
   * - ``vpu_slice``
     - 12
     - ``vpu_cmul`` sign of the highest Booth digit of the negated multiplier
       stuck at 1
     - survived, survived
     - Equivalent. The digit differs only for a pre-processed part below
       -32,768, which the pre-processing cannot produce from 16-bit parts.
   * - ``vpu_slice``
     - 24
     - ``vpu_downscale`` bit 9 of an 8-bit imaginary result inverted
     - survived, survived
     - Equivalent in the top. The write crossbar keeps bits 7:0 of each part
       for 8-bit Z types.
   * - ``vpu_slice``
     - 106
     - ``vpu_lane`` arithmetic decode stuck at 1
     - survived, survived
     - Equivalent in the top. The lanes then also compute results during
       reductions, which the write crossbar replaces with the reduction
       words.
   * - ``vpu_slice``
     - 90
     - ``vpu_march`` reset value of ``finishing`` inverted
     - survived, survived
     - Equivalent in the top. The slice's ``mbist_done`` rises after a reset
       until the next start, and the top counts an engine as finished only
       after it has seen its done low since the start.
   * - ``vpu_slice``
     - 103
     - ``vpu_march`` ``mem_ce`` held at 1 between addresses
     - survived, survived
     - Equivalent. ``mem_ce`` is 1 whenever the engine runs.
   * - ``vpu_slice``
     - 105
     - ``vpu_march`` ``element != 5`` inverted for ``data``
     - survived, survived
     - Equivalent. At each element change ``data`` already holds the value
       that the next element reads first, as March C- writes it last.
   * - ``vpu_slice``
     - 17
     - ``vpu_march`` first operation of each element after the first made a
       write
     - survived, survived
     - Not equivalent, but with fault-free banks the write stores the value
       already held and no output changes. Only a faulty bank model shows it.

The RTL of commit 48731cc (the output FIFO's two output registers) moved
the draw once more. ``signoff run signoff/vpu.toml --only
lock,design,bench,coverage,mutants -j 3`` on it passed every check, the
mutants with 86.7% of all and 100% of control (541 s); the survivors are 10,
18, 22 and 24, the same four as in the table (``access_ce``, the reset value
of ``access_sel``, ``mbist_fail`` stuck at 0 and the reset value of
``valid5``). No mutant of the new output registers survived. The bench's
throughput figures did not move (``cmul_cycles`` 268, ``add8_cycles``,
``lookup_cycles`` and ``max_cycles`` 524, ``sum_cycles`` 268).

The mutants of the slice are drawn in ``u_slice0`` and judged through the
top's testbench, so five of the slice's survivors change only slice outputs
that the top does not use. The slice has no bench of its own in its
sign-off configuration.

A faulty macro in the BIST run
------------------------------

The survivor ``mbist_fail`` stuck at 0 (``vpu_bist_ctrl``, line 87) was left
because the sign-off bench ran BIST only on fault-free macro models. The
program memory's model (``tb/models/fakeram_256x128.v``) now takes a stuck
read bit from plusargs: ``+stuck_row`` and ``+stuck_bit`` name the bit,
``+stuck_value`` its value and ``+stuck_from_ns`` the time from which it
sticks. Without ``+stuck_row`` the model is unchanged. The bench's BIST run
is now::

    +test=bist +stuck_row=150 +stuck_bit=93 +stuck_value=0 +stuck_from_ns=10000

Its fault-free checks end by 8,889.7 ns and pass as before. A last check,
BIST finds a stuck bit in the program memory, then starts BIST by
``mbist_start`` and expects ``mbist_done`` and ``mbist_fail`` high, STATUS
``0x602`` and ``BIST_FAIL`` ``0x10000`` (bit 16, the program memory), held
for 20 cycles. It fails if the earlier checks run past the fault's time.
The bench (``signoff run signoff/vpu.toml --only lock,design,bench``) passes
with 16 of 16 items, and the run also passed in the sign-off's gate-level
command, rebuilt by hand on C3's synthesized and final netlists, from three
random starts and from all ones. Without the fault the new check fails with
five errors, and with the bit stuck from time 0 the first, fault-free BIST
fails.

The top's mutants check (``--only mutants -j 4``) was run on a clean clone of
e34e655 and on the tree with the new bench. The same 54 mutants were drawn.

.. list-table::
   :header-rows: 1

   * - Bench
     - All
     - Control
     - Survivors
   * - e34e655
     - 86.7% (26 of 30)
     - 100% (20 of 20)
     - 10, 18, 22, 24
   * - with the stuck bit
     - 90% (27 of 30)
     - 100% (20 of 20)
     - 10, 18, 24

Mutant 22 (``mbist_fail`` stuck at 0) now fails the BIST run with
``mbist_fail is low``, STATUS ``0x202`` instead of ``0x602``. The other
three are the equivalent survivors of the table above (``access_ce``, the
reset values of ``access_sel`` and ``valid5``). Only the program memory's
fail bit is checked with a fault in the sign-off bench; the banks' bits 0 to
15 and the table's bit 17 are read at zero there and shown failing only by
``make bist_netlist_bad`` on the netlists. The slice's bench runs plain
``+test=bist`` and has no faulty macro.
