.. ----------------------------------------------------------------------------
.. slice-route-5.rst  Slice of the repaired RTL, signed off
.. ----------------------------------------------------------------------------

=====================================================================
slice-route-5: the repaired RTL, signed off
=====================================================================

The slice was rebuilt from synthesis at commit 614ee26 with ``make slice-final slice-corner-views`` at 4 threads
(6 minutes) and signed off whole with ``signoff run signoff/kvp_slice.toml --out build/signoff/kvp_slice -j 4
--record`` (175 minutes, with other work on the machine). The flow and the outline are those of slice-route-4.

1 Changes
=========

The RTL carries three repairs inside the slice, each with a bench test that fails without it:

- separators ahead of a line's first token are kept only while the carry can hold every byte before the LF, and
  never count against the token that follows, so a get behind any number of them is looked up and a punted command
  starts at its first token (test=edge, 85 cases);
- a separator-only line with more than 128 bytes before its LF is punted as its LF alone (interface specification,
  section 3.3);
- the punt path refuses to lift a fence that the aligner has decided and not yet recorded, so a fence clear that
  meets a punt decision ends as one order allows (test=fence, 192 rounds).

The fourth repair, the fence clear at a core reset and the acknowledge crossing, lies in the top's APB registers.

2 Results
=========

The figures below are the sign-off command's.

====================================  =====================================  =====================================
Figure                                slice-route-4                          slice-route-5
====================================  =====================================  =====================================
verdict                               SIGNOFF PASS (28 checks)               SIGNOFF PASS (28 checks)
setup WNS, SS, both modes             +29.1 ps                               +31.2 ps
hold WNS, SS / TT / FF                +26.9 / +16.2 / +9.5 ps                +21.4 / +14.9 / +6.1 ps
cells at synthesis (bar 120,000)      79,235                                 78,885
bench, workload and virus             16.000 bytes, 0.5152 keys per cycle    16.000 bytes, 0.5152 keys per cycle
power on test=virus, TT               74.8 mW                                74.5 mW
static drop VDD / VSS (at most 0.8%)  0.57% / 0.64%                          0.62% / 0.55%
coverage, lines / branches            98.7% / 98.4%                          98.0% / 97.9%
gate-level runs                       24 of 24                               24 of 24
mutants, all / control                27 of 30 / 19 of 20                    27 of 30 / 20 of 20
utilization after routing             54.40%                                 54.42%
clock latency, skew (SS)              234.1 ps, 44.1 ps                      241.0 ps, 32.7 ps
DRC markers outside stock rules       0                                      0
====================================  =====================================  =====================================

The flow's own final report gives setup +22.1 ps and hold +26.7 ps at SS and hold +9.9 ps at FF. Both drops now peak
at the clock leaf buffer clkbuf_leaf_62_clk at (102.98, 68.3) um. The bench's runs take 45 s together in the
sign-off command's count, against its advice of 40 s, because the fence sweeps grew test=fence from about 2,700 to
42,000 cycles; the gate-level runs still passed.

3 Not checked
=============

frozen, antenna, rebuilt, levels and faults have nothing to judge at this level. The top has no layout over this
slice that reached the sign-off command (top-route-14).
