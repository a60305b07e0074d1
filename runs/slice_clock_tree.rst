Slice clock tree trial (S4)
===========================

S4 ran the new clock-tree stage (``make slice_cts``, ``flow/cts.tcl``) on the
placed slice of S3, with six threads, in 45 s. The tree is built on the
registers with the SRAMs' clock pins disconnected, and each SRAM is then hung
from the register tree through its own LVT buffer beside its clock pin, as the
SRAMs would otherwise sit on a separate macro tree. Clock wires are estimated
on M5. After the tree the SDC is read again with ``::clock_tree_built`` set,
the clocks are propagated, and setup and hold are repaired at SS with a hold
margin of 20 ps.

.. list-table::
   :header-rows: 1

   * - Figure at SS, propagated clocks
     - S4
   * - setup WNS / TNS
     - -0.5 ps / -0.7 ps (3 paths, ``pre_x5[0]`` to the multiplier digits)
   * - hold WNS
     - +19.2 ps
   * - register clock latency, mean (min to max)
     - 270.0 ps (231.1 to 295.0)
   * - SRAM clock latency
     - 320.5 to 351.6 ps
   * - clock buffers, hold buffers
     - 239, 610
   * - cells, utilization
     - 22,790, 53.7%

A separate session with the FF libraries found hold missed by 22.9 ps (TNS
-1,130 ps) at 135 endpoints, all SRAM inputs. The SRAMs need 50 ps of hold and
are clocked 50 to 80 ps after the registers that drive them, because their
buffers hang from one upper net of the tree. The first two attempts, hanging
the SRAMs on the clock gates' leaves and on the nearest register leaves,
clocked them 366 to 485 ps and 309 to 377 ps late. Hold is repaired at SS
only, because the flow loads one corner a session; the FF repair needs a
session of its own.

Open: clock the SRAMs earlier (a higher tap of the tree), repair hold at FF,
the 189 ps between the clock gates' own tree (126 ps) and the registers, and
the scan enable, which breaks the slew limit at 1,729 pins because its case
value keeps ``repair_design`` away from it. The stage is a trial; the top has
no clock tree yet.

S6: the tree on the stitched chains
-----------------------------------

S6 ran the same stage on the scan-stitched database of S5 (commit d8d851f),
with eight threads. Hold repair now also covers the scan inputs, which took
851 hold buffers against 610.

.. list-table::
   :header-rows: 1

   * - Figure at SS, propagated clocks
     - S4
     - S6
   * - setup WNS / TNS
     - -0.5 / -0.7 ps
     - +1.2 / 0 ps
   * - hold WNS
     - +19.2 ps
     - +15.8 ps
   * - register clock latency, mean (min to max)
     - 270.0 (231.1 to 295.0) ps
     - 266.6 (231.9 to 294.7) ps
   * - SRAM clock latency
     - 320.5 to 351.6 ps
     - 319.4 to 352.5 ps
   * - hold buffers
     - 610
     - 851
   * - cells, utilization
     - 22,790, 53.7%
     - 23,033, 53.9%

The SRAMs are still clocked 50 to 80 ps after the registers, so the FF hold
miss at their inputs found in S4 is expected to remain; it was not checked
again on S6.
