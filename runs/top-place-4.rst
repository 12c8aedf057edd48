.. ----------------------------------------------------------------------------
.. top-place-4.rst  Top placement with buffers at the slice ends
.. ----------------------------------------------------------------------------

===========================================================
top-place-4: the top's placed timing in func mode, second
===========================================================

Run ``make top-route`` and ``make top-timing`` at commit 78b1103, 4 threads, from the synthesis, floorplan, grid,
scan and global placement stages of top-place-3 and the same slice views (the abstract and SS view of the placed
slice of commit 18ad97b, without a clock tree), so every figure is an estimate. Only the detailed placement and the
global route were run again. Timing is the report of ``make top-timing`` on the detailed placement: SS, ideal clocks,
5% OCV, 28 ps setup uncertainty, wires estimated from placement, and the constraints read in each mode as sign-off
reads them.

1 Result
========

Func setup at placement went from -249.1 ps to -11.6 ps, which meets the target of -47 ps, and the overflow from
225 to 76 tracks, so a route without overflow is not reached. The figures before and after are these.

=================================  ==================  ==================
Figure                             top-place-3         78b1103
=================================  ==================  ==================
func setup WNS / TNS               -249.1 / -45.8 ns   -11.6 / -0.02 ns
func endpoints that miss           691                 2
shift setup WNS / TNS              +529.1 / 0 ns       +547.1 / 0 ns
hold WNS (either mode)             -22.6 ps            -22.5 ps
router's func WNS / TNS            -320.2 / -28.0 ns   +32.0 / 0 ns
global route overflow              225                 76
top cells without tap cells        33,738              36,249
=================================  ==================  ==================

The top-place-3 count of endpoints is the sum of its table of remaining paths. The cell count of 78b1103 is taken
from the placed DEF without tap cells (2,648 end buffers added and 137 buffers removed since top-place-3). Its cell
area (5,957 um2 on that basis) and SLVT share (8.0% of those cells) were counted from the DEF and may not be on the
basis of the figures of top-place-3, so they are not compared.

2 Causes and fixes
==================

Each row is one detailed placement and global route on the placement of top-place-3.

==========================================  =======  ==========  ===========  ========
Step                                        Commit   WNS ps      TNS ns       Overflow
==========================================  =======  ==========  ===========  ========
top-place-3                                 899ae5a  -249.1      -45.8        225
buffer at the slice end of long kept nets   0ee9b6e  -104.0      -1.52        198
no slew buffers ahead of long wires         b27212e  -96.0       -0.70        46
threshold swaps in the sizing repair        ed6ca59  -79.0       -0.49        31
no slew buffers behind long slice outputs   78b1103  -11.6       -0.02        76
==========================================  =======  ==========  ===========  ========

Slice ends. The worst paths of top-place-3 were the port register wires kept whole across a slice on M7. The lookup
keys left slice 0 at 572.6 ps with 1,330 ps of slew, because the slice's port driver (290 ps at its least load of
38 fF in the slice view) drove 93.5 fF of wire. The value lane data reached slice 0 with 867 ps of slew, and the
slice view's setup at ``val_n_data`` grows from 391 ps with a sharp edge to 635 ps at that slew. Each kept net of
over 100 um between its pins now gets one buffer in the channel at the slice pin, after the slice's driver for a
slice output and ahead of the slice's pin for a slice input. The new nets stay closed to repair buffering like the
rest. That placed 1,669 buffers after slice drivers and 979 ahead of slice inputs, and it removed every miss of the
lookup keys, the punt inputs and most of the value lane. The key paths now read:

::

   u_slice_0/lookup_req_key[97]   before: 572.6 ps at the slice pin, AO32 input slew 1,535 ps, slack -201.5
   u_slice_0/val_n_data[438]      after:  setup at the slice pin 436.2 ps, slack +1.2

Slew buffers. Repair had put two or three slew buffers between each value port register and the inverter that
drives its long wire (273 ps from clock to the wire). These 66 buffers are now removed before the sizing repair,
which then grows the register and the driver. The value lane data into slice 0 then meets, and the register side
of its path takes 186 ps.

Threshold swaps. The sizing repair at detailed placement may now also swap a cell to SLVT. It took the value
port's ready logic from -96.0 ps to -79.0 ps.

Ready logic. Slice 0's ``val_n_ready`` left the slice at 435 ps, crossed slice 4 (181 ps of wire) and then passed
an OR2, a slew buffer of fanout 5, an inverter, an OA21 and an AND3 in the value port (-79.0 ps at
``u_value_0.u_buffer.skid_valid``). Repair's slew buffers directly behind the first top gate of a long slice output
are now removed as well (137 buffers in all with those ahead of long wires), and the sizing repair grows that gate.
The skid buffer state then meets with +36.4 ps.

A full setup repair at this step (unbuffering and buffering as well as sizing) was also run. It took buffers out of
the reset distribution, and the reset copies of the punt and egress units missed by up to 2,693 ps, with 294 tracks of
overflow. It was dropped.

3 Remaining paths
=================

Two endpoints miss, the enables of two of value port 0's clock gates, fed by slice 0's ``val_n_ready``:

::

   clockgate$_96/ENA   required 844.6   arrival 856.2   slack -11.6
   clockgate$_100/ENA  required 844.6   arrival 856.2   slack -11.6

Before the last step the worst of these paths read as follows (ed6ca59):

::

   u_slice_0/val_n_ready (kvp_slice)          434.9 ps clock to output in the slice view
   slice_end93492/Y (BUFx12f)                 469.3
   _43919_/A, over slice 4 on M7              649.9   (180.6 ps of wire)
   OR2, slew buffer, INV, OA21, AND3          965.0
   u_value_0.u_buffer.skid_valid D            required 886.1, slack -79.0

The slice's registered ready takes 435 ps to leave the slice, and the top then needs its skid buffer's logic after
a 300 um wire. The wire has no channel between its ends, because the value ports stand in the north
channel and slice 0's second value input faces the middle channel. Placing value port 0 in the middle channel beside
that input would shorten these paths, but its inputs would then cross slice 4 from the north pins against a 424 ps
input budget, and ``value0_rvalid`` feeds the same clock gate enables. That was not tried. The slice's own figures
(435 ps from clock to ``val_n_ready`` and up to 466 ps of setup at ``val_n_data``) are far above what a port
with a register at its pin takes, and are for the slice to mend.

4 Overflow
==========

The global router reports 76 tracks of overflow (31 at ed6ca59), 3 at most on one edge. The channel report's
busiest cuts are the north channel above column 0 (M4 257 of 247 tracks at x = 13 um, beside the value and lookup
ports), the south channel above column 0 (M4 238 of 248 at x = 31 um, at the punt pins) and the west channel
(M3 320 of 333). The overflow moves between these from one placement to the next by tens of tracks, and its cells
were not traced edge by edge. The punt pins were not moved or spread, so that part of the fix remains open.

5 Not checked
=============

The top's RTL and constraints are unchanged, so its unit tests and the bench were not run again. Sign-off was not
run on this placement. Hold (-22.5 ps at ``u_apb_reset_sync`` from ``presetn``) gets no repair at the top while
clocks are ideal, and the slice views carry no clock tree, so clock latency and skew between the top and the slices
are not modelled. The global placement was not rerun, so the changes hold only from detailed placement on, and a
clean rebuild of the top from synthesis with this flow was not made.
