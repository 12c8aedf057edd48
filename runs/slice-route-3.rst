.. ----------------------------------------------------------------------------
.. slice-route-3.rst  Slice with the clock cluster and port buffer fixes
.. ----------------------------------------------------------------------------

=====================================================================
slice-route-3: the frozen slice with its clock and port fixes
=====================================================================

The slice was rebuilt from synthesis at commit 2b61c36 with ``make slice-final slice-corner-views`` at 4 threads
(8 minutes 20 seconds) and signed off whole with ``signoff run signoff/kvp_slice.toml --out build/signoff/kvp_slice
-j 6 --record`` (171 minutes). The RTL and the outline are those of slice-route-2. The flow now counts a clock
gate's pin as four registers in a cluster, bounds a cluster's span at 30 um, and buffers the logic loads of input
ports again after placement repair.

1 Results
=========

The figures below are the sign-off command's unless noted.

====================================  =====================================  =====================================
Figure                                slice-route-2                          slice-route-3
====================================  =====================================  =====================================
verdict                               FAIL                                   FAIL
setup WNS, both modes                 +31.7 ps                               +33.7 ps
hold WNS, FF                          +9.5 ps                                +9.3 ps
cells at synthesis (at most 78,000)   78,988                                 78,988
clock gate copy over capacitance      1 (98.9 fF against 92.16)              0
register clock pins over 60 ps slew   16 at TT                               0
ports without a buffer                9 scan inputs                          3 scan inputs
power on test=virus, TT               63.8 mW                                68.8 mW
static drop, VDD / VSS (at most 0.8%) 0.36% / 0.37%                          0.56% / 0.64%
utilization after routing (own check) 53.75%                                 54.44%
SLVT share (own check)                10.41%                                 9.61%
clock latency, SS view                200 to 265 ps                          192.5 to 287.2 ps (derated, flow)
====================================  =====================================  =====================================

The drop is worst at two clock leaf buffers at x = 121.9 um (3.95 mV on VDD at y = 35.9 um, 4.50 mV on VSS at
y = 72.4 um), where the smaller clusters put more leaf drivers. The clocks and electrical checks failed partly
on two pending rows that nothing failed under any more (the gate copy's capacitance and the clock slew), and those
rows were removed. The slice's published views for the top are those of this build (``build/kvp_slice/views``).

2 Failed or not checked
=======================

- size: 78,988 cells against 78,000 (open, listed).
- electrical: scan_in[2], scan_in[4] and scan_in[7] meet a scan head XOR with no buffer. The later repairs rebuilt
  these nets after the flow's port buffers were placed.
- bench, coverage, mutants, gatesim: the workload run's byte rate of 15.761 against 16 (open, listed).
