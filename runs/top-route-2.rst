.. ----------------------------------------------------------------------------
.. top-route-2.rst  Top global route with the lane bands reordered
.. ----------------------------------------------------------------------------

============================================================
top-route-2: the top's global route with the punt band inner
============================================================

Run ``make top-route`` at commit 18ad97b, 4 threads, with the slice rebuilt from synthesis at the same commit. The
slice's west and east edges now hold the lanes from the inner end as punt, ingress, egress and value (commit ef0c6e3),
the order that the trial of top-route-1 proposed. The slices stand as the abstract and SS view of the placed slice, so
every figure is an estimate.

1 Result
========

The overflow fell from 36,295 to 2,449 tracks, and no channel is over its tracks at its worst cut any more. The busiest
cuts are these.

===============  ========  ===========  ===========  ======
Channel          Span      top-route-1  top-route-2  Tracks
===============  ========  ===========  ===========  ======
west             row 0     449          728          771
west             row 1     911          703          771
south            column 0  768          627          742
north            column 0  633          663          740
middle, across   column 0  164          414          740
===============  ========  ===========  ===========  ======

The remaining 2,449 tracks of overflow lie in gcells at the channels' ends and corners, which the per-channel cut
report does not show, so the check of finding R7 still fails. The trial of top-route-1 on a scratch abstract reached
179; the difference has not been traced.

2 Timing
========

Timing is read on the route's database by the flow's report step, at SS with ideal clocks and placement wires, with the
flow's own constraints, in which ``scan_en`` and ``test_mode`` are left free. The figures are far from closed.

=========================  ====================
Figure                     Value
=========================  ====================
top cells                  32,914
setup WNS / TNS            -3,350.6 ps / -9,128.8 ns
hold WNS / TNS             -8.4 ps / -13.3 ns
router's own worst slack   -1,870.5 ps (setup), -8.3 ps (hold)
=========================  ====================

The worst paths start at ``scan_en``, ``test_mode`` and ``rst_n`` at the south edge and cross the die through chains
of 20 or more slew buffers to the slices' reset registers, the APB crossing and the reset synchronizers. In the sign-off
modes ``scan_en`` and ``test_mode`` are held by case analysis, so the scan-enable paths are shift-mode paths on the
functional period here. The reset and scan-enable nets need their own distribution (a registered reset tree from the
synchronizer, and a buffered scan-enable tree timed at the shift period), and the slice views from the placed slice
carry no clock tree (2.1 pF on the clock pin). None of this has been fixed yet.
