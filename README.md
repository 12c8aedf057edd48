# Ballast-KVP

Ballast-KVP is the memcached text-protocol offload engine of an 800G SmartNIC. It terminates the text protocol for
the NIC's key-value offload: two 512-bit AXI4-Stream ingress streams are steered by connection hash to eight
identical slices, each serving 64 connections at 16 bytes per cycle. A slice answers `get` commands itself, through
the hash engine and the memory fabric, and punts every other command, with its data block, to the host. The design is
built in ASAP7 at 1.06 GHz (943 ps): eight hardened `kvp_slice` partitions with five SRAMs each, and the top level
`ballast_kvp`.

<img src="runs/pictures/ballast_kvp_final.png" alt="routed top" width="300">

The routed top of run top-route-15: eight slices in two rows of four, with 12 um channels between and around them.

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
- the top of the repaired RTL, top-route-15 (layout at bda7743 over slice-route-5), is routed with 0 markers and
  has had its whole sign-off run (2 h 28 min at 8 jobs): SIGNOFF FAIL, 23 checks passed. It fails on two items
  only: the levels check's pending row, which the check's own item made stale by passing (the row is now removed),
  and the record of figures, since the run was made without `--record` (listed in `signoff/pending`); the rest is
  open. It passes, among others, equivalence, crossings, the bench (16 of 16), coverage, the gate-level runs (24 of
  24), power, the grid, LVS, DRC, routing and the constraint audit, and output hold. It misses setup by 5.5 ps on one end (the punt merge's row 0 valid into the punt
  output register), hold by 13.1, 19.2 and 29.0 ps at SS, TT and FF (66, 328 and 1,232 ends, worst at the slices'
  egress outputs into the egress buffer registers), signal slew on 229 pins (value channel 0's wires over slice 4),
  clock slew on 8 pins at TT (89.2 ps), port skew (up to 69.7 ps against 47.15), IR drop (2.25% on VDD and 2.18% on
  VSS against the top's 1.6%) and the mutant bar (25 of 30 against 26). To get there, the value groups' clock lead
  went from 30 to 55 ps on the levelling estimate, which took the northwest corner from 100.5% to 94.8% of its
  tracks, and the routed hold stage now removes the port units' placement regions, without which its rounds had
  been refused and undone on every recent top (`runs/top-route-15.rst`).

Sign-off's extraction gives the top's 0.16 um clock wires the resistance of 0.032 um wires (4,173 ohm against 983 ohm
from the kit's sheet resistance at the drawn width, specification, section 10), so the groups behind long wide wires
clock later in sign-off than in the layout. That item stands in `signoff/pending` as a fault of the tool, and reads
the same when tried again with version 1.6d of the command (top-time-3). The project's flat timing check reads
sign-off's parasitics with the flow's extraction standing in for those nets. On that basis top-route-15 reaches
every flop within 637.1 ps at SS (limit 595) with a skew of 112.1 ps (limit 100); top-route-13 had 619.1 ps and 101.0
ps, and top-clock-6 579.1 ps and 86.3 ps on the flow's parasitics alone. The main open items, each in `signoff/pending` with its figure, are:

- the top's drop against its 1.6%, worst beside clock cells that stand midway between both nets' drops (top-ir-1);
- the top's clock insertion delay and skew in the flat check, the hold and port skew that sign-off's extraction of the
  wide clock wires adds, the value groups' clock behind a wire stage over the slices that does not shrink from SS to
  FF, value channel 0's slew, and one setup end in the punt merge (-5.5 ps);
- the power virus reaches line rate and key rate (bench-7) but not every SRAM in every cycle: its steady state gives
  the parse state and line carry 0 25.0%, line carry 1 12.5%, the key store 74% and the reorder buffer 72 to 74% of
  the cycles;
- the top's sign-off mutant draw, 25 of 30 against 26 (CI at 3e8556a);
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
8.1).

## Targets and measured results

The table gives each target of the specification against the latest measured figure, with the run and the commit
that produced it. Records of the runs are in `runs/`.

| Target (specification) | Value | Measured | Run, commit |
|---|---|---|---|
| slice setup at SS with 5% OCV, routed | WNS >= 0 at 943 ps | +31.2 ps in sign-off (extracted, propagated clocks), both modes | slice-route-5, 614ee26 |
| slice hold, routed | WNS >= 0 at SS, TT and FF | +21.4, +14.9 and +6.1 ps in sign-off, both modes | slice-route-5, 614ee26 |
| top setup at SS | WNS >= 0 | -5.5 ps in sign-off on 1 end, the punt merge's row 0 input valid into the punt output register (-52.3 ps on 8 ends in top-route-13) | top-route-15, bda7743 |
| top hold | WNS >= 0 at SS and FF | -13.1, -19.2 and -29.0 ps at SS, TT and FF in sign-off (66, 328 and 1,232 ends), the slices' egress outputs into the egress buffer registers; output hold met | top-route-15, bda7743 |
| timing flat across the hierarchy (R9) | closed | on sign-off's parasitics with the flow's wide clock nets: func setup -13.0 ps at SS on 1 end (the punt merge's row 1 valid into the punt output register), slice to slice met; hold -10.9 ps at SS (22 ends) and -8.0 ps at FF (43 ends), the slices' egress outputs into u_egress_1; inside every slice met | top-route-15, bda7743 |
| clock insertion delay | <= 595 ps | 637.1 ps at SS and 445.3 ps at FF in the flat check, pin to latest flop (u_egress_1's buffer registers; slices within 606.7 ps); 579.1 ps at SS on the flow's parasitics in top-clock-6 | top-route-15, bda7743 |
| clock skew across the hierarchy | <= 100 ps | 112.1 ps at SS, 106.0 ps at FF in the flat check; 86.3 ps at SS on the flow's parasitics in top-clock-6 | top-route-15, bda7743 |
| key rate, slowest slice | >= 0.5 keys per cycle, with a memory fabric that serves a row's slices in turn or oldest first (integration notes, section 4) | 0.5156 on test=workload and 0.5152 on test=virus at 7 hits in 16; 0.5043 on test=value_bound at one hit in two, where the value channels (1.0000 beats per cycle) are the bound (R11) | bench-7, aa68e88 |
| line rate into every slice | 16 bytes per cycle, with the same fabric | 16.000 on test=linerate, test=workload and test=virus; with the slices of a row taken at random, 14.776 to 15.903 bytes and 0.4765 to 0.5127 keys per cycle on a longer workload (fabric-order-1) | bench-7, aa68e88; fabric-order-1, d9c5693 |
| power virus length | <= 50,000 cycles | 2,899 cycles on test=virus, steady state 2,301 cycles | bench-7, aa68e88 |
| every SRAM accessed each cycle of the virus | assertion | fails: parse state 25.0%, line carry 25.0% and 12.5%, key store 74.0 to 74.1%, reorder buffer 71.9 to 73.7% of the steady cycles | bench-7, aa68e88 |
| key store: no access waits (R2) | assertion | no wait on any of the 12 runs | rtl-targets, 8811576 |
| scanner: first line end with a carried CR in one cycle | assertion | no failure on any of the 12 runs | rtl-targets, 8811576 |
| lookup request after a key's last byte, no contention | <= 8 cycles | within 8 on 7 of 12 runs; 9 to 18 cycles on core_reset, apb_reset, edge and both random runs (`make rtl-targets` at 829af95), the keys over 48 bytes and those behind punted lines; at the ports on test=edge, keys of up to 48 bytes within 6 cycles and every key cut by a packet end no later than within one packet (16 cycles at worst, for 128 bytes) | rtl-targets, 829af95; slice-route-6 |
| line and branch coverage of the RTL | >= 90% each | sign-off: top 98.068% of lines and 97.82% of branches (CI at 3e8556a; the coverage check passes again in top-route-15's whole run), slice 97.99% and 97.856% (slice-route-5's run at 614ee26) | CI, 3e8556a; slice-route-5 |
| mutants | sign-off bars, 26 of 30 and 14 of 20 | top: 25 of 30 and 15 of 20 (CI at 3e8556a, the repaired RTL's draw); slice: 27 of 30 and 20 of 20 (CI at 3e8556a); survivors argued in runs/mutants-5.rst | CI, 3e8556a |
| gate-level runs | every run on the synthesized and final netlists | top: 24 of 24, each from three random starts and all ones, at d74bd3d and aa68e88, and 24 of 24 in top-route-15's whole run on its final netlist; slice: 24 of 24 at d74bd3d and in slice-route-5's whole run | gatesim-2, d74bd3d; top-route-15, bda7743 |
| four-state start-up | no control output unknown after reset | passes, 3,419 core and 319 APB output samples | make four-state, 9217418 |
| scan chains | <= 1,200 registers, 8 chain pins per slice | slice: 32 compressed chains behind 8 pins, 30 of 856 and 2 of 855, shifted with 0 mismatches (slice-route-5, `make slice-scan-shift` in CI at 3e8556a); top: 16 of 627 or 628 and one of 124, shifted through all 273 chains of the routed top and slices, 127,312 output bits with 0 mismatches, and failing as it must with 260 ps of skew between chains (`make top-scan-shift` on top-route-15) | slice-route-5; top-route-15, bda7743 |
| cells per slice at synthesis | planned 80,000 (corrected from the first synthesis), at most 1.5 times | 78,885 in sign-off's size check, which passes (bar 120,000) | slice-route-5, 614ee26 |
| top's own cells at synthesis | planned 30,000, at most 1.5 times | 25,506 (10,163 registers) | top-route-2, 18ad97b |
| SLVT share | <= 28% per slice and top | slice 10.76% (`make check-slice-slvt`), top 7.10% (`make check-top-slvt`) | slice-route-5, top-route-15 |
| slice outline | 1:2 at 54% | frozen die 152.064 x 301.86 um; 54.42% after routing; the placement check holds the frozen core and 50% +/- 2 after placement (49.6%) | slice-route-5, 614ee26 |
| top channels, routing on M1 to M7 (R7) | <= 12 um, no overflow | widest 12.000 um (`make check-top-channels`); the flow's channel check passes with the west channel's row 1 at 94.8% of its tracks, and 4 gcell edges over slice 4's west edge are left to the detailed router; no router marker; sign-off's routing, DRC and LVS checks pass | top-route-15, bda7743 |
| static IR drop at 1.25 x virus power (R10) | <= 3% per rail; slice 0.8%, top 1.6% | slice alone at 74.5 mW: VDD 0.62%, VSS 0.55% (slice-route-5); top: VDD 2.25% at a clock bin buffer in the south channel, VSS 2.18% in the west channel (top-route-15; 2.13% and 2.26% in top-route-13); seven grids measured (specification, section 11) | slice-route-5, 614ee26; top-route-15, bda7743 |
| sign-off | SIGNOFF PASS at both levels | slice of the repaired RTL: SIGNOFF PASS, 28 checks passed (slice-route-5, 614ee26); top of the repaired RTL: SIGNOFF FAIL, 23 checks passed, DRC, LVS and routing among them; failed on the stale levels row (removed; the levels item itself passed) and the unrecorded figures (listed); slack, clocks, electrical, IR and mutants open | slice-route-5, 614ee26; top-route-15, bda7743 |

## Static drop per slice instance

The drop inside each slice instance is the top's drop at its power pins plus the slice's own worst drop, at the virus
power of the top of top-route-15 (bda7743) over the slice of slice-route-5 (614ee26), from `make check-ir-in-place`.
The limits are 1.6% for the top's share, 0.8% for the slice's and 2.4% for the sum, which is 3% at 1.25 times the
virus power (specification, section 11).

| Instance | Rail | Top mV | Top % | Slice mV | Slice % | Sum mV | Sum % | Sum x1.25 % | Check |
|---|---|---|---|---|---|---|---|---|---|
| u_slice_0 | VDD | 9.21 | 1.32 | 4.35 | 0.62 | 13.56 | 1.94 | 2.42 | met |
| u_slice_1 | VDD | 10.67 | 1.52 | 4.35 | 0.62 | 15.01 | 2.14 | 2.68 | met |
| u_slice_2 | VDD | 9.54 | 1.36 | 4.35 | 0.62 | 13.89 | 1.98 | 2.48 | met |
| u_slice_3 | VDD | 4.77 | 0.68 | 4.35 | 0.62 | 9.12 | 1.30 | 1.63 | met |
| u_slice_4 | VDD | 9.27 | 1.32 | 4.35 | 0.62 | 13.61 | 1.94 | 2.43 | met |
| u_slice_5 | VDD | 10.68 | 1.53 | 4.35 | 0.62 | 15.03 | 2.15 | 2.68 | met |
| u_slice_6 | VDD | 9.54 | 1.36 | 4.35 | 0.62 | 13.89 | 1.98 | 2.48 | met |
| u_slice_7 | VDD | 4.80 | 0.69 | 4.35 | 0.62 | 9.15 | 1.31 | 1.63 | met |
| top's own | VDD | 15.72 | 2.25 |  |  | 15.72 | 2.25 | 2.81 | miss, top |
| u_slice_0 | VSS | 7.00 | 1.00 | 3.86 | 0.55 | 10.86 | 1.55 | 1.94 | met |
| u_slice_1 | VSS | 8.00 | 1.14 | 3.86 | 0.55 | 11.86 | 1.69 | 2.12 | met |
| u_slice_2 | VSS | 9.65 | 1.38 | 3.86 | 0.55 | 13.51 | 1.93 | 2.41 | met |
| u_slice_3 | VSS | 9.44 | 1.35 | 3.86 | 0.55 | 13.30 | 1.90 | 2.38 | met |
| u_slice_4 | VSS | 7.11 | 1.02 | 3.86 | 0.55 | 10.97 | 1.57 | 1.96 | met |
| u_slice_5 | VSS | 8.05 | 1.15 | 3.86 | 0.55 | 11.91 | 1.70 | 2.13 | met |
| u_slice_6 | VSS | 9.74 | 1.39 | 3.86 | 0.55 | 13.60 | 1.94 | 2.43 | met |
| u_slice_7 | VSS | 9.50 | 1.36 | 3.86 | 0.55 | 13.36 | 1.91 | 2.39 | met |
| top's own | VSS | 15.27 | 2.18 |  |  | 15.27 | 2.18 | 2.73 | miss, top |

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
took 18 minutes at 8fb9c0f: 23 steps passed and 2 were listed misses (unit-parser on 3 checks, rtl-targets on 10);
at bda7743, beside the top's sign-off run, it took 23 minutes with the same result. The sign-off command's mutant
draws of the slice and the top run in CI in groups of their own beside the other steps (635 s and 1,018 s at 4 jobs
at 8fb9c0f); the slice's passes and the top's ends open on its listed 25 of 30.
