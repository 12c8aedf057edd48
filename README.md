# Ballast-KVP

Ballast-KVP is the memcached text-protocol offload engine of an 800G SmartNIC. It terminates the text protocol for
the NIC's key-value offload: two 512-bit AXI4-Stream ingress streams are steered by connection hash to eight
identical slices, each serving 64 connections at 16 bytes per cycle. A slice answers `get` commands itself, through
the hash engine and the memory fabric, and punts every other command, with its data block, to the host. The design is
built in ASAP7 at 1.06 GHz (943 ps): eight hardened `kvp_slice` partitions with five SRAMs each, and the top level
`ballast_kvp`.

<img src="runs/pictures/kvp_slice_routed.png" alt="routed slice" width="200">

The routed slice of run slice-route-2 (slice-route-3 was rebuilt on the same outline with smaller clock clusters): the four 256x128 SRAMs stand in the south, the 64x28 SRAM above them.

## Status

The design is **not signed off**. The RTL is frozen at 82bec24 with the outlines of both levels (specification,
section 9.3): the slice's die is 152.064 x 301.86 um (45,902.0 um2), sized from its routed area at 54%, and the top's
668.016 x 639.504 um (427,198.9 um2) with channels of at most 12 um. Both levels have reached GDS and have been taken
through a whole run of the sign-off command on the frozen design:

- the slice of slice-route-3 ends SIGNOFF FAIL. It passes slack at SS, TT and FF in both modes (setup +33.7 ps, hold
  +9.3 ps at FF), the constraint audit, power (68.8 mW on test=virus), IR (0.56% on VDD and 0.64% on VSS against its
  0.8%), DRC, LVS and routing, and fails on its cell count (78,988 against 78,000) and on 3 scan inputs without a port
  buffer;
- the top of top-route-9 passes structure, crossings, equivalence, size, the constraint audit, placement and grid,
  and misses setup by 88.1 ps on the punt merge's select, hold by 20.5 to 40.6 ps on input ports into the
  value channel's buffer, signal slew on 1,940 pins (the lookup wires over row 1), clock slew on 8 pins at TT, 1 port
  buffer, and routing and LVS on 49 router markers with 8 shorts at row 0's northwest corner. Its power and IR checks
  stopped on a configuration fault, since mended. Its DRC check, which the command splits into 858 windows, had not
  finished when this was committed.

The top of top-route-11 (commit 09cb068) adds the faster clock trunk and H-tree of top-clock-2. Its flat clock
insertion delay is 590.8 ps at SS, within the 595 ps limit, with skew of 86.0 ps, and its router leaves 9 markers, all
on the wide clock wires. A partial sign-off run on it (slack, electrical, power, IR, levels) gives the figures marked
top-route-11 below; its whole run has not been made. The main open items, each in `signoff/pending` with its figure,
are:

- the top's setup on the punt merge's select and hold at its input ports, with no repair on the routed database;
- the top's routing at row 0's northwest corner and at the jogs of the wide clock wires;
- the top's power grid: on test=virus (579.7 mW in all) the static drop reaches 24.1% on VDD and 22.6% on VSS
  against the top's 1.6%, in the edge rows of the channels at the die's corners, and 10 of the 16 slice rails drop
  more than 2.40% in place;
- the power virus: at one hit in two the value channels bound the key rate near 0.5, so the workload run takes 15.761
  of 16 bytes per cycle while meeting the key-rate goal; this also stops the sign-off command's coverage and mutant
  checks and the workload's gate-level runs;
- the slice's cell count and 3 unbuffered scan inputs, and the lookup latency of keys behind punted lines and of keys
  over 48 bytes (up to 18 cycles against 8).

## Targets and measured results

The table gives each target of the specification against the latest measured figure, with the run and the commit
that produced it. Records of the runs are in `runs/`.

| Target (specification) | Value | Measured | Run, commit |
|---|---|---|---|
| slice setup at SS with 5% OCV, routed | WNS >= 0 at 943 ps | +33.7 ps in sign-off (extracted, propagated clocks), both modes | slice-route-3, 2b61c36 |
| slice hold, routed | WNS >= 0 at SS, TT and FF | +25.3, +15.8 and +9.3 ps in sign-off, both modes | slice-route-3, 2b61c36 |
| top setup at SS | WNS >= 0 | -88.1 ps in sign-off, the punt merge's select into the punt output buffer (30 ends); -95.2 ps on 23 ends in top-route-11's partial run | top-route-9, 0b27026; top-route-11, 09cb068 |
| top hold | WNS >= 0 at SS and FF | -20.5, -32.7 and -40.6 ps at SS, TT and FF in sign-off, input ports into the value channel's buffer; -14.2, -25.0 and -37.5 ps in top-route-11 | top-route-9, 0b27026; top-route-11, 09cb068 |
| timing flat across the hierarchy (R9) | closed | func setup -84.4 ps at SS (17 ends, the punt merge's select), slice to slice -5.3 ps on 12 ends; hold met at SS, -3.9 ps at FF on 65 lookup request outputs; inside every slice met | top-route-11, 09cb068 |
| clock insertion delay | <= 595 ps | 590.8 ps at SS, 423.4 ps at FF, pin to latest flop (604.8 ps in top-route-9) | top-route-11, 09cb068 |
| clock skew across the hierarchy | <= 100 ps | 86.0 ps at SS, 86.8 ps at FF | top-route-11, 09cb068 |
| key rate, slowest slice | >= 0.5 keys per cycle | 0.5043 on test=workload and test=virus | bench-6, 81b3eaa |
| line rate into every slice | 16 bytes per cycle | 16.000 on test=linerate; 15.714 on test=workload (value channel bound) | bench-6, 81b3eaa |
| power virus length | <= 50,000 cycles | 3,495 cycles on test=virus | bench-6, 81b3eaa |
| every SRAM accessed each cycle of the virus | assertion | fails: key store 75.5%, reorder buffer 50.0%, parse state 2.0%, line carry 1.2% and 0.9% of the steady cycles | bench-6, 81b3eaa |
| key store: no access waits (R2) | assertion | no wait on any of the 11 runs | bench-6, 81b3eaa |
| scanner: first line end with a carried CR in one cycle | assertion | no failure on any run | bench-6, 81b3eaa |
| lookup request after a key's last byte, no contention | <= 8 cycles | within 8 on 6 of 11 runs; 9 to 18 cycles on core_reset, apb_reset, edge and both random runs | bench-6, 81b3eaa |
| line and branch coverage of the RTL | >= 90% each | 98.6% of lines and 98.5% of branches (own report); the sign-off check gives no figure while test=workload fails | coverage-1, dcf9bbc |
| mutants | sign-off bars | unit benches: every hand-written mutant killed but one, argued unobservable; the sign-off draw stops at the workload's byte-rate miss (a trial draw without it caught 24 of 30 and 18 of 20) | mutants-2, mutants-3 |
| four-state start-up | no control output unknown after reset | passes, 3,419 core and 319 APB output samples | make four-state, 9217418 |
| scan chains | <= 1,200 registers, 8 chain pins per slice | slice: 32 compressed chains of 855 or 856 behind 8 pins; top: 16 of 627 or 628 and one of 123; shift through all 273 chains of the routed top, 0 mismatches | top-scan-shift-1, c3bd4f3 |
| cells per slice at synthesis | planned 52,000, at most 1.5 times | 78,988, over the 78,000 bar by 1.3% | slice-route-3, 2b61c36 |
| top's own cells at synthesis | planned 30,000, at most 1.5 times | 25,506 (10,163 registers) | top-route-2, 18ad97b |
| SLVT share | <= 28% per slice and top | slice 9.61%, top 7.53% | slice-route-3, top-route-9 |
| slice outline | 1:2 at 54% | frozen die 152.064 x 301.86 um; 54.44% after routing, 49.7% after placement (slice-route-2) | slice-route-3, 2b61c36 |
| top channels, routing on M1 to M7 (R7) | <= 12 um, no overflow | widest 12.000 um; global route overflow 0; 9 router markers after detailed route (49 in top-route-9) | top-route-11, 09cb068 |
| static IR drop at 1.25 x virus power (R10) | <= 3% per rail; slice 0.8%, top 1.6% | slice alone at 68.8 mW: VDD 0.56%, VSS 0.64% (slice-route-3); top at 579.7 mW: VDD 24.1%, VSS 22.6%, worst in the channels' edge rows at the die's corners (top-route-11, partial run); in place, 10 of 16 slice rails over 2.40% (worst 2.89%, `make check-ir-in-place`) | slice-route-3, 2b61c36; top-route-11, 09cb068 |
| sign-off | SIGNOFF PASS at both levels | slice: FAIL (20 checks passed; size and 3 unbuffered scan inputs fail; the workload-bound checks open); top: whole run on top-route-9 with the misses above, its DRC still running when this commit was made; partial run on top-route-11 | slice-route-3, top-route-9, top-route-11 |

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
| `make ci` | the CI steps: reference model tests, unit benches, the four-state run, the RTL-only target assertions and their failing case, the bench at both levels through `signoff run --only lock,design,bench`, the coverage check of the top's bench through `signoff run --only lock,design,coverage`, the slice's layout through placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply (each shown on a bad input), with its target check, equivalence, scan shift simulation, the routed slice's views for the top, and `signoff run --early` on both levels; a failing step passes only when `signoff/pending` lists it |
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
| `make top-final`, `make top-scan-shift` | the top to its GDS on the slice's views; the scan shift through every chain of the routed top and slices |
| `make checks`, `make checks-cases` | the layout checks that the sign-off command does not make (utilization, channels, SLVT share, flat timing with insertion delay and skew, static drop of each slice in place) and their failing cases |
| `make handoff` | the views for chip integration: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and SDC of both modes, with the sign-off run's activity, IR and timing outputs |
| `make slice-final slice-corner-views` | the slice from its placement through clock tree, global and detailed route to its GDS, SPEF, picture, abstract and Liberty at SS, TT and FF (`slice-cts`, `slice-groute`, `slice-route` stop earlier) |

CI (`.ci/run`) calls `make ci`. On a clean clone with an empty HOME it took 17.7 minutes at 9badc35: 20 steps
passed and 3 failed as listed misses (unit-parser, rtl-targets, slice-check).
