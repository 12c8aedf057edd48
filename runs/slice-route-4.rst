.. ----------------------------------------------------------------------------
.. slice-route-4.rst  Slice with port buffers after every repair
.. ----------------------------------------------------------------------------

=====================================================================
slice-route-4: port buffers after every repair, the new workload
=====================================================================

The slice was rebuilt from placement at commit 28133c4 with ``make slice-final slice-corner-views`` at 4 threads (4
minutes) and signed off whole at commit 9b82557 with ``signoff run signoff/kvp_slice.toml --out
build/signoff/kvp_slice -j 4 --record`` (105 minutes). The RTL and the outline are those of slice-route-3. The bench is
that of bench-7, with the workload and the virus at 7 hits in 16 and a run at one hit in two (test=value_bound).

1 Cause and fix
===============

In slice-route-3 three scan inputs met a scan head's XOR with no buffer. The nets were buffered after placement
repair, and the clock tree stage's repair then rebuilt them (in the DEF of stage 8, scan_in[2] drives
``scan_head_31`` and a ``rebuffer`` cell). The input ports' logic loads are now put behind a buffer after the last
repair of placement, clock tree and global route (10, 4 and 0 ports in this build), and the detailed route stage
stops if the routed repair leaves one unbuffered. Hold delay cells count as buffers, as in sign-off's check.

2 Results
=========

The figures below are the sign-off command's.

====================================  =====================================  =====================================
Figure                                slice-route-3                          slice-route-4
====================================  =====================================  =====================================
verdict                               FAIL                                   OPEN (27 checks passed)
setup WNS, SS, both modes             +33.7 ps                               +29.1 ps
hold WNS, SS / TT / FF                +25.3 / +15.8 / +9.3 ps                +26.9 / +16.2 / +9.5 ps
cells at synthesis (bar 120,000)      78,988 (bar then 78,000)               79,235 (78,988 logic cells)
ports without a buffer                3 scan inputs                          0
workload, slowest slice               15.761 bytes per cycle (fail)          16.000 bytes, 0.5152 keys per cycle
power on test=virus, TT               68.8 mW                                74.8 mW (the new virus)
static drop VDD / VSS (at most 0.8%)  0.56% / 0.64%                          0.57% / 0.64%
coverage, lines / branches            not measured                           98.7% / 98.4%
gate-level runs                       20 of 22                               24 of 24
mutants, all / control                no draw                                24 of 30 (80%, bar 85%) / 19 of 20
utilization after routing             54.44%                                 54.40%
clock arrival, SS                     \-                                     234.1 ps, skew 44.1 ps
====================================  =====================================  =====================================

DRC ran on 100 of the die's 496 windows with no marker outside the 13 rules that stock blocks break (77,841 such
markers, not judged). LVS traces the GDS's metal and vias to the cells' pins, since the kit has no LVS deck.

3 Failed or not checked
=======================

- mutants: 24 of 30 caught over all modules against the bar of 85%. The survivors include an inverted bit of the line
  carry's pair width compare, a constant in a lane stage's wait count and an inverted clock pin on a reply row gate.
  The bench has since gained tests for the survivors of the first draws, which this run did not have.
- frozen, antenna, rebuilt, levels and faults have nothing to judge at this level.

4 Second whole run: signed off
==============================

The bench then gained the tests of mutants-5, and the slice was signed off whole again on the same layout at commit
db7eeb3 with ``signoff run signoff/kvp_slice.toml --out build/signoff/kvp_slice -j 6 --record`` (106 minutes)::

  PASS  mutants      2 of 2 items passed, 3544 s
  SIGNOFF PASS kvp_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Mutants: 27 of 30 over all modules (90%, bar 85%) and 19 of 20 in control logic. Coverage 98.7% of lines and 98.4% of
branches. Every other figure equals the first run's (setup +29.1 ps, hold +9.5 ps at FF, 74.8 mW, 0.57% and 0.64%).
The top's whole run of top-route-13 was stopped by the kernel for memory when this run started beside it; the two
whole runs need about 55 GB together on this 47 GB machine.
