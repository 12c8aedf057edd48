# Ballast-KVP

Ballast-KVP is the memcached text-protocol offload engine of an 800G SmartNIC. It terminates the text protocol for
the NIC's key-value offload: two 512-bit AXI4-Stream ingress streams are steered by connection hash to eight
identical slices, each serving 64 connections at 16 bytes per cycle. A slice answers `get` commands itself, through
the hash engine and the memory fabric, and punts every other command, with its data block, to the host. The design is
built in ASAP7 at 1.06 GHz (943 ps): eight hardened `kvp_slice` partitions with five SRAMs each, and the top level
`ballast_kvp`.

<img src="runs/pictures/ballast_kvp_final.png" alt="routed top" width="300">

The routed top of run top-route-18: eight slices in two rows of four, with 12 um channels between and around them.

## Status

The design is **not signed off**. The RTL was frozen at 82bec24 with the outlines of both levels (specification,
section 9.3): the slice's die is 152.064 x 301.86 um (45,902.0 um2), sized from its routed area at 54%, and the top's
668.016 x 639.504 um (427,198.9 um2) with channels of at most 12 um. Since then it has taken four repairs found by
tests at the engine's ports, each with a bench test that fails without it (614ee26): separators ahead of a line's
first token no longer overflow into a punt (test=edge), a fence clear written while the core is in reset is always
dropped, a clear that meets a punt decision ends as one order of the two allows (both in test=fence), and the fence
acknowledge's result stays out of the core reset and leads `ack` by 472 ps (the APB registers' unit bench). A fifth
(829af95) makes a key cut by a packet end resume where it stopped, so that it leaves no later than the same key within
one packet; the bench's edge run times every cut of keys of 1 to 128 bytes at the ports and fails without it (af7bc97).
The levels stand as follows:

- the slice of the cut-key mend, slice-route-6 (RTL of 829af95, layout at 346513e), is **signed off**: its whole run
  (184 minutes at 6 jobs, with `--record`) ends SIGNOFF PASS with all 28 checks passed, among them slack at SS, TT and
  FF in both modes (setup +26.1 ps, hold +8.3 ps at FF), the bench with the edge run's cut keys and the workload at
  16.000 bytes per cycle, coverage (98.0% of lines, 97.8% of branches), mutants (27 of 30), the gate-level runs, power
  (74.8 mW on test=virus), IR (0.40% on VDD and 0.38% on VSS against its 0.8%), DRC, LVS, routing and the constraint
  audit;
- the top, top-route-18 (the scripts of dd5d48c over slice-route-6), is routed with 0 markers and has had its whole
  sign-off run with `--record` (2 h 18 min at 8 jobs): SIGNOFF FAIL, 24 checks passed; failed: clocks and levels;
  open: slack, IR and electrical. Against top-route-17 the clock stage cuts every bin to its span (the west channel's
  to 30 um), and the routed levelling stage levels the branches of each group before the groups
  (`runs/top-route-18.rst`, `runs/top-clock-10.rst`). Clocks failed on port skew at SS, 49.6 ps against 47.15 on 3
  value port registers (45.3 ps, met, in top-route-17; 40.3 and 43.5 ps at TT and FF), which no row named when the
  run started; it is listed now. Levels failed because a trial build had rewritten the slice's GDS file with new
  dates (its 784 differing bytes are all timestamps) after the slice's own run; with the file that run judged put
  back, levels passes run alone. DRC (on the 858 windows that the command draws), LVS, routing and clock slew (46.2
  ps) pass. The top's drop fell to 1.83% on VDD and 2.04% on VSS (2.28% and 2.37%), and hold at TT and FF to -9.7
  and -22.4 ps on 100 and 737 ends (-17.2 and -29.3 ps on 211 and 1,004), worst from slice 0's punt outputs into
  u_punt (met at SS). Setup at SS misses by 18.9 ps on 2 ends, the lookup ready into slice 4 behind north_0's riser,
  which sign-off prices as a 0.032 um wire (listed as a fault of the tool, with the flat check, +22.8 ps on that path,
  standing in), and signal slew misses on 222 pins (184).

Sign-off's extraction gives the top's 0.16 um clock wires the resistance of 0.032 um wires (4,158 ohm against 964 ohm
in the flow's extraction for the value group's tap net in top-route-16 and top-route-17; specification, section 10),
so the groups behind long wide wires clock later in sign-off than in the layout; the setup miss into slice 4 lies
behind such a wire. The project's flat timing check reads sign-off's parasitics with the flow's extraction standing
in for those nets. On that basis top-route-18 reaches every flop within 618.5 ps at SS (limit 595) with a skew of
105.7 ps (limit 100), from the value port registers, which the value group's lead of 55 ps clocks ahead of the slice
registers, to a reset register on the southwest corner's bin at the far end of its feed. Its func setup and its hold
at SS are met, and hold at FF misses by 17.6 ps on 369 ends. top-route-17 had 630.7 ps, 117.0 ps and hold -8.4 ps on
86 ends at FF, and top-route-13 619.1 ps, 101.0 ps and setup -4.7 ps. The main open items, each in `signoff/pending`
with its figure, are:

- the top's drop against its 1.6% (1.83% on VDD in the west channel, in the row of the value group's bin buffer, and
  2.04% on VSS in the north channel; a clock buffer's current runs through the thin rails of its own row, and three
  trials of added thin straps moved the west channel's congestion past its check or the router, top-clock-9);
- the top's clock insertion delay and skew in the flat check (618.5 and 105.7 ps), set by the value group's lead and
  by the corner bin at the end of its feed; port skew at SS (49.6 ps) at three value port registers on one leaf that
  the routed levelling could not delay; the hold from the slices' punt outputs and at the value and ingress ports
  (-22.4 ps at FF; -17.6 ps at FF in the flat check); the setup into slice 4 (-18.9 ps), which the flat check meets,
  so that sign-off's extraction of the wide clock wires causes it; signal slew at value channel 0's inputs and the scan
  outputs' port buffers (222 pins);
- the power virus reaches line rate and key rate (bench-7) but not every SRAM in every cycle: its steady state gives
  the parse state and line carry 0 25.0%, line carry 1 12.5%, the key store 74% and the reorder buffer 72 to 74% of
  the cycles;
- the lookup latency of keys behind punted lines and of keys over 48 bytes (up to 18 cycles against 8 in the bench),
  which has had three attempts and stays listed with its cause (specification, section 8.1); a key cut by a packet end
  leaves no later than the same key within one packet (6 cycles at worst up to 48 bytes in test=edge), and the parser
  unit bench's two checks: punted traffic at 0.716 words per cycle against 1.0, and key latency up to 8 cycles against 5
  on keys of up to 32 bytes split across packets.

Known gaps in the tests, which no check reports: the case generator never cuts a packet inside the separators that
open a line, so the random runs do not reach the leading-separator repair, which test=edge covers with fixed cases; a
separator-only line of more than 128 bytes is checked by the parser unit bench alone; the Murphi message model drops a
clear at a core reset by a captured reset tag rather than the RTL's level mark, and neither Murphi model holds the
aligner's fence decision, so neither could find the clear against a punt decision; test=value_bound's lower bound of
0.5 keys per cycle passes only because keys waiting for their values gather during its window (specification, section
8.1). The edge run's cut keys run each cut point in one column only, time a key cut just before its CR from that CR in the
next packet, and hold a cut key over 48 bytes to the worst time of its length within one packet over all start
positions, not to the same alignment.

## Targets and measured results

The table gives each target of the specification against the latest measured figure, with the run and the commit
that produced it. Records of the runs are in `runs/`.

| Target (specification) | Value | Measured | Run, commit |
|---|---|---|---|
| slice setup at SS with 5% OCV, routed | WNS >= 0 at 943 ps | +26.1 ps in sign-off (extracted, propagated clocks), both modes | slice-route-6, 346513e |
| slice hold, routed | WNS >= 0 at SS, TT and FF | +26.1, +14.6 and +8.3 ps in sign-off, both modes | slice-route-6, 346513e |
| top setup at SS | WNS >= 0 | -18.9 ps on 2 ends in sign-off, func mode (u_lookup_4's ready into slice 4, behind a riser that sign-off prices as a 0.032 um wire; met in the flat check, +22.8 ps on that path); shift met; -7.2 ps into slice 6 in top-route-17 | top-route-18, dd5d48c |
| top hold | WNS >= 0 at SS and FF | met at SS; -9.7 and -22.4 ps at TT and FF in sign-off (100 and 737 ends), worst from slice 0's punt outputs into u_punt; output hold met (top-route-17: -17.2 and -29.3 ps on 211 and 1,004 ends) | top-route-18, dd5d48c |
| timing flat across the hierarchy (R9) | closed | on sign-off's parasitics with the flow's wide clock nets: func setup met at SS (+15.6 ps), hold met at SS (+2.5 ps), slice to slice met; hold -17.6 ps at FF on 369 ends (331 among the top's own paths, worst ingress0_tid[4] into u_ingress_0, and -5.8 ps on 38 from slice 0's punt outputs into u_punt); inside every slice met | top-route-18, dd5d48c |
| clock insertion delay | <= 595 ps | 618.5 ps at SS and 442.6 ps at FF in the flat check, pin to latest flop (a reset register on the southwest corner's bin, at the far end of its feed; slices within 601.1 ps); 630.7 ps in top-route-17, 619.1 ps in top-route-13 | top-route-18, dd5d48c |
| clock skew across the hierarchy | <= 100 ps | 105.7 ps at SS (from the value port registers, 55 ps lead) and 98.0 ps at FF in the flat check; 117.0 ps in top-route-17, 101.0 ps in top-route-13; sign-off's port skew 49.6, 40.3 and 43.5 ps at SS, TT and FF against 47.15 | top-route-18, dd5d48c |
| key rate, slowest slice | >= 0.5 keys per cycle, with a memory fabric that serves a row's slices in turn or oldest first (integration notes, section 4) | 0.5156 on test=workload and 0.5152 on test=virus at 7 hits in 16; 0.5043 on test=value_bound at one hit in two, where the value channels (1.0000 beats per cycle) are the bound (R11) | bench-7, aa68e88 |
| line rate into every slice | 16 bytes per cycle, with the same fabric | 16.000 on test=linerate, test=workload and test=virus; with the slices of a row taken at random, 14.776 to 15.903 bytes and 0.4765 to 0.5127 keys per cycle on a longer workload (fabric-order-1) | bench-7, aa68e88; fabric-order-1, d9c5693 |
| power virus length | <= 50,000 cycles | 2,899 cycles on test=virus, steady state 2,301 cycles | bench-7, aa68e88 |
| every SRAM accessed each cycle of the virus | assertion | fails: parse state 25.0%, line carry 25.0% and 12.5%, key store 74.0 to 74.1%, reorder buffer 71.9 to 73.7% of the steady cycles | bench-7, aa68e88 |
| key store: no access waits (R2) | assertion | no wait on any of the 12 runs | rtl-targets, 8811576 |
| scanner: first line end with a carried CR in one cycle | assertion | no failure on any of the 12 runs | rtl-targets, 8811576 |
| lookup request after a key's last byte, no contention | <= 8 cycles | within 8 on 7 of 12 runs; 9 to 18 cycles on core_reset, apb_reset, edge and both random runs (`make rtl-targets` at 829af95), the keys over 48 bytes and those behind punted lines; at the ports on test=edge, keys of up to 48 bytes within 6 cycles and every key cut by a packet end no later than within one packet (16 cycles at worst, for 128 bytes) | rtl-targets, 829af95; slice-route-6 |
| line and branch coverage of the RTL | >= 90% each | sign-off: slice 98.03% of lines and 97.80% of branches (slice-route-6); top 98.10% and 97.77% in top-route-18's whole run, whose coverage check passes | slice-route-6, top-route-18 |
| mutants | sign-off bars, 26 of 30 and 14 of 20 | top: 26 of 30 and 16 of 20 (CI at ed03ab5, the draw of the cut-key mend, and top-route-18's whole run); slice: 27 of 30 and 19 of 20 (CI at ed03ab5), and 27 of 30 in slice-route-6's whole run; survivors argued in runs/mutants-5.rst for the earlier draw | CI, ed03ab5; slice-route-6 |
| gate-level runs | every run on the synthesized and final netlists | top: 24 of 24, each from three random starts and all ones, at d74bd3d and aa68e88, and 24 of 24 in top-route-18's whole run on its final netlist; slice: 24 of 24 at d74bd3d and in slice-route-6's whole run | gatesim-2, d74bd3d; slice-route-6, top-route-18 |
| four-state start-up | no control output unknown after reset | passes, 3,419 core and 319 APB output samples | make four-state, 829af95 |
| scan chains | <= 1,200 registers, 8 chain pins per slice | slice: 32 compressed chains behind 8 pins, shifted with 0 mismatches (`make slice-scan-shift` in CI at ed03ab5); top: 16 of 627 or 628 and one of 124, shifted through all 273 chains of the routed top and slices, 126,728 output bits with 0 mismatches, and failing as it must with 260 ps of skew between chains (`make top-scan-shift` on top-route-18) | CI, ed03ab5; top-route-18, dd5d48c |
| cells per slice at synthesis | planned 80,000 (corrected from the first synthesis), at most 1.5 times | 80,683 in sign-off's size check, which passes (bar 120,000); 78,885 before the cut-key mend | slice-route-6, 346513e |
| top's own cells at synthesis | planned 30,000, at most 1.5 times | 25,479 (10,173 registers) | top-route-17, 95cb6fa |
| SLVT share | <= 28% per slice and top | slice 9.66% (`make check-slice-slvt`), top 5.24% (`make check-top-slvt`) | slice-route-6, top-route-18 |
| slice outline | 1:2 at 54% | frozen die 152.064 x 301.86 um; 54.76% after routing (`make check-slice-utilization`) | slice-route-6, 346513e |
| top channels, routing on M1 to M7 (R7) | <= 12 um, no overflow | widest 12.000 um (`make check-top-channels`); the flow's channel check passes with the west channel's row 1 at 86.6% of its tracks and no overflow; no router marker; sign-off's routing, LVS and DRC checks pass (DRC on the 858 windows that it draws) | top-route-18, dd5d48c |
| static IR drop at 1.25 x virus power (R10) | <= 3% per rail; slice 0.8%, top 1.6% | slice alone at 74.8 mW: VDD 0.40%, VSS 0.38% (slice-route-6); top: VDD 1.83% in the west channel and VSS 2.04% in the north channel (top-route-18; 2.28% and 2.37% in top-route-17, 2.13% and 2.26% in top-route-13); seven grids measured (specification, section 11), and three more straps tried in top-clock-9 | slice-route-6; top-route-18, dd5d48c |
| sign-off | SIGNOFF PASS at both levels | slice of the cut-key mend: SIGNOFF PASS, 28 checks passed (slice-route-6); top: SIGNOFF FAIL, 24 checks passed, DRC, LVS and routing among them; failed: clocks (port skew 49.6 ps at SS, unlisted when the run started, listed now) and levels (the slice's GDS file rewritten with new dates after its run; passes run alone with that run's file); slack, IR and electrical open | slice-route-6; top-route-18, dd5d48c |

## Static drop per slice instance

The drop inside each slice instance is the top's drop at its power pins plus the slice's own worst drop, at the virus
power of the top of top-route-18 (dd5d48c) over the slice of slice-route-6, from `make check-ir-in-place`.
The limits are 1.6% for the top's share, 0.8% for the slice's and 2.4% for the sum, which is 3% at 1.25 times the
virus power (specification, section 11).

| Instance | Rail | Top mV | Top % | Slice mV | Slice % | Sum mV | Sum % | Sum x1.25 % | Check |
|---|---|---|---|---|---|---|---|---|---|
| u_slice_0 | VDD | 9.24 | 1.32 | 2.78 | 0.40 | 12.02 | 1.72 | 2.15 | met |
| u_slice_1 | VDD | 10.70 | 1.53 | 2.78 | 0.40 | 13.48 | 1.93 | 2.41 | met |
| u_slice_2 | VDD | 9.57 | 1.37 | 2.78 | 0.40 | 12.35 | 1.76 | 2.21 | met |
| u_slice_3 | VDD | 4.79 | 0.68 | 2.78 | 0.40 | 7.57 | 1.08 | 1.35 | met |
| u_slice_4 | VDD | 9.29 | 1.33 | 2.78 | 0.40 | 12.07 | 1.72 | 2.16 | met |
| u_slice_5 | VDD | 10.71 | 1.53 | 2.78 | 0.40 | 13.49 | 1.93 | 2.41 | met |
| u_slice_6 | VDD | 9.57 | 1.37 | 2.78 | 0.40 | 12.35 | 1.76 | 2.21 | met |
| u_slice_7 | VDD | 4.81 | 0.69 | 2.78 | 0.40 | 7.59 | 1.08 | 1.36 | met |
| top's own | VDD | 12.84 | 1.83 |  |  | 12.84 | 1.83 | 2.29 | miss, top |
| u_slice_0 | VSS | 7.03 | 1.00 | 2.69 | 0.38 | 9.72 | 1.39 | 1.74 | met |
| u_slice_1 | VSS | 8.02 | 1.15 | 2.69 | 0.38 | 10.71 | 1.53 | 1.91 | met |
| u_slice_2 | VSS | 9.69 | 1.38 | 2.69 | 0.38 | 12.38 | 1.77 | 2.21 | met |
| u_slice_3 | VSS | 9.48 | 1.35 | 2.69 | 0.38 | 12.17 | 1.74 | 2.17 | met |
| u_slice_4 | VSS | 7.13 | 1.02 | 2.69 | 0.38 | 9.82 | 1.40 | 1.75 | met |
| u_slice_5 | VSS | 8.08 | 1.15 | 2.69 | 0.38 | 10.77 | 1.54 | 1.92 | met |
| u_slice_6 | VSS | 9.78 | 1.40 | 2.69 | 0.38 | 12.46 | 1.78 | 2.23 | met |
| u_slice_7 | VSS | 9.54 | 1.36 | 2.69 | 0.38 | 12.22 | 1.75 | 2.18 | met |
| top's own | VSS | 14.31 | 2.04 |  |  | 14.31 | 2.04 | 2.56 | miss, top |

Every instance meets both shares and the sum. The top's own cells miss the top's 1.6% on both rails, so the check
fails and stands in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `slice/` units, `top/` units, `common/` wrappers and package, `models/` the SRAM and clock-gate models |
| `tb/` | the self-checking top-level testbench (`kvp_tb`) and the RTL-only target assertions |
| `model/` | the Python reference model and case generator, and the Murphi ordering models (`model/murphi`) |
| `tests/` | `cases/` (generated bench inputs), `model/` (reference model tests), `unit/` (unit benches) |
| `constraints/` | SDC of both levels, modes `func` and `shift` |
| `designs/`, `signoff/` | design descriptions and sign-off configurations; `signoff/*.limits.toml` are the specification's locked limits, `signoff/pending` the open items |
| `flow/`, `scripts/` | make stages, layout scripts and checks |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools (see `tools/README.rst`) |
| `doc/` | specification, interface, design review, integration notes, ordering-model findings |
| `runs/` | the table of runs, run records and layout pictures |

## Tools

The sign-off command `signoff` is required: it is the project's sign-off, and only `SIGNOFF PASS` counts as signed
off. The synthesis, layout, simulation and equivalence tools and their versions are listed in `tools/README.rst`.
Verilator, OpenROAD (pictures), rumur (the Murphi models, outside CI), Python 3 with pytest are also used.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the CI steps: reference model tests, unit benches, the four-state run, the RTL-only target assertions and their failing case, the bench at both levels through `signoff run --only lock,design,bench`, the coverage check of the top's bench through `signoff run --only lock,design,coverage`, the slice's layout through placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply (each shown on a bad input), with its target check, equivalence, scan shift simulation, the routed slice's views for the top, and `signoff run --early` on both levels, and both levels' mutant draws; a failing step is a listed miss only when each of its failing checks has a row in `signoff/pending` and no figure is worse than its row's |
| `make model` | the Murphi ordering models (rumur), outside CI |
| `make four-state` | the four-state start-up run of the whole engine |
| `make slice-scan-shift` | the scan shift simulation through every chain of the placed slice |
| `make signoff` | both levels to GDS and through the sign-off command, then the scan shift simulations and the layout checks |
| `make slice`, `make top` | the layout stages of each level |
| `make rtl-targets` | the scanner, lookup-latency and key-store assertions on the RTL |
| `make rtl-target-cases` | the forced key-store wait, which must fail the bench on that assertion alone |
| `make coverage` | the sign-off command's coverage check of the top's bench |
| `make coverage-report` | line and branch coverage per RTL file over the bench and the unit benches, outside CI |
| `make unit-mutants` | the hand-written mutants of every unit bench, killed or survived, outside CI |
| `make mutants-slice`, `make mutants-top` | the sign-off command's mutant draw of each level, as CI runs it |
| `make top-final`, `make top-scan-shift` | the top to its GDS on the slice's views; the scan shift through every chain of the routed top and slices |
| `make checks`, `make checks-cases` | the layout checks that the sign-off command does not make (utilization, channels, SLVT share, flat timing with insertion delay and skew, static drop of each slice in place) and their failing cases |
| `make handoff` | the views for chip integration into `build/handoff` (or `HANDOFF`): the merged top GDS and the top GDS with the slice abstracts, LEF, Liberty at SS, TT and FF, netlists, SPEF per corner and SDC of both modes of both levels, the timing reports of both modes, the virus activity and power tables, the IR maps and voltage tables of both rails, the drop per slice instance and a list of every file with its run and checksum; it builds no layout, reads its inputs from `TOP_FINAL`, `SLICE_FINAL`, `TOP_SIGNOFF`, `SLICE_SIGNOFF` and `SLICE_POWER_SIGNOFF`, and fails naming any that is missing (integration notes, section 9) |
| `make slice-final slice-corner-views` | the slice from its placement through clock tree, global and detailed route to its GDS, SPEF, picture, abstract and Liberty at SS, TT and FF (`slice-cts`, `slice-groute`, `slice-route` stop earlier) |

CI (`.ci/run`) calls `make ci`. The steps rtl-targets and unit-parser end their logs with their failing checks, a line
`CHECK FAIL NAME FIGURE LIMIT` each with the worst figure and `CHECKS N failed`. A row of `signoff/pending` keyed
`STEP/NAME` (for example `rtl-targets/edge/lookup_latency`) starts with the worst figure it excuses. Such a step is a
listed miss when every failing check has its row, no figure is worse, every row's check fails and the list reads
whole; otherwise it fails CI, as does a row keyed with the step's name alone. On a clean clone with an empty HOME it took 24 minutes at 95cb6fa, beside the top's whole sign-off run: 23 steps
passed and 2 were listed misses (unit-parser on 2 checks, rtl-targets on 10); at 40ec704, alone, 19 minutes with the
same result. The sign-off command's mutant
draws of the slice and the top run in CI in groups of their own beside the other steps (807 s and 1,200 s at 4 jobs
at 95cb6fa); both pass.
