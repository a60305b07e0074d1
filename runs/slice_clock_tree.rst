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
