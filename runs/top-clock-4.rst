.. ----------------------------------------------------------------------------
.. top-clock-4.rst  H-tree pair buffers at the branch points
.. ----------------------------------------------------------------------------

================================================================
top-clock-4: pair buffers at the branch points, no column buffer
================================================================

Built as top-clock-3, from the grid stage, on a working state that no commit holds. The corridor now starts at the
west channel's east edge, and the H-tree was changed as below.

1 Change
========

Each half's BUFx24 moved from 60 um beside the centre to the middle of its column pair, and drove the four slice pins
of that pair directly, 82 um either way, with no column buffer. This was meant to balance the near and far columns and
save a stage.

2 Results
=========

The route was clean of overflow, and the west channel went back to 93.1% of its tracks, so the corridor's rows in
that channel had caused top-clock-3's markers there. The clock was slower:
::

  insertion delay   632.1 ps at u_slice_3/u_parser.u_context.u_state.u_macro/clk, limit 595
  skew over flops   116.2 ps, from u_value_0.u_buffer.out_data[330]$_DFFE_PP_/CLK to u_slice_3/..., limit 100

The last trunk buffer now drove 164 um of leg each way and its taps, and the pair buffers' inputs came at 221.7 and
236.4 ps with 86 and 113 ps of slew. The levelling also put one delay cell (BUFx4f) between each pair buffer and the
column's two slice pins, 21 fF, so the slices took a slow edge. The slice pins were reached at up to 348.2 ps. The
router left 36 markers (Rect Only on M6 beside the corridor). The column buffers came back in top-clock-5.

3 Not checked
=============

No sign-off check ran on this layout.
