Slice synthesis mapping (S1 to S3)
==================================

S1 was the first placement of the full slice RTL at 909 ps. Setup missed by
169 ps, all on stage 8 of both lanes' multipliers, from the tree's held
carry-save rows to the 34-bit results::

    slack_ps depth  wire_um  startpoint -> endpoint
    -168.9   30     67.2     lane[0].u_lane/u_cmul/tree[0].held[70]$_DFF_P_/QN -> lane[0].u_lane/re8[33]$_DFF_P_/D
    -162.1   30     67.8     lane[0].u_lane/u_cmul/tree[0].held[70]$_DFF_P_/QN -> lane[0].u_lane/re8[32]$_DFF_P_/D
    -151.6   30     63.2     lane[1].u_lane/u_cmul/tree[0].held[73]$_DFF_P_/QN -> lane[1].u_lane/re8[33]$_DFF_P_/D

Thirty levels for the last compression level and a 34-bit add showed that the
final adder had been mapped as a ripple chain. ABC's default script, run at the
clock period, recovers area on paths that it believes have slack, and it does
not see the wire or the derates. A prefix adder written in the RTL came out
slower under the same script, so the RTL keeps ``+`` and the fix went into the
synthesis script.

The runs in between were judged at placement, one setting at a time:

.. list-table::
   :header-rows: 1

   * - Synthesis setting
     - Slice WNS after placement (ps)
   * - default ABC script at the period (S1)
     - -169
   * - default script at 0.7 of the period
     - -78
   * - default script at 0.5 of the period
     - -86
   * - delay-mapping script at 0.7 of the period
     - -5
   * - the same, and ``repair_timing -setup`` before detailed placement (S2)
     - +4
   * - the same, with the slice's port budgets of the specification (S3)
     - +19

S3 is the flow as committed. Two clean runs from an empty build folder gave
the same figures. The worst path is now the Booth encoding at stage 6
(``pre_x5`` to the multiplier digits, 27 levels, 54 um of wire, +19.2 ps).
SLVT is 0.9% of the placed cells and RVT is not used, since its cells have the
areas of LVT and are slower. These are ideal-clock figures before the clock
tree, with the SRAMs' typical views derated by 10%.

Not yet checked: timing after the clock tree and after routing, hold repair,
and the shift mode with stitched chains.
