# Ballast-KVP

Ballast-KVP is the memcached text-protocol offload engine of an 800G SmartNIC. It terminates the text protocol for
the NIC's key-value offload: two 512-bit AXI4-Stream ingress streams are steered by connection hash to eight
identical slices, each serving 64 connections at 16 bytes per cycle. A slice answers `get` commands itself, through
the hash engine and the memory fabric, and punts every other command, with its data block, to the host. The design is
built in ASAP7 at 1.06 GHz (943 ps): eight hardened `kvp_slice` partitions with five SRAMs each, and the top level
`ballast_kvp`.

<img src="runs/pictures/kvp_slice_routed.png" alt="routed slice" width="200">

The routed slice of run slice-route-2: the four 256x128 SRAMs stand in the south, the 64x28 SRAM above them.

## Status

The design is **not signed off**. The RTL is frozen at 82bec24 with the outlines of both levels (specification,
section 9.3): the slice's die is 152.064 x 301.86 um (45,902.0 um2), sized from its routed area at 54%, and the top's
668.016 x 639.504 um (427,198.9 um2) with channels of at most 12 um. The slice of slice-route-2 is routed on that outline
with zero router violations; its whole sign-off run passes slack at SS, TT and FF in both modes, the constraint audit,
power, IR, DRC, LVS and routing, and fails on its cell count, one clock gate copy's load and slew, and 9 unbuffered
scan inputs. The top's clock was rebuilt as fast repeated wires (top-route-7), and the top routes on the frozen slice
with zero router markers (top-route-8). The main open items, each in `signoff/pending` with its figure, are:

- clock insertion delay: 643.9 ps at SS from the pin to the latest flop against 595 ps (432.4 ps at FF, met), with
  skew of 90.7 ps, met (top-route-8, from 973.1 ps in checks-4); the slice's own tree takes 200 to 265 ps at SS
  against the plan's 150 ps, and the top reaches the slice pins at about 365 ps;
- the top's timing: its port paths and the scan inputs into the slices miss setup and hold in flat timing (setup
  -433.2 ps, hold -522.4 ps at SS), and the top's constraint, port-buffer and pin fixes are not yet in; the sign-off
  run on top-route-7 (the earlier slice) read setup -45.2 ps, hold -39.8 ps at FF and recovery -135.6 ps before it was
  stopped unfinished, and the last finished whole run of the top is that of top-route-6;
- the top's global route on the frozen slice overflows by 5 tracks beside slice 4's west edge, so top-route-8 was
  carried past the flow's channel check by hand;
- the power virus: at one hit in two the value channels bound the key rate near 0.5, so the workload run takes 15.761
  of 16 bytes per cycle while meeting the key-rate goal; this also stops the sign-off command's coverage and mutant
  checks and the workload's gate-level runs. The slice alone takes 63.8 mW on test=virus and drops 0.36% on VDD and
  0.37% on VSS, within its share of 0.8% (slice-route-2); the top's drop and the drop of each slice in place are not
  measured yet (`make check-ir-in-place` reads both levels' sign-off runs);
- the lookup latency of keys behind punted lines and of keys over 48 bytes (up to 18 cycles against 8).

## Targets and measured results

The table gives each target of the specification against the latest measured figure, with the run and the commit
that produced it. Records of the runs are in `runs/`.

| Target (specification) | Value | Measured | Run, commit |
|---|---|---|---|
| slice setup at SS with 5% OCV, routed | WNS >= 0 at 943 ps | +31.7 ps in sign-off (extracted, propagated clocks), both modes | slice-route-2, f337cb1 |
| slice hold, routed | WNS >= 0 at SS, TT and FF | +27.0, +16.3 and +9.5 ps in sign-off, both modes | slice-route-2, f337cb1 |
| top setup at SS | WNS >= 0 | -45.2 ps in sign-off, punt ready into slice 0 (2 ends), on the slice of slice-route-1 (top-route-7); -138.1 ps in the flow's report on the frozen slice (top-route-8) | top-route-7, d233cde; top-route-8, 95dd6eb |
| top hold | WNS >= 0 at SS and FF | -11.7, -30.8 and -39.8 ps at SS, TT and FF in sign-off (top-route-7); +7.6 and -5.2 ps at SS and FF in the flow's report (top-route-8) | top-route-7, d233cde; top-route-8, 95dd6eb |
| timing flat across the hierarchy (R9) | closed | func setup -433.2 ps at SS (top port paths), hold -522.4 ps (scan inputs and top ports); slice to slice -0.9 ps at SS on 6 ends; inside every slice met | top-route-8, 95dd6eb |
| clock insertion delay | <= 595 ps | 643.9 ps at SS, 432.4 ps at FF, pin to latest flop | top-route-8, 95dd6eb |
| clock skew across the hierarchy | <= 100 ps | 90.7 ps at SS, 70.5 ps at FF | top-route-8, 95dd6eb |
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
| cells per slice at synthesis | planned 52,000, at most 1.5 times | 76,666 (slice-route-1); 78,973 at the present RTL | slice-route-1, 456c7a4 |
| top's own cells at synthesis | planned 30,000, at most 1.5 times | 25,506 (10,163 registers) | top-route-2, 18ad97b |
| SLVT share | <= 28% per slice and top | slice 10.41%, top 7.70% | top-route-8, 95dd6eb |
| slice outline | 1:2 at 54% | frozen die 152.064 x 301.86 um; 53.75% after routing, 49.7% after placement | slice-route-2, f337cb1 |
| top channels, routing on M1 to M7 (R7) | <= 12 um, no overflow | widest 12.000 um; global route overflow 5 beside slice 4; 0 router markers after detailed route | top-route-8, 95dd6eb |
| static IR drop at 1.25 x virus power (R10) | <= 3% per rail; slice 0.8%, top 1.6% | slice alone at the virus power (63.8 mW): VDD 0.36%, VSS 0.37%, worst at the parse-state SRAM, within the slice share; the top and the slices in place not measured yet | slice-route-2, f337cb1 |
| sign-off | SIGNOFF PASS at both levels | slice: FAIL (16 checks passed; size, one clock gate copy's load and slew, 9 unbuffered scan inputs; workload-bound checks open); top: misses listed in `signoff/pending` from top-route-6, and a run on top-route-7 was under way at this commit | slice-route-2, top-route-6 |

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

CI (`.ci/run`) calls `make ci`. On a clean clone with an empty HOME it took 18.7 minutes at 95dd6eb: 20 steps
passed and 3 failed as listed misses (unit-parser, rtl-targets, slice-check).
