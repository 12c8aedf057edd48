# Ballast-KVP

Ballast-KVP is the memcached text-protocol offload engine of an 800G SmartNIC. It terminates the text protocol for
the NIC's key-value offload: two 512-bit AXI4-Stream ingress streams are steered by connection hash to eight
identical slices, each serving 64 connections at 16 bytes per cycle. A slice answers `get` commands itself, through
the hash engine and the memory fabric, and punts every other command, with its data block, to the host. The design is
built in ASAP7 at 1.06 GHz (943 ps): eight hardened `kvp_slice` partitions with five SRAMs each, and the top level
`ballast_kvp`.

<img src="runs/pictures/kvp_slice_routed.png" alt="routed slice" width="200">

The routed slice of run slice-route-1: the four 256x128 SRAMs stand in the south, the 64x28 SRAM above them.

## Status

The design is **not signed off**. Both levels are built at full size from the RTL: the slice is synthesized,
floorplanned, scan-stitched and placed with setup met at SS before the clock tree, and the top is placed and routed
globally on the slice's abstract. The clock trees, detailed routing, GDS, IR drop and the whole sign-off run are not
done yet. The open misses stand in `signoff/pending`, each with its figure; the main ones are the top's route overflow
(63 tracks), the workload's byte rate (15.71 of 16, bound by the value channels at one hit in two), the lookup latency
(up to 18 cycles against 8 on long keys) and the power virus, which leaves most SRAMs idle in most cycles.

## Targets and measured results

The table gives each target of the specification against the latest measured figure, with the run and the commit
that produced it. "Not run" means that no run has measured it yet.

| Target (specification) | Value | Measured | Run, commit |
|---|---|---|---|
| core clock, slice, setup at SS with 5% OCV | WNS >= 0 at 943 ps | +25.6 ps in sign-off, routed and extracted, clock tree propagated | slice-route-1, 456c7a4 |
| core clock, top, setup at SS | WNS >= 0 at 943 ps, within 5% (-47 ps) at placement | -11.6 ps after placement in mode func, ideal clocks, 2 endpoints | top-place-4, 78b1103 |
| hold, slice, routed | WNS >= 0 at SS, TT and FF | +21.4, +12.5 and +8.3 ps in sign-off, both modes | slice-route-1, 456c7a4 |
| hold at SS before the clock tree, top | repaired later | -22.5 ps | top-place-4 |
| key rate, slowest slice | >= 0.5 keys per cycle | 0.5043 (`FIGURE slice_keys_per_cycle`) on test=workload and test=virus | bench-6, 81b3eaa |
| line rate into every slice | 16 bytes per cycle | 16.000 on test=linerate, 15.714 on test=workload | bench-6, 81b3eaa |
| power virus length | <= 50,000 cycles | 3,495 cycles on test=virus, the power run | bench-6, 81b3eaa |
| every SRAM accessed each cycle of the virus | assertion | fails: of the steady cycles the key store is accessed in 75.5%, the reorder buffer in 50.0%, the parse state in 2.0% and the line carry in 1.2% and 0.9% | bench-6, 81b3eaa |
| scanner: first line end with a carried CR in one cycle | assertion | no failure on any word of the ten runs (25,024 words in the workload run) | bench-3, 1d2695c |
| key store: no access waits (design review R2) | assertion | no wait on any of the 11 runs | bench-6, 81b3eaa |
| line and branch coverage of the RTL | >= 90% each | 98.6% of lines and 98.5% of branches over the bench and unit benches; the sign-off check gives no figure while test=workload fails | coverage-1, dcf9bbc |
| four-state start-up of the whole engine | no control output unknown after reset | passes: 3,419 core and 319 APB output samples, first get and punt of every slice | make four-state, 9217418 |
| lookup request after a key's last byte, no contention | <= 8 cycles | within 8 cycles on 6 of 11 runs; 9 to 18 cycles on core_reset, apb_reset, edge and both random runs (keys over 32 bytes, keys after a carried token) | bench-6, 81b3eaa |
| cells per slice at synthesis | planned 52,000, at most 1.5 times | 74,716 (26,667 registers) | slice-place-1, 5dd1929 |
| top's own cells at synthesis | planned 30,000, at most 1.5 times | 25,506 (10,163 registers) | top-route-2, 18ad97b |
| SLVT share | <= 28% per slice and top | slice 5.77%, top 16.1% | slice-place-1, top-place-3 |
| slice outline | 1:2 at 54% | 137.9 x 275.9 um, 55.05% after placement | slice-place-1, 5dd1929 |
| top channels, routing on M1 to M7 (R7) | <= 12 um, no overflow | 11.99 and 11.88 um; global route overflow 63 tracks | top-scan-5, 1cc6710 |
| scan chains | <= 1,200 registers, 8 chain pins per slice | 32 compressed chains of 833 to 834 registers behind 8 pins; shift simulation 0 mismatches in 14,128 bits | slice-scan-1, 0618bd9 |
| scan chains of the top | <= 1,200 registers per chain | 16 core-clock chains of 627 or 628 registers behind 8 pin pairs, compressed; the APB chain holds 123 | top-scan-5, 1cc6710 |
| clock insertion delay and skew | <= 595 ps, <= 100 ps; plan: 150 ps inside a slice | slice only: 202.9 to 249.3 ps from its pin at SS without derates, 46.4 ps apart; the plan's 150 ps is missed, the top's tree is not built | slice-route-1, 456c7a4 |
| static IR drop at 1.25 x virus power | <= 3% per rail | not run | |
| setup and hold in both modes on the final grid | closed | slice: met in func and shift at SS, TT and FF (36 of 36 sign-off items); top not run | slice-route-1, 456c7a4 |
| sign-off | SIGNOFF PASS at both levels | slice: SIGNOFF FAIL, 15 checks passed, the constraint audit timed out and the workload-bound checks failed; top not run as a whole | slice-route-1, 456c7a4 |

The runs are described in `runs/`, which also holds the table of runs and the pictures.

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
| `make ci` | the CI steps: reference model tests, unit benches, the four-state run, the RTL-only target assertions and their failing case, the bench at both levels through `signoff run --only lock,design,bench`, the coverage check of the top's bench through `signoff run --only lock,design,coverage`, the slice's layout through placement, failing on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply (each shown on a bad input), with its target check, equivalence, scan shift simulation, and `signoff run --early` on both levels; a failing step passes only when `signoff/pending` lists it |
| `make model` | the Murphi ordering models (rumur), outside CI |
| `make four-state` | the four-state start-up run of the whole engine |
| `make slice-scan-shift` | the scan shift simulation through every chain of the placed slice |
| `make signoff` | both levels through the sign-off command; the slice is routed to GDS, the top stops at its global route today |
| `make slice`, `make top` | the layout stages of each level |
| `make rtl-targets` | the scanner, lookup-latency and key-store assertions on the RTL |
| `make rtl-target-cases` | the forced key-store wait, which must fail the bench on that assertion alone |
| `make coverage` | the sign-off command's coverage check of the top's bench |
| `make coverage-report` | line and branch coverage per RTL file over the bench and the unit benches, outside CI |
| `make unit-mutants` | the hand-written mutants of every unit bench, killed or survived, outside CI |
| `make slice-final slice-corner-views` | the slice from its placement through clock tree, global and detailed route to its GDS, SPEF, picture, abstract and Liberty at SS, TT and FF (`slice-cts`, `slice-groute`, `slice-route` stop earlier) |

CI (`.ci/run`) calls `make ci`.
