Slice scan stitching (S5)
=========================

S5 ran the scan stage (``make slice_scan``, ``flow/scan.tcl``) on the placed
slice of S3 in 20 s. Every flop was already a scan flop with its scan input
tied to its own output. The stage splits the flops by x into two halves and
walks each half in vertical strips, up one and down the next, so that each
chain starts and ends at the south edge where the scan ports are. Each
``scan_out`` gets a buffer, and the tie cell that the RTL left on the scan
outputs is removed.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Stitching wire
     - Longest hop
     - Polarity at ``scan_out``
   * - 0 (west half)
     - 857
     - 1,845 um
     - 39.5 um
     - inverted
   * - 1 (east half)
     - 858
     - 1,696 um
     - 29.5 um
     - true

Every ``SDFH`` flop inverts, so a chain of odd length presents the inverse of
its input. All 1,715 flops and all 13 clock gates take their test enable from
``scan_en``. ``scripts/check_scan_chains.tcl`` traced both chains from port to
port with every flop once; it failed, as it should, on a cut scan input, a
flop moved into the other chain, a loop, the unstitched database and a missing
file.

.. list-table::
   :header-rows: 1

   * - At SS, func mode, ideal clocks
     - S3
     - S5
   * - setup WNS
     - +19.2 ps
     - +11.9 ps
   * - hold WNS
     - +11.4 ps
     - -3.7 ps

The extra scan-input load on functional outputs costs 7.3 ps on the worst
path. The hold misses are on the two ``scan_in`` ports' first flops, whose
minimum input delay is zero; flop-to-flop scan paths have at least 40 ps.
Open: the clock-tree stage still reads the unstitched database of S3, the
hold repair of the scan inputs, the scan enable's buffer tree, and the scan
shift simulation.
