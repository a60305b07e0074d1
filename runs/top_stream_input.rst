Top stream input port (T1 to T3)
================================

T1 placed the top with the slice's abstract and missed setup by 106 ps. The
worst paths started at the stream input port on the west edge::

    slack_ps depth  wire_um  startpoint -> endpoint
    -106.3   13     442.7    s_axis_tvalid -> u_stream/u_stream_in/s_axis_tready$_SDFF_PP0_/D
    -104.3   12     437.9    s_axis_tvalid -> u_stream/u_stream_in/port_beats[9]$_SDFFE_PP0P_/D
    -102.0   12     438.8    s_axis_tvalid -> u_stream/u_stream_in/port_beats[8]$_SDFFE_PP0P_/D

The port has only 549 ps after its 360 ps input delay, and the fill logic that
counted beats and computed the next ready sat 440 um away in the strip, 13
levels behind the pin. The plan calls for skid buffers at the stream ports, so
the input now ends in a two-entry skid buffer (``vpu_skid``) whose ready leaves
a register, and the fill logic reads the buffer's registers. Its enable is two
gates from the pin, so the buffer is placed at the west edge. The change let
up to two beats of the next block enter before ``s_axis_tready`` falls after a
complete fill, which the specification now states, and the stream unit test's
model was brought to that rule.

T2, with the skid buffer, met setup by 0.6 ps. T3 is the committed flow, which
holds the stream units, the lookup path and the sequencer in the die's ends by
fences during global placement and uses the slice's final port budgets. It
met setup by 3.9 ps.
Its worst paths are ``m_axis_tready`` into the output FIFO's count (224 um of
wire) and ``bist_active`` fanning out over 400 to 530 um::

    slack_ps depth  wire_um  startpoint -> endpoint
    3.9      12     224.3    m_axis_tready -> u_stream/u_stream_out/u_out_fifo/count[2]$_SDFF_PP0_/D
    7.3      9      407.1    u_control/u_reset_ctrl/core_hold$_SDFFE_PN1P_/QN -> s_axis_tready
    14.5     19     534.8    u_control/u_bist_ctrl/bist_active$_SDFFE_PP0P_/QN -> u_stream/u_stream_in/fill_count[9]$_SDFFE_PP0P_/D

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - T1
     - -106.3
     - -1,571
     - +14.5
   * - T2
     - +0.6
     - 0
     - +21.3
   * - T3
     - +3.9
     - 0
     - +18.1

The slice's timing views were written from its placed database before its
clock tree, so every top figure is an estimate. The margin of a few ps at the
top is thin for the clock tree that follows; ``bist_active`` is the first
candidate for a register stage near its loads.
