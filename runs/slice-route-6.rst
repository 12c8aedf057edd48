.. ----------------------------------------------------------------------------
.. slice-route-6.rst  Slice of the cut-key mend, signed off
.. ----------------------------------------------------------------------------

=====================================================================
slice-route-6: the slice of the cut-key mend
=====================================================================

The slice was rebuilt from synthesis with the RTL of 829af95 (the flow of 346513e, whose only change to the slice's
stages is a setup margin of 0 passed to the routed repair hook) with ``make slice-final slice-corner-views
FLOW_THREADS=8`` (5 minutes), and signed off whole with ``signoff run signoff/kvp_slice.toml --out
build/signoff/kvp_slice -j 6 --record``, beside the top's layout and its sign-off run.

1 Changes
=========

A connection's next packet resumes a key, or a run of separators, cut by a packet end where it stopped: the line carry
feeds only the last carried row, the token walk resumes at the carried length, and a key that can still end within
three rows gets its rows 0 and 1 back from the line carry into the get and row registers, where a key within one packet
holds them. Before the mend a 128-byte key cut after 70 bytes left 25 cycles after its last word entered the scanner
(the defect's directed case); the bench's edge run now times every cut of keys of 1 to 128 bytes at the ports and
fails on the RTL before the mend (af7bc97): 11 cycles at worst up to 48 bytes and 30 over all lengths.

Two earlier versions of the mend were laid out and their whole runs stopped when the slice's bench failed the edge run:
the first on 3 of 66 cuts of 64-byte keys (13 cycles against 12 within one packet), the second, whose resumed packet's
first step waited for the restored rows, on keys over 48 bytes with 17 to 48 bytes carried (one cycle late on 2 of 66
cuts at 64 bytes, 25 of 102 at 100 and 1 of 130 at 128).

2 Results
=========

The figures below are the sign-off command's, and the flow's final report where marked.

====================================  =====================================  =====================================
Figure                                slice-route-5                          slice-route-6
====================================  =====================================  =====================================
verdict                               SIGNOFF PASS (28 checks)               SIGNOFF PASS (28 checks)
setup WNS, SS, both modes             +31.2 ps                               +26.1 ps
hold WNS, SS / TT / FF                +21.4 / +14.9 / +6.1 ps                +26.1 / +14.6 / +8.3 ps
cells in the size check (120,000)     78,885                                 80,683 (81,104 with buffers)
bench, edge run: cut keys             not timed                              6 cycles up to 48 bytes, 16 in all
bench, workload and virus             16.000 bytes, 0.5152 keys per cycle    16.000 bytes, 0.5152 keys per cycle
power on test=virus, TT               74.5 mW                                74.8 mW
static drop VDD / VSS (at most 0.8%)  0.62% / 0.55%                          0.40% / 0.38%
coverage, lines / branches            98.0% / 97.9%                          98.0% / 97.8%
gate-level runs                       24 of 24                               24 of 24
mutants, all / control                27 of 30 / 20 of 20                    27 of 30 / 19 of 20
flow's final: setup SS / hold FF      +22.1 / +9.9 ps                        +21.7 / +9.5 ps
utilization after routing             54.42%                                 54.76%
DRC markers outside stock rules       0                                      0
====================================  =====================================  =====================================

The mend added 1,798 cells in the size check (80,683 against 78,885) and 258 registers, most of them the two 128-bit
registers that hold the restored rows. The whole run took 184 minutes at 6 jobs beside the top's layout and sign-off
run; its record wrote 39 figures to runs/signoff.csv. Both drops now peak at clock leaf buffers (clkbuf_leaf_32_clk at
(49.30, 89.37) um on VDD). The top's configuration still counts each slice at 74.53 mW, 0.3% under this run's 74.77 mW.

3 Not checked
=============

frozen, antenna, rebuilt, levels and faults have nothing to judge at this level.
