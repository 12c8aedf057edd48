# Ballast-KVP

Ballast-KVP is the memcached text-protocol offload engine of an 800G SmartNIC. It terminates the text protocol for
the NIC's key-value offload: two 512-bit AXI4-Stream ingress streams are steered by connection hash to eight
identical slices, each serving 64 connections at 16 bytes per cycle. A slice answers `get` commands itself, through
the hash engine and the memory fabric, and punts every other command, with its data block, to the host. The design is
built in ASAP7 at 1.06 GHz (943 ps): eight hardened `kvp_slice` partitions with five SRAMs each, and the top level
`ballast_kvp`.

<img src="runs/pictures/ballast_kvp_final.png" alt="routed top" width="300">

The routed top of run top-route-13: eight slices in two rows of four, with 12 um channels between and around them.

## Status

The design is **not signed off**. The RTL was frozen at 82bec24 with the outlines of both levels (specification,
section 9.3): the slice's die is 152.064 x 301.86 um (45,902.0 um2), sized from its routed area at 54%, and the top's
668.016 x 639.504 um (427,198.9 um2) with channels of at most 12 um. Since then it has taken four repairs found by
tests at the engine's ports, each with a bench test that fails without it (614ee26): separators ahead of a line's
first token no longer overflow into a punt (test=edge), a fence clear written while the core is in reset is always
dropped, a clear that meets a punt decision ends as one order of the two allows (both in test=fence), and the fence
acknowledge's result stays out of the core reset and leads `ack` by 472 ps (the APB registers' unit bench). The levels stand as follows:

- the slice of the repaired RTL, slice-route-5 (layout and whole run at 614ee26), is **signed off**: its whole run
  ends SIGNOFF PASS with all 28 checks passed, among them slack at SS, TT and FF in both modes (setup +31.2 ps, hold
  +6.1 ps at FF), the bench with the workload at 16.000 bytes per cycle, coverage (98.0% of lines, 97.9% of branches),
  mutants (27 of 30), the gate-level runs, power (74.5 mW on test=virus), IR (0.62% on VDD and 0.55% on VSS against
  its 0.8%), DRC, LVS, routing and the constraint audit;
- the top has no layout of the repaired RTL. Both builds of top-route-14 over slice-route-5 stopped at the flow's
  channel check, with the west channel's row 1 at 100.5% and 105.1% of its tracks in the northwest corner, where the
  clock stage's hold repair now puts more delay cells; a trial routed past the check left 338 router markers there
  (`runs/top-route-14.rst`). On that trial's final the crossings check passes, 8 of 8, with the acknowledge's new
  constraint. The top's bench and its mutant draw (25 of 30 against 26) are of the repaired RTL;
- the top's layout figures are those of top-route-13 (built from commit 7ad9775, RTL before the repairs, over the
  slice of slice-route-4). It passes 20 checks, among them equivalence, crossings, the bench, coverage, the gate-level
  runs, power, the grid, LVS and the constraint audit, and a run of the routing check alone (6 of 6). It misses setup
  by 52.3 ps on 8 ends (the lookup request ready into the slices, mended in the flow since: top-time-3), hold by 16.5,
  34.9 and 48.8 ps at SS, TT and FF at value channel 1's inputs, signal slew on 231 pins (value channel 0's wires over
  slice 4), clock slew on 4 pins at TT, port skew (up to 62.7 ps against 47.15) and IR drop: 2.13% on VDD and 2.26% on
  VSS against the top's 1.6%. DRC and levels were not judged on it.

Sign-off's extraction gives the top's 0.16 um clock wires the resistance of 0.032 um wires (4,173 ohm against 983 ohm
from the kit's sheet resistance at the drawn width, specification, section 10), so the groups behind long wide wires
clock later in sign-off than in the layout. That item stands in `signoff/pending` as a fault of the tool, and reads
the same when tried again with version 1.6d of the command (top-time-3). The project's flat timing check reads
sign-off's parasitics with the flow's extraction standing in for those 34 nets. On that basis top-route-13 reaches
every flop within 619.1 ps at SS (limit 595) with a skew of 101.0 ps (limit 100); top-clock-6 had 579.1 ps and 86.3 ps
on the flow's parasitics alone. The main open items, each in `signoff/pending` with its figure, are:

- a top layout of the repaired RTL that passes the channel check in the northwest corner (top-route-14);
- the top's drop against its 1.6%, worst beside clock cells that stand midway between both nets' drops (top-ir-1);
- the top's clock insertion delay and skew in the flat check, the hold and port skew that sign-off's extraction of the
  wide clock wires adds, value channel 0's slew and the lookup ready wire's setup (mended in the flow by top-time-3,
  +22.4 ps on sign-off's parasitics, on no signed layout yet);
- the power virus reaches line rate and key rate (bench-7) but not every SRAM in every cycle: its steady state gives
  the parse state and line carry 0 25.0%, line carry 1 12.5%, the key store 74% and the reorder buffer 72 to 74% of
  the cycles;
- the top's sign-off mutant draw, 25 of 30 against 26 (CI at 3e8556a);
- the lookup latency of keys behind punted lines and of keys over 48 bytes (up to 18 cycles against 8 in the bench,
  and up to 30 cycles for a 128-byte key cut by a packet end in a directed run), which has had three attempts and
  stays listed with its cause (specification, section 8.1), and the parser unit bench's two rate checks: punted
  traffic at 0.720 words per cycle against 1.0, and key latency up to 8 cycles against 5 on keys of up to 32 bytes and
  6 cycles at line rate on seed 3.

Known gaps in the tests, which no check reports: the case generator never cuts a packet inside the separators that
open a line, so the random runs do not reach the leading-separator repair, which test=edge covers with fixed cases; a
separator-only line of more than 128 bytes is checked by the parser unit bench alone; the Murphi message model drops a
clear at a core reset by a captured reset tag rather than the RTL's level mark, and neither Murphi model holds the
aligner's fence decision, so neither could find the clear against a punt decision; test=value_bound's lower bound of
0.5 keys per cycle passes only because keys waiting for their values gather during its window (specification, section
8.1).

## Targets and measured results

The table gives each target of the specification against the latest measured figure, with the run and the commit
that produced it. Records of the runs are in `runs/`.

| Target (specification) | Value | Measured | Run, commit |
|---|---|---|---|
| slice setup at SS with 5% OCV, routed | WNS >= 0 at 943 ps | +31.2 ps in sign-off (extracted, propagated clocks), both modes | slice-route-5, 614ee26 |
| slice hold, routed | WNS >= 0 at SS, TT and FF | +21.4, +14.9 and +6.1 ps in sign-off, both modes | slice-route-5, 614ee26 |
| top setup at SS | WNS >= 0 | -52.3 ps in sign-off on 8 ends, the lookup request ready into the slices (-91.3 ps in top-route-12) | top-route-13, 7ad9775 |
| top hold | WNS >= 0 at SS and FF | -16.5, -34.9 and -48.8 ps at SS, TT and FF in sign-off, value channel 1's inputs into u_value_1; output hold met | top-route-13, 7ad9775 |
| timing flat across the hierarchy (R9) | closed | on sign-off's parasitics with the flow's wide clock nets: func setup -4.7 ps at SS on 6 ends (lookup ready into the slices' request gates), slice to slice met; hold -18.1 ps at SS and -26.0 ps at FF at the ingress inputs; inside every slice met | top-route-13, 7ad9775 |
| clock insertion delay | <= 595 ps | 619.1 ps at SS and 449.0 ps at FF in the flat check, pin to latest flop (u_egress_0's buffer registers; slices within 609.0 ps); 579.1 ps at SS on the flow's parasitics in top-clock-6 | top-route-13, 7ad9775 |
| clock skew across the hierarchy | <= 100 ps | 101.0 ps at SS, 113.4 ps at FF in the flat check; 86.3 ps at SS on the flow's parasitics in top-clock-6 | top-route-13, 7ad9775 |
| key rate, slowest slice | >= 0.5 keys per cycle | 0.5156 on test=workload and 0.5152 on test=virus at 7 hits in 16; 0.5043 on test=value_bound at one hit in two, where the value channels (1.0000 beats per cycle) are the bound (R11) | bench-7, aa68e88 |
| line rate into every slice | 16 bytes per cycle | 16.000 on test=linerate, test=workload and test=virus | bench-7, aa68e88 |
| power virus length | <= 50,000 cycles | 2,899 cycles on test=virus, steady state 2,301 cycles | bench-7, aa68e88 |
| every SRAM accessed each cycle of the virus | assertion | fails: parse state 25.0%, line carry 25.0% and 12.5%, key store 74.0 to 74.1%, reorder buffer 71.9 to 73.7% of the steady cycles | bench-7, aa68e88 |
| key store: no access waits (R2) | assertion | no wait on any of the 12 runs | rtl-targets, 8811576 |
| scanner: first line end with a carried CR in one cycle | assertion | no failure on any of the 12 runs | rtl-targets, 8811576 |
| lookup request after a key's last byte, no contention | <= 8 cycles | within 8 on 7 of 12 runs; 9 to 18 cycles on core_reset, apb_reset, edge and both random runs (`make rtl-targets` at 8811576); a directed run at 2d02ef6 also gave 9 to 11 cycles for keys of 33 to 48 bytes cut by a packet end and up to 30 cycles (2 x ceil(L/16) + 14) for a cut 128-byte key, which no bench run times | rtl-targets, 8811576 |
| line and branch coverage of the RTL | >= 90% each | sign-off: top 98.068% of lines and 97.82% of branches (CI at 3e8556a), slice 97.99% and 97.856% (slice-route-5's run at 614ee26) | CI, 3e8556a; slice-route-5 |
| mutants | sign-off bars, 26 of 30 and 14 of 20 | top: 25 of 30 and 15 of 20 (CI at 3e8556a, the repaired RTL's draw); slice: 27 of 30 and 20 of 20 (CI at 3e8556a); survivors argued in runs/mutants-5.rst | CI, 3e8556a |
| gate-level runs | every run on the synthesized and final netlists | top: 24 of 24, each from three random starts and all ones, at d74bd3d and aa68e88; slice: 24 of 24 at d74bd3d | gatesim-2, d74bd3d |
| four-state start-up | no control output unknown after reset | passes, 3,419 core and 319 APB output samples | make four-state, 9217418 |
| scan chains | <= 1,200 registers, 8 chain pins per slice | slice: 32 compressed chains behind 8 pins, 30 of 856 and 2 of 855, shifted with 0 mismatches (slice-route-5, `make slice-scan-shift` in CI at 3e8556a); top: 16 of 627 or 628 and one of 123, shift through all 273 chains of the routed top, 0 mismatches (top-scan-shift-1, c3bd4f3) | slice-route-5; top-scan-shift-1 |
| cells per slice at synthesis | planned 80,000 (corrected from the first synthesis), at most 1.5 times | 78,885 in sign-off's size check, which passes (bar 120,000) | slice-route-5, 614ee26 |
| top's own cells at synthesis | planned 30,000, at most 1.5 times | 25,506 (10,163 registers) | top-route-2, 18ad97b |
| SLVT share | <= 28% per slice and top | slice 10.76% (`make check-slice-slvt`), top 7.67% | slice-route-5, top-route-13 |
| slice outline | 1:2 at 54% | frozen die 152.064 x 301.86 um; 54.42% after routing; the placement check holds the frozen core and 50% +/- 2 after placement (49.6%) | slice-route-5, 614ee26 |
| top channels, routing on M1 to M7 (R7) | <= 12 um, no overflow | widest 12.000 um; global route overflow 0; no router marker; sign-off's routing and LVS checks pass, and DRC passed on top-route-12 and was not judged on top-route-13; on the repaired RTL the channel check stops the flow, with the west channel's row 1 at 100.5% of its tracks (top-route-14) | top-route-13, 7ad9775; top-route-14, 31d47fc |
| static IR drop at 1.25 x virus power (R10) | <= 3% per rail; slice 0.8%, top 1.6% | slice alone at 74.5 mW: VDD 0.62%, VSS 0.55% (slice-route-5); top: VDD 2.13% at a hold buffer on the west edge, VSS 2.26% at an egress register in the west channel (top-route-13; 2.40% and 2.72% in top-route-12); seven grids measured (specification, section 11) | slice-route-5, 614ee26; top-route-13, 7ad9775 |
| sign-off | SIGNOFF PASS at both levels | slice of the repaired RTL: SIGNOFF PASS, 28 checks passed (slice-route-5, 614ee26); top: no layout of the repaired RTL (top-route-14 stopped at the channel check); top-route-13, of the RTL before the repairs: 20 checks passed and routing in a run of its own; slack, clocks, electrical, IR and mutants open; DRC and levels not judged | slice-route-5, 614ee26; top-route-13, 7ad9775 |

## Static drop per slice instance

The drop inside each slice instance is the top's drop at its power pins plus the slice's own worst drop, at the virus
power of the top of top-route-12 (9ef2537) over the slice of slice-route-3 (2b61c36), from `make check-ir-in-place`.
The limits are 1.6% for the top's share, 0.8% for the slice's and 2.4% for the sum, which is 3% at 1.25 times the
virus power (specification, section 11).

| Instance | Rail | Top mV | Top % | Slice mV | Slice % | Sum mV | Sum % | Sum x1.25 % | Check |
|---|---|---|---|---|---|---|---|---|---|
| u_slice_0 | VDD | 8.49 | 1.21 | 3.95 | 0.56 | 12.44 | 1.78 | 2.22 | met |
| u_slice_1 | VDD | 9.84 | 1.41 | 3.95 | 0.56 | 13.79 | 1.97 | 2.46 | met |
| u_slice_2 | VDD | 8.80 | 1.26 | 3.95 | 0.56 | 12.75 | 1.82 | 2.28 | met |
| u_slice_3 | VDD | 4.40 | 0.63 | 3.95 | 0.56 | 8.35 | 1.19 | 1.49 | met |
| u_slice_4 | VDD | 8.54 | 1.22 | 3.95 | 0.56 | 12.49 | 1.78 | 2.23 | met |
| u_slice_5 | VDD | 9.85 | 1.41 | 3.95 | 0.56 | 13.80 | 1.97 | 2.46 | met |
| u_slice_6 | VDD | 8.80 | 1.26 | 3.95 | 0.56 | 12.75 | 1.82 | 2.28 | met |
| u_slice_7 | VDD | 4.42 | 0.63 | 3.95 | 0.56 | 8.37 | 1.20 | 1.49 | met |
| top's own | VDD | 16.82 | 2.40 |   |   | 16.82 | 2.40 | 3.00 | miss, top |
| u_slice_0 | VSS | 6.46 | 0.92 | 4.50 | 0.64 | 10.96 | 1.57 | 1.96 | met |
| u_slice_1 | VSS | 7.38 | 1.05 | 4.50 | 0.64 | 11.88 | 1.70 | 2.12 | met |
| u_slice_2 | VSS | 8.91 | 1.27 | 4.50 | 0.64 | 13.41 | 1.92 | 2.39 | met |
| u_slice_3 | VSS | 8.71 | 1.24 | 4.50 | 0.64 | 13.21 | 1.89 | 2.36 | met |
| u_slice_4 | VSS | 6.55 | 0.94 | 4.50 | 0.64 | 11.05 | 1.58 | 1.97 | met |
| u_slice_5 | VSS | 7.42 | 1.06 | 4.50 | 0.64 | 11.92 | 1.70 | 2.13 | met |
| u_slice_6 | VSS | 8.98 | 1.28 | 4.50 | 0.64 | 13.48 | 1.93 | 2.41 | met |
| u_slice_7 | VSS | 8.76 | 1.25 | 4.50 | 0.64 | 13.26 | 1.89 | 2.37 | met |
| top's own | VSS | 19.05 | 2.72 |   |   | 19.05 | 2.72 | 3.40 | miss, top |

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
whole; otherwise it fails CI, as does a row keyed with the step's name alone. On a clean clone with an empty HOME it
took 16 minutes at cde9cda: 23 steps passed and 2 were listed misses (unit-parser on 3 checks, rtl-targets on 10).
The sign-off command's mutant draws of the slice and the top run in CI in groups of their own beside the other steps
(560 s and 938 s at 4 jobs); the slice's passes and the top's ends open on its listed 25 of 30.
